// Eight-step sequencer behind the merger. Its first cycle registers, for both merged
// events and every step, the condition and port match and where the second event lies
// against each step's window measured from the first. The loop cycle compares both
// events with the current match and deadline, forms the second event's outcome for
// every step the first can leave it at, and picks by step number, so no window mux or
// adder sits in the loop. The deadline of the step reached is added from registered
// inputs and feeds only the deadline register.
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

  // arithmetic
  // Compares and adders are written as prefix trees, so their depth does not depend
  // on how synthesis maps carry chains.

  // a > b, reduced as a tree of prefix pairs
  function automatic logic greater(input logic [39:0] a, input logic [39:0] b);
    logic [63:0] above;
    logic [63:0] equal;
    above = {24'd0, a & ~b};
    equal = {{24{1'b1}}, ~(a ^ b)};
    for (int width = 32; width >= 1; width = width / 2) begin
      for (int k = 0; k < width; k++) begin
        above[k] = above[2 * k + 1] | (equal[2 * k + 1] & above[2 * k]);
        equal[k] = equal[2 * k + 1] & equal[2 * k];
      end
    end
    greater = above[0];
  endfunction

  // bit 39 of a - b: a is older than b, modulo 2^40
  function automatic logic older(input logic [39:0] a, input logic [39:0] b);
    older = a[39] ^ b[39] ^ greater({1'b0, b[38:0]}, {1'b0, a[38:0]});
  endfunction

  // a + b + carry_in, Sklansky prefix carries
  function automatic logic [39:0] sum(input logic [39:0] a, input logic [39:0] b, input logic carry_in);
    logic [39:0] propagate;
    logic [39:0] group_generate;
    logic [39:0] group_propagate;
    propagate = a ^ b;
    group_generate = a & b;
    group_generate[0] = group_generate[0] | (propagate[0] & carry_in);
    group_propagate = propagate;
    for (int level = 0; level < 6; level++) begin
      for (int i = 0; i < 40; i++) begin
        if (((i >> level) & 1) == 1) begin
          group_generate[i] = group_generate[i] | (group_propagate[i] & group_generate[((i >> level) << level) - 1]);
          group_propagate[i] = group_propagate[i] & group_propagate[((i >> level) << level) - 1];
        end
      end
    end
    sum = propagate ^ {group_generate[38:0], carry_in};
  endfunction

  // count + 1 with the carries formed as AND trees
  function automatic logic [31:0] increment(input logic [31:0] count);
    logic [31:0] carry;
    for (int i = 0; i < 32; i++)
      carry[i] = &(count | ~((32'd1 << i) - 32'd1));
    increment = count ^ carry;
  endfunction

  function automatic logic [7:0] rotate(input logic [7:0] one_hot, input int steps);
    rotate = (one_hot << steps) | (one_hot >> (8 - steps));
  endfunction

  function automatic logic [31:0] pick(input logic [7:0] one_hot, input logic [7:0][31:0] words);
    pick = '0;
    for (int s = 0; s < 8; s++)
      pick = pick | ({32{one_hot[s]}} & words[s]);
  endfunction

  // precompute
  logic [39:0] gap;

  assign gap = sum(second_time, ~first_time, 1'b1);

  logic        pre_enable;
  logic        pre_a_valid;
  logic        pre_b_valid;
  logic [39:0] pre_a_time;
  logic [39:0] pre_b_time;
  logic [7:0]  pre_a_hit;
  logic [7:0]  pre_b_hit;
  logic [7:0]  pre_gap_in;
  logic [7:0]  pre_gap_out;
  logic [7:0]  pre_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      pre_enable <= 1'b0;
      pre_a_valid <= 1'b0;
      pre_b_valid <= 1'b0;
    end else begin
      pre_enable <= seq_enable;
      pre_a_valid <= first_valid & seq_enable;
      pre_b_valid <= second_valid & seq_enable;
    end
    pre_a_time <= first_time;
    pre_b_time <= second_time;
  end

  for (genvar s = 0; s < 8; s++) begin : gen_step
    logic gap_inside;

    assign gap_inside = gap[39:32] == 8'd0 && !greater({8'd0, gap[31:0]}, {8'd0, step_window[s]});

    always_ff @(posedge clk) begin
      pre_a_hit[s] <= step_enable[s] & (|(first_bitmap & step_cond[s])) & step_port[s][first_port];
      pre_b_hit[s] <= step_enable[s] & (|(second_bitmap & step_cond[s])) & step_port[s][second_port];
      pre_gap_in[s] <= gap_inside;
      pre_gap_out[s] <= !gap[39] && !gap_inside;
    end

    if (s == 7) begin : gen_end
      always_ff @(posedge clk)
        pre_last[s] <= 1'b1;
    end else begin : gen_more
      always_ff @(posedge clk)
        pre_last[s] <= !step_enable[s + 1];
    end
  end

  // state
  logic [7:0]  step;
  logic [39:0] match_time;
  logic [39:0] deadline;
  logic [31:0] quiet;
  logic        quiet_due;

  logic [7:0] step_plus1;
  logic [7:0] step_plus2;

  assign step_plus1 = rotate(step, 1);
  assign step_plus2 = rotate(step, 2);

  // first event at the current step
  logic at_zero;
  logic last_here;
  logic a_match;
  logic a_expire;
  logic a_restart;
  logic a_done;

  assign at_zero = step[0];
  assign last_here = |(step & pre_last);
  assign a_match = pre_a_valid & (|(step & pre_a_hit))
                 & (at_zero | (!older(pre_a_time, match_time) & !older(deadline, pre_a_time)));
  assign a_expire = pre_a_valid & !at_zero & !older(pre_a_time, match_time) & older(deadline, pre_a_time);
  assign a_restart = a_expire & pre_a_hit[0];
  assign a_done = (a_match & last_here) | (a_restart & pre_last[0]);

  // where the first event leaves the second: one step on with the first as match, at
  // step 1 with the first as match, at step 0, or at the current step untouched
  logic a_next;
  logic a_one;
  logic a_zero;
  logic a_stay;

  assign a_next = a_match & !last_here;
  assign a_one = a_restart & !pre_last[0];
  assign a_zero = a_done | (a_expire & !pre_a_hit[0]);
  assign a_stay = !(a_next | a_one | a_zero);

  // second event one step on
  logic last_next;
  logic match_n;
  logic restart_n;
  logic advance_n;
  logic again_n;
  logic done_n;
  logic keep_n;

  assign last_next = |(step_plus1 & pre_last);
  assign match_n = pre_b_valid & (|(step_plus1 & pre_b_hit)) & (|(step_plus1 & pre_gap_in));
  assign restart_n = pre_b_valid & (|(step_plus1 & pre_gap_out)) & pre_b_hit[0];
  assign advance_n = match_n & !last_next;
  assign again_n = restart_n & !pre_last[0];
  assign done_n = (match_n & last_next) | (restart_n & pre_last[0]);
  assign keep_n = !(match_n | (pre_b_valid & (|(step_plus1 & pre_gap_out))));

  // second event at step 1
  logic match_o;
  logic restart_o;
  logic advance_o;
  logic again_o;
  logic done_o;
  logic keep_o;

  assign match_o = pre_b_valid & pre_b_hit[1] & pre_gap_in[1];
  assign restart_o = pre_b_valid & pre_gap_out[1] & pre_b_hit[0];
  assign advance_o = match_o & !pre_last[1];
  assign again_o = restart_o & !pre_last[0];
  assign done_o = (match_o & pre_last[1]) | (restart_o & pre_last[0]);
  assign keep_o = !(match_o | (pre_b_valid & pre_gap_out[1]));

  // second event at step 0
  logic match_z;
  logic advance_z;
  logic done_z;

  assign match_z = pre_b_valid & pre_b_hit[0];
  assign advance_z = match_z & !pre_last[0];
  assign done_z = match_z & pre_last[0];

  // second event at the current step, against the current match and deadline
  logic match_s;
  logic expire_s;
  logic restart_s;
  logic advance_s;
  logic again_s;
  logic done_s;
  logic keep_s;

  assign match_s = pre_b_valid & (|(step & pre_b_hit))
                 & (at_zero | (!older(pre_b_time, match_time) & !older(deadline, pre_b_time)));
  assign expire_s = pre_b_valid & !at_zero & !older(pre_b_time, match_time) & older(deadline, pre_b_time);
  assign restart_s = expire_s & pre_b_hit[0];
  assign advance_s = match_s & !last_here;
  assign again_s = restart_s & !pre_last[0];
  assign done_s = (match_s & last_here) | (restart_s & pre_last[0]);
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
  assign to_zero = !pre_enable | (quiet_due & !at_zero & !any_match);

  // deadline candidates, from registered inputs and the windows picked by the
  // registered step
  logic [31:0] window_next1;
  logic [31:0] window_next2;
  logic [39:0] a_plus_next1;
  logic [39:0] a_plus_window1;
  logic [39:0] b_plus_next1;
  logic [39:0] b_plus_next2;
  logic [39:0] b_plus_window1;
  logic [39:0] b_plus_window2;

  assign window_next1 = pick(step_plus1, step_window);
  assign window_next2 = pick(step_plus2, step_window);
  assign a_plus_next1 = sum(pre_a_time, {8'd0, window_next1}, 1'b0);
  assign a_plus_window1 = sum(pre_a_time, {8'd0, step_window[1]}, 1'b0);
  assign b_plus_next1 = sum(pre_b_time, {8'd0, window_next1}, 1'b0);
  assign b_plus_next2 = sum(pre_b_time, {8'd0, window_next2}, 1'b0);
  assign b_plus_window1 = sum(pre_b_time, {8'd0, step_window[1]}, 1'b0);
  assign b_plus_window2 = sum(pre_b_time, {8'd0, step_window[2]}, 1'b0);

  // step reached and new match, one select each
  logic stay_k;
  logic to_k1;
  logic to_k2;
  logic to_1;
  logic to_2;
  logic to_0;
  logic b_next2;
  logic b_window1;
  logic b_window2;
  logic b_next1;
  logic a_next1;
  logic a_window1;

  assign b_next2 = a_next & advance_n;
  assign b_window1 = (a_next & again_n) | (a_one & again_o) | (a_zero & advance_z) | (a_stay & again_s);
  assign b_window2 = a_one & advance_o;
  assign b_next1 = a_stay & advance_s;
  assign a_next1 = a_next & keep_n;
  assign a_window1 = a_one & keep_o;

  assign stay_k = !to_zero & a_stay & keep_s;
  assign to_k1 = !to_zero & (a_next1 | b_next1);
  assign to_k2 = !to_zero & b_next2;
  assign to_1 = !to_zero & (b_window1 | a_window1);
  assign to_2 = !to_zero & b_window2;
  assign to_0 = !(stay_k | to_k1 | to_k2 | to_1 | to_2);

  // quiet timeout limit
  // quiet_due is registered for the coming cycle, when quiet will have grown by one,
  // so it compares against SEQ_TIMEOUT - 2, taken one cycle after the register. The
  // difference borrows into bits 39:32 exactly when SEQ_TIMEOUT is 0 or 1.
  logic [39:0] timeout_less2;
  logic [31:0] timeout_limit;
  logic        timeout_short;

  assign timeout_less2 = sum({8'd0, seq_timeout}, 40'hFF_FFFF_FFFE, 1'b0);

  always_ff @(posedge clk) begin
    timeout_limit <= timeout_less2[31:0];
    timeout_short <= |timeout_less2[39:32];
  end

  // next state

  always_ff @(posedge clk) begin
    if (reset) begin
      step <= 8'd1;
      quiet <= '0;
      quiet_due <= 1'b0;
      match_time <= '0;
      deadline <= '0;
    end else begin
      step <= ({8{stay_k}} & step)
            | ({8{to_k1}} & step_plus1)
            | ({8{to_k2}} & step_plus2)
            | ({8{to_1}} & 8'b0000_0010)
            | ({8{to_2}} & 8'b0000_0100)
            | ({8{to_0}} & 8'b0000_0001);

      // quiet_due says whether the coming cycle ends the quiet timeout if nothing matches
      if (any_match || to_0) begin
        quiet <= '0;
        quiet_due <= timeout_short;
      end else begin
        quiet <= increment(quiet);
        quiet_due <= timeout_short | !greater({8'd0, timeout_limit}, {8'd0, quiet});
      end

      if (b_next2 || b_window1 || b_window2 || b_next1)
        match_time <= pre_b_time;
      else if (a_next1 || a_window1)
        match_time <= pre_a_time;

      deadline <= ({40{b_next2}} & b_plus_next2)
                | ({40{b_window1}} & b_plus_window1)
                | ({40{b_window2}} & b_plus_window2)
                | ({40{b_next1}} & b_plus_next1)
                | ({40{a_next1}} & a_plus_next1)
                | ({40{a_window1}} & a_plus_window1)
                | ({40{!(b_next2 | b_window1 | b_window2 | b_next1 | a_next1 | a_window1)}} & deadline);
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
  assign trig_time_next = a_done ? pre_a_time : pre_b_time;

endmodule
