// Receive input stage. The MAC beat is registered at the pins, frame boundaries are followed
// from tlast, and a frame is passed on only if parsing was enabled for every one of its
// beats. After reset the first beat seen is skipped, with the rest of its frame, when the
// top reports that it continues a frame. The last three bytes of the previous beat are kept
// for pattern windows that cross beats.
module rx_input (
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
  output logic [23:0]  carry_data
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

  // The carry bytes load on the same edge as the new beat, so they keep the previous one.
  always_ff @(posedge pin_clk) begin
    beat_data <= mac_tdata;
    beat_keep <= mac_tkeep;
    beat_last <= mac_tlast;
    beat_timestamp <= mac_timestamp;
    beat_first <= first_next;
    beat_index <= first_next ? 4'd0 : (beat_index == 4'd15) ? 4'd15 : beat_index + 4'd1;
    carry_data <= beat_data[127:104];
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
