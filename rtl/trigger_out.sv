// Trigger registers at the output pins
module trigger_out (
  input  logic        clk,
  input  logic        reset,
  input  logic        valid_next,
  input  logic [7:0]  vector_next,
  input  logic [39:0] time_next,
  output logic        trig_valid,
  output logic [7:0]  trig_vector,
  output logic [39:0] trig_timestamp
);

  always_ff @(posedge clk) begin
    if (reset) begin
      trig_valid <= 1'b0;
      trig_vector <= '0;
      trig_timestamp <= '0;
    end else begin
      trig_valid <= valid_next;
      trig_vector <= vector_next;
      trig_timestamp <= {40{valid_next}} & time_next;
    end
  end

endmodule
