// Port tile whose every output is unknown, standing in for a tile on a rail that is off
module port_tile
  import trig_pkg::*;
(
  input  logic               clk_core,
  input  logic               rst_n,
  input  logic               mac_tvalid,
  input  logic [127:0]       mac_tdata,
  input  logic [15:0]        mac_tkeep,
  input  logic               mac_tlast,
  input  logic [47:0]        mac_tuser,
  input  logic               mac_in_frame,
  input  logic               cfg_req_valid,
  input  logic               cfg_req_write,
  input  logic [7:0]         cfg_req_addr,
  input  logic [31:0]        cfg_req_wdata,
  output logic               cfg_rsp_valid,
  output logic [31:0]        cfg_rsp_rdata,
  output logic               cfg_rsp_error,
  output logic               cfg_configured,
  output logic               ev_valid,
  output logic [EV_BITS-1:0] ev_bitmap,
  output logic [39:0]        ev_timestamp,
  output logic [3:0]         ev_flow,
  input  logic               scan_en,
  input  logic [3:0]         scan_in,
  output logic [3:0]         scan_out
);

  assign cfg_rsp_valid = 'x;
  assign cfg_rsp_rdata = 'x;
  assign cfg_rsp_error = 'x;
  assign cfg_configured = 'x;
  assign ev_valid = 'x;
  assign ev_bitmap = 'x;
  assign ev_timestamp = 'x;
  assign ev_flow = 'x;
  assign scan_out = 'x;

  // tile clock edges seen, for the bench to tell how far a power-up got
  integer edges_in_reset = 0;
  integer edges_released = 0;

  always @(posedge clk_core)
    if (rst_n === 1'b0)
      edges_in_reset = edges_in_reset + 1;
    else
      edges_released = edges_released + 1;

endmodule
