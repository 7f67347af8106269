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

  // {a > b, a == b} of the low 39 bits, reduced as a tree of prefix pairs
  function automatic logic [1:0] magnitude(input logic [38:0] a, input logic [38:0] b);
    logic [63:0] greater;
    logic [63:0] equal;
    greater = {25'd0, a & ~b};
    equal = {{25{1'b1}}, ~(a ^ b)};
    for (int width = 32; width >= 1; width = width / 2) begin
      for (int k = 0; k < width; k++) begin
        greater[k] = greater[2 * k + 1] | (equal[2 * k + 1] & greater[2 * k]);
        equal[k] = equal[2 * k + 1] & equal[2 * k];
      end
    end
    magnitude = {greater[0], equal[0]};
  endfunction

  // a is not younger than b, modulo 2^40
  function automatic logic not_younger(input logic [39:0] a, input logic [39:0] b);
    logic [1:0] order;
    order = magnitude(a[38:0], b[38:0]);
    not_younger = (a[39] ^ b[39]) ? (order[1] | order[0]) : !order[1];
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
      if (i < j) begin : gen_lower
        assign ahead[i][j] = not_younger(head_time[i], head_time[j]);
        assign before_next[i][j] = not_younger(head_time[i], next_time[j]);
      end else if (i > j) begin : gen_upper
        assign ahead[i][j] = !ahead[j][i];
        assign before_next[i][j] = !not_younger(next_time[j], head_time[i]);
      end else begin : gen_diagonal
        assign ahead[i][j] = 1'b0;
        assign before_next[i][j] = 1'b0;
      end
    end
  end

  // rank
  // The second record is the head that would be oldest once one head is taken away,
  // found for every such head in parallel. If head j beats head i and i beats every
  // head but j, then j is the oldest, so the first record's own rank is not waited for.
  logic [7:0] first_select;
  logic [7:0] second_select;
  logic       first_go;

  for (genvar i = 0; i < 8; i++) begin : gen_rank
    logic [7:0] beaten;
    logic [7:0] behind_only;

    for (genvar j = 0; j < 8; j++) begin : gen_beaten
      assign beaten[j] = head_valid[j] & ahead[j][i];
    end

    for (genvar j = 0; j < 8; j++) begin : gen_pair
      if (j == i) begin : gen_self
        assign behind_only[j] = 1'b0;
      end else begin : gen_other
        logic [7:0] others;

        assign others = beaten & ~(8'd1 << j);
        assign behind_only[j] = beaten[j] & head_ready[j] & !(|others) & (!next_valid[j] | before_next[i][j]);
      end
    end

    assign first_select[i] = head_valid[i] & head_ready[i] & !(|beaten);
    assign second_select[i] = head_valid[i] & head_ready[i] & first_go & (|behind_only);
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
      second_time_next = second_time_next | ({40{second_select[p]}} & head_time[p]);
      second_bitmap_next = second_bitmap_next | ({EV_BITS{second_select[p]}} & head_bitmap[p]);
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
    second_port <= encode(second_select);
    second_time <= second_time_next;
    second_bitmap <= second_bitmap_next;
  end

endmodule
