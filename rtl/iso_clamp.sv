// Isolation clamps on tile outputs, built from kit AND gates so that synthesis keeps
// them as ordinary gates on VDD
module iso_clamp #(
  parameter int WIDTH = 1
) (
  input  logic             clamp_n,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  for (genvar i = 0; i < WIDTH; i++) begin : gen_bit
    AND2x2_ASAP7_75t_L u_and (
      .A(data_in[i]),
      .B(clamp_n),
      .Y(data_out[i])
    );
  end

endmodule
