module tiny (test_clk, test_mode, scan_en, rst_n, scan_in, a, scan_out, y);
  input test_clk;
  input test_mode;
  input scan_en;
  input rst_n;
  input scan_in;
  input a;
  output scan_out;
  output y;
  wire clock, q0, q1, q2, d0, d1, d2, low, spare, gated;

  sg13g2_buf_1 u_clock (.A(test_clk), .X(clock));
  sg13g2_sdfrbpq_1 u_flop0 (.CLK(clock), .D(d0), .RESET_B(rst_n), .SCD(scan_in), .SCE(scan_en), .Q(q0));
  sg13g2_sdfrbpq_1 u_flop1 (.CLK(clock), .D(d1), .RESET_B(rst_n), .SCD(q0), .SCE(scan_en), .Q(q1));
  sg13g2_sdfrbpq_1 u_flop2 (.CLK(clock), .D(d2), .RESET_B(rst_n), .SCD(q1), .SCE(scan_en), .Q(q2));
  sg13g2_nand2_1 u_nand (.A(q0), .B(q1), .Y(d2));
  sg13g2_xor2_1 u_xor (.A(q2), .B(a), .X(d0));
  sg13g2_tielo u_tie (.L_LO(low));
  sg13g2_and2_1 u_and (.A(q0), .B(low), .X(gated));
  sg13g2_or2_1 u_or (.A(gated), .B(q2), .X(d1));
  sg13g2_inv_1 u_spare (.A(q1), .Y(spare));
  sg13g2_buf_1 u_out (.A(q2), .X(y));
  sg13g2_buf_1 u_scan_out (.A(q2), .X(scan_out));
endmodule
