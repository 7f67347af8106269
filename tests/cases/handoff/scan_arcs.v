// Two scan flops gated to the scan outputs by scan_mode, as in the top
module scan_arcs (clk_core, d, scan_en, scan_mode, scan_in, scan_out);
  input clk_core;
  input d;
  input scan_en;
  input scan_mode;
  input [1:0] scan_in;
  output [1:0] scan_out;

  wire [1:0] q_n;

  SDFHx1_ASAP7_75t_L u_flop_0 (.CLK(clk_core), .D(d), .SE(scan_en), .SI(scan_in[0]), .QN(q_n[0]));
  SDFHx1_ASAP7_75t_L u_flop_1 (.CLK(clk_core), .D(q_n[0]), .SE(scan_en), .SI(scan_in[1]), .QN(q_n[1]));

  AND2x2_ASAP7_75t_L u_gate_0 (.A(q_n[0]), .B(scan_mode), .Y(scan_out[0]));
  AND2x2_ASAP7_75t_L u_gate_1 (.A(q_n[1]), .B(scan_mode), .Y(scan_out[1]));
endmodule
