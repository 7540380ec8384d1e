module ahb_regs (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        core_rst_n,
  input  logic        hsel,
  input  logic [31:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  output logic        request,
  output logic [5:0]  request_index,
  output logic        request_write,
  output logic [3:0]  request_data,
  input  logic        acknowledge,
  input  logic        core_alive,
  output logic        reset_seen,
  input  logic [31:0] core_read_data
);

  localparam logic [31:0] IdValue = 32'h43524453;
  localparam int LastCoreIndex = 39;

  typedef enum logic [2:0] {
    Ready,
    Local,
    Error,
    CoreStart,
    CoreWait
  } state_t;

  state_t      state;
  logic        address_phase;
  logic        bad_access;
  logic        core_access;
  logic [5:0]  index;
  logic        acknowledge_sync;
  logic        core_up;
  logic        settled;
  logic        alive_sync;
  logic        read_id;

  // The core's reset reaches this domain as core_rst_n, which falls asynchronously with rst_n. It is read
  // only through a two-flop synchronizer, so the slave decides on core_up alone, a register of this domain,
  // and core-register accesses end with ERROR while it is 0. A reset too short for core_up to show it
  // before a request rises is caught by the core's own handshake: the core clears alive, serves nothing
  // until reset_seen answers it, and the slave ends the access with ERROR when alive falls.
  // The synchronizers are reset with this domain. They start sampling when the domain leaves reset, and
  // settled rises once they have sampled twice: until then a core access waits, so that an acknowledge
  // still standing after an ahb reset is seen and waited for.
  sync_2ff u_core_up_sync (
    .clk      (hclk),
    .rst_n    (hresetn),
    .async_in (core_rst_n),
    .sync_out (core_up)
  );

  sync_2ff u_acknowledge_sync (
    .clk      (hclk),
    .rst_n    (hresetn),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  sync_2ff u_alive_sync (
    .clk      (hclk),
    .rst_n    (hresetn),
    .async_in (core_alive),
    .sync_out (alive_sync)
  );

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      reset_seen <= 1'b0;
    end else if (settled) begin
      reset_seen <= ~alive_sync;
    end
  end

  sync_2ff u_settled (
    .clk      (hclk),
    .rst_n    (hresetn),
    .async_in (1'b1),
    .sync_out (settled)
  );

  // request payload
  // these registers have no reset, so that a request that already reached the core before an ahb reset
  // is served with the payload it was raised with
  always_ff @(posedge hclk) begin
    if (state == Ready && address_phase) begin
      request_index <= index;
      request_write <= hwrite;
    end
    if (state == CoreStart) begin
      request_data <= hwdata[3:0];
    end
  end

  // address phase decode
  assign address_phase = hsel & hready & htrans[1];
  assign index = haddr[7:2];
  assign bad_access = (hsize != 3'd2) | (haddr[1:0] != 2'b00);
  assign core_access = (index != 6'd0) & (index <= 6'(LastCoreIndex));

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      state <= Ready;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      hrdata <= '0;
      read_id <= 1'b0;
      request <= 1'b0;
    end else begin
      case (state)
        Ready: begin
          hreadyout <= 1'b1;
          hresp <= 1'b0;
          hrdata <= '0;
          request <= 1'b0;
          if (address_phase) begin
            hreadyout <= 1'b0;
            read_id <= (index == 6'd0) & ~hwrite;
            if (bad_access || (core_access && settled && !core_up)) begin
              hresp <= 1'b1;
              state <= Error;
            end else if (core_access) begin
              state <= CoreStart;
            end else begin
              state <= Local;
            end
          end
        end

        Local: begin
          hreadyout <= 1'b1;
          hrdata <= read_id ? IdValue : '0;
          request <= 1'b0;
          state <= Ready;
        end

        Error: begin
          hreadyout <= 1'b1;
          request <= 1'b0;
          state <= Ready;
        end

        // write data is valid in the data phase; the previous handshake must have returned to zero
        CoreStart: begin
          request <= 1'b0;
          if (settled && !core_up) begin
            hresp <= 1'b1;
            state <= Error;
          end else if (settled && alive_sync && !acknowledge_sync) begin
            request <= 1'b1;
            state <= CoreWait;
          end
        end

        CoreWait: begin
          if (!core_up || !alive_sync) begin
            request <= 1'b0;
            hresp <= 1'b1;
            state <= Error;
          end else if (acknowledge_sync) begin
            request <= 1'b0;
            hreadyout <= 1'b1;
            hrdata <= request_write ? '0 : core_read_data;
            state <= Ready;
          end
        end

        default: begin
          state <= Ready;
          hreadyout <= 1'b1;
          hresp <= 1'b0;
          request <= 1'b0;
        end
      endcase
    end
  end

endmodule
