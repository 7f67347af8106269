// Event record former with the output registers
module event_out
  import trig_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_enable,
  input  logic               frame_end,
  input  logic [39:0]        frame_timestamp,
  input  logic [3:0]         flow_index,
  input  logic               frame_done,
  input  logic [EV_BITS-1:0] frame_bitmap,
  output logic               ev_valid,
  output logic [EV_BITS-1:0] ev_bitmap,
  output logic [39:0]        ev_timestamp,
  output logic [3:0]         ev_flow
);

  // timestamp and flow index until the bitmap is known
  logic        frame_end_lookup;
  logic        frame_end_compare;
  logic [39:0] timestamp_lookup;
  logic [39:0] timestamp_compare;
  logic [39:0] timestamp_count;
  logic [3:0]  flow_count;
  logic        lookup_clk;
  logic        compare_clk;
  logic        count_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_end_lookup <= 1'b0;
      frame_end_compare <= 1'b0;
    end else begin
      frame_end_lookup <= frame_end;
      frame_end_compare <= frame_end_lookup;
    end
  end

  clock_gate u_lookup_gate (
    .clk        (clk),
    .enable     (frame_end | ~rst_n),
    .test_enable(test_enable),
    .gated_clk  (lookup_clk)
  );

  clock_gate u_compare_gate (
    .clk        (clk),
    .enable     (frame_end_lookup | ~rst_n),
    .test_enable(test_enable),
    .gated_clk  (compare_clk)
  );

  clock_gate u_count_gate (
    .clk        (clk),
    .enable     (frame_end_compare | ~rst_n),
    .test_enable(test_enable),
    .gated_clk  (count_clk)
  );

  always_ff @(posedge lookup_clk)
    timestamp_lookup <= frame_timestamp;

  always_ff @(posedge compare_clk)
    timestamp_compare <= timestamp_lookup;

  always_ff @(posedge count_clk) begin
    timestamp_count <= timestamp_compare;
    flow_count <= flow_index;
  end

  // output registers
  logic event_now;
  logic output_clk;

  assign event_now = frame_done & (|frame_bitmap);

  clock_gate u_output_gate (
    .clk        (clk),
    .enable     (event_now | ~rst_n),
    .test_enable(test_enable),
    .gated_clk  (output_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      ev_valid <= 1'b0;
    else
      ev_valid <= event_now;
  end

  always_ff @(posedge output_clk) begin
    ev_bitmap <= frame_bitmap;
    ev_timestamp <= timestamp_count;
    ev_flow <= flow_count;
  end

endmodule
