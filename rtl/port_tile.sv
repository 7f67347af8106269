// Port tile: parses one MAC receive stream and gives one event record per frame that hits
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

  // Scan chains are stitched by the flow. Timestamp bits 47:40 are not used.
  logic unused_inputs;

  assign unused_inputs = ^{mac_tuser[47:40], scan_in};
  assign scan_out = 4'd0;

  // configuration
  logic                                 parse_enable;
  logic [KEY_CONDITIONS-1:0][103:0]     condition_value;
  logic [KEY_CONDITIONS-1:0][103:0]     condition_mask;
  logic [KEY_CONDITIONS-1:0]            condition_enable;
  logic [KEY_CONDITIONS-1:0]            condition_require_ipv4;
  logic [PATTERNS-1:0][31:0]            pattern_value;
  logic [PATTERNS-1:0][31:0]            pattern_mask;
  logic [PATTERNS-1:0]                  pattern_enable;
  logic [EV_BITS-1:0][15:0]             reach_count;
  logic [EV_BITS-1:0]                   reach_always;
  logic [EV_BITS-1:0]                   count_write;
  logic [31:0]                          count_write_data;
  logic [EV_BITS-1:0][31:0]             count;

  tile_regs u_tile_regs (
    .clk                   (clk_core),
    .rst_n                 (rst_n),
    .test_enable           (scan_en),
    .cfg_req_valid         (cfg_req_valid),
    .cfg_req_write         (cfg_req_write),
    .cfg_req_addr          (cfg_req_addr),
    .cfg_req_wdata         (cfg_req_wdata),
    .cfg_rsp_valid         (cfg_rsp_valid),
    .cfg_rsp_rdata         (cfg_rsp_rdata),
    .cfg_rsp_error         (cfg_rsp_error),
    .cfg_configured        (cfg_configured),
    .count                 (count),
    .parse_enable          (parse_enable),
    .condition_value       (condition_value),
    .condition_mask        (condition_mask),
    .condition_enable      (condition_enable),
    .condition_require_ipv4(condition_require_ipv4),
    .pattern_value         (pattern_value),
    .pattern_mask          (pattern_mask),
    .pattern_enable        (pattern_enable),
    .reach_count           (reach_count),
    .reach_always          (reach_always),
    .count_write           (count_write),
    .count_write_data      (count_write_data)
  );

  // input stage
  logic         beat_valid;
  logic         beat_first;
  logic         beat_last;
  logic [3:0]   beat_index;
  logic [127:0] beat_data;
  logic [15:0]  beat_keep;
  logic [39:0]  beat_timestamp;
  logic [WINDOW_COPIES-1:0][127:0] window_data;
  logic [WINDOW_COPIES-1:0][15:0]  window_keep;
  logic [WINDOW_COPIES-1:0][23:0]  window_carry;

  rx_input u_rx_input (
    .clk           (clk_core),
    .rst_n         (rst_n),
    .test_enable   (scan_en),
    .mac_tvalid    (mac_tvalid),
    .mac_tdata     (mac_tdata),
    .mac_tkeep     (mac_tkeep),
    .mac_tlast     (mac_tlast),
    .mac_timestamp (mac_tuser[39:0]),
    .mac_in_frame  (mac_in_frame),
    .parse_enable  (parse_enable),
    .beat_valid    (beat_valid),
    .beat_first    (beat_first),
    .beat_last     (beat_last),
    .beat_index    (beat_index),
    .beat_data     (beat_data),
    .beat_keep     (beat_keep),
    .beat_timestamp(beat_timestamp),
    .window_data   (window_data),
    .window_keep   (window_keep),
    .window_carry  (window_carry)
  );

  // header extractor
  logic signed [7:0] first_window_ethernet;
  logic signed [7:0] first_window_ipv4;
  logic signed [7:0] first_window_transport;
  logic              frame_end;
  logic [39:0]       frame_timestamp;
  logic [103:0]      flow_key;
  logic              frame_ipv4;
  logic              frame_transport;
  logic              frame_tcp;
  logic [31:0]       tcp_sequence;
  logic [31:0]       tcp_advance;

  header_extract u_header_extract (
    .clk                   (clk_core),
    .rst_n                 (rst_n),
    .test_enable           (scan_en),
    .beat_valid            (beat_valid),
    .beat_first            (beat_first),
    .beat_last             (beat_last),
    .beat_index            (beat_index),
    .beat_data             (beat_data),
    .beat_keep             (beat_keep),
    .beat_timestamp        (beat_timestamp),
    .first_window_ethernet (first_window_ethernet),
    .first_window_ipv4     (first_window_ipv4),
    .first_window_transport(first_window_transport),
    .frame_end             (frame_end),
    .frame_timestamp       (frame_timestamp),
    .flow_key              (flow_key),
    .frame_ipv4            (frame_ipv4),
    .frame_transport       (frame_transport),
    .frame_tcp             (frame_tcp),
    .tcp_sequence          (tcp_sequence),
    .tcp_advance           (tcp_advance)
  );

  // payload patterns
  logic [PATTERNS-1:0] pattern_hit;

  pattern_match u_pattern_match (
    .clk                   (clk_core),
    .rst_n                 (rst_n),
    .test_enable           (scan_en),
    .beat_valid            (beat_valid),
    .beat_first            (beat_first),
    .beat_data             (window_data),
    .beat_keep             (window_keep),
    .carry_data            (window_carry),
    .first_window_ethernet (first_window_ethernet),
    .first_window_ipv4     (first_window_ipv4),
    .first_window_transport(first_window_transport),
    .frame_ipv4            (frame_ipv4),
    .frame_transport       (frame_transport),
    .pattern_value         (pattern_value),
    .pattern_mask          (pattern_mask),
    .pattern_enable        (pattern_enable),
    .pattern_hit           (pattern_hit)
  );

  // key conditions
  logic [KEY_CONDITIONS-1:0] condition_hit;

  key_match u_key_match (
    .clk                   (clk_core),
    .flow_key              (flow_key),
    .frame_ipv4            (frame_ipv4),
    .condition_value       (condition_value),
    .condition_mask        (condition_mask),
    .condition_enable      (condition_enable),
    .condition_require_ipv4(condition_require_ipv4),
    .condition_hit         (condition_hit)
  );

  // flow tracker
  logic       sequence_gap;
  logic       retransmission;
  logic [3:0] flow_index;

  flow_tracker u_flow_tracker (
    .clk           (clk_core),
    .rst_n         (rst_n),
    .test_enable   (scan_en),
    .frame_end     (frame_end),
    .frame_tcp     (frame_tcp),
    .flow_key      (flow_key),
    .tcp_sequence  (tcp_sequence),
    .tcp_advance   (tcp_advance),
    .sequence_gap  (sequence_gap),
    .retransmission(retransmission),
    .flow_index    (flow_index)
  );

  // counters
  logic               frame_done;
  logic [EV_BITS-1:0] frame_bitmap;

  cond_counters u_cond_counters (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .test_enable     (scan_en),
    .frame_end       (frame_end),
    .condition_hit   (condition_hit),
    .pattern_hit     (pattern_hit),
    .sequence_gap    (sequence_gap),
    .retransmission  (retransmission),
    .reach_count     (reach_count),
    .reach_always    (reach_always),
    .count_write     (count_write),
    .count_write_data(count_write_data),
    .count           (count),
    .frame_done      (frame_done),
    .frame_bitmap    (frame_bitmap)
  );

  // event record
  event_out u_event_out (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .test_enable    (scan_en),
    .frame_end      (frame_end),
    .frame_timestamp(frame_timestamp),
    .flow_index     (flow_index),
    .frame_done     (frame_done),
    .frame_bitmap   (frame_bitmap),
    .ev_valid       (ev_valid),
    .ev_bitmap      (ev_bitmap),
    .ev_timestamp   (ev_timestamp),
    .ev_flow        (ev_flow)
  );

endmodule
