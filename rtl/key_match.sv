// Masked compares of the flow key against the key conditions
module key_match
  import trig_pkg::*;
(
  input  logic                                 clk,
  input  logic [103:0]                         flow_key,
  input  logic                                 frame_ipv4,
  input  logic [KEY_CONDITIONS-1:0][103:0]     condition_value,
  input  logic [KEY_CONDITIONS-1:0][103:0]     condition_mask,
  input  logic [KEY_CONDITIONS-1:0]            condition_enable,
  input  logic [KEY_CONDITIONS-1:0]            condition_require_ipv4,
  output logic [KEY_CONDITIONS-1:0]            condition_hit
);

  logic [KEY_CONDITIONS-1:0] key_equal;

  for (genvar c = 0; c < KEY_CONDITIONS; c++) begin : g_condition
    assign key_equal[c] = ~|((flow_key ^ condition_value[c]) & condition_mask[c]);
  end

  always_ff @(posedge clk)
    condition_hit <= condition_enable & (~condition_require_ipv4 | {KEY_CONDITIONS{frame_ipv4}}) & key_equal;

endmodule
