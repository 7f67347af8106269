// TCP flow tracker with 16 entries of flow hash and expected sequence number. A TCP frame
// end looks up its hash in stage 3, compares its sequence number with the entry in stage 4,
// and its entry is written at the end of stage 5. TCP frames are at least four beats long,
// so their ends reach the tracker at least four cycles apart, and every lookup finds the
// update of the previous TCP frame already written.
module flow_tracker (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         frame_end,
  input  logic         frame_tcp,
  input  logic [103:0] flow_key,
  input  logic [31:0]  tcp_sequence,
  input  logic [31:0]  tcp_advance,
  output logic         sequence_gap,
  output logic         retransmission,
  output logic [3:0]   flow_index
);

  localparam int ENTRIES = 16;

  // table
  logic [ENTRIES-1:0] entry_valid;
  logic [31:0]        entry_hash [ENTRIES];
  logic [31:0]        entry_expected [ENTRIES];
  logic [3:0]         allocate_pointer;

  // stage 3 lookup
  logic               lookup;
  logic [31:0]        flow_hash;
  logic [ENTRIES-1:0] entry_match;
  logic               hit;
  logic [3:0]         hit_index;
  logic [31:0]        hit_expected;

  assign lookup = frame_end & frame_tcp;
  assign flow_hash = flow_key[31:0] ^ {flow_key[47:32], flow_key[63:48]} ^ flow_key[95:64] ^ {flow_key[103:96], 24'h000000};

  always_comb begin
    hit_index = '0;
    hit_expected = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      entry_match[i] = entry_valid[i] & (entry_hash[i] == flow_hash);
      hit_index = hit_index | (4'(i) & {4{entry_match[i]}});
      hit_expected = hit_expected | (entry_expected[i] & {32{entry_match[i]}});
    end
    hit = |entry_match;
  end

  logic        lookup_clk;
  logic        lookup_valid;
  logic        lookup_hit;
  logic [3:0]  lookup_index;
  logic [31:0] lookup_hash;
  logic [31:0] lookup_sequence;
  logic [31:0] lookup_expected;
  logic [31:0] lookup_next;

  clock_gate u_lookup_gate (
    .clk        (clk),
    .enable     (lookup | ~rst_n),
    .test_enable(test_enable),
    .gated_clk  (lookup_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      lookup_valid <= 1'b0;
    else
      lookup_valid <= lookup;
  end

  // These registers load only on TCP frame ends, so they still hold this lookup when its
  // entry is written two cycles later.
  always_ff @(posedge lookup_clk) begin
    lookup_hit <= hit;
    lookup_index <= hit ? hit_index : allocate_pointer;
    lookup_hash <= flow_hash;
    lookup_sequence <= tcp_sequence;
    lookup_expected <= hit_expected;
    lookup_next <= tcp_sequence + tcp_advance;
  end

  // stage 4 sequence compare
  logic [31:0] distance;
  logic        behind;
  logic        write_valid;
  logic        write_allocate;

  assign distance = lookup_sequence - lookup_expected;
  assign behind = lookup_hit & distance[31];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sequence_gap <= 1'b0;
      retransmission <= 1'b0;
      flow_index <= '0;
      write_valid <= 1'b0;
      write_allocate <= 1'b0;
    end else begin
      sequence_gap <= lookup_valid & lookup_hit & ~distance[31] & (distance != '0);
      retransmission <= lookup_valid & behind;
      flow_index <= lookup_valid ? lookup_index : 4'd0;
      write_valid <= lookup_valid & ~behind;
      write_allocate <= lookup_valid & ~lookup_hit;
    end
  end

  // stage 5 table write
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic entry_clk;

    clock_gate u_entry_gate (
      .clk        (clk),
      .enable     ((write_valid & (lookup_index == 4'(i))) | ~rst_n),
      .test_enable(test_enable),
      .gated_clk  (entry_clk)
    );

    logic        valid_q;
    logic [31:0] hash_q;
    logic [31:0] expected_q;

    always_ff @(posedge entry_clk) begin
      if (!rst_n)
        valid_q <= 1'b0;
      else
        valid_q <= 1'b1;
      hash_q <= lookup_hash;
      expected_q <= lookup_next;
    end

    assign entry_valid[i] = valid_q;
    assign entry_hash[i] = hash_q;
    assign entry_expected[i] = expected_q;
  end

`ifndef SYNTHESIS
  // The tile can be clocked with rst_n high before the core reset has reached the power
  // controller, so the check waits for the first reset to avoid firing on power-up state.
  logic reset_seen = 1'b0;

  always @(posedge clk)
    if (!rst_n)
      reset_seen <= 1'b1;

  // A lookup must never meet an update that is still in flight.
  always @(posedge clk)
    if (reset_seen & rst_n & lookup)
      assert (!lookup_valid && !write_valid);
`endif

  always_ff @(posedge clk) begin
    if (!rst_n)
      allocate_pointer <= '0;
    else if (write_allocate)
      allocate_pointer <= allocate_pointer + 4'd1;
  end

endmodule
