module mbist_ctrl (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            start_request,
  output logic            start_acknowledge,
  input  logic            tap_rst_n,
  output logic            active,
  output logic            halt,
  output logic            clear_start,
  input  logic            scheduler_idle,
  input  logic            table_clearing,
  output logic [3:0]      partition_start,
  input  logic [3:0]      partition_done,
  input  logic [3:0][3:0] partition_fail,
  output logic            engine_run,
  input  logic            engine_done,
  input  logic [1:0]      engine_fail,
  input  logic            engine_busy,
  output logic            done,
  output logic [17:0]     fail,
  output logic [15:0]     cycles,
  output logic [17:0]     report_fail,
  output logic [15:0]     report_cycles
);

  typedef enum logic [2:0] {
    Idle,
    Drain,
    Run,
    Leave,
    Settle
  } state_t;

  state_t     state;
  logic       request_sync;
  logic       tap_up;
  logic       accept;
  logic [3:0] partition_done_q;
  logic [3:0][3:0] partition_fail_q;
  logic       all_done;

  // start handshake and tap reset from the tck domain
  sync_2ff #(.WIDTH(2)) u_tap_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in ({start_request, tap_rst_n}),
    .sync_out ({request_sync, tap_up})
  );

  // a request seen while the table is being cleared waits; one seen during the test is acknowledged and ignored
  assign accept = request_sync & ~start_acknowledge & tap_up & (state == Idle) & ~table_clearing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_acknowledge <= 1'b0;
    end else if (!request_sync) begin
      start_acknowledge <= 1'b0;
    end else if (accept || state != Idle) begin
      start_acknowledge <= 1'b1;
    end
  end

  // partition results
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partition_done_q <= '0;
      partition_fail_q <= '0;
    end else begin
      partition_done_q <= partition_done;
      partition_fail_q <= partition_fail;
    end
  end

  assign all_done = (&partition_done_q) & engine_done;

  // sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= Idle;
      active <= 1'b0;
      halt <= 1'b0;
      clear_start <= 1'b0;
      partition_start <= '0;
      engine_run <= 1'b0;
      done <= 1'b0;
      fail <= '0;
      cycles <= '0;
    end else begin
      clear_start <= 1'b0;
      case (state)
        Idle: begin
          if (accept) begin
            active <= 1'b1;
            halt <= 1'b1;
            partition_start <= 4'hf;
            done <= 1'b0;
            fail <= '0;
            cycles <= 16'd1;
            state <= Drain;
          end
        end

        Drain: begin
          cycles <= cycles + 16'd1;
          if (!tap_up) begin
            partition_start <= '0;
            state <= Leave;
          end else if (scheduler_idle) begin
            engine_run <= 1'b1;
            state <= Run;
          end
        end

        Run: begin
          if (!tap_up) begin
            partition_start <= '0;
            engine_run <= 1'b0;
            state <= Leave;
          end else if (all_done) begin
            done <= 1'b1;
            cycles <= cycles + 16'd1;
            fail <= {engine_fail, partition_fail_q};
            partition_start <= '0;
            engine_run <= 1'b0;
            state <= Leave;
          end else begin
            cycles <= cycles + 16'd1;
          end
        end

        // the engine idles its macros for a cycle before it releases them
        Leave: begin
          if (!engine_busy) begin
            clear_start <= 1'b1;
            state <= Settle;
          end
        end

        Settle: begin
          active <= 1'b0;
          halt <= 1'b0;
          state <= Idle;
        end

        default: state <= Idle;
      endcase
    end
  end

  // The TAP takes the result from this copy, which has no reset, so that a core reset at the moment when
  // the TAP loads its shadow cannot change the bits under it.
  always_ff @(posedge clk) begin
    if (state == Run && tap_up && all_done) begin
      report_fail <= {engine_fail, partition_fail_q};
      report_cycles <= cycles + 16'd1;
    end
  end

endmodule
