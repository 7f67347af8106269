// Management stream interface in clk_mgmt. Request beats are packed into the request
// FIFO and response records leave the response FIFO as the presented beat. Either reset
// closes the request path at once and holds the crossing in reset through a handshake
// with the core side: the request write pointer is cleared only once the core has
// stopped reading, and mgmt_req_tready stays low until the core side has let go again.
module mgmt_if (
  input  logic        clk,
  input  logic        mgmt_reset,
  input  logic        core_reset,

  input  logic        mgmt_req_tvalid,
  output logic        mgmt_req_tready,
  // reserved request bits 51:40 are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] mgmt_req_tdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        mgmt_rsp_tvalid,
  input  logic        mgmt_rsp_tready,
  output logic [63:0] mgmt_rsp_tdata,
  output logic        mgmt_rsp_tlast,

  output logic        link_request,
  input  logic        link_ack,

  output logic        request_reset,
  output logic        request_push,
  output logic [51:0] request_data,
  input  logic        request_full,

  output logic        response_reset,
  output logic        response_pop,
  input  logic [56:0] response_data,
  input  logic        response_empty
);

  // crossing reset handshake
  logic hold;
  logic ack_seen;
  logic cleared;

  assign hold = mgmt_reset | core_reset;

  sync_bits u_ack_sync (
    .clk     (clk),
    .data_in (link_ack),
    .data_out(ack_seen)
  );

  // The write pointer is cleared one cycle before the request drops, so the core sees
  // the cleared pointer no later than its own release.
  always_ff @(posedge clk) begin
    if (hold) begin
      link_request <= 1'b1;
      cleared <= 1'b0;
    end else begin
      cleared <= link_request & ack_seen;
      if (cleared)
        link_request <= 1'b0;
    end
  end

  assign request_reset = link_request & ack_seen;
  assign response_reset = link_request;

  // requests
  assign mgmt_req_tready = !hold && !link_request && !ack_seen && !request_full;
  assign request_push = mgmt_req_tvalid && mgmt_req_tready;
  assign request_data = {mgmt_req_tdata[63:52], mgmt_req_tdata[39:0]};

  // responses
  assign response_pop = !response_empty && !hold && !link_request && (!mgmt_rsp_tvalid || mgmt_rsp_tready);
  assign mgmt_rsp_tlast = 1'b1;

  always_ff @(posedge clk) begin
    if (mgmt_reset) begin
      mgmt_rsp_tvalid <= 1'b0;
      mgmt_rsp_tdata <= '0;
    end else if (response_pop) begin
      mgmt_rsp_tvalid <= 1'b1;
      mgmt_rsp_tdata <= {response_data[56:41], 7'd0, response_data[40:0]};
    end else if (mgmt_rsp_tready) begin
      mgmt_rsp_tvalid <= 1'b0;
    end
  end

endmodule
