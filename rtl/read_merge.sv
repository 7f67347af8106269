// OR stage of a read-back chain that joins two local words, built from kit gates so that
// synthesis keeps the chain
module read_merge #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0]      upstream,
  input  logic [1:0][WIDTH-1:0] local_data,
  output logic [WIDTH-1:0]      merged
);

  // The chain enters on A, the fastest input of the kit gate.
  for (genvar i = 0; i < WIDTH; i++) begin : gen_bit
    OR3x2_ASAP7_75t_L u_or (
      .A(upstream[i]),
      .B(local_data[0][i]),
      .C(local_data[1][i]),
      .Y(merged[i])
    );
  end

endmodule
