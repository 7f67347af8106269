// Header extractor. Stage 1 picks the header fields out of each beat as it passes, and gives
// for the beat the first window position that lies after each of the three possible payload
// starts (after the last EtherType, after IPv4, after TCP or UDP). Stage 2 runs on the last
// beat: it checks which headers lie whole inside the frame and forms the frame record (flow
// key, class flags and TCP fields) that the later stages read.
module header_extract (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_enable,
  input  logic               beat_valid,
  input  logic               beat_first,
  input  logic               beat_last,
  input  logic [3:0]         beat_index,
  input  logic [127:0]       beat_data,
  input  logic [15:0]        beat_keep,
  input  logic [39:0]        beat_timestamp,
  output logic signed [7:0]  first_window_ethernet,
  output logic signed [7:0]  first_window_ipv4,
  output logic signed [7:0]  first_window_transport,
  output logic               frame_end,
  output logic [39:0]        frame_timestamp,
  output logic [103:0]       flow_key,
  output logic               frame_ipv4,
  output logic               frame_transport,
  output logic               frame_tcp,
  output logic [31:0]        tcp_sequence,
  output logic [31:0]        tcp_advance
);

  // Window positions are relative to the beat: position w starts at frame byte 16 * index - 3 + w.
  // NO_WINDOW lies beyond every position and every kept length.
  localparam logic signed [7:0] NO_WINDOW = 8'sd64;

  function automatic logic is_vlan_tag(input logic [15:0] ethertype);
    return (ethertype == 16'h8100) || (ethertype == 16'h88A8);
  endfunction

  function automatic logic signed [7:0] next_beat(input logic signed [7:0] position);
    return position[7] ? position : position - 8'sd16;
  endfunction

  logic [15:0][7:0] beat_byte;

  assign beat_byte = beat_data;

  // per-frame fields
  logic              field_clk;
  logic              outer_tag;
  logic [1:0]        vlan_count;
  logic [15:0]       ethertype;
  logic [7:0]        version_ihl;
  logic [15:0]       total_length;
  logic [12:0]       fragment_offset;
  logic [7:0]        protocol;
  logic [31:0]       source_address;
  logic [31:0]       destination_address;
  logic [6:0]        transport_start;
  logic              tcp_protocol;
  logic [2:0]        offset_beat;
  logic [15:0]       offset_lane;
  logic [7:0][7:0]   transport_byte;
  logic [3:0]        data_offset;
  logic              tcp_syn;
  logic              tcp_fin;
  logic signed [7:0] ipv4_window;
  logic              ipv4_known;
  logic signed [7:0] transport_window;
  logic              transport_known;
  logic [4:0]        kept_bytes;
  logic [39:0]       last_timestamp;

  clock_gate u_field_gate (
    .clk        (clk),
    .enable     (beat_valid | ~rst_n),
    .test_enable(test_enable),
    .gated_clk  (field_clk)
  );

  // VLAN tags and the IPv4 header position, decided in beat 1
  logic              second_beat;
  logic [1:0]        vlans_now;
  logic [7:0]        version_ihl_now;
  logic [7:0]        protocol_now;
  logic [6:0]        transport_start_now;
  logic [6:0]        offset_position;
  logic signed [7:0] ipv4_window_next;

  assign second_beat = (beat_index == 4'd1);

  always_comb begin
    if (!outer_tag)
      vlans_now = 2'd0;
    else if (is_vlan_tag({beat_byte[0], beat_byte[1]}))
      vlans_now = 2'd2;
    else
      vlans_now = 2'd1;
    case (vlans_now)
      2'd0: begin
        version_ihl_now = version_ihl;
        protocol_now = beat_byte[7];
      end
      2'd1: begin
        version_ihl_now = beat_byte[2];
        protocol_now = beat_byte[11];
      end
      default: begin
        version_ihl_now = beat_byte[6];
        protocol_now = beat_byte[15];
      end
    endcase
    transport_start_now = 7'd14 + {3'd0, vlans_now, 2'd0} + {1'b0, version_ihl_now[3:0], 2'd0};
    offset_position = transport_start_now + 7'd12;
    ipv4_window_next = 8'(transport_start_now) - 8'sd29;
  end

  // transport header bytes, found by rotating the beat by the header's lane
  logic [127:0]     rotate_1;
  logic [127:0]     rotate_2;
  logic [127:0]     rotate_4;
  logic [15:0][7:0] rotated;
  logic             transport_beats;
  logic             in_first_beat;
  logic             in_second_beat;
  logic [13:0]      transport_capture;

  assign rotate_1 = transport_start[0] ? {beat_data[7:0], beat_data[127:8]} : beat_data;
  assign rotate_2 = transport_start[1] ? {rotate_1[15:0], rotate_1[127:16]} : rotate_1;
  assign rotate_4 = transport_start[2] ? {rotate_2[31:0], rotate_2[127:32]} : rotate_2;
  assign rotated = transport_start[3] ? {rotate_4[63:0], rotate_4[127:64]} : rotate_4;
  assign transport_beats = (beat_index[3:1] != 3'd0);
  assign in_first_beat = transport_beats & (beat_index == {1'b0, transport_start[6:4]});
  assign in_second_beat = transport_beats & (beat_index == {1'b0, transport_start[6:4]} + 4'd1);

  // Bytes 8 to 11 and 14 to 15 are not needed, and the data offset in byte 12 is taken apart.
  logic unused_transport_bytes;

  assign unused_transport_bytes = ^{rotated[15:14], rotated[12:8], transport_capture[12:8]};

  always_comb begin
    for (int i = 0; i < 14; i++) begin
      if ({1'b0, transport_start[3:0]} + 5'(i) < 5'd16)
        transport_capture[i] = in_first_beat;
      else
        transport_capture[i] = in_second_beat;
    end
  end

  // The TCP data offset sets the payload start, possibly for a window in this very beat,
  // so its lane is decoded in beat 1 to keep the rotator out of this path.
  logic       offset_here;
  logic [3:0] offset_now;

  assign offset_here = transport_beats & tcp_protocol & (beat_index == {1'b0, offset_beat});

  always_comb begin
    offset_now = '0;
    for (int j = 0; j < 16; j++)
      offset_now = offset_now | (beat_data[8 * j + 4 +: 4] & {4{offset_lane[j]}});
  end

  // first payload window of this beat for each payload start
  logic signed [7:0] ipv4_window_now;
  logic signed [7:0] transport_window_now;

  always_comb begin
    if (beat_first | ~ipv4_known)
      ipv4_window_now = NO_WINDOW;
    else
      ipv4_window_now = ipv4_window;
    if (beat_first)
      transport_window_now = NO_WINDOW;
    else if (offset_here)
      transport_window_now = ipv4_window + {2'd0, offset_now, 2'd0};
    else if (transport_known)
      transport_window_now = transport_window;
    else
      transport_window_now = NO_WINDOW;
  end

  // kept bytes of the beat
  logic [4:0] kept_now;

  always_comb begin
    kept_now = '0;
    for (int j = 0; j < 16; j++)
      kept_now = kept_now + 5'(beat_keep[j]);
  end

  // stage 1 registers
  always_ff @(posedge field_clk) begin
    if (beat_first) begin
      outer_tag <= is_vlan_tag({beat_byte[12], beat_byte[13]});
      ethertype <= {beat_byte[12], beat_byte[13]};
      version_ihl <= beat_byte[14];
      ipv4_known <= 1'b0;
      transport_known <= 1'b0;
    end

    if (second_beat) begin
      vlan_count <= vlans_now;
      version_ihl <= version_ihl_now;
      transport_start <= transport_start_now;
      protocol <= protocol_now;
      tcp_protocol <= (protocol_now == 8'd6);
      transport_known <= (protocol_now == 8'd17);
      offset_beat <= offset_position[6:4];
      offset_lane <= 16'd1 << offset_position[3:0];
      ipv4_window <= ipv4_window_next;
      ipv4_known <= 1'b1;
      transport_window <= ipv4_window_next + 8'sd8;
      case (vlans_now)
        2'd0: begin
          total_length <= {beat_byte[0], beat_byte[1]};
          fragment_offset <= {beat_byte[4][4:0], beat_byte[5]};
          source_address <= {beat_byte[10], beat_byte[11], beat_byte[12], beat_byte[13]};
          destination_address[31:16] <= {beat_byte[14], beat_byte[15]};
        end
        2'd1: begin
          ethertype <= {beat_byte[0], beat_byte[1]};
          total_length <= {beat_byte[4], beat_byte[5]};
          fragment_offset <= {beat_byte[8][4:0], beat_byte[9]};
          source_address[31:16] <= {beat_byte[14], beat_byte[15]};
        end
        default: begin
          ethertype <= {beat_byte[4], beat_byte[5]};
          total_length <= {beat_byte[8], beat_byte[9]};
          fragment_offset <= {beat_byte[12][4:0], beat_byte[13]};
        end
      endcase
    end

    if (beat_index == 4'd2) begin
      case (vlan_count)
        2'd0: begin
          destination_address[15:0] <= {beat_byte[0], beat_byte[1]};
        end
        2'd1: begin
          source_address[15:0] <= {beat_byte[0], beat_byte[1]};
          destination_address <= {beat_byte[2], beat_byte[3], beat_byte[4], beat_byte[5]};
        end
        default: begin
          source_address <= {beat_byte[2], beat_byte[3], beat_byte[4], beat_byte[5]};
          destination_address <= {beat_byte[6], beat_byte[7], beat_byte[8], beat_byte[9]};
        end
      endcase
    end

    if (transport_beats) begin
      ipv4_window <= next_beat(ipv4_window);
      if (offset_here) begin
        transport_window <= next_beat(transport_window_now);
        transport_known <= 1'b1;
      end else begin
        transport_window <= next_beat(transport_window);
      end
    end

    if (offset_here)
      data_offset <= offset_now;
    if (transport_capture[13]) begin
      tcp_syn <= rotated[13][1];
      tcp_fin <= rotated[13][0];
    end

    if (beat_first)
      first_window_ethernet <= NO_WINDOW;
    else if (second_beat)
      first_window_ethernet <= 8'sd1 + {4'd0, vlans_now, 2'd0};
    else
      first_window_ethernet <= 8'sd0;
    first_window_ipv4 <= ipv4_window_now;
    first_window_transport <= transport_window_now;
    kept_bytes <= kept_now;
    last_timestamp <= beat_timestamp;
  end

  // ports and sequence number
  for (genvar i = 0; i < 8; i++) begin : g_transport_byte
    logic [7:0] byte_q;

    always_ff @(posedge field_clk)
      if (transport_capture[i])
        byte_q <= rotated[i];

    assign transport_byte[i] = byte_q;
  end

  logic beat_end;

  always_ff @(posedge clk) begin
    if (!rst_n)
      beat_end <= 1'b0;
    else
      beat_end <= beat_valid & beat_last;
  end

  // stage 2 header checks at the last beat
  logic signed [7:0] kept_limit;
  logic              ipv4;
  logic              transport_whole;
  logic              unfragmented;
  logic              tcp;
  logic              udp;
  logic [31:0]       advance;

  assign kept_limit = 8'(kept_bytes) + 8'sd3;
  assign ipv4 = (ethertype == 16'h0800) & (version_ihl[7:4] == 4'd4) & (version_ihl[3:0] >= 4'd5) & (first_window_ipv4 <= kept_limit);
  assign transport_whole = (first_window_transport <= kept_limit);
  assign unfragmented = (fragment_offset == '0);
  assign tcp = ipv4 & unfragmented & tcp_protocol & (data_offset >= 4'd5) & transport_whole;
  assign udp = ipv4 & unfragmented & (protocol == 8'd17) & transport_whole;
  assign advance = 32'(total_length) - 32'({version_ihl[3:0], 2'd0}) - 32'({data_offset, 2'd0}) + 32'(tcp_syn) + 32'(tcp_fin);

  // stage 2 frame record
  logic record_clk;

  clock_gate u_record_gate (
    .clk        (clk),
    .enable     (beat_end | ~rst_n),
    .test_enable(test_enable),
    .gated_clk  (record_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      frame_end <= 1'b0;
    else
      frame_end <= beat_end;
  end

  always_ff @(posedge record_clk) begin
    frame_timestamp <= last_timestamp;
    frame_ipv4 <= ipv4;
    frame_transport <= tcp | udp;
    frame_tcp <= tcp;
    flow_key[31:0] <= ipv4 ? source_address : 32'd0;
    flow_key[63:32] <= ipv4 ? destination_address : 32'd0;
    flow_key[95:64] <= (tcp | udp) ? {transport_byte[0], transport_byte[1], transport_byte[2], transport_byte[3]} : 32'd0;
    flow_key[103:96] <= ipv4 ? protocol : 8'd0;
    tcp_sequence <= {transport_byte[4], transport_byte[5], transport_byte[6], transport_byte[7]};
    tcp_advance <= advance;
  end

endmodule
