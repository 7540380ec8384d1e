module core_regs (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            request,
  input  logic [5:0]      request_index,
  input  logic            request_write,
  input  logic [3:0]      request_data,
  output logic            acknowledge,
  output logic            alive,
  input  logic            reset_seen,
  output logic [31:0]     read_data,
  output logic [3:0]      enable,
  input  logic [3:0]      engine_valid,
  input  logic [3:0]      writer_filling,
  input  logic            mbist_active,
  input  logic            table_clearing,
  input  logic [3:0]      queue_used,
  input  logic            mbist_done,
  input  logic [17:0]     mbist_fail,
  input  logic [15:0]     mbist_cycles,
  input  logic            drop_length,
  input  logic            drop_malformed,
  input  logic [3:0]      dispatched,
  input  logic [3:0][3:0] drop_stale,
  input  logic [3:0]      drop_repeat,
  input  logic [3:0]      evt_job_done,
  input  logic [3:0]      evt_job_drop,
  input  logic [3:0]      evt_replica_done,
  input  logic [3:0][9:0] evt_cancel_cycles,
  input  logic [3:0]      evt_slot_sent,
  input  logic [3:0]      evt_slot_abort,
  input  logic [3:0][4:0] evt_readout_drop,
  input  logic [3:0]      evt_busy
);

  localparam int Counters = 34;
  localparam int FirstCounterIndex = 6;

  logic            settled;
  logic            request_sync;
  logic            seen_sync;
  logic            access;
  logic [5:0]      index;
  logic            write;
  logic [3:0]      data;
  logic            write_strobe;

  logic [3:0]      job_done;
  logic [3:0]      job_drop;
  logic [3:0]      replica_done;
  logic [3:0][9:0] cancel_cycles;
  logic [3:0]      slot_sent;
  logic [3:0]      slot_abort;
  logic [3:0][4:0] readout_drop;
  logic [3:0]      engine_busy;

  logic [1:0]      pair_valid;
  logic [1:0][9:0] pair_max;
  logic [9:0]      max_cancel;
  logic [9:0]      candidate;

  logic [Counters-1:0][4:0]  increment;
  logic [Counters-1:0][15:0] counter;
  logic [Counters-1:0]       counter_clear;
  logic [31:0]               selected;

  // request handshake
  // After a reset the core serves nothing until the AHB side has seen alive at 0 and answered with
  // reset_seen, and the request is low. The AHB side drops any request as it sees the reset, so a request
  // raised before it knew of the reset, however short the reset, is never served after it.
  sync_2ff u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (request),
    .sync_out (request_sync)
  );

  sync_2ff u_seen_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (reset_seen),
    .sync_out (seen_sync)
  );

  sync_2ff u_settled (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (1'b1),
    .sync_out (settled)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alive <= 1'b0;
    end else if (settled && seen_sync && !request_sync) begin
      alive <= 1'b1;
    end
  end

  // the payload is held by the ahb side while the request stands, and is taken once it is seen here
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access <= 1'b0;
      index <= '0;
      write <= 1'b0;
      data <= '0;
    end else begin
      access <= request_sync & alive & ~acknowledge & ~access;
      if (request_sync && alive && !acknowledge && !access) begin
        index <= request_index;
        write <= request_write;
        data <= request_data;
      end
    end
  end

  assign write_strobe = access & write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else if (access) begin
      acknowledge <= 1'b1;
    end else if (!request_sync) begin
      acknowledge <= 1'b0;
    end
  end

  // read data has no reset, so that a core reset never changes it while the AHB side may be taking it
  always_ff @(posedge clk) begin
    if (access) begin
      read_data <= selected;
    end
  end

  // partition events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_done <= '0;
      job_drop <= '0;
      replica_done <= '0;
      cancel_cycles <= '0;
      slot_sent <= '0;
      slot_abort <= '0;
      readout_drop <= '0;
      engine_busy <= '0;
    end else begin
      job_done <= evt_job_done;
      job_drop <= evt_job_drop;
      replica_done <= evt_replica_done;
      cancel_cycles <= evt_cancel_cycles;
      slot_sent <= evt_slot_sent;
      slot_abort <= evt_slot_abort;
      readout_drop <= evt_readout_drop;
      engine_busy <= evt_busy;
    end
  end

  // control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 4'hf;
    end else if (write_strobe && index == 6'd1) begin
      enable <= data;
    end
  end

  // longest cancellation, one pair of partitions compared per stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= '0;
      pair_max <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        pair_valid[p] <= replica_done[2*p] | replica_done[2*p+1];
        if (replica_done[2*p] && (!replica_done[2*p+1] || cancel_cycles[2*p] >= cancel_cycles[2*p+1])) begin
          pair_max[p] <= cancel_cycles[2*p];
        end else begin
          pair_max[p] <= cancel_cycles[2*p+1];
        end
      end
    end
  end

  always_comb begin
    candidate = max_cancel;
    for (int p = 0; p < 2; p++) begin
      if (pair_valid[p] && pair_max[p] > candidate) begin
        candidate = pair_max[p];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      max_cancel <= '0;
    end else if (write_strobe && index == 6'd3) begin
      max_cancel <= '0;
    end else begin
      max_cancel <= candidate;
    end
  end

  // counters, in register order from DROP_LENGTH
  always_comb begin
    increment = '0;
    increment[0] = {4'd0, drop_length};
    increment[1] = {4'd0, drop_malformed};
    for (int n = 0; n < 4; n++) begin
      increment[2 + 8*n + 0] = {4'd0, dispatched[n]};
      increment[2 + 8*n + 1] = {1'd0, drop_stale[n]};
      increment[2 + 8*n + 2] = {4'd0, drop_repeat[n]};
      increment[2 + 8*n + 3] = {4'd0, job_done[n]};
      increment[2 + 8*n + 4] = {4'd0, job_drop[n]};
      increment[2 + 8*n + 5] = {4'd0, slot_sent[n]};
      increment[2 + 8*n + 6] = {4'd0, slot_abort[n]};
      increment[2 + 8*n + 7] = readout_drop[n];
    end
  end

  always_comb begin
    for (int i = 0; i < Counters; i++) begin
      counter_clear[i] = write_strobe & (index == 6'(FirstCounterIndex + i));
    end
  end

  // a clear in the same cycle as an increment wins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counter <= '0;
    end else begin
      for (int i = 0; i < Counters; i++) begin
        if (counter_clear[i]) begin
          counter[i] <= '0;
        end else if (increment[i] != '0) begin
          counter[i] <= (17'(counter[i]) + 17'(increment[i]) > 17'hffff) ? 16'hffff : counter[i] + 16'(increment[i]);
        end
      end
    end
  end

  // read selection
  always_comb begin
    selected = '0;
    case (index)
      6'd1: selected = {28'd0, enable};
      6'd2: selected = {14'd0, queue_used, engine_busy, table_clearing, mbist_active, writer_filling, engine_valid};
      6'd3: selected = {22'd0, max_cancel};
      6'd4: selected = {13'd0, mbist_fail, mbist_done};
      6'd5: selected = {16'd0, mbist_cycles};
      default: begin
        for (int i = 0; i < Counters; i++) begin
          if (index == 6'(FirstCounterIndex + i)) begin
            selected = {16'd0, counter[i]};
          end
        end
      end
    endcase
  end

endmodule
