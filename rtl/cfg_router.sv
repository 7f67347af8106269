// Configuration router in clk_core. It takes one request at a time from the request
// FIFO, serves the top registers at once and forwards a tile request only while the
// power controller is running, then waits for the tile's answer or 32 cycles. Exactly
// one response record is queued per request. A tile answer that arrives while no
// request waits for that tile is ignored.
module cfg_router (
  input  logic             clk,
  input  logic             reset,
  input  logic             hold,

  input  logic             request_empty,
  input  logic [51:0]      request_data,
  output logic             request_pop,
  input  logic             response_full,
  output logic             response_push,
  output logic [56:0]      response_data,

  input  logic             running,
  output logic             tile_busy,
  input  logic             tile_clock_ran,
  input  logic [7:0]       unconfigured,

  output logic [7:0]       tile_req_valid,
  output logic             tile_req_write,
  output logic [7:0]       tile_req_addr,
  output logic [31:0]      tile_req_wdata,
  input  logic [7:0]       tile_rsp_valid,
  input  logic [7:0][31:0] tile_rsp_rdata,
  input  logic [7:0]       tile_rsp_error,

  output logic             reg_valid,
  output logic             reg_write,
  output logic [7:0]       reg_addr,
  output logic [31:0]      reg_wdata,
  input  logic [31:0]      reg_rdata,
  input  logic             reg_error
);

  typedef enum logic [1:0] {
    IDLE,
    DECODE,
    WAIT_TILE,
    RESPOND
  } state_t;

  localparam logic [3:0] DONE = 4'd0;
  localparam logic [3:0] ADDRESS_ERROR = 4'd1;
  localparam logic [3:0] TILE_OFF = 4'd2;
  localparam logic [3:0] TILE_TIMEOUT = 4'd3;
  localparam logic [3:0] NO_TARGET = 4'd4;

  // A tile answers 2 cycles after the strobe and the answer register adds one, so a
  // tile answer at the pins up to 32 cycles after the strobe is seen by count 33.
  localparam logic [5:0] ANSWER_LIMIT = 6'd33;

  state_t      state;
  logic [6:0]  tag;
  logic [3:0]  target;
  logic [7:0]  target_tile;
  logic [5:0]  count;
  logic [3:0]  status;
  logic        flag;
  logic [31:0] rdata;

  // request
  assign request_pop = state == IDLE && !request_empty && !hold;

  always_ff @(posedge clk) begin
    if (request_pop) begin
      tile_req_write <= request_data[51];
      tag <= request_data[50:44];
      target <= request_data[43:40];
      target_tile <= request_data[43] ? 8'd0 : 8'd1 << request_data[42:40];
      tile_req_addr <= request_data[39:32];
      tile_req_wdata <= request_data[31:0];
    end
  end

  // top registers
  assign reg_valid = state == DECODE && target == 4'd8;
  assign reg_write = tile_req_write;
  assign reg_addr = tile_req_addr;
  assign reg_wdata = tile_req_wdata;

  // tile answer, taken only from the addressed tile in a cycle its clock ran
  logic        answer_valid;
  logic [31:0] answer_rdata;
  logic        answer_error;
  logic [31:0] selected_rdata;

  always_comb begin
    selected_rdata = '0;
    for (int t = 0; t < 8; t++)
      selected_rdata = selected_rdata | ({32{target_tile[t]}} & tile_rsp_rdata[t]);
  end

  always_ff @(posedge clk) begin
    if (reset)
      answer_valid <= 1'b0;
    else
      answer_valid <= tile_clock_ran & (|(target_tile & tile_rsp_valid));
    answer_rdata <= selected_rdata;
    answer_error <= |(target_tile & tile_rsp_error);
  end

  // sequence
  logic tile_unconfigured;

  assign tile_unconfigured = |(target_tile & unconfigured);

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      tile_req_valid <= '0;
      count <= '0;
      status <= DONE;
      flag <= 1'b0;
      rdata <= '0;
    end else begin
      tile_req_valid <= '0;
      case (state)
        IDLE: begin
          if (request_pop)
            state <= DECODE;
        end

        DECODE: begin
          state <= RESPOND;
          flag <= 1'b0;
          rdata <= '0;
          if (target == 4'd8) begin
            status <= reg_error ? ADDRESS_ERROR : DONE;
            if (!tile_req_write && !reg_error)
              rdata <= reg_rdata;
          end else if (target[3]) begin
            status <= NO_TARGET;
          end else if (!running) begin
            status <= TILE_OFF;
            flag <= tile_unconfigured;
          end else begin
            tile_req_valid <= target_tile;
            count <= '0;
            state <= WAIT_TILE;
          end
        end

        WAIT_TILE: begin
          flag <= tile_unconfigured;
          if (answer_valid) begin
            status <= answer_error ? ADDRESS_ERROR : DONE;
            if (!tile_req_write && !answer_error)
              rdata <= answer_rdata;
            state <= RESPOND;
          end else if (count == ANSWER_LIMIT) begin
            status <= TILE_TIMEOUT;
            state <= RESPOND;
          end else begin
            count <= count + 6'd1;
          end
        end

        RESPOND: begin
          if (!response_full)
            state <= IDLE;
        end
      endcase
    end
  end

  assign tile_busy = state == WAIT_TILE;
  assign response_push = state == RESPOND && !response_full;
  assign response_data = {tile_req_write, tag, target, status, flag, tile_req_addr, rdata};

endmodule
