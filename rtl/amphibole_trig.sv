// amphibole-trig top: eight port tiles on VDD_PORT behind clamps and clock gates, with
// the management crossing, event path, sequencer and power controller on VDD
module amphibole_trig
  import trig_pkg::*;
(
  input  logic          clk_core,
  input  logic          clk_mgmt,
  input  logic          rst_core_n,
  input  logic          rst_mgmt_n,

  input  logic          mac0_tvalid,
  input  logic [127:0]  mac0_tdata,
  input  logic [15:0]   mac0_tkeep,
  input  logic          mac0_tlast,
  input  logic [47:0]   mac0_tuser,
  input  logic          mac1_tvalid,
  input  logic [127:0]  mac1_tdata,
  input  logic [15:0]   mac1_tkeep,
  input  logic          mac1_tlast,
  input  logic [47:0]   mac1_tuser,
  input  logic          mac2_tvalid,
  input  logic [127:0]  mac2_tdata,
  input  logic [15:0]   mac2_tkeep,
  input  logic          mac2_tlast,
  input  logic [47:0]   mac2_tuser,
  input  logic          mac3_tvalid,
  input  logic [127:0]  mac3_tdata,
  input  logic [15:0]   mac3_tkeep,
  input  logic          mac3_tlast,
  input  logic [47:0]   mac3_tuser,
  input  logic          mac4_tvalid,
  input  logic [127:0]  mac4_tdata,
  input  logic [15:0]   mac4_tkeep,
  input  logic          mac4_tlast,
  input  logic [47:0]   mac4_tuser,
  input  logic          mac5_tvalid,
  input  logic [127:0]  mac5_tdata,
  input  logic [15:0]   mac5_tkeep,
  input  logic          mac5_tlast,
  input  logic [47:0]   mac5_tuser,
  input  logic          mac6_tvalid,
  input  logic [127:0]  mac6_tdata,
  input  logic [15:0]   mac6_tkeep,
  input  logic          mac6_tlast,
  input  logic [47:0]   mac6_tuser,
  input  logic          mac7_tvalid,
  input  logic [127:0]  mac7_tdata,
  input  logic [15:0]   mac7_tkeep,
  input  logic          mac7_tlast,
  input  logic [47:0]   mac7_tuser,

  input  logic          mgmt_req_tvalid,
  output logic          mgmt_req_tready,
  input  logic [63:0]   mgmt_req_tdata,
  // tlast of requests is ignored, since every beat is a request of its own
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic          mgmt_req_tlast,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic          mgmt_rsp_tvalid,
  input  logic          mgmt_rsp_tready,
  output logic [63:0]   mgmt_rsp_tdata,
  output logic          mgmt_rsp_tlast,

  output logic          trig_valid,
  output logic [7:0]    trig_vector,
  output logic [39:0]   trig_timestamp,

  input  logic          pwr_off_req,
  input  logic          pwr_rail_good,
  output logic          pwr_off_ack,

  input  logic          scan_en,
  input  logic          scan_mode,
  // the top's own chains (bits 35:32) are stitched by the flow
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [35:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [35:0]   scan_out
);

  localparam int TILE_OUTPUTS = EV_BITS + 84;

  // resets
  logic core_rst_n;
  logic mgmt_rst_n;
  logic core_rst_mgmt_n;
  logic core_reset;
  logic mgmt_reset;
  logic core_reset_in_mgmt;

  reset_sync u_core_reset_sync (
    .clk      (clk_core),
    .rst_in_n (rst_core_n),
    .rst_out_n(core_rst_n)
  );

  reset_sync u_mgmt_reset_sync (
    .clk      (clk_mgmt),
    .rst_in_n (rst_mgmt_n),
    .rst_out_n(mgmt_rst_n)
  );

  reset_sync u_core_reset_mgmt_sync (
    .clk      (clk_mgmt),
    .rst_in_n (rst_core_n),
    .rst_out_n(core_rst_mgmt_n)
  );

  assign core_reset = !core_rst_n;
  assign mgmt_reset = !mgmt_rst_n;
  assign core_reset_in_mgmt = !core_rst_mgmt_n;

  // crossing reset, core side
  // The core side of both FIFOs and the router stay in reset while clk_mgmt holds the
  // link request, and the acknowledge tells clk_mgmt that they are.
  logic link_request;
  logic link_reset;
  logic link_ack;

  sync_bits u_link_sync (
    .clk     (clk_core),
    .data_in (link_request),
    .data_out(link_reset)
  );

  always_ff @(posedge clk_core)
    link_ack <= link_reset;

  // power control and test overrides
  logic       pwr_clock_on;
  logic       tile_clock_ran;
  logic       pwr_clamp_on;
  logic       pwr_tile_reset;
  logic       running;
  logic [2:0] power_state;
  logic       tile_busy;
  logic       clamp_n;
  logic       tile_rst_n;

  power_ctrl u_power (
    .clk           (clk_core),
    .reset         (core_reset),
    .pwr_off_req   (pwr_off_req),
    .pwr_rail_good (pwr_rail_good),
    .pwr_off_ack   (pwr_off_ack),
    .tile_busy     (tile_busy),
    .tile_clock_on (pwr_clock_on),
    .tile_clock_ran(tile_clock_ran),
    .clamp_on      (pwr_clamp_on),
    .tile_reset    (pwr_tile_reset),
    .running       (running),
    .state         (power_state)
  );

  assign clamp_n = !pwr_clamp_on || scan_mode;
  assign tile_rst_n = !pwr_tile_reset || scan_mode;

  // configuration requests to the tiles
  logic [7:0]  cfg_req_valid;
  logic        cfg_req_write;
  logic [7:0]  cfg_req_addr;
  logic [31:0] cfg_req_wdata;

  // tiles
  logic [7:0]                   in_frame;
  logic [7:0]                   tile_clock;
  logic [7:0][TILE_OUTPUTS-1:0] tile_raw;
  logic [7:0][TILE_OUTPUTS-1:0] tile_safe;
  logic [7:0]                   raw_rsp_valid;
  logic [7:0][31:0]             raw_rsp_rdata;
  logic [7:0]                   raw_rsp_error;
  logic [7:0]                   raw_configured;
  logic [7:0]                   raw_ev_valid;
  logic [7:0][EV_BITS-1:0]      raw_ev_bitmap;
  logic [7:0][39:0]             raw_ev_timestamp;
  logic [7:0][3:0]              raw_ev_flow;
  logic [7:0][3:0]              raw_scan_out;

  // port 0
  mac_frame_flag u_frame_0 (
    .clk       (clk_core),
    .reset     (core_reset),
    .beat_valid(mac0_tvalid),
    .beat_last (mac0_tlast),
    .in_frame  (in_frame[0])
  );

  clock_gate u_tile_gate_0 (
    .clk        (clk_core),
    .enable     (pwr_clock_on),
    .test_enable(scan_mode),
    .gated_clk  (tile_clock[0])
  );

  port_tile u_tile_0 (
    .clk_core      (tile_clock[0]),
    .rst_n         (tile_rst_n),
    .mac_tvalid    (mac0_tvalid),
    .mac_tdata     (mac0_tdata),
    .mac_tkeep     (mac0_tkeep),
    .mac_tlast     (mac0_tlast),
    .mac_tuser     (mac0_tuser),
    .mac_in_frame  (in_frame[0]),
    .cfg_req_valid (cfg_req_valid[0]),
    .cfg_req_write (cfg_req_write),
    .cfg_req_addr  (cfg_req_addr),
    .cfg_req_wdata (cfg_req_wdata),
    .cfg_rsp_valid (raw_rsp_valid[0]),
    .cfg_rsp_rdata (raw_rsp_rdata[0]),
    .cfg_rsp_error (raw_rsp_error[0]),
    .cfg_configured(raw_configured[0]),
    .ev_valid      (raw_ev_valid[0]),
    .ev_bitmap     (raw_ev_bitmap[0]),
    .ev_timestamp  (raw_ev_timestamp[0]),
    .ev_flow       (raw_ev_flow[0]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3:0]),
    .scan_out      (raw_scan_out[0])
  );

  iso_clamp #(.WIDTH(TILE_OUTPUTS)) u_clamp_0 (
    .clamp_n (clamp_n),
    .data_in (tile_raw[0]),
    .data_out(tile_safe[0])
  );

  // port 1
  mac_frame_flag u_frame_1 (
    .clk       (clk_core),
    .reset     (core_reset),
    .beat_valid(mac1_tvalid),
    .beat_last (mac1_tlast),
    .in_frame  (in_frame[1])
  );

  clock_gate u_tile_gate_1 (
    .clk        (clk_core),
    .enable     (pwr_clock_on),
    .test_enable(scan_mode),
    .gated_clk  (tile_clock[1])
  );

  port_tile u_tile_1 (
    .clk_core      (tile_clock[1]),
    .rst_n         (tile_rst_n),
    .mac_tvalid    (mac1_tvalid),
    .mac_tdata     (mac1_tdata),
    .mac_tkeep     (mac1_tkeep),
    .mac_tlast     (mac1_tlast),
    .mac_tuser     (mac1_tuser),
    .mac_in_frame  (in_frame[1]),
    .cfg_req_valid (cfg_req_valid[1]),
    .cfg_req_write (cfg_req_write),
    .cfg_req_addr  (cfg_req_addr),
    .cfg_req_wdata (cfg_req_wdata),
    .cfg_rsp_valid (raw_rsp_valid[1]),
    .cfg_rsp_rdata (raw_rsp_rdata[1]),
    .cfg_rsp_error (raw_rsp_error[1]),
    .cfg_configured(raw_configured[1]),
    .ev_valid      (raw_ev_valid[1]),
    .ev_bitmap     (raw_ev_bitmap[1]),
    .ev_timestamp  (raw_ev_timestamp[1]),
    .ev_flow       (raw_ev_flow[1]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:4]),
    .scan_out      (raw_scan_out[1])
  );

  iso_clamp #(.WIDTH(TILE_OUTPUTS)) u_clamp_1 (
    .clamp_n (clamp_n),
    .data_in (tile_raw[1]),
    .data_out(tile_safe[1])
  );

  // port 2
  mac_frame_flag u_frame_2 (
    .clk       (clk_core),
    .reset     (core_reset),
    .beat_valid(mac2_tvalid),
    .beat_last (mac2_tlast),
    .in_frame  (in_frame[2])
  );

  clock_gate u_tile_gate_2 (
    .clk        (clk_core),
    .enable     (pwr_clock_on),
    .test_enable(scan_mode),
    .gated_clk  (tile_clock[2])
  );

  port_tile u_tile_2 (
    .clk_core      (tile_clock[2]),
    .rst_n         (tile_rst_n),
    .mac_tvalid    (mac2_tvalid),
    .mac_tdata     (mac2_tdata),
    .mac_tkeep     (mac2_tkeep),
    .mac_tlast     (mac2_tlast),
    .mac_tuser     (mac2_tuser),
    .mac_in_frame  (in_frame[2]),
    .cfg_req_valid (cfg_req_valid[2]),
    .cfg_req_write (cfg_req_write),
    .cfg_req_addr  (cfg_req_addr),
    .cfg_req_wdata (cfg_req_wdata),
    .cfg_rsp_valid (raw_rsp_valid[2]),
    .cfg_rsp_rdata (raw_rsp_rdata[2]),
    .cfg_rsp_error (raw_rsp_error[2]),
    .cfg_configured(raw_configured[2]),
    .ev_valid      (raw_ev_valid[2]),
    .ev_bitmap     (raw_ev_bitmap[2]),
    .ev_timestamp  (raw_ev_timestamp[2]),
    .ev_flow       (raw_ev_flow[2]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[11:8]),
    .scan_out      (raw_scan_out[2])
  );

  iso_clamp #(.WIDTH(TILE_OUTPUTS)) u_clamp_2 (
    .clamp_n (clamp_n),
    .data_in (tile_raw[2]),
    .data_out(tile_safe[2])
  );

  // port 3
  mac_frame_flag u_frame_3 (
    .clk       (clk_core),
    .reset     (core_reset),
    .beat_valid(mac3_tvalid),
    .beat_last (mac3_tlast),
    .in_frame  (in_frame[3])
  );

  clock_gate u_tile_gate_3 (
    .clk        (clk_core),
    .enable     (pwr_clock_on),
    .test_enable(scan_mode),
    .gated_clk  (tile_clock[3])
  );

  port_tile u_tile_3 (
    .clk_core      (tile_clock[3]),
    .rst_n         (tile_rst_n),
    .mac_tvalid    (mac3_tvalid),
    .mac_tdata     (mac3_tdata),
    .mac_tkeep     (mac3_tkeep),
    .mac_tlast     (mac3_tlast),
    .mac_tuser     (mac3_tuser),
    .mac_in_frame  (in_frame[3]),
    .cfg_req_valid (cfg_req_valid[3]),
    .cfg_req_write (cfg_req_write),
    .cfg_req_addr  (cfg_req_addr),
    .cfg_req_wdata (cfg_req_wdata),
    .cfg_rsp_valid (raw_rsp_valid[3]),
    .cfg_rsp_rdata (raw_rsp_rdata[3]),
    .cfg_rsp_error (raw_rsp_error[3]),
    .cfg_configured(raw_configured[3]),
    .ev_valid      (raw_ev_valid[3]),
    .ev_bitmap     (raw_ev_bitmap[3]),
    .ev_timestamp  (raw_ev_timestamp[3]),
    .ev_flow       (raw_ev_flow[3]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:12]),
    .scan_out      (raw_scan_out[3])
  );

  iso_clamp #(.WIDTH(TILE_OUTPUTS)) u_clamp_3 (
    .clamp_n (clamp_n),
    .data_in (tile_raw[3]),
    .data_out(tile_safe[3])
  );

  // port 4
  mac_frame_flag u_frame_4 (
    .clk       (clk_core),
    .reset     (core_reset),
    .beat_valid(mac4_tvalid),
    .beat_last (mac4_tlast),
    .in_frame  (in_frame[4])
  );

  clock_gate u_tile_gate_4 (
    .clk        (clk_core),
    .enable     (pwr_clock_on),
    .test_enable(scan_mode),
    .gated_clk  (tile_clock[4])
  );

  port_tile u_tile_4 (
    .clk_core      (tile_clock[4]),
    .rst_n         (tile_rst_n),
    .mac_tvalid    (mac4_tvalid),
    .mac_tdata     (mac4_tdata),
    .mac_tkeep     (mac4_tkeep),
    .mac_tlast     (mac4_tlast),
    .mac_tuser     (mac4_tuser),
    .mac_in_frame  (in_frame[4]),
    .cfg_req_valid (cfg_req_valid[4]),
    .cfg_req_write (cfg_req_write),
    .cfg_req_addr  (cfg_req_addr),
    .cfg_req_wdata (cfg_req_wdata),
    .cfg_rsp_valid (raw_rsp_valid[4]),
    .cfg_rsp_rdata (raw_rsp_rdata[4]),
    .cfg_rsp_error (raw_rsp_error[4]),
    .cfg_configured(raw_configured[4]),
    .ev_valid      (raw_ev_valid[4]),
    .ev_bitmap     (raw_ev_bitmap[4]),
    .ev_timestamp  (raw_ev_timestamp[4]),
    .ev_flow       (raw_ev_flow[4]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[19:16]),
    .scan_out      (raw_scan_out[4])
  );

  iso_clamp #(.WIDTH(TILE_OUTPUTS)) u_clamp_4 (
    .clamp_n (clamp_n),
    .data_in (tile_raw[4]),
    .data_out(tile_safe[4])
  );

  // port 5
  mac_frame_flag u_frame_5 (
    .clk       (clk_core),
    .reset     (core_reset),
    .beat_valid(mac5_tvalid),
    .beat_last (mac5_tlast),
    .in_frame  (in_frame[5])
  );

  clock_gate u_tile_gate_5 (
    .clk        (clk_core),
    .enable     (pwr_clock_on),
    .test_enable(scan_mode),
    .gated_clk  (tile_clock[5])
  );

  port_tile u_tile_5 (
    .clk_core      (tile_clock[5]),
    .rst_n         (tile_rst_n),
    .mac_tvalid    (mac5_tvalid),
    .mac_tdata     (mac5_tdata),
    .mac_tkeep     (mac5_tkeep),
    .mac_tlast     (mac5_tlast),
    .mac_tuser     (mac5_tuser),
    .mac_in_frame  (in_frame[5]),
    .cfg_req_valid (cfg_req_valid[5]),
    .cfg_req_write (cfg_req_write),
    .cfg_req_addr  (cfg_req_addr),
    .cfg_req_wdata (cfg_req_wdata),
    .cfg_rsp_valid (raw_rsp_valid[5]),
    .cfg_rsp_rdata (raw_rsp_rdata[5]),
    .cfg_rsp_error (raw_rsp_error[5]),
    .cfg_configured(raw_configured[5]),
    .ev_valid      (raw_ev_valid[5]),
    .ev_bitmap     (raw_ev_bitmap[5]),
    .ev_timestamp  (raw_ev_timestamp[5]),
    .ev_flow       (raw_ev_flow[5]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[23:20]),
    .scan_out      (raw_scan_out[5])
  );

  iso_clamp #(.WIDTH(TILE_OUTPUTS)) u_clamp_5 (
    .clamp_n (clamp_n),
    .data_in (tile_raw[5]),
    .data_out(tile_safe[5])
  );

  // port 6
  mac_frame_flag u_frame_6 (
    .clk       (clk_core),
    .reset     (core_reset),
    .beat_valid(mac6_tvalid),
    .beat_last (mac6_tlast),
    .in_frame  (in_frame[6])
  );

  clock_gate u_tile_gate_6 (
    .clk        (clk_core),
    .enable     (pwr_clock_on),
    .test_enable(scan_mode),
    .gated_clk  (tile_clock[6])
  );

  port_tile u_tile_6 (
    .clk_core      (tile_clock[6]),
    .rst_n         (tile_rst_n),
    .mac_tvalid    (mac6_tvalid),
    .mac_tdata     (mac6_tdata),
    .mac_tkeep     (mac6_tkeep),
    .mac_tlast     (mac6_tlast),
    .mac_tuser     (mac6_tuser),
    .mac_in_frame  (in_frame[6]),
    .cfg_req_valid (cfg_req_valid[6]),
    .cfg_req_write (cfg_req_write),
    .cfg_req_addr  (cfg_req_addr),
    .cfg_req_wdata (cfg_req_wdata),
    .cfg_rsp_valid (raw_rsp_valid[6]),
    .cfg_rsp_rdata (raw_rsp_rdata[6]),
    .cfg_rsp_error (raw_rsp_error[6]),
    .cfg_configured(raw_configured[6]),
    .ev_valid      (raw_ev_valid[6]),
    .ev_bitmap     (raw_ev_bitmap[6]),
    .ev_timestamp  (raw_ev_timestamp[6]),
    .ev_flow       (raw_ev_flow[6]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[27:24]),
    .scan_out      (raw_scan_out[6])
  );

  iso_clamp #(.WIDTH(TILE_OUTPUTS)) u_clamp_6 (
    .clamp_n (clamp_n),
    .data_in (tile_raw[6]),
    .data_out(tile_safe[6])
  );

  // port 7
  mac_frame_flag u_frame_7 (
    .clk       (clk_core),
    .reset     (core_reset),
    .beat_valid(mac7_tvalid),
    .beat_last (mac7_tlast),
    .in_frame  (in_frame[7])
  );

  clock_gate u_tile_gate_7 (
    .clk        (clk_core),
    .enable     (pwr_clock_on),
    .test_enable(scan_mode),
    .gated_clk  (tile_clock[7])
  );

  port_tile u_tile_7 (
    .clk_core      (tile_clock[7]),
    .rst_n         (tile_rst_n),
    .mac_tvalid    (mac7_tvalid),
    .mac_tdata     (mac7_tdata),
    .mac_tkeep     (mac7_tkeep),
    .mac_tlast     (mac7_tlast),
    .mac_tuser     (mac7_tuser),
    .mac_in_frame  (in_frame[7]),
    .cfg_req_valid (cfg_req_valid[7]),
    .cfg_req_write (cfg_req_write),
    .cfg_req_addr  (cfg_req_addr),
    .cfg_req_wdata (cfg_req_wdata),
    .cfg_rsp_valid (raw_rsp_valid[7]),
    .cfg_rsp_rdata (raw_rsp_rdata[7]),
    .cfg_rsp_error (raw_rsp_error[7]),
    .cfg_configured(raw_configured[7]),
    .ev_valid      (raw_ev_valid[7]),
    .ev_bitmap     (raw_ev_bitmap[7]),
    .ev_timestamp  (raw_ev_timestamp[7]),
    .ev_flow       (raw_ev_flow[7]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[31:28]),
    .scan_out      (raw_scan_out[7])
  );

  iso_clamp #(.WIDTH(TILE_OUTPUTS)) u_clamp_7 (
    .clamp_n (clamp_n),
    .data_in (tile_raw[7]),
    .data_out(tile_safe[7])
  );

  // clamped tile outputs
  logic [7:0]              rsp_valid;
  logic [7:0][31:0]        rsp_rdata;
  logic [7:0]              rsp_error;
  logic [7:0]              configured;
  logic [7:0]              ev_valid;
  logic [7:0][EV_BITS-1:0] ev_bitmap;
  logic [7:0][39:0]        ev_timestamp;
  // the flow index of an event has no use in the top, but is clamped like every output
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0][3:0]         ev_flow;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0][3:0]         tile_scan_out;
  logic [7:0]              unconfigured;

  for (genvar t = 0; t < 8; t++) begin : gen_tile_outputs
    assign tile_raw[t] = {raw_ev_valid[t], raw_ev_bitmap[t], raw_ev_timestamp[t], raw_ev_flow[t],
                          raw_rsp_valid[t], raw_rsp_rdata[t], raw_rsp_error[t], raw_configured[t],
                          raw_scan_out[t]};
    assign {ev_valid[t], ev_bitmap[t], ev_timestamp[t], ev_flow[t], rsp_valid[t], rsp_rdata[t],
            rsp_error[t], configured[t], tile_scan_out[t]} = tile_safe[t];
  end

  assign unconfigured = ~configured;

  // scan outputs
  // Every scan output is held low outside scan mode, so none is unknown after reset and
  // none is timed in the functional modes. The flow stitches the top's own four chains
  // onto the tied inputs of their gates.
  logic [3:0] top_scan_tail;

  assign top_scan_tail = 4'd0;
  assign scan_out[31:0] = tile_scan_out & {32{scan_mode}};

  for (genvar c = 0; c < 4; c++) begin : gen_scan_gate
    AND2x2_ASAP7_75t_L u_and (
      .A(top_scan_tail[c]),
      .B(scan_mode),
      .Y(scan_out[32 + c])
    );
  end

  // management interface and crossing
  logic        request_reset;
  logic        request_push;
  logic [51:0] request_word;
  logic        request_full;
  logic        request_pop;
  logic        request_empty;
  logic [51:0] request_data;
  logic        response_reset;
  logic        response_pop;
  logic [56:0] response_data;
  logic        response_empty;
  logic        response_push;
  logic [56:0] response_word;
  logic        response_full;

  mgmt_if u_mgmt (
    .clk            (clk_mgmt),
    .mgmt_reset     (mgmt_reset),
    .core_reset     (core_reset_in_mgmt),
    .mgmt_req_tvalid(mgmt_req_tvalid),
    .mgmt_req_tready(mgmt_req_tready),
    .mgmt_req_tdata (mgmt_req_tdata),
    .mgmt_rsp_tvalid(mgmt_rsp_tvalid),
    .mgmt_rsp_tready(mgmt_rsp_tready),
    .mgmt_rsp_tdata (mgmt_rsp_tdata),
    .mgmt_rsp_tlast (mgmt_rsp_tlast),
    .link_request   (link_request),
    .link_ack       (link_ack),
    .request_reset  (request_reset),
    .request_push   (request_push),
    .request_data   (request_word),
    .request_full   (request_full),
    .response_reset (response_reset),
    .response_pop   (response_pop),
    .response_data  (response_data),
    .response_empty (response_empty)
  );

  cdc_fifo #(.WIDTH(52)) u_request_fifo (
    .write_clk  (clk_mgmt),
    .write_reset(request_reset),
    .write_valid(request_push),
    .write_data (request_word),
    .write_full (request_full),
    .read_clk   (clk_core),
    .read_reset (link_reset),
    .read_pop   (request_pop),
    .read_empty (request_empty),
    .read_data  (request_data)
  );

  cdc_fifo #(.WIDTH(57)) u_response_fifo (
    .write_clk  (clk_core),
    .write_reset(link_reset),
    .write_valid(response_push),
    .write_data (response_word),
    .write_full (response_full),
    .read_clk   (clk_mgmt),
    .read_reset (response_reset),
    .read_pop   (response_pop),
    .read_empty (response_empty),
    .read_data  (response_data)
  );

  // configuration router and top registers
  logic        reg_valid;
  logic        reg_write;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        reg_error;

  cfg_router u_router (
    .clk           (clk_core),
    .reset         (link_reset),
    .hold          (core_reset),
    .request_empty (request_empty),
    .request_data  (request_data),
    .request_pop   (request_pop),
    .response_full (response_full),
    .response_push (response_push),
    .response_data (response_word),
    .running       (running),
    .tile_busy     (tile_busy),
    .tile_clock_ran(tile_clock_ran),
    .unconfigured  (unconfigured),
    .tile_req_valid(cfg_req_valid),
    .tile_req_write(cfg_req_write),
    .tile_req_addr (cfg_req_addr),
    .tile_req_wdata(cfg_req_wdata),
    .tile_rsp_valid(rsp_valid),
    .tile_rsp_rdata(rsp_rdata),
    .tile_rsp_error(rsp_error),
    .reg_valid     (reg_valid),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_rdata     (reg_rdata),
    .reg_error     (reg_error)
  );

  logic [3:0]              hold;
  logic                    seq_enable;
  logic [31:0]             seq_timeout;
  logic [7:0][EV_BITS-1:0] step_cond;
  logic [7:0][7:0]         step_port;
  logic [7:0]              step_enable;
  logic [7:0][31:0]        step_window;
  logic [7:0][31:0]        drop_count;
  logic [7:0]              drop_clear;

  top_regs u_regs (
    .clk          (clk_core),
    .reset        (core_reset),
    .access_valid (reg_valid),
    .access_write (reg_write),
    .access_addr  (reg_addr),
    .access_wdata (reg_wdata),
    .read_data    (reg_rdata),
    .address_error(reg_error),
    .unconfigured (unconfigured),
    .running      (running),
    .power_state  (power_state),
    .drop_count   (drop_count),
    .drop_clear   (drop_clear),
    .hold         (hold),
    .seq_enable   (seq_enable),
    .seq_timeout  (seq_timeout),
    .step_cond    (step_cond),
    .step_port    (step_port),
    .step_enable  (step_enable),
    .step_window  (step_window)
  );

  // event path
  logic [7:0]              pop;
  logic [7:0]              head_valid;
  logic [7:0]              head_ready;
  logic [7:0][39:0]        head_time;
  logic [7:0][EV_BITS-1:0] head_bitmap;
  logic [7:0]              next_valid;
  logic [7:0][39:0]        next_time;
  logic [7:0][1:0][39:0]   candidate_time;

  event_buffer u_buffers (
    .clk           (clk_core),
    .reset         (core_reset),
    .tile_clock_ran(tile_clock_ran),
    .ev_valid      (ev_valid),
    .ev_bitmap     (ev_bitmap),
    .ev_timestamp  (ev_timestamp),
    .hold          (hold),
    .pop           (pop),
    .head_valid    (head_valid),
    .head_ready    (head_ready),
    .head_time     (head_time),
    .head_bitmap   (head_bitmap),
    .next_valid    (next_valid),
    .next_time     (next_time),
    .candidate_time(candidate_time),
    .drop_clear    (drop_clear),
    .drop_count    (drop_count)
  );

  logic                first_valid;
  logic [2:0]          first_port;
  logic [39:0]         first_time;
  logic [EV_BITS-1:0]  first_bitmap;
  logic                second_valid;
  logic [2:0]          second_port;
  logic [39:0]         second_time;
  logic [EV_BITS-1:0]  second_bitmap;

  event_merge u_merge (
    .clk           (clk_core),
    .reset         (core_reset),
    .head_valid    (head_valid),
    .head_ready    (head_ready),
    .head_time     (head_time),
    .head_bitmap   (head_bitmap),
    .next_valid    (next_valid),
    .next_time     (next_time),
    .candidate_time(candidate_time),
    .pop           (pop),
    .first_valid   (first_valid),
    .first_port    (first_port),
    .first_time    (first_time),
    .first_bitmap  (first_bitmap),
    .second_valid  (second_valid),
    .second_port   (second_port),
    .second_time   (second_time),
    .second_bitmap (second_bitmap)
  );

  logic        trig_valid_next;
  logic [7:0]  trig_vector_next;
  logic [39:0] trig_time_next;

  trigger_seq u_sequencer (
    .clk             (clk_core),
    .reset           (core_reset),
    .first_valid     (first_valid),
    .first_port      (first_port),
    .first_time      (first_time),
    .first_bitmap    (first_bitmap),
    .second_valid    (second_valid),
    .second_port     (second_port),
    .second_time     (second_time),
    .second_bitmap   (second_bitmap),
    .seq_enable      (seq_enable),
    .seq_timeout     (seq_timeout),
    .step_cond       (step_cond),
    .step_port       (step_port),
    .step_enable     (step_enable),
    .step_window     (step_window),
    .trig_valid_next (trig_valid_next),
    .trig_vector_next(trig_vector_next),
    .trig_time_next  (trig_time_next)
  );

  trigger_out u_trigger (
    .clk           (clk_core),
    .reset         (core_reset),
    .valid_next    (trig_valid_next),
    .vector_next   (trig_vector_next),
    .time_next     (trig_time_next),
    .trig_valid    (trig_valid),
    .trig_vector   (trig_vector),
    .trig_timestamp(trig_timestamp)
  );

endmodule
