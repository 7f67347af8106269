// Small netlist of kit cells and one block for the flow check cases
module tiny (clk, a, y);
  input clk;
  input a;
  output y;
  wire d;
  wire q;

  INVx1_ASAP7_75t_L u_inv (.A(a), .Y(d));
  DFFHQNx1_ASAP7_75t_L u_flop (.CLK(clk), .D(d), .QN(q));
  BUFx2_ASAP7_75t_L u_buf (.A(q), .Y(y));
  test_block u_block_0 (.A(q));
  test_block u_block_1 (.A(q));
endmodule
