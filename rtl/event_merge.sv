// Merges the heads of the eight event buffers in timestamp order, up to two records a
// cycle. The order of every pair of heads is held in registers. It is compared a cycle
// ahead on each record that the pops can bring to a port's head, and this cycle's pops
// pick the right result, so the rank of the first record starts from registers. Heads
// are still compared with the other ports' next-heads within the cycle, for the second
// record, which leaves only if it is the oldest of the rest, is ready, and is older than
// the record behind the first.
module event_merge
  import trig_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset,

  input  logic [7:0]                 head_valid,
  input  logic [7:0]                 head_ready,
  input  logic [7:0][39:0]           head_time,
  input  logic [7:0][EV_BITS-1:0]    head_bitmap,
  input  logic [7:0]                 next_valid,
  input  logic [7:0][39:0]           next_time,
  input  logic [7:0][1:0][39:0]      candidate_time,
  output logic [7:0]                 pop,

  output logic                       first_valid,
  output logic [2:0]                 first_port,
  output logic [39:0]                first_time,
  output logic [EV_BITS-1:0]         first_bitmap,
  output logic                       second_valid,
  output logic [2:0]                 second_port,
  output logic [39:0]                second_time,
  output logic [EV_BITS-1:0]         second_bitmap
);

  function automatic logic [2:0] encode(input logic [7:0] one_hot);
    encode = {|(one_hot & 8'hF0), |(one_hot & 8'hCC), |(one_hot & 8'hAA)};
  endfunction

  // pairwise order
  // ahead[i][j]: head i leaves before head j, held in registers. before_next[i][j]:
  // head i leaves before the record behind head j, compared in this cycle. Only the
  // lower port's side of a pair is compared and the other side is its inverse, so
  // equal stamps go to the lower port and the order stays strict even for stamps
  // exactly 2^39 apart. Order bits of an empty place are don't-cares, because the rank
  // reads them only behind head_valid and next_valid.
  logic [7:0][7:0] ahead;
  logic [7:0][7:0] before_next;

  for (genvar i = 0; i < 8; i++) begin : gen_row
    for (genvar j = 0; j < 8; j++) begin : gen_column
      if (i == j) begin : gen_diagonal
        assign ahead[i][j] = 1'b0;
        assign before_next[i][j] = 1'b0;
      end else if (i > j) begin : gen_upper
        logic next_first;

        stamp_order u_next_order (
          .a       (next_time[j]),
          .b       (head_time[i]),
          .a_first (next_first)
        );

        assign ahead[i][j] = !ahead[j][i];
        assign before_next[i][j] = !next_first;
      end else begin : gen_pair
        stamp_order u_next_order (
          .a       (head_time[i]),
          .b       (next_time[j]),
          .a_first (before_next[i][j])
        );

        // Candidate k of a port is the record in its slot k after this cycle's load,
        // before the pop, so its next head is candidate pop. in_order[k][m]:
        // candidate k of port i is not younger than candidate m of port j.
        logic [1:0][1:0] in_order;

        for (genvar k = 0; k < 2; k++) begin : gen_lower_place
          for (genvar m = 0; m < 2; m++) begin : gen_upper_place
            stamp_order u_order (
              .a       (candidate_time[i][k]),
              .b       (candidate_time[j][m]),
              .a_first (in_order[k][m])
            );
          end
        end

        logic head_order;

        always_ff @(posedge clk)
          head_order <= in_order[pop[i]][pop[j]];

        assign ahead[i][j] = head_order;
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
