// In-frame flag of one MAC stream, kept on VDD beside the port buffers
module mac_frame_flag (
  input  logic clk,
  input  logic reset,
  input  logic beat_valid,
  input  logic beat_last,
  output logic in_frame
);

  // Beats win over reset, so the flag keeps following the stream while the core is in
  // reset and is right when the tile leaves its own reset.
  always_ff @(posedge clk) begin
    if (beat_valid)
      in_frame <= !beat_last;
    else if (reset)
      in_frame <= 1'b0;
  end

endmodule
