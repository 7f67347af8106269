`timescale 1ns/1ps

// Self-checking top-level testbench of amphibole_trig
module amphibole_tb;
  import trig_pkg::*;
  import frame_pkg::*;
  import tile_model_pkg::*;
  import top_model_pkg::*;

  localparam int RESET_CORE_CYCLES = 68;
  localparam int RESET_MGMT_CYCLES = 20;
  localparam realtime RESET_TIME = 64.0;
  localparam int MGMT_HALF_PS = 1600;
  localparam logic [EV_BITS-1:0] ALL_BITS = '1;
  localparam logic [EV_BITS-1:0] PATTERN_BITS = ((1 << PATTERNS) - 1) << 8;
  localparam logic [EV_BITS-1:0] GAP_BIT = 1 << BIT_GAP;
  localparam logic [EV_BITS-1:0] RETRANSMISSION_BIT = 1 << BIT_RETRANSMISSION;

  class frame_item;
    frame_t      data;
    longint      start;
    int          bubble;
    int          pause;
    bit          stamped;
    logic [39:0] stamp;
    frame_t      spill;
  endclass

  class request_item;
    logic [63:0] beat;
    logic        last;
    int          delay;
  endclass

  class pending_item;
    logic [63:0] beat;
    longint      accepted;
    bit          doomed;
    expectation  expected;
  endclass

  class answer_item;
    pending_item request;
    logic [63:0] response;
    longint      answered;
  endclass

  typedef struct {
    longint cycle;
    logic   value;
  } ack_sample_t;

  // Run settings
  string test_name;
  int    seed;
  real   period_ns;

  // Pins
  logic         clk_core = 1'b0;
  logic         clk_mgmt = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_mgmt_n = 1'b0;
  logic         mac_tvalid [PORTS];
  logic [127:0] mac_tdata  [PORTS];
  logic [15:0]  mac_tkeep  [PORTS];
  logic         mac_tlast  [PORTS];
  logic [47:0]  mac_tuser  [PORTS];
  logic         mgmt_req_tvalid = 1'b0;
  logic         mgmt_req_tready;
  logic [63:0]  mgmt_req_tdata = '0;
  logic         mgmt_req_tlast = 1'b0;
  logic         mgmt_rsp_tvalid;
  logic         mgmt_rsp_tready = 1'b0;
  logic [63:0]  mgmt_rsp_tdata;
  logic         mgmt_rsp_tlast;
  logic         trig_valid;
  logic [7:0]   trig_vector;
  logic [39:0]  trig_timestamp;
  logic         pwr_off_req = 1'b0;
  logic         pwr_rail_good = 1'b1;
  logic         pwr_off_ack;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [35:0]  scan_in = '0;
  wire  [35:0]  scan_out;

  amphibole_trig dut (
    .clk_core        (clk_core),
    .clk_mgmt        (clk_mgmt),
    .rst_core_n      (rst_core_n),
    .rst_mgmt_n      (rst_mgmt_n),
    .mac0_tvalid     (mac_tvalid[0]),
    .mac0_tdata      (mac_tdata[0]),
    .mac0_tkeep      (mac_tkeep[0]),
    .mac0_tlast      (mac_tlast[0]),
    .mac0_tuser      (mac_tuser[0]),
    .mac1_tvalid     (mac_tvalid[1]),
    .mac1_tdata      (mac_tdata[1]),
    .mac1_tkeep      (mac_tkeep[1]),
    .mac1_tlast      (mac_tlast[1]),
    .mac1_tuser      (mac_tuser[1]),
    .mac2_tvalid     (mac_tvalid[2]),
    .mac2_tdata      (mac_tdata[2]),
    .mac2_tkeep      (mac_tkeep[2]),
    .mac2_tlast      (mac_tlast[2]),
    .mac2_tuser      (mac_tuser[2]),
    .mac3_tvalid     (mac_tvalid[3]),
    .mac3_tdata      (mac_tdata[3]),
    .mac3_tkeep      (mac_tkeep[3]),
    .mac3_tlast      (mac_tlast[3]),
    .mac3_tuser      (mac_tuser[3]),
    .mac4_tvalid     (mac_tvalid[4]),
    .mac4_tdata      (mac_tdata[4]),
    .mac4_tkeep      (mac_tkeep[4]),
    .mac4_tlast      (mac_tlast[4]),
    .mac4_tuser      (mac_tuser[4]),
    .mac5_tvalid     (mac_tvalid[5]),
    .mac5_tdata      (mac_tdata[5]),
    .mac5_tkeep      (mac_tkeep[5]),
    .mac5_tlast      (mac_tlast[5]),
    .mac5_tuser      (mac_tuser[5]),
    .mac6_tvalid     (mac_tvalid[6]),
    .mac6_tdata      (mac_tdata[6]),
    .mac6_tkeep      (mac_tkeep[6]),
    .mac6_tlast      (mac_tlast[6]),
    .mac6_tuser      (mac_tuser[6]),
    .mac7_tvalid     (mac_tvalid[7]),
    .mac7_tdata      (mac_tdata[7]),
    .mac7_tkeep      (mac_tkeep[7]),
    .mac7_tlast      (mac_tlast[7]),
    .mac7_tuser      (mac_tuser[7]),
    .mgmt_req_tvalid (mgmt_req_tvalid),
    .mgmt_req_tready (mgmt_req_tready),
    .mgmt_req_tdata  (mgmt_req_tdata),
    .mgmt_req_tlast  (mgmt_req_tlast),
    .mgmt_rsp_tvalid (mgmt_rsp_tvalid),
    .mgmt_rsp_tready (mgmt_rsp_tready),
    .mgmt_rsp_tdata  (mgmt_rsp_tdata),
    .mgmt_rsp_tlast  (mgmt_rsp_tlast),
    .trig_valid      (trig_valid),
    .trig_vector     (trig_vector),
    .trig_timestamp  (trig_timestamp),
    .pwr_off_req     (pwr_off_req),
    .pwr_rail_good   (pwr_rail_good),
    .pwr_off_ack     (pwr_off_ack),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  top_model model;
  bit       started = 1'b0;
  longint   core_edge = 0;
  longint   mgmt_edge = 0;

  // Timebase shared by all MACs
  logic [47:0] timebase_now = '0;
  logic [47:0] timebase_before = '0;
  longint      timebase_edge = 0;
  bit          timebase_ns = 1'b0;
  int          timebase_fraction = 0;
  int          port_skew [PORTS];

  // MAC streams
  frame_item mac_queue [PORTS][$];
  longint    booked [PORTS];
  frame_item tx_item [PORTS];
  int        tx_beat [PORTS];
  int        tx_accept [PORTS];
  longint    last_beat_edge [PORTS];
  longint    frames_sent = 0;
  bit        paused [PORTS];
  longint    core_resets = 0;
  longint    tx_resets [PORTS];
  int        tx_tail [PORTS];
  longint    tails_parsed = 0;

  // Trigger checking
  trigger_t expected [longint];
  trigger_t maybe [longint];
  int       latency = -1;
  longint   first_model = -1;
  longint   band_first = -1;
  longint   band_last = -1;
  bit       trigger_checking = 1'b0;
  longint   triggers_seen = 0;
  longint   last_trigger_edge = -1;
  longint   first_output_edge = -1;
  longint   window_first = -1;
  longint   window_last = -1;
  longint   window_bits = 0;
  longint   vector_bits_seen = 0;
  logic [39:0] trigger_stamps [$];

  // Power handshake
  bit          power_request = 1'b0;
  bit          power_rail = 1'b1;
  bit          power_checking = 1'b0;
  ack_sample_t ack_samples [$];

  // Management
  request_item request_queue [$];
  bit          request_taken = 1'b0;
  pending_item pending [$];
  answer_item  answers [$];
  logic [63:0] response_by_tag [128];
  bit          response_done [128];
  logic [6:0]  next_tag = '0;
  int          stall_percent = 20;
  bit          force_stall = 1'b0;
  bit          mgmt_checking = 1'b0;
  longint      requests_accepted = 0;
  longint      responses_checked = 0;
  longint      flush_edges [$];
  longint      closed_edge = 0;
  longint      rsp_closed_edge = 0;
  bit          rsp_held = 1'b0;
  logic [63:0] rsp_held_data = '0;
  logic        rsp_held_last = 1'b0;
  logic        rst_mgmt_n_before = 1'b0;
  longint      round_trip = 0;
  longint      requests_lost = 0;
  longint      responses_held = 0;

  // Per-tile stimulus state
  logic [31:0] pattern_value [PORTS][PATTERNS];
  logic [31:0] pattern_mask [PORTS][PATTERNS];
  logic [31:0] flow_sequence [PORTS][32];

  // Failure

  function automatic void fail(input string text);
    $display("[%0t] core edge %0d, mgmt edge %0d: %s", $realtime, core_edge, mgmt_edge, text);
    $display("BENCH FAIL: %s: %s", test_name, text);
    $finish;
  endfunction

  // Timebase

  function automatic void advance_timebase(input longint cycle);
    timebase_before = timebase_now;
    if (!timebase_ns)
      timebase_now++;
    else begin
      timebase_fraction += 941;
      if (timebase_fraction >= 1000) begin
        timebase_fraction -= 1000;
        timebase_now++;
      end
    end
    timebase_edge = cycle;
  endfunction

  // Timebase value at a future edge
  function automatic logic [47:0] timebase_at(input longint cycle);
    longint ahead = cycle - timebase_edge;
    if (!timebase_ns)
      return timebase_now + 48'(ahead);
    return timebase_now + 48'((longint'(timebase_fraction) + ahead * 941) / 1000);
  endfunction

  // MAC drivers and the model, one step per clk_core cycle. Inputs change at the falling
  // edge and are sampled at the next rising edge, which is edge n.

  function automatic frame_t frame_rest(input frame_t data, input int from);
    frame_t result = new[data.size() - from];
    foreach (result[i])
      result[i] = data[from + i];
    return result;
  endfunction

  function automatic frame_t joined(input frame_t head, input frame_t rest);
    frame_t result = new[head.size() + rest.size()];
    foreach (head[i])
      result[i] = head[i];
    foreach (rest[i])
      result[head.size() + i] = rest[i];
    return result;
  endfunction

  function automatic void drive_port(input int p, input longint n);
    beat_t beat;
    int accept_end;
    logic [47:0] stamp;
    logic [127:0] filler = {$urandom, $urandom, $urandom, $urandom};

    if (tx_item[p] == null && mac_queue[p].size() != 0 && mac_queue[p][0].start <= n) begin
      tx_item[p] = mac_queue[p].pop_front();
      tx_beat[p] = 0;
      tx_accept[p] = model.tile_accepts(p);
      tx_resets[p] = core_resets;
      tx_tail[p] = 0;
    end

    if (tx_item[p] == null || (tx_beat[p] > 0 && tx_item[p].bubble > 0 && $urandom_range(99) < tx_item[p].bubble)
        || (paused[p] && tx_beat[p] == tx_item[p].pause)) begin
      mac_tvalid[p] = 1'b0;
      mac_tlast[p] = 1'($urandom);
      mac_tkeep[p] = 16'($urandom);
      return;
    end

    // Bytes that the frame wants after its end go into the unkept part of its last beat
    foreach (tx_item[p].spill[j]) begin
      int position = tx_item[p].data.size() + j - BEAT_BYTES * tx_beat[p];
      if (position >= 0 && position < BEAT_BYTES)
        filler[8 * position +: 8] = tx_item[p].spill[j];
    end
    // A core reset clears the port's in-frame flag. The first beat after it decides: a
    // tile that is already running parses the rest as a frame of its own, and any other
    // tile skips the rest once it is released, since the flag is then set.
    if (tx_resets[p] != core_resets && rst_core_n) begin
      tx_resets[p] = core_resets;
      tx_tail[p] = tx_beat[p];
      tx_accept[p] = model.tile_accepts(p);
    end

    beat = frame_beat(tx_item[p].data, tx_beat[p], filler);
    stamp = port_skew[p] != 0 ? timebase_before : timebase_now;
    if (tx_item[p].stamped)
      stamp = beat.tlast ? {8'($urandom), tx_item[p].stamp} : 48'({$urandom, $urandom});
    mac_tvalid[p] = 1'b1;
    mac_tdata[p] = beat.tdata;
    mac_tkeep[p] = beat.tkeep;
    mac_tlast[p] = beat.tlast;
    mac_tuser[p] = stamp;
    tx_beat[p]++;
    if (beat.tlast) begin
      accept_end = model.tile_accepts(p);
      if (tx_accept[p] == 2 || accept_end == 2)
        fail($sformatf("bench: frame on port %0d ends next to a power transition", p));
      if (tx_accept[p] == 1 && accept_end == 1) begin
        if (tx_tail[p] == 0)
          model.deliver(p, tx_item[p].data, stamp, n);
        else begin
          model.deliver(p, frame_rest(tx_item[p].data, BEAT_BYTES * tx_tail[p]), stamp, n);
          tails_parsed++;
        end
      end
      last_beat_edge[p] = n;
      frames_sent++;
      tx_item[p] = null;
    end
  endfunction

  always @(negedge clk_core) begin : core_drive
    longint n;
    trigger_t out;
    if (started) begin
      n = core_edge + 1;
      advance_timebase(n);
      for (int p = 0; p < PORTS; p++)
        drive_port(p, n);
      pwr_off_req = power_request;
      pwr_rail_good = power_rail;
      model.power_step(n, pwr_off_req, pwr_rail_good);
      out = model.merge_step(n);
      if (out != '0) begin
        expected[n] = out;
        if (latency < 0 && first_model < 0)
          first_model = n;
      end
      if (model.discipline != "")
        fail({"bench: stimulus the model cannot judge: ", model.discipline});
    end
  end

  always @(posedge clk_core)
    core_edge <= core_edge + 1;

  // Trigger outputs, sampled before the edge, so they were set by edge s

  function automatic void check_trigger(input longint s);
    trigger_t got = {trig_valid, trig_vector, trig_timestamp};
    trigger_t want = '0;
    longint m;

    if (!trigger_checking)
      return;
    if ($isunknown(got))
      fail($sformatf("unknown on trig_valid, trig_vector or trig_timestamp: %b %b %h", trig_valid, trig_vector,
                     trig_timestamp));
    if (got != '0 && first_output_edge < 0)
      first_output_edge = s;

    // The first output fixes the latency from the model's merge cycle to the pins
    if (latency < 0) begin
      if (s >= band_first && s <= band_last)
        return;
      if (got == '0) begin
        if (first_model >= 0 && s - first_model > 40)
          fail($sformatf("no trigger output for the event the model merged in cycle %0d", first_model));
        return;
      end
      if (first_model < 0)
        fail($sformatf("trigger output %h with no event predicted", got));
      latency = int'(s - first_model);
      if (latency < 1 || latency > 40)
        fail($sformatf("trigger output %0d cycles after the model's merge", latency));
      $display("[%0t] trigger outputs follow the model's merge by %0d cycles", $realtime, latency);
    end

    m = s - latency;
    if (expected.exists(m)) begin
      want = expected[m];
      expected.delete(m);
    end
    if (maybe.exists(m)) begin
      if (got != '0 && got != maybe[m])
        fail($sformatf("trigger output %h at a reset, expected %h or 0", got, maybe[m]));
      maybe.delete(m);
    end else if (got != want)
      fail($sformatf("trigger output valid %b vector %b timestamp %h, expected valid %b vector %b timestamp %h",
                     got.valid, got.vector, got.timestamp, want.valid, want.vector, want.timestamp));

    if (got.valid) begin
      triggers_seen++;
      last_trigger_edge = s;
      trigger_stamps.push_back(got.timestamp);
    end
    vector_bits_seen += $countones(got.vector);
    if (s >= window_first && s <= window_last)
      window_bits += $countones(got.vector);
  endfunction

  // pwr_off_ack, judged once the model has run TOLERANCE cycles past it
  function automatic void check_ack(input longint s);
    ack_sample_t sample;
    if (!power_checking)
      return;
    if ($isunknown(pwr_off_ack))
      fail("unknown on pwr_off_ack");
    sample.cycle = s;
    sample.value = pwr_off_ack;
    ack_samples.push_back(sample);
    while (ack_samples.size() != 0 && ack_samples[0].cycle + TOLERANCE <= model.now) begin
      sample = ack_samples.pop_front();
      if (!model.ack_allowed(sample.cycle, sample.value))
        fail($sformatf("pwr_off_ack is %b at edge %0d, the power sequence does not allow it", sample.value,
                       sample.cycle));
    end
  endfunction

  function automatic void check_answer(input answer_item answer);
    expectation want;
    string text;
    logic [6:0] tag = answer.response[62:56];
    if (answer.request.doomed)
      fail($sformatf("response %h to a request accepted after a reset started", answer.response));
    if (answer.request.expected != null)
      want = answer.request.expected;
    else
      want = model.respond(answer.request.beat, answer.request.accepted, answer.answered,
                           int'(answer.response[51:48]));
    text = want.compare(answer.response);
    if (text != "")
      fail($sformatf("response to request %h: %s", answer.request.beat, text));
    if (model.discipline != "")
      fail({"bench: stimulus the model cannot judge: ", model.discipline});
    response_by_tag[tag] = answer.response;
    response_done[tag] = 1'b1;
    responses_checked++;
    if (round_trip == 0)
      round_trip = answer.answered - answer.request.accepted;
  endfunction

  always @(posedge clk_core) begin : core_check
    // The scan outputs are held low outside scan mode; the implementation's
    // SDC leaves their setup untimed on this alone
    if (!scan_mode && scan_out !== 36'b0)
      fail($sformatf("scan_out %h outside scan mode", scan_out));
    if (started) begin
      check_trigger(core_edge);
      check_ack(core_edge);
      while (answers.size() != 0 && answers[0].answered + TOLERANCE < model.now)
        check_answer(answers.pop_front());
    end
  end

  // Management streams: requests and tready change at the falling edge of clk_mgmt

  always @(negedge clk_mgmt) begin : mgmt_drive
    request_item item;
    if (request_taken) begin
      mgmt_req_tvalid = 1'b0;
      request_taken = 1'b0;
    end
    if (!mgmt_req_tvalid && request_queue.size() != 0) begin
      if (request_queue[0].delay > 0)
        request_queue[0].delay--;
      else begin
        item = request_queue.pop_front();
        mgmt_req_tvalid = 1'b1;
        mgmt_req_tdata = item.beat;
        mgmt_req_tlast = item.last;
      end
    end
    if (!mgmt_req_tvalid) begin
      mgmt_req_tdata = {$urandom, $urandom};
      mgmt_req_tlast = 1'($urandom);
    end
    mgmt_rsp_tready = !force_stall && ($urandom_range(99) >= stall_percent);
  end

  always @(posedge clk_mgmt)
    mgmt_edge <= mgmt_edge + 1;

  always @(posedge clk_mgmt) begin : mgmt_monitor
    longint e;
    pending_item item;
    answer_item answer;
    bit handshake;
    int keep;
    e = mgmt_edge + 1;
    handshake = 1'b0;
    if (started && mgmt_checking) begin
      if ($isunknown(mgmt_rsp_tvalid) || $isunknown(mgmt_req_tready))
        fail("unknown on mgmt_rsp_tvalid or mgmt_req_tready");

      // Requests
      if (mgmt_req_tvalid && mgmt_req_tready) begin
        item = new();
        item.beat = mgmt_req_tdata;
        item.accepted = core_edge;
        item.doomed = !(rst_core_n && rst_mgmt_n);
        item.expected = null;
        pending.push_back(item);
        request_taken = 1'b1;
        requests_accepted++;
      end

      // AXI4-Stream rules on responses; only rst_mgmt_n may withdraw one
      if (rsp_held && rst_mgmt_n && rst_mgmt_n_before) begin
        if (mgmt_rsp_tvalid !== 1'b1)
          fail($sformatf("mgmt_rsp_tvalid withdrawn before a handshake (response %h)", rsp_held_data));
        if (mgmt_rsp_tdata !== rsp_held_data || mgmt_rsp_tlast !== rsp_held_last)
          fail($sformatf("response changed from %h to %h while waiting for tready", rsp_held_data, mgmt_rsp_tdata));
      end
      if (mgmt_rsp_tvalid && ($isunknown(mgmt_rsp_tdata) || mgmt_rsp_tlast !== 1'b1))
        fail($sformatf("response beat %h with tlast %b", mgmt_rsp_tdata, mgmt_rsp_tlast));

      // Closed during resets
      if (!(rst_core_n && rst_mgmt_n) && e > closed_edge && mgmt_req_tready)
        fail("mgmt_req_tready high during a reset");
      if (!rst_mgmt_n && e > rsp_closed_edge && mgmt_rsp_tvalid)
        fail("mgmt_rsp_tvalid high during rst_mgmt_n");

      // Responses
      if (mgmt_rsp_tvalid && mgmt_rsp_tready) begin
        handshake = 1'b1;
        if (pending.size() == 0)
          fail($sformatf("response %h with no request outstanding", mgmt_rsp_tdata));
        answer = new();
        answer.request = pending.pop_front();
        answer.response = mgmt_rsp_tdata;
        answer.answered = core_edge;
        answers.push_back(answer);
      end

      // Requests in flight at a reset get no response, except one already presented
      while (flush_edges.size() != 0 && flush_edges[0] <= e) begin
        void'(flush_edges.pop_front());
        keep = (mgmt_rsp_tvalid && !handshake && rst_mgmt_n && pending.size() != 0) ? 1 : 0;
        responses_held += keep;
        while (pending.size() > keep) begin
          void'(pending.pop_back());
          requests_lost++;
        end
      end
    end
    rsp_held = mgmt_rsp_tvalid === 1'b1 && mgmt_rsp_tready !== 1'b1;
    rsp_held_data = mgmt_rsp_tdata;
    rsp_held_last = mgmt_rsp_tlast;
    rst_mgmt_n_before = rst_mgmt_n;
  end

  // Clocks

  task automatic core_clock();
    int high_ps = int'(period_ns * 500.0);
    int low_ps = int'(period_ns * 1000.0) - high_ps;
    #(real'($urandom_range(900)) / 1000.0);
    forever begin
      #(real'(low_ps) / 1000.0) clk_core = 1'b1;
      #(real'(high_ps) / 1000.0) clk_core = 1'b0;
    end
  endtask

  task automatic mgmt_clock();
    #(real'($urandom_range(3100)) / 1000.0);
    forever begin
      #(real'(MGMT_HALF_PS) / 1000.0) clk_mgmt = 1'b1;
      #(real'(MGMT_HALF_PS) / 1000.0) clk_mgmt = 1'b0;
    end
  endtask

  task automatic watchdog(input realtime limit);
    #(limit);
    fail($sformatf("watchdog: run still going after %0t", limit));
  endtask

  // Waiting

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  function automatic bit mac_idle();
    for (int p = 0; p < PORTS; p++)
      if (tx_item[p] != null || mac_queue[p].size() != 0)
        return 1'b0;
    return 1'b1;
  endfunction

  // Until every queued frame has ended and the event path has drained
  task automatic wait_mac_idle(input int extra = QUIET + 24);
    while (!mac_idle())
      @(posedge clk_core);
    wait_core(extra);
  endtask

  // Management requests

  task automatic queue_request(input logic write, input logic [3:0] target, input logic [7:0] address,
                               input logic [31:0] data, output logic [6:0] tag, input int delay = 0);
    request_item item = new();
    tag = next_tag;
    next_tag++;
    response_done[tag] = 1'b0;
    item.beat = {write, tag, target, 12'($urandom), address, data};
    item.last = 1'($urandom);
    item.delay = delay;
    request_queue.push_back(item);
  endtask

  task automatic write_reg(input logic [3:0] target, input logic [7:0] address, input logic [31:0] data);
    logic [6:0] tag;
    queue_request(1'b1, target, address, data, tag);
  endtask

  task automatic wait_tag(input logic [6:0] tag);
    int cycles = 0;
    while (!response_done[tag]) begin
      @(posedge clk_mgmt);
      if (++cycles > 20000)
        fail($sformatf("no response to the request with tag %0d", tag));
    end
  endtask

  task automatic read_reg(input logic [3:0] target, input logic [7:0] address, output logic [31:0] data);
    logic [6:0] tag;
    queue_request(1'b0, target, address, '0, tag);
    wait_tag(tag);
    data = response_by_tag[tag][31:0];
  endtask

  task automatic read_only(input logic [3:0] target, input logic [7:0] address);
    logic [6:0] tag;
    queue_request(1'b0, target, address, '0, tag);
  endtask

  // Until every queued request has been answered and checked
  task automatic settle_mgmt();
    int cycles = 0;
    while (request_queue.size() != 0 || mgmt_req_tvalid || pending.size() != 0 || answers.size() != 0) begin
      @(posedge clk_mgmt);
      if (++cycles > 40000)
        fail($sformatf("management requests not answered: %0d queued, %0d outstanding", request_queue.size(),
                       pending.size()));
    end
  endtask

  task automatic wait_running();
    logic [31:0] status;
    for (int i = 0; i < 400; i++) begin
      read_reg(TARGET_TOP, TOP_STATUS, status);
      if (status[8]) begin
        wait_core(2 * TOLERANCE + 4);
        return;
      end
      wait_core(16);
    end
    fail("the power controller does not reach its running state");
  endtask

  // Configuration

  task automatic cond_word(input int p, input int c, input int w, input logic [31:0] value, input logic [31:0] mask);
    write_reg(4'(p), 8'(ADDR_COND_BASE + 8 * c + w), value);
    write_reg(4'(p), 8'(ADDR_COND_BASE + 8 * c + 4 + w), mask);
  endtask

  task automatic set_pattern(input int p, input int k, input logic [31:0] value, input logic [31:0] mask);
    pattern_value[p][k] = value;
    pattern_mask[p][k] = mask;
    write_reg(4'(p), 8'(ADDR_PAT_BASE + 2 * k), value);
    write_reg(4'(p), 8'(ADDR_PAT_BASE + 2 * k + 1), mask);
  endtask

  task automatic set_step(input int k, input logic [EV_BITS-1:0] cond, input logic [7:0] ports,
                          input logic [31:0] window);
    write_reg(TARGET_TOP, 8'(TOP_STEP + 4 * k), 32'(cond));
    write_reg(TARGET_TOP, 8'(TOP_STEP + 4 * k + 1), {1'b1, 23'h0, ports});
    write_reg(TARGET_TOP, 8'(TOP_STEP + 4 * k + 2), window);
  endtask

  // Steps from k on are disabled
  task automatic end_steps(input int k);
    for (int j = k; j < STEPS; j++)
      if (model.step_enable[j] || j == k)
        write_reg(TARGET_TOP, 8'(TOP_STEP + 4 * j + 1), 32'(model.step_port[j]));
  endtask

  task automatic sequencer_enable(input bit on);
    write_reg(TARGET_TOP, TOP_SEQ_CTRL, {31'h0, on});
  endtask

  // One step that takes every event
  task automatic single_step(input logic [EV_BITS-1:0] cond = ALL_BITS, input logic [7:0] ports = 8'hFF);
    sequencer_enable(1'b0);
    set_step(0, cond, ports, 32'h0);
    end_steps(1);
    sequencer_enable(1'b1);
    settle_mgmt();
  endtask

  // Every listed tile register, in address order
  localparam int TILE_REGISTERS = 68 + 2 * PATTERNS + 2 * EV_BITS;

  function automatic logic [7:0] tile_register(input int index);
    if (index < 2)
      return 8'(index);
    if (index < 4)
      return 8'(ADDR_COND_ENABLE + index - 2);
    if (index < 68)
      return 8'(ADDR_COND_BASE + index - 4);
    if (index < 68 + 2 * PATTERNS)
      return 8'(ADDR_PAT_BASE + index - 68);
    if (index < 68 + 2 * PATTERNS + EV_BITS)
      return 8'(ADDR_COUNT_BASE + index - 68 - 2 * PATTERNS);
    return 8'(ADDR_THRESHOLD_BASE + index - 68 - 2 * PATTERNS - EV_BITS);
  endfunction

  // Random data in every register of every tile
  task automatic fill_tiles();
    for (int p = 0; p < PORTS; p++)
      for (int r = 0; r < TILE_REGISTERS; r++)
        write_reg(4'(p), tile_register(r), $urandom);
    settle_mgmt();
  endtask

  task automatic read_tiles();
    for (int p = 0; p < PORTS; p++)
      for (int r = 0; r < TILE_REGISTERS; r++)
        read_only(4'(p), tile_register(r));
    settle_mgmt();
  endtask

  // Every tile parses, with condition 7 matching every frame
  task automatic match_all_tiles();
    for (int p = 0; p < PORTS; p++) begin
      write_reg(4'(p), ADDR_COND_ENABLE, 32'h0000_0080);
      write_reg(4'(p), ADDR_CTRL, 32'h1);
    end
    settle_mgmt();
  endtask

  // Frames

  function automatic frame_t random_bytes(input int count);
    frame_t result = new[count];
    foreach (result[i])
      result[i] = 8'($urandom);
    return result;
  endfunction

  function automatic frame_t le32(input logic [31:0] value);
    frame_t result = new[4];
    for (int i = 0; i < 4; i++)
      result[i] = value[8 * i +: 8];
    return result;
  endfunction

  // A UDP frame of 60 bytes that key condition k of the sequencer tests hits
  function automatic frame_t tagged_frame(input int k);
    return udp_frame(32'h0A00_0001, 32'h0A00_0002, 16'd7, 16'(1000 + k), random_bytes(18));
  endfunction

  function automatic frame_item new_frame(input frame_t data, input longint start, input int bubble = 0);
    frame_item item = new();
    item.data = data;
    item.start = start;
    item.bubble = bubble;
    item.pause = -1;
    item.stamped = 1'b0;
    item.stamp = '0;
    return item;
  endfunction

  task automatic queue_frame(input int p, input frame_item item);
    mac_queue[p].push_back(item);
    booked[p] = (item.start > booked[p] ? item.start : booked[p]) + beat_count(item.data);
  endtask

  task automatic send(input int p, input frame_t data, input longint start = 0, input int bubble = 0);
    queue_frame(p, new_frame(data, start, bubble));
  endtask

  // Last beat sampled by edge last, on an idle port
  task automatic send_at(input int p, input frame_t data, input longint last);
    send(p, data, last - beat_count(data) + 1);
  endtask

  // The same with the last beat stamped by the bench rather than the timebase. The other
  // beats carry random stamps, which the tile must ignore.
  task automatic send_stamped(input int p, input frame_t data, input logic [39:0] stamp, input longint last);
    frame_item item = new_frame(data, last - beat_count(data) + 1);
    item.stamped = 1'b1;
    item.stamp = stamp;
    queue_frame(p, item);
  endtask

  // A frame that stops after its first beats until paused[p] is cleared
  task automatic send_paused(input int p, input frame_t data, input int beats);
    frame_item item = new_frame(data, 0);
    item.pause = beats;
    paused[p] = 1'b1;
    queue_frame(p, item);
  endtask

  // Resets

  function automatic void open_reset_band();
    if (rst_core_n && rst_mgmt_n)
      closed_edge = mgmt_edge + 5;
    flush_edges.push_back(mgmt_edge + 5);
  endfunction

  // Trigger outputs may still show what was in flight for a few edges, then stay at 0
  function automatic void trigger_reset(input longint r);
    longint keys [$];
    band_first = r;
    band_last = r + 6;
    if (latency < 0) begin
      expected.delete();
      first_model = -1;
      return;
    end
    foreach (expected[m])
      keys.push_back(m);
    foreach (keys[i])
      if (keys[i] + latency >= r) begin
        if (keys[i] + latency <= band_last)
          maybe[keys[i]] = expected[keys[i]];
        expected.delete(keys[i]);
      end
  endfunction

  task automatic assert_core_reset();
    while (answers.size() != 0)
      check_answer(answers.pop_front());
    foreach (pending[i])
      if (pending[i].expected == null && !pending[i].doomed)
        pending[i].expected = model.respond(pending[i].beat, pending[i].accepted, core_edge, -1);
    open_reset_band();
    rst_core_n = 1'b0;
    core_resets++;
    model.core_reset(core_edge + 1);
    trigger_reset(core_edge + 1);
  endtask

  task automatic assert_mgmt_reset();
    open_reset_band();
    rsp_closed_edge = mgmt_edge + 5;
    rst_mgmt_n = 1'b0;
  endtask

  // Minimum length: 64 ns, 68 clk_core and 20 clk_mgmt edges
  task automatic hold_reset(input realtime since, input longint core_since, input longint mgmt_since);
    while ($realtime - since < RESET_TIME || core_edge - core_since < RESET_CORE_CYCLES
           || mgmt_edge - mgmt_since < RESET_MGMT_CYCLES)
      @(posedge clk_core or posedge clk_mgmt);
    #0.2;
  endtask

  task automatic release_core_reset();
    rst_core_n = 1'b1;
    model.core_release();
  endtask

  // Both resets from time zero, then the power-up that follows every core reset
  task automatic bring_up(input bit wait_for_tiles = 1'b1);
    power_rail = 1'b1;
    power_request = 1'b0;
    model.core_reset(0);
    closed_edge = 5;
    started = 1'b1;
    wait_core(12);
    trigger_checking = 1'b1;
    power_checking = 1'b1;
    mgmt_checking = 1'b1;
    hold_reset(0.0, 0, 0);
    if ($urandom_range(1)) begin
      release_core_reset();
      #(real'($urandom_range(5000)) / 1000.0);
      rst_mgmt_n = 1'b1;
    end else begin
      rst_mgmt_n = 1'b1;
      #(real'($urandom_range(5000)) / 1000.0);
      release_core_reset();
    end
    if (wait_for_tiles)
      wait_running();
  endtask

  // Closing

  task automatic finish_run();
    wait_mac_idle();
    settle_mgmt();
    wait_core(40);
    if (requests_lost + responses_held != 0)
      $display("requests lost at resets %0d, responses held across resets %0d", requests_lost, responses_held);
    $display("frames %0d, events %0d, merged %0d, triggers %0d, vector bits %0d, responses %0d, simulated %0t",
             frames_sent, model.events, model.merged, triggers_seen, vector_bits_seen, responses_checked, $realtime);
    $display("BENCH PASS");
    $finish;
  endtask

  // Traffic

  // One frame of a random kind, with a pattern in its payload now and then
  function automatic frame_t mixed_frame(input int p);
    frame_t payload;
    int kind = $urandom_range(9);
    int k = $urandom_range(PATTERNS - 1);
    if (kind < 5) begin
      payload = random_bytes(6 + $urandom_range(3) * $urandom_range(20));
      return tcp_frame({8'd10, 8'd4, 8'(p), 8'($urandom_range(7))}, 32'h0A05_0001, 16'(3000 + $urandom_range(3)),
                       16'd80, $urandom, TCP_ACK, payload);
    end
    if (kind < 8) begin
      payload = random_bytes(18);
      if ($urandom_range(3) == 0)
        payload = overlay(payload, $urandom_range(14), le32(pattern_value[p][k]));
      return udp_frame({8'd10, 8'd4, 8'(p), 8'd200}, 32'h0A05_0001, 16'd53, 16'd53, payload);
    end
    if (kind == 8)
      return raw_frame(ETHERTYPE_ARP, random_bytes(28));
    return random_bytes(1 + $urandom_range(15));
  endfunction

  // Random frames on every port until this many cycles from now, after what is queued
  task automatic traffic_burst(input int cycles, input int spacing = 24);
    longint t;
    longint last = core_edge + cycles;
    frame_t data;
    for (int p = 0; p < PORTS; p++) begin
      t = core_edge + 4 + $urandom_range(spacing);
      if (booked[p] > t)
        t = booked[p] + $urandom_range(spacing);
      while (t < last) begin
        data = mixed_frame(p);
        send(p, data, t, $urandom_range(3) == 0 ? 10 : 0);
        t += beat_count(data) + $urandom_range(spacing);
      end
    end
  endtask

  // The stimulus itself must have hit these conditions on every tile
  task automatic require_hits(input logic [EV_BITS-1:0] bits);
    for (int p = 0; p < PORTS; p++)
      for (int i = 0; i < EV_BITS; i++)
        if (bits[i] && model.tiles[p].count[i] == 0)
          fail($sformatf("bench: condition %0d never hit on port %0d", i, p));
  endtask

  task automatic read_counts(input logic [EV_BITS-1:0] bits);
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i < EV_BITS; i++)
        if (bits[i])
          read_only(4'(p), 8'(ADDR_COUNT_BASE + i));
      read_only(TARGET_TOP, 8'(TOP_DROPS + p));
    end
    settle_mgmt();
  endtask

  // Condition 0 takes every frame and condition 1 every UDP frame; two steps across the port halves
  task automatic standard_tiles();
    for (int p = 0; p < PORTS; p++) begin
      cond_word(p, 1, 3, 32'd17, 32'hFF);
      write_reg(4'(p), ADDR_COND_ENABLE, 32'h0000_0203);
      write_reg(4'(p), ADDR_CTRL, 32'h1);
    end
  endtask

  task automatic standard_setup();
    standard_tiles();
    sequencer_enable(1'b0);
    set_step(0, 18'h1, 8'h0F, 32'h0);
    set_step(1, 18'h2, 8'hF0, 32'd60);
    end_steps(2);
    sequencer_enable(1'b1);
    settle_mgmt();
  endtask

  // Workload: eight ports of minimum frames at line rate, every condition hitting

  task automatic workload_tile(input int p);
    logic [31:0] masks [PATTERNS];
    foreach (masks[k])
      masks[k] = k < 5 ? 32'hFFFF_FFFF : k == 5 ? 32'hFFFF_00FF : k == 6 ? 32'h00FF_FFFF : 32'hFF00_00FF;
    cond_word(p, 0, 2, 32'd80, 32'h0000_FFFF);
    cond_word(p, 1, 0, {8'd10, 8'd0, 8'(p), 8'd0}, 32'hFFFF_FF00);
    cond_word(p, 2, 3, 32'd17, 32'hFF);
    cond_word(p, 3, 1, 32'hC0A8_0101, 32'hFFFF_FFFF);
    cond_word(p, 5, 2, 32'd443, 32'h0000_FFFF);
    cond_word(p, 5, 3, 32'd6, 32'hFF);
    cond_word(p, 6, 2, 32'h0400_0000, 32'hFC00_0000);
    write_reg(4'(p), ADDR_COND_ENABLE, 32'h0000_7FFF);
    for (int k = 0; k < PATTERNS; k++)
      set_pattern(p, k, $urandom, masks[k]);
    write_reg(4'(p), ADDR_PAT_ENABLE, 32'((1 << PATTERNS) - 1));
    for (int i = 0; i < EV_BITS; i++)
      write_reg(4'(p), 8'(ADDR_THRESHOLD_BASE + i), {$urandom, 16'($urandom_range(2, 4))});
    write_reg(4'(p), ADDR_CTRL, 32'h1);
  endtask

  function automatic frame_t workload_frame(input int p);
    frame_t payload;
    int kind = $urandom_range(99);
    int flow = $urandom_range(23);
    int k = $urandom_range(PATTERNS - 1);
    logic [31:0] sequence_number = flow_sequence[p][flow];
    logic [7:0] flags = TCP_ACK;
    logic [15:0] ports [3] = '{16'd80, 16'd443, 16'd8080};

    if (kind < 70) begin
      payload = random_bytes(6);
      if ($urandom_range(3) == 0)
        payload = overlay(payload, $urandom_range(2), le32(pattern_value[p][k]));
      case ($urandom_range(15))
        0: sequence_number += 32'd1000;
        1: sequence_number -= 32'd6;
        2: flags = TCP_SYN;
        default: ;
      endcase
      if (sequence_number != flow_sequence[p][flow] - 32'd6)
        flow_sequence[p][flow] = sequence_number + 32'd6 + 32'(flags == TCP_SYN);
      return tcp_frame({8'd10, flow < 12 ? 8'd0 : 8'd1, 8'(p), 8'(flow)}, {24'hC0A801, 8'(1 + flow % 4)},
                       16'(1024 + 61 * flow), ports[flow % 3], sequence_number, flags, payload);
    end
    if (kind < 90) begin
      payload = random_bytes(18);
      if ($urandom_range(2) == 0)
        payload = overlay(payload, $urandom_range(14), le32(pattern_value[p][k]));
      return udp_frame({8'd10, 8'd0, 8'(p), 8'd200}, 32'hC0A8_0101, 16'($urandom), 16'd53, payload);
    end
    payload = random_bytes(46);
    if ($urandom_range(2) == 0)
      payload = overlay(payload, $urandom_range(42), le32(pattern_value[p][k]));
    return raw_frame(16'h88B5, payload);
  endfunction

  task automatic test_workload();
    longint start;
    int offset [PORTS];
    int frames = 560;
    timebase_ns = 1'b1;
    bring_up();
    for (int p = 0; p < PORTS; p++)
      workload_tile(p);
    settle_mgmt();
    sequencer_enable(1'b0);
    set_step(0, 18'h1 << 4, 8'hFF, 32'h0);
    set_step(1, PATTERN_BITS, 8'hF0, 32'd300);
    set_step(2, 18'h1 << 2, 8'h0F, 32'd100);
    set_step(3, GAP_BIT | RETRANSMISSION_BIT, 8'hFF, 32'd2000);
    end_steps(4);
    sequencer_enable(1'b1);
    settle_mgmt();

    // One frame every 7.14 cycles on each port: 148.8 Mframe/s against 1.0625 GHz
    start = core_edge + 20;
    foreach (offset[p])
      offset[p] = $urandom_range(6);
    for (int i = 0; i < frames; i++)
      for (int p = 0; p < PORTS; p++)
        send(p, workload_frame(p), start + offset[p] + (longint'(i) * 71400) / 10000);

    while (core_edge < start + 100)
      @(posedge clk_core);
    $display("FIGURE workload_from_ns %0d", longint'($realtime));
    while (core_edge < start + (longint'(frames - 1) * 71400) / 10000)
      @(posedge clk_core);
    $display("FIGURE workload_to_ns %0d", longint'($realtime));
    wait_mac_idle();
    require_hits(ALL_BITS);
    read_counts(ALL_BITS);
    saturate_counters();
    finish_run();
  endtask

  // Every counter written next to 0xFFFFFFFF, then at least two more hits each, where it
  // must stop
  task automatic saturate_counters();
    longint earlier [PORTS][EV_BITS];
    bit lacking;
    longint start;
    for (int p = 0; p < PORTS; p++)
      for (int i = 0; i < EV_BITS; i++)
        write_reg(4'(p), 8'(ADDR_COUNT_BASE + i), 32'hFFFF_FFFF - 32'($urandom_range(1)));
    settle_mgmt();
    earlier = model.hits;
    for (int round = 0; round < 8; round++) begin
      lacking = 1'b0;
      foreach (earlier[p, i])
        if (model.hits[p][i] - earlier[p][i] < 2)
          lacking = 1'b1;
      if (!lacking)
        break;
      start = core_edge + 20;
      for (int n = 0; n < 60; n++)
        for (int p = 0; p < PORTS; p++)
          send(p, workload_frame(p), start + (longint'(n) * 80000) / 10000);
      wait_mac_idle();
    end
    foreach (earlier[p, i])
      if (model.hits[p][i] - earlier[p][i] < 2)
        fail($sformatf("bench: condition %0d hit fewer than twice on port %0d after the counters were preloaded", i, p));
    read_counts(ALL_BITS);
  endtask

  // Saturation: back-to-back minimum frames on every port, every frame an event

  task automatic test_saturate();
    longint start;
    longint t;
    int frames = 600;
    int length = 1600;
    bring_up();
    match_all_tiles();
    sequencer_enable(1'b0);
    for (int k = 0; k < STEPS; k++)
      set_step(k, ALL_BITS, 8'hFF, 32'hFFFF_FFFF);
    sequencer_enable(1'b1);
    settle_mgmt();

    start = core_edge + 20;
    for (int i = 0; i < frames; i++)
      for (int p = 0; p < PORTS; p++)
        send(p, random_bytes(60), start + 4 * i);
    window_first = start + 200;
    window_last = window_first + length - 1;
    while (core_edge <= window_last + 1)
      @(posedge clk_core);
    $display("FIGURE saturated_events_per_cycle %0.3f", real'(window_bits) / real'(length));
    wait_mac_idle();

    // Port 0 stamps one cycle early and sends two one-beat frames back to back, so its
    // second record ties with another port's record and must leave before it
    port_skew[0] = 1;
    for (int r = 0; r < 7; r++) begin
      t = core_edge + 20;
      send_at(0, random_bytes(14), t);
      send_at(0, random_bytes(14), t + 1);
      send_at(1 + r, random_bytes(1 + r), t);
      wait_core(16);
    end
    wait_mac_idle();

    // One-beat frames on every port, with MAC skew, below the merge rate
    foreach (port_skew[p])
      port_skew[p] = $urandom_range(1);
    for (int p = 0; p < PORTS; p++) begin
      t = core_edge + 10;
      for (int i = 0; i < 60; i++) begin
        t += 2 + $urandom_range(6);
        send_at(p, random_bytes(1 + $urandom_range(15)), t);
      end
    end
    wait_mac_idle();
    read_counts('0);
    finish_run();
  endtask

  // Latency: single frames without contention

  task automatic one_frame_latency(input int p, input int bytes, output int cycles);
    longint start = core_edge + 4;
    int waited = 0;
    send(p, random_bytes(bytes), start);
    while (last_beat_edge[p] < start || last_trigger_edge <= last_beat_edge[p]) begin
      @(posedge clk_core);
      if (++waited > 400)
        fail($sformatf("no trigger for a single frame on port %0d", p));
    end
    cycles = int'(last_trigger_edge - last_beat_edge[p]);
    wait_core(8);
  endtask

  task automatic test_latency();
    int lengths [4] = '{14, 60, 61, 1518};
    int cycles;
    int worst = 0;
    string seen = "";
    bring_up();
    match_all_tiles();
    single_step();
    for (int p = 0; p < PORTS; p++)
      for (int j = 0; j < 4; j++) begin
        if (j == 3 && p % 4 != 1)
          continue;
        one_frame_latency(p, lengths[j], cycles);
        seen = {seen, $sformatf(" %0d", cycles)};
        if (cycles > worst)
          worst = cycles;
      end
    $display("latencies (port 0 first):%s", seen);
    $display("FIGURE trigger_latency_cycles %0d", worst);

    // HOLD adds to the latency; the model holds the bench to it
    wait_mac_idle();
    write_reg(TARGET_TOP, TOP_HOLD, 32'd6);
    settle_mgmt();
    one_frame_latency(2, 60, cycles);
    $display("latency with HOLD 6: %0d", cycles);
    wait_mac_idle();
    write_reg(TARGET_TOP, TOP_HOLD, 32'd2);
    settle_mgmt();
    one_frame_latency(5, 60, cycles);
    finish_run();
  endtask

  // Payload patterns at every byte offset and across beats

  task automatic pattern_tiles();
    logic [31:0] masks [PATTERNS];
    foreach (masks[k])
      masks[k] = k < 5 ? 32'hFFFF_FFFF : k == 5 ? 32'hFFFF_00FF : k == 6 ? 32'h00FF_FFFF : 32'hFF00_00FF;
    for (int p = 0; p < PORTS; p++) begin
      for (int k = 0; k < PATTERNS; k++)
        set_pattern(p, k, $urandom, masks[k]);
      write_reg(4'(p), ADDR_PAT_ENABLE, 32'((1 << PATTERNS) - 1));
      write_reg(4'(p), ADDR_CTRL, 32'h1);
    end
    settle_mgmt();
  endtask

  // Four bytes that hit pattern k, with random bits where the mask is clear. A wrong
  // one differs in one masked bit.
  function automatic frame_t pattern_bytes(input int p, input int k, input bit wrong);
    logic [31:0] mask = pattern_mask[p][k];
    logic [31:0] word = (pattern_value[p][k] & mask) | ($urandom & ~mask);
    if (wrong && mask != 0)
      word ^= one_masked_bit(mask);
    return le32(word);
  endfunction

  function automatic logic [31:0] one_masked_bit(input logic [31:0] mask);
    int j;
    do
      j = $urandom_range(31);
    while (!mask[j]);
    return 32'h1 << j;
  endfunction

  // The window that hits pattern k with every bit outside the mask inverted
  function automatic logic [31:0] anti_window(input int p, input int k);
    return (pattern_value[p][k] & pattern_mask[p][k]) | (~pattern_value[p][k] & ~pattern_mask[p][k]);
  endfunction

  // Per pattern, one frame with the inverted window, which must hit, and one with that
  // window once for every masked bit, each copy wrong in that bit alone
  task automatic pattern_sweep(input int p);
    frame_t payload;
    frame_t f;
    logic [31:0] window;
    for (int k = 0; k < PATTERNS; k++) begin
      window = anti_window(p, k);
      payload = random_bytes(8 + $urandom_range(24));
      payload = overlay(payload, $urandom_range(payload.size() - 4), le32(window));
      send(p, udp_frame(32'h0A00_0001, 32'h0A00_0002, 16'd1, 16'd2, payload));

      payload = random_bytes($urandom_range(3));
      for (int j = 0; j < 32; j++)
        if (pattern_mask[p][k][j])
          payload = concat(payload, concat(le32(window ^ (32'h1 << j)), random_bytes(3)));
      f = udp_frame(32'h0A00_0001, 32'h0A00_0002, 16'd1, 16'd2, payload);
      send(p, f, 0, $urandom_range(3) == 0 ? 20 : 0);
    end
  endtask

  // Each bit of every pattern takes all four pairs of value and mask bit over the rounds
  task automatic pattern_rounds();
    logic [31:0] value [PORTS][PATTERNS];
    logic [31:0] mask [PORTS][PATTERNS];
    foreach (value[p, k]) begin
      value[p][k] = $urandom;
      mask[p][k] = $urandom;
    end
    single_step(PATTERN_BITS);
    for (int round = 0; round < 4; round++) begin
      for (int p = 0; p < PORTS; p++)
        for (int k = 0; k < PATTERNS; k++)
          set_pattern(p, k, value[p][k] ^ {32{round[0]}}, mask[p][k] ^ {32{round[1]}});
      settle_mgmt();
      for (int p = 0; p < PORTS; p++)
        pattern_sweep(p);
      wait_mac_idle();
      read_counts(PATTERN_BITS);
    end
  endtask

  task automatic pattern_batch(input int p);
    frame_t f;
    int k;
    int start;
    int tags;
    int offset;
    for (int o = 0; o < 16; o++) begin
      k = (o + p) % PATTERNS;

      // UDP payload starts at 42; the pattern starts at byte o of the fourth beat
      f = udp_frame(32'h0A00_0001, 32'h0A00_0002, 16'd1, 16'd2, random_bytes(70));
      send(p, overlay(f, 48 + o, pattern_bytes(p, k, 1'b0)), 0, o % 3 == 0 ? 25 : 0);
      send(p, overlay(f, 48 + o, pattern_bytes(p, k, 1'b1)));

      // TCP with tags and options moves the payload start
      tags = o % 3;
      offset = 5 + o % 4;
      f = tcp_frame(32'h0A00_0003, 32'h0A00_0004, 16'd5, 16'd6, $urandom, TCP_ACK, random_bytes(40), tags, 5, offset);
      start = 14 + 4 * tags + 20 + 4 * offset;
      send(p, overlay(f, start + o, pattern_bytes(p, (k + 3) % PATTERNS, 1'b0)));
    end

    // Not all payload: across the end of the UDP header
    f = udp_frame(32'h0A00_0001, 32'h0A00_0002, 16'd1, 16'd2, random_bytes(30));
    send(p, overlay(f, 40, pattern_bytes(p, p % PATTERNS, 1'b0)));
    // In the last four bytes, then cut short by one byte
    f = udp_frame(32'h0A00_0001, 32'h0A00_0002, 16'd1, 16'd2, random_bytes(22 + p));
    f = overlay(f, f.size() - 4, pattern_bytes(p, 1, 1'b0));
    send(p, f);
    send(p, truncate(f, f.size() - 1));
    // Frames that are not IPv4 carry payload after the EtherType
    f = raw_frame(16'h88B5, random_bytes(50));
    send(p, overlay(f, 14 + 2 * p, pattern_bytes(p, 2, 1'b0)));
    // Ethernet padding counts as payload
    f = udp_frame(32'h0A00_0001, 32'h0A00_0002, 16'd1, 16'd2, random_bytes(2));
    send(p, overlay(f, 50 + p % 6, pattern_bytes(p, 3, 1'b0)));
    // Runts with four and with three payload bytes
    f = overlay(udp_frame(32'h0A00_0001, 32'h0A00_0002, 16'd1, 16'd2, random_bytes(4)), 42, pattern_bytes(p, 4, 1'b0));
    send(p, truncate(f, 46));
    send(p, truncate(f, 45));
  endtask

  task automatic test_patterns();
    foreach (port_skew[p])
      port_skew[p] = p % 2;
    bring_up();
    pattern_tiles();
    single_step(PATTERN_BITS);
    for (int p = 0; p < PORTS; p++)
      pattern_batch(p);
    wait_mac_idle();
    single_step(18'b0000_1010_1010_0000_00);
    for (int p = 0; p < PORTS; p++)
      pattern_batch(p);
    wait_mac_idle();
    require_hits(PATTERN_BITS);
    read_counts(PATTERN_BITS);
    pattern_rounds();
    pattern_end_rounds();
    finish_run();
  endtask

  // Pattern windows at the end of a partial last beat. A window that ends on the last kept
  // byte must hit. One that ends on the first unkept byte must not, although that byte
  // completes the pattern and the unkept bytes after it hold the pattern again.

  task automatic frame_end_batch(input int p);
    frame_t f;
    frame_t word;
    frame_t tail;
    int length;
    for (int n = 1; n <= BEAT_BYTES; n++)
      for (int k = 0; k < PATTERNS; k++) begin
        length = 4 * BEAT_BYTES + n;
        word = pattern_bytes(p, k, 1'b0);

        f = udp_frame(32'h0A00_0001, 32'h0A00_0002, 16'd1, 16'd2, random_bytes(length - 42));
        send(p, overlay(f, length - 4, word), 0, (n + k) % 5 == 0 ? 20 : 0);

        if (n == BEAT_BYTES)
          continue;
        f = udp_frame(32'h0A00_0001, 32'h0A00_0002, 16'd1, 16'd2, random_bytes(length - 42));
        f = overlay(f, length - 3, truncate(word, 3));
        tail = concat(concat(fill(1, word[3]), word), random_bytes(BEAT_BYTES));
        queue_frame(p, unkept_tail(f, tail, (n + k) % 7 == 0 ? 20 : 0));
      end
  endtask

  function automatic frame_item unkept_tail(input frame_t data, input frame_t tail, input int bubble);
    frame_item item = new_frame(data, 0, bubble);
    item.spill = tail;
    return item;
  endfunction

  task automatic pattern_end_rounds();
    single_step(PATTERN_BITS);
    for (int round = 0; round < 2; round++) begin
      for (int p = 0; p < PORTS; p++) begin
        for (int k = 0; k < PATTERNS; k++)
          set_pattern(p, k, $urandom, round == 0 ? 32'hFFFF_FFFF : 32'h00FF_FFFF);
        write_reg(4'(p), ADDR_PAT_ENABLE, 32'((1 << PATTERNS) - 1));
        write_reg(4'(p), ADDR_CTRL, 32'h1);
      end
      settle_mgmt();
      for (int p = 0; p < PORTS; p++)
        frame_end_batch(p);
      wait_mac_idle();
      require_hits(PATTERN_BITS);
      read_counts(PATTERN_BITS);
    end
  endtask

  // Header variants against one key condition at a time

  function automatic frame_t header_variant(input int variant);
    logic [31:0] source = $urandom_range(1) ? 32'h0A01_0203 : 32'h0A01_0209;
    logic [31:0] destination = $urandom_range(1) ? 32'hAC10_0506 : 32'hAC10_0501;
    logic [15:0] source_port = $urandom_range(1) ? 16'd5000 : 16'd5001;
    logic [15:0] destination_port = $urandom_range(1) ? 16'd443 : 16'd444;
    int tags = $urandom_range(2);
    logic [15:0] tag_type = $urandom_range(1) ? ETHERTYPE_VLAN : ETHERTYPE_QINQ;
    int ihl = 5 + $urandom_range(10);
    frame_t payload = random_bytes($urandom_range(30));
    frame_t body;
    case (variant)
      0: return tcp_frame(source, destination, source_port, destination_port, $urandom, TCP_ACK, payload, tags, ihl,
                          5 + $urandom_range(10), tag_type);
      1: return udp_frame(source, destination, source_port, destination_port, payload, tags, ihl, tag_type);
      2: return tcp_frame(source, destination, source_port, destination_port, $urandom, TCP_ACK, payload, 3);
      3: begin
        body = tcp_header(source_port, destination_port, $urandom);
        return ipv4_frame(source, destination, PROTOCOL_TCP, body, tags, ihl, 13'(1 + $urandom_range(100)), 1'b0,
                          4'd4, tag_type);
      end
      4: return ipv4_frame(source, destination, PROTOCOL_ICMP, payload, tags, ihl, 13'd0, 1'b0, 4'd4, tag_type);
      5: return raw_frame(ETHERTYPE_ARP, random_bytes(28), tags, tag_type);
      6: return raw_frame(ETHERTYPE_IPV6, random_bytes(40));
      7: return ipv4_frame(source, destination, PROTOCOL_UDP, payload, tags, 5, 13'd0, 1'b0, 4'd6);
      8: return ipv4_frame(source, destination, PROTOCOL_TCP, payload, tags, 4);
      9: return truncate(ipv4_frame(source, destination, PROTOCOL_UDP, payload, tags, 15), 14 + 4 * tags + 40);
      10: return truncate(tcp_frame(source, destination, source_port, destination_port, $urandom, TCP_ACK, payload,
                                    tags, 15, 10), 14 + 4 * tags + 60 + 30);
      11: return truncate(udp_frame(source, destination, source_port, destination_port, payload, tags, 15),
                          14 + 4 * tags + 60 + 6);
      12: return random_bytes(1 + $urandom_range(13));
      default: return tcp_frame(source, destination, source_port, destination_port, $urandom, TCP_ACK, payload, 2, 15,
                                15, ETHERTYPE_QINQ);
    endcase
  endfunction

  // Key conditions with random values and masks in all four words. The key that differs
  // from the value in every bit outside the mask must hit, and each near miss differs in
  // one masked bit. Word 3 is the protocol, TCP or UDP, so that word 2 carries the ports.

  function automatic frame_t key_frame(input logic [31:0] key [4]);
    if (key[3] == 32'd6)
      return tcp_frame(key[0], key[1], key[2][31:16], key[2][15:0], $urandom, TCP_ACK, random_bytes($urandom_range(8)));
    if (key[3] == 32'd17)
      return udp_frame(key[0], key[1], key[2][31:16], key[2][15:0], random_bytes($urandom_range(24)));
    return ipv4_frame(key[0], key[1], key[3][7:0], random_bytes(8 + $urandom_range(20)));
  endfunction

  task automatic key_round(input logic [31:0] value [PORTS][KEY_CONDITIONS][4],
                           input logic [31:0] mask [PORTS][KEY_CONDITIONS][4]);
    logic [31:0] key [4];
    logic [31:0] near [4];
    for (int p = 0; p < PORTS; p++) begin
      for (int c = 0; c < KEY_CONDITIONS; c++)
        for (int w = 0; w < 4; w++)
          cond_word(p, c, w, value[p][c][w], mask[p][c][w]);
      write_reg(4'(p), ADDR_COND_ENABLE, {16'($urandom), 8'($urandom), 8'hFF});
    end
    settle_mgmt();
    for (int p = 0; p < PORTS; p++) begin
      for (int c = 0; c < KEY_CONDITIONS; c++) begin
        for (int w = 0; w < 4; w++)
          key[w] = (value[p][c][w] & mask[p][c][w]) | (~value[p][c][w] & ~mask[p][c][w] & (w == 3 ? 32'hFF : 32'hFFFF_FFFF));
        send(p, key_frame(key));
        for (int w = 0; w < 4; w++)
          for (int j = 0; j < (w == 3 ? 8 : 32); j++)
            if (mask[p][c][w][j]) begin
              near = key;
              near[w][j] = !near[w][j];
              send(p, key_frame(near));
            end
      end
      send(p, raw_frame(ETHERTYPE_ARP, random_bytes(28)));
      send(p, random_bytes(1 + $urandom_range(40)));
    end
    wait_mac_idle();
    read_counts(18'hFF);
  endtask

  // Two rounds, the second with every value and mask bit inverted
  task automatic key_sweep();
    logic [31:0] value [PORTS][KEY_CONDITIONS][4];
    logic [31:0] mask [PORTS][KEY_CONDITIONS][4];
    logic [7:0] protocol [PORTS][KEY_CONDITIONS];
    single_step(18'hFF);
    for (int round = 0; round < 2; round++) begin
      for (int p = 0; p < PORTS; p++)
        for (int c = 0; c < KEY_CONDITIONS; c++) begin
          if (round == 0)
            protocol[p][c] = $urandom_range(1) ? PROTOCOL_TCP : PROTOCOL_UDP;
          for (int w = 0; w < 3; w++) begin
            value[p][c][w] = round == 0 ? $urandom : ~value[p][c][w];
            mask[p][c][w] = round == 0 ? $urandom : ~mask[p][c][w];
          end
          mask[p][c][3] = round == 0 ? 32'($urandom_range(255)) : 32'(~mask[p][c][3][7:0]);
          value[p][c][3] = 32'((protocol[p][c] & mask[p][c][3][7:0]) | (~protocol[p][c] & ~mask[p][c][3][7:0]));
        end
      key_round(value, mask);
    end
  endtask

  task automatic test_headers();
    timebase_ns = 1'b1;
    bring_up();
    for (int p = 0; p < PORTS; p++) begin
      cond_word(p, 1, 0, 32'h0A01_0203, 32'hFFFF_FFFF);
      cond_word(p, 2, 1, 32'hAC10_0506, 32'hFFFF_FFFF);
      cond_word(p, 3, 2, 32'd5000 << 16, 32'hFFFF_0000);
      cond_word(p, 4, 2, 32'd443, 32'h0000_FFFF);
      cond_word(p, 5, 3, 32'd6, 32'hFF);
      cond_word(p, 6, 3, 32'd17, 32'hFF);
      for (int w = 0; w < 4; w++)
        cond_word(p, 7, w, 32'h0, w == 3 ? 32'hFF : 32'hFFFF_FFFF);
      write_reg(4'(p), ADDR_COND_ENABLE, 32'h0000_7FFF);
      write_reg(4'(p), ADDR_CTRL, 32'h1);
    end
    settle_mgmt();
    for (int c = 0; c < 8; c++) begin
      single_step(18'h1 << c);
      for (int p = 0; p < PORTS; p++) begin
        send(p, tcp_frame(32'h0A01_0203, 32'hAC10_0506, 16'd5000, 16'd443, $urandom, TCP_ACK, random_bytes(4)));
        send(p, udp_frame(32'h0A01_0203, 32'hAC10_0506, 16'd5000, 16'd443, random_bytes(4), 1));
        for (int i = 0; i < 7; i++)
          send(p, header_variant((i + p + c) % 14), 0, $urandom_range(1) ? 20 : 0);
      end
      wait_mac_idle();
    end
    require_hits(18'hFF);
    read_counts(18'hFF);
    key_sweep();
    tracker_phase();
    finish_run();
  endtask

  // Flow tracker: back-to-back frames of one flow, gaps, retransmissions, evictions

  // Flow 31 has flow 0's hash: source and destination port both differ by 0x100
  function automatic frame_t tracker_frame(input int p, input int flow, input int action);
    logic [31:0] source = {8'd10, 8'd2, 8'(p), 8'(flow == 31 ? 0 : flow)} ^ (flow == 31 ? 32'h100 : 32'h0);
    logic [15:0] source_port = 16'(2000 + (flow == 31 ? 0 : flow));
    logic [15:0] destination_port = flow == 31 ? 16'd80 ^ 16'h100 : 16'd80;
    logic [31:0] sequence_number = flow_sequence[p][flow];
    int length = $urandom_range(3) == 0 ? $urandom_range(100) : $urandom_range(6);
    logic [7:0] flags = TCP_ACK;
    case (action)
      1: sequence_number += 32'(1 + $urandom_range(5000));
      2: sequence_number -= 32'(1 + $urandom_range(200));
      3: flags = TCP_SYN;
      4: flags = TCP_FIN | TCP_ACK;
      default: ;
    endcase
    if (action != 2)
      flow_sequence[p][flow] = sequence_number + 32'(length) + 32'(flags[1]) + 32'(flags[0]);
    return tcp_frame(source, 32'h0A03_0001, source_port, destination_port, sequence_number, flags, random_bytes(length));
  endfunction

  task automatic tracker_batch(input int frames);
    int flow;
    int previous;
    int roll;
    int action;
    for (int p = 0; p < PORTS; p++) begin
      previous = 0;
      for (int i = 0; i < frames; i++) begin
        roll = $urandom_range(99);
        flow = roll < 30 ? previous : roll < 40 ? ($urandom_range(1) ? 31 : 0) : $urandom_range(19);
        roll = $urandom_range(99);
        action = roll < 58 ? 0 : roll < 70 ? 1 : roll < 82 ? 2 : roll < 90 ? 3 : 4;
        if ($urandom_range(9) == 0)
          send(p, udp_frame({8'd10, 8'd2, 8'(p), 8'd0}, 32'h0A03_0001, 16'd2000, 16'd80, random_bytes(18)));
        send(p, tracker_frame(p, flow, action));
        previous = flow;
      end
    end
    wait_mac_idle();
  endtask

  // Part of the headers run, since sign-off allows the top at most twelve runs
  task automatic tracker_phase();
    quiet_path();
    timebase_ns = 1'b0;
    foreach (port_skew[p])
      port_skew[p] = (p + 1) % 2;
    for (int p = 0; p < PORTS; p++) begin
      cond_word(p, 0, 3, 32'd6, 32'hFF);
      write_reg(4'(p), ADDR_COND_ENABLE, 32'h0000_0101);
      if (p == 3)
        write_reg(4'(p), 8'(ADDR_THRESHOLD_BASE + BIT_GAP), 32'd3);
      if (p == 5)
        write_reg(4'(p), 8'(ADDR_THRESHOLD_BASE + BIT_RETRANSMISSION), 32'd2);
      write_reg(4'(p), ADDR_CTRL, 32'h1);
      foreach (flow_sequence[p][f])
        flow_sequence[p][f] = $urandom;
    end
    settle_mgmt();
    single_step(GAP_BIT);
    tracker_batch(40);
    single_step(RETRANSMISSION_BIT);
    tracker_batch(40);
    sequencer_enable(1'b0);
    set_step(0, GAP_BIT, 8'hFF, 32'h0);
    set_step(1, RETRANSMISSION_BIT, 8'hFF, 32'd300);
    end_steps(2);
    sequencer_enable(1'b1);
    settle_mgmt();
    tracker_batch(40);
    require_hits(GAP_BIT | RETRANSMISSION_BIT | 18'h1);
    read_counts(GAP_BIT | RETRANSMISSION_BIT | 18'h1);
  endtask

  // Sequencer: condition k of every tile hits UDP destination port 1000 + k

  task automatic random_steps();
    int length = $urandom_range(1, STEPS);
    logic [EV_BITS-1:0] cond;
    logic [7:0] ports;
    logic [31:0] window;
    sequencer_enable(1'b0);
    for (int k = 0; k < length; k++) begin
      cond = '0;
      repeat (1 + $urandom_range(2))
        cond[$urandom_range(7)] = 1'b1;
      ports = 8'($urandom) | 8'(1 << $urandom_range(7));
      case ($urandom_range(4))
        0: window = 32'h0;
        1: window = $urandom_range(1, 8);
        2: window = $urandom_range(10, 60);
        3: window = $urandom_range(100, 1000);
        default: window = 32'hFFFF_FFFF;
      endcase
      set_step(k, cond, ports, window);
    end
    end_steps(length);
    sequencer_enable(1'b1);
    settle_mgmt();
  endtask

  task automatic random_events(input int count, input int spacing);
    longint t [PORTS];
    int p;
    foreach (t[q])
      t[q] = core_edge + 30 + $urandom_range(8);
    for (int i = 0; i < count; i++) begin
      p = $urandom_range(PORTS - 1);
      t[p] += 4 + $urandom_range(spacing);
      send_at(p, tagged_frame($urandom_range(9)), t[p]);
    end
    wait_mac_idle();
  endtask

  task automatic quiet_path();
    wait_mac_idle();
    settle_mgmt();
  endtask

  task automatic steps_of(input logic [EV_BITS-1:0] first, input logic [7:0] first_ports,
                          input logic [EV_BITS-1:0] second, input logic [7:0] second_ports, input logic [31:0] window);
    sequencer_enable(1'b0);
    set_step(0, first, first_ports, 32'h0);
    set_step(1, second, second_ports, window);
    end_steps(2);
    sequencer_enable(1'b1);
    settle_mgmt();
  endtask

  // Window tests. Step k takes condition k alone, so an event's condition picks the step
  // it can match, and each event is stamped against the model's match time. Both events
  // of a group leave the merger in one cycle, so the second one meets the state that the
  // first leaves, whether it matched, expired with or without a match at step 0, or
  // changed nothing. The next group usually probes the window that this one opened, at
  // its end or one count past it.

  typedef enum int {
    ROLE_NONE,
    ROLE_MATCH,
    ROLE_RESTART,
    ROLE_EXPIRE,
    ROLE_STAY
  } role_t;

  function automatic logic [39:0] random_stamp();
    return {8'($urandom), $urandom};
  endfunction

  function automatic logic [31:0] random_window();
    case ($urandom_range(5))
      0: return 32'($urandom_range(3));
      1: return $urandom;
      2: return 32'hFFFF_FFFF - 32'($urandom_range(2));
      default: return $urandom >> $urandom_range(31);
    endcase
  endfunction

  task automatic chain_steps(input int length);
    logic [7:0] ports;
    sequencer_enable(1'b0);
    for (int k = 0; k < length; k++) begin
      ports = $urandom_range(1) ? 8'hFF : 8'($urandom) | 8'(3 << $urandom_range(6));
      set_step(k, 18'h1 << k, ports, random_window());
    end
    end_steps(length);
    sequencer_enable(1'b1);
    settle_mgmt();
  endtask

  // A port of the mask other than avoid; every mask here has two bits at least
  function automatic int port_from(input logic [7:0] mask, input int avoid);
    int p;
    do
      p = $urandom_range(PORTS - 1);
    while (!mask[p] || p == avoid);
    return p;
  endfunction

  // Differences to the match time: inside the window of step k, beyond it, and older
  function automatic logic [39:0] inside_window(input int k);
    logic [31:0] window = model.step_window[k];
    case ($urandom_range(3))
      0, 1: return 40'(window);
      2: return 40'h0;
      default: return 40'($urandom_range(window));
    endcase
  endfunction

  function automatic logic [39:0] beyond_window(input int k);
    longint window = longint'(model.step_window[k]);
    longint room = 64'h80_0000_0000 - window - 1;
    case ($urandom_range(5))
      0, 1, 2: return 40'(window + 1);
      3: return 40'h7F_FFFF_FFFF;
      default: return 40'(window + 1 + longint'({$urandom_range(127), $urandom}) % room);
    endcase
  endfunction

  function automatic logic [39:0] older_offset();
    case ($urandom_range(2))
      0: return 40'h80_0000_0000;
      1: return 40'hFF_FFFF_FFFF;
      default: return {1'b1, 39'({$urandom_range(127), $urandom})};
    endcase
  endfunction

  function automatic role_t pick_role(input int step, input bit second);
    int roll = $urandom_range(99);
    if (second && roll < 15)
      return ROLE_NONE;
    if (step == 0)
      return roll < 65 ? ROLE_MATCH : ROLE_STAY;
    if (roll < 45)
      return ROLE_MATCH;
    if (roll < 70)
      return ROLE_RESTART;
    if (roll < 82)
      return ROLE_EXPIRE;
    return ROLE_STAY;
  endfunction

  // Condition, port and stamp of an event that takes a role at a step with a match time
  task automatic pick_event(input role_t role, input int step, input logic [39:0] match, input logic [39:0] after,
                            input int avoid, output int cond, output int port, output logic [39:0] stamp);
    case (role)
      ROLE_MATCH: begin
        cond = step;
        port = port_from(model.step_port[step], avoid);
        stamp = step == 0 ? after + 40'($urandom_range(3)) : match + inside_window(step);
      end
      ROLE_RESTART: begin
        cond = 0;
        port = port_from(model.step_port[0], avoid);
        stamp = match + beyond_window(step);
      end
      ROLE_EXPIRE: begin
        cond = $urandom_range(1, STEPS - 1);
        port = port_from(8'hFF, avoid);
        stamp = match + beyond_window(step);
      end
      default: begin
        cond = (step + $urandom_range(1, STEPS - 1)) % STEPS;
        port = port_from(8'hFF, avoid);
        if (step == 0)
          stamp = after + 40'($urandom_range(3));
        else
          stamp = match + ($urandom_range(1) ? inside_window(step) : older_offset());
      end
    endcase
  endtask

  task automatic window_group();
    int step = model.step;
    int length = model.sequence_length();
    logic [39:0] match = model.match;
    role_t first_role = pick_role(step, 1'b0);
    role_t second_role;
    int first_cond;
    int first_port;
    logic [39:0] first_stamp;
    int second_cond;
    int second_port;
    logic [39:0] second_stamp;
    longint last = core_edge + 6;
    longint merged = model.merged;
    int count = 1;

    // At step 0 the first event is stamped at random
    pick_event(first_role, step, match, random_stamp(), -1, first_cond, first_port, first_stamp);
    send_stamped(first_port, tagged_frame(first_cond), first_stamp, last);

    // Where the first event leaves the sequencer
    case (first_role)
      ROLE_MATCH: begin
        step = step == length - 1 ? 0 : step + 1;
        match = first_stamp;
      end
      ROLE_RESTART: begin
        step = length == 1 ? 0 : 1;
        match = first_stamp;
      end
      ROLE_EXPIRE:
        step = 0;
      default: ;
    endcase

    second_role = pick_role(step, 1'b1);
    if (second_role != ROLE_NONE) begin
      pick_event(second_role, step, match, first_stamp, first_port, second_cond, second_port, second_stamp);
      send_stamped(second_port, tagged_frame(second_cond), second_stamp, last);
      count++;
    end

    while (model.merged < merged + count)
      @(posedge clk_core);
  endtask

  task automatic window_tests(input int chains, input int groups);
    quiet_path();
    for (int c = 0; c < chains; c++) begin
      chain_steps($urandom_range(3, STEPS));
      for (int g = 0; g < groups; g++)
        window_group();
      quiet_path();
    end
  endtask

  // With HOLD at 15, four records of one port wait behind an older record of another
  // port that arrives 14 cycles after the first of them, so every place in the buffer
  // holds a record for more than 16 cycles
  task automatic long_waits();
    longint t;
    logic [39:0] stamp;
    int other;
    write_reg(TARGET_TOP, TOP_HOLD, 32'd15);
    single_step();
    for (int p = 0; p < PORTS; p++) begin
      other = (p + $urandom_range(1, PORTS - 1)) % PORTS;
      t = core_edge + 20;
      stamp = random_stamp();
      for (int i = 0; i < BUFFER_DEPTH; i++)
        send_stamped(p, tagged_frame($urandom_range(7)), stamp + 40'(1 + 8 * i + $urandom_range(7)), t + 4 * i);
      send_stamped(other, tagged_frame($urandom_range(7)), stamp, t + 14);
      wait_core(70);
    end
    quiet_path();
    write_reg(TARGET_TOP, TOP_HOLD, 32'd2);
    settle_mgmt();
  endtask

  // Merge order between every ordered pair of ports, with stamps that are equal or agree
  // above a random bit and are random below it. Step 0 takes condition 0 and step 1
  // condition 1, so a trigger shows which record the merger sent first.

  function automatic logic [39:0] near_stamp(input logic [39:0] stamp);
    int roll = $urandom_range(99);
    logic [39:0] low;
    if (roll < 35)
      return stamp;
    low = (40'h1 << (roll < 65 ? $urandom_range(1, 12) : $urandom_range(1, 31))) - 40'h1;
    return (stamp & ~low) | (random_stamp() & low);
  endfunction

  // A UDP frame of three beats that condition k hits
  function automatic frame_t short_tagged(input int k);
    return truncate(udp_frame(32'h0A00_0001, 32'h0A00_0002, 16'd7, 16'(1000 + k), random_bytes(4)), 46);
  endfunction

  task automatic merge_pairs(input int trials);
    longint t;
    logic [39:0] head_stamp;
    logic [39:0] next_stamp;
    logic [39:0] first_stamp;
    write_reg(TARGET_TOP, TOP_HOLD, 32'd4);
    sequencer_enable(1'b0);
    set_step(0, 18'h1, 8'hFF, 32'h0);
    set_step(1, 18'h2, 8'hFF, 32'hFFFF_FFFF);
    end_steps(2);
    sequencer_enable(1'b1);
    settle_mgmt();
    for (int r = 0; r < trials; r++)
      for (int i = 0; i < PORTS; i++)
        for (int j = 0; j < PORTS; j++)
          if (i != j) begin
            // Two heads in one cycle: a trigger when port i goes first. Otherwise the
            // sequence waits at step 1 for a third record, stamped like port i's.
            t = core_edge + 6;
            head_stamp = random_stamp();
            send_stamped(i, short_tagged(0), head_stamp, t);
            send_stamped(j, short_tagged(1), near_stamp(head_stamp), t);
            send_stamped(i, short_tagged(1), head_stamp, t + 5);
            wait_core(10);

            // Port j's head leaves first, and port i's head goes with it only if it is
            // older than the record behind it, which arrives 3 cycles later
            t = core_edge + 6;
            head_stamp = random_stamp();
            next_stamp = near_stamp(head_stamp);
            first_stamp = (head_stamp < next_stamp ? head_stamp : next_stamp) - 40'(1 + $urandom_range(15));
            send_stamped(j, short_tagged(0), first_stamp, t);
            send_stamped(j, short_tagged(1), next_stamp, t + 3);
            send_stamped(i, short_tagged(1), head_stamp, t);
            wait_core(10);
          end
    quiet_path();
    write_reg(TARGET_TOP, TOP_HOLD, 32'd2);
    settle_mgmt();
  endtask

  task automatic test_sequencer();
    longint t;
    bring_up();
    condition_tiles();

    // Random sequences, the second one across the 2^40 wrap
    random_steps();
    random_events(160, 12);
    quiet_path();
    timebase_now = {timebase_now[47:40], 40'hFF_FFFF_FE00};
    timebase_before = timebase_now - 48'd1;
    random_steps();
    random_events(160, 10);
    foreach (port_skew[p])
      port_skew[p] = $urandom_range(1);
    random_steps();
    random_events(160, 16);
    quiet_path();
    foreach (port_skew[p])
      port_skew[p] = 0;

    // Expiry returns to step 0, where the same event is evaluated again
    steps_of(18'h1, 8'hFF, 18'h2, 8'hFF, 32'd20);
    t = core_edge + 30;
    send_at(0, tagged_frame(0), t);
    send_at(1, tagged_frame(0), t + 50);
    send_at(2, tagged_frame(1), t + 60);
    send_at(3, tagged_frame(0), t + 200);
    send_at(4, tagged_frame(2), t + 260);
    send_at(5, tagged_frame(1), t + 270);
    send_at(6, tagged_frame(0), t + 400);
    send_at(7, tagged_frame(2), t + 405);
    send_at(0, tagged_frame(1), t + 415);
    quiet_path();

    // Quiet timeout of 200 cycles
    write_reg(TARGET_TOP, TOP_SEQ_TIMEOUT, 32'd200);
    steps_of(18'h1, 8'hFF, 18'h2, 8'hFF, 32'hFFFF_FFFF);
    t = core_edge + 30;
    send_at(0, tagged_frame(0), t);
    send_at(1, tagged_frame(1), t + 300);
    send_at(2, tagged_frame(0), t + 400);
    send_at(3, tagged_frame(1), t + 500);
    send_at(4, tagged_frame(0), t + 700);
    send_at(5, tagged_frame(2), t + 750);
    send_at(6, tagged_frame(2), t + 800);
    send_at(7, tagged_frame(1), t + 940);
    send_at(0, tagged_frame(0), t + 1100);
    send_at(1, tagged_frame(2), t + 1150);
    send_at(2, tagged_frame(1), t + 1250);
    quiet_path();
    write_reg(TARGET_TOP, TOP_SEQ_TIMEOUT, 32'hFFFF_FFFF);

    // Port 7 stamps 2^40 - 1 and port 0 stamps 0 in the next cycle: port 7 is older
    steps_of(18'h1, 8'h80, 18'h1, 8'h01, 32'd5);
    t = core_edge + 40;
    timebase_now = {timebase_now[47:40], 40'hFF_FFFF_FFFF} - 48'(t - timebase_edge);
    timebase_before = timebase_now - 48'd1;
    send_at(7, tagged_frame(0), t);
    send_at(0, tagged_frame(0), t + 1);
    quiet_path();

    // Ties one cycle apart on a 1 ns count: the lower port goes first
    timebase_ns = 1'b1;
    steps_of(18'h1, 8'h02, 18'h1, 8'h08, 32'd0);
    for (int r = 0; r < 4; r++) begin
      t = core_edge + 30;
      while (timebase_at(t) != timebase_at(t + 1))
        t++;
      send_at(r % 2 == 0 ? 3 : 1, tagged_frame(0), t);
      send_at(r % 2 == 0 ? 1 : 3, tagged_frame(0), t + 1);
      wait_core(60);
    end
    quiet_path();
    timebase_ns = 1'b0;

    // Two completions in one cycle give one trigger with the older timestamp
    port_skew[5] = 1;
    single_step(18'h1);
    t = core_edge + 30;
    send_at(2, tagged_frame(0), t);
    send_at(5, tagged_frame(0), t);
    send_at(1, tagged_frame(0), t + 40);
    send_at(6, tagged_frame(0), t + 40);
    quiet_path();
    port_skew[5] = 0;
    steps_of(18'h1, 8'hFF, 18'h1, 8'hFF, 32'd10);
    t = core_edge + 30;
    for (int p = 0; p < 4; p++)
      send_at(p, tagged_frame(0), t);
    quiet_path();

    // All eight steps in a chain
    sequencer_enable(1'b0);
    for (int k = 0; k < STEPS; k++)
      set_step(k, 18'h1 << k, 8'hFF, 32'd50);
    sequencer_enable(1'b1);
    settle_mgmt();
    t = core_edge + 30;
    for (int k = 0; k < STEPS; k++)
      send_at(k, tagged_frame(k), t + 10 * k);
    for (int k = 0; k < STEPS; k++)
      send_at((k + 3) % PORTS, tagged_frame(k), t + 200 + 10 * k + (k == 5 ? 60 : 0));
    quiet_path();

    // Windows opened by either event of a merged pair, records that wait long, and the
    // merge order of every pair of ports
    window_tests(8, 250);
    long_waits();
    merge_pairs(16);

    // Step 0 disabled, then the sequencer disabled: nothing triggers
    end_steps(0);
    settle_mgmt();
    random_events(40, 6);
    set_step(0, 18'hFF, 8'hFF, 32'h0);
    sequencer_enable(1'b0);
    settle_mgmt();
    random_events(40, 6);
    sequencer_enable(1'b1);
    settle_mgmt();
    random_events(40, 6);
    window_train_chains();
    finish_run();
  endtask

  // Trains of merged events, one or two in every cycle of a run of consecutive cycles, so
  // that each event meets a match set by the event just before it in its own cycle, by
  // either event of the cycle before, or earlier. Step k takes condition k alone and every
  // port. Stamps never go back within a train, because a record of a later cycle that is
  // older than this cycle's heads would be picked first and hold them back until its HOLD
  // is over. Deciding events lie at the window's end, one count past it, or at random
  // inside it. Windows and new match stamps are built from runs of ones and zeros, so
  // that the differences carry and borrow across every bit range.

  function automatic logic [39:0] bit_runs(input int width);
    logic [39:0] value = '0;
    bit one = 1'($urandom);
    int position = 0;
    int length;
    while (position < width) begin
      length = $urandom_range(1, 12);
      for (int i = position; i < position + length && i < width; i++)
        value[i] = one;
      position += length;
      one = !one;
    end
    return value;
  endfunction

  function automatic logic [31:0] train_window();
    case ($urandom_range(7))
      0: return 32'((64'h1 << $urandom_range(32)) - 64'h1);
      1: return 32'h1 << $urandom_range(31);
      2: return $urandom;
      default: return 32'(bit_runs(32));
    endcase
  endfunction

  // A stamp at or after the last one, less than 2^37 on, for a match at step 0. Most of
  // them start a carry at a random one bit of the next step's window, in their sum with
  // that window, and propagate it for up to 20 bits.
  function automatic logic [39:0] fresh_stamp(input logic [39:0] last, input logic [31:0] window);
    logic [35:0] low = 36'(bit_runs(36));
    int start;
    int length;
    if ($urandom_range(3) == 0)
      return last + 40'($urandom_range(3));
    if (window != 0 && $urandom_range(3) != 0) begin
      do
        start = $urandom_range(31);
      while (!window[start]);
      length = $urandom_range(1, 20);
      for (int i = 0; i < 36; i++)
        if (i < start)
          low[i] = low[i] & !window[i];
        else if (i == start)
          low[i] = 1'b1;
        else if (i <= start + length)
          low[i] = i < 32 ? !window[i] : 1'b1;
    end
    return {last[39:36] + 4'd1, low};
  endfunction

  task automatic train_steps(input int length);
    sequencer_enable(1'b0);
    for (int k = 0; k < length; k++)
      set_step(k, 18'h1 << k, 8'hFF, k == 0 ? 32'h0 : train_window());
    end_steps(length);
    sequencer_enable(1'b1);
    settle_mgmt();
  endtask

  task automatic event_train(input int cycles, inout logic [39:0] last);
    int length = model.sequence_length();
    int step = model.step;
    logic [39:0] match = model.match;
    int last_port = -1;
    longint start = core_edge + 8;
    longint merged = model.merged;
    longint previous;
    int planned [$];
    int seen [$];
    int count = 0;
    int waited = 0;
    int roll;
    int cond;
    int port;
    int candidates [$];
    logic [31:0] window;
    logic [39:0] least;
    logic [39:0] difference;
    logic [39:0] stamp;
    bit stop = 1'b0;

    for (int c = 0; c < cycles && !stop; c++) begin
      planned.push_back(0);
      for (int e = 0; e < (c == 0 || $urandom_range(99) < 60 ? 2 : 1); e++) begin
        window = model.step_window[step];
        least = last - match;
        if (step != 0 && least > 40'(window))
          fail("bench: a train event lies beyond the window of its step");

        // An equal stamp may find no free port above the last one, so a few roles are tried
        port = -1;
        for (int attempt = 0; attempt < 4 && port < 0; attempt++) begin
          roll = step != 0 && c == 0 && e == 0 && attempt == 0 ? $urandom_range(60, 99) : $urandom_range(99);
          difference = '0;
          if (step == 0) begin
            cond = roll < 70 ? 0 : $urandom_range(1, STEPS - 1);
            stamp = fresh_stamp(last, model.step_window[1]);
          end else begin
            // The first event of a cycle stays more often, and always in the first cycle of a
            // train, so that the second one meets a match from an earlier cycle
            if (roll < (e == 0 ? 35 : 40)) begin
              cond = step;
              difference = roll < 25 ? 40'(window) : least + 40'($urandom_range(32'(40'(window) - least)));
            end else if (roll < (e == 0 ? 50 : 60)) begin
              cond = 0;
              difference = 40'(window) + 40'h1;
            end else if (roll < (e == 0 ? 60 : 70)) begin
              cond = $urandom_range(1, STEPS - 1);
              difference = 40'(window) + 40'h1;
            end else begin
              cond = (step + $urandom_range(1, STEPS - 1)) % STEPS;
              difference = roll < 85 ? 40'(window) : least + 40'($urandom_range(32'(40'(window) - least)));
            end
            stamp = match + difference;
          end

          // Equal stamps leave in port order
          candidates.delete();
          for (int p = 0; p < PORTS; p++)
            if (booked[p] <= start + c - 2 && (stamp != last || p > last_port))
              candidates.push_back(p);
          if (candidates.size() != 0)
            port = candidates[$urandom_range(candidates.size() - 1)];
        end
        if (port < 0) begin
          stop = 1'b1;
          break;
        end
        send_stamped(port, short_tagged(cond), stamp, start + c);
        planned[c]++;
        count++;
        last = stamp;
        last_port = port;

        // Where the event leaves the sequencer
        if (step != 0 && cond == step && difference <= 40'(window)) begin
          step = step == length - 1 ? 0 : step + 1;
          match = stamp;
        end else if (step == 0 || difference > 40'(window)) begin
          step = 0;
          if (cond == 0 && length > 1) begin
            step = 1;
            match = stamp;
          end
        end
      end
    end
    while (planned.size() != 0 && planned[$] == 0)
      void'(planned.pop_back());

    // The events must leave in the planned cycles, with no cycle between
    while (model.merged < merged + count) begin
      previous = model.merged;
      @(posedge clk_core);
      if (model.merged != previous || seen.size() != 0)
        seen.push_back(int'(model.merged - previous));
      if (++waited > 400)
        fail("bench: a train of events does not leave the merger");
    end
    if (seen != planned)
      fail($sformatf("bench: a train left the merger as %p, planned %p", seen, planned));
    if (model.step != step || (step != 0 && model.match != match))
      fail($sformatf("bench: a train ends at step %0d, match %h, planned step %0d, match %h", model.step,
                     model.match, step, match));
  endtask

  task automatic condition_tiles();
    for (int p = 0; p < PORTS; p++) begin
      for (int c = 0; c < 8; c++)
        cond_word(p, c, 2, 32'(1000 + c), 32'h0000_FFFF);
      write_reg(4'(p), ADDR_COND_ENABLE, 32'h0000_FFFF);
      write_reg(4'(p), ADDR_CTRL, 32'h1);
    end
    settle_mgmt();
  endtask

  task automatic window_train_chains();
    logic [39:0] last = random_stamp();
    for (int chain = 0; chain < 28; chain++) begin
      quiet_path();
      train_steps(2 + chain % (STEPS - 1));
      for (int train = 0; train < 24; train++)
        event_train($urandom_range(2, 10), last);
    end
  endtask

  // Ties and near ties at the HOLD boundary. Each trial ends once the model's buffers are
  // empty, and a record that expires the step puts a sequence left at step 1 or 2 back
  // to step 0, so that every trial starts from the same state.

  longint tie_trials = 0;
  longint tie_later_first = 0;
  longint tie_joint = 0;
  longint tie_second_held = 0;
  int     tie_holds [5] = '{2, 3, 15, 1, 0};

  function automatic bit buffers_empty();
    foreach (model.buffer[p])
      if (model.buffer[p].size() != 0)
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic drain_trial();
    int cycles = 0;
    while (!mac_idle() || !buffers_empty()) begin
      @(posedge clk_core);
      if (++cycles > 200)
        fail("bench: the records of a tie trial do not leave the merger");
    end
    if (model.step != 0) begin
      send_stamped($urandom_range(PORTS - 1), short_tagged(3), model.match + 40'h2_0000_0000, core_edge + 6);
      while (!mac_idle() || !buffers_empty())
        @(posedge clk_core);
      if (model.step != 0)
        fail("bench: an expiring record left the sequencer at a step above 0");
    end
    wait_core(2);
  endtask

  // Two records of ports a and b, b entering distance cycles after a and stamped delta
  // counts from it. The lower port's record takes condition 0 and the higher port's
  // condition 1, so a trigger means that the lower port went first.
  task automatic tie_pair(input int a, input int b, input int distance, input int delta);
    longint t = core_edge + 8;
    logic [39:0] stamp = random_stamp();
    longint merged = model.merged;
    longint merged_before;
    send_stamped(a, short_tagged(a < b ? 0 : 1), stamp, t);
    send_stamped(b, short_tagged(b < a ? 0 : 1), stamp + 40'(delta), t + distance);
    while (model.merged < merged + 2) begin
      merged_before = model.merged;
      @(posedge clk_core);
      if (model.merged == merged_before + 2)
        tie_joint++;
      if (core_edge > t + distance + 80)
        fail("bench: a tie pair does not leave the merger");
    end
    tie_trials++;
    if ((model.step == 0) == (b < a))
      tie_later_first++;
    drain_trial();
  endtask

  // Port a's first record is the oldest and leaves first, in the cycle in which port b's
  // record has waited wait_b cycles and port a's second record enters second_at cycles
  // after that departure (negative: before it). Only a record older than port a's second
  // record, when it is there, may leave with the first.
  task automatic tie_second(input int a, input int b, input int wait_b, input int second_at, input int delta);
    int hold = int'(model.hold);
    longint t = core_edge + 10;
    logic [39:0] stamp = random_stamp();
    longint merged = model.merged;
    send_stamped(a, short_tagged(2), stamp - 40'd8, t);
    send_stamped(b, short_tagged(b < a ? 0 : 1), stamp + 40'(delta), t + hold - wait_b);
    send_stamped(a, short_tagged(a < b ? 0 : 1), stamp, t + hold + second_at);
    while (model.merged == merged) begin
      @(posedge clk_core);
      if (core_edge > t + 3 * hold + 80)
        fail("bench: the first record of a second-winner trial does not leave the merger");
    end
    tie_trials++;
    if (model.merged == merged + 1 && wait_b >= hold)
      tie_second_held++;
    drain_trial();
  endtask

  // Two different ports, b below a when lower_later is set
  task automatic pick_ports(input bit lower_later, output int a, output int b);
    int low = $urandom_range(PORTS - 2);
    int high = $urandom_range(low + 1, PORTS - 1);
    a = lower_later ? high : low;
    b = lower_later ? low : high;
  endtask

  task automatic tie_round(input int hold);
    int a;
    int b;
    int delta;
    quiet_path();
    write_reg(TARGET_TOP, TOP_HOLD, 32'(hold));
    steps_of(18'h1, 8'hFF, 18'h2, 8'hFF, 32'hFFFF_FFFF);

    // Pairs HOLD - 1, HOLD and HOLD + 1 cycles apart, for both port orders
    for (int distance = (hold > 0 ? hold - 1 : 0); distance <= hold + 1; distance++)
      for (int relation = 0; relation < 3; relation++)
        for (int order = 0; order < 2; order++)
          repeat (3) begin
            pick_ports(order == 1, a, b);
            delta = relation == 0 ? 0 : relation == 1 ? -1 : 1;
            tie_pair(a, b, distance, delta);
          end

    // Second winners behind a first one that has a record behind it
    quiet_path();
    sequencer_enable(1'b0);
    set_step(0, 18'h4, 8'hFF, 32'h0);
    set_step(1, 18'h1, 8'hFF, 32'hFFFF_FFFF);
    set_step(2, 18'h2, 8'hFF, 32'hFFFF_FFFF);
    end_steps(3);
    sequencer_enable(1'b1);
    settle_mgmt();
    for (int wait_b = (hold > 0 ? hold - 1 : 0); wait_b <= hold + 1; wait_b++)
      for (int second_at = -1; second_at <= 1; second_at++)
        if (hold + second_at >= 3)
          for (int relation = 0; relation < 3; relation++)
            for (int order = 0; order < 2; order++) begin
              pick_ports(order == 1, a, b);
              delta = relation == 0 ? 0 : relation == 1 ? -1 : 1;
              tie_second(a, b, wait_b, second_at, delta);
            end
    $display("[%0t] HOLD %0d: %0d tie trials so far, %0d with the later record first, %0d pairs in one cycle, %0d second winners held back",
             $realtime, hold, tie_trials, tie_later_first, tie_joint, tie_second_held);
  endtask

  task automatic test_ties();
    bring_up();
    condition_tiles();

    // The first output fixes the bench's pipeline offset
    single_step(18'h1);
    send_at(0, tagged_frame(0), core_edge + 20);
    quiet_path();

    foreach (tie_holds[i])
      tie_round(tie_holds[i]);
    quiet_path();
    write_reg(TARGET_TOP, TOP_HOLD, 32'd2);
    settle_mgmt();
    finish_run();
  endtask

  // Configuration through the crossing

  function automatic logic [7:0] some_tile_address();
    case ($urandom_range(9))
      0: return ADDR_CTRL;
      1: return ADDR_INFO;
      2: return ADDR_COND_ENABLE;
      3: return ADDR_PAT_ENABLE;
      4: return 8'(ADDR_COND_BASE + $urandom_range(63));
      5: return 8'(ADDR_PAT_BASE + $urandom_range(2 * PATTERNS - 1));
      6: return 8'(ADDR_COUNT_BASE + $urandom_range(EV_BITS - 1));
      7: return 8'(ADDR_THRESHOLD_BASE + $urandom_range(EV_BITS - 1));
      default: return 8'($urandom);
    endcase
  endfunction

  function automatic logic [7:0] some_top_address();
    case ($urandom_range(5))
      0: return TOP_STATUS;
      1: return TOP_HOLD;
      2: return TOP_SEQ_TIMEOUT;
      3: return 8'(TOP_DROPS + $urandom_range(7));
      default: return 8'(TOP_STEP + $urandom_range(4 * STEPS - 1));
    endcase
  endfunction

  task automatic test_config();
    logic [7:0] unlisted [12] = '{8'h04, 8'h05, 8'h06, 8'h07, 8'h10, 8'h17, 8'h1F, 8'h23, 8'h3F, 8'h40, 8'h80, 8'hFF};
    longint t;
    stall_percent = 40;
    bring_up(1'b0);

    // First accesses after the resets, while the tiles are still off
    read_only(4'd0, ADDR_CTRL);
    read_only(TARGET_TOP, TOP_HOLD);
    read_only(4'd12, 8'h00);
    write_reg(4'd3, ADDR_CTRL, 32'h1);
    settle_mgmt();

    // Reset values of every top register, and the unlisted ones
    for (int a = 0; a < 8'h40; a++)
      read_only(TARGET_TOP, 8'(a));
    foreach (unlisted[i]) begin
      read_only(TARGET_TOP, unlisted[i]);
      write_reg(TARGET_TOP, unlisted[i], $urandom);
    end
    write_reg(TARGET_TOP, TOP_STATUS, $urandom);
    read_only(TARGET_TOP, TOP_STATUS);
    for (int target = 9; target < 16; target++) begin
      read_only(4'(target), 8'($urandom));
      write_reg(4'(target), 8'($urandom), $urandom);
    end
    settle_mgmt();

    // Every writable top register, written and read back
    for (int a = 1; a < 8'h40; a++)
      if (a != 4 && !(a >= 8'h10 && a < 8'h20)) begin
        write_reg(TARGET_TOP, 8'(a), $urandom);
        read_only(TARGET_TOP, 8'(a));
      end
    write_reg(TARGET_TOP, TOP_SEQ_CTRL, 32'h0);
    settle_mgmt();

    // Tiles: every address of every tile, then random accesses on all tiles
    wait_running();
    for (int p = 0; p < PORTS; p++)
      for (int a = 0; a < 256; a++)
        read_only(4'(p), 8'(a));
    for (int i = 0; i < 200; i++)
      if ($urandom_range(1))
        write_reg(4'($urandom_range(7)), some_tile_address(), $urandom);
      else
        read_only(4'($urandom_range(7)), some_tile_address());
    settle_mgmt();

    // Drops: with HOLD at 15 nothing leaves while six one-beat frames arrive on port 7
    // and five on port 3, so two and one records find the buffer full
    for (int p = 0; p < PORTS; p++) begin
      write_reg(4'(p), ADDR_CTRL, 32'(p == 3 || p == 7));
      write_reg(4'(p), ADDR_COND_ENABLE, 32'h0000_0080);
      write_reg(4'(p), ADDR_PAT_ENABLE, 32'h0);
      for (int w = 0; w < 4; w++)
        write_reg(4'(p), 8'(ADDR_COND_BASE + 8 * 7 + 4 + w), 32'h0);
      write_reg(4'(p), 8'(ADDR_THRESHOLD_BASE + 7), 32'h0);
    end
    write_reg(TARGET_TOP, TOP_HOLD, 32'd15);
    for (int p = 0; p < PORTS; p++)
      write_reg(TARGET_TOP, 8'(TOP_DROPS + p), 32'h0);
    settle_mgmt();
    single_step();
    t = core_edge + 30;
    for (int i = 0; i < 6; i++)
      send_at(7, random_bytes(14), t + i);
    for (int i = 0; i < 5; i++)
      send_at(3, random_bytes(14), t + i);
    wait_mac_idle();
    read_only(TARGET_TOP, TOP_DROPS + 3);
    read_only(TARGET_TOP, TOP_DROPS + 7);
    write_reg(TARGET_TOP, TOP_DROPS + 7, $urandom);
    read_only(TARGET_TOP, TOP_DROPS + 3);
    read_only(TARGET_TOP, TOP_DROPS + 7);
    write_reg(TARGET_TOP, TOP_HOLD, 32'd2);
    settle_mgmt();

    // A long burst against heavy response stalls
    stall_percent = 75;
    for (int i = 0; i < 64; i++)
      if ($urandom_range(1))
        read_only(TARGET_TOP, some_top_address());
      else
        read_only(4'($urandom_range(7)), some_tile_address() & 8'h7F);
    settle_mgmt();
    stall_percent = 20;

    // Full buffers
    full_buffer_bursts();
    finish_run();
  endtask

  // Full buffers

  // A burst of one-beat frames on port p, one per cycle. With HOLD at h the head leaves h
  // cycles after it entered, so the record that arrives in that cycle is kept and every
  // other record that finds four in the buffer is dropped.
  task automatic full_buffer_burst(input int p, input int hold, input int frames, input int kept);
    longint t;
    longint seen;
    logic [31:0] drops;
    logic [39:0] step;

    write_reg(TARGET_TOP, TOP_HOLD, 32'(hold));
    write_reg(TARGET_TOP, 8'(TOP_DROPS + p), 32'h0);
    settle_mgmt();
    seen = triggers_seen;
    trigger_stamps.delete();

    t = core_edge + 30;
    for (int i = 0; i < frames; i++)
      send_at(p, truncate(raw_frame(ETHERTYPE_ARP, random_bytes(2)), 14 + $urandom_range(2)), t + i);
    wait_mac_idle();
    read_reg(TARGET_TOP, 8'(TOP_DROPS + p), drops);

    if (triggers_seen - seen != kept)
      fail($sformatf("port %0d, HOLD %0d, %0d frames: %0d triggers, expected %0d", p, hold, frames,
                     triggers_seen - seen, kept));
    if (drops != 32'(frames - kept))
      fail($sformatf("port %0d, HOLD %0d, %0d frames: DROPS %0d, expected %0d", p, hold, frames, drops,
                     frames - kept));
    for (int i = 1; i < trigger_stamps.size(); i++) begin
      step = trigger_stamps[i] - trigger_stamps[i - 1];
      if (step[39])
        fail($sformatf("port %0d: trigger timestamp %h after %h", p, trigger_stamps[i], trigger_stamps[i - 1]));
    end
    $display("[%0t] port %0d, HOLD %0d, %0d frames: %0d triggers, DROPS %0d", $realtime, p, hold, frames,
             triggers_seen - seen, drops);
  endtask

  // Ports 3 and 7 are still parsing with condition 7 from the drops part of config, so every
  // tile is switched off before condition 0 is written.
  task automatic full_buffer_bursts();
    int ports [3] = '{0, 7, 3};

    // Condition 0 takes every frame
    for (int p = 0; p < PORTS; p++) begin
      write_reg(4'(p), ADDR_CTRL, 32'h0);
      write_reg(4'(p), ADDR_PAT_ENABLE, 32'h0);
      for (int w = 0; w < 4; w++)
        cond_word(p, 0, w, 32'h0, 32'h0);
      write_reg(4'(p), ADDR_THRESHOLD_BASE, 32'h0);
      write_reg(4'(p), ADDR_COND_ENABLE, 32'h0000_0001);
    end
    settle_mgmt();
    single_step();

    // Record 4 arrives as record 0 leaves, a cycle before it or long before it, and at
    // HOLD 4 every later record arrives as the head leaves
    foreach (ports[i]) begin
      write_reg(4'(ports[i]), ADDR_CTRL, 32'h1);
      settle_mgmt();
      full_buffer_burst(ports[i], 4, 5, 5);
      full_buffer_burst(ports[i], 5, 6, 5);
      full_buffer_burst(ports[i], 9, 6, 4);
      full_buffer_burst(ports[i], 4, 8, 8);
      write_reg(4'(ports[i]), ADDR_CTRL, 32'h0);
      settle_mgmt();
    end
    write_reg(TARGET_TOP, TOP_HOLD, 32'd2);
    settle_mgmt();
  endtask

  // Power sequence

  task automatic power_down();
    int cycles = 0;
    power_request = 1'b1;
    while (pwr_off_ack !== 1'b1) begin
      @(posedge clk_core);
      if (++cycles > 3000)
        fail("pwr_off_ack does not rise");
    end
  endtask

  task automatic drop_request();
    int cycles = 0;
    power_request = 1'b0;
    while (pwr_off_ack !== 1'b0) begin
      @(posedge clk_core);
      if (++cycles > 200)
        fail("pwr_off_ack does not fall");
    end
  endtask

  // STATUS polled through a power-up; the states seen must follow the sequence
  task automatic poll_power_up();
    logic [31:0] status;
    int last = -1;
    int rank;
    string seen = "";
    for (int i = 0; i < 400; i++) begin
      read_reg(TARGET_TOP, TOP_STATUS, status);
      rank = int'(status[11:9]);
      if (rank > 4)
        fail($sformatf("STATUS shows state %0d during a power-up", rank));
      if (rank < last)
        fail($sformatf("STATUS shows state %0d after state %0d during a power-up", rank, last));
      if (rank != last)
        seen = {seen, $sformatf(" %0d", rank)};
      last = rank;
      if (status[8]) begin
        $display("[%0t] power-up states seen:%s", $realtime, seen);
        wait_core(2 * TOLERANCE + 4);
        return;
      end
    end
    fail("no running state after power-up");
  endtask

  task automatic check_unconfigured();
    logic [31:0] status;
    read_reg(TARGET_TOP, TOP_STATUS, status);
    if (status[7:0] != 8'hFF)
      fail($sformatf("STATUS.UNCONFIGURED %h after power-up, expected FF", status[7:0]));
    for (int p = 0; p < PORTS; p++) begin
      read_only(4'(p), 8'h02);
      read_only(4'(p), ADDR_CTRL);
    end
    settle_mgmt();
  endtask

  task automatic traffic_check();
    traffic_burst(300);
    wait_mac_idle();
  endtask

  // Every port stops inside a frame while its tile is still unconfigured, the tiles are
  // enabled, and the frames then end. They must be ignored as a whole, and one step that
  // takes any event makes a stray one visible.
  task automatic enable_mid_frame();
    frame_t data;
    for (int p = 0; p < PORTS; p++) begin
      data = udp_frame({8'd10, 8'd4, 8'(p), 8'd200}, 32'h0A05_0001, 16'd53, 16'd53,
                       random_bytes(18 + $urandom_range(200)));
      send_paused(p, data, $urandom_range(1, beat_count(data) - 1));
    end
    for (int p = 0; p < PORTS; p++)
      while (tx_item[p] == null || tx_beat[p] != tx_item[p].pause)
        @(posedge clk_core);
    single_step();
    standard_tiles();
    settle_mgmt();
    wait_core(30);
    foreach (paused[p])
      paused[p] = 1'b0;
    wait_mac_idle();

    // The next frame on each port is parsed
    for (int p = 0; p < PORTS; p++)
      send(p, mixed_frame(p));
    wait_mac_idle();
    read_counts(18'h3);
  endtask

  task automatic test_power();
    logic [31:0] status;
    timebase_ns = 1'b1;
    bring_up();
    standard_setup();
    traffic_check();

    // Random data in every tile register, read back now and at its reset value after power-up
    fill_tiles();
    read_tiles();

    // Power-down with a tile read outstanding, reads and a write while off, traffic while off
    read_only(4'd2, ADDR_CTRL);
    wait_core($urandom_range(12));
    power_down();
    read_reg(TARGET_TOP, TOP_STATUS, status);
    if (status[11:8] != 4'b0000 || status[7:0] != 8'hFF)
      fail($sformatf("STATUS %h in the off state", status));
    for (int p = 0; p < PORTS; p++)
      read_only(4'(p), ADDR_CTRL);
    write_reg(4'd4, ADDR_CTRL, 32'h0);
    settle_mgmt();
    traffic_check();
    power_rail = 1'b0;
    wait_core(60);
    drop_request();
    for (int i = 0; i < 3; i++)
      read_only(TARGET_TOP, TOP_STATUS);
    settle_mgmt();
    power_rail = 1'b1;
    poll_power_up();
    check_unconfigured();
    read_tiles();
    standard_setup();
    read_only(TARGET_TOP, TOP_STATUS);
    traffic_check();

    // A request that falls during stopping: no pwr_off_ack, and the full power-up follows
    power_request = 1'b1;
    wait_core(2);
    power_request = 1'b0;
    wait_core(40);
    poll_power_up();
    check_unconfigured();
    enable_mid_frame();
    standard_setup();
    traffic_check();

    // Rail good falls while running, with a tile read outstanding
    read_only(4'd6, ADDR_INFO);
    wait_core($urandom_range(10));
    power_rail = 1'b0;
    wait_core(120);
    settle_mgmt();
    power_rail = 1'b1;
    poll_power_up();
    check_unconfigured();
    standard_setup();
    traffic_check();

    // A new request as soon as pwr_off_ack is low
    power_down();
    drop_request();
    power_down();
    drop_request();
    poll_power_up();

    // Rail good falls while the tiles are clocked in reset
    power_down();
    drop_request();
    while (model.power != POWER_CLOCKING)
      @(posedge clk_core);
    wait_core(4);
    power_rail = 1'b0;
    wait_core(80);
    power_rail = 1'b1;
    poll_power_up();
    check_unconfigured();

    // Rail good falls during stopping, while the router waits for a tile read, and during
    // releasing; a request withdrawn during stopping with a tile read outstanding
    standard_setup();
    traffic_check();
    for (int trial = 0; trial < 4; trial++)
      rail_fall_stopping(trial);
    for (int offset = -1; offset <= 5; offset++)
      rail_fall_releasing(offset);
    for (int width = 1; width <= 3; width++)
      abort_with_read(width);

    // Correct triggers after reconfiguration
    standard_setup();
    traffic_check();
    finish_run();
  endtask

  // The synchronized fall reaches the controller while it drains a tile read. The read is
  // answered with its data or times out, and pwr_off_ack rises in the off state only
  // because the request is still high.
  task automatic rail_fall_stopping(input int trial);
    read_only(4'($urandom_range(PORTS - 1)), ADDR_INFO);
    wait_core(4 + $urandom_range(8));
    power_request = 1'b1;
    wait_core(trial);
    power_rail = 1'b0;
    wait_core(30);
    read_only(TARGET_TOP, TOP_STATUS);
    power_down();
    read_only(TARGET_TOP, TOP_STATUS);
    settle_mgmt();
    wait_core(40);
    drop_request();
    read_only(TARGET_TOP, TOP_STATUS);
    settle_mgmt();
    power_rail = 1'b1;
    poll_power_up();
    check_unconfigured();
  endtask

  // Releasing lasts a few cycles, so the fall is placed from the model's state. The
  // synchronizer adds two cycles, so offsets -1 to 5 reach the controller in releasing.
  task automatic rail_fall_releasing(input int offset);
    power_down();
    drop_request();
    while (!(model.power == POWER_CLOCKING && model.power_count >= 15))
      @(posedge clk_core);
    wait_core(offset + 1);
    power_rail = 1'b0;
    wait_core(30);
    read_only(TARGET_TOP, TOP_STATUS);
    settle_mgmt();
    wait_core(60);
    power_rail = 1'b1;
    poll_power_up();
    check_unconfigured();
  endtask

  task automatic abort_with_read(input int width);
    read_only(4'($urandom_range(PORTS - 1)), ADDR_CTRL);
    wait_core($urandom_range(12));
    power_request = 1'b1;
    wait_core(width);
    power_request = 1'b0;
    wait_core(40);
    settle_mgmt();
    poll_power_up();
    check_unconfigured();
    standard_setup();
    traffic_check();
  endtask

  // Resets in mid-traffic

  // A request whose outcome does not depend on whether it takes effect
  task automatic quiet_request();
    logic [6:0] tag;
    logic listed;
    logic error;
    logic [7:0] address;
    int p = $urandom_range(PORTS - 1);
    case ($urandom_range(5))
      0: read_only(TARGET_TOP, some_top_address());
      1: begin
        address = $urandom_range(1) ? TOP_HOLD : 8'(TOP_STEP + $urandom_range(4 * STEPS - 1));
        queue_request(1'b1, TARGET_TOP, address, model.top_read(address, listed), tag);
      end
      2: read_only(4'(p), some_tile_address() & 8'h7F);
      3: begin
        address = $urandom_range(1) ? ADDR_COND_ENABLE : 8'(ADDR_COND_BASE + $urandom_range(63));
        queue_request(1'b1, 4'(p), address, model.tiles[p].read(address, error), tag);
      end
      4: read_only(4'(9 + $urandom_range(6)), 8'($urandom));
      default: read_only(4'(p), 8'h02);
    endcase
  endtask

  task automatic reset_pulse(input bit core, input bit mgmt);
    realtime core_time;
    realtime mgmt_time;
    longint core_at [2];
    longint mgmt_at [2];
    bit core_first = $urandom_range(1);
    #(real'($urandom_range(50, 400)) / 1000.0);
    if (core && (core_first || !mgmt)) begin
      assert_core_reset();
      core_time = $realtime;
      core_at = '{core_edge, mgmt_edge};
      if (mgmt) begin
        #(real'($urandom_range(20000)) / 1000.0);
        assert_mgmt_reset();
        mgmt_time = $realtime;
        mgmt_at = '{core_edge, mgmt_edge};
      end
    end else begin
      assert_mgmt_reset();
      mgmt_time = $realtime;
      mgmt_at = '{core_edge, mgmt_edge};
      if (core) begin
        #(real'($urandom_range(20000)) / 1000.0);
        assert_core_reset();
        core_time = $realtime;
        core_at = '{core_edge, mgmt_edge};
      end
    end
    if (core)
      hold_reset(core_time, core_at[0], core_at[1]);
    if (mgmt)
      hold_reset(mgmt_time, mgmt_at[0], mgmt_at[1]);
    if (core && mgmt && $urandom_range(1)) begin
      rst_mgmt_n = 1'b1;
      #(real'($urandom_range(10000)) / 1000.0);
    end
    if (core)
      release_core_reset();
    if (mgmt && !rst_mgmt_n) begin
      #(real'($urandom_range(10000)) / 1000.0);
      rst_mgmt_n = 1'b1;
    end
  endtask

  task automatic reset_iteration(input int index, input int span, input bit core, input bit mgmt);
    longint accepted;
    int cycles = 0;
    traffic_burst(500 + $urandom_range(300));
    wait_core($urandom_range(60));

    // A request in each cycle of its crossing as the reset starts
    accepted = requests_accepted;
    repeat (1 + $urandom_range(3))
      quiet_request();
    while (requests_accepted == accepted) begin
      @(posedge clk_core);
      if (++cycles > 2000)
        fail("request not accepted");
    end
    wait_core(index % span);
    force_stall = $urandom_range(2) == 0;
    reset_pulse(core, mgmt);

    // An access in the first cycle after the reset ends
    quiet_request();
    force_stall = 1'b0;
    settle_mgmt();
    if (core) begin
      wait_running();
      wait_mac_idle();
      standard_setup();
    end
  endtask

  // Every port stops inside a frame and rst_core_n is pulsed. Ports whose MAC goes on
  // during the power-up have the rest skipped by their tile. Ports whose MAC waits until the
  // tiles are running and configured again have the rest parsed as a frame of its own. On
  // odd ports that rest is a UDP frame behind a non-IPv4 prefix, and on even ports the
  // whole frame is UDP while the rest is payload, so that condition 1 (UDP) tells which
  // part a tile parsed.
  task automatic cut_frames(input bit early_half);
    frame_t data;
    frame_t prefix;
    int beats [PORTS];
    bit early [PORTS];
    for (int p = 0; p < PORTS; p++) begin
      early[p] = early_half ? p >= 4 : 1'b0;
      beats[p] = 1 + $urandom_range(2);
      if (p % 2 == 0)
        data = udp_frame({8'd10, 8'd4, 8'(p), 8'd200}, 32'h0A05_0001, 16'd53, 16'd53,
                         random_bytes(BEAT_BYTES * beats[p] + 20 + $urandom_range(60)));
      else begin
        prefix = overlay(random_bytes(BEAT_BYTES * beats[p]), 12, be16(16'h88B5));
        data = joined(prefix, udp_frame({8'd10, 8'd4, 8'(p), 8'd201}, 32'h0A05_0001, 16'd53, 16'd53,
                                        random_bytes(18 + $urandom_range(40))));
      end
      send_paused(p, data, beats[p]);
    end
    for (int p = 0; p < PORTS; p++)
      while (tx_item[p] == null || tx_beat[p] != tx_item[p].pause)
        @(posedge clk_core);
    wait_core(8);
    reset_pulse(1'b1, 1'b0);
    wait_core(10);
    foreach (early[p])
      if (early[p])
        paused[p] = 1'b0;
    wait_running();
    standard_tiles();
    single_step(18'h2);
    settle_mgmt();
    wait_core(30);
    foreach (paused[p])
      paused[p] = 1'b0;
    wait_mac_idle();

    // The next frame on each port is parsed whole
    for (int p = 0; p < PORTS; p++)
      send(p, udp_frame({8'd10, 8'd4, 8'(p), 8'd202}, 32'h0A05_0001, 16'd53, 16'd53, random_bytes(18)));
    wait_mac_idle();
    read_counts(18'h3);
    standard_setup();
  endtask

  task automatic test_reset(input bit core, input bit mgmt, input int iterations);
    int span;
    timebase_ns = $urandom_range(1);
    stall_percent = 30;
    bring_up();
    standard_setup();
    traffic_check();
    span = int'(round_trip) + 8;
    $display("request round trip %0d clk_core cycles, resets swept over %0d cycles", round_trip, span);
    for (int i = 0; i < iterations; i++)
      reset_iteration(i, span, core, mgmt);
    if (core && !mgmt) begin
      cut_frames(1'b0);
      cut_frames(1'b1);
      if (tails_parsed != 12)
        fail($sformatf("bench: %0d frame rests parsed after core resets, 12 planned", tails_parsed));
    end
    traffic_check();
    finish_run();
  endtask

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "saturate": test_saturate();
      "latency": test_latency();
      "patterns": test_patterns();
      "headers": test_headers();
      "sequencer": test_sequencer();
      "ties": test_ties();
      "config": test_config();
      "power": test_power();
      "reset_core": test_reset(1'b1, 1'b0, 40);
      "reset_mgmt": test_reset(1'b0, 1'b1, 40);
      "reset_both": test_reset(1'b1, 1'b1, 40);
      default: fail({"unknown test ", test_name});
    endcase
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941;
    void'($urandom(seed));
    model = new();
    foreach (port_skew[p]) begin
      port_skew[p] = 0;
      paused[p] = 1'b0;
      tx_item[p] = null;
      tx_beat[p] = 0;
      tx_accept[p] = 0;
      tx_resets[p] = 0;
      tx_tail[p] = 0;
      last_beat_edge[p] = -1;
      booked[p] = 0;
      mac_tvalid[p] = 1'b0;
      mac_tdata[p] = '0;
      mac_tkeep[p] = '0;
      mac_tlast[p] = 1'b0;
      mac_tuser[p] = '0;
    end
    foreach (response_done[t])
      response_done[t] = 1'b0;
    timebase_now = {$urandom, $urandom};
    timebase_before = timebase_now;
    fork
      core_clock();
      mgmt_clock();
      watchdog(test_name.substr(0, 4) == "reset" ? 150000.0 : 80000.0);
    join_none
    run_test();
  end

endmodule
