// Condition counters. Every frame end increments the counter of each condition that hit,
// saturating, and sets the bitmap bit when the count after the increment reaches the
// threshold. That is checked on the count before the increment, against the threshold minus
// one that the register file keeps. The read-modify-write takes one cycle, so frame ends in
// consecutive cycles each see the count left by the one before. A register write in the same
// cycle as an increment wins.
module cond_counters
  import trig_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_enable,
  input  logic                        frame_end,
  input  logic [KEY_CONDITIONS-1:0]   condition_hit,
  input  logic [PATTERNS-1:0]         pattern_hit,
  input  logic                        sequence_gap,
  input  logic                        retransmission,
  input  logic [EV_BITS-1:0][15:0]    reach_count,
  input  logic [EV_BITS-1:0]          reach_always,
  input  logic [EV_BITS-1:0]          count_write,
  input  logic [31:0]                 count_write_data,
  output logic [EV_BITS-1:0][31:0]    count,
  output logic                        frame_done,
  output logic [EV_BITS-1:0]          frame_bitmap
);

  // align the hits with the tracker flags
  logic                                   frame_end_lookup;
  logic                                   frame_end_compare;
  logic [KEY_CONDITIONS+PATTERNS-1:0]     early_hit;
  logic [EV_BITS-1:0]                     condition;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_end_lookup <= 1'b0;
      frame_end_compare <= 1'b0;
      frame_done <= 1'b0;
    end else begin
      frame_end_lookup <= frame_end;
      frame_end_compare <= frame_end_lookup;
      frame_done <= frame_end_compare;
    end
  end

  always_ff @(posedge clk)
    early_hit <= {pattern_hit, condition_hit};

  assign condition = {retransmission, sequence_gap, early_hit};

  // counters
  logic [EV_BITS-1:0] increment;
  logic [EV_BITS-1:0] reached;

  assign increment = {EV_BITS{frame_end_compare}} & condition;

  for (genvar i = 0; i < EV_BITS; i++) begin : g_counter
    logic        counter_clk;
    logic [31:0] count_q;
    logic [31:0] count_after;

    assign count_after = (count_q == '1) ? count_q : count_q + 32'd1;
    assign reached[i] = reach_always[i] | (|count_q[31:16]) | (count_q[15:0] >= reach_count[i]);

    clock_gate u_counter_gate (
      .clk        (clk),
      .enable     (increment[i] | count_write[i] | ~rst_n),
      .test_enable(test_enable),
      .gated_clk  (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (!rst_n)
        count_q <= '0;
      else if (count_write[i])
        count_q <= count_write_data;
      else
        count_q <= count_after;
    end

    assign count[i] = count_q;
  end

  always_ff @(posedge clk)
    frame_bitmap <= increment & reached;

endmodule
