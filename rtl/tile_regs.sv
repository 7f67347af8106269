// Tile register file. A request is registered at the pins and executed in the next cycle, and
// the response registers load on the edge after that, so the response strobe comes exactly
// two cycles after the request strobe. A read returns the register as it stands in the cycle
// after the request. Every register has its own clock gate, opened by a
// write to its address or by reset, and most of them reset to zero through the write data.
module tile_regs
  import trig_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 test_enable,
  input  logic                                 cfg_req_valid,
  input  logic                                 cfg_req_write,
  input  logic [7:0]                           cfg_req_addr,
  input  logic [31:0]                          cfg_req_wdata,
  output logic                                 cfg_rsp_valid,
  output logic [31:0]                          cfg_rsp_rdata,
  output logic                                 cfg_rsp_error,
  output logic                                 cfg_configured,
  input  logic [EV_BITS-1:0][31:0]             count,
  output logic                                 parse_enable,
  output logic [KEY_CONDITIONS-1:0][103:0]     condition_value,
  output logic [KEY_CONDITIONS-1:0][103:0]     condition_mask,
  output logic [KEY_CONDITIONS-1:0]            condition_enable,
  output logic [KEY_CONDITIONS-1:0]            condition_require_ipv4,
  output logic [PATTERNS-1:0][31:0]            pattern_value,
  output logic [PATTERNS-1:0][31:0]            pattern_mask,
  output logic [PATTERNS-1:0]                  pattern_enable,
  output logic [EV_BITS-1:0][15:0]             reach_count,
  output logic [EV_BITS-1:0]                   reach_always,
  output logic [EV_BITS-1:0]                   count_write,
  output logic [31:0]                          count_write_data
);

  localparam logic [7:0] CTRL = 8'h00;
  localparam logic [7:0] INFO = 8'h01;
  localparam logic [7:0] COND_ENABLE = 8'h04;
  localparam logic [7:0] PAT_ENABLE = 8'h05;
  localparam logic [7:0] COND_VALUE = 8'h10;
  localparam logic [7:0] COND_MASK = 8'h14;
  localparam logic [7:0] PAT_VALUE = 8'h50;
  localparam logic [7:0] PAT_MASK = 8'h51;
  localparam logic [7:0] COUNT = 8'h80;
  localparam logic [7:0] THRESHOLD = 8'hA0;

  // request registers
  logic        request_clk;
  logic        request_valid;
  logic        request_write;
  logic [7:0]  request_address;
  logic [31:0] request_data;

  clock_gate u_request_gate (
    .clk        (clk),
    .enable     (cfg_req_valid | ~rst_n),
    .test_enable(test_enable),
    .gated_clk  (request_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      request_valid <= 1'b0;
    else
      request_valid <= cfg_req_valid;
  end

  always_ff @(posedge request_clk) begin
    request_write <= cfg_req_write;
    request_address <= cfg_req_addr;
    request_data <= cfg_req_wdata;
  end

  // write decode
  logic        write_strobe;
  logic [31:0] write_data;
  logic        write_control;
  logic        write_condition_enable;
  logic        write_pattern_enable;

  assign write_strobe = request_valid & request_write;
  assign write_data = request_data & {32{rst_n}};
  assign write_control = write_strobe & (request_address == CTRL);
  assign write_condition_enable = write_strobe & (request_address == COND_ENABLE);
  assign write_pattern_enable = write_strobe & (request_address == PAT_ENABLE);

  // control
  always_ff @(posedge clk) begin
    if (!rst_n)
      parse_enable <= 1'b0;
    else if (write_control)
      parse_enable <= request_data[0];
  end

  assign cfg_configured = parse_enable;

  // enables
  logic enable_clk;

  clock_gate u_enable_gate (
    .clk        (clk),
    .enable     (write_condition_enable | write_pattern_enable | ~rst_n),
    .test_enable(test_enable),
    .gated_clk  (enable_clk)
  );

  always_ff @(posedge enable_clk) begin
    if (!rst_n | write_condition_enable) begin
      condition_enable <= write_data[KEY_CONDITIONS-1:0];
      condition_require_ipv4 <= write_data[8 +: KEY_CONDITIONS];
    end
    if (!rst_n | write_pattern_enable)
      pattern_enable <= write_data[PATTERNS-1:0];
  end

  // key conditions: words 0 to 2 are 32 bits, word 3 holds the protocol only
  for (genvar c = 0; c < KEY_CONDITIONS; c++) begin : g_condition
    for (genvar w = 0; w < 4; w++) begin : g_word
      logic value_clk;
      logic mask_clk;

      clock_gate u_value_gate (
        .clk        (clk),
        .enable     ((write_strobe & (request_address == COND_VALUE + 8'(8 * c + w))) | ~rst_n),
        .test_enable(test_enable),
        .gated_clk  (value_clk)
      );

      clock_gate u_mask_gate (
        .clk        (clk),
        .enable     ((write_strobe & (request_address == COND_MASK + 8'(8 * c + w))) | ~rst_n),
        .test_enable(test_enable),
        .gated_clk  (mask_clk)
      );

      localparam int WIDTH = (w < 3) ? 32 : 8;

      logic [WIDTH-1:0] value_q;
      logic [WIDTH-1:0] mask_q;

      always_ff @(posedge value_clk)
        value_q <= write_data[WIDTH-1:0];

      always_ff @(posedge mask_clk)
        mask_q <= write_data[WIDTH-1:0];

      assign condition_value[c][32 * w +: WIDTH] = value_q;
      assign condition_mask[c][32 * w +: WIDTH] = mask_q;
    end
  end

  // payload patterns
  for (genvar k = 0; k < PATTERNS; k++) begin : g_pattern
    logic value_clk;
    logic mask_clk;

    clock_gate u_value_gate (
      .clk        (clk),
      .enable     ((write_strobe & (request_address == PAT_VALUE + 8'(2 * k))) | ~rst_n),
      .test_enable(test_enable),
      .gated_clk  (value_clk)
    );

    clock_gate u_mask_gate (
      .clk        (clk),
      .enable     ((write_strobe & (request_address == PAT_MASK + 8'(2 * k))) | ~rst_n),
      .test_enable(test_enable),
      .gated_clk  (mask_clk)
    );

    logic [31:0] value_q;
    logic [31:0] mask_q;

    always_ff @(posedge value_clk)
      value_q <= write_data;

    always_ff @(posedge mask_clk)
      mask_q <= write_data;

    assign pattern_value[k] = value_q;
    assign pattern_mask[k] = mask_q;
  end

  // Thresholds are kept as the count before the increment that reaches them, which is the
  // threshold minus one, so the counters compare without adding. Threshold 0 is kept as
  // minus one and reaches always. Reads add the one back.
  logic [16:0] write_limit;

  assign write_limit = {1'b0, request_data[15:0]} - 17'd1;

  for (genvar i = 0; i < EV_BITS; i++) begin : g_threshold
    logic        threshold_clk;
    logic [16:0] limit_q;

    clock_gate u_threshold_gate (
      .clk        (clk),
      .enable     ((write_strobe & (request_address == THRESHOLD + 8'(i))) | ~rst_n),
      .test_enable(test_enable),
      .gated_clk  (threshold_clk)
    );

    always_ff @(posedge threshold_clk) begin
      if (!rst_n)
        limit_q <= '1;
      else
        limit_q <= write_limit;
    end

    assign reach_always[i] = limit_q[16];
    assign reach_count[i] = limit_q[15:0];
  end

  // counter writes
  for (genvar i = 0; i < EV_BITS; i++) begin : g_count_write
    assign count_write[i] = write_strobe & (request_address == COUNT + 8'(i));
  end

  assign count_write_data = request_data;

  // Reads decode the registered request address, so the read path has the whole cycle from
  // the request registers to the response registers. The pattern and condition words are
  // gathered by a chain that visits the patterns and then the conditions, so that their
  // registers can stay beside the compares that they feed and only the chain runs along
  // the strip. Each stage joins two neighbouring slots, which halves the chain's depth.
  // Writes use the same registered request.
  localparam int CONTROL_WORDS = 4;
  localparam int SLOTS = PATTERNS + KEY_CONDITIONS;
  localparam int STAGES = (SLOTS + 1) / 2;

  logic [CONTROL_WORDS-1:0] control_selected;
  logic [31:0]              control_word [CONTROL_WORDS];
  logic [2*PATTERNS-1:0]    pattern_selected;
  logic [8*KEY_CONDITIONS-1:0] condition_selected;
  logic [2*STAGES-1:0][31:0] slot_read;
  logic [STAGES-1:0][31:0]  chain;
  logic [EV_BITS-1:0]       count_selected;
  logic [EV_BITS-1:0]       threshold_selected;
  logic [31:0]              control_read;
  logic [31:0]              count_read;
  logic [15:0]              threshold_read;

  assign control_selected[0] = (request_address == CTRL);
  assign control_word[0] = {31'd0, parse_enable};
  assign control_selected[1] = (request_address == INFO);
  assign control_word[1] = {16'd0, 8'(EV_BITS), 8'(PATTERNS)};
  assign control_selected[2] = (request_address == COND_ENABLE);
  assign control_word[2] = {16'd0, 8'(condition_require_ipv4), 8'(condition_enable)};
  assign control_selected[3] = (request_address == PAT_ENABLE);
  assign control_word[3] = 32'(pattern_enable);

  // pattern slots
  for (genvar k = 0; k < PATTERNS; k++) begin : g_pattern_read
    assign pattern_selected[2 * k] = (request_address == PAT_VALUE + 8'(2 * k));
    assign pattern_selected[2 * k + 1] = (request_address == PAT_MASK + 8'(2 * k));
    assign slot_read[k] = (pattern_value[k] & {32{pattern_selected[2 * k]}}) |
                          (pattern_mask[k] & {32{pattern_selected[2 * k + 1]}});
  end

  // condition slots
  for (genvar c = 0; c < KEY_CONDITIONS; c++) begin : g_condition_read
    logic [7:0][31:0] word;

    for (genvar w = 0; w < 4; w++) begin : g_word
      localparam int WIDTH = (w < 3) ? 32 : 8;

      assign condition_selected[8 * c + w] = (request_address == COND_VALUE + 8'(8 * c + w));
      assign word[w] = 32'(condition_value[c][32 * w +: WIDTH]) & {32{condition_selected[8 * c + w]}};
      assign condition_selected[8 * c + 4 + w] = (request_address == COND_MASK + 8'(8 * c + w));
      assign word[4 + w] = 32'(condition_mask[c][32 * w +: WIDTH]) & {32{condition_selected[8 * c + 4 + w]}};
    end

    assign slot_read[PATTERNS + c] = word[0] | word[1] | word[2] | word[3] | word[4] | word[5] | word[6] | word[7];
  end

  // An odd slot count leaves the last stage one word short
  if (SLOTS < 2 * STAGES) begin : g_pad
    assign slot_read[SLOTS] = '0;
  end

  // read chain
  assign chain[0] = slot_read[0] | slot_read[1];

  for (genvar s = 1; s < STAGES; s++) begin : g_chain
    read_merge u_merge (
      .upstream  (chain[s - 1]),
      .local_data({slot_read[2 * s + 1], slot_read[2 * s]}),
      .merged    (chain[s])
    );
  end

  for (genvar i = 0; i < EV_BITS; i++) begin : g_counter_read
    assign count_selected[i] = (request_address == COUNT + 8'(i));
    assign threshold_selected[i] = (request_address == THRESHOLD + 8'(i));
  end

  always_comb begin
    control_read = '0;
    for (int r = 0; r < CONTROL_WORDS; r++)
      control_read = control_read | (control_word[r] & {32{control_selected[r]}});
    count_read = '0;
    threshold_read = '0;
    for (int i = 0; i < EV_BITS; i++) begin
      count_read = count_read | (count[i] & {32{count_selected[i]}});
      threshold_read = threshold_read | (reach_count[i] & {16{threshold_selected[i]}});
    end
  end

  logic        threshold_hit;
  logic        address_known;
  logic [31:0] read_data;

  assign threshold_hit = |threshold_selected;
  assign address_known = (|control_selected) | (|pattern_selected) | (|condition_selected) | (|count_selected) |
                         threshold_hit;
  assign read_data = control_read | chain[STAGES-1] | count_read | ({16'd0, threshold_read + 16'd1} & {32{threshold_hit}});

  // response registers
  logic response_clk;

  clock_gate u_response_gate (
    .clk        (clk),
    .enable     (request_valid | ~rst_n),
    .test_enable(test_enable),
    .gated_clk  (response_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      cfg_rsp_valid <= 1'b0;
    else
      cfg_rsp_valid <= request_valid;
  end

  always_ff @(posedge response_clk) begin
    cfg_rsp_error <= rst_n & ~address_known;
    cfg_rsp_rdata <= (rst_n & address_known & ~request_write) ? read_data : 32'd0;
  end

endmodule
