// Merges the heads of the eight event buffers in timestamp order, up to two records a
// cycle. Every cycle we compare all 28 pairs of heads and every head with the other
// ports' next-heads, modulo 2^40 and with equal stamps going to the lower port. The
// oldest head leaves once it has waited HOLD cycles, and the next oldest leaves with it
// if it has waited too and is older than the record behind the first. Both winners are
// registered, the first ahead of the second. This is the loop that sets the top's
// clock: heads, compare, rank, pop and the buffer shift, so each part is kept flat.
module event_merge
  import trig_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,

  input  logic [7:0]              head_valid,
  input  logic [7:0]              head_ready,
  input  logic [7:0][39:0]        head_time,
  input  logic [7:0][EV_BITS-1:0] head_bitmap,
  input  logic [7:0]              next_valid,
  input  logic [7:0][39:0]        next_time,
  output logic [7:0]              pop,

  output logic                    first_valid,
  output logic [2:0]              first_port,
  output logic [39:0]             first_time,
  output logic [EV_BITS-1:0]      first_bitmap,
  output logic                    second_valid,
  output logic [2:0]              second_port,
  output logic [39:0]             second_time,
  output logic [EV_BITS-1:0]      second_bitmap
);

  // lowest bit under node n of a heap with leaves 64 to 127
  function automatic int first_bit(input int n);
    int node;
    node = n;
    while (node < 64)
      node = 2 * node;
    first_bit = node - 64;
  endfunction

  function automatic logic [2:0] encode(input logic [7:0] one_hot);
    encode = {|(one_hot & 8'hF0), |(one_hot & 8'hCC), |(one_hot & 8'hAA)};
  endfunction

  // pairwise order
  // ahead[i][j]: head i leaves before head j. before_next[i][j]: head i leaves before
  // the record behind head j. Each pair of heads is compared in one direction only and
  // the other is its inverse, so the order stays strict even for stamps exactly 2^39
  // apart.
  logic [7:0][7:0] ahead;
  logic [7:0][7:0] before_next;

  for (genvar i = 0; i < 8; i++) begin : gen_row
    for (genvar j = 0; j < 8; j++) begin : gen_column
      if (i == j) begin : gen_diagonal
        assign ahead[i][j] = 1'b0;
        assign before_next[i][j] = 1'b0;
      end else begin : gen_pair
        // compare 0: head against head, compare 1: head against next-head
        logic [1:0] in_order;

        if (i > j) begin : gen_unused
          assign in_order[0] = 1'b0;
        end

        for (genvar t = 0; t < 2; t++) begin : gen_compare
          if (t == 1 || i < j) begin : gen_tree
            logic [39:0] a;
            logic [39:0] b;

            if (t == 0) begin : gen_heads
              assign a = head_time[i];
              assign b = head_time[j];
            end else if (i < j) begin : gen_next_lower
              assign a = head_time[i];
              assign b = next_time[j];
            end else begin : gen_next_upper
              assign a = next_time[j];
              assign b = head_time[i];
            end

            // {a > b, a == b} of the low 39 bits as a tree of (greater, equal) pairs,
            // heap-numbered with bit k at leaf 64 + k. The 8-bit groups (nodes 8 to
            // 12) and the root are kept, because synthesis otherwise folds the tree
            // into a chain of 39 gates.
            logic [127:1] greater;
            logic [127:1] equal;

            for (genvar k = 0; k < 64; k++) begin : gen_leaf
              if (k < 39) begin : gen_bit
                assign greater[64 + k] = a[k] & ~b[k];
                assign equal[64 + k] = ~(a[k] ^ b[k]);
              end else begin : gen_pad
                assign greater[64 + k] = 1'b0;
                assign equal[64 + k] = 1'b1;
              end
            end

            for (genvar n = 1; n < 64; n++) begin : gen_node
              if (first_bit(2 * n + 1) < 39) begin : gen_join
                (* keep = (n == 1 || (n >= 8 && n < 16)) *) logic node_greater;
                (* keep = (n == 1 || (n >= 8 && n < 16)) *) logic node_equal;

                assign node_greater = greater[2 * n + 1] | (equal[2 * n + 1] & greater[2 * n]);
                assign node_equal = equal[2 * n + 1] & equal[2 * n];
                assign greater[n] = node_greater;
                assign equal[n] = node_equal;
              end else begin : gen_lower
                assign greater[n] = greater[2 * n];
                assign equal[n] = equal[2 * n];
              end
            end

            // a is not younger than b, modulo 2^40
            assign in_order[t] = (a[39] ^ b[39]) ? (greater[1] | equal[1]) : !greater[1];
          end
        end

        if (i < j) begin : gen_lower
          assign ahead[i][j] = in_order[0];
          assign before_next[i][j] = in_order[1];
        end else begin : gen_upper
          assign ahead[i][j] = !ahead[j][i];
          assign before_next[i][j] = !in_order[1];
        end
      end
    end
  end

  // rank
  // The second record is the head that would be oldest once one head is taken away.
  // It is beaten by exactly one valid head, and that head is ready and has no
  // next-head older than it. This is found for every head in parallel, and the first
  // record's own rank only gates the pop, since the winner registers are read only
  // behind their valid bits.
  logic [7:0] first_select;
  logic [7:0] second_pick;
  logic [7:0] second_select;
  logic       first_go;

  for (genvar i = 0; i < 8; i++) begin : gen_rank
    logic [7:0] beaten;
    logic [7:0] behind;
    logic       crowded;

    for (genvar j = 0; j < 8; j++) begin : gen_beaten
      assign beaten[j] = head_valid[j] & ahead[j][i];
      assign behind[j] = beaten[j] & head_ready[j] & (!next_valid[j] | before_next[i][j]);
    end

    // two or more heads beat this one
    always_comb begin
      crowded = 1'b0;
      for (int j = 0; j < 8; j++)
        for (int k = 0; k < 8; k++)
          if (k > j)
            crowded = crowded | (beaten[j] & beaten[k]);
    end

    assign first_select[i] = head_valid[i] & head_ready[i] & !(|beaten);
    assign second_pick[i] = head_valid[i] & head_ready[i] & !crowded & (|behind);
    assign second_select[i] = second_pick[i] & first_go;
  end

  assign first_go = |first_select;

  assign pop = first_select | second_select;

  // winners
  logic [39:0]        first_time_next;
  logic [EV_BITS-1:0] first_bitmap_next;
  logic [39:0]        second_time_next;
  logic [EV_BITS-1:0] second_bitmap_next;

  always_comb begin
    first_time_next = '0;
    first_bitmap_next = '0;
    second_time_next = '0;
    second_bitmap_next = '0;
    for (int p = 0; p < 8; p++) begin
      first_time_next = first_time_next | ({40{first_select[p]}} & head_time[p]);
      first_bitmap_next = first_bitmap_next | ({EV_BITS{first_select[p]}} & head_bitmap[p]);
      second_time_next = second_time_next | ({40{second_pick[p]}} & head_time[p]);
      second_bitmap_next = second_bitmap_next | ({EV_BITS{second_pick[p]}} & head_bitmap[p]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      first_valid <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      first_valid <= |first_select;
      second_valid <= |second_select;
    end
    first_port <= encode(first_select);
    first_time <= first_time_next;
    first_bitmap <= first_bitmap_next;
    second_port <= encode(second_pick);
    second_time <= second_time_next;
    second_bitmap <= second_bitmap_next;
  end

endmodule
