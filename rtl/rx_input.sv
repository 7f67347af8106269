// Receive input stage. The MAC beat is registered at the pins, frame boundaries are followed
// from tlast, and a frame is passed on only if parsing was enabled for every one of its
// beats. After reset the first beat seen is skipped, with the rest of its frame, when the
// top reports that it continues a frame. The last three bytes of the previous beat are kept
// for pattern windows that cross beats. The data and keep registers come in copies, one for
// each pair of patterns, so that each copy can sit beside its compares along the strip.
module rx_input
  import trig_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         mac_tvalid,
  input  logic [127:0] mac_tdata,
  input  logic [15:0]  mac_tkeep,
  input  logic         mac_tlast,
  input  logic [39:0]  mac_timestamp,
  input  logic         mac_in_frame,
  input  logic         parse_enable,
  output logic         beat_valid,
  output logic         beat_first,
  output logic         beat_last,
  output logic [3:0]   beat_index,
  output logic [127:0] beat_data,
  output logic [15:0]  beat_keep,
  output logic [39:0]  beat_timestamp,
  output logic [WINDOW_COPIES-1:0][127:0] window_data,
  output logic [WINDOW_COPIES-1:0][15:0]  window_keep,
  output logic [WINDOW_COPIES-1:0][23:0]  window_carry
);

  // pin registers
  logic pin_clk;
  logic pin_valid;
  logic after_reset;
  logic first_next;

  clock_gate u_pin_gate (
    .clk        (clk),
    .enable     (mac_tvalid | ~rst_n),
    .test_enable(test_enable),
    .gated_clk  (pin_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
      after_reset <= 1'b1;
    end else begin
      pin_valid <= mac_tvalid;
      if (pin_valid)
        after_reset <= 1'b0;
    end
  end

  // The pin registers hold the last beat that arrived, so its tlast tells whether the
  // next beat starts a frame. Only the first beat after reset relies on the top's flag.
  assign first_next = (after_reset & ~pin_valid) ? ~mac_in_frame : beat_last;

  // Synthesis keeps every copy, since they hold the same bits and would be merged.
  (* keep *) logic [WINDOW_COPIES-1:0][127:0] copy_data;
  (* keep *) logic [WINDOW_COPIES-1:0][15:0]  copy_keep;

  assign beat_data = copy_data[0];
  assign beat_keep = copy_keep[0];
  assign window_data = copy_data;
  assign window_keep = copy_keep;

  // The carry bytes load on the same edge as the new beat, so they keep the previous one.
  always_ff @(posedge pin_clk) begin
    copy_data <= {WINDOW_COPIES{mac_tdata}};
    copy_keep <= {WINDOW_COPIES{mac_tkeep}};
    beat_last <= mac_tlast;
    beat_timestamp <= mac_timestamp;
    beat_first <= first_next;
    beat_index <= first_next ? 4'd0 : (beat_index == 4'd15) ? 4'd15 : beat_index + 4'd1;
    for (int c = 0; c < WINDOW_COPIES; c++)
      window_carry[c] <= copy_data[c][127:104];
  end

  // frame filter
  logic skipping;
  logic accepted;

  assign accepted = parse_enable & (beat_first | ~skipping);
  assign beat_valid = pin_valid & accepted;

  // Skipping starts set, so a first beat that continues a frame is dropped with its frame.
  always_ff @(posedge clk) begin
    if (!rst_n)
      skipping <= 1'b1;
    else if (pin_valid)
      skipping <= ~accepted;
  end

endmodule
