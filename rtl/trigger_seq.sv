// Eight-step sequencer behind the merger, in three stages. The delta stage subtracts
// the stamps of each merged pair from each other and from the pair one cycle ahead.
// The check stage reads the step registers and turns those distances, and the distance
// of each event from the current match, into window results for every step and match
// that the loop can leave behind. The loop then only selects, by step number and by
// how it set the match one cycle before, so no adder or wide compare sits in it.
module trigger_seq
  import trig_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,

  input  logic                    first_valid,
  input  logic [2:0]              first_port,
  input  logic [39:0]             first_time,
  input  logic [EV_BITS-1:0]      first_bitmap,
  input  logic                    second_valid,
  input  logic [2:0]              second_port,
  input  logic [39:0]             second_time,
  input  logic [EV_BITS-1:0]      second_bitmap,

  input  logic                    seq_enable,
  input  logic [31:0]             seq_timeout,
  input  logic [7:0][EV_BITS-1:0] step_cond,
  input  logic [7:0][7:0]         step_port,
  input  logic [7:0]              step_enable,
  input  logic [7:0][31:0]        step_window,

  output logic                    trig_valid_next,
  output logic [7:0]              trig_vector_next,
  output logic [39:0]             trig_time_next
);

  function automatic logic [7:0] rotate(input logic [7:0] one_hot, input int steps);
    rotate = (one_hot << steps) | (one_hot >> (8 - steps));
  endfunction

  // lowest bit under node n of a heap with leaves 64 to 127
  function automatic int first_bit(input int n);
    int node;
    node = n;
    while (node < 64)
      node = 2 * node;
    first_bit = node - 64;
  endfunction

  function automatic logic [31:0] pick(input logic [7:0] one_hot, input logic [7:0][31:0] words);
    pick = '0;
    for (int s = 0; s < 8; s++)
      pick = pick | ({32{one_hot[s]}} & words[s]);
  endfunction

  // Arithmetic is written out as prefix trees, and some of their nodes are kept
  // (every other adder level, the 4-bit groups of each compare). Synthesis
  // otherwise folds each tree back into a carry chain of up to 40 cells, which no
  // stage of this clock can hold.

  // delta stage registers
  logic                    delta_a_valid;
  logic                    delta_b_valid;
  logic [2:0]              delta_a_port;
  logic [2:0]              delta_b_port;
  logic [39:0]             delta_a_time;
  logic [39:0]             delta_b_time;
  logic [EV_BITS-1:0]      delta_a_bitmap;
  logic [EV_BITS-1:0]      delta_b_bitmap;
  logic [4:0][31:0]        delta_low;
  logic [4:0]              delta_high_zero;
  logic [4:0]              delta_sign;

  // state
  logic [7:0]  step;
  logic [6:0]  entry;
  logic [39:0] match_time;
  logic [32:0] quiet;
  logic        quiet_due;

  // differences
  // 0: B - A of the pair entering, 1 to 4: its A and B less the A and B of the pair
  // one cycle ahead, 5 and 6: A and B of the pair in the check stage less the match
  logic [6:0][39:0] minuend;
  logic [6:0][39:0] subtrahend;
  logic [6:0][39:0] difference;

  assign minuend[0] = second_time;
  assign subtrahend[0] = first_time;
  assign minuend[1] = first_time;
  assign subtrahend[1] = delta_a_time;
  assign minuend[2] = first_time;
  assign subtrahend[2] = delta_b_time;
  assign minuend[3] = second_time;
  assign subtrahend[3] = delta_a_time;
  assign minuend[4] = second_time;
  assign subtrahend[4] = delta_b_time;
  assign minuend[5] = delta_a_time;
  assign subtrahend[5] = match_time;
  assign minuend[6] = delta_b_time;
  assign subtrahend[6] = match_time;

  for (genvar d = 0; d < 7; d++) begin : gen_difference
    logic [39:0]      propagate;
    logic [6:0][39:0] group_generate;
    logic [6:0][39:0] group_propagate;

    // minuend + ~subtrahend + 1, the carry in folded into bit 0
    assign propagate = ~(minuend[d] ^ subtrahend[d]);
    assign group_generate[0] = (minuend[d] & ~subtrahend[d]) | {39'd0, propagate[0]};
    assign group_propagate[0] = propagate;

    // Sklansky levels
    for (genvar level = 0; level < 6; level++) begin : gen_level
      for (genvar i = 0; i < 40; i++) begin : gen_bit
        localparam int LOWER = ((i >> level) << level) - 1;

        if (((i >> level) & 1) == 1) begin : gen_node
          (* keep = (level % 2 == 1) *) logic node_generate;

          assign node_generate = group_generate[level][i]
                               | (group_propagate[level][i] & group_generate[level][LOWER]);
          assign group_generate[level + 1][i] = node_generate;

          // a group that reaches bit 0 needs no propagate
          if ((i >> (level + 1)) != 0) begin : gen_open
            (* keep = (level % 2 == 1) *) logic node_propagate;

            assign node_propagate = group_propagate[level][i] & group_propagate[level][LOWER];
            assign group_propagate[level + 1][i] = node_propagate;
          end else begin : gen_closed
            assign group_propagate[level + 1][i] = 1'b0;
          end
        end else begin : gen_pass
          assign group_generate[level + 1][i] = group_generate[level][i];
          assign group_propagate[level + 1][i] = group_propagate[level][i];
        end
      end
    end

    assign difference[d] = propagate ^ {group_generate[6][38:0], 1'b1};
  end

  // delta stage
  logic [4:0][31:0] distance_low;
  logic [4:0]       distance_high_zero;
  logic [4:0]       distance_sign;

  for (genvar d = 0; d < 5; d++) begin : gen_distance
    assign distance_low[d] = difference[d][31:0];
    assign distance_high_zero[d] = difference[d][39:32] == 8'd0;
    assign distance_sign[d] = difference[d][39];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      delta_a_valid <= 1'b0;
      delta_b_valid <= 1'b0;
    end else begin
      delta_a_valid <= first_valid;
      delta_b_valid <= second_valid;
    end
    delta_a_port <= first_port;
    delta_b_port <= second_port;
    delta_a_time <= first_time;
    delta_b_time <= second_time;
    delta_a_bitmap <= first_bitmap;
    delta_b_bitmap <= second_bitmap;
    delta_low <= distance_low;
    delta_high_zero <= distance_high_zero;
    delta_sign <= distance_sign;
  end

  // windows of the steps that the coming cycle can be at
  logic [31:0] window_here;
  logic [31:0] window_next1;
  logic [31:0] window_next2;

  assign window_here = pick(step, step_window);
  assign window_next1 = pick(rotate(step, 1), step_window);
  assign window_next2 = pick(rotate(step, 2), step_window);

  // window compares
  // For event e (0 for A, 1 for B), compare 7e + m checks the match that entry bit m
  // stands for: 0 the current match at the current step, 1 and 2 the A one cycle ahead
  // at the next step and at step 1, 3 to 6 the B one cycle ahead at the next step, the
  // step after, step 1 and step 2. Compares 14 to 21 check B - A against each step.
  logic [21:0][31:0] compare_value;
  logic [21:0][31:0] compare_window;
  logic [21:0]       compare_high_zero;
  logic [21:0]       compare_sign;
  logic [21:0]       compare_within;

  for (genvar e = 0; e < 2; e++) begin : gen_event
    localparam int FROM_A = 1 + 2 * e;
    localparam int FROM_B = 2 + 2 * e;

    assign compare_value[7 * e] = difference[5 + e][31:0];
    assign compare_high_zero[7 * e] = difference[5 + e][39:32] == 8'd0;
    assign compare_sign[7 * e] = difference[5 + e][39];
    assign compare_window[7 * e] = window_here;

    for (genvar m = 1; m < 7; m++) begin : gen_entry
      localparam int SOURCE = (m < 3) ? FROM_A : FROM_B;

      assign compare_value[7 * e + m] = delta_low[SOURCE];
      assign compare_high_zero[7 * e + m] = delta_high_zero[SOURCE];
      assign compare_sign[7 * e + m] = delta_sign[SOURCE];
    end

    assign compare_window[7 * e + 1] = window_next1;
    assign compare_window[7 * e + 2] = step_window[1];
    assign compare_window[7 * e + 3] = window_next1;
    assign compare_window[7 * e + 4] = window_next2;
    assign compare_window[7 * e + 5] = step_window[1];
    assign compare_window[7 * e + 6] = step_window[2];
  end

  for (genvar s = 0; s < 8; s++) begin : gen_gap
    assign compare_value[14 + s] = delta_low[0];
    assign compare_high_zero[14 + s] = delta_high_zero[0];
    assign compare_sign[14 + s] = delta_sign[0];
    assign compare_window[14 + s] = step_window[s];
  end

  for (genvar c = 0; c < 22; c++) begin : gen_compare
    // value > window as a tree of (greater, equal) pairs, bit k at leaf 32 + k
    logic [63:1] greater;
    logic [63:1] equal;

    for (genvar k = 0; k < 32; k++) begin : gen_leaf
      assign greater[32 + k] = compare_value[c][k] & ~compare_window[c][k];
      assign equal[32 + k] = ~(compare_value[c][k] ^ compare_window[c][k]);
    end

    for (genvar n = 1; n < 32; n++) begin : gen_node
      (* keep = (n == 1 || (n >= 8 && n < 16)) *) logic node_greater;

      assign node_greater = greater[2 * n + 1] | (equal[2 * n + 1] & greater[2 * n]);
      assign greater[n] = node_greater;

      if (n > 1) begin : gen_equal
        (* keep = (n >= 8 && n < 16) *) logic node_equal;

        assign node_equal = equal[2 * n + 1] & equal[2 * n];
        assign equal[n] = node_equal;
      end else begin : gen_root
        assign equal[n] = 1'b0;
      end
    end

    assign compare_within[c] = compare_high_zero[c] & !compare_sign[c] & !greater[1];
  end

  // check stage registers
  logic              check_enable;
  logic              check_a_valid;
  logic              check_b_valid;
  logic [39:0]       check_a_time;
  logic [39:0]       check_b_time;
  logic [7:0]        check_a_hit;
  logic [7:0]        check_b_hit;
  logic [7:0]        check_last;
  logic [7:0]        check_gap_in;
  logic [7:0]        check_gap_out;
  logic [6:0]        check_a_in;
  logic [6:0]        check_a_out;
  logic [6:0]        check_b_in;
  logic [6:0]        check_b_out;

  // check stage
  // Every step register is read here, so a write reaches the loop for the pair that
  // enters this stage in the cycle after the write.
  logic [7:0] a_hit;
  logic [7:0] b_hit;
  logic [7:0] last;
  logic [7:0] gap_out;
  logic [6:0] a_out;
  logic [6:0] b_out;

  for (genvar s = 0; s < 8; s++) begin : gen_step
    assign a_hit[s] = step_enable[s] & (|(delta_a_bitmap & step_cond[s])) & step_port[s][delta_a_port];
    assign b_hit[s] = step_enable[s] & (|(delta_b_bitmap & step_cond[s])) & step_port[s][delta_b_port];
    assign last[s] = (s == 7) || !step_enable[(s + 1) % 8];
    assign gap_out[s] = !compare_sign[14 + s] && !compare_within[14 + s];
  end

  for (genvar m = 0; m < 7; m++) begin : gen_outside
    assign a_out[m] = !compare_sign[m] && !compare_within[m];
    assign b_out[m] = !compare_sign[7 + m] && !compare_within[7 + m];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      check_enable <= 1'b0;
      check_a_valid <= 1'b0;
      check_b_valid <= 1'b0;
    end else begin
      check_enable <= seq_enable;
      check_a_valid <= delta_a_valid & seq_enable;
      check_b_valid <= delta_b_valid & seq_enable;
    end
    check_a_time <= delta_a_time;
    check_b_time <= delta_b_time;
    check_a_hit <= a_hit;
    check_b_hit <= b_hit;
    check_last <= last;
    check_gap_in <= compare_within[21:14];
    check_gap_out <= gap_out;
    check_a_in <= compare_within[6:0];
    check_a_out <= a_out;
    check_b_in <= compare_within[13:7];
    check_b_out <= b_out;
  end

  // loop
  logic [7:0] step_plus1;
  logic [7:0] step_plus2;

  assign step_plus1 = rotate(step, 1);
  assign step_plus2 = rotate(step, 2);

  // first event at the current step
  logic at_zero;
  logic last_here;
  logic a_inside;
  logic a_outside;
  logic a_match;
  logic a_expire;
  logic a_restart;
  logic a_done;

  assign at_zero = step[0];
  assign last_here = |(step & check_last);
  assign a_inside = |(entry & check_a_in);
  assign a_outside = |(entry & check_a_out);
  assign a_match = check_a_valid & (|(step & check_a_hit)) & (at_zero | a_inside);
  assign a_expire = check_a_valid & !at_zero & a_outside;
  assign a_restart = a_expire & check_a_hit[0];
  assign a_done = (a_match & last_here) | (a_restart & check_last[0]);

  // where the first event leaves the second: one step on with the first as match, at
  // step 1 with the first as match, at step 0, or at the current step untouched
  logic a_next;
  logic a_one;
  logic a_zero;
  logic a_stay;

  assign a_next = a_match & !last_here;
  assign a_one = a_restart & !check_last[0];
  assign a_zero = a_done | (a_expire & !check_a_hit[0]);
  assign a_stay = !(a_next | a_one | a_zero);

  // second event one step on
  logic last_next;
  logic match_n;
  logic restart_n;
  logic advance_n;
  logic again_n;
  logic done_n;
  logic keep_n;

  assign last_next = |(step_plus1 & check_last);
  assign match_n = check_b_valid & (|(step_plus1 & check_b_hit)) & (|(step_plus1 & check_gap_in));
  assign restart_n = check_b_valid & (|(step_plus1 & check_gap_out)) & check_b_hit[0];
  assign advance_n = match_n & !last_next;
  assign again_n = restart_n & !check_last[0];
  assign done_n = (match_n & last_next) | (restart_n & check_last[0]);
  assign keep_n = !(match_n | (check_b_valid & (|(step_plus1 & check_gap_out))));

  // second event at step 1
  logic match_o;
  logic restart_o;
  logic advance_o;
  logic again_o;
  logic done_o;
  logic keep_o;

  assign match_o = check_b_valid & check_b_hit[1] & check_gap_in[1];
  assign restart_o = check_b_valid & check_gap_out[1] & check_b_hit[0];
  assign advance_o = match_o & !check_last[1];
  assign again_o = restart_o & !check_last[0];
  assign done_o = (match_o & check_last[1]) | (restart_o & check_last[0]);
  assign keep_o = !(match_o | (check_b_valid & check_gap_out[1]));

  // second event at step 0
  logic match_z;
  logic advance_z;
  logic done_z;

  assign match_z = check_b_valid & check_b_hit[0];
  assign advance_z = match_z & !check_last[0];
  assign done_z = match_z & check_last[0];

  // second event at the current step and match
  logic b_inside;
  logic b_outside;
  logic match_s;
  logic expire_s;
  logic restart_s;
  logic advance_s;
  logic again_s;
  logic done_s;
  logic keep_s;

  assign b_inside = |(entry & check_b_in);
  assign b_outside = |(entry & check_b_out);
  assign match_s = check_b_valid & (|(step & check_b_hit)) & (at_zero | b_inside);
  assign expire_s = check_b_valid & !at_zero & b_outside;
  assign restart_s = expire_s & check_b_hit[0];
  assign advance_s = match_s & !last_here;
  assign again_s = restart_s & !check_last[0];
  assign done_s = (match_s & last_here) | (restart_s & check_last[0]);
  assign keep_s = !(match_s | expire_s);

  // outcome of the cycle
  logic b_done;
  logic any_match;
  logic to_zero;

  assign b_done = (a_next & done_n) | (a_one & done_o) | (a_zero & done_z) | (a_stay & done_s);
  assign any_match = a_match | a_restart
                   | (a_next & (match_n | restart_n))
                   | (a_one & (match_o | restart_o))
                   | (a_zero & match_z)
                   | (a_stay & (match_s | restart_s));
  assign to_zero = !check_enable | (quiet_due & !at_zero & !any_match);

  // how the match is set, in the order of the entry bits
  logic [6:0] entering;

  assign entering[1] = a_next & keep_n;
  assign entering[2] = a_one & keep_o;
  assign entering[3] = a_stay & advance_s;
  assign entering[4] = a_next & advance_n;
  assign entering[5] = (a_next & again_n) | (a_one & again_o) | (a_zero & advance_z) | (a_stay & again_s);
  assign entering[6] = a_one & advance_o;
  assign entering[0] = !(|entering[6:1]);

  // step reached
  logic stay_k;
  logic to_k1;
  logic to_k2;
  logic to_1;
  logic to_2;
  logic to_0;

  assign stay_k = !to_zero & a_stay & keep_s;
  assign to_k1 = !to_zero & (entering[1] | entering[3]);
  assign to_k2 = !to_zero & entering[4];
  assign to_1 = !to_zero & (entering[2] | entering[5]);
  assign to_2 = !to_zero & entering[6];
  assign to_0 = !(stay_k | to_k1 | to_k2 | to_1 | to_2);

  // quiet timeout
  // quiet holds the cycles without an advance plus 2, so the flag for the coming cycle
  // is quiet >= SEQ_TIMEOUT, and values 0 and 1 both end a step after one quiet cycle.
  logic [32:0] quiet_next;
  logic        quiet_reached;
  logic        timeout_short;

  assign timeout_short = seq_timeout[31:1] == 31'd0;

  // quiet + 1, the carries as a prefix of ANDs
  logic [5:0][32:0] quiet_carry;

  assign quiet_carry[0] = quiet;

  for (genvar level = 0; level < 5; level++) begin : gen_quiet_level
    for (genvar i = 0; i < 33; i++) begin : gen_bit
      localparam int LOWER = ((i >> level) << level) - 1;

      if (((i >> level) & 1) == 1) begin : gen_node
        (* keep *) logic node_carry;

        assign node_carry = quiet_carry[level][i] & quiet_carry[level][LOWER];
        assign quiet_carry[level + 1][i] = node_carry;
      end else begin : gen_pass
        assign quiet_carry[level + 1][i] = quiet_carry[level][i];
      end
    end
  end

  assign quiet_next = quiet ^ {quiet_carry[5][31:0], 1'b1};

  // quiet >= SEQ_TIMEOUT, as not (SEQ_TIMEOUT > quiet)
  logic [32:0]  limit;
  logic [127:1] timeout_greater;
  logic [127:1] timeout_equal;

  assign limit = {1'b0, seq_timeout};

  for (genvar k = 0; k < 64; k++) begin : gen_timeout_leaf
    if (k < 33) begin : gen_bit
      assign timeout_greater[64 + k] = limit[k] & ~quiet[k];
      assign timeout_equal[64 + k] = ~(limit[k] ^ quiet[k]);
    end else begin : gen_pad
      assign timeout_greater[64 + k] = 1'b0;
      assign timeout_equal[64 + k] = 1'b1;
    end
  end

  for (genvar n = 1; n < 64; n++) begin : gen_timeout_node
    if (first_bit(2 * n + 1) < 33) begin : gen_join
      (* keep *) logic node_greater;

      assign node_greater = timeout_greater[2 * n + 1] | (timeout_equal[2 * n + 1] & timeout_greater[2 * n]);
      assign timeout_greater[n] = node_greater;

      if (n > 1) begin : gen_equal
        (* keep *) logic node_equal;

        assign node_equal = timeout_equal[2 * n + 1] & timeout_equal[2 * n];
        assign timeout_equal[n] = node_equal;
      end else begin : gen_root
        assign timeout_equal[n] = 1'b0;
      end
    end else begin : gen_lower
      assign timeout_greater[n] = timeout_greater[2 * n];
      assign timeout_equal[n] = timeout_equal[2 * n];
    end
  end

  assign quiet_reached = !timeout_greater[1];

  // next state
  always_ff @(posedge clk) begin
    if (reset) begin
      step <= 8'd1;
      entry <= 7'd1;
      quiet <= 33'd2;
      quiet_due <= 1'b0;
      match_time <= '0;
    end else begin
      step <= ({8{stay_k}} & step)
            | ({8{to_k1}} & step_plus1)
            | ({8{to_k2}} & step_plus2)
            | ({8{to_1}} & 8'b0000_0010)
            | ({8{to_2}} & 8'b0000_0100)
            | ({8{to_0}} & 8'b0000_0001);
      entry <= entering;

      if (any_match || to_0) begin
        quiet <= 33'd2;
        quiet_due <= timeout_short;
      end else begin
        quiet <= quiet_next;
        quiet_due <= quiet_reached;
      end

      if (entering[3] || entering[4] || entering[5] || entering[6])
        match_time <= check_b_time;
      else if (entering[1] || entering[2])
        match_time <= check_a_time;
    end
  end

  // trigger
  assign trig_vector_next = ({8{a_match}} & step)
                          | {7'd0, a_restart}
                          | ({8{a_next & match_n}} & step_plus1)
                          | {6'd0, a_one & match_o, 1'b0}
                          | {7'd0, a_zero & match_z}
                          | ({8{a_stay & match_s}} & step)
                          | {7'd0, (a_next & restart_n) | (a_one & restart_o) | (a_stay & restart_s)};
  assign trig_valid_next = a_done | b_done;
  assign trig_time_next = a_done ? check_a_time : check_b_time;

endmodule
