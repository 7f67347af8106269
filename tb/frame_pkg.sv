// Ethernet frame builders and beat splitting for the testbenches
package frame_pkg;

  typedef byte unsigned frame_t[];

  typedef struct packed {
    logic [127:0] tdata;
    logic [15:0]  tkeep;
    logic         tlast;
  } beat_t;

  typedef beat_t beat_queue_t[$];

  localparam int BEAT_BYTES = 16;
  localparam int MIN_FRAME_BYTES = 60;

  localparam logic [15:0] ETHERTYPE_IPV4 = 16'h0800;
  localparam logic [15:0] ETHERTYPE_VLAN = 16'h8100;
  localparam logic [15:0] ETHERTYPE_QINQ = 16'h88A8;
  localparam logic [15:0] ETHERTYPE_IPV6 = 16'h86DD;
  localparam logic [15:0] ETHERTYPE_ARP = 16'h0806;

  localparam logic [7:0] PROTOCOL_ICMP = 8'd1;
  localparam logic [7:0] PROTOCOL_TCP = 8'd6;
  localparam logic [7:0] PROTOCOL_UDP = 8'd17;

  localparam logic [7:0] TCP_FIN = 8'h01;
  localparam logic [7:0] TCP_SYN = 8'h02;
  localparam logic [7:0] TCP_PSH = 8'h08;
  localparam logic [7:0] TCP_ACK = 8'h10;

  localparam logic [47:0] DEFAULT_DESTINATION_MAC = 48'h02_00_5E_10_00_01;
  localparam logic [47:0] DEFAULT_SOURCE_MAC = 48'h02_00_5E_20_00_02;

  // Every function is kept out of line (no_inline_task). Inlined at each call, they made the
  // bench's C++ several times larger and its build three times longer.

  // Byte array helpers

  function automatic frame_t concat(input frame_t head, input frame_t tail);
    /* verilator no_inline_task */
    frame_t result = new[head.size() + tail.size()];
    foreach (head[i]) result[i] = head[i];
    foreach (tail[i]) result[head.size() + i] = tail[i];
    return result;
  endfunction

  function automatic frame_t fill(input int count, input byte unsigned value);
    /* verilator no_inline_task */
    frame_t result = new[count];
    foreach (result[i]) result[i] = value;
    return result;
  endfunction

  function automatic frame_t counting(input int count, input byte unsigned first = 8'h00);
    /* verilator no_inline_task */
    frame_t result = new[count];
    foreach (result[i]) result[i] = byte'(first + i);
    return result;
  endfunction

  function automatic frame_t pad(input frame_t frame, input int length = MIN_FRAME_BYTES);
    /* verilator no_inline_task */
    frame_t result;
    if (frame.size() >= length)
      return frame;
    result = new[length];
    foreach (frame[i]) result[i] = frame[i];
    return result;
  endfunction

  function automatic frame_t truncate(input frame_t frame, input int length);
    /* verilator no_inline_task */
    frame_t result;
    if (length >= frame.size())
      return frame;
    result = new[length];
    foreach (result[i]) result[i] = frame[i];
    return result;
  endfunction

  function automatic frame_t be16(input logic [15:0] value);
    /* verilator no_inline_task */
    frame_t result = new[2];
    result[0] = value[15:8];
    result[1] = value[7:0];
    return result;
  endfunction

  function automatic frame_t be32(input logic [31:0] value);
    /* verilator no_inline_task */
    frame_t result = new[4];
    for (int i = 0; i < 4; i++)
      result[i] = value[31 - 8 * i -: 8];
    return result;
  endfunction

  function automatic frame_t be48(input logic [47:0] value);
    /* verilator no_inline_task */
    frame_t result = new[6];
    for (int i = 0; i < 6; i++)
      result[i] = value[47 - 8 * i -: 8];
    return result;
  endfunction

  // Overwrites bytes of a frame in place, starting at offset
  function automatic frame_t overlay(input frame_t frame, input int offset, input frame_t bytes);
    /* verilator no_inline_task */
    frame_t result = frame;
    foreach (bytes[i])
      if (offset + i < result.size())
        result[offset + i] = bytes[i];
    return result;
  endfunction

  // Headers

  // Tags use tag_type for the outermost tag and 0x8100 for the others, as in 802.1ad.
  function automatic frame_t ethernet_header(input logic [15:0] ethertype,
                                             input int tags = 0,
                                             input logic [15:0] tag_type = ETHERTYPE_VLAN,
                                             input logic [47:0] destination = DEFAULT_DESTINATION_MAC,
                                             input logic [47:0] source = DEFAULT_SOURCE_MAC,
                                             input logic [11:0] vlan_id = 12'd100);
    /* verilator no_inline_task */
    frame_t result = concat(be48(destination), be48(source));
    for (int t = 0; t < tags; t++) begin
      result = concat(result, be16(t == 0 ? tag_type : ETHERTYPE_VLAN));
      result = concat(result, be16({4'h0, vlan_id + 12'(t)}));
    end
    return concat(result, be16(ethertype));
  endfunction

  function automatic logic [15:0] ipv4_checksum(input frame_t header);
    /* verilator no_inline_task */
    logic [31:0] sum = 0;
    for (int i = 0; i + 1 < header.size(); i += 2)
      sum += {header[i], header[i + 1]};
    while (sum[31:16] != 0)
      sum = sum[31:16] + sum[15:0];
    return ~sum[15:0];
  endfunction

  // An IHL below 5 still gives 20 bytes, so that a bad IHL can be tried on a full header.
  // Options are NOP bytes.
  function automatic frame_t ipv4_header(input logic [31:0] source,
                                         input logic [31:0] destination,
                                         input logic [7:0] protocol,
                                         input int total_length,
                                         input int ihl = 5,
                                         input logic [12:0] fragment_offset = 13'd0,
                                         input bit more_fragments = 1'b0,
                                         input logic [3:0] version = 4'd4,
                                         input logic [15:0] id = 16'h1234);
    /* verilator no_inline_task */
    int length = (ihl < 5) ? 20 : 4 * ihl;
    frame_t result = fill(length, 8'h01);
    result[0] = {version, 4'(ihl)};
    result[1] = 8'h00;
    result[2] = 8'(total_length >> 8);
    result[3] = 8'(total_length);
    result[4] = id[15:8];
    result[5] = id[7:0];
    result[6] = {1'b0, 1'b0, more_fragments, fragment_offset[12:8]};
    result[7] = fragment_offset[7:0];
    result[8] = 8'd64;
    result[9] = protocol;
    result[10] = 8'h00;
    result[11] = 8'h00;
    result = overlay(result, 12, be32(source));
    result = overlay(result, 16, be32(destination));
    return overlay(result, 10, be16(ipv4_checksum(result)));
  endfunction

  function automatic frame_t tcp_header(input logic [15:0] source_port,
                                        input logic [15:0] destination_port,
                                        input logic [31:0] sequence_number,
                                        input logic [7:0] flags = TCP_ACK,
                                        input int data_offset = 5,
                                        input logic [31:0] acknowledgment = 32'h0);
    /* verilator no_inline_task */
    int length = (data_offset < 5) ? 20 : 4 * data_offset;
    frame_t result = fill(length, 8'h01);
    result = overlay(result, 0, be16(source_port));
    result = overlay(result, 2, be16(destination_port));
    result = overlay(result, 4, be32(sequence_number));
    result = overlay(result, 8, be32(acknowledgment));
    result[12] = {4'(data_offset), 4'h0};
    result[13] = flags;
    result = overlay(result, 14, be16(16'hFFFF));
    result = overlay(result, 16, be16(16'h0000));
    return overlay(result, 18, be16(16'h0000));
  endfunction

  function automatic frame_t udp_header(input logic [15:0] source_port,
                                        input logic [15:0] destination_port,
                                        input int length);
    /* verilator no_inline_task */
    frame_t result = concat(be16(source_port), be16(destination_port));
    result = concat(result, be16(16'(length)));
    return concat(result, be16(16'h0000));
  endfunction

  // Whole frames, padded to the minimum size

  function automatic frame_t tcp_frame(input logic [31:0] source,
                                       input logic [31:0] destination,
                                       input logic [15:0] source_port,
                                       input logic [15:0] destination_port,
                                       input logic [31:0] sequence_number,
                                       input logic [7:0] flags,
                                       input frame_t payload,
                                       input int tags = 0,
                                       input int ihl = 5,
                                       input int data_offset = 5,
                                       input logic [15:0] tag_type = ETHERTYPE_VLAN);
    /* verilator no_inline_task */
    int total_length = 4 * ihl + 4 * data_offset + payload.size();
    frame_t result = ethernet_header(ETHERTYPE_IPV4, tags, tag_type);
    result = concat(result, ipv4_header(source, destination, PROTOCOL_TCP, total_length, ihl));
    result = concat(result, tcp_header(source_port, destination_port, sequence_number, flags, data_offset));
    return pad(concat(result, payload));
  endfunction

  function automatic frame_t udp_frame(input logic [31:0] source,
                                       input logic [31:0] destination,
                                       input logic [15:0] source_port,
                                       input logic [15:0] destination_port,
                                       input frame_t payload,
                                       input int tags = 0,
                                       input int ihl = 5,
                                       input logic [15:0] tag_type = ETHERTYPE_VLAN);
    /* verilator no_inline_task */
    int total_length = 4 * ihl + 8 + payload.size();
    frame_t result = ethernet_header(ETHERTYPE_IPV4, tags, tag_type);
    result = concat(result, ipv4_header(source, destination, PROTOCOL_UDP, total_length, ihl));
    result = concat(result, udp_header(source_port, destination_port, 8 + payload.size()));
    return pad(concat(result, payload));
  endfunction

  // IPv4 with any protocol and a raw body after the IPv4 header: other protocols,
  // fragments, and TCP or UDP whose header is built by the caller
  function automatic frame_t ipv4_frame(input logic [31:0] source,
                                        input logic [31:0] destination,
                                        input logic [7:0] protocol,
                                        input frame_t body,
                                        input int tags = 0,
                                        input int ihl = 5,
                                        input logic [12:0] fragment_offset = 13'd0,
                                        input bit more_fragments = 1'b0,
                                        input logic [3:0] version = 4'd4,
                                        input logic [15:0] tag_type = ETHERTYPE_VLAN);
    /* verilator no_inline_task */
    int header_length = (ihl < 5) ? 20 : 4 * ihl;
    frame_t result = ethernet_header(ETHERTYPE_IPV4, tags, tag_type);
    result = concat(result, ipv4_header(source, destination, protocol, header_length + body.size(),
                                        ihl, fragment_offset, more_fragments, version));
    return pad(concat(result, body));
  endfunction

  function automatic frame_t raw_frame(input logic [15:0] ethertype,
                                       input frame_t payload,
                                       input int tags = 0,
                                       input logic [15:0] tag_type = ETHERTYPE_VLAN);
    /* verilator no_inline_task */
    return pad(concat(ethernet_header(ethertype, tags, tag_type), payload));
  endfunction

  // Beats

  function automatic int beat_count(input frame_t frame);
    /* verilator no_inline_task */
    return (frame.size() + BEAT_BYTES - 1) / BEAT_BYTES;
  endfunction

  // Bytes past the end of the frame take the filler's bytes and have tkeep clear.
  function automatic beat_t frame_beat(input frame_t frame, input int index, input logic [127:0] filler = '0);
    /* verilator no_inline_task */
    beat_t beat;
    beat.tdata = filler;
    beat.tkeep = '0;
    for (int j = 0; j < BEAT_BYTES; j++) begin
      if (BEAT_BYTES * index + j < frame.size()) begin
        beat.tdata[8 * j +: 8] = frame[BEAT_BYTES * index + j];
        beat.tkeep[j] = 1'b1;
      end
    end
    beat.tlast = (BEAT_BYTES * (index + 1) >= frame.size());
    return beat;
  endfunction

  function automatic beat_queue_t split_beats(input frame_t frame, input logic [127:0] filler = '0);
    /* verilator no_inline_task */
    beat_queue_t beats;
    for (int b = 0; b < beat_count(frame); b++)
      beats.push_back(frame_beat(frame, b, filler));
    return beats;
  endfunction

endpackage
