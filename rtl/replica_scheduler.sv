module replica_scheduler (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             halt,
  input  logic             clear_start,
  input  logic [3:0]       enable,
  input  logic             rgn_valid,
  input  logic [31:0]      rgn_data,
  input  logic             rgn_last,
  output logic             rgn_ready,
  output logic [3:0]       job_valid,
  output logic [31:0]      job_data,
  output logic             job_last,
  input  logic [3:0]       job_ready,
  output logic [3:0][15:0] queued_slots,
  input  logic [3:0]       evt_sof,
  input  logic [3:0]       evt_swap,
  input  logic [3:0]       writer_abandon,
  input  logic [3:0][3:0]  evt_frame,
  input  logic             bist_mode,
  input  logic             bist_enable,
  input  logic             bist_write,
  input  logic [7:0]       bist_address,
  input  logic [31:0]      bist_write_data,
  output logic [63:0]      bist_read_data,
  output logic [3:0]       engine_valid,
  output logic [3:0]       writer_filling,
  output logic             table_clearing,
  output logic [3:0]       queue_used,
  output logic             idle,
  output logic             drop_length,
  output logic             drop_malformed,
  output logic [3:0]       dispatched,
  output logic [3:0][3:0]  drop_stale,
  output logic [3:0]       drop_repeat
);

  typedef enum logic [2:0] {
    Free,
    Fill,
    Check,
    Held,
    Ready,
    Send
  } entry_state_t;

  localparam int Entries = 8;

  entry_state_t [Entries-1:0] state;
  logic [Entries-1:0][19:0]   header;
  logic [Entries-1:0][15:0]   mask;
  logic [Entries-1:0][Entries-1:0] older;

  logic [3:0]      sof;
  logic [3:0]      swap;
  logic [3:0]      abandon;
  logic [3:0]      abandon_event;
  logic [3:0][3:0] frame;
  logic [3:0][3:0] engine_frame;
  logic [3:0][3:0] filling_frame;

  logic [Entries-1:0] free;
  logic [3:0]         free_count;
  logic [2:0]         free_entry;
  logic               phase;
  logic               ready_next;
  logic               expect_header;
  logic               accepted_header;
  logic               next_header;

  logic        header_take;
  logic [19:0] rx_header;
  logic [15:0] rx_mask;
  logic        burst_end;
  logic        burst_drop;
  logic [2:0]  burst_entry;
  logic        rx_drop_length;
  logic        rx_drop_malformed;
  logic        rx_write;
  logic [7:0]  rx_address;
  logic [31:0] rx_data;
  logic        word_pending;

  logic        dispatch_busy;
  logic        dispatch_reading;
  logic        dispatch_done;
  logic [2:0]  dispatch_entry;
  logic        dispatch_read;
  logic [7:0]  dispatch_address;
  logic [31:0] queue_read_data;

  logic        table_busy;
  logic [3:0]  lookup_ready;
  logic [3:0][1:0] lookup_row;
  logic        lookup_done;
  logic        lookup_repeat;
  logic        lookup_cancel;
  logic [31:0] table_read_data;

  logic        check_busy;
  logic [2:0]  check_entry;
  logic [5:0]  check_header;
  logic [1:0]  check_carrier;
  logic [3:0]  check_frame;
  logic        check_any;
  logic [2:0]  check_pick;
  logic        check_decide;
  logic        check_filling;
  logic [3:0]  check_filling_frame;
  logic        check_engine_valid;
  logic [3:0]  check_engine_frame;
  logic        check_stale;
  logic        check_held;
  logic        check_queue;

  logic [3:0][Entries-1:0]         ready_of;
  logic [Entries-1:0][Entries-1:0] older_column;
  logic [3:0]        oldest_has;
  logic [3:0][2:0]   oldest_entry;
  logic [3:0][15:0]  queued_next;
  logic [3:0]        select_has;
  logic [3:0][2:0]   select_entry;
  logic              select_cooldown;
  logic [3:0]        swap_cooldown;
  logic [1:0]        last_carrier;
  logic              select_allowed;
  logic              select_fire;
  logic [1:0]        select_carrier;
  logic [2:0]        chosen_entry;
  logic              looking;
  logic [2:0]        look_entry;
  logic [1:0]        look_carrier;
  logic              look_end;
  logic              dispatch_start;

  logic [Entries-1:0] swap_drop;
  logic [Entries-1:0] held_drop;
  logic [Entries-1:0] frame_drop;
  logic [3:0][3:0]    stale_at_frame;
  logic [3:0]         stale_at_check;

  // partition frame events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sof <= '0;
      swap <= '0;
      abandon <= '0;
      frame <= '0;
    end else begin
      sof <= evt_sof & {4{~halt}};
      swap <= evt_swap & {4{~halt}};
      abandon <= writer_abandon & {4{~halt}};
      frame <= evt_frame;
    end
  end

  // writer_abandon is 1 for every sample that a carrier takes while it is disabled, at the depth of the
  // partition's frame events; the writer abandons the frame that it fills at the first of them, so only one taken
  // while the carrier's writer is filling is a frame event, once for each abandoned frame
  assign abandon_event = abandon & writer_filling;

  // frame state per carrier
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_valid <= '0;
      engine_frame <= '0;
      writer_filling <= '0;
      filling_frame <= '0;
    end else if (halt) begin
      engine_valid <= '0;
      writer_filling <= '0;
    end else begin
      for (int n = 0; n < 4; n++) begin
        if (abandon_event[n]) begin
          writer_filling[n] <= 1'b0;
        end
        if (swap[n]) begin
          engine_valid[n] <= 1'b1;
          engine_frame[n] <= frame[n];
          writer_filling[n] <= 1'b0;
        end
        if (sof[n]) begin
          writer_filling[n] <= 1'b1;
          filling_frame[n] <= frame[n];
        end
      end
    end
  end

  // free entries and input flow control
  always_comb begin
    free_count = '0;
    free_entry = '0;
    for (int e = Entries - 1; e >= 0; e--) begin
      free[e] = state[e] == Free;
      if (free[e]) begin
        free_entry = 3'(e);
      end
    end
    for (int e = 0; e < Entries; e++) begin
      free_count = free_count + 4'(free[e]);
    end
  end

  assign queue_used = 4'(Entries) - free_count;

  // while a burst is being dispatched, input words are taken only every other cycle, so that every
  // second cycle of the queue memory is left to the dispatch reads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 1'b0;
    end else begin
      phase <= ~phase;
    end
  end

  // every burst ends with rgn_last, so the word after one with rgn_last is a header; only a header needs a
  // free entry, counted after the headers still on their way to the receiver have claimed theirs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expect_header <= 1'b1;
    end else if (clear_start) begin
      expect_header <= 1'b1;
    end else if (rgn_valid && rgn_ready) begin
      expect_header <= rgn_last;
    end
  end

  assign accepted_header = rgn_valid & rgn_ready & expect_header;
  assign next_header = (rgn_valid & rgn_ready) ? rgn_last : expect_header;

  assign ready_next = ~halt
                    & ~table_clearing
                    & (~next_header | (free_count > 4'(header_take) + 4'(accepted_header)))
                    & (~dispatch_reading | phase);

  burst_receiver u_receiver (
    .clk            (clk),
    .rst_n          (rst_n),
    .restart        (clear_start),
    .rgn_valid      (rgn_valid),
    .rgn_data       (rgn_data),
    .rgn_last       (rgn_last),
    .rgn_ready      (rgn_ready),
    .ready_next     (ready_next),
    .free_entry     (free_entry),
    .header_take    (header_take),
    .header         (rx_header),
    .header_mask    (rx_mask),
    .burst_end      (burst_end),
    .burst_drop     (burst_drop),
    .burst_entry    (burst_entry),
    .drop_length    (rx_drop_length),
    .drop_malformed (rx_drop_malformed),
    .memory_write   (rx_write),
    .memory_address (rx_address),
    .memory_data    (rx_data),
    .word_pending   (word_pending)
  );

  // queue memory: entry e holds its symbol words at 32e to 32e + 31
  sram_256x32 u_queue (
    .clk             (clk),
    .enable          (rx_write | dispatch_read),
    .write           (rx_write),
    .address         (rx_write ? rx_address : dispatch_address),
    .write_data      (rx_data),
    .read_data       (queue_read_data),
    .bist_mode       (bist_mode),
    .bist_enable     (bist_enable),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_write_data (bist_write_data)
  );

  assign bist_read_data = {table_read_data, queue_read_data};

  // check of a completed burst: pick one, then classify it against the carrier's frames
  always_comb begin
    check_any = 1'b0;
    check_pick = '0;
    for (int e = Entries - 1; e >= 0; e--) begin
      if (state[e] == Check) begin
        check_any = 1'b1;
        check_pick = 3'(e);
      end
    end
  end

  assign check_carrier = check_header[1:0];
  assign check_frame = check_header[5:2];

  // the burst is classified against its carrier's frames as a frame event in the same cycle leaves them,
  // because the entry is not yet ready or held when that event drops or releases the others
  assign check_filling = sof[check_carrier]
                       | (writer_filling[check_carrier] & ~swap[check_carrier] & ~abandon_event[check_carrier]);
  assign check_filling_frame = sof[check_carrier] ? frame[check_carrier] : filling_frame[check_carrier];
  assign check_engine_valid = engine_valid[check_carrier] | swap[check_carrier];
  assign check_engine_frame = swap[check_carrier] ? frame[check_carrier] : engine_frame[check_carrier];

  assign check_held = check_filling & (check_filling_frame == check_frame);
  assign check_queue = check_engine_valid & (check_engine_frame == check_frame);
  assign check_stale = ~enable[check_carrier] | (~check_held & ~check_queue);
  assign check_decide = check_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_busy <= 1'b0;
      check_entry <= '0;
      check_header <= '0;
    end else if (halt || clear_start) begin
      check_busy <= 1'b0;
    end else if (!check_busy) begin
      if (check_any) begin
        check_busy <= 1'b1;
        check_entry <= check_pick;
        check_header <= header[check_pick][5:0];
      end
    end else if (check_decide) begin
      check_busy <= 1'b0;
    end
  end

  // dispatch selection, stage one: oldest ready entry of each carrier
  always_comb begin
    for (int n = 0; n < 4; n++) begin
      for (int e = 0; e < Entries; e++) begin
        ready_of[n][e] = (state[e] == Ready) & (header[e][1:0] == 2'(n));
      end
    end
    for (int n = 0; n < 4; n++) begin
      oldest_has[n] = 1'b0;
      oldest_entry[n] = '0;
      for (int e = 0; e < Entries; e++) begin
        if (ready_of[n][e] && (ready_of[n] & older_column[e]) == '0) begin
          oldest_has[n] = 1'b1;
          oldest_entry[n] = 3'(e);
        end
      end
    end
  end

  always_comb begin
    for (int e = 0; e < Entries; e++) begin
      for (int j = 0; j < Entries; j++) begin
        older_column[e][j] = older[j][e];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_has <= '0;
      select_entry <= '0;
    end else begin
      select_has <= oldest_has;
      select_entry <= oldest_entry;
    end
  end

  // stage two: round robin over carriers with a ready burst, an idle partition and a free table row
  // stage one is a cycle old, so selection pauses for a cycle after any entry leaves the ready state; only a
  // swap takes ready entries of its own carrier away, so it holds back that carrier alone, in its cycle and the next
  assign select_allowed = ~halt
                        & ~table_clearing
                        & ~select_cooldown
                        & ~looking
                        & ~dispatch_busy;

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      lookup_row[n] = header[select_entry[n]][3:2];
    end
  end

  always_comb begin
    select_fire = 1'b0;
    select_carrier = last_carrier;
    for (int step = 1; step <= 4; step++) begin
      if (!select_fire && select_has[2'(last_carrier + step)] && job_ready[2'(last_carrier + step)]
          && lookup_ready[2'(last_carrier + step)] && !swap[2'(last_carrier + step)]
          && !swap_cooldown[2'(last_carrier + step)]) begin
        select_fire = select_allowed;
        select_carrier = 2'(last_carrier + step);
      end
    end
  end

  assign chosen_entry = select_entry[select_carrier];

  // slot-state check just before dispatch
  // the burst stays ready during the check, so a swap in the meantime still drops it
  assign lookup_cancel = looking & swap[look_carrier];
  assign look_end = looking & lookup_done;
  assign dispatch_start = look_end & ~lookup_repeat;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      looking <= 1'b0;
      look_entry <= '0;
      look_carrier <= '0;
      select_cooldown <= 1'b0;
      swap_cooldown <= '0;
      last_carrier <= 2'd3;
    end else begin
      select_cooldown <= look_end | lookup_cancel;
      swap_cooldown <= swap;
      if (halt || clear_start || lookup_cancel || look_end) begin
        looking <= 1'b0;
      end else if (select_fire) begin
        looking <= 1'b1;
        look_entry <= chosen_entry;
        look_carrier <= select_carrier;
      end
      if (select_fire) begin
        last_carrier <= select_carrier;
      end
    end
  end

  dispatcher u_dispatcher (
    .clk              (clk),
    .rst_n            (rst_n),
    .halt             (halt),
    .start            (dispatch_start),
    .start_entry      (look_entry),
    .start_carrier    (look_carrier),
    .start_header     (header[look_entry]),
    .busy             (dispatch_busy),
    .reading          (dispatch_reading),
    .done             (dispatch_done),
    .entry            (dispatch_entry),
    .memory_free      (~rx_write),
    .memory_read      (dispatch_read),
    .memory_address   (dispatch_address),
    .memory_read_data (queue_read_data),
    .job_valid        (job_valid),
    .job_data         (job_data),
    .job_last         (job_last),
    .job_ready        (job_ready)
  );

  // slot-state table
  slot_state u_slot_state (
    .clk             (clk),
    .rst_n           (rst_n),
    .halt            (halt),
    .clear_start     (clear_start),
    .clearing        (table_clearing),
    .busy            (table_busy),
    .lookup_row      (lookup_row),
    .lookup_ready    (lookup_ready),
    .row_clear       (sof),
    .row_clear_row   ({frame[3][1:0], frame[2][1:0], frame[1][1:0], frame[0][1:0]}),
    .check_start     (select_fire),
    .check_cancel    (lookup_cancel),
    .check_carrier   (select_carrier),
    .check_frame     (header[chosen_entry][5:2]),
    .check_slots     (header[chosen_entry][19:8]),
    .check_three     (header[chosen_entry][6]),
    .check_mask      (mask[chosen_entry]),
    .check_done      (lookup_done),
    .check_repeat    (lookup_repeat),
    .bist_mode       (bist_mode),
    .bist_enable     (bist_enable),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_write_data (bist_write_data),
    .read_data       (table_read_data)
  );

  // bursts dropped at a swap: queued ones of the abandoned frame, and held ones whose frame was abandoned;
  // held bursts are also dropped while their carrier is disabled and when its writer abandons its frame
  always_comb begin
    for (int e = 0; e < Entries; e++) begin
      swap_drop[e] = swap[header[e][1:0]]
                   & ((state[e] == Ready) | (state[e] == Held))
                   & (header[e][5:2] != frame[header[e][1:0]]);
      held_drop[e] = (state[e] == Held) & (~enable[header[e][1:0]] | abandon_event[header[e][1:0]]);
      frame_drop[e] = swap_drop[e] | held_drop[e];
    end
    for (int n = 0; n < 4; n++) begin
      stale_at_frame[n] = '0;
      for (int e = 0; e < Entries; e++) begin
        stale_at_frame[n] = stale_at_frame[n] + 4'(frame_drop[e] & (header[e][1:0] == 2'(n)));
      end
    end
  end

  // queue entries
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= {Entries{Free}};
      header <= '0;
      mask <= '0;
      older <= '0;
    end else if (clear_start) begin
      state <= {Entries{Free}};
    end else begin
      if (header_take) begin
        state[free_entry] <= Fill;
        header[free_entry] <= rx_header;
        mask[free_entry] <= rx_mask;
        for (int j = 0; j < Entries; j++) begin
          older[j][free_entry] <= j != int'(free_entry);
          older[free_entry][j] <= 1'b0;
        end
      end

      if (burst_end) begin
        state[burst_entry] <= Check;
      end else if (burst_drop) begin
        state[burst_entry] <= Free;
      end

      if (check_decide) begin
        if (check_stale) begin
          state[check_entry] <= Free;
        end else if (check_held) begin
          state[check_entry] <= Held;
        end else begin
          state[check_entry] <= Ready;
        end
      end

      for (int e = 0; e < Entries; e++) begin
        if (frame_drop[e]) begin
          state[e] <= Free;
        end else if (state[e] == Held && swap[header[e][1:0]]) begin
          state[e] <= Ready;
        end
      end

      if (look_end) begin
        state[look_entry] <= lookup_repeat ? Free : Send;
      end

      if (dispatch_done) begin
        state[dispatch_entry] <= Free;
      end
    end
  end

  // slots named by queued bursts of each engine frame, and by the burst in dispatch
  always_comb begin
    for (int n = 0; n < 4; n++) begin
      queued_next[n] = '0;
      for (int e = 0; e < Entries; e++) begin
        if ((state[e] == Ready || state[e] == Send) && header[e][1:0] == 2'(n)
            && engine_valid[n] && header[e][5:2] == engine_frame[n]) begin
          queued_next[n] = queued_next[n] | mask[e];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queued_slots <= '0;
    end else begin
      queued_slots <= queued_next;
    end
  end

  // drop and dispatch events
  always_comb begin
    stale_at_check = '0;
    stale_at_check[check_carrier] = check_decide & check_stale;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_length <= 1'b0;
      drop_malformed <= 1'b0;
      dispatched <= '0;
      drop_stale <= '0;
      drop_repeat <= '0;
    end else begin
      drop_length <= rx_drop_length;
      drop_malformed <= rx_drop_malformed;
      dispatched <= {3'd0, dispatch_start} << look_carrier;
      for (int n = 0; n < 4; n++) begin
        drop_stale[n] <= stale_at_frame[n] + 4'(stale_at_check[n]);
      end
      drop_repeat <= {3'd0, look_end & lookup_repeat} << look_carrier;
    end
  end

  assign idle = ~word_pending & ~table_busy & ~dispatch_busy;

endmodule
