// Small stand-in for the tile in the flat timing cases
module port_tile (clk_core, mac_tvalid, mac_tdata, ev_valid);
  input clk_core;
  input mac_tvalid;
  input [1:0] mac_tdata;
  output ev_valid;

  wire valid_n;
  wire data0_n;
  wire data1_n;
  wire data_hit;
  wire event_d;
  wire event_n;

  DFFHQNx1_ASAP7_75t_L valid_reg (.CLK(clk_core), .D(mac_tvalid), .QN(valid_n));
  DFFHQNx1_ASAP7_75t_L \data_reg[0] (.CLK(clk_core), .D(mac_tdata[0]), .QN(data0_n));
  DFFHQNx1_ASAP7_75t_L \data_reg[1] (.CLK(clk_core), .D(mac_tdata[1]), .QN(data1_n));
  AND2x2_ASAP7_75t_L data_and (.A(data0_n), .B(data1_n), .Y(data_hit));
  AND2x2_ASAP7_75t_L event_and (.A(data_hit), .B(valid_n), .Y(event_d));
  DFFHQNx1_ASAP7_75t_L event_reg (.CLK(clk_core), .D(event_d), .QN(event_n));
  INVx1_ASAP7_75t_L event_inv (.A(event_n), .Y(ev_valid));
  TAPCELL_ASAP7_75t_L tap_0 ();
endmodule
