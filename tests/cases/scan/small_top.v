// Small two-level case for the scan tools, hand-written in kit cells
module case_tile (clk_core, rst_n, scan_en, data_in, data_out, scan_in, scan_out);
  input clk_core;
  input rst_n;
  input scan_en;
  input data_in;
  output data_out;
  input [1:0] scan_in;
  output [1:0] scan_out;

  wire se;
  wire enable;
  wire gated_clock;
  wire in_0;
  wire in_1;
  wire q0;
  wire q1;
  wire q1_inverted;
  wire q2;
  wire p0;
  wire p0_inverted;
  wire p1;
  wire d0;
  wire d2;

  BUFx2_ASAP7_75t_L u_se_buffer (.A(scan_en), .Y(se));
  NAND2x1_ASAP7_75t_L u_enable (.A(data_in), .B(rst_n), .Y(enable));
  ICGx1_ASAP7_75t_L u_gate (.CLK(clk_core), .ENA(enable), .SE(se), .GCLK(gated_clock));

  BUFx2_ASAP7_75t_L scan_input_0 (.A(scan_in[0]), .Y(in_0));
  SDFHx1_ASAP7_75t_L \f0$_DFF_P_  (.CLK(gated_clock), .D(d0), .SE(se), .SI(in_0), .QN(q0));
  SDFHx1_ASAP7_75t_L \f1$_DFF_P_  (.CLK(gated_clock), .D(q0), .SE(se), .SI(q0), .QN(q1));
  INVx1_ASAP7_75t_L hold_0 (.A(q1), .Y(q1_inverted));
  SDFHx2_ASAP7_75t_L \f2$_DFF_P_  (.CLK(clk_core), .D(d2), .SE(se), .SI(q1_inverted), .QN(q2));
  BUFx2_ASAP7_75t_L scan_output_0 (.A(q2), .Y(scan_out[0]));

  BUFx2_ASAP7_75t_L scan_input_1 (.A(scan_in[1]), .Y(in_1));
  SDFHx1_ASAP7_75t_L \g0$_DFF_P_  (.CLK(gated_clock), .D(data_in), .SE(se), .SI(in_1), .QN(p0));
  INVx1_ASAP7_75t_L hold_1 (.A(p0), .Y(p0_inverted));
  SDFHx1_ASAP7_75t_L \g1$_DFF_P_  (.CLK(clk_core), .D(d0), .SE(se), .SI(p0_inverted), .QN(p1));
  BUFx2_ASAP7_75t_L scan_output_1 (.A(p1), .Y(scan_out[1]));

  XOR2x2_ASAP7_75t_L u_d0 (.A(data_in), .B(q2), .Y(d0));
  NAND2x1_ASAP7_75t_L u_d2 (.A(q1), .B(p1), .Y(d2));
  AND2x2_ASAP7_75t_L u_out (.A(q2), .B(p0), .Y(data_out));
  TAPCELL_ASAP7_75t_L tap_0 ();
endmodule

