// Port tile reference model, one call per parsed frame and per register access
package tile_model_pkg;
  import trig_pkg::*;

  typedef struct packed {
    logic [EV_BITS-1:0] bitmap;
    logic [39:0]        timestamp;
    logic [3:0]         flow;
  } tile_event_t;

  localparam int FLOWS = 16;
  localparam int BIT_GAP = 8 + PATTERNS;
  localparam int BIT_RETRANSMISSION = 9 + PATTERNS;

  localparam logic [7:0] ADDR_CTRL = 8'h00;
  localparam logic [7:0] ADDR_INFO = 8'h01;
  localparam logic [7:0] ADDR_COND_ENABLE = 8'h04;
  localparam logic [7:0] ADDR_PAT_ENABLE = 8'h05;
  localparam logic [7:0] ADDR_COND_BASE = 8'h10;
  localparam logic [7:0] ADDR_PAT_BASE = 8'h50;
  localparam logic [7:0] ADDR_COUNT_BASE = 8'h80;
  localparam logic [7:0] ADDR_THRESHOLD_BASE = 8'hA0;

  // What the header extractor finds in one frame
  typedef struct {
    logic        key_valid;
    logic        tcp;
    logic        udp;
    logic [31:0] key[4];
    logic [31:0] sequence_number;
    logic [7:0]  flags;
    logic [31:0] payload_length;
    int          payload_start;
    int          tags;
  } header_t;

  function automatic logic [15:0] read16(input byte unsigned bytes[], input int offset);
    return {bytes[offset], bytes[offset + 1]};
  endfunction

  function automatic logic [31:0] read32(input byte unsigned bytes[], input int offset);
    return {bytes[offset], bytes[offset + 1], bytes[offset + 2], bytes[offset + 3]};
  endfunction

  function automatic header_t parse_frame(input byte unsigned bytes[]);
    header_t header;
    int length = bytes.size();
    int offset = 12;
    logic [15:0] ethertype = '0;
    int ip;
    int ihl;
    int l4;
    logic [7:0] protocol;
    logic [12:0] fragment_offset;
    logic [15:0] total_length;

    header.key_valid = 1'b0;
    header.tcp = 1'b0;
    header.udp = 1'b0;
    foreach (header.key[w]) header.key[w] = '0;
    header.sequence_number = '0;
    header.flags = '0;
    header.payload_length = '0;
    header.tags = 0;

    // EtherType and up to two tags
    while (offset + 2 <= length) begin
      ethertype = read16(bytes, offset);
      if (header.tags < 2 && (ethertype == 16'h8100 || ethertype == 16'h88A8)) begin
        header.tags++;
        offset += 4;
      end else begin
        break;
      end
    end
    header.payload_start = offset + 2;
    if (offset + 2 > length || ethertype != 16'h0800)
      return header;

    // IPv4 header, whole and inside the frame
    ip = offset + 2;
    if (ip + 1 > length)
      return header;
    ihl = bytes[ip][3:0];
    if (bytes[ip][7:4] != 4'd4 || ihl < 5 || ip + 4 * ihl > length)
      return header;
    header.key_valid = 1'b1;
    total_length = read16(bytes, ip + 2);
    fragment_offset = {bytes[ip + 6][4:0], bytes[ip + 7]};
    protocol = bytes[ip + 9];
    header.key[0] = read32(bytes, ip + 12);
    header.key[1] = read32(bytes, ip + 16);
    header.key[3] = {24'h0, protocol};
    l4 = ip + 4 * ihl;
    header.payload_start = l4;
    if (fragment_offset != 0)
      return header;

    // TCP and UDP only with their whole header inside the frame. Data offsets below 5 are
    // not defined by the specification and are taken as 5 here.
    if (protocol == 8'd6 && l4 + 13 <= length) begin
      int tcp_length = 4 * bytes[l4 + 12][7:4];
      if (tcp_length < 20)
        tcp_length = 20;
      if (l4 + tcp_length <= length) begin
        header.tcp = 1'b1;
        header.key[2] = read32(bytes, l4);
        header.sequence_number = read32(bytes, l4 + 4);
        header.flags = bytes[l4 + 13];
        header.payload_length = 32'(total_length) - 32'(4 * ihl) - 32'(tcp_length);
        header.payload_start = l4 + tcp_length;
      end
    end else if (protocol == 8'd17 && l4 + 8 <= length) begin
      header.udp = 1'b1;
      header.key[2] = read32(bytes, l4);
      header.payload_start = l4 + 8;
    end
    return header;
  endfunction

  function automatic logic [31:0] flow_hash(input logic [31:0] key[4]);
    return key[0] ^ {key[1][15:0], key[1][31:16]} ^ key[2] ^ {key[3][7:0], 24'h000000};
  endfunction

  function automatic logic [31:0] saturating_increment(input logic [31:0] count);
    return (count == 32'hFFFF_FFFF) ? count : count + 32'd1;
  endfunction

  class tile_model;

    // Registers
    logic              enable;
    logic [15:0]       cond_enable;
    logic [PATTERNS-1:0] pat_enable;
    logic [31:0]       cond_value[KEY_CONDITIONS][4];
    logic [31:0]       cond_mask[KEY_CONDITIONS][4];
    logic [31:0]       pat_value[PATTERNS];
    logic [31:0]       pat_mask[PATTERNS];
    logic [31:0]       count[EV_BITS];
    logic [15:0]       threshold[EV_BITS];

    // A pattern whose enable bit was 0 during the frame in progress hits only with windows
    // that end at or after this byte of the frame. The testbench sets it when a write turns
    // the bit on inside a frame and clears it when a frame starts.
    int                pattern_from[PATTERNS];

    // Flow tracker
    logic              flow_valid[FLOWS];
    logic [31:0]       flow_hash_table[FLOWS];
    logic [31:0]       flow_expected[FLOWS];
    logic [3:0]        allocation_pointer;

    // Details of the last frame, for the testbench's statistics
    header_t           last_header;
    logic [EV_BITS-1:0] last_hits;

    function new();
      reset();
    endfunction

    function void reset();
      enable = 1'b0;
      cond_enable = '0;
      pat_enable = '0;
      for (int c = 0; c < KEY_CONDITIONS; c++)
        for (int w = 0; w < 4; w++) begin
          cond_value[c][w] = '0;
          cond_mask[c][w] = '0;
        end
      for (int k = 0; k < PATTERNS; k++) begin
        pat_value[k] = '0;
        pat_mask[k] = '0;
        pattern_from[k] = 0;
      end
      for (int i = 0; i < EV_BITS; i++) begin
        count[i] = '0;
        threshold[i] = '0;
      end
      for (int f = 0; f < FLOWS; f++) begin
        flow_valid[f] = 1'b0;
        flow_hash_table[f] = '0;
        flow_expected[f] = '0;
      end
      allocation_pointer = '0;
      last_hits = '0;
    endfunction

    function logic configured();
      return enable;
    endfunction

    // Register access

    function void write(input logic [7:0] addr, input logic [31:0] data, output logic error);
      error = 1'b0;
      if (addr == ADDR_CTRL)
        enable = data[0];
      else if (addr == ADDR_INFO)
        ;
      else if (addr == ADDR_COND_ENABLE)
        cond_enable = data[15:0];
      else if (addr == ADDR_PAT_ENABLE)
        pat_enable = data[PATTERNS-1:0];
      else if (addr >= ADDR_COND_BASE && addr < ADDR_COND_BASE + 8 * KEY_CONDITIONS) begin
        int c = (addr - ADDR_COND_BASE) / 8;
        int w = (addr - ADDR_COND_BASE) % 4;
        logic [31:0] word = (w == 3) ? {24'h0, data[7:0]} : data;
        if (((addr - ADDR_COND_BASE) % 8) < 4)
          cond_value[c][w] = word;
        else
          cond_mask[c][w] = word;
      end else if (addr >= ADDR_PAT_BASE && addr < ADDR_PAT_BASE + 2 * PATTERNS) begin
        int k = (addr - ADDR_PAT_BASE) / 2;
        if (addr[0] == 1'b0)
          pat_value[k] = data;
        else
          pat_mask[k] = data;
      end else if (addr >= ADDR_COUNT_BASE && addr < ADDR_COUNT_BASE + EV_BITS)
        count[addr - ADDR_COUNT_BASE] = data;
      else if (addr >= ADDR_THRESHOLD_BASE && addr < ADDR_THRESHOLD_BASE + EV_BITS)
        threshold[addr - ADDR_THRESHOLD_BASE] = data[15:0];
      else
        error = 1'b1;
    endfunction

    function logic [31:0] read(input logic [7:0] addr, output logic error);
      error = 1'b0;
      if (addr == ADDR_CTRL)
        return {31'h0, enable};
      if (addr == ADDR_INFO)
        return {16'h0, 8'(EV_BITS), 8'(PATTERNS)};
      if (addr == ADDR_COND_ENABLE)
        return {16'h0, cond_enable};
      if (addr == ADDR_PAT_ENABLE)
        return 32'(pat_enable);
      if (addr >= ADDR_COND_BASE && addr < ADDR_COND_BASE + 8 * KEY_CONDITIONS) begin
        int c = (addr - ADDR_COND_BASE) / 8;
        int w = (addr - ADDR_COND_BASE) % 4;
        return (((addr - ADDR_COND_BASE) % 8) < 4) ? cond_value[c][w] : cond_mask[c][w];
      end
      if (addr >= ADDR_PAT_BASE && addr < ADDR_PAT_BASE + 2 * PATTERNS)
        return addr[0] ? pat_mask[(addr - ADDR_PAT_BASE) / 2] : pat_value[(addr - ADDR_PAT_BASE) / 2];
      if (addr >= ADDR_COUNT_BASE && addr < ADDR_COUNT_BASE + EV_BITS)
        return count[addr - ADDR_COUNT_BASE];
      if (addr >= ADDR_THRESHOLD_BASE && addr < ADDR_THRESHOLD_BASE + EV_BITS)
        return {16'h0, threshold[addr - ADDR_THRESHOLD_BASE]};
      error = 1'b1;
      return '0;
    endfunction

    // Condition evaluation

    function logic key_hit(input int c, input header_t header);
      logic match = 1'b1;
      if (!cond_enable[c])
        return 1'b0;
      if (cond_enable[8 + c] && !header.key_valid)
        return 1'b0;
      for (int w = 0; w < 4; w++)
        if (((header.key[w] ^ cond_value[c][w]) & cond_mask[c][w]) != 0)
          match = 1'b0;
      return match;
    endfunction

    function logic pattern_hit(input int k, input byte unsigned bytes[], input int payload_start);
      if (!pat_enable[k])
        return 1'b0;
      for (int i = payload_start; i + 4 <= bytes.size(); i++) begin
        logic match = (i + 3 >= pattern_from[k]);
        for (int j = 0; j < 4; j++)
          if (((bytes[i + j] ^ pat_value[k][8 * j +: 8]) & pat_mask[k][8 * j +: 8]) != 0)
            match = 1'b0;
        if (match)
          return 1'b1;
      end
      return 1'b0;
    endfunction

    // Returns the flow index and sets the gap and retransmission hits
    function logic [3:0] track(input header_t header, output logic gap, output logic retransmission);
      logic [31:0] hash = flow_hash(header.key);
      logic [31:0] next = header.sequence_number + header.payload_length
                          + 32'(header.flags[1]) + 32'(header.flags[0]);
      logic [3:0] index;
      gap = 1'b0;
      retransmission = 1'b0;
      for (int f = 0; f < FLOWS; f++) begin
        if (flow_valid[f] && flow_hash_table[f] == hash) begin
          logic [31:0] distance = header.sequence_number - flow_expected[f];
          if (distance == 0) begin
            flow_expected[f] = next;
          end else if (distance[31] == 1'b0) begin
            gap = 1'b1;
            flow_expected[f] = next;
          end else begin
            retransmission = 1'b1;
          end
          return 4'(f);
        end
      end
      index = allocation_pointer;
      flow_valid[index] = 1'b1;
      flow_hash_table[index] = hash;
      flow_expected[index] = next;
      allocation_pointer = allocation_pointer + 4'd1;
      return index;
    endfunction

    // One frame as the tile parses it. Returns 1 when the frame gives an event.
    function logic frame(input byte unsigned bytes[], input logic [47:0] last_tuser, output tile_event_t ev);
      header_t header;
      logic [EV_BITS-1:0] hits = '0;
      logic [EV_BITS-1:0] bitmap = '0;
      logic [3:0] flow = '0;
      logic gap;
      logic retransmission;

      ev = '0;
      if (!enable)
        return 1'b0;

      header = parse_frame(bytes);
      for (int c = 0; c < KEY_CONDITIONS; c++)
        hits[c] = key_hit(c, header);
      for (int k = 0; k < PATTERNS; k++)
        hits[8 + k] = pattern_hit(k, bytes, header.payload_start);
      if (header.tcp) begin
        flow = track(header, gap, retransmission);
        hits[BIT_GAP] = gap;
        hits[BIT_RETRANSMISSION] = retransmission;
      end

      // Counters and thresholds
      for (int i = 0; i < EV_BITS; i++) begin
        if (hits[i]) begin
          count[i] = saturating_increment(count[i]);
          bitmap[i] = (count[i] >= 32'(threshold[i]));
        end
      end

      last_header = header;
      last_hits = hits;
      ev.bitmap = bitmap;
      ev.timestamp = last_tuser[39:0];
      ev.flow = flow;
      return bitmap != 0;
    endfunction

  endclass

endpackage
