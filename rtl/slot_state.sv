module slot_state (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            halt,
  input  logic            clear_start,
  output logic            clearing,
  output logic            busy,
  input  logic [3:0][1:0] lookup_row,
  output logic [3:0]      lookup_ready,
  input  logic [3:0]      row_clear,
  input  logic [3:0][1:0] row_clear_row,
  input  logic            check_start,
  input  logic            check_cancel,
  input  logic [1:0]      check_carrier,
  input  logic [3:0]      check_frame,
  input  logic [11:0]     check_slots,
  input  logic            check_three,
  input  logic [15:0]     check_mask,
  output logic            check_done,
  output logic            check_repeat,
  input  logic            bist_mode,
  input  logic            bist_enable,
  input  logic            bist_write,
  input  logic [7:0]      bist_address,
  input  logic [31:0]     bist_write_data,
  output logic [31:0]     read_data
);

  // The table word holds the bursts dispatched on the slot in bits 31:20, the frame in bits 19:16 and the
  // union of their slot masks in bits 15:0. The address is carrier * 64 + (frame mod 4) * 16 + slot.
  localparam logic [11:0] CountLimit = 12'hfff;

  typedef enum logic [1:0] {
    Idle,
    Read,
    Decide,
    Write
  } check_state_t;

  logic [7:0]      clear_index;
  logic [3:0]      row_pending;
  logic [3:0][1:0] row_number;
  logic            row_active;
  logic [1:0]      row_carrier;
  logic [3:0]      row_index;
  logic [1:0]      row_next;

  check_state_t    state;
  logic [1:0]      carrier;
  logic [3:0]      frame;
  logic [11:0]     slots;
  logic [15:0]     mask;
  logic [1:0]      count;
  logic [1:0]      read_index;
  logic [1:0]      capture_index;
  logic            capture;
  logic [1:0]      write_index;
  logic [2:0]      same_frame;
  logic [2:0][11:0] stored_count;
  logic [2:0][15:0] stored_union;
  logic [2:0]      covered;
  logic [31:0]     write_word;

  logic            grant_row;
  logic            memory_enable;
  logic            memory_write;
  logic [7:0]      memory_address;
  logic [31:0]     memory_data;

  // port order: full clear, a check already started, row clear
  // a check waits only for a row clear of its own carrier and row, one now due included
  assign grant_row = ~clearing & row_active & (state == Idle);
  assign busy = clearing | row_active | (row_pending != '0) | (state != Idle);

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      lookup_ready[n] = ~clearing
                      & (state == Idle)
                      & ~(row_pending[n] & (row_number[n] == lookup_row[n]))
                      & ~(row_clear[n] & (row_clear_row[n] == lookup_row[n]));
    end
  end

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      covered[k] = same_frame[k] & ((stored_union[k] & mask) == mask);
    end
  end

  assign check_repeat = covered[0] & covered[1] & (covered[2] | (count == 2'd2));
  assign check_done = (state == Decide) & ~capture & ~check_cancel;

  always_comb begin
    if (same_frame[write_index]) begin
      write_word = {(stored_count[write_index] == CountLimit) ? CountLimit : stored_count[write_index] + 12'd1,
                    frame,
                    stored_union[write_index] | mask};
    end else begin
      write_word = {12'd1, frame, mask};
    end
  end

  always_comb begin
    memory_enable = 1'b1;
    memory_write = 1'b1;
    memory_data = '0;
    memory_address = clear_index;
    if (clearing) begin
      memory_address = clear_index;
    end else if (state == Read) begin
      memory_write = 1'b0;
      memory_address = {carrier, frame[1:0], slots[4*read_index +: 4]};
    end else if (state == Write) begin
      memory_address = {carrier, frame[1:0], slots[4*write_index +: 4]};
      memory_data = write_word;
    end else if (grant_row) begin
      memory_address = {row_carrier, row_number[row_carrier], row_index};
    end else begin
      memory_enable = 1'b0;
      memory_write = 1'b0;
    end
  end

  sram_256x32 u_table (
    .clk             (clk),
    .enable          (memory_enable),
    .write           (memory_write),
    .address         (memory_address),
    .write_data      (memory_data),
    .read_data       (read_data),
    .bist_mode       (bist_mode),
    .bist_enable     (bist_enable),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_write_data (bist_write_data)
  );

  // full clear after reset and after memory bist
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_index <= '0;
    end else if (clear_start) begin
      clearing <= 1'b1;
      clear_index <= '0;
    end else if (clearing) begin
      clear_index <= clear_index + 8'd1;
      clearing <= clear_index != 8'hff;
    end
  end

  // row clear when a writer starts a frame, carriers in turn
  always_comb begin
    row_next = row_carrier;
    for (int step = 4; step >= 1; step--) begin
      if (row_pending[2'(row_carrier + step)]) begin
        row_next = 2'(row_carrier + step);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_pending <= '0;
      row_number <= '0;
      row_active <= 1'b0;
      row_carrier <= '0;
      row_index <= '0;
    end else if (halt || clear_start) begin
      row_pending <= '0;
      row_active <= 1'b0;
      row_index <= '0;
    end else begin
      for (int n = 0; n < 4; n++) begin
        if (row_clear[n]) begin
          row_pending[n] <= 1'b1;
          row_number[n] <= row_clear_row[n];
        end else if (grant_row && row_carrier == 2'(n) && row_index == 4'hf) begin
          row_pending[n] <= 1'b0;
        end
      end
      if (grant_row) begin
        row_index <= row_index + 4'd1;
        row_active <= row_index != 4'hf;
      end else if (!row_active && row_pending != '0 && !clearing && state == Idle) begin
        row_active <= 1'b1;
        row_carrier <= row_next;
      end

      // a frame start of the carrier being cleared with another row leaves that row pending behind the other
      // carriers' rows, so that frame starts in quick succession cannot hold their clears back; with the same row
      // the clear goes on, since no check writes a row while its clear is pending
      if (row_active && row_clear[row_carrier] && row_clear_row[row_carrier] != row_number[row_carrier]) begin
        row_active <= 1'b0;
        row_index <= '0;
      end
    end
  end

  // check before dispatch: read the slots, decide, then add the burst to them
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= Idle;
      carrier <= '0;
      frame <= '0;
      slots <= '0;
      mask <= '0;
      count <= '0;
      read_index <= '0;
      capture <= 1'b0;
      capture_index <= '0;
      write_index <= '0;
      same_frame <= '0;
      stored_count <= '0;
      stored_union <= '0;
    end else if (halt || clear_start) begin
      state <= Idle;
      capture <= 1'b0;
    end else begin
      capture <= state == Read;
      capture_index <= read_index;
      if (capture) begin
        same_frame[capture_index] <= read_data[19:16] == frame;
        stored_count[capture_index] <= read_data[31:20];
        stored_union[capture_index] <= read_data[15:0];
      end

      case (state)
        Idle: begin
          if (check_start) begin
            carrier <= check_carrier;
            frame <= check_frame;
            slots <= check_slots;
            mask <= check_mask;
            count <= check_three ? 2'd3 : 2'd2;
            read_index <= '0;
            write_index <= '0;
            same_frame[2] <= 1'b0;
            state <= Read;
          end
        end

        Read: begin
          if (check_cancel) begin
            state <= Idle;
          end else begin
            read_index <= read_index + 2'd1;
            if (read_index + 2'd1 == count) begin
              state <= Decide;
            end
          end
        end

        // the last word is captured in this cycle, so the decision is taken one cycle later
        Decide: begin
          if (check_cancel) begin
            state <= Idle;
          end else if (!capture) begin
            state <= check_repeat ? Idle : Write;
          end
        end

        Write: begin
          write_index <= write_index + 2'd1;
          if (write_index + 2'd1 == count) begin
            state <= Idle;
          end
        end

        default: state <= Idle;
      endcase
    end
  end

endmodule