module case_top (clk_core, clk_mgmt, rst_core_n, rst_mgmt_n, pwr_clamp, scan_en, scan_mode, data_in, data_out,
                 scan_in, scan_out);
  input clk_core;
  input clk_mgmt;
  input rst_core_n;
  input rst_mgmt_n;
  input pwr_clamp;
  input scan_en;
  input scan_mode;
  input data_in;
  output data_out;
  input [5:0] scan_in;
  output [5:0] scan_out;

  wire clock_on;
  wire tile_clock_0;
  wire tile_clock_1;
  wire clamp_off;
  wire clamp_n;
  wire tile_rst_n;
  wire \raw_scan_out[0] ;
  wire \raw_scan_out[1] ;
  wire [1:0] raw_scan_out_1;
  wire safe_0;
  wire safe_1;
  wire data_0;
  wire data_1;
  wire in_4;
  wire in_5;
  wire t0;
  wire t1;
  wire t1_inverted;
  wire t2;
  wire s0;
  wire s1;
  wire m0;
  wire reset_mgmt;

  // tile clocks and overrides
  ICGx1_ASAP7_75t_L \u_tile_gate_0.u_icg  (.CLK(clk_core), .ENA(clock_on), .SE(scan_mode), .GCLK(tile_clock_0));
  ICGx1_ASAP7_75t_L \u_tile_gate_1.u_icg  (.CLK(clk_core), .ENA(clock_on), .SE(scan_mode), .GCLK(tile_clock_1));
  INVx1_ASAP7_75t_L u_clamp_off (.A(pwr_clamp), .Y(clamp_off));
  OR2x2_ASAP7_75t_L u_clamp_n (.A(clamp_off), .B(scan_mode), .Y(clamp_n));
  OR2x2_ASAP7_75t_L u_tile_reset (.A(rst_core_n), .B(scan_mode), .Y(tile_rst_n));

  // tiles
  case_tile u_tile_0 (.clk_core(tile_clock_0), .rst_n(tile_rst_n), .scan_en(scan_en), .data_in(data_in),
                      .data_out(data_0), .scan_in(scan_in[1:0]), .scan_out({\raw_scan_out[1] , \raw_scan_out[0] }));
  case_tile u_tile_1 (.clk_core(tile_clock_1), .rst_n(tile_rst_n), .scan_en(scan_en), .data_in(data_in),
                      .data_out(data_1), .scan_in({scan_in[3], scan_in[2]}), .scan_out(raw_scan_out_1));

  // clamps
  AND2x2_ASAP7_75t_L \u_clamp_0.bit_0  (.A(\raw_scan_out[0] ), .B(clamp_n), .Y(safe_0));
  AND2x2_ASAP7_75t_L \u_clamp_0.bit_1  (.A(\raw_scan_out[1] ), .B(clamp_n), .Y(safe_1));
  AND2x2_ASAP7_75t_L \u_clamp_1.bit_0  (.A(raw_scan_out_1[0]), .B(clamp_n), .Y(scan_out[2]));
  AND2x2_ASAP7_75t_L \u_clamp_1.bit_1  (.A(raw_scan_out_1[1]), .B(clamp_n), .Y(scan_out[3]));
  BUFx2_ASAP7_75t_L output_0 (.A(safe_0), .Y(scan_out[0]));
  BUFx2_ASAP7_75t_L output_1 (.A(safe_1), .Y(scan_out[1]));

  // top chain on clk_core
  BUFx2_ASAP7_75t_L input_4 (.A(scan_in[4]), .Y(in_4));
  SDFHx1_ASAP7_75t_L \clock_on$_DFF_P_  (.CLK(clk_core), .D(data_0), .SE(scan_en), .SI(in_4), .QN(t0));
  SDFHx1_ASAP7_75t_L \t1$_DFF_P_  (.CLK(clk_core), .D(data_1), .SE(scan_en), .SI(t0), .QN(t1));
  XOR2x2_ASAP7_75t_L u_scan_invert (.A(t1), .B(scan_mode), .Y(t1_inverted));
  SDFHx1_ASAP7_75t_L \t2$_DFF_P_  (.CLK(clk_core), .D(t0), .SE(scan_en), .SI(t1_inverted), .QN(t2));
  BUFx2_ASAP7_75t_L output_4 (.A(t2), .Y(scan_out[4]));
  INVx1_ASAP7_75t_L u_clock_on (.A(t0), .Y(clock_on));
  AND2x2_ASAP7_75t_L u_data (.A(t2), .B(s1), .Y(data_out));

  // top chain on clk_mgmt
  INVx1_ASAP7_75t_L u_reset_mgmt (.A(rst_mgmt_n), .Y(reset_mgmt));
  BUFx2_ASAP7_75t_L input_5 (.A(scan_in[5]), .Y(in_5));
  SDFHx1_ASAP7_75t_L \u_mgmt_sync.stage_0$_DFF_P_  (.CLK(clk_mgmt), .D(data_in), .SE(scan_en), .SI(in_5), .QN(s0));
  SDFHx1_ASAP7_75t_L \u_mgmt_sync.stage_1$_DFF_P_  (.CLK(clk_mgmt), .D(s0), .SE(scan_en), .SI(s0), .QN(s1));
  SDFHx1_ASAP7_75t_L \mgmt_state$_DFF_P_  (.CLK(clk_mgmt), .D(reset_mgmt), .SE(scan_en), .SI(s1), .QN(m0));
  BUFx2_ASAP7_75t_L output_5 (.A(m0), .Y(scan_out[5]));
endmodule
