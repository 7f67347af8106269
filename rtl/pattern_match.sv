// Payload pattern matcher. Every beat is compared with every pattern at the 16 window
// positions that end in it, over the 3 bytes carried from the previous beat and the 16 new
// ones. Which windows count depends on where the payload starts, and that is only settled
// at the end of the frame (a truncated TCP header makes the frame plain IPv4 payload), so we
// keep three sticky hit sets per pattern, one for each possible start, and pick one when the
// header extractor has classified the frame. Each pair of patterns reads its own copy of the
// beat registers.
module pattern_match
  import trig_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_enable,
  input  logic                      beat_valid,
  input  logic                      beat_first,
  input  logic [WINDOW_COPIES-1:0][127:0] beat_data,
  input  logic [WINDOW_COPIES-1:0][15:0]  beat_keep,
  input  logic [WINDOW_COPIES-1:0][23:0]  carry_data,
  input  logic signed [7:0]         first_window_ethernet,
  input  logic signed [7:0]         first_window_ipv4,
  input  logic signed [7:0]         first_window_transport,
  input  logic                      frame_ipv4,
  input  logic                      frame_transport,
  input  logic [PATTERNS-1:0][31:0] pattern_value,
  input  logic [PATTERNS-1:0][31:0] pattern_mask,
  input  logic [PATTERNS-1:0]       pattern_enable,
  output logic [PATTERNS-1:0]       pattern_hit
);

  localparam int POSITIONS = 16;

  // window compare
  logic [PATTERNS-1:0][POSITIONS-1:0] window_hit;

  // A window position counts only if its last byte is kept. Its other bytes are then kept
  // too, because tkeep is a prefix and only the last beat of a frame has a partial one.
  for (genvar p = 0; p < PATTERNS; p++) begin : g_compare
    localparam int COPY = p / 2;

    logic [151:0] window;
    logic [31:0]  care_one;
    logic [31:0]  care_zero;

    assign window = {beat_data[COPY], carry_data[COPY]};
    assign care_one = pattern_value[p] & pattern_mask[p];
    assign care_zero = ~pattern_value[p] & pattern_mask[p];

    for (genvar w = 0; w < POSITIONS; w++) begin : g_position
      assign window_hit[p][w] = beat_keep[COPY][w] & ~|((window[8*w +: 32] & care_zero) | (~window[8*w +: 32] & care_one));
    end
  end

  // stage 1 registers
  logic                               window_clk;
  logic                               window_valid;
  logic                               window_first;
  logic [PATTERNS-1:0][POSITIONS-1:0] window_hit_q;

  clock_gate u_window_gate (
    .clk        (clk),
    .enable     (beat_valid | ~rst_n),
    .test_enable(test_enable),
    .gated_clk  (window_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      window_valid <= 1'b0;
    else
      window_valid <= beat_valid;
  end

  always_ff @(posedge window_clk) begin
    window_first <= beat_first;
    window_hit_q <= window_hit;
  end

  // payload windows of this beat
  logic [POSITIONS-1:0] from_ethernet;
  logic [POSITIONS-1:0] from_ipv4;
  logic [POSITIONS-1:0] from_transport;
  logic signed [7:0]    position;

  always_comb begin
    position = '0;
    for (int w = 0; w < POSITIONS; w++) begin
      position = 8'(w);
      from_ethernet[w] = position >= first_window_ethernet;
      from_ipv4[w] = position >= first_window_ipv4;
      from_transport[w] = position >= first_window_transport;
    end
  end

  // sticky hits per payload start
  logic [PATTERNS-1:0] beat_hit_ethernet;
  logic [PATTERNS-1:0] beat_hit_ipv4;
  logic [PATTERNS-1:0] beat_hit_transport;
  logic [PATTERNS-1:0] sticky_ethernet;
  logic [PATTERNS-1:0] sticky_ipv4;
  logic [PATTERNS-1:0] sticky_transport;
  logic                sticky_clk;

  for (genvar p = 0; p < PATTERNS; p++) begin : g_beat_hit
    assign beat_hit_ethernet[p] = |(window_hit_q[p] & from_ethernet);
    assign beat_hit_ipv4[p] = |(window_hit_q[p] & from_ipv4);
    assign beat_hit_transport[p] = |(window_hit_q[p] & from_transport);
  end

  // A pattern whose enable bit is 0 loses its sticky hits and takes no new ones, so a
  // rewrite under the enable rule leaves no hit from old or mixed words. The gate also
  // opens for a disabled pattern that still holds a hit, because the MAC can pause
  // inside a frame and the beats alone would not clock the clear.
  logic [PATTERNS-1:0] sticky_any;
  logic                sticky_clear;
  logic [PATTERNS-1:0] beat_new;
  logic [PATTERNS-1:0] beat_keep_old;

  assign sticky_any = sticky_ethernet | sticky_ipv4 | sticky_transport;
  assign sticky_clear = |(sticky_any & ~pattern_enable);
  assign beat_new = pattern_enable & {PATTERNS{window_valid}};
  assign beat_keep_old = pattern_enable & {PATTERNS{~(window_valid & window_first)}};

  clock_gate u_sticky_gate (
    .clk        (clk),
    .enable     (window_valid | sticky_clear | ~rst_n),
    .test_enable(test_enable),
    .gated_clk  (sticky_clk)
  );

  // After the last beat of a frame the sticky sets hold its result until the next beat
  // arrives, so for at least the one cycle in which stage 3 reads them.
  always_ff @(posedge sticky_clk) begin
    sticky_ethernet <= (beat_hit_ethernet & beat_new) | (sticky_ethernet & beat_keep_old);
    sticky_ipv4 <= (beat_hit_ipv4 & beat_new) | (sticky_ipv4 & beat_keep_old);
    sticky_transport <= (beat_hit_transport & beat_new) | (sticky_transport & beat_keep_old);
  end

  // stage 3 selection by frame class
  always_ff @(posedge clk) begin
    if (frame_transport)
      pattern_hit <= pattern_enable & sticky_transport;
    else if (frame_ipv4)
      pattern_hit <= pattern_enable & sticky_ipv4;
    else
      pattern_hit <= pattern_enable & sticky_ethernet;
  end

endmodule
