// Small stand-in for the top in the flat timing cases, with two tiles
module amphibole_trig (clk_core, mac0_tvalid, mac0_tdata, mac1_tvalid, mac1_tdata, trig_valid);
  input clk_core;
  input mac0_tvalid;
  input [1:0] mac0_tdata;
  input mac1_tvalid;
  input [1:0] mac1_tdata;
  output trig_valid;

  wire event0;
  wire event1;
  wire flag0_n;
  wire flag1_n;
  wire hit;
  wire flags;
  wire trig_d;
  wire trig_n;

  DFFHQNx1_ASAP7_75t_L \u_frame_0.in_frame_reg (.CLK(clk_core), .D(mac0_tvalid), .QN(flag0_n));
  DFFHQNx1_ASAP7_75t_L \u_frame_1.in_frame_reg (.CLK(clk_core), .D(mac1_tvalid), .QN(flag1_n));
  port_tile u_tile_0 (.clk_core(clk_core), .mac_tvalid(mac0_tvalid), .mac_tdata(mac0_tdata), .ev_valid(event0));
  port_tile u_tile_1 (.clk_core(clk_core), .mac_tvalid(mac1_tvalid), .mac_tdata(mac1_tdata), .ev_valid(event1));
  AND2x2_ASAP7_75t_L hit_and (.A(event0), .B(event1), .Y(hit));
  AND2x2_ASAP7_75t_L flag_and (.A(flag0_n), .B(flag1_n), .Y(flags));
  AND2x2_ASAP7_75t_L trig_and (.A(hit), .B(flags), .Y(trig_d));
  DFFHQNx1_ASAP7_75t_L trig_reg (.CLK(clk_core), .D(trig_d), .QN(trig_n));
  INVx1_ASAP7_75t_L trig_inv (.A(trig_n), .Y(trig_valid));
  TAPCELL_ASAP7_75t_L tap_0 ();
endmodule
