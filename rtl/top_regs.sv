// Top register file, written and read by the configuration router
module top_regs
  import trig_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,

  input  logic                    access_valid,
  input  logic                    access_write,
  input  logic [7:0]              access_addr,
  input  logic [31:0]             access_wdata,
  output logic [31:0]             read_data,
  output logic                    address_error,

  input  logic [7:0]              unconfigured,
  input  logic                    running,
  input  logic [2:0]              power_state,
  input  logic [7:0][31:0]        drop_count,
  output logic [7:0]              drop_clear,

  output logic [3:0]              hold,
  output logic                    seq_enable,
  output logic [31:0]             seq_timeout,
  output logic [7:0][EV_BITS-1:0] step_cond,
  output logic [7:0][7:0]         step_port,
  output logic [7:0]              step_enable,
  output logic [7:0][31:0]        step_window
);

  // decode
  logic       is_status;
  logic       is_hold;
  logic       is_seq_ctrl;
  logic       is_seq_timeout;
  logic       is_drops;
  logic       is_step;
  logic [2:0] index;
  logic [1:0] field;
  logic       write;

  assign is_status = access_addr == 8'h00;
  assign is_hold = access_addr == 8'h01;
  assign is_seq_ctrl = access_addr == 8'h02;
  assign is_seq_timeout = access_addr == 8'h03;
  assign is_drops = access_addr[7:3] == 5'b0_0001;
  assign is_step = access_addr[7:5] == 3'b001 && access_addr[1:0] != 2'd3;
  assign index = is_drops ? access_addr[2:0] : access_addr[4:2];
  assign field = access_addr[1:0];
  assign address_error = !(is_status || is_hold || is_seq_ctrl || is_seq_timeout || is_drops || is_step);
  assign write = access_valid && access_write;

  // registers
  always_ff @(posedge clk) begin
    if (reset) begin
      hold <= 4'd2;
      seq_enable <= 1'b0;
      seq_timeout <= 32'hFFFF_FFFF;
    end else if (write) begin
      if (is_hold)
        hold <= access_wdata[3:0];
      if (is_seq_ctrl)
        seq_enable <= access_wdata[0];
      if (is_seq_timeout)
        seq_timeout <= access_wdata;
    end
  end

  for (genvar k = 0; k < 8; k++) begin : gen_step
    logic selected;

    assign selected = write && is_step && index == k;

    always_ff @(posedge clk) begin
      if (reset) begin
        step_cond[k] <= '0;
        step_port[k] <= '0;
        step_enable[k] <= 1'b0;
        step_window[k] <= '0;
      end else if (selected) begin
        if (field == 2'd0)
          step_cond[k] <= access_wdata[EV_BITS-1:0];
        if (field == 2'd1) begin
          step_port[k] <= access_wdata[7:0];
          step_enable[k] <= access_wdata[31];
        end
        if (field == 2'd2)
          step_window[k] <= access_wdata;
      end
    end

    assign drop_clear[k] = write && is_drops && index == k;
  end

  // read
  always_comb begin
    read_data = '0;
    if (is_status)
      read_data = {20'd0, power_state, running, unconfigured};
    if (is_hold)
      read_data = {28'd0, hold};
    if (is_seq_ctrl)
      read_data = {31'd0, seq_enable};
    if (is_seq_timeout)
      read_data = seq_timeout;
    if (is_drops)
      read_data = drop_count[index];
    if (is_step && field == 2'd0)
      read_data = {{(32 - EV_BITS){1'b0}}, step_cond[index]};
    if (is_step && field == 2'd1)
      read_data = {step_enable[index], 23'd0, step_port[index]};
    if (is_step && field == 2'd2)
      read_data = step_window[index];
  end

endmodule
