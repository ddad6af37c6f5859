// Scan-input proof case: both scan inputs reach only SI pins, SE comes from
// scan_en through a buffer and two inverters. make check-scan-inputs-cases
// must pass it.
module scan_case (clk, scan_en, scan_in, d, q);
  input clk;
  input scan_en;
  input [1:0] scan_in;
  input d;
  output q;
  wire se_a, se_b, se_c, si_a, q0;
  BUFx4f_ASAP7_75t_L se_buf (.A(scan_en), .Y(se_a));
  INVx2_ASAP7_75t_SL se_inv0 (.A(se_a), .Y(se_b));
  INVx2_ASAP7_75t_SL se_inv1 (.A(se_b), .Y(se_c));
  BUFx2_ASAP7_75t_SL si_buf (.A(scan_in[0]), .Y(si_a));
  SDFHx1_ASAP7_75t_L r0 (.CLK(clk), .D(d), .SE(se_c), .SI(si_a), .QN(q0));
  SDFHx1_ASAP7_75t_L r1 (.CLK(clk), .D(q0), .SE(se_a), .SI(scan_in[1]), .QN(q));
endmodule
