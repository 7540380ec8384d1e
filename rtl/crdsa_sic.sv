module crdsa_sic (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        smp0_valid,
  output logic        smp0_ready,
  input  logic [15:0] smp0_data,
  input  logic        smp0_sof,
  input  logic [3:0]  smp0_frame,
  input  logic        smp1_valid,
  output logic        smp1_ready,
  input  logic [15:0] smp1_data,
  input  logic        smp1_sof,
  input  logic [3:0]  smp1_frame,
  input  logic        smp2_valid,
  output logic        smp2_ready,
  input  logic [15:0] smp2_data,
  input  logic        smp2_sof,
  input  logic [3:0]  smp2_frame,
  input  logic        smp3_valid,
  output logic        smp3_ready,
  input  logic [15:0] smp3_data,
  input  logic        smp3_sof,
  input  logic [3:0]  smp3_frame,

  input  logic        rgn_valid,
  output logic        rgn_ready,
  input  logic [31:0] rgn_data,
  input  logic        rgn_last,

  output logic        cln_valid,
  input  logic        cln_ready,
  output logic [63:0] cln_data,
  output logic [10:0] cln_tag,
  output logic        cln_last,

  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [31:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [2:0]  hburst,
  input  logic [3:0]  hprot,
  input  logic        hmastlock,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,

  input  logic        test_clk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  logic core_clk;
  logic ahb_clk;
  logic tap_clk;
  logic core_rst_n;
  logic ahb_rst_n;
  logic tap_rst_n;
  logic ahb_core_rst_n;
  logic core_alive;
  logic ahb_reset_seen;

  logic [3:0]       sample_valid;
  logic [3:0][15:0] sample_data;
  logic [3:0]       sample_sof;
  logic [3:0][3:0]  sample_frame;
  logic [3:0]       sample_ready;
  logic [3:0]       port_ready;

  logic [3:0]       job_valid;
  logic [31:0]      job_data;
  logic             job_last;
  logic [3:0]       job_ready;
  logic [3:0][15:0] queued_slots;

  logic [3:0]       part_cln_valid;
  logic [3:0][63:0] part_cln_data;
  logic [3:0][8:0]  part_cln_tag;
  logic [3:0]       part_cln_last;
  logic [3:0]       part_cln_ready;

  logic [3:0]       enable;
  logic [3:0]       evt_sof;
  logic [3:0]       evt_swap;
  logic [3:0]       discard_taken;
  logic [3:0]       writer_abandon;
  logic [3:0][3:0]  evt_frame;
  logic [3:0]       evt_job_done;
  logic [3:0]       evt_job_drop;
  logic [3:0]       evt_replica_done;
  logic [3:0][9:0]  evt_cancel_cycles;
  logic [3:0]       evt_slot_sent;
  logic [3:0]       evt_slot_abort;
  logic [3:0][4:0]  evt_readout_drop;
  logic [3:0]       evt_busy;
  logic [3:0]       bist_start;
  logic [3:0]       bist_done;
  logic [3:0][3:0]  bist_fail;

  logic             mbist_active;
  logic             halt;
  logic             clear_start;
  logic             scheduler_idle;
  logic             mbist_done;
  logic [17:0]      mbist_fail;
  logic [15:0]      mbist_cycles;
  logic [17:0]      mbist_report_fail;
  logic [15:0]      mbist_report_cycles;
  logic             engine_run;
  logic             engine_done;
  logic [1:0]       engine_fail;
  logic             engine_busy;
  logic             bist_mode;
  logic             bist_enable;
  logic             bist_write;
  logic [7:0]       bist_address;
  logic [31:0]      bist_write_data;
  logic [63:0]      bist_read_data;

  logic [3:0]       engine_valid;
  logic [3:0]       writer_filling;
  logic             table_clearing;
  logic [3:0]       queue_used;
  logic             drop_length;
  logic             drop_malformed;
  logic [3:0]       dispatched;
  logic [3:0][3:0]  drop_stale;
  logic [3:0]       drop_repeat;

  logic             ahb_request;
  logic [5:0]       ahb_request_index;
  logic             ahb_request_write;
  logic [3:0]       ahb_request_data;
  logic             ahb_acknowledge;
  logic [31:0]      ahb_read_data;
  logic             tap_start_request;
  logic             tap_start_acknowledge;

  // chains are stitched after placement
  assign scan_out = '0;

  test_clocking u_test_clocking (
    .clk            (clk),
    .hclk           (hclk),
    .tck            (tck),
    .test_clk       (test_clk),
    .test_mode      (test_mode),
    .rst_n          (rst_n),
    .hresetn        (hresetn),
    .trst_n         (trst_n),
    .core_clk       (core_clk),
    .ahb_clk        (ahb_clk),
    .tap_clk        (tap_clk),
    .core_rst_n     (core_rst_n),
    .ahb_rst_n      (ahb_rst_n),
    .tap_rst_n      (tap_rst_n),
    .ahb_core_rst_n (ahb_core_rst_n)
  );

  // samples
  sample_stage u_sample_stage (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .flush     (halt),
    .in_valid  ({smp3_valid, smp2_valid, smp1_valid, smp0_valid}),
    .in_data   ({smp3_data, smp2_data, smp1_data, smp0_data}),
    .in_sof    ({smp3_sof, smp2_sof, smp1_sof, smp0_sof}),
    .in_frame  ({smp3_frame, smp2_frame, smp1_frame, smp0_frame}),
    .in_ready  (port_ready),
    .out_valid (sample_valid),
    .out_data  (sample_data),
    .out_sof   (sample_sof),
    .out_frame (sample_frame),
    .out_ready (sample_ready)
  );

  assign smp0_ready = port_ready[0];
  assign smp1_ready = port_ready[1];
  assign smp2_ready = port_ready[2];
  assign smp3_ready = port_ready[3];

  // A partition's writer abandons the frame that it fills at the first sample that it takes while its
  // carrier is disabled, an edge after the sample is handed over, and reports its frame events an edge after
  // that. writer_abandon marks every sample taken while the carrier is disabled at the same depth, so the top's
  // frame state sees the events in order and takes the first one during a frame as the abandon.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      discard_taken <= '0;
      writer_abandon <= '0;
    end else begin
      discard_taken <= sample_valid & sample_ready & ~enable;
      writer_abandon <= discard_taken;
    end
  end

  // bursts and dispatch
  replica_scheduler u_replica_scheduler (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .halt            (halt),
    .clear_start     (clear_start),
    .enable          (enable),
    .rgn_valid       (rgn_valid),
    .rgn_data        (rgn_data),
    .rgn_last        (rgn_last),
    .rgn_ready       (rgn_ready),
    .job_valid       (job_valid),
    .job_data        (job_data),
    .job_last        (job_last),
    .job_ready       (job_ready),
    .queued_slots    (queued_slots),
    .evt_sof         (evt_sof),
    .evt_swap        (evt_swap),
    .writer_abandon  (writer_abandon),
    .evt_frame       (evt_frame),
    .bist_mode       (bist_mode),
    .bist_enable     (bist_enable),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_write_data (bist_write_data),
    .bist_read_data  (bist_read_data),
    .engine_valid    (engine_valid),
    .writer_filling  (writer_filling),
    .table_clearing  (table_clearing),
    .queue_used      (queue_used),
    .idle            (scheduler_idle),
    .drop_length     (drop_length),
    .drop_malformed  (drop_malformed),
    .dispatched      (dispatched),
    .drop_stale      (drop_stale),
    .drop_repeat     (drop_repeat)
  );

  // partitions
  sic_carrier u_part0 (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .smp_valid         (sample_valid[0]),
    .smp_ready         (sample_ready[0]),
    .smp_data          (sample_data[0]),
    .smp_sof           (sample_sof[0]),
    .smp_frame         (sample_frame[0]),
    .job_valid         (job_valid[0]),
    .job_ready         (job_ready[0]),
    .job_data          (job_data),
    .job_last          (job_last),
    .cln_valid         (part_cln_valid[0]),
    .cln_ready         (part_cln_ready[0]),
    .cln_data          (part_cln_data[0]),
    .cln_tag           (part_cln_tag[0]),
    .cln_last          (part_cln_last[0]),
    .ctl_enable        (enable[0]),
    .ctl_queued_slots  (queued_slots[0]),
    .evt_sof           (evt_sof[0]),
    .evt_swap          (evt_swap[0]),
    .evt_frame         (evt_frame[0]),
    .evt_job_done      (evt_job_done[0]),
    .evt_job_drop      (evt_job_drop[0]),
    .evt_replica_done  (evt_replica_done[0]),
    .evt_cancel_cycles (evt_cancel_cycles[0]),
    .evt_slot_sent     (evt_slot_sent[0]),
    .evt_slot_abort    (evt_slot_abort[0]),
    .evt_readout_drop  (evt_readout_drop[0]),
    .evt_busy          (evt_busy[0]),
    .bist_start        (bist_start[0]),
    .bist_done         (bist_done[0]),
    .bist_fail         (bist_fail[0]),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[3:0]),
    .scan_out          ()
  );

  sic_carrier u_part1 (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .smp_valid         (sample_valid[1]),
    .smp_ready         (sample_ready[1]),
    .smp_data          (sample_data[1]),
    .smp_sof           (sample_sof[1]),
    .smp_frame         (sample_frame[1]),
    .job_valid         (job_valid[1]),
    .job_ready         (job_ready[1]),
    .job_data          (job_data),
    .job_last          (job_last),
    .cln_valid         (part_cln_valid[1]),
    .cln_ready         (part_cln_ready[1]),
    .cln_data          (part_cln_data[1]),
    .cln_tag           (part_cln_tag[1]),
    .cln_last          (part_cln_last[1]),
    .ctl_enable        (enable[1]),
    .ctl_queued_slots  (queued_slots[1]),
    .evt_sof           (evt_sof[1]),
    .evt_swap          (evt_swap[1]),
    .evt_frame         (evt_frame[1]),
    .evt_job_done      (evt_job_done[1]),
    .evt_job_drop      (evt_job_drop[1]),
    .evt_replica_done  (evt_replica_done[1]),
    .evt_cancel_cycles (evt_cancel_cycles[1]),
    .evt_slot_sent     (evt_slot_sent[1]),
    .evt_slot_abort    (evt_slot_abort[1]),
    .evt_readout_drop  (evt_readout_drop[1]),
    .evt_busy          (evt_busy[1]),
    .bist_start        (bist_start[1]),
    .bist_done         (bist_done[1]),
    .bist_fail         (bist_fail[1]),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[7:4]),
    .scan_out          ()
  );

  sic_carrier u_part2 (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .smp_valid         (sample_valid[2]),
    .smp_ready         (sample_ready[2]),
    .smp_data          (sample_data[2]),
    .smp_sof           (sample_sof[2]),
    .smp_frame         (sample_frame[2]),
    .job_valid         (job_valid[2]),
    .job_ready         (job_ready[2]),
    .job_data          (job_data),
    .job_last          (job_last),
    .cln_valid         (part_cln_valid[2]),
    .cln_ready         (part_cln_ready[2]),
    .cln_data          (part_cln_data[2]),
    .cln_tag           (part_cln_tag[2]),
    .cln_last          (part_cln_last[2]),
    .ctl_enable        (enable[2]),
    .ctl_queued_slots  (queued_slots[2]),
    .evt_sof           (evt_sof[2]),
    .evt_swap          (evt_swap[2]),
    .evt_frame         (evt_frame[2]),
    .evt_job_done      (evt_job_done[2]),
    .evt_job_drop      (evt_job_drop[2]),
    .evt_replica_done  (evt_replica_done[2]),
    .evt_cancel_cycles (evt_cancel_cycles[2]),
    .evt_slot_sent     (evt_slot_sent[2]),
    .evt_slot_abort    (evt_slot_abort[2]),
    .evt_readout_drop  (evt_readout_drop[2]),
    .evt_busy          (evt_busy[2]),
    .bist_start        (bist_start[2]),
    .bist_done         (bist_done[2]),
    .bist_fail         (bist_fail[2]),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[11:8]),
    .scan_out          ()
  );

  sic_carrier u_part3 (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .smp_valid         (sample_valid[3]),
    .smp_ready         (sample_ready[3]),
    .smp_data          (sample_data[3]),
    .smp_sof           (sample_sof[3]),
    .smp_frame         (sample_frame[3]),
    .job_valid         (job_valid[3]),
    .job_ready         (job_ready[3]),
    .job_data          (job_data),
    .job_last          (job_last),
    .cln_valid         (part_cln_valid[3]),
    .cln_ready         (part_cln_ready[3]),
    .cln_data          (part_cln_data[3]),
    .cln_tag           (part_cln_tag[3]),
    .cln_last          (part_cln_last[3]),
    .ctl_enable        (enable[3]),
    .ctl_queued_slots  (queued_slots[3]),
    .evt_sof           (evt_sof[3]),
    .evt_swap          (evt_swap[3]),
    .evt_frame         (evt_frame[3]),
    .evt_job_done      (evt_job_done[3]),
    .evt_job_drop      (evt_job_drop[3]),
    .evt_replica_done  (evt_replica_done[3]),
    .evt_cancel_cycles (evt_cancel_cycles[3]),
    .evt_slot_sent     (evt_slot_sent[3]),
    .evt_slot_abort    (evt_slot_abort[3]),
    .evt_readout_drop  (evt_readout_drop[3]),
    .evt_busy          (evt_busy[3]),
    .bist_start        (bist_start[3]),
    .bist_done         (bist_done[3]),
    .bist_fail         (bist_fail[3]),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[15:12]),
    .scan_out          ()
  );

  // cleaned slots
  clean_merge u_clean_merge (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .in_valid  (part_cln_valid),
    .in_data   (part_cln_data),
    .in_tag    (part_cln_tag),
    .in_last   (part_cln_last),
    .in_ready  (part_cln_ready),
    .cln_valid (cln_valid),
    .cln_data  (cln_data),
    .cln_tag   (cln_tag),
    .cln_last  (cln_last),
    .cln_ready (cln_ready)
  );

  // registers
  ahb_regs u_ahb_regs (
    .hclk           (ahb_clk),
    .hresetn        (ahb_rst_n),
    .core_rst_n     (ahb_core_rst_n),
    .hsel           (hsel),
    .haddr          (haddr),
    .htrans         (htrans),
    .hwrite         (hwrite),
    .hsize          (hsize),
    .hwdata         (hwdata),
    .hready         (hready),
    .hreadyout      (hreadyout),
    .hresp          (hresp),
    .hrdata         (hrdata),
    .request        (ahb_request),
    .request_index  (ahb_request_index),
    .request_write  (ahb_request_write),
    .request_data   (ahb_request_data),
    .acknowledge    (ahb_acknowledge),
    .core_alive     (core_alive),
    .reset_seen     (ahb_reset_seen),
    .core_read_data (ahb_read_data)
  );

  core_regs u_core_regs (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .request           (ahb_request),
    .request_index     (ahb_request_index),
    .request_write     (ahb_request_write),
    .request_data      (ahb_request_data),
    .acknowledge       (ahb_acknowledge),
    .alive             (core_alive),
    .reset_seen        (ahb_reset_seen),
    .read_data         (ahb_read_data),
    .enable            (enable),
    .engine_valid      (engine_valid),
    .writer_filling    (writer_filling),
    .mbist_active      (mbist_active),
    .table_clearing    (table_clearing),
    .queue_used        (queue_used),
    .mbist_done        (mbist_done),
    .mbist_fail        (mbist_fail),
    .mbist_cycles      (mbist_cycles),
    .drop_length       (drop_length),
    .drop_malformed    (drop_malformed),
    .dispatched        (dispatched),
    .drop_stale        (drop_stale),
    .drop_repeat       (drop_repeat),
    .evt_job_done      (evt_job_done),
    .evt_job_drop      (evt_job_drop),
    .evt_replica_done  (evt_replica_done),
    .evt_cancel_cycles (evt_cancel_cycles),
    .evt_slot_sent     (evt_slot_sent),
    .evt_slot_abort    (evt_slot_abort),
    .evt_readout_drop  (evt_readout_drop),
    .evt_busy          (evt_busy)
  );

  // test access and memory bist
  tap u_tap (
    .tck               (tap_clk),
    .trst_n            (tap_rst_n),
    .tms               (tms),
    .tdi               (tdi),
    .tdo               (tdo),
    .start_request     (tap_start_request),
    .start_acknowledge (tap_start_acknowledge),
    .mbist_active      (mbist_active),
    .mbist_done        (mbist_done),
    .mbist_fail        (mbist_report_fail),
    .mbist_cycles      (mbist_report_cycles)
  );

  mbist_ctrl u_mbist_ctrl (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .start_request     (tap_start_request),
    .start_acknowledge (tap_start_acknowledge),
    .tap_rst_n         (tap_rst_n),
    .active            (mbist_active),
    .halt              (halt),
    .clear_start       (clear_start),
    .scheduler_idle    (scheduler_idle),
    .table_clearing    (table_clearing),
    .partition_start   (bist_start),
    .partition_done    (bist_done),
    .partition_fail    (bist_fail),
    .engine_run        (engine_run),
    .engine_done       (engine_done),
    .engine_fail       (engine_fail),
    .engine_busy       (engine_busy),
    .done              (mbist_done),
    .fail              (mbist_fail),
    .cycles            (mbist_cycles),
    .report_fail       (mbist_report_fail),
    .report_cycles     (mbist_report_cycles)
  );

  bist_engine #(
    .ADDR_WIDTH (8),
    .DATA_WIDTH (32),
    .MACROS     (2)
  ) u_bist_engine (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .run             (engine_run),
    .bist_mode       (bist_mode),
    .bist_enable     (bist_enable),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_write_data (bist_write_data),
    .bist_read_data  (bist_read_data),
    .done            (engine_done),
    .fail            (engine_fail),
    .busy            (engine_busy)
  );

endmodule
