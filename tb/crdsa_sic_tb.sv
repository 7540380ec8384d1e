`timescale 1ns/1ps

module crdsa_sic_tb;

  localparam int FRAME_SAMPLES = 8192;
  localparam int SLOT_WORDS = 128;
  localparam int BURST_WORDS = 33;
  localparam int MAX_FRAMES = 8;
  localparam int MAX_SAMPLES = 4 * MAX_FRAMES * FRAME_SAMPLES;
  localparam int MAX_BURSTS = 256;
  localparam int MAX_EXPECTED = 131072;
  localparam int MAX_RECORDS = 64;
  localparam int MAX_FRAME_BURSTS = 16;
  localparam int SWAP_GRACE = 64;
  localparam int MERGE_WORDS = 4;
  localparam int CANCEL_LIMIT = 320;
  localparam int CANCEL_FLOOR = 2 * SLOT_WORDS;
  localparam int MBIST_LIMIT = 15000;
  // March C- makes ten accesses at each of the 1,024 addresses of a frame-store macro, one a cycle
  localparam int MBIST_FLOOR = 10 * 1024;
  localparam int CLEAR_CYCLES = 256;
  localparam int SETTLE_LIMIT = 60000;

  localparam logic [31:0] ID_VALUE = 32'h4352_4453;
  localparam logic [31:0] IDCODE_VALUE = 32'h1C0D_5001;

  localparam logic [31:0] REG_ID = 32'h00;
  localparam logic [31:0] REG_CTRL = 32'h04;
  localparam logic [31:0] REG_STATUS = 32'h08;
  localparam logic [31:0] REG_MAX_CANCEL = 32'h0C;
  localparam logic [31:0] REG_MBIST_STATUS = 32'h10;
  localparam logic [31:0] REG_MBIST_CYCLES = 32'h14;
  localparam logic [31:0] REG_DROP_LENGTH = 32'h18;
  localparam logic [31:0] REG_DROP_MALFORMED = 32'h1C;

  localparam int DISPATCHED = 0;
  localparam int DROP_STALE = 1;
  localparam int DROP_REPEAT = 2;
  localparam int JOB_DONE = 3;
  localparam int JOB_DROP = 4;
  localparam int SLOT_SENT = 5;
  localparam int SLOT_ABORT = 6;
  localparam int READOUT_DROP = 7;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b0010;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b0011;
  localparam logic [3:0] IR_BYPASS = 4'b1111;

  // clocks and resets
  real clk_period = 9.52;
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic tck = 1'b0;
  logic test_clk = 1'b0;
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;
  logic trst_n = 1'b1;

  // every reset falls once, so flops with asynchronous resets act at once from any start
  initial begin
    #0.5;
    rst_n = 1'b0;
    hresetn = 1'b0;
    trst_n = 1'b0;
  end

  // the test_clocks run holds the functional clocks at 0
  bit functional_clocks = 1;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    #1.3;
    forever #(clk_period / 2.0) clk = functional_clocks && !clk;
  end

  initial begin
    #3.7;
    forever #10 hclk = functional_clocks && !hclk;
  end

  initial begin
    #7.1;
    forever #25 tck = functional_clocks && !tck;
  end

  // test_clk stays low while test_clock_held is set, as a tester stops it to pulse a reset
  bit test_clock_held = 0;

  initial begin
    #11.9;
    forever #20 test_clk = !test_clk && !test_clock_held;
  end

  // ports
  logic        smp_valid [4];
  logic        smp_ready [4];
  logic [15:0] smp_data [4];
  logic        smp_sof [4];
  logic [3:0]  smp_frame [4];
  logic        rgn_valid = 1'b0;
  logic        rgn_ready;
  logic [31:0] rgn_data = '0;
  logic        rgn_last = 1'b0;
  logic        cln_valid;
  logic        cln_ready = 1'b0;
  logic [63:0] cln_data;
  logic [10:0] cln_tag;
  logic        cln_last;
  logic        hsel;
  logic [31:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [2:0]  hburst;
  logic [3:0]  hprot;
  logic        hmastlock;
  logic [31:0] hwdata;
  logic        hready;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic        tms;
  logic        tdi;
  logic        tdo;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  initial begin
    for (int c = 0; c < 4; c++) begin
      smp_valid[c] = 1'b0;
      smp_data[c] = '0;
      smp_sof[c] = 1'b0;
      smp_frame[c] = '0;
    end
  end

  assign hready = hreadyout;

  // bus drivers follow test_clk while it replaces hclk and tck
  logic ahb_clock;
  logic tap_clock;
  assign ahb_clock = functional_clocks ? hclk : test_clk;
  assign tap_clock = functional_clocks ? tck : test_clk;

  crdsa_sic dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .smp0_valid (smp_valid[0]),
    .smp0_ready (smp_ready[0]),
    .smp0_data  (smp_data[0]),
    .smp0_sof   (smp_sof[0]),
    .smp0_frame (smp_frame[0]),
    .smp1_valid (smp_valid[1]),
    .smp1_ready (smp_ready[1]),
    .smp1_data  (smp_data[1]),
    .smp1_sof   (smp_sof[1]),
    .smp1_frame (smp_frame[1]),
    .smp2_valid (smp_valid[2]),
    .smp2_ready (smp_ready[2]),
    .smp2_data  (smp_data[2]),
    .smp2_sof   (smp_sof[2]),
    .smp2_frame (smp_frame[2]),
    .smp3_valid (smp_valid[3]),
    .smp3_ready (smp_ready[3]),
    .smp3_data  (smp_data[3]),
    .smp3_sof   (smp_sof[3]),
    .smp3_frame (smp_frame[3]),
    .rgn_valid  (rgn_valid),
    .rgn_ready  (rgn_ready),
    .rgn_data   (rgn_data),
    .rgn_last   (rgn_last),
    .cln_valid  (cln_valid),
    .cln_ready  (cln_ready),
    .cln_data   (cln_data),
    .cln_tag    (cln_tag),
    .cln_last   (cln_last),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hburst     (hburst),
    .hprot      (hprot),
    .hmastlock  (hmastlock),
    .hwdata     (hwdata),
    .hready     (hready),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .hrdata     (hrdata),
    .tck        (tck),
    .trst_n     (trst_n),
    .tms        (tms),
    .tdi        (tdi),
    .tdo        (tdo),
    .test_clk   (test_clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  ahb_master u_ahb (
    .hclk      (ahb_clock),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hburst    (hburst),
    .hprot     (hprot),
    .hmastlock (hmastlock),
    .hwdata    (hwdata),
    .hready    (hready),
    .hresp     (hresp),
    .hrdata    (hrdata)
  );

  tap_driver u_tap (
    .tck    (tap_clock),
    .trst_n (trst_n),
    .tms    (tms),
    .tdi    (tdi),
    .tdo    (tdo)
  );

  // verdict
  string test_name = "";
  string case_name = "light";
  int failures = 0;
  int cycle = 0;
  int watchdog_cycles = 200000;
  bit finished = 0;

  int test_edges = 0;

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge test_clk) test_edges <= test_edges + 1;

  function automatic void fail(input string what);
    failures++;
    if (failures <= 40) $display("BENCH FAIL [cycle %0d, %0.1f ns] %s", cycle, $realtime, what);
  endfunction

  function automatic void note(input string what);
    $display("[cycle %0d, %0.1f ns] %s", cycle, $realtime, what);
  endfunction

  task automatic finish_run();
    int total;
    if (finished) return;
    finished = 1;
    total = failures + u_ahb.failures;
    $display("FIGURE cycles %0d", functional_clocks ? cycle : test_edges);
    if (total == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s: %0d check(s) failed", test_name, total);
    $finish;
  endtask

  initial begin
    #1;
    if (functional_clocks) repeat (watchdog_cycles) @(posedge clk);
    else repeat (watchdog_cycles) @(posedge test_clk);
    fail($sformatf("watchdog: %s did not finish within %0d core cycles (burst %0d at word %0d, rgn_ready %0d, smp_ready %0d%0d%0d%0d)",
                   test_name, watchdog_cycles, rgn_tag, rgn_sent, rgn_ready, smp_ready[0], smp_ready[1], smp_ready[2],
                   smp_ready[3]));
    finish_run();
  end

  // tdo changes on the falling edge of the tap clock only
  initial forever begin
    logic previous;
    @(posedge tap_clock);
    previous = tdo;
    #1;
    if (trst_n && previous !== 1'bx && tdo !== previous)
      fail($sformatf("tdo changed from %b to %b at a rising edge of the tap clock", previous, tdo));
  end

  // random numbers for throttling, independent of the simulator's seed
  logic [31:0] random_state = 32'h2545_F491;

  function automatic int random_below(input int limit);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return int'(random_state % limit);
  endfunction

  // case data
  logic [31:0] meta [0:3];
  logic [15:0] samples [0:MAX_SAMPLES-1];
  logic [31:0] burst_words [0:MAX_BURSTS*BURST_WORDS-1];
  logic [31:0] burst_info [0:MAX_BURSTS-1];
  logic [63:0] expected [0:MAX_EXPECTED-1];
  int frames_per_carrier = 0;
  int burst_count = 0;
  int state_offset [4][MAX_FRAMES][16];
  int state_count [4][MAX_FRAMES][16];
  int frame_bursts [4][MAX_FRAMES][MAX_FRAME_BURSTS];
  int frame_burst_count [4][MAX_FRAMES];

  task automatic load_case();
    string folder;
    int expected_slots;
    int expected_words;
    int offset;

    folder = {"tests/cases/", case_name, "/"};
    for (int i = 0; i < 4; i++) meta[i] = '0;
    $readmemh({folder, "meta.hex"}, meta);
    frames_per_carrier = int'(meta[0]);
    burst_count = int'(meta[1]);
    expected_slots = int'(meta[2]);
    expected_words = int'(meta[3]);
    if (frames_per_carrier < 1 || frames_per_carrier > MAX_FRAMES || burst_count > MAX_BURSTS
        || expected_words > MAX_EXPECTED || expected_slots < 1) begin
      fail($sformatf("case %s: meta.hex is missing or out of range (F %0d, B %0d, E %0d, W %0d)",
                     case_name, frames_per_carrier, burst_count, expected_slots, expected_words));
      finish_run();
    end
    $readmemh({folder, "samples.hex"}, samples, 0, 4 * frames_per_carrier * FRAME_SAMPLES - 1);
    if (burst_count > 0) begin
      $readmemh({folder, "bursts.hex"}, burst_words, 0, burst_count * BURST_WORDS - 1);
      $readmemh({folder, "burst_info.hex"}, burst_info, 0, burst_count - 1);
    end
    $readmemh({folder, "expected.hex"}, expected, 0, expected_words - 1);

    for (int c = 0; c < 4; c++)
      for (int f = 0; f < MAX_FRAMES; f++) begin
        frame_burst_count[c][f] = 0;
        for (int s = 0; s < 16; s++) begin
          state_offset[c][f][s] = -1;
          state_count[c][f][s] = 0;
        end
      end

    offset = 0;
    for (int e = 0; e < expected_slots; e++) begin
      logic [63:0] header;
      int c;
      int f;
      int s;
      int k;
      if (offset >= expected_words) begin
        fail($sformatf("case %s: expected.hex ends inside slot entry %0d", case_name, e));
        finish_run();
      end
      header = expected[offset];
      s = int'(header[3:0]);
      f = int'(header[15:8]);
      c = int'(header[23:16]);
      k = int'(header[31:24]);
      if (c > 3 || f >= frames_per_carrier || k < 1 || state_offset[c][f][s] >= 0) begin
        fail($sformatf("case %s: bad expected header %016h at word %0d", case_name, header, offset));
        finish_run();
      end
      state_offset[c][f][s] = offset + 1;
      state_count[c][f][s] = k;
      offset += 1 + k * SLOT_WORDS;
    end
    if (offset != expected_words) begin
      fail($sformatf("case %s: expected.hex holds %0d words, meta.hex says %0d", case_name, offset, expected_words));
      finish_run();
    end

    for (int b = 0; b < burst_count; b++) begin
      int c;
      int f;
      c = int'(burst_info[b][9:8]);
      f = int'(burst_info[b][7:0]);
      if (f >= frames_per_carrier || frame_burst_count[c][f] >= MAX_FRAME_BURSTS
          || burst_words[b * BURST_WORDS][1:0] != c[1:0] || burst_words[b * BURST_WORDS][5:2] != 4'd0) begin
        fail($sformatf("case %s: burst %0d does not match its burst_info.hex entry", case_name, b));
        finish_run();
      end
      frame_bursts[c][f][frame_burst_count[c][f]] = b;
      frame_burst_count[c][f]++;
    end
    note($sformatf("case %s: %0d frames per carrier, %0d bursts, %0d expected slots",
                   case_name, frames_per_carrier, burst_count, expected_slots));
  endtask

  function automatic bit slot_listed(input int c, input int f, input int s);
    return state_offset[c][f][s] >= 0;
  endfunction

  // two slots that no listed burst of the frame names, for bursts that must be dropped
  function automatic void free_slots(input int c, input int f, output int first, output int second);
    first = -1;
    second = -1;
    for (int s = 0; s < 16; s++)
      if (!slot_listed(c, f, s)) begin
        if (first < 0) first = s;
        else if (second < 0) second = s;
      end
    if (second < 0) begin
      first = 0;
      second = 1;
    end
  endfunction

  // frames handed to the block
  int record_total = 0;
  int record_carrier [MAX_RECORDS];
  int record_number [MAX_RECORDS];
  int record_index [MAX_RECORDS];
  bit record_expect_final [MAX_RECORDS];
  bit record_abandoned [MAX_RECORDS];
  int record_abandon_cycle [MAX_RECORDS];
  int record_bursts_sent [MAX_RECORDS];
  int record_last_state [MAX_RECORDS][16];
  int record_first_word_cycle [MAX_RECORDS];
  bit record_broken [MAX_RECORDS];
  int record_case_slot [MAX_RECORDS][16];
  int record_streams [MAX_RECORDS][16];
  int record_cuts [MAX_RECORDS];
  int engine_record [4] = '{-1, -1, -1, -1};
  int abandoned_record [4] = '{-1, -1, -1, -1};
  int completed_record [4][MAX_RECORDS];
  int completed_total [4] = '{0, 0, 0, 0};
  int next_number [4] = '{1, 5, 9, 13};

  function automatic int take_number(input int c);
    int number;
    number = next_number[c];
    next_number[c] = (number + 1) % 16;
    return number;
  endfunction

  function automatic int new_record(input int c, input int index, input int number);
    int r;
    r = record_total;
    if (r >= MAX_RECORDS) begin
      fail("too many frames in one run");
      return MAX_RECORDS - 1;
    end
    record_total++;
    record_carrier[r] = c;
    record_number[r] = number;
    record_index[r] = index;
    record_expect_final[r] = 1;
    record_abandoned[r] = 0;
    record_abandon_cycle[r] = 0;
    record_bursts_sent[r] = 0;
    record_first_word_cycle[r] = -1;
    record_broken[r] = 0;
    record_cuts[r] = 0;
    for (int s = 0; s < 16; s++) begin
      record_last_state[r][s] = -1;
      record_case_slot[r][s] = s;
      record_streams[r][s] = 0;
    end
    return r;
  endfunction

  // the frame is stored with case slots first and second moved to 14 and 15, the others in order below them
  function automatic void move_slots(input int r, input int first, input int second);
    int next;
    next = 0;
    for (int s = 0; s < 16; s++)
      if (s != first && s != second) begin
        record_case_slot[r][next] = s;
        next++;
      end
    record_case_slot[r][14] = first;
    record_case_slot[r][15] = second;
  endfunction

  function automatic int device_slot(input int r, input int case_slot);
    for (int s = 0; s < 16; s++)
      if (record_case_slot[r][s] == case_slot) return s;
    return case_slot;
  endfunction

  function automatic int find_record(input int c, input int frame);
    if (engine_record[c] >= 0 && record_number[engine_record[c]] == frame) return engine_record[c];
    if (abandoned_record[c] >= 0 && record_number[abandoned_record[c]] == frame) return abandoned_record[c];
    return -1;
  endfunction

  function automatic string record_name(input int r);
    return $sformatf("carrier %0d frame %0d (case frame %0d)", record_carrier[r], record_number[r], record_index[r]);
  endfunction

  function automatic bit record_final(input int r);
    int c;
    int f;
    if (record_index[r] < 0) return 1;
    c = record_carrier[r];
    f = record_index[r];
    for (int s = 0; s < 16; s++)
      if (slot_listed(c, f, s) && record_last_state[r][s] != state_count[c][f][s] - 1) return 0;
    return 1;
  endfunction

  function automatic bit record_settled(input int r);
    if (record_index[r] < 0) return 1;
    if (record_bursts_sent[r] < frame_burst_count[record_carrier[r]][record_index[r]]) return 0;
    return record_final(r);
  endfunction

  function automatic string missing_slots(input int r);
    string text;
    int c;
    int f;
    text = "";
    c = record_carrier[r];
    f = record_index[r];
    for (int s = 0; s < 16; s++)
      if (slot_listed(c, f, s) && record_last_state[r][s] != state_count[c][f][s] - 1)
        text = {text, $sformatf(" slot %0d at state %0d of %0d", device_slot(r, s), record_last_state[r][s] + 1, state_count[c][f][s])};
    return text;
  endfunction

  function automatic void check_final(input int r, input string when);
    if (record_index[r] < 0 || record_broken[r]) return;
    if (!record_final(r))
      fail($sformatf("%s %s: last complete stream is not the final state for%s", record_name(r), when, missing_slots(r)));
  endfunction

  // cleaned-slot monitor
  bit stream_open [4] = '{0, 0, 0, 0};
  int stream_record [4];
  int stream_frame [4];
  int stream_slot [4];
  int stream_count [4] = '{0, 0, 0, 0};
  logic [63:0] stream_words [4][SLOT_WORDS];
  int late_words [4] = '{0, 0, 0, 0};
  int late_limit [4] = '{MERGE_WORDS, MERGE_WORDS, MERGE_WORDS, MERGE_WORDS};
  int cut_aborts [4] = '{0, 0, 0, 0};
  bit cut_open [4] = '{0, 0, 0, 0};
  bit cut_closed [4] = '{1, 1, 1, 1};
  int slots_sent [4] = '{0, 0, 0, 0};
  int slots_aborted [4] = '{0, 0, 0, 0};
  int cut_streams = 0;
  int replica_cuts = 0;

  function automatic void check_cut_closed(input int c);
    if (cut_open[c] && !cut_closed[c])
      fail($sformatf("carrier %0d: the readout of slot %0d cut at its frame's end never ended (no abort word)",
                     c, stream_slot[c]));
    cut_open[c] = 0;
    cut_closed[c] = 1;
  endfunction

  function automatic void abandon(input int r, input int at_cycle);
    int c;
    c = record_carrier[r];
    if (record_expect_final[r]) check_final(r, "before it was abandoned");
    check_cut_closed(c);
    record_abandoned[r] = 1;
    record_abandon_cycle[r] = at_cycle;
    abandoned_record[c] = r;
    if (engine_record[c] == r) engine_record[c] = -1;
    late_words[c] = 0;
    cut_aborts[c] = 0;
    cut_open[c] = stream_open[c] && stream_record[c] == r;
    cut_closed[c] = !cut_open[c];
    if (cut_open[c]) cut_streams++;
  endfunction

  function automatic void frame_completed(input int c, input int r);
    if (trace) note($sformatf("carrier %0d: last sample of frame %0d taken", c, record_number[r]));
    if (engine_record[c] >= 0) abandon(engine_record[c], cycle);
    engine_record[c] = r;
    completed_record[c][completed_total[c]] = r;
    completed_total[c]++;
  endfunction

  function automatic void complete_stream(input int c, input int r, input int port_slot);
    int f;
    int s;
    int offset;
    int states;
    int match;
    slots_sent[c]++;
    if (record_index[r] < 0 || record_broken[r]) return;
    f = record_index[r];
    s = record_case_slot[r][port_slot];
    record_streams[r][s]++;
    if (!slot_listed(c, f, s)) begin
      fail($sformatf("%s: slot %0d was streamed, but no burst of the frame names it", record_name(r), port_slot));
      record_broken[r] = 1;
      return;
    end
    offset = state_offset[c][f][s];
    states = state_count[c][f][s];
    match = -1;
    for (int k = states - 1; k >= 0 && match < 0; k--) begin
      bit same;
      same = 1;
      for (int w = 0; w < SLOT_WORDS && same; w++)
        if (stream_words[c][w] !== expected[offset + k * SLOT_WORDS + w]) same = 0;
      if (same) match = k;
    end
    if (match < 0) begin
      int w;
      logic [63:0] want;
      w = 0;
      want = expected[offset + (states - 1) * SLOT_WORDS];
      for (int i = SLOT_WORDS - 1; i >= 0; i--)
        if (stream_words[c][i] !== expected[offset + (states - 1) * SLOT_WORDS + i]) begin
          w = i;
          want = expected[offset + (states - 1) * SLOT_WORDS + i];
        end
      fail($sformatf("%s slot %0d: stream matches none of its %0d states; word %0d is %016h, final state has %016h",
                     record_name(r), port_slot, states, w, stream_words[c][w], want));
      record_last_state[r][s] = -2;
      record_broken[r] = 1;
      return;
    end
    if (match < record_last_state[r][s])
      fail($sformatf("%s slot %0d: stream shows state %0d after state %0d had been streamed",
                     record_name(r), port_slot, match + 1, record_last_state[r][s] + 1));
    record_last_state[r][s] = match;
  endfunction

  function automatic void clean_word(input int c, input bit abort, input int frame, input int slot,
                                     input logic [63:0] data, input bit last, input int offered);
    int r;
    bit late;

    if (stream_open[c] && (frame != stream_frame[c] || slot != stream_slot[c])) begin
      fail($sformatf("carrier %0d: word of frame %0d slot %0d inside the readout of frame %0d slot %0d after %0d words",
                     c, frame, slot, stream_frame[c], stream_slot[c], stream_count[c]));
      stream_open[c] = 0;
    end
    if (stream_open[c] && stream_record[c] < 0) begin
      if (last) stream_open[c] = 0;
      return;
    end

    r = stream_open[c] ? stream_record[c] : find_record(c, frame);
    if (r < 0) begin
      fail($sformatf("carrier %0d: word of frame %0d slot %0d (abort %0d), but the engine owns no frame of that number",
                     c, frame, slot, abort));
      stream_open[c] = !last;
      stream_record[c] = -1;
      stream_frame[c] = frame;
      stream_slot[c] = slot;
      return;
    end
    late = record_abandoned[r] && offered > record_abandon_cycle[r] + SWAP_GRACE;

    if (abort) begin
      if (data !== '0 || !last) fail($sformatf("carrier %0d slot %0d: abort word with data %016h and cln_last %0d",
                                               c, slot, data, last));
      if (record_abandoned[r]) begin
        cut_aborts[c]++;
        if (cut_aborts[c] > 1) fail($sformatf("%s: a second abort word after the frame was abandoned", record_name(r)));
        cut_closed[c] = 1;
      end else begin
        replica_cuts++;
        record_cuts[r]++;
      end
      slots_aborted[c]++;
      stream_open[c] = 0;
      return;
    end

    if (late) begin
      if (!stream_open[c]) begin
        fail($sformatf("%s: readout of slot %0d started %0d cycles after the frame was abandoned",
                       record_name(r), slot, offered - record_abandon_cycle[r]));
        stream_open[c] = !last;
        stream_record[c] = -1;
        stream_frame[c] = frame;
        stream_slot[c] = slot;
        return;
      end
      late_words[c]++;
      if (late_words[c] == late_limit[c] + 1)
        fail($sformatf("%s: readout of slot %0d went on with word %0d (offered %0d cycles after the frame was abandoned), not with an abort word",
                       record_name(r), slot, stream_count[c], offered - record_abandon_cycle[r]));
    end

    if (!stream_open[c]) begin
      stream_open[c] = 1;
      stream_record[c] = r;
      stream_frame[c] = frame;
      stream_slot[c] = slot;
      stream_count[c] = 0;
      if (record_first_word_cycle[r] < 0) record_first_word_cycle[r] = cycle;
    end
    stream_words[c][stream_count[c]] = data;
    stream_count[c]++;
    if (last) begin
      stream_open[c] = 0;
      if (stream_count[c] != SLOT_WORDS)
        fail($sformatf("%s slot %0d: cln_last on word %0d", record_name(r), slot, stream_count[c]));
      else
        complete_stream(c, r, slot);
      if (record_abandoned[r]) cut_closed[c] = 1;
    end else if (stream_count[c] == SLOT_WORDS) begin
      fail($sformatf("%s slot %0d: no cln_last on word %0d", record_name(r), slot, SLOT_WORDS));
      stream_record[c] = -1;
    end
  endfunction

  // output port: transfers, stability and the ready driver
  int cln_ready_percent = 100;
  bit cln_ready_hold = 0;
  bit cln_holding = 0;
  logic [63:0] held_data;
  logic [10:0] held_tag;
  logic held_last;
  int offer_cycle = 0;
  bit core_reset_event = 0;
  bit trace = 0;

  initial forever begin
    @(posedge clk);
    #1;
    cln_ready = !cln_ready_hold && (cln_ready_percent >= 100 || random_below(100) < cln_ready_percent);
  end

  initial forever begin
    @(posedge clk);
    if (cln_holding && rst_n && !core_reset_event) begin
      if (!cln_valid)
        fail($sformatf("cln_valid fell before the offered word (tag %03h) was taken", held_tag));
      else if (cln_data !== held_data || cln_tag !== held_tag || cln_last !== held_last)
        fail($sformatf("the offered word changed before it was taken (tag %03h to %03h)", held_tag, cln_tag));
    end
    core_reset_event = 0;
    if (cln_valid && rst_n) begin
      if (!cln_holding) offer_cycle = cycle;
      if (cln_ready) begin
        if (trace) note($sformatf("cln carrier %0d abort %0d frame %0d slot %0d last %0d data %016h offered at %0d",
                                  cln_tag[9:8], cln_tag[10], cln_tag[7:4], cln_tag[3:0], cln_last, cln_data, offer_cycle));
        clean_word(int'(cln_tag[9:8]), cln_tag[10], int'(cln_tag[7:4]), int'(cln_tag[3:0]), cln_data, cln_last,
                   offer_cycle);
        cln_holding = 0;
      end else begin
        cln_holding = 1;
        held_data = cln_data;
        held_tag = cln_tag;
        held_last = cln_last;
      end
    end else begin
      cln_holding = 0;
    end
  end

  // core reset: everything the block owned is gone
  int dispatch_expected [4] = '{0, 0, 0, 0};
  int repeats_sent [4] = '{0, 0, 0, 0};
  int writer_record [4] = '{-1, -1, -1, -1};

  always @(negedge rst_n) begin
    core_reset_event = 1;
    for (int c = 0; c < 4; c++) begin
      stream_open[c] = 0;
      engine_record[c] = -1;
      abandoned_record[c] = -1;
      writer_record[c] = -1;
      cut_open[c] = 0;
      cut_closed[c] = 1;
      slots_sent[c] = 0;
      slots_aborted[c] = 0;
      dispatch_expected[c] = 0;
      repeats_sent[c] = 0;
    end
  end

  // ports during and after a core reset
  int reset_low_cycles = 0;
  bit reset_reported = 0;
  bit rgn_release_watch = 0;
  int rgn_low_after_reset = 0;
  int ready_check_from = 0;
  int release_edges = -1;
  bit smp_ready_excused = 0;
  int smp_low_history [4] = '{0, 0, 0, 0};
  bit smp_low_reported [4] = '{0, 0, 0, 0};
  bit bist_after_reset = 0;

  // a pulse that no clk edge sees still resets the core, so the release checks start at the fall
  always @(negedge rst_n) begin
    rgn_release_watch = !bist_after_reset;
    rgn_low_after_reset = 0;
    ready_check_from = cycle + 16;
    release_edges = 0;
  end

  initial forever begin
    @(posedge clk);
    if (!rst_n) begin
      reset_low_cycles++;
      if (reset_low_cycles >= 2 && !reset_reported
          && (smp_ready[0] || smp_ready[1] || smp_ready[2] || smp_ready[3] || rgn_ready || cln_valid)) begin
        fail($sformatf("rst_n low: smp_ready %0d%0d%0d%0d rgn_ready %0d cln_valid %0d",
                       smp_ready[0], smp_ready[1], smp_ready[2], smp_ready[3], rgn_ready, cln_valid));
        reset_reported = 1;
      end
      rgn_release_watch = !bist_after_reset;
      rgn_low_after_reset = 0;
      ready_check_from = cycle + 16;
      release_edges = 0;
    end else begin
      reset_low_cycles = 0;
      reset_reported = 0;

      // the synchronizer holds the core for two edges after rst_n rises, and smpN_ready is registered on the third
      if (release_edges >= 0 && !test_mode) begin
        release_edges++;
        for (int c = 0; c < 4; c++) begin
          if (release_edges <= 3 && smp_ready[c])
            fail($sformatf("smp%0d_ready rose on edge %0d after rst_n rose, inside the synchronizer's two", c,
                           release_edges - 1));
          if (release_edges == 4 && !smp_ready[c])
            fail($sformatf("smp%0d_ready still 0 three edges after rst_n rose", c));
        end
        if (release_edges == 4) release_edges = -1;
      end
      if (rgn_release_watch) begin
        if (rgn_ready) begin
          if (rgn_low_after_reset < CLEAR_CYCLES)
            fail($sformatf("rgn_ready rose %0d cycles after rst_n, inside the %0d-cycle slot-state clearing",
                           rgn_low_after_reset, CLEAR_CYCLES));
          if (rgn_low_after_reset > CLEAR_CYCLES + 64)
            fail($sformatf("rgn_ready stayed low for %0d cycles after rst_n", rgn_low_after_reset));
          rgn_release_watch = 0;
        end
        rgn_low_after_reset++;
      end
    end

    // the writer waits for its port in at most one cycle in four
    for (int c = 0; c < 4; c++) begin
      smp_low_history[c] = ((smp_low_history[c] << 1) | int'(!smp_ready[c])) & 4'hF;
      if (rst_n && !smp_ready_excused && cycle >= ready_check_from && !smp_low_reported[c]
          && $countones(smp_low_history[c][3:0]) > 1) begin
        fail($sformatf("smp%0d_ready low in %0d of the last 4 cycles", c, $countones(smp_low_history[c][3:0])));
        smp_low_reported[c] = 1;
      end
      if (smp_low_history[c] == 0) smp_low_reported[c] = 0;
    end
  end

  // sample sources
  bit settle_before_swap [4] = '{0, 0, 0, 0};
  bit hold_last [4] = '{0, 0, 0, 0};
  bit source_pause [4] = '{0, 0, 0, 0};
  bit source_abort [4] = '{0, 0, 0, 0};
  bit source_busy [4] = '{0, 0, 0, 0};
  bit source_holding [4] = '{0, 0, 0, 0};
  int source_position [4] = '{0, 0, 0, 0};

  task automatic wait_settled(input int r, input int limit);
    int start;
    if (r < 0) begin
      fail("a carrier holds no completed frame to settle");
      return;
    end
    start = cycle;
    while (!record_settled(r) && !record_broken[r]) begin
      if (cycle - start > limit) begin
        fail($sformatf("%s not settled after %0d cycles: %0d of %0d bursts sent,%s", record_name(r), limit,
                       record_bursts_sent[r], frame_burst_count[record_carrier[r]][record_index[r]], missing_slots(r)));
        record_broken[r] = 1;
        break;
      end
      @(posedge clk);
      #1;
    end
  endtask

  int move_first [4] = '{-1, -1, -1, -1};
  int move_second [4] = '{-1, -1, -1, -1};

  function automatic int case_sample(input int r, input int n);
    if (r < 0) return n;
    return record_case_slot[r][n / 512] * 512 + n % 512;
  endfunction

  // plays samples first to 8191 of a case frame and returns the frame's record if it is to complete
  task automatic play_frame(input int c, input int index, input int number, input int first, input bit with_sof,
                            input bit completes, output int r, input int sof_period = FRAME_SAMPLES);
    r = -1;
    if (completes) begin
      r = new_record(c, index, number);
      if (move_first[c] >= 0) move_slots(r, move_first[c], move_second[c]);
      writer_record[c] = r;
    end
    @(posedge clk);
    #1;
    source_busy[c] = 1;
    for (int n = first; n < FRAME_SAMPLES; n++) begin
      while (source_pause[c] && !source_abort[c]) begin
        smp_valid[c] = 1'b0;
        @(posedge clk);
        #1;
      end
      if (source_abort[c]) break;
      if (n == FRAME_SAMPLES - 1) begin
        source_holding[c] = 1;
        if (settle_before_swap[c] && engine_record[c] >= 0 && !record_settled(engine_record[c])) begin
          smp_valid[c] = 1'b0;
          wait_settled(engine_record[c], SETTLE_LIMIT);
        end
        while (hold_last[c] && !source_abort[c]) begin
          smp_valid[c] = 1'b0;
          @(posedge clk);
          #1;
        end
        source_holding[c] = 0;
        if (source_abort[c]) break;
      end
      smp_valid[c] = 1'b1;
      smp_data[c] = samples[((c * frames_per_carrier) + index) * FRAME_SAMPLES + case_sample(r, n)];
      smp_sof[c] = with_sof && n % sof_period == 0;
      smp_frame[c] = number[3:0];
      do @(posedge clk); while (!smp_ready[c]);
      #1;
      source_position[c] = n + 1;
      if (n == FRAME_SAMPLES - 1 && completes && rst_n) frame_completed(c, r);
    end
    smp_valid[c] = 1'b0;
    smp_sof[c] = 1'b0;
    source_busy[c] = 0;
    if (writer_record[c] == r) writer_record[c] = -1;
  endtask

  task automatic stop_source(input int c);
    source_abort[c] = 1;
    while (source_busy[c]) begin
      @(posedge clk);
      #1;
    end
    source_abort[c] = 0;
  endtask

  // burst source
  int rgn_gap_percent = 0;
  bit rgn_busy = 0;
  int rgn_tag = -1;
  int rgn_sent = 0;
  int rgn_last_cycle = 0;

  typedef logic [31:0] burst_t [64];

  task automatic send_words(input burst_t words, input int count, input int last_at, input int tag);
    while (rgn_busy) begin
      @(posedge clk);
      #1;
    end
    rgn_busy = 1;
    @(posedge clk);
    #1;
    if (trace) note($sformatf("burst %0d: header %08h, %0d words", tag, words[0], count));
    rgn_tag = tag;
    rgn_sent = 0;
    for (int i = 0; i < count; i++) begin
      if (rgn_gap_percent > 0 && random_below(100) < rgn_gap_percent) begin
        rgn_valid = 1'b0;
        @(posedge clk);
        #1;
      end
      rgn_valid = 1'b1;
      rgn_data = words[i];
      rgn_last = i == last_at;
      do @(posedge clk); while (!rgn_ready);
      #1;
      rgn_sent = i + 1;
    end
    rgn_valid = 1'b0;
    rgn_last = 1'b0;
    rgn_last_cycle = cycle;
    rgn_tag = -1;
    rgn_busy = 0;
  endtask

  function automatic logic [31:0] header_word(input int c, input int number, input int count,
                                               input int slot0, input int slot1, input int slot2);
    return {12'd0, 4'(slot2), 4'(slot1), 4'(slot0), 2'(count), 4'(number), 2'(c)};
  endfunction

  task automatic vector_burst(input int b, input int number, output burst_t words);
    for (int i = 0; i < 64; i++) words[i] = '0;
    for (int i = 0; i < BURST_WORDS; i++) words[i] = burst_words[b * BURST_WORDS + i];
    words[0][5:2] = 4'(number);
  endtask

  task automatic send_vector_burst(input int b, input int number);
    burst_t words;
    vector_burst(b, number, words);
    send_words(words, BURST_WORDS, BURST_WORDS - 1, b);
  endtask

  // a case burst into the slots where its record stores them
  task automatic send_record_burst(input int b, input int r);
    burst_t words;
    vector_burst(b, record_number[r], words);
    for (int k = 0; k < 3; k++)
      words[0][8 + 4 * k +: 4] = 4'(device_slot(r, int'(words[0][8 + 4 * k +: 4])));
    send_words(words, BURST_WORDS, BURST_WORDS - 1, b);
  endtask

  // one-word bursts back to back, each a burst of wrong length
  task automatic send_short_bursts(input int count);
    int taken;
    while (rgn_busy) wait_cycles(1);
    rgn_busy = 1;
    @(posedge clk);
    #1;
    rgn_tag = 7000;
    rgn_valid = 1'b1;
    rgn_data = header_word(0, 3, 2, 0, 1, 0);
    rgn_last = 1'b1;
    taken = 0;
    while (taken < count) begin
      @(posedge clk);
      if (rgn_ready) taken++;
      #1;
    end
    rgn_valid = 1'b0;
    rgn_last = 1'b0;
    rgn_tag = -1;
    rgn_busy = 0;
  endtask

  // a crafted burst: a new header over the symbols of a case burst
  task automatic send_crafted(input logic [31:0] header, input int count, input int last_at, input int tag);
    burst_t words;
    vector_burst(0, 0, words);
    words[0] = header;
    send_words(words, count, last_at, tag);
  endtask

  // registers
  function automatic logic [31:0] counter_address(input int c, input int k);
    return 32'h20 + 32'h20 * c + 4 * k;
  endfunction

  function automatic string counter_name(input int k);
    case (k)
      DISPATCHED: return "DISPATCHED";
      DROP_STALE: return "DROP_STALE";
      DROP_REPEAT: return "DROP_REPEAT";
      JOB_DONE: return "JOB_DONE";
      JOB_DROP: return "JOB_DROP";
      SLOT_SENT: return "SLOT_SENT";
      SLOT_ABORT: return "SLOT_ABORT";
      default: return "READOUT_DROP";
    endcase
  endfunction

  task automatic ahb_access(input bit write, input logic [31:0] address, input logic [2:0] size,
                            input logic [31:0] write_data, output logic [31:0] read_data, output bit error,
                            output int wait_states);
    bit interrupted;
    u_ahb.transfer(write, address, size, write_data, 1'b1, read_data, error, wait_states, interrupted);
    if (interrupted) fail($sformatf("AHB access to 0x%08h cut by hresetn", address));
  endtask

  task automatic read_register(input logic [31:0] address, output logic [31:0] data);
    bit error;
    int wait_states;
    ahb_access(1'b0, address, 3'd2, '0, data, error, wait_states);
    if (error) fail($sformatf("AHB read of 0x%02h ended with ERROR", address));
  endtask

  task automatic write_register(input logic [31:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    int wait_states;
    ahb_access(1'b1, address, 3'd2, data, unused, error, wait_states);
    if (error) fail($sformatf("AHB write of 0x%02h ended with ERROR", address));
  endtask

  task automatic expect_register(input logic [31:0] address, input logic [31:0] mask, input logic [31:0] value,
                                 input string name);
    logic [31:0] data;
    read_register(address, data);
    if ((data & mask) !== value)
      fail($sformatf("%s (0x%02h) reads %08h, expected %08h under mask %08h", name, address, data, value, mask));
  endtask

  task automatic expect_error(input bit write, input logic [31:0] address, input logic [2:0] size, input string why);
    logic [31:0] data;
    bit error;
    int wait_states;
    ahb_access(write, address, size, '0, data, error, wait_states);
    if (!error) fail($sformatf("%s at 0x%08h (hsize %0d) ended OKAY, expected ERROR", why, address, size));
  endtask

  task automatic expect_counter(input int c, input int k, input int value);
    expect_register(counter_address(c, k), 32'h0000_FFFF, value, $sformatf("%s[%0d]", counter_name(k), c));
  endtask

  int burst_gap_min = 0;
  int burst_gap_span = 0;

  task automatic send_frame_bursts(input int c, input int r, input int first);
    int f;
    f = record_index[r];
    for (int i = first; i < frame_burst_count[c][f]; i++) begin
      int b;
      b = frame_bursts[c][f][i];
      if (i > first && burst_gap_span > 0) wait_cycles(burst_gap_min + random_below(burst_gap_span));
      send_record_burst(b, r);
      record_bursts_sent[r]++;
      if (burst_info[b][10]) repeats_sent[c]++;
      else dispatch_expected[c]++;
    end
  endtask

  // tap
  task automatic tap_expect_idcode(input string when);
    logic [63:0] out;
    u_tap.scan_dr(64'h0, 32, out);
    if (out[31:0] !== IDCODE_VALUE) fail($sformatf("IDCODE %s reads %08h", when, out[31:0]));
  endtask

  task automatic tap_instruction(input logic [3:0] instruction);
    logic [3:0] captured;
    u_tap.scan_ir(instruction, captured);
    if (captured !== 4'b0001) fail($sformatf("Capture-IR shifted out %04b, expected 0001", captured));
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
    #1;
  endtask

  task automatic wait_core_ready();
    while (!rst_n || !hresetn || !trst_n || !rgn_ready) @(posedge clk);
    #1;
  endtask

  task automatic wait_completed(input int c, input int count);
    int start;
    start = cycle;
    while (completed_total[c] < count) begin
      if (cycle - start > 40000) begin
        fail($sformatf("carrier %0d completed %0d frames, expected %0d", c, completed_total[c], count));
        return;
      end
      @(posedge clk);
      #1;
    end
  endtask

  task automatic wait_engines(input int count);
    int start;
    start = cycle;
    for (int c = 0; c < 4; c++)
      while (completed_total[c] < count) begin
        if (cycle - start > 40000) begin
          fail($sformatf("carrier %0d completed %0d frames, expected %0d", c, completed_total[c], count));
          return;
        end
        @(posedge clk);
        #1;
      end
  endtask

  task automatic wait_holding();
    int start;
    start = cycle;
    for (int c = 0; c < 4; c++)
      while (!source_holding[c]) begin
        if (cycle - start > 40000) begin
          fail($sformatf("carrier %0d never reached the last sample of its frame", c));
          return;
        end
        @(posedge clk);
        #1;
      end
  endtask

  // every dispatched job ends once, as done or as dropped
  task automatic check_job_counters(input string when);
    logic [31:0] dispatched;
    logic [31:0] done;
    logic [31:0] dropped;
    for (int c = 0; c < 4; c++) begin
      read_register(counter_address(c, DISPATCHED), dispatched);
      read_register(counter_address(c, JOB_DONE), done);
      read_register(counter_address(c, JOB_DROP), dropped);
      if (done[15:0] + dropped[15:0] != dispatched[15:0])
        fail($sformatf("carrier %0d %s: JOB_DONE %0d and JOB_DROP %0d for %0d DISPATCHED", c, when, done[15:0],
                       dropped[15:0], dispatched[15:0]));
    end
  endtask

  task automatic check_end_counters();
    for (int c = 0; c < 4; c++) begin
      expect_counter(c, SLOT_SENT, slots_sent[c]);
      expect_counter(c, SLOT_ABORT, slots_aborted[c]);
    end
    check_job_counters("with the engines idle");
  endtask

  // workload: every carrier busy, bursts after their frame, output throttled
  task automatic workload_samples(input int c);
    int r;
    for (int f = 0; f < frames_per_carrier; f++) play_frame(c, f, take_number(c), 0, 1, 1, r);
    wait_settled(r, SETTLE_LIMIT);
  endtask

  task automatic workload_bursts(input int c);
    for (int k = 0; k < frames_per_carrier; k++) begin
      while (completed_total[c] <= k) begin
        @(posedge clk);
        #1;
      end
      send_frame_bursts(c, completed_record[c][k], 0);
    end
  endtask

  task automatic test_workload();
    logic [31:0] data;
    int load_start;

    cln_ready_percent = 60;
    rgn_gap_percent = 10;
    burst_gap_min = 700;
    burst_gap_span = 800;
    for (int c = 0; c < 4; c++) settle_before_swap[c] = 1;
    wait_core_ready();
    for (int c = 0; c < 4; c++) begin
      fork
        automatic int carrier = c;
        workload_samples(carrier);
        workload_bursts(carrier);
      join_none
    end
    wait_engines(1);
    load_start = cycle;
    $display("FIGURE load_start_ns %0.1f", $realtime);
    wait_engines(frames_per_carrier);
    for (int c = 0; c < 4; c++) wait_settled(engine_record[c], SETTLE_LIMIT);
    $display("FIGURE load_end_ns %0.1f", $realtime);
    note($sformatf("full load for %0d cycles, %0d readouts cut by a replica", cycle - load_start, replica_cuts));
    if (replica_cuts == 0) fail("no replica reached a slot while it streamed, so the engine's no-wait rule went unchecked");
    for (int c = 0; c < 4; c++) check_final(engine_record[c], "at the end of the run");

    read_register(REG_MAX_CANCEL, data);
    $display("FIGURE cancel_cycles %0d", data[9:0]);
    if (data[9:0] > CANCEL_LIMIT) fail($sformatf("MAX_CANCEL %0d cycles exceeds %0d", data[9:0], CANCEL_LIMIT));
    // a replica reads its slot's 128 words before it writes them back, so less means a wrapped or stuck count
    if (data[9:0] < CANCEL_FLOOR) fail($sformatf("MAX_CANCEL %0d cycles is below the %0d a replica needs", data[9:0], CANCEL_FLOOR));
    expect_register(REG_STATUS, 32'h0003_FFFF, 32'h0000_000F, "STATUS after the run");
    expect_register(REG_DROP_LENGTH, 32'hFFFF, 0, "DROP_LENGTH");
    expect_register(REG_DROP_MALFORMED, 32'hFFFF, 0, "DROP_MALFORMED");
    for (int c = 0; c < 4; c++) begin
      expect_counter(c, DISPATCHED, dispatch_expected[c]);
      expect_counter(c, JOB_DONE, dispatch_expected[c]);
      expect_counter(c, JOB_DROP, 0);
      expect_counter(c, DROP_STALE, 0);
      expect_counter(c, DROP_REPEAT, repeats_sent[c]);
      expect_counter(c, READOUT_DROP, 0);
    end
    check_end_counters();
  endtask

  // memory bist under load
  int bist_request_cycle = 0;
  int first_bist_cycles = -1;
  int bist_entry_cycle = -1;
  int smp_exit_cycle [4];
  int rgn_exit_cycle = -1;

  task automatic bist_traffic(output int first_records [4]);
    cln_ready_percent = 60;
    wait_core_ready();
    for (int c = 0; c < 4; c++) begin
      fork
        automatic int carrier = c;
        begin
          int r;
          play_frame(carrier, 0, take_number(carrier), 0, 1, 1, r);
          record_expect_final[r] = 0;
          hold_last[carrier] = 1;
          play_frame(carrier, 1, take_number(carrier), 0, 1, 0, r);
        end
        begin
          while (completed_total[carrier] < 1) begin
            @(posedge clk);
            #1;
          end
          send_frame_bursts(carrier, completed_record[carrier][0], 0);
        end
      join_none
    end
    wait_engines(1);
    for (int c = 0; c < 4; c++) first_records[c] = engine_record[c];
  endtask

  task automatic wait_readout_in_progress(input int least);
    int start;
    start = cycle;
    forever begin
      for (int c = 0; c < 4; c++)
        if (stream_open[c] && stream_record[c] >= 0 && stream_count[c] >= least) return;
      if (cycle - start > 20000) begin
        fail("no readout in progress to cut");
        return;
      end
      @(posedge clk);
      #1;
    end
  endtask

  task automatic bist_request();
    logic [63:0] out;
    u_tap.scan_dr(64'h1, 1, out);
    bist_request_cycle = cycle - 16;
    smp_ready_excused = 1;
  endtask

  // entry is seen as every sample port and the burst port not ready
  task automatic wait_bist_entry();
    int quiet;
    int start;
    start = cycle;
    quiet = 0;
    while (quiet < 4) begin
      @(posedge clk);
      if (!smp_ready[0] && !smp_ready[1] && !smp_ready[2] && !smp_ready[3] && !rgn_ready) quiet++;
      else quiet = 0;
      if (cycle - start > 6000) begin
        fail("memory BIST entry: ready signals did not fall within 6000 cycles of the request");
        break;
      end
    end
    #1;
    bist_entry_cycle = cycle - quiet;
    note($sformatf("memory BIST entry %0d cycles after the request", bist_entry_cycle - bist_request_cycle));
    for (int c = 0; c < 4; c++) begin
      if (engine_record[c] >= 0) abandon(engine_record[c], bist_entry_cycle);
      smp_exit_cycle[c] = -1;
    end
    rgn_exit_cycle = -1;
    fork
      watch_bist_exit();
    join_none
  endtask

  task automatic watch_bist_exit();
    while (rgn_exit_cycle < 0 || smp_exit_cycle[0] < 0 || smp_exit_cycle[1] < 0 || smp_exit_cycle[2] < 0
           || smp_exit_cycle[3] < 0) begin
      @(posedge clk);
      for (int c = 0; c < 4; c++)
        if (smp_exit_cycle[c] < 0 && smp_ready[c]) smp_exit_cycle[c] = cycle;
      if (rgn_exit_cycle < 0 && rgn_ready) rgn_exit_cycle = cycle;
    end
  endtask

  task automatic wait_bist_exit(input int limit);
    int start;
    start = cycle;
    while (rgn_exit_cycle < 0 || smp_exit_cycle[0] < 0 || smp_exit_cycle[1] < 0 || smp_exit_cycle[2] < 0
           || smp_exit_cycle[3] < 0) begin
      if (cycle - start > limit) begin
        fail($sformatf("ready signals not back %0d cycles after memory BIST ended (smp %0d %0d %0d %0d, rgn %0d)",
                       limit, smp_exit_cycle[0], smp_exit_cycle[1], smp_exit_cycle[2], smp_exit_cycle[3],
                       rgn_exit_cycle));
        return;
      end
      @(posedge clk);
      #1;
    end
    wait_cycles(8);
    smp_ready_excused = 0;
  endtask

  task automatic resume_traffic(input int index);
    for (int c = 0; c < 4; c++) begin
      hold_last[c] = 0;
      stop_source(c);
    end
    for (int c = 0; c < 4; c++) begin
      fork
        automatic int carrier = c;
        begin
          int r;
          play_frame(carrier, index, take_number(carrier), 0, 1, 1, r);
          send_frame_bursts(carrier, r, 0);
        end
      join_none
    end
  endtask

  task automatic settle_all(input int frames);
    wait_engines(frames);
    for (int c = 0; c < 4; c++) begin
      wait_settled(engine_record[c], SETTLE_LIMIT);
      check_final(engine_record[c], "at the end of the run");
    end
  endtask

  task automatic test_mbist();
    int first_records [4];
    int stale_number;
    int slot_a;
    int slot_b;
    logic [63:0] out;
    logic [31:0] data;
    int cycles;
    int idle_cycles;
    int reset_cycles;
    int base_frames;

    bist_traffic(first_records);
    u_tap.test_logic_reset();
    tap_instruction(IR_MBIST_CTRL);
    wait_readout_in_progress(8);
    bist_request();
    wait_bist_entry();
    if (cut_streams == 0) fail("no readout was in progress at memory BIST entry, so the abort rule went unchecked");

    // a burst offered during the test is taken after it, and is stale
    stale_number = record_number[first_records[1]];
    free_slots(1, 0, slot_a, slot_b);
    fork
      send_crafted(header_word(1, stale_number, 2, slot_a, slot_b, 0), BURST_WORDS, BURST_WORDS - 1, 1000);
    join_none

    wait_cycles(200);
    expect_register(REG_STATUS, 32'h0000_0100, 32'h0000_0100, "STATUS during memory BIST");
    expect_register(REG_MBIST_STATUS, 32'h0000_0001, 32'h0, "MBIST_STATUS during memory BIST");
    u_tap.scan_dr(64'h0, 1, out);
    if (out[0] !== 1'b1) fail("MBIST_CTRL captures 0 while memory BIST runs");

    tap_instruction(IR_MBIST_STATUS);
    wait_bist_done(out, cycles);
    $display("FIGURE mbist_cycles %0d", cycles);

    wait_bist_exit(3000);
    for (int c = 0; c < 4; c++)
      if (smp_exit_cycle[c] >= 0 && smp_exit_cycle[c] < bist_request_cycle + cycles)
        fail($sformatf("smp%0d_ready rose %0d cycles after the request, before the %0d-cycle test could end",
                       c, smp_exit_cycle[c] - bist_request_cycle, cycles));
    if (rgn_exit_cycle >= 0 && rgn_exit_cycle < bist_request_cycle + cycles + CLEAR_CYCLES)
      fail($sformatf("rgn_ready rose %0d cycles after the request, before the test and the %0d-cycle clearing",
                     rgn_exit_cycle - bist_request_cycle, CLEAR_CYCLES));
    for (int c = 0; c < 4; c++) check_cut_closed(c);

    expect_register(REG_MBIST_STATUS, 32'h0007_FFFF, 32'h0000_0001, "MBIST_STATUS after memory BIST");
    expect_register(REG_MBIST_CYCLES, 32'h0000_FFFF, cycles, "MBIST_CYCLES");
    compare_bist_status(out, "after the test under load");
    expect_register(REG_STATUS, 32'h0000_030F, 32'h0, "STATUS after memory BIST");

    // bursts of the frames that the engines owned before the test are stale on every carrier
    for (int c = 0; c < 4; c++)
      if (c != 1) begin
        free_slots(c, 0, slot_a, slot_b);
        send_crafted(header_word(c, record_number[first_records[c]], 2, slot_a, slot_b, 0), BURST_WORDS,
                     BURST_WORDS - 1, 1000 + c);
      end

    base_frames = completed_total[0];
    resume_traffic(1);
    settle_all(base_frames + 1);
    for (int c = 0; c < 4; c++) expect_counter(c, DROP_STALE, 1);
    check_end_counters();

    // a test aborted in its drain, then a second test at idle with another start request while it runs
    tap_instruction(IR_MBIST_CTRL);
    abort_in_drain();
    tap_instruction(IR_MBIST_CTRL);
    bist_request();
    wait_bist_entry();
    wait_cycles(200);
    u_tap.scan_dr(64'h1, 1, out);
    if (out[0] !== 1'b1) fail("MBIST_CTRL captures 0 while the second memory BIST runs");
    tap_instruction(IR_MBIST_STATUS);
    wait_bist_done(out, idle_cycles);
    note($sformatf("memory BIST at idle took %0d cycles", idle_cycles));
    wait_bist_exit(3000);
    compare_bist_status(out, "after the test at idle");

    // the request made during the test started nothing
    watch_bist_restart(3000);
    expect_register(REG_STATUS, 32'h0000_0100, 32'h0, "STATUS after a start request during memory BIST");
    expect_register(REG_MBIST_STATUS, 32'h0007_FFFF, 32'h0000_0001, "MBIST_STATUS after a start request during memory BIST");
    expect_register(REG_MBIST_CYCLES, 32'h0000_FFFF, idle_cycles, "MBIST_CYCLES after a start request during memory BIST");
    tap_instruction(IR_MBIST_CTRL);
    u_tap.scan_dr(64'h0, 1, out);
    if (out[0] !== 1'b0) fail("MBIST_CTRL captures 1 after the test ended, so the second request is still pending");

    // a start request made during a core reset is served after it
    bist_after_reset = 1;
    #2.9;
    rst_n = 1'b0;
    note("rst_n asserted");
    bist_request();
    u_tap.scan_dr(64'h1, 1, out);
    if (out[0] !== 1'b1) fail("MBIST_CTRL captures 0 with a start request pending in core reset");
    wait_cycles(10);
    #3.1;
    rst_n = 1'b1;
    note("rst_n released");
    wait_cycles(CLEAR_CYCLES + 150);
    expect_register(REG_STATUS, 32'h0000_0100, 32'h0000_0100, "STATUS after a core reset with a start request pending");
    tap_instruction(IR_MBIST_STATUS);
    wait_bist_done(out, reset_cycles);
    note($sformatf("memory BIST after a core reset took %0d cycles", reset_cycles));
    wait_ready_after_bist(3000);
    compare_bist_status(out, "after the test that followed a core reset");
    expect_register(REG_STATUS, 32'h0000_030F, 32'h0, "STATUS after the test that followed a core reset");
    bist_after_reset = 0;
  endtask

  task automatic wait_bist_done(output logic [63:0] out, output int cycles);
    int start;
    start = cycle;
    forever begin
      u_tap.scan_dr(64'h0, 35, out);
      if (out[0]) break;
      if (cycle - start > MBIST_LIMIT + 5000) begin
        fail($sformatf("memory BIST not done %0d cycles after the request", cycle - bist_request_cycle));
        break;
      end
    end
    cycles = int'(out[34:19]);
    if (!out[0]) cycles = MBIST_LIMIT + 1;
    if (out[18:1] !== '0) fail($sformatf("memory BIST fail bits %05h", out[18:1]));
    if (cycles > MBIST_LIMIT) fail($sformatf("memory BIST took %0d cycles, limit %0d", cycles, MBIST_LIMIT));
    if (cycles == 0) fail("memory BIST reports 0 cycles");

    // drain, idle cycle and March C- are the same in every test
    if (out[0]) begin
      if (cycles < MBIST_FLOOR)
        fail($sformatf("memory BIST took %0d cycles, fewer than the %0d accesses of March C-", cycles, MBIST_FLOOR));
      if (first_bist_cycles < 0) first_bist_cycles = cycles;
      else if (cycles != first_bist_cycles)
        fail($sformatf("memory BIST took %0d cycles, the run's first %0d", cycles, first_bist_cycles));
    end
  endtask

  // a start request that trst_n cuts two core cycles later, while the partitions still drain
  task automatic abort_in_drain();
    logic [63:0] out;
    int start;
    bit entered;

    bist_request();
    #19.0;
    trst_n = 1'b0;
    note("trst_n asserted right after the start request");
    #117.0;
    trst_n = 1'b1;
    u_tap.idle(3);

    // the exit clears the slot-state table, which shows that the test was entered
    entered = 0;
    start = cycle;
    while (cycle - start < 200 && !entered) begin
      @(posedge clk);
      if (!rgn_ready) entered = 1;
    end
    #1;
    if (!entered) fail("rgn_ready stayed 1 after a start request cut by trst_n, so the test was never entered");
    wait_ready_after_bist(3000);
    expect_register(REG_MBIST_STATUS, 32'h0000_0001, 32'h0, "MBIST_STATUS after a test aborted in its drain");
    expect_register(REG_STATUS, 32'h0000_0100, 32'h0, "STATUS after a test aborted in its drain");
  endtask

  // every field of the tap's MBIST_STATUS against the registers
  task automatic compare_bist_status(input logic [63:0] out, input string when);
    expect_register(REG_MBIST_STATUS, 32'h0007_FFFF, {13'd0, out[18:0]}, $sformatf("MBIST_STATUS %s, against the TAP", when));
    expect_register(REG_MBIST_CYCLES, 32'h0000_FFFF, {16'd0, out[34:19]}, $sformatf("MBIST_CYCLES %s, against the TAP", when));
  endtask

  task automatic watch_bist_restart(input int length);
    for (int i = 0; i < length; i++) begin
      @(posedge clk);
      if (!rgn_ready || !smp_ready[0] || !smp_ready[1] || !smp_ready[2] || !smp_ready[3]) begin
        fail($sformatf("ready signals fell %0d cycles after memory BIST ended, with no traffic", i));
        break;
      end
    end
    #1;
  endtask

  task automatic wait_ready_after_bist(input int limit);
    int start;
    start = cycle;
    while (!rgn_ready || !smp_ready[0] || !smp_ready[1] || !smp_ready[2] || !smp_ready[3]) begin
      if (cycle - start > limit) begin
        fail($sformatf("ready signals not back %0d cycles after memory BIST ended", limit));
        return;
      end
      wait_cycles(1);
    end
    wait_cycles(8);
    smp_ready_excused = 0;
  endtask

  task automatic test_mbist_trst();
    int first_records [4];
    int trst_cycle;
    int base_frames;

    bist_traffic(first_records);
    u_tap.test_logic_reset();
    tap_instruction(IR_MBIST_CTRL);
    wait_readout_in_progress(8);
    bist_request();
    wait_bist_entry();
    tap_instruction(IR_MBIST_STATUS);
    wait_cycles(3000);
    if (smp_exit_cycle[0] >= 0 || rgn_exit_cycle >= 0)
      fail("ready signals rose while memory BIST was running");

    #13.7;
    trst_n = 1'b0;
    trst_cycle = cycle;
    #117.0;
    trst_n = 1'b1;
    u_tap.idle(3);
    tap_expect_idcode("right after trst_n");

    wait_bist_exit(2000);
    for (int c = 0; c < 4; c++)
      if (smp_exit_cycle[c] >= 0 && smp_exit_cycle[c] < trst_cycle)
        fail($sformatf("smp%0d_ready rose before trst_n", c));
    if (rgn_exit_cycle >= 0 && rgn_exit_cycle < trst_cycle + CLEAR_CYCLES)
      fail($sformatf("rgn_ready rose %0d cycles after trst_n, inside the slot-state clearing", rgn_exit_cycle - trst_cycle));
    for (int c = 0; c < 4; c++) check_cut_closed(c);
    expect_register(REG_MBIST_STATUS, 32'h0000_0001, 32'h0, "MBIST_STATUS after an aborted memory BIST");
    expect_register(REG_STATUS, 32'h0000_0100, 32'h0, "STATUS after an aborted memory BIST");

    base_frames = completed_total[0];
    resume_traffic(1);
    settle_all(base_frames + 1);
    check_end_counters();
  endtask

  // core reset alone, in mid-frame, mid-burst and mid-readout
  bit unaligned_done [2] = '{0, 0};
  bit unaligned_checked = 0;

  task automatic test_reset_core();
    int owned_number;
    int completed_before;
    int slot_a;
    int slot_b;
    logic [31:0] data;
    bit error;
    int wait_states;
    bit interrupted;
    logic [31:0] header;

    cln_ready_percent = 50;
    wait_core_ready();
    for (int c = 0; c < 4; c++) begin
      fork
        automatic int carrier = c;
        begin
          int r;
          play_frame(carrier, 0, take_number(carrier), 0, 1, 1, r);
          record_expect_final[r] = 0;
          play_frame(carrier, 1, take_number(carrier), 0, 1, 0, r);
        end
        begin
          while (completed_total[carrier] < 1) begin
            @(posedge clk);
            #1;
          end
          send_frame_bursts(carrier, completed_record[carrier][0], 0);
        end
      join_none
    end
    wait_engines(1);

    // carriers 2 and 3 pause, so their first transfer after reset is a sof
    while (source_position[2] < 3000 || source_position[3] < 3000) wait_cycles(1);
    source_pause[2] = 1;
    source_pause[3] = 1;
    while (source_position[0] < 3000) wait_cycles(1);
    wait_readout_in_progress(4);

    free_slots(0, 0, slot_a, slot_b);
    header = header_word(0, record_number[engine_record[0]], 2, slot_a, slot_b, 0);
    fork
      send_crafted(header, BURST_WORDS, BURST_WORDS - 1, 2000);
    join_none
    while (rgn_tag != 2000 || rgn_sent < 8) wait_cycles(1);
    fork
      begin
        logic [31:0] unused;
        bit cut_error;
        int unused_waits;
        bit unused_cut;
        u_ahb.transfer(1'b0, REG_STATUS, 3'd2, '0, 1'b1, unused, cut_error, unused_waits, unused_cut);
        if (!cut_error) fail("an AHB read that the core reset cut ended OKAY");
      end
    join_none
    while (u_ahb.data_phase_cycles < 2) wait_cycles(1);
    if (rgn_tag != 2000) fail("the burst meant to be cut by the core reset ended first");
    owned_number = record_number[engine_record[1]];
    completed_before = completed_total[2] + completed_total[3];
    #1.3;
    rst_n = 1'b0;
    note("rst_n asserted");

    for (int c = 2; c < 4; c++) begin
      fork
        automatic int carrier = c;
        begin
          int r;
          stop_source(carrier);
          source_pause[carrier] = 0;
          play_frame(carrier, 1, take_number(carrier), 0, 1, 1, r);
          send_frame_bursts(carrier, r, 0);
        end
      join_none
    end

    wait_cycles(30);
    ahb_access(1'b0, REG_CTRL, 3'd2, '0, data, error, wait_states);
    if (!error) fail("CTRL read during core reset ended OKAY");
    ahb_access(1'b0, counter_address(0, DISPATCHED), 3'd2, '0, data, error, wait_states);
    if (!error) fail("DISPATCHED read during core reset ended OKAY");
    ahb_access(1'b0, REG_ID, 3'd2, '0, data, error, wait_states);
    if (error || data !== ID_VALUE) fail($sformatf("ID during core reset: error %0d, data %08h", error, data));
    wait_cycles(20);
    #3.1;
    rst_n = 1'b1;
    note("rst_n released");

    // carriers 0 and 1 finish the cut frame and send a frame more without sof, and nothing may complete
    for (int c = 0; c < 2; c++) begin
      fork
        automatic int carrier = c;
        begin
          int r;
          while (source_busy[carrier]) wait_cycles(1);
          play_frame(carrier, 0, next_number[carrier], 1, 0, 0, r);
          unaligned_done[carrier] = 1;
          while (!unaligned_checked) wait_cycles(1);
          play_frame(carrier, 1, take_number(carrier), 0, 1, 1, r);
          send_frame_bursts(carrier, r, 0);
        end
      join_none
    end
    // the frame owned before the reset, and the reset value of the engine's frame, are stale
    wait_core_ready();
    free_slots(1, 0, slot_a, slot_b);
    send_crafted(header_word(1, owned_number, 2, slot_a, slot_b, 0), BURST_WORDS, BURST_WORDS - 1, 2002);
    for (int c = 2; c < 4; c++) begin
      free_slots(c, 0, slot_a, slot_b);
      send_crafted(header_word(c, 0, 2, slot_a, slot_b, 0), BURST_WORDS, BURST_WORDS - 1, 2001 + c);
    end
    if (completed_total[2] + completed_total[3] != completed_before)
      fail("a frame completed before the bursts of the reset frame number were sent");

    while (!unaligned_done[0] || !unaligned_done[1]) wait_cycles(1);
    expect_register(REG_STATUS, 32'h0000_0033, 32'h0, "STATUS after a frame's worth of samples without sof");
    free_slots(0, 1, slot_a, slot_b);
    send_crafted(header_word(0, next_number[0], 2, slot_a, slot_b, 0), BURST_WORDS, BURST_WORDS - 1, 2001);
    unaligned_checked = 1;
    settle_all(2);
    expect_register(REG_DROP_LENGTH, 32'hFFFF, 1, "DROP_LENGTH after the cut burst");
    expect_register(REG_DROP_MALFORMED, 32'hFFFF, 0, "DROP_MALFORMED after the cut burst");
    for (int c = 0; c < 4; c++) begin
      expect_counter(c, DISPATCHED, dispatch_expected[c]);
      expect_counter(c, JOB_DONE, dispatch_expected[c]);
      expect_counter(c, JOB_DROP, 0);
      expect_counter(c, DROP_STALE, 1);
    end
    check_end_counters();

    while (rgn_busy || source_busy[0] || source_busy[1] || source_busy[2] || source_busy[3]) wait_cycles(1);
    id_through_core_reset();
    release_window();
    sweep_core_reset(1'b0);
    sweep_core_reset(1'b1);
    check_end_counters();
  endtask

  function automatic string access_kind(input bit write);
    return write ? "write" : "read";
  endfunction

  // ID stays local through a core reset
  task automatic expect_id(input bit align, input string when);
    logic [31:0] data;
    bit error;
    int wait_states;
    bit interrupted;
    u_ahb.transfer(1'b0, REG_ID, 3'd2, '0, align, data, error, wait_states, interrupted);
    if (error || wait_states != 1 || data !== ID_VALUE)
      fail($sformatf("ID %s: error %0d, %0d wait states, data %08h", when, error, wait_states, data));
  endtask

  task automatic id_through_core_reset();
    @(posedge hclk);
    #3.1;
    rst_n = 1'b0;
    repeat (3) @(posedge hclk);
    expect_id(1'b1, "during a core reset");
    expect_error(1'b0, REG_CTRL, 3'd2, "CTRL read during a core reset");
    @(posedge hclk);
    #7.3;
    rst_n = 1'b1;
    expect_id(1'b0, "with its address phase on the first hclk edge after rst_n rose");
    expect_id(1'b0, "on the fourth hclk edge after rst_n rose");
    repeat (8) @(posedge hclk);
    expect_register(REG_CTRL, 32'hFFFF_FFFF, 32'h0000_000F, "CTRL after the core reset around ID reads");
  endtask

  // a core reset of pulse_ns released release_ns after an hclk edge, and one access sampled on the edge
  // address_edge cycles after that edge
  task automatic release_access(input bit write, input logic [31:0] address, input logic [31:0] value,
                                input real pulse_ns, input real release_ns, input int address_edge,
                                output logic [31:0] data, output bit error, output int wait_states);
    bit interrupted;
    @(posedge hclk);
    fork
      begin
        #(120.0 + release_ns - pulse_ns);
        rst_n = 1'b0;
        #(pulse_ns);
        rst_n = 1'b1;
      end
      begin
        #(120.0 + 20.0 * (address_edge - 1) + 2.0);
        u_ahb.transfer(write, address, 3'd2, value, 1'b0, data, error, wait_states, interrupted);
      end
    join
    if (interrupted) fail($sformatf("AHB access to 0x%02h after a core reset cut by hresetn", address));
  endtask

  // The core's reset reaches the slave through its own two-flop release and the slave's synchronizer, so
  // address phases on the four edges after the release end with ERROR. This zero-delay simulation takes a
  // release on the edge itself at that edge, which then counts as e1; silicon may take it an edge later.
  task automatic release_window();
    real pulses [2] = '{100.0, 2.0};
    logic [31:0] data;
    bit error;
    int wait_states;
    string what;

    for (int p = 0; p < 2; p++)
      for (int address_edge = 1; address_edge <= 6; address_edge++)
        for (int write = 0; write < 2; write++) begin
          what = $sformatf("CTRL %s on edge e%0d after a %0.1f ns core reset", access_kind(write),
                           address_edge, pulses[p]);
          release_access(write, REG_CTRL, 32'h0000_0006, pulses[p], 7.3, address_edge, data, error, wait_states);
          check_release_access(write, address_edge, data, error, what);
        end

    for (int address_edge = 4; address_edge <= 5; address_edge++)
      for (int write = 0; write < 2; write++) begin
        what = $sformatf("CTRL %s on edge e%0d after a core reset released at an hclk edge",
                         access_kind(write), address_edge);
        release_access(write, REG_CTRL, 32'h0000_0006, 100.0, 20.0, address_edge, data, error, wait_states);
        check_release_access(write, address_edge, data, error, what);
      end
  endtask

  task automatic check_release_access(input bit write, input int address_edge, input logic [31:0] data,
                                      input bit error, input string what);
    if (address_edge <= 4 && !error) fail($sformatf("%s ended OKAY, expected ERROR", what));
    if (address_edge >= 5 && error) fail($sformatf("%s ended ERROR, expected it served", what));
    if (address_edge >= 5 && !write && data !== 32'h0000_000F)
      fail($sformatf("%s returned %08h, expected the reset value 0000000F", what, data));
    repeat (8) @(posedge hclk);
    expect_register(REG_CTRL, 32'hFFFF_FFFF, (address_edge >= 5 && write) ? 32'h0000_0006 : 32'h0000_000F,
                    $sformatf("CTRL after a %s", what));
  endtask

  // clk and hclk meet at the same phase every 2,380 ns (250 and 119 periods), so an access that starts on
  // this grid finds the core where the reference access found it. A grid point lies 25 ns before a rising
  // hclk edge, the first of which is at 13.7 ns.
  localparam real PHASE_GRID = 2380.0;
  localparam real GRID_START = 13.7 - 25.0;

  task automatic wait_phase_grid();
    real now;
    now = $realtime;
    #(GRID_START + PHASE_GRID * $ceil((now - GRID_START) / PHASE_GRID + 0.0001) - now);
  endtask

  // a CTRL access whose address phase is sampled 25 ns after the grid point, with rst_n low from fall_ns
  // after that edge for pulse_ns
  task automatic grid_access(input bit write, input logic [31:0] value, input real fall_ns, input real pulse_ns,
                             output logic [31:0] data, output bit error, output int wait_states);
    bit interrupted;
    wait_phase_grid();
    fork
      if (pulse_ns > 0.0) begin
        #(25.0 + fall_ns);
        rst_n = 1'b0;
        #(pulse_ns);
        rst_n = 1'b1;
      end
      u_ahb.transfer(write, REG_CTRL, 3'd2, value, 1'b1, data, error, wait_states, interrupted);
    join
    if (interrupted) fail("CTRL access of the core-reset sweep cut by hresetn");
  endtask

  // rst_n falls in every hclk cycle of a CTRL access, at four points of the cycle, held long and short
  task automatic sweep_core_reset(input bit write);
    real offsets [4] = '{0.5, 5.3, 10.7, 15.1};
    real pulses [2] = '{200.0, 2.0};
    logic [31:0] data;
    logic [31:0] held;
    bit error;
    int reference;
    int wait_states;
    int last_edge;
    int okay_count;
    string what;

    held = 32'h0000_0005;
    write_register(REG_CTRL, held);
    grid_access(write, 32'h0000_0006, 0.0, 0.0, data, error, reference);
    if (error || (!write && data !== held))
      fail($sformatf("reference CTRL %s: error %0d, data %08h", access_kind(write), error, data));
    write_register(REG_CTRL, held);

    // The slave takes the core's acknowledge through two flops and answers on the edge before the last, and
    // it sees the core reset through two flops as well. An OKAY therefore needs rst_n to fall after the edge
    // three cycles before the reference's last edge, which lies its wait states plus one after the address
    // phase. Before that edge ERROR is due.
    last_edge = reference + 1;
    note($sformatf("reference CTRL %s: %0d wait states, OKAY allowed from edge %0d", access_kind(write),
                   reference, last_edge - 3));
    okay_count = 0;
    for (int p = 0; p < 2; p++)
      for (int k = -1; k <= last_edge + 2; k++)
        for (int o = 0; o < 4; o++) begin
          real fall;
          fall = 20.0 * k + offsets[o];
          what = $sformatf("CTRL %s with rst_n falling %0.1f ns after its address phase for %0.1f ns",
                           access_kind(write), fall, pulses[p]);
          grid_access(write, 32'h0000_0006, fall, pulses[p], data, error, wait_states);
          if (trace) note($sformatf("%s: error %0d, %0d wait states, data %08h", what, error, wait_states, data));
          if (!error) okay_count++;
          if (!error && fall < 20.0 * (last_edge - 3)) fail($sformatf("%s ended OKAY, expected ERROR", what));
          if (error && fall > 20.0 * last_edge) fail($sformatf("%s ended ERROR after the access had ended", what));
          if (!error && !write && data !== held)
            fail($sformatf("%s returned %08h, CTRL held %08h", what, data, held));

          repeat (5) @(posedge hclk);
          expect_register(REG_CTRL, 32'hFFFF_FFFF, 32'h0000_000F, $sformatf("CTRL after a %s", what));
          held = held ^ 32'h0000_000F;
          write_register(REG_CTRL, held);
          expect_register(REG_CTRL, 32'hFFFF_FFFF, held, $sformatf("CTRL written after a %s", what));
        end
    note($sformatf("core-reset sweep of CTRL %ss: %0d of %0d ended OKAY", access_kind(write), okay_count,
                   2 * 4 * (last_edge + 4)));
  endtask

  // two frames on every carrier, cancelled exactly, while something else is reset
  task automatic steady_traffic();
    cln_ready_percent = 60;
    for (int c = 0; c < 4; c++) settle_before_swap[c] = 1;
    for (int c = 0; c < 4; c++) begin
      fork
        automatic int carrier = c;
        begin
          int r;
          for (int f = 0; f < 2; f++) play_frame(carrier, f, take_number(carrier), 0, 1, 1, r);
        end
        workload_bursts(carrier);
      join_none
    end
  endtask

  task automatic test_reset_ahb();
    logic [31:0] data;
    bit error;
    int wait_states;
    bit interrupted;
    int low_start;

    wait_core_ready();
    steady_traffic();
    wait_engines(1);
    wait_cycles(300);

    fork
      begin
        logic [31:0] unused;
        bit unused_error;
        int unused_waits;
        bit cut;
        u_ahb.transfer(1'b0, REG_MAX_CANCEL, 3'd2, '0, 1'b1, unused, unused_error, unused_waits, cut);
        if (!cut) fail("the AHB access meant to be cut by hresetn ended first");
      end
    join_none
    repeat (5) @(posedge hclk);
    #5.3;
    hresetn = 1'b0;
    note("hresetn asserted");
    repeat (6) begin
      @(posedge hclk);
      if (hreadyout !== 1'b1 || hresp !== 1'b0)
        fail($sformatf("hreadyout %b, hresp %b while hresetn is low", hreadyout, hresp));
    end
    #1;
    hresetn = 1'b1;
    note("hresetn released");
    #1;

    // an address phase on the first edge after the release is not seen
    u_ahb.transfer(1'b1, REG_CTRL, 3'd2, 32'h0, 1'b0, data, error, wait_states, interrupted);
    if (error || wait_states != 0 || interrupted)
      fail($sformatf("write on the first edge after hresetn: error %0d, %0d wait states", error, wait_states));
    u_ahb.transfer(1'b0, REG_CTRL, 3'd2, '0, 1'b0, data, error, wait_states, interrupted);
    if (error || data[3:0] !== 4'hF)
      fail($sformatf("first AHB access after hresetn: error %0d, CTRL %08h", error, data));

    // nor is one on the second edge
    @(posedge hclk);
    #5.3;
    hresetn = 1'b0;
    repeat (3) begin
      @(posedge hclk);
      if (hreadyout !== 1'b1) fail("hreadyout low while hresetn is low");
    end
    #1;
    hresetn = 1'b1;
    @(posedge hclk);
    #2;
    u_ahb.transfer(1'b0, REG_ID, 3'd2, '0, 1'b0, data, error, wait_states, interrupted);
    if (error || wait_states != 0 || data !== 32'h0)
      fail($sformatf("read on the second edge after hresetn: error %0d, %0d wait states, data %08h",
                     error, wait_states, data));
    u_ahb.transfer(1'b0, REG_ID, 3'd2, '0, 1'b0, data, error, wait_states, interrupted);
    if (error || wait_states != 1 || data !== ID_VALUE)
      fail($sformatf("read on the third edge after hresetn: error %0d, %0d wait states, data %08h",
                     error, wait_states, data));
    expect_register(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after hresetn");
    write_register(REG_CTRL, 32'h0000_000F);
    expect_register(REG_CTRL, 32'h0000_000F, 32'h0000_000F, "CTRL after hresetn");

    settle_all(2);
    for (int c = 0; c < 4; c++) begin
      expect_counter(c, DISPATCHED, dispatch_expected[c]);
      expect_counter(c, JOB_DONE, dispatch_expected[c]);
      expect_counter(c, JOB_DROP, 0);
    end
    check_end_counters();
  endtask

  task automatic test_reset_tap();
    logic [63:0] out;
    logic [3:0] captured;

    wait_core_ready();
    steady_traffic();
    u_tap.test_logic_reset();
    tap_instruction(IR_BYPASS);
    wait_engines(1);
    fork
      u_tap.scan_dr(64'hFFFF_FFFF_FFFF_FFFF, 64, out);
    join_none
    repeat (24) @(posedge tck);
    #9.7;
    trst_n = 1'b0;
    note("trst_n asserted");
    #113.0;
    trst_n = 1'b1;
    note("trst_n released");
    u_tap.idle(3);
    tap_expect_idcode("in the first scan after trst_n");
    u_tap.scan_ir(IR_BYPASS, captured);
    if (captured !== 4'b0001) fail($sformatf("Capture-IR after trst_n shifted out %04b", captured));
    u_tap.scan_dr(64'h5, 3, out);
    if (out[2:0] !== 3'b010) fail($sformatf("BYPASS after trst_n shifted out %03b for 101", out[2:0]));

    settle_all(2);
    expect_register(REG_MBIST_STATUS, 32'h0007_FFFF, 32'h0, "MBIST_STATUS after trst_n");
    expect_register(REG_STATUS, 32'h0000_0100, 32'h0, "STATUS after trst_n");
    for (int c = 0; c < 4; c++) begin
      expect_counter(c, DISPATCHED, dispatch_expected[c]);
      expect_counter(c, JOB_DONE, dispatch_expected[c]);
      expect_counter(c, JOB_DROP, 0);
    end
    check_end_counters();
  endtask

  // a frame swap while the engines write back
  task automatic test_swap_rmw();
    int first_records [4];
    int second_records [4];
    int third_records [4];
    int calibrate_end [4];
    int job_cycles [4];
    int replay_end [4];
    int target [4];
    int offsets [4] = '{80, 110, 140, 170};

    cln_ready_percent = 100;
    wait_core_ready();
    for (int c = 0; c < 4; c++) begin
      hold_last[c] = 0;
      fork
        automatic int carrier = c;
        begin
          int r;
          settle_before_swap[carrier] = 1;
          play_frame(carrier, 0, take_number(carrier), 0, 1, 1, r);
          hold_last[carrier] = 1;
          play_frame(carrier, 1, take_number(carrier), 0, 1, 1, r);
          settle_before_swap[carrier] = 0;
          hold_last[carrier] = 1;
          play_frame(carrier, 0, take_number(carrier), 0, 1, 1, r);
        end
      join_none
    end
    wait_engines(1);
    for (int c = 0; c < 4; c++) first_records[c] = engine_record[c];

    // time the first job of each carrier
    for (int c = 0; c < 4; c++) begin
      send_vector_burst(frame_bursts[c][0][0], record_number[first_records[c]]);
      calibrate_end[c] = cycle;
      record_bursts_sent[first_records[c]]++;
      dispatch_expected[c]++;
    end
    for (int c = 0; c < 4; c++) begin
      while (record_first_word_cycle[first_records[c]] < 0) begin
        if (cycle - calibrate_end[c] > 5000) begin
          fail($sformatf("carrier %0d: no cleaned word within 5000 cycles of its first burst", c));
          break;
        end
        wait_cycles(1);
      end
      job_cycles[c] = record_first_word_cycle[first_records[c]] - calibrate_end[c];
      note($sformatf("carrier %0d: first job took %0d cycles to its first cleaned word", c, job_cycles[c]));
    end
    for (int c = 0; c < 4; c++) begin
      fork
        automatic int carrier = c;
        send_frame_bursts(carrier, first_records[carrier], 1);
      join_none
    end
    for (int c = 0; c < 4; c++) hold_last[c] = 0;
    wait_engines(2);
    for (int c = 0; c < 4; c++) begin
      second_records[c] = engine_record[c];
      record_expect_final[second_records[c]] = 0;
    end

    // readouts of the second frame crawl, so the swap cuts them
    cln_ready_percent = 8;
    for (int c = 0; c < 4; c++) begin
      send_vector_burst(frame_bursts[c][1][0], record_number[second_records[c]]);
      record_bursts_sent[second_records[c]]++;
      dispatch_expected[c]++;
    end
    for (int c = 0; c < 4; c++)
      while (record_first_word_cycle[second_records[c]] < 0 && !finished) wait_cycles(1);
    wait_holding();

    // the first job again; each carrier's swap lands inside its write-back
    for (int c = 0; c < 4; c++) begin
      send_vector_burst(frame_bursts[c][0][0], record_number[second_records[c]]);
      replay_end[c] = cycle;
      dispatch_expected[c]++;
      target[c] = replay_end[c] + job_cycles[c] - offsets[c];
    end
    for (int c = 0; c < 4; c++) begin
      fork
        automatic int carrier = c;
        begin
          if (cycle >= target[carrier] - 1)
            fail($sformatf("carrier %0d: swap target passed before the burst was sent", carrier));
          while (cycle < target[carrier] - 1) wait_cycles(1);
          hold_last[carrier] = 0;
        end
      join_none
    end
    wait_engines(3);
    for (int c = 0; c < 4; c++) third_records[c] = engine_record[c];
    if (cut_streams == 0) fail("no readout was in progress at the swaps, so the abort rule went unchecked");
    wait_cycles(400);
    cln_ready_percent = 100;
    for (int c = 0; c < 4; c++) begin
      fork
        automatic int carrier = c;
        send_frame_bursts(carrier, third_records[carrier], 0);
      join_none
    end
    for (int c = 0; c < 4; c++) begin
      wait_settled(third_records[c], SETTLE_LIMIT);
      check_final(third_records[c], "at the end of the run");
      check_cut_closed(c);
    end
    for (int c = 0; c < 4; c++) begin
      expect_counter(c, DISPATCHED, dispatch_expected[c]);
      expect_counter(c, JOB_DROP, 1);
      expect_counter(c, JOB_DONE, dispatch_expected[c] - 1);
    end
    check_end_counters();
  endtask

  // a frame swap while the output port is stopped
  task automatic test_swap_backpressure();
    int holder;
    int start;
    int first_records [4];

    cln_ready_percent = 100;
    wait_core_ready();
    for (int c = 0; c < 4; c++) begin
      fork
        automatic int carrier = c;
        begin
          int r;
          play_frame(carrier, 0, take_number(carrier), 0, 1, 1, r);
          record_expect_final[r] = 0;
          hold_last[carrier] = 1;
          play_frame(carrier, 1, take_number(carrier), 0, 1, 1, r);
        end
      join_none
    end
    wait_engines(1);
    for (int c = 0; c < 4; c++) first_records[c] = engine_record[c];
    wait_holding();
    for (int c = 0; c < 4; c++) begin
      fork
        automatic int carrier = c;
        send_frame_bursts(carrier, first_records[carrier], 0);
      join_none
    end

    // stop the port at word 60 of a slot
    wait_readout_in_progress(60);
    cln_ready_hold = 1;
    wait_cycles(2);
    start = cycle;
    while (!cln_valid && cycle - start < 200) wait_cycles(1);
    if (!cln_valid) fail("no word on offer after the port was stopped");
    holder = int'(cln_tag[9:8]);
    note($sformatf("port stopped with word %0d of carrier %0d slot %0d on offer", stream_count[holder], holder,
                   cln_tag[3:0]));

    for (int c = 0; c < 4; c++) hold_last[c] = 0;
    wait_engines(2);
    wait_cycles(100);
    if (!cln_valid || int'(cln_tag[9:8]) != holder) fail("the word on offer did not stay across the swap");
    cln_ready_hold = 0;
    wait_cycles(600);
    for (int c = 0; c < 4; c++) check_cut_closed(c);
    if (cut_aborts[holder] != 1) fail($sformatf("carrier %0d ended its cut readout with %0d abort words", holder,
                                                cut_aborts[holder]));

    for (int c = 0; c < 4; c++) begin
      fork
        automatic int carrier = c;
        send_frame_bursts(carrier, engine_record[carrier], 0);
      join_none
    end
    settle_all(2);
    check_end_counters();
  endtask

  // burst rules
  task automatic rules_samples(input int c);
    int r;
    logic [31:0] control;
    settle_before_swap[c] = 1;
    play_frame(c, 0, take_number(c), 0, 1, 1, r);
    if (c == 3) begin
      int disabled_number;
      int slot_a;
      int slot_b;
      wait_settled(r, SETTLE_LIMIT);
      write_register(REG_CTRL, 32'h0000_0007);
      disabled_number = take_number(c);
      play_frame(c, 1, disabled_number, 0, 1, 0, r);
      free_slots(3, 0, slot_a, slot_b);
      send_crafted(header_word(3, record_number[engine_record[3]], 2, slot_a, slot_b, 0), BURST_WORDS,
                   BURST_WORDS - 1, 3000);
      wait_cycles(100);
      expect_register(REG_STATUS, 32'h0000_0008, 32'h0000_0008, "STATUS engine frame of the disabled carrier");
      write_register(REG_CTRL, 32'h0000_000F);
    end
    play_frame(c, 1, take_number(c), 0, 1, 1, r);
    wait_settled(r, SETTLE_LIMIT);
  endtask

  task automatic rules_bursts(input int c, input int held);
    for (int k = 0; k < 2; k++) begin
      while (completed_total[c] <= k) wait_cycles(1);
      send_frame_bursts(c, completed_record[c][k], k == 0 ? held : 0);
    end
  endtask

  bit eighth_done = 0;

  task automatic test_burst_rules();
    int held [4];
    int held_total;
    int numbers [4];
    int slot_a;
    int slot_b;
    int start;
    int stale_number;
    logic [31:0] base;
    logic [31:0] data;
    bit quiet;

    cln_ready_percent = 70;
    wait_core_ready();
    for (int c = 0; c < 4; c++) hold_last[c] = 1;
    for (int c = 0; c < 4; c++) begin
      fork
        automatic int carrier = c;
        rules_samples(carrier);
      join_none
    end
    while (source_position[0] < 1500 || writer_record[3] < 0) wait_cycles(1);

    // bursts of the frames being written are held, up to the eight queue entries
    held_total = 0;
    eighth_done = 0;
    for (int c = 0; c < 4; c++) begin
      int f;
      held[c] = 0;
      f = record_index[writer_record[c]];
      while (held[c] < frame_burst_count[c][f] && !burst_info[frame_bursts[c][f][held[c]]][10] && held_total < 8) begin
        if (held_total < 7) begin
          send_vector_burst(frame_bursts[c][f][held[c]], record_number[writer_record[c]]);
          record_bursts_sent[writer_record[c]]++;
          dispatch_expected[c]++;
        end else begin
          fork
            automatic int carrier = c;
            automatic int r = writer_record[c];
            automatic int b = frame_bursts[c][f][held[c]];
            begin
              send_vector_burst(b, record_number[r]);
              record_bursts_sent[r]++;
              dispatch_expected[carrier]++;
              eighth_done = 1;
            end
          join_none
          start = cycle;
          while (!eighth_done && cycle - start < 400) wait_cycles(1);
          if (!eighth_done)
            fail($sformatf("the eighth held burst stopped at word %0d with rgn_ready 0, so only seven bursts can be held",
                           rgn_sent));
        end
        held[c]++;
        held_total++;
      end
    end
    note($sformatf("%0d bursts held for the frames being written", held_total));
    for (int c = 0; c < 4; c++) numbers[c] = record_number[writer_record[c]];
    stale_number = (numbers[1] + 8) % 16;
    free_slots(1, 0, slot_a, slot_b);
    fork
      send_crafted(header_word(1, stale_number, 2, slot_a, slot_b, 0), BURST_WORDS, BURST_WORDS - 1, 4000);
    join_none
    if (held_total < 8) fail($sformatf("only %0d bursts could be held, the full queue went unchecked", held_total));
    if (eighth_done) begin
      wait_cycles(4);
      expect_register(REG_STATUS, 32'h0003_C0FF, {14'd0, 4'd8, 6'd0, 8'hF0}, "STATUS with eight bursts held");
      quiet = 1;
      for (int i = 0; i < 300; i++) begin
        @(posedge clk);
        if (rgn_ready) quiet = 0;
      end
      #1;
      if (!quiet) fail("rgn_ready rose while eight bursts were held");
      if (rgn_tag == 4000 && rgn_sent != 0) fail("a burst was taken while eight bursts were held");
    end
    for (int c = 0; c < 4; c++) hold_last[c] = 0;
    wait_engines(1);

    for (int c = 0; c < 4; c++) begin
      fork
        automatic int carrier = c;
        automatic int first = held[c];
        rules_bursts(carrier, first);
      join_none
    end

    // malformed headers, wrong lengths and a stale frame
    free_slots(0, 0, slot_a, slot_b);
    send_crafted(header_word(0, numbers[0], 0, slot_a, slot_b, 0), BURST_WORDS, BURST_WORDS - 1, 5000);
    send_crafted(header_word(0, numbers[0], 1, slot_a, slot_b, 0), BURST_WORDS, BURST_WORDS - 1, 5001);
    send_crafted(header_word(0, numbers[0], 2, slot_a, slot_a, 0), BURST_WORDS, BURST_WORDS - 1, 5002);
    send_crafted(header_word(0, numbers[0], 3, slot_a, slot_b, slot_a), BURST_WORDS, BURST_WORDS - 1, 5003);
    base = header_word(0, numbers[0], 2, slot_a, slot_b, 0);
    send_crafted(base | 32'h0010_0000, BURST_WORDS, BURST_WORDS - 1, 5004);
    send_crafted(base | 32'h8000_0000, BURST_WORDS, BURST_WORDS - 1, 5005);
    send_crafted(base, 20, 19, 5006);
    send_crafted(base, BURST_WORDS + 4, BURST_WORDS + 3, 5007);
    free_slots(2, 0, slot_a, slot_b);
    send_crafted(header_word(2, (numbers[2] + 8) % 16, 2, slot_a, slot_b, 0), BURST_WORDS, BURST_WORDS - 1, 5008);

    // the abandoned frame is stale once the next one is in
    while (completed_total[0] < 2) wait_cycles(1);
    free_slots(0, 0, slot_a, slot_b);
    send_crafted(header_word(0, numbers[0], 2, slot_a, slot_b, 0), BURST_WORDS, BURST_WORDS - 1, 5009);

    settle_all(2);
    expect_register(REG_DROP_LENGTH, 32'hFFFF, 2, "DROP_LENGTH");
    expect_register(REG_DROP_MALFORMED, 32'hFFFF, 6, "DROP_MALFORMED");
    for (int c = 0; c < 4; c++) begin
      expect_counter(c, DROP_STALE, 1);
      expect_counter(c, DROP_REPEAT, repeats_sent[c]);
      expect_counter(c, DISPATCHED, dispatch_expected[c]);
      expect_counter(c, JOB_DONE, dispatch_expected[c]);
      expect_counter(c, JOB_DROP, 0);
    end
    check_end_counters();

    abandoned_by_disable();
    held_while_disabled();
    disabled_samples();
    frame_restarts(1);
    frame_restarts(16);
  endtask

  // a core reset, CTRL at all carriers, and one completed frame on every carrier
  task automatic fresh_frames();
    int base [4];
    while (rgn_busy || source_busy[0] || source_busy[1] || source_busy[2] || source_busy[3]) wait_cycles(1);
    #2.3;
    rst_n = 1'b0;
    wait_cycles(20);
    #1.7;
    rst_n = 1'b1;
    wait_core_ready();
    write_register(REG_CTRL, 32'h0000_000F);
    for (int c = 0; c < 4; c++) begin
      base[c] = completed_total[c];
      settle_before_swap[c] = 0;
      hold_last[c] = 0;
      fork
        automatic int carrier = c;
        begin
          int r;
          play_frame(carrier, 0, take_number(carrier), 0, 1, 1, r);
        end
      join_none
    end
    for (int c = 0; c < 4; c++) wait_completed(c, base[c] + 1);
    while (source_busy[0] || source_busy[1] || source_busy[2] || source_busy[3]) wait_cycles(1);
  endtask

  // carrier 0 disabled for 1,000 samples in mid-frame, so its writer abandons the frame
  task automatic abandoned_by_disable();
    int number;
    int position;
    int slot_a;
    int slot_b;

    fresh_frames();
    number = take_number(0);
    source_position[0] = 0;
    fork
      begin
        int r;
        play_frame(0, 1, number, 0, 1, 0, r);
      end
    join_none
    while (source_position[0] < 3000) wait_cycles(1);
    write_register(REG_CTRL, 32'h0000_000E);
    position = source_position[0];
    while (source_position[0] < position + 1000) wait_cycles(1);
    write_register(REG_CTRL, 32'h0000_000F);
    while (source_busy[0]) wait_cycles(1);
    expect_register(REG_STATUS, 32'h0003_FFFF, 32'h0000_000F, "STATUS after carrier 0 was disabled in mid-frame");

    // its bursts are stale, not held
    free_slots(0, 1, slot_a, slot_b);
    send_crafted(header_word(0, number, 2, slot_a, slot_b, 0), BURST_WORDS, BURST_WORDS - 1, 8000);
    wait_cycles(8);
    expect_register(REG_STATUS, 32'h0003_C000, 32'h0, "STATUS queue entries after a burst of the abandoned frame");
    for (int c = 0; c < 4; c++) begin
      expect_counter(c, DROP_STALE, c == 0 ? 1 : 0);
      expect_counter(c, DISPATCHED, 0);
    end
    check_end_counters();
  endtask

  // eight bursts held for carrier 2, which is then disabled with no sample to follow
  task automatic held_while_disabled();
    int record;
    int burst;
    int start;
    int replicas;
    bit taken;

    fresh_frames();
    source_position[2] = 0;
    fork
      begin
        int r;
        play_frame(2, 1, 7, 0, 1, 0, r);
      end
    join_none
    while (source_position[2] < 3000) wait_cycles(1);
    source_pause[2] = 1;
    for (int i = 0; i < 8; i++) begin
      send_crafted(header_word(2, 7, 2, i, i + 8, 0), BURST_WORDS, BURST_WORDS - 1, 8100 + i);
      wait_cycles(4);
      expect_register(REG_STATUS, 32'h0003_C0FF, {14'd0, 4'(i + 1), 6'd0, 8'h4F},
                      $sformatf("STATUS with %0d bursts held for carrier 2", i + 1));
    end
    start = cycle;
    while (cycle - start < 100 && !rgn_ready) wait_cycles(1);
    if (rgn_ready) fail("rgn_ready rose with eight bursts held for carrier 2");

    // the held bursts go with the enable, and the queue serves carrier 3 again
    write_register(REG_CTRL, 32'h0000_000B);
    expect_register(REG_STATUS, 32'h0003_C000, 32'h0, "STATUS queue entries once carrier 2 was disabled");
    expect_counter(2, DROP_STALE, 8);
    record = engine_record[3];
    burst = frame_bursts[3][0][0];
    replicas = int'(burst_words[burst * BURST_WORDS][7:6]);
    taken = 0;
    start = cycle;
    fork
      begin
        send_record_burst(burst, record);
        taken = 1;
      end
    join_none
    while (!taken && cycle - start < 200) wait_cycles(1);

    // the run ends here, because the queue stays full and every later burst would wait for it
    if (!taken) begin
      fail($sformatf("a burst for carrier 3 not taken within 200 cycles of disabling carrier 2 (rgn_ready %0d, word %0d)",
                     rgn_ready, rgn_sent));
      finish_run();
    end
    record_bursts_sent[record]++;
    dispatch_expected[3]++;
    start = cycle;
    while (slots_sent[3] < replicas && cycle - start < 5000) wait_cycles(1);
    if (slots_sent[3] < replicas) fail($sformatf("carrier 3 sent %0d of the %0d slots of its burst", slots_sent[3], replicas));
    expect_register(REG_STATUS, 32'h0003_C000, 32'h0, "STATUS queue entries after carrier 3's burst");
    expect_counter(2, DROP_STALE, 8);
    expect_counter(3, DROP_STALE, 0);
    expect_counter(3, DISPATCHED, 1);
    expect_counter(3, JOB_DONE, 1);
    check_end_counters();
    stop_source(2);
    source_pause[2] = 0;
  endtask

  // A disabled carrier's samples arrive in every cycle, as the interface allows, while a burst for an enabled
  // carrier's engine frame and one for the disabled carrier's arrive back to back. The first is dispatched at
  // once: its job is done within the cancellation time of its replicas, the slot-state check and the job's
  // transfer. The second is dropped as it ends, counted in DROP_STALE, and stays dropped when the carrier is
  // enabled again while its samples still arrive.
  localparam int DISPATCH_ALLOWANCE = 2 * BURST_WORDS + 32;
  localparam int STALE_ALLOWANCE = 16;

  task automatic disabled_samples();
    int record;
    int burst;
    int replicas;
    int slot_a;
    int slot_b;
    int ended;
    int bound;
    int position;
    int stale_at;
    logic [31:0] data;

    fresh_frames();
    write_register(REG_CTRL, 32'h0000_0007);
    source_position[3] = 0;
    fork
      begin
        int r;
        play_frame(3, 1, take_number(3), 0, 1, 0, r);
      end
    join_none
    while (source_position[3] < 200) wait_cycles(1);
    position = source_position[3];
    wait_cycles(20);
    if (source_position[3] - position != 20)
      fail($sformatf("carrier 3, disabled, took %0d samples in 20 cycles, not one a cycle", source_position[3] - position));

    // a burst for carrier 0's engine frame, then one for carrier 3's, back to back
    record = engine_record[0];
    burst = frame_bursts[0][record_index[record]][0];
    replicas = int'(burst_words[burst * BURST_WORDS][7:6]);
    send_record_burst(burst, record);
    ended = cycle;
    record_bursts_sent[record]++;
    dispatch_expected[0]++;
    free_slots(3, record_index[engine_record[3]], slot_a, slot_b);
    send_crafted(header_word(3, record_number[engine_record[3]], 2, slot_a, slot_b, 0), BURST_WORDS, BURST_WORDS - 1,
                 8200);
    stale_at = cycle;
    if (!source_busy[3]) fail("carrier 3's samples ended before its burst did, so the run does not test them");

    // the disabled carrier's burst is counted as it ends
    wait_cycles(STALE_ALLOWANCE);
    read_register(counter_address(3, DROP_STALE), data);
    if (data[15:0] != 16'd1)
      fail($sformatf("DROP_STALE[3] reads %0d %0d cycles after its burst ended while carrier 3's samples arrived, not 1",
                     data[15:0], cycle - stale_at));

    // the enabled carrier's job is done within its bound
    bound = replicas * CANCEL_LIMIT + DISPATCH_ALLOWANCE;
    data = '0;
    while (data[15:0] == 16'd0 && cycle - ended <= bound) read_register(counter_address(0, JOB_DONE), data);
    if (data[15:0] == 16'd0) begin
      fail($sformatf("JOB_DONE[0] still 0 %0d cycles after its burst of %0d replicas ended, with carrier 3's samples arriving",
                     cycle - ended, replicas));
    end else begin
      $display("FIGURE job_done_cycles %0d", cycle - ended);
    end
    if (!source_busy[3]) fail("carrier 3's samples ended before carrier 0's job was done");

    // carrier 3 enabled again while its samples still arrive: its dropped burst stays dropped
    write_register(REG_CTRL, 32'h0000_000F);
    wait_cycles(200);
    if (!source_busy[3]) fail("carrier 3's samples ended before it was enabled again");
    stop_source(3);
    ended = cycle;
    while (slots_sent[0] < replicas && cycle - ended < 5000) wait_cycles(1);
    if (slots_sent[0] < replicas) fail($sformatf("carrier 0 sent %0d of the %0d slots of its burst", slots_sent[0], replicas));
    wait_cycles(2000);
    expect_register(REG_STATUS, 32'h0003_C000, 32'h0, "STATUS queue entries after carrier 3 was enabled again");
    expect_counter(0, DISPATCHED, 1);
    expect_counter(0, JOB_DONE, 1);
    expect_counter(3, DROP_STALE, 1);
    expect_counter(3, DISPATCHED, 0);
    expect_counter(3, JOB_DONE, 0);
    if (slots_sent[3] != 0) fail($sformatf("carrier 3 sent %0d slots", slots_sent[3]));
    check_end_counters();
  endtask

  // carrier 0 restarts its frame every sof_period samples while bursts for carriers 1 and 0 arrive
  task automatic frame_restarts(input int sof_period);
    int records [2];
    int bursts [2];
    int replicas [2];
    int ended;
    int bound;
    string restarts;
    logic [31:0] data;

    restarts = sof_period == 1 ? "a sof on every sample" : $sformatf("a sof every %0d samples", sof_period);
    fresh_frames();
    source_position[0] = 0;
    fork
      begin
        int r;
        play_frame(0, 1, take_number(0), 0, 1, 0, r, sof_period);
      end
    join_none
    while (source_position[0] < 200) wait_cycles(1);

    // a burst for carrier 1's engine frame, then one for carrier 0's, back to back
    for (int c = 0; c < 2; c++) begin
      records[c] = engine_record[c];
      bursts[c] = frame_bursts[c][record_index[records[c]]][0];
      replicas[c] = int'(burst_words[bursts[c] * BURST_WORDS][7:6]);
    end
    send_record_burst(bursts[1], records[1]);
    ended = cycle;
    record_bursts_sent[records[1]]++;
    dispatch_expected[1]++;
    send_record_burst(bursts[0], records[0]);
    record_bursts_sent[records[0]]++;
    dispatch_expected[0]++;
    if (!source_busy[0]) fail("carrier 0's samples ended before its burst did, so the run does not test them");

    // carrier 1's job is done within its bound
    bound = replicas[1] * CANCEL_LIMIT + DISPATCH_ALLOWANCE;
    data = '0;
    while (data[15:0] == 16'd0 && cycle - ended <= bound) read_register(counter_address(1, JOB_DONE), data);
    if (data[15:0] == 16'd0) begin
      fail($sformatf("JOB_DONE[1] still 0 %0d cycles after its burst of %0d replicas ended, with %s of carrier 0",
                     cycle - ended, replicas[1], restarts));
    end else begin
      $display("FIGURE restart_every_%0d_job_done_cycles %0d", sof_period, cycle - ended);
    end
    if (!source_busy[0]) fail("carrier 0's samples ended before carrier 1's job was done");

    // carrier 0's burst goes once the restarts stop
    stop_source(0);
    ended = cycle;
    while ((slots_sent[0] < replicas[0] || slots_sent[1] < replicas[1]) && cycle - ended < 5000) wait_cycles(1);
    for (int c = 0; c < 2; c++)
      if (slots_sent[c] < replicas[c])
        fail($sformatf("carrier %0d sent %0d of the %0d slots of its burst", c, slots_sent[c], replicas[c]));
    wait_cycles(200);
    expect_register(REG_STATUS, 32'h0003_C000, 32'h0, $sformatf("STATUS queue entries after %s of carrier 0", restarts));
    for (int c = 0; c < 2; c++) begin
      expect_counter(c, DISPATCHED, 1);
      expect_counter(c, JOB_DONE, 1);
      expect_counter(c, DROP_STALE, 0);
    end
    check_end_counters();
  endtask

  // registers and tap
  task automatic test_registers();
    logic [31:0] data;
    logic [63:0] out;
    logic [3:0] captured;
    bit error;
    int wait_states;
    int r;
    int slot_a;
    int slot_b;

    while (!hresetn) @(posedge hclk);
    repeat (4) @(posedge hclk);
    expect_register(REG_STATUS, 32'h0003_FFFF, 32'h0000_0200, "STATUS while the slot-state table clears");
    wait_core_ready();

    ahb_access(1'b0, REG_ID, 3'd2, '0, data, error, wait_states);
    if (error || data !== ID_VALUE) fail($sformatf("ID: error %0d, data %08h", error, data));
    if (wait_states > 1) fail($sformatf("ID took %0d wait states", wait_states));
    write_register(REG_ID, 32'h0);
    expect_register(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");
    expect_register(REG_CTRL, 32'hFFFF_FFFF, 32'h0000_000F, "CTRL after reset");
    write_register(REG_CTRL, 32'h0000_0005);
    expect_register(REG_CTRL, 32'hFFFF_FFFF, 32'h0000_0005, "CTRL after a write");
    write_register(REG_CTRL, 32'h0000_000F);
    expect_register(REG_CTRL, 32'hFFFF_FFFF, 32'h0000_000F, "CTRL restored");
    expect_register(REG_STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS when idle");
    expect_register(REG_MAX_CANCEL, 32'hFFFF_FFFF, 32'h0, "MAX_CANCEL after reset");
    expect_register(REG_MBIST_STATUS, 32'hFFFF_FFFF, 32'h0, "MBIST_STATUS after reset");
    expect_register(REG_MBIST_CYCLES, 32'hFFFF_FFFF, 32'h0, "MBIST_CYCLES after reset");
    expect_register(REG_DROP_LENGTH, 32'hFFFF_FFFF, 32'h0, "DROP_LENGTH after reset");
    expect_register(REG_DROP_MALFORMED, 32'hFFFF_FFFF, 32'h0, "DROP_MALFORMED after reset");
    for (int c = 0; c < 4; c++)
      for (int k = 0; k < 8; k++) expect_register(counter_address(c, k), 32'hFFFF_FFFF, 32'h0,
                                                  $sformatf("%s[%0d] after reset", counter_name(k), c));

    // unmapped, aliased, wrong size, unaligned
    expect_register(32'hA0, 32'hFFFF_FFFF, 32'h0, "unmapped 0xA0");
    expect_register(32'hFC, 32'hFFFF_FFFF, 32'h0, "unmapped 0xFC");
    write_register(32'hA0, 32'hFFFF_FFFF);
    expect_register(32'hA0, 32'hFFFF_FFFF, 32'h0, "unmapped 0xA0 after a write");
    expect_register(32'h0000_0100, 32'hFFFF_FFFF, ID_VALUE, "0x100, decoded as ID");
    expect_error(1'b0, REG_CTRL, 3'd1, "halfword read");
    expect_error(1'b0, REG_ID, 3'd0, "byte read");
    expect_error(1'b1, REG_CTRL, 3'd1, "halfword write");
    expect_error(1'b0, 32'h06, 3'd2, "unaligned read");
    expect_error(1'b0, 32'h01, 3'd2, "unaligned read");
    expect_error(1'b1, 32'h05, 3'd2, "unaligned write");
    expect_error(1'b0, 32'hA2, 3'd2, "unaligned read of an unmapped address");
    expect_register(REG_CTRL, 32'hFFFF_FFFF, 32'h0000_000F, "CTRL after refused writes");

    // counters count and clear on write
    free_slots(0, 0, slot_a, slot_b);
    send_crafted(header_word(0, 3, 0, slot_a, slot_b, 0), BURST_WORDS, BURST_WORDS - 1, 6000);
    send_crafted(header_word(2, 3, 2, slot_a, slot_b, 0), BURST_WORDS, BURST_WORDS - 1, 6001);
    send_crafted(header_word(1, 3, 2, slot_a, slot_b, 0), 10, 9, 6002);
    wait_cycles(50);
    expect_register(REG_DROP_MALFORMED, 32'hFFFF_FFFF, 32'h1, "DROP_MALFORMED after a malformed burst");
    expect_counter(2, DROP_STALE, 1);
    expect_register(REG_DROP_LENGTH, 32'hFFFF_FFFF, 32'h1, "DROP_LENGTH after a short burst");
    write_register(REG_DROP_MALFORMED, 32'h0);
    write_register(counter_address(2, DROP_STALE), 32'hFFFF_FFFF);
    write_register(REG_DROP_LENGTH, 32'h1234);
    expect_register(REG_DROP_MALFORMED, 32'hFFFF_FFFF, 32'h0, "DROP_MALFORMED after a write");
    expect_counter(2, DROP_STALE, 0);
    expect_register(REG_DROP_LENGTH, 32'hFFFF_FFFF, 32'h0, "DROP_LENGTH after a write");

    // tap
    u_tap.idle(3);
    tap_expect_idcode("after trst_n");
    u_tap.scan_ir(IR_BYPASS, captured);
    if (captured !== 4'b0001) fail($sformatf("Capture-IR shifted out %04b, expected 0001", captured));
    u_tap.scan_dr(64'hA5C3, 17, out);
    if (out[16:0] !== {16'hA5C3, 1'b0}) fail($sformatf("BYPASS shifted out %05h for A5C3", out[16:0]));
    tap_instruction(4'b0101);
    u_tap.scan_dr(64'h3, 3, out);
    if (out[2:0] !== 3'b110) fail($sformatf("unused instruction 0101 shifted out %03b for 011, expected BYPASS", out[2:0]));
    tap_instruction(IR_IDCODE);
    tap_expect_idcode("after loading IDCODE");
    tap_instruction(IR_MBIST_STATUS);
    u_tap.scan_dr(64'h0, 35, out);
    if (out[34:0] !== '0) fail($sformatf("MBIST_STATUS before any memory BIST reads %09h", out[34:0]));
    tap_instruction(IR_MBIST_CTRL);
    u_tap.scan_dr(64'h0, 1, out);
    if (out[0] !== 1'b0) fail("MBIST_CTRL captures 1 with no memory BIST requested");
    tap_instruction(IR_BYPASS);
    u_tap.test_logic_reset();
    tap_expect_idcode("after Test-Logic-Reset");

    // status through one frame of carrier 0
    fork
      begin
        int frame;
        play_frame(0, 0, take_number(0), 0, 1, 1, frame);
      end
    join_none
    while (source_position[0] < 2000) wait_cycles(1);
    expect_register(REG_STATUS, 32'h0003_FFFF, 32'h0000_0010, "STATUS while carrier 0 writes a frame");
    r = writer_record[0];
    send_vector_burst(frame_bursts[0][0][0], record_number[r]);
    record_bursts_sent[r]++;
    dispatch_expected[0]++;
    expect_register(REG_STATUS, 32'h0003_C000, 32'h0000_4000, "STATUS with one burst held");
    wait_completed(0, 1);
    for (int i = 0; i < 20; i++) begin
      read_register(REG_STATUS, data);
      if (data[10]) break;
    end
    if ((data & 32'h0000_04FF) !== 32'h0000_0401)
      fail($sformatf("STATUS after the swap never showed engine 0 busy with its frame valid: %08h", data));
    send_frame_bursts(0, r, 1);
    wait_settled(r, SETTLE_LIMIT);
    check_final(r, "at the end of the run");
    wait_cycles(20);
    expect_register(REG_STATUS, 32'h0003_FFFF, 32'h0000_0001, "STATUS after the frame settled");
    read_register(REG_MAX_CANCEL, data);
    if (data[9:0] < CANCEL_FLOOR || data[9:0] > CANCEL_LIMIT) fail($sformatf("MAX_CANCEL reads %0d", data[9:0]));
    write_register(REG_MAX_CANCEL, 32'h0);
    expect_register(REG_MAX_CANCEL, 32'h0000_03FF, 32'h0, "MAX_CANCEL after a write");
    expect_counter(0, DISPATCHED, dispatch_expected[0]);
    expect_counter(0, JOB_DONE, dispatch_expected[0]);
    expect_counter(0, SLOT_SENT, slots_sent[0]);
    write_register(counter_address(0, SLOT_SENT), 32'h0);
    expect_counter(0, SLOT_SENT, 0);

    // a counter stops at 0xFFFF and a write clears it
    send_short_bursts(65540);
    expect_register(REG_DROP_LENGTH, 32'hFFFF_FFFF, 32'h0000_FFFF, "DROP_LENGTH after 65,540 bursts of wrong length");
    send_short_bursts(3);
    expect_register(REG_DROP_LENGTH, 32'hFFFF_FFFF, 32'h0000_FFFF, "DROP_LENGTH saturated, after three more");
    write_register(REG_DROP_LENGTH, 32'h0);
    expect_register(REG_DROP_LENGTH, 32'hFFFF_FFFF, 32'h0, "DROP_LENGTH cleared after saturation");
    send_short_bursts(2);
    expect_register(REG_DROP_LENGTH, 32'hFFFF_FFFF, 32'h2, "DROP_LENGTH counting again after the clear");
    expect_register(REG_DROP_MALFORMED, 32'hFFFF_FFFF, 32'h0, "DROP_MALFORMED after bursts of wrong length");
  endtask

  // frame numbers played again, each frame's bursts sent back to back
  task automatic check_once(input int r);
    int c;
    int f;
    c = record_carrier[r];
    f = record_index[r];
    for (int s = 0; s < 16; s++)
      if (slot_listed(c, f, s) && record_streams[r][s] != 1)
        fail($sformatf("%s slot %0d: read out whole %0d times, expected once after its last burst", record_name(r),
                       device_slot(r, s), record_streams[r][s]));
    if (record_cuts[r] != 0)
      fail($sformatf("%s: %0d readouts cut by a replica, although every burst was queued before the first job ended",
                     record_name(r), record_cuts[r]));
  endtask

  task automatic reuse_round(input int index, input int numbers [4], output int records [4]);
    for (int c = 0; c < 4; c++) begin
      fork
        automatic int carrier = c;
        begin
          int r;
          play_frame(carrier, index, numbers[carrier], 0, 1, 1, r);
        end
      join_none
    end
    wait_engines(completed_total[0] + 1);
    for (int c = 0; c < 4; c++) records[c] = engine_record[c];

    // one carrier at a time, so all of its bursts fit in the queue while its first job runs
    for (int c = 0; c < 4; c++) begin
      int done_before;
      done_before = dispatch_expected[c];
      send_frame_bursts(c, records[c], 0);
      expect_counter(c, JOB_DONE, done_before);
      wait_settled(records[c], 20000);
    end
    wait_cycles(1000);
    for (int c = 0; c < 4; c++) check_once(records[c]);
  endtask

  // A frame start in mid-clear. Every carrier starts number 4c+1 and then restarts with its played number while
  // the row of the first start is being cleared, so the restarted row must be cleared whole. The carriers' clears
  // run one after the other, each restarted after two entries, so carrier c restarts 20c + 4 cycles after its
  // first start.
  task automatic restart_round(input int index, input int numbers [4]);
    int records [4];
    for (int c = 0; c < 4; c++) begin
      fork
        automatic int carrier = c;
        begin
          int r;
          @(posedge clk);
          #1;
          for (int n = 0; n < 20 * carrier + 3; n++) begin
            smp_valid[carrier] = 1'b1;
            smp_data[carrier] = samples[((carrier * frames_per_carrier) + index) * FRAME_SAMPLES + n];
            smp_sof[carrier] = n == 0;
            smp_frame[carrier] = 4'(numbers[carrier] - 2);
            do @(posedge clk); while (!smp_ready[carrier]);
            #1;
          end
          smp_valid[carrier] = 1'b0;
          smp_sof[carrier] = 1'b0;
          play_frame(carrier, index, numbers[carrier], 0, 1, 1, r);
        end
      join_none
    end
    wait_engines(completed_total[0] + 1);
    for (int c = 0; c < 4; c++) records[c] = engine_record[c];

    for (int c = 0; c < 4; c++) begin
      send_frame_bursts(c, records[c], 0);
      wait_settled(records[c], 20000);
    end
    wait_cycles(1000);
    for (int c = 0; c < 4; c++) begin
      check_once(records[c]);
      reuse_counters(c);
    end
    check_end_counters();
  endtask

  task automatic test_frame_reuse();
    int index;
    int numbers [4];
    int first_records [4];
    int second_records [4];
    int third_records [4];
    int fourth_records [4];
    logic [63:0] out;
    int cycles;

    cln_ready_percent = 70;
    index = 0;
    for (int c = 0; c < 4; c++) begin
      // number 3 mod 4 on every carrier, and the frame's first two-replica burst on slots 14 and 15
      numbers[c] = 4 * c + 3;
      for (int i = 0; i < frame_burst_count[c][index] && move_first[c] < 0; i++) begin
        logic [31:0] header;
        header = burst_words[frame_bursts[c][index][i] * BURST_WORDS];
        if (header[7:6] == 2'd2) begin
          move_first[c] = int'(header[11:8]);
          move_second[c] = int'(header[15:12]);
        end
      end
      if (move_first[c] < 0) fail($sformatf("case %s: carrier %0d frame %0d has no two-replica burst", case_name, c, index));
    end
    wait_core_ready();

    reuse_round(index, numbers, first_records);
    reuse_round(index, numbers, second_records);
    for (int c = 0; c < 4; c++) begin
      if (record_number[second_records[c]] != record_number[first_records[c]])
        fail($sformatf("carrier %0d: the frame number was not played again", c));
      reuse_counters(c);
    end
    check_end_counters();
    restart_round(index, numbers);

    // the table holds nothing from before a core reset
    #2.3;
    rst_n = 1'b0;
    note("rst_n asserted");
    wait_cycles(20);
    #1.7;
    rst_n = 1'b1;
    note("rst_n released");
    wait_core_ready();
    reuse_round(index, numbers, third_records);
    for (int c = 0; c < 4; c++) reuse_counters(c);
    check_end_counters();

    // nor from before a memory BIST
    u_tap.test_logic_reset();
    tap_instruction(IR_MBIST_CTRL);
    bist_request();
    wait_bist_entry();
    tap_instruction(IR_MBIST_STATUS);
    wait_bist_done(out, cycles);
    wait_bist_exit(3000);
    reuse_round(index, numbers, fourth_records);
    for (int c = 0; c < 4; c++) reuse_counters(c);
    check_end_counters();
    restart_before_lookup();
  endtask

  // a frame start of carrier c with the given number, taken with word `word` of the burst in transfer
  task automatic start_at_word(input int c, input int number, input int tag, input int word);
    while (rgn_tag != tag || rgn_sent < word) begin
      @(posedge clk);
      #2;
    end
    for (int n = 0; n < 4; n++) begin
      smp_valid[c] = 1'b1;
      smp_data[c] = samples[c * frames_per_carrier * FRAME_SAMPLES + n];
      smp_sof[c] = n == 0;
      smp_frame[c] = 4'(number);
      do @(posedge clk); while (!smp_ready[c]);
      #1;
    end
    smp_valid[c] = 1'b0;
    smp_sof[c] = 1'b0;
  endtask

  // waits for the carrier's jobs to end and for its counters to reach the expected lookups
  task automatic expect_lookups(input int c, input int limit, input string when);
    logic [31:0] dispatched;
    logic [31:0] done;
    logic [31:0] repeats;
    int start;
    start = cycle;
    do begin
      read_register(counter_address(c, DISPATCHED), dispatched);
      read_register(counter_address(c, JOB_DONE), done);
      read_register(counter_address(c, DROP_REPEAT), repeats);
    end while ((dispatched[15:0] != dispatch_expected[c] || done[15:0] != dispatch_expected[c]
                || repeats[15:0] != repeats_sent[c]) && cycle - start < limit);
    if (dispatched[15:0] == dispatch_expected[c] && done[15:0] == dispatch_expected[c]
        && repeats[15:0] == repeats_sent[c]) return;
    fail($sformatf("carrier %0d %s: DISPATCHED %0d, JOB_DONE %0d and DROP_REPEAT %0d, expected %0d, %0d and %0d", c,
                   when, dispatched[15:0], done[15:0], repeats[15:0], dispatch_expected[c], dispatch_expected[c],
                   repeats_sent[c]));

    // later offsets are judged from the counts as they stand
    while (done[15:0] != dispatched[15:0] && cycle - start < 2 * limit) begin
      read_register(counter_address(c, DISPATCHED), dispatched);
      read_register(counter_address(c, JOB_DONE), done);
    end
    read_register(counter_address(c, DROP_REPEAT), repeats);
    dispatch_expected[c] = int'(dispatched[15:0]);
    repeats_sent[c] = int'(repeats[15:0]);
  endtask

  // A frame start whose number equals the engine's frame modulo 4 clears the engine frame's row. A repeat of a
  // dispatched burst is sent with such a start taken 0 to 20 cycles before its last word, so its lookup comes
  // after the start and must see the whole row cleared: the repeat is dispatched, and a second repeat sent after
  // its job is dropped. Slot 15 is named because the clear reaches it last.
  localparam int RESTART_OFFSETS = 21;
  localparam int LOOKUP_LIMIT = 2000;

  task automatic restart_before_lookup();
    int c;
    int number;
    int r;
    logic [31:0] header;

    c = 1;
    number = 14;
    play_frame(c, 0, number, 0, 1, 1, r);

    // the repeats cancel the same replicas again, so the streams of this frame are counted but not compared
    record_index[r] = -1;
    header = header_word(c, number, 2, 6, 15, 0);
    send_crafted(header, BURST_WORDS, BURST_WORDS - 1, 9000);
    dispatch_expected[c]++;
    expect_lookups(c, LOOKUP_LIMIT, "after the first burst on slots 6 and 15");

    for (int offset = 0; offset < RESTART_OFFSETS; offset++) begin
      fork
        send_crafted(header, BURST_WORDS, BURST_WORDS - 1, 9100 + offset);
        start_at_word(c, (number + 4) % 16, 9100 + offset, BURST_WORDS - 1 - offset);
      join
      dispatch_expected[c]++;
      expect_lookups(c, LOOKUP_LIMIT, $sformatf("after a repeat with frame %0d started %0d cycles before its end",
                                                (number + 4) % 16, offset));
      send_crafted(header, BURST_WORDS, BURST_WORDS - 1, 9200 + offset);
      repeats_sent[c]++;
      expect_lookups(c, LOOKUP_LIMIT,
                     $sformatf("after a second repeat, the first with a frame start %0d cycles before its end", offset));
    end

    wait_cycles(1000);
    expect_register(REG_STATUS, 32'h0003_C000, 32'h0, "STATUS queue entries after the repeats around frame starts");
    expect_counter(c, DISPATCHED, dispatch_expected[c]);
    expect_counter(c, JOB_DONE, dispatch_expected[c]);
    expect_counter(c, DROP_REPEAT, RESTART_OFFSETS);
    expect_counter(c, DROP_STALE, 0);
    expect_counter(c, JOB_DROP, 0);
    check_end_counters();
  endtask

  task automatic reuse_counters(input int c);
    expect_counter(c, DISPATCHED, dispatch_expected[c]);
    expect_counter(c, JOB_DONE, dispatch_expected[c]);
    expect_counter(c, DROP_REPEAT, 0);
    expect_counter(c, DROP_STALE, 0);
    expect_counter(c, JOB_DROP, 0);
  endtask

  // test mode, with test_clk in place of clk, hclk and tck
  task automatic test_clock_edges(input int count);
    repeat (count) @(posedge test_clk);
    #5;
  endtask

  task automatic test_test_clocks();
    logic [31:0] data;
    logic [63:0] out;
    logic [3:0] captured;
    bit error;
    int wait_states;
    int release_edge;

    while (!rst_n || !hresetn || !trst_n) test_clock_edges(1);
    test_clock_edges(2);
    rst_n = 1'b0;
    hresetn = 1'b0;
    trst_n = 1'b0;
    test_clock_edges(4);
    if (hreadyout !== 1'b1 || rgn_ready || cln_valid || smp_ready[0] || smp_ready[1] || smp_ready[2] || smp_ready[3])
      fail($sformatf("in reset: hreadyout %0d rgn_ready %0d cln_valid %0d smp_ready %0d%0d%0d%0d", hreadyout, rgn_ready,
                     cln_valid, smp_ready[0], smp_ready[1], smp_ready[2], smp_ready[3]));
    rst_n = 1'b1;
    hresetn = 1'b1;
    trst_n = 1'b1;
    release_edge = test_edges;
    note("resets released in test mode");

    // registers on both sides of the handshake
    test_clock_edges(4);
    ahb_access(1'b0, REG_ID, 3'd2, '0, data, error, wait_states);
    if (error || data !== ID_VALUE) fail($sformatf("ID in test mode: error %0d, data %08h", error, data));
    if (wait_states > 1) fail($sformatf("ID in test mode took %0d wait states", wait_states));
    expect_register(REG_STATUS, 32'h0003_FFFF, 32'h0000_0200, "STATUS in test mode while the slot-state table clears");

    // tap
    u_tap.idle(3);
    tap_expect_idcode("in test mode");
    u_tap.scan_ir(IR_BYPASS, captured);
    if (captured !== 4'b0001) fail($sformatf("Capture-IR in test mode shifted out %04b", captured));
    u_tap.scan_dr(64'h5, 3, out);
    if (out[2:0] !== 3'b010) fail($sformatf("BYPASS in test mode shifted out %03b for 101", out[2:0]));
    tap_instruction(IR_IDCODE);
    tap_expect_idcode("in test mode after loading IDCODE");

    // the core leaves its clearing on test_clk
    while (!rgn_ready && test_edges - release_edge < CLEAR_CYCLES + 200) @(posedge test_clk);
    #5;
    if (!rgn_ready) fail("rgn_ready never rose in test mode");
    else if (test_edges - release_edge < CLEAR_CYCLES)
      fail($sformatf("rgn_ready rose %0d test_clk cycles after rst_n, inside the slot-state clearing",
                     test_edges - release_edge));
    if (!smp_ready[0] || !smp_ready[1] || !smp_ready[2] || !smp_ready[3])
      fail($sformatf("smp_ready %0d%0d%0d%0d in test mode after reset", smp_ready[0], smp_ready[1], smp_ready[2],
                     smp_ready[3]));
    expect_register(REG_STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS in test mode after the clearing");
    write_register(REG_CTRL, 32'h0000_0009);
    expect_register(REG_CTRL, 32'hFFFF_FFFF, 32'h0000_0009, "CTRL in test mode after a write");
    if (cln_valid) fail("cln_valid high in test mode with no traffic");
    test_reset_clears_events();
  endtask

  // stale burst on test_clk
  task automatic stale_burst_test_mode(input int c);
    while (!rgn_ready) test_clock_edges(1);
    rgn_valid = 1'b1;
    for (int i = 0; i < BURST_WORDS; i++) begin
      rgn_data = (i == 0) ? header_word(c, 0, 2, 0, 1, 0) : 32'(i);
      rgn_last = i == BURST_WORDS - 1;
      do @(posedge test_clk); while (!rgn_ready);
      #5;
    end
    rgn_valid = 1'b0;
    rgn_last = 1'b0;
  endtask

  // A core reset pulsed while test_clk is stopped reaches every register at once, with no edge to flush the
  // event pipelines, so the reset itself must clear an event of the last cycle before it.
  task automatic test_reset_clears_events();
    int release_edge;

    // with no frame started, a complete burst is dropped as stale
    stale_burst_test_mode(1);
    test_clock_edges(8);
    expect_counter(1, DROP_STALE, 1);
    write_register(counter_address(1, DROP_STALE), 32'h0);

    // the drop reaches its counter three edges after the last word, so the stop is stepped over six edges
    for (int c = 0; c < 4; c++) begin
      for (int delay = 0; delay < 6; delay++) begin
        stale_burst_test_mode(c);
        test_clock_edges(delay);
        test_clock_held = 1;
        #20;
        rst_n = 1'b0;
        #10;
        rst_n = 1'b1;
        #10;
        test_clock_held = 0;
        release_edge = test_edges;
        while (!rgn_ready && test_edges - release_edge < CLEAR_CYCLES + 200) test_clock_edges(1);
        if (!rgn_ready) fail($sformatf("rgn_ready never rose after a core reset %0d test_clk cycles after a burst", delay));
        for (int k = DISPATCHED; k <= READOUT_DROP; k++) begin
          logic [31:0] data;
          read_register(counter_address(c, k), data);
          if (data[15:0] !== 16'd0)
            fail($sformatf("%s[%0d] reads %0d after a core reset given with test_clk stopped %0d cycles after a stale burst",
                           counter_name(k), c, data[15:0], delay));
        end
        expect_register(REG_DROP_LENGTH, 32'h0000_FFFF, 32'h0, "DROP_LENGTH after a core reset in test mode");
        expect_register(REG_DROP_MALFORMED, 32'h0000_FFFF, 32'h0, "DROP_MALFORMED after a core reset in test mode");
      end
    end
  endtask

  // run selection
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    trace = $test$plusargs("trace");
    if (test_name == "test_clocks") begin
      functional_clocks = 0;
      test_mode = 1'b1;
    end
    case (test_name)
      "workload", "frame_reuse": case_name = "workload";
      "burst_rules": case_name = "rules";
      default: case_name = "light";
    endcase
    case (test_name)
      "workload", "mbist", "registers", "reset_core", "burst_rules": watchdog_cycles = 150000;
      "frame_reuse": watchdog_cycles = 250000;
      "test_clocks": watchdog_cycles = 20000;
      default: watchdog_cycles = 100000;
    endcase
    load_case();

    fork
      begin
        #97.3;
        rst_n = 1'b1;
      end
      begin
        #131.9;
        hresetn = 1'b1;
      end
      begin
        #163.4;
        trst_n = 1'b1;
      end
    join_none
    #1;

    case (test_name)
      "workload": test_workload();
      "mbist": test_mbist();
      "mbist_trst": test_mbist_trst();
      "reset_core": test_reset_core();
      "reset_ahb": test_reset_ahb();
      "reset_tap": test_reset_tap();
      "swap_rmw": test_swap_rmw();
      "swap_backpressure": test_swap_backpressure();
      "burst_rules": test_burst_rules();
      "registers": test_registers();
      "frame_reuse": test_frame_reuse();
      "test_clocks": test_test_clocks();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
