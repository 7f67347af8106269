// Reset synchronizer: the raw reset is sampled by two flops, so assertion and release
// are both seen two edges after the input changes
module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic stage;

  always_ff @(posedge clk) begin
    stage <= rst_in_n;
    rst_out_n <= stage;
  end

endmodule
