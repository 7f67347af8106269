// OR stage of a read-back chain, built from kit gates so that synthesis keeps the chain
module read_merge #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] upstream,
  input  logic [WIDTH-1:0] local_data,
  output logic [WIDTH-1:0] merged
);

  for (genvar i = 0; i < WIDTH; i++) begin : gen_bit
    OR2x2_ASAP7_75t_L u_or (
      .A(upstream[i]),
      .B(local_data[i]),
      .Y(merged[i])
    );
  end

endmodule
