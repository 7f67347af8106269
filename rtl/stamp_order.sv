// Timestamp order modulo 2^40: a is not younger than b
module stamp_order (
  input  logic [39:0] a,
  input  logic [39:0] b,
  output logic        a_first
);

  // carry of a[38:0] + ~b[38:0] as a tree of (generate, propagate) pairs
  // Level 2 (the 4-bit groups) carries keep, since synthesis otherwise folds the
  // tree into a chain of 39 gates.
  logic [6:0][38:0] carry_generate;
  logic [6:0][38:0] carry_propagate;

  assign carry_generate[0] = a[38:0] & ~b[38:0];
  assign carry_propagate[0] = a[38:0] | ~b[38:0];

  for (genvar level = 0; level < 6; level++) begin : gen_level
    localparam int SPAN = 1 << level;

    for (genvar i = 0; i < 39; i++) begin : gen_bit
      localparam int LOWER = ((i >> level) << level) - 1;

      if ((i == 38 || i % (2 * SPAN) == 2 * SPAN - 1) && i % (2 * SPAN) >= SPAN) begin : gen_node
        (* keep = (level == 2) *) logic node_generate;
        (* keep = (level == 2) *) logic node_propagate;

        assign node_generate = carry_generate[level][i] | (carry_propagate[level][i] & carry_generate[level][LOWER]);
        assign node_propagate = carry_propagate[level][i] & carry_propagate[level][LOWER];
        assign carry_generate[level + 1][i] = node_generate;
        assign carry_propagate[level + 1][i] = node_propagate;
      end else begin : gen_pass
        assign carry_generate[level + 1][i] = carry_generate[level][i];
        assign carry_propagate[level + 1][i] = carry_propagate[level][i];
      end
    end
  end

  // The root's generate is a[38:0] > b[38:0], and with the propagate it is
  // a[38:0] >= b[38:0]. Either gives bit 39 of a - b, or a equal to b.
  logic greater;
  logic not_less;

  assign greater = carry_generate[6][38];
  assign not_less = carry_generate[6][38] | carry_propagate[6][38];
  assign a_first = (a[39] ^ b[39]) ? not_less : !greater;

endmodule
