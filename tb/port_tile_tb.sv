`timescale 1ns/1ps

// Self-checking testbench of the port tile against tile_model_pkg

interface port_tile_bench_if (input logic clk_core);
  import trig_pkg::*;

  logic               rst_n;
  logic               mac_tvalid;
  logic [127:0]       mac_tdata;
  logic [15:0]        mac_tkeep;
  logic               mac_tlast;
  logic [47:0]        mac_tuser;
  logic               mac_in_frame;
  logic               cfg_req_valid;
  logic               cfg_req_write;
  logic [7:0]         cfg_req_addr;
  logic [31:0]        cfg_req_wdata;
  logic               cfg_rsp_valid;
  logic [31:0]        cfg_rsp_rdata;
  logic               cfg_rsp_error;
  logic               cfg_configured;
  logic               ev_valid;
  logic [EV_BITS-1:0] ev_bitmap;
  logic [39:0]        ev_timestamp;
  logic [3:0]         ev_flow;
endinterface

package port_tile_bench_pkg;
  import trig_pkg::*;
  import frame_pkg::*;
  import tile_model_pkg::*;

  // Cycles from the edge that samples a frame's last beat to the edge that sets ev_valid, as
  // given in Port tile design. At 0 the bench would take the figure from the first event.
  localparam int EVENT_LATENCY = 6;
  localparam int LATENCY_LIMIT = 7;
  localparam int RESET_CYCLES = 8;
  localparam int REQUEST_SPACING = 3;
  localparam int ERROR_PRINT_LIMIT = 40;
  localparam int SWEEP_LEAD = 12;

  localparam int SWEEP_OFF = 0;
  localparam int SWEEP_FLIP = 1;
  localparam int SWEEP_NONE = 2;

  localparam int ALTERNATIVE_NONE = 0;
  localparam int ALTERNATIVE_EVENT = 1;
  localparam int ALTERNATIVE_SILENT = 2;

  localparam logic [15:0] ETHERTYPE_LOCAL = 16'h88B5;

  class tile_bench;

    // Errors and statistics
    int edge_count = 0;
    int errors = 0;
    string test_name = "random";

    int frames_parsed = 0;
    int frames_ignored = 0;
    int beats_skipped = 0;
    int events_expected = 0;
    int events_checked = 0;
    int responses_checked = 0;
    int requests_driven = 0;
    int responses_done = 0;
    int tcp_frames = 0;
    int key_valid_frames = 0;
    int pattern_hits = 0;
    int gap_hits = 0;
    int retransmission_hits = 0;
    int alternative_frames = 0;
    int event_bits_seen[EV_BITS];

    function void fail(input string message);
      errors++;
      if (errors <= ERROR_PRINT_LIMIT)
        $display("ERROR cycle %0d [%s] %s", edge_count, test_name, message);
    endfunction

    // Random numbers, independent of the simulator's own generator
    logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

    function logic [31:0] random32();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 7;
      random_state ^= random_state << 17;
      return random_state[63:32] ^ random_state[31:0];
    endfunction

    function int random_below(input int limit);
      if (limit <= 1)
        return 0;
      return int'(random32() % 32'(limit));
    endfunction

    function int random_range(input int low, input int high);
      return low + random_below(high - low + 1);
    endfunction

    function bit chance(input int percent);
      return random_below(100) < percent;
    endfunction

    function logic [127:0] random128();
      return {random32(), random32(), random32(), random32()};
    endfunction

    function frame_t random_bytes(input int count);
      frame_t result = new[count];
      foreach (result[i]) result[i] = random32() & 8'hFF;
      return result;
    endfunction

    // Model and tile
    tile_model model;
    virtual port_tile_bench_if bus;

    real drive_delay_ns;

    function new(input virtual port_tile_bench_if bus, input real period_ns);
      this.bus = bus;
      drive_delay_ns = period_ns / 8.0;
      model = new();
    endfunction

    // ----------------------------------------------------------------------------------------
    // Stimulus. One process drives every input through step().

    typedef struct {
      bit          valid;
      beat_t       beat;
      logic [47:0] tuser;
    } mac_slot_t;

    typedef struct {
      bit          write;
      logic [7:0]  addr;
      logic [31:0] data;
      int          at_edge;
      bit          check;
    } request_t;

    mac_slot_t   mac_queue[$];
    request_t    request_queue[$];
    bit          mac_open = 1'b0;
    int          reset_cycles_left = 0;
    int          next_request_edge = 0;
    logic [127:0] idle_filler = '0;
    bit          idle_filler_set = 1'b0;

    // Junk held on the idle inputs while a run compares the outputs that resets leave
    bit          idle_fixed = 1'b0;
    mac_slot_t   fixed_mac;
    request_t    fixed_request;

    // The bench sets the inputs an eighth of a period after the rising edge, and the module
    // copies them to the tile's pins an eighth of a period later.
    task step();
      @(posedge bus.clk_core);
      #(drive_delay_ns);
      drive_reset();
      drive_mac();
      drive_request();
    endtask

    task run(input int cycles);
      repeat (cycles) step();
    endtask

    function void drive_reset();
      if (reset_cycles_left > 0) begin
        bus.rst_n = 1'b0;
        reset_cycles_left--;
      end else begin
        bus.rst_n = 1'b1;
      end
    endfunction

    function void drive_mac();
      mac_slot_t slot;
      slot.valid = 1'b0;
      if (mac_queue.size() > 0)
        slot = mac_queue.pop_front();
      bus.mac_in_frame = mac_open;
      if (slot.valid) begin
        bus.mac_tvalid = 1'b1;
        bus.mac_tdata = slot.beat.tdata;
        bus.mac_tkeep = slot.beat.tkeep;
        bus.mac_tlast = slot.beat.tlast;
        bus.mac_tuser = slot.tuser;
        mac_open = !slot.beat.tlast;
      end else if (idle_fixed) begin
        bus.mac_tvalid = 1'b0;
        bus.mac_tdata = fixed_mac.beat.tdata;
        bus.mac_tkeep = fixed_mac.beat.tkeep;
        bus.mac_tlast = fixed_mac.beat.tlast;
        bus.mac_tuser = fixed_mac.tuser;
      end else begin
        // Idle cycles carry junk to show that the tile ignores it
        bus.mac_tvalid = 1'b0;
        bus.mac_tdata = idle_filler_set ? idle_filler : random128();
        bus.mac_tkeep = random32() & 16'hFFFF;
        bus.mac_tlast = random32() & 1'b1;
        bus.mac_tuser = {random32(), random32()} & 48'hFFFF_FFFF_FFFF;
      end
    endfunction

    function void drive_request();
      request_t request;
      bit go = 1'b0;
      if (request_queue.size() > 0 && bus.rst_n) begin
        request = request_queue[0];
        if (request.at_edge > 0) begin
          if (edge_count + 1 == request.at_edge)
            go = 1'b1;
          else if (edge_count + 1 > request.at_edge)
            fail($sformatf("bench: request for edge %0d is late", request.at_edge));
        end else begin
          go = (edge_count + 1 >= next_request_edge);
        end
      end
      if (go) begin
        void'(request_queue.pop_front());
        if (edge_count + 1 < next_request_edge)
          fail("bench: request before the previous response");
        bus.cfg_req_valid = 1'b1;
        bus.cfg_req_write = request.write;
        bus.cfg_req_addr = request.addr;
        bus.cfg_req_wdata = request.data;
        next_request_edge = edge_count + 1 + REQUEST_SPACING;
        check_next_read = request.check;
        requests_driven++;
      end else if (idle_fixed) begin
        bus.cfg_req_valid = 1'b0;
        bus.cfg_req_write = fixed_request.write;
        bus.cfg_req_addr = fixed_request.addr;
        bus.cfg_req_wdata = fixed_request.data;
      end else begin
        bus.cfg_req_valid = 1'b0;
        bus.cfg_req_write = random32() & 1'b1;
        bus.cfg_req_addr = random32() & 8'hFF;
        bus.cfg_req_wdata = random32();
      end
    endfunction

    // Frames and requests

    // The edge that samples the first slot or request queued now, between two steps
    function int first_queued_edge();
      return edge_count + 2;
    endfunction

    function void queue_idle(input int cycles);
      mac_slot_t slot;
      slot.valid = 1'b0;
      slot.beat = '0;
      slot.tuser = '0;
      repeat (cycles) mac_queue.push_back(slot);
    endfunction

    // gap_limit: idle cycles between beats, from 0 to gap_limit at random
    function void queue_frame(input frame_t bytes, input int idle_after = 0, input int gap_limit = 0,
                              input bit use_filler = 1'b0, input logic [127:0] filler = '0);
      mac_slot_t slot;
      int beats = beat_count(bytes);
      for (int b = 0; b < beats; b++) begin
        slot.valid = 1'b1;
        slot.beat = frame_beat(bytes, b, use_filler ? filler : random128());
        slot.tuser = {random32(), random32()} & 48'hFFFF_FFFF_FFFF;
        mac_queue.push_back(slot);
        if (b + 1 < beats && gap_limit > 0)
          queue_idle(random_below(gap_limit + 1));
      end
      queue_idle(idle_after);
    endfunction

    function void queue_request(input bit write, input logic [7:0] addr, input logic [31:0] data,
                                input int at_edge = 0, input bit check = 1'b1);
      request_t request;
      request.write = write;
      request.addr = addr;
      request.data = data;
      request.at_edge = at_edge;
      request.check = check;
      request_queue.push_back(request);
    endfunction

    // ----------------------------------------------------------------------------------------
    // Input monitor. At each rising edge it takes what the tile samples and runs the model.

    typedef struct {
      int          last_edge;
      tile_event_t ev;
      int          alternative;
      tile_event_t other;
      int          trial;
    } expected_event_t;

    typedef struct {
      int          at;
      logic [31:0] count[EV_BITS];
    } count_snapshot_t;

    expected_event_t expected_events[$];
    count_snapshot_t snapshots[$];

    bit          reset_seen = 1'b0;
    bit          in_reset = 1'b0;
    int          reset_edges = 0;
    bit          first_beat_after_reset = 1'b0;
    bit          skipping = 1'b0;
    bit          in_frame = 1'b0;
    bit          frame_parsed = 1'b0;
    byte unsigned frame_bytes[$];
    int          last_beat_edge = -100;
    int          ctrl_write_edge = -100;
    int          ctrl_change_edge = -100;
    int          enable_clear_edge = -100;
    int          event_latency = EVENT_LATENCY;

    bit          response_pending = 1'b0;
    int          response_due = 0;
    bit          response_exact = 1'b1;
    logic [31:0] response_rdata;
    logic [7:0]  response_addr;
    bit          response_write;
    logic        response_error;
    logic [31:0] response_choices[$];
    logic [31:0] last_response_rdata;
    logic        last_response_error;
    bit          check_next_read = 1'b1;

    // Sweeps give one frame two acceptable outcomes and record which one the tile chose
    int          sweep_mode = SWEEP_OFF;
    int          sweep_bit = 0;
    int          sweep_trial = 0;
    int          trial_outcome[int];
    logic [EV_BITS-1:0] trial_bitmap[int];

    task input_monitor();
      forever begin
        @(posedge bus.clk_core);
        edge_count++;
        if (!bus.rst_n) begin
          reset_edges++;
          take_reset();
        end else begin
          reset_edges = 0;
          in_reset = 1'b0;
          if (bus.cfg_req_valid)
            take_request();
          if (bus.mac_tvalid)
            take_beat();
        end
      end
    endtask

    function void take_reset();
      if (bus.cfg_req_valid)
        fail("bench: request during reset");
      in_reset = 1'b1;
      reset_seen = 1'b1;
      model.reset();
      in_frame = 1'b0;
      skipping = 1'b0;
      first_beat_after_reset = 1'b1;
      frame_bytes.delete();
      snapshots.delete();

      // The reset clears every event still in the pipeline
      while (expected_events.size() > 0) begin
        expected_event_t last = expected_events[$];
        if (event_latency != 0 && last.last_edge + event_latency < edge_count)
          break;
        void'(expected_events.pop_back());
      end
      if (response_pending) begin
        response_pending = 1'b0;
        responses_done++;
      end
    endfunction

    function void take_request();
      logic error;
      logic [31:0] data;
      response_exact = 1'b1;
      response_choices.delete();
      if (response_pending)
        fail("bench: request before the previous response");
      if (bus.cfg_req_write && sweep_mode == SWEEP_OFF && bus.cfg_req_addr >= ADDR_COUNT_BASE
          && bus.cfg_req_addr < ADDR_COUNT_BASE + EV_BITS && (in_frame || edge_count <= last_beat_edge + LATENCY_LIMIT))
        fail("bench: count write while a frame is in the pipeline");
      if (bus.cfg_req_write) begin
        logic was_enabled = model.configured();
        logic [PATTERNS-1:0] patterns_before = model.pat_enable;
        model.write(bus.cfg_req_addr, bus.cfg_req_wdata, error);
        // Windows whose last byte came before the beat sampled with this request are lost
        // to a pattern that this write turns on inside a frame
        if (bus.cfg_req_addr == ADDR_PAT_ENABLE && in_frame)
          for (int k = 0; k < PATTERNS; k++)
            if (model.pat_enable[k] && !patterns_before[k])
              model.pattern_from[k] = frame_bytes.size();
        response_rdata = '0;
        response_error = error;
        if (bus.cfg_req_addr == ADDR_CTRL) begin
          ctrl_write_edge = edge_count;
          if (model.configured() != was_enabled)
            ctrl_change_edge = edge_count;
          if (was_enabled && !model.configured())
            enable_clear_edge = edge_count;
        end
      end else begin
        data = model.read(bus.cfg_req_addr, error);
        response_rdata = data;
        response_error = error;
        if (!check_next_read) begin
          response_exact = 1'b0;
        end else if (!error && bus.cfg_req_addr >= ADDR_COUNT_BASE && bus.cfg_req_addr < ADDR_COUNT_BASE + EV_BITS) begin
          // A count read near frame ends may see the count before any of the last few frames
          foreach (snapshots[s])
            if (snapshots[s].at >= edge_count - LATENCY_LIMIT - 1)
              response_choices.push_back(snapshots[s].count[bus.cfg_req_addr - ADDR_COUNT_BASE]);
        end
      end
      response_pending = 1'b1;
      response_due = edge_count + 1;
      response_addr = bus.cfg_req_addr;
      response_write = bus.cfg_req_write;
    endfunction

    function void take_beat();
      last_beat_edge = edge_count;
      if (first_beat_after_reset) begin
        first_beat_after_reset = 1'b0;
        skipping = bus.mac_in_frame;
      end
      if (skipping) begin
        beats_skipped++;
        if (bus.mac_tlast)
          skipping = 1'b0;
        return;
      end
      if (!in_frame) begin
        in_frame = 1'b1;
        frame_bytes.delete();
        foreach (model.pattern_from[k])
          model.pattern_from[k] = 0;
        frame_parsed = model.configured() || sweep_mode == SWEEP_NONE;
        if (sweep_mode != SWEEP_NONE && edge_count >= ctrl_change_edge && edge_count <= ctrl_change_edge + 3)
          fail("bench: frame starts within 3 cycles of a change of CTRL.ENABLE");
      end
      for (int j = 0; j < BEAT_BYTES; j++)
        if (bus.mac_tkeep[j])
          frame_bytes.push_back(bus.mac_tdata[8 * j +: 8]);
      if (bus.mac_tlast) begin
        in_frame = 1'b0;
        if (frame_parsed)
          finish_frame();
        else
          frames_ignored++;
      end
    endfunction

    function void take_snapshot();
      count_snapshot_t snapshot;
      snapshot.at = edge_count;
      for (int i = 0; i < EV_BITS; i++)
        snapshot.count[i] = model.count[i];
      snapshots.push_back(snapshot);
      while (snapshots.size() > 0 && snapshots[0].at < edge_count - 4 * LATENCY_LIMIT)
        void'(snapshots.pop_front());
    endfunction

    function void finish_frame();
      byte unsigned bytes[] = new[frame_bytes.size()];
      tile_event_t ev;
      expected_event_t expected;
      logic got;

      foreach (bytes[i]) bytes[i] = frame_bytes[i];
      if (!model.configured())
        fail("bench: CTRL.ENABLE cleared while a parsed frame was in progress");
      take_snapshot();
      got = model.frame(bytes, bus.mac_tuser, ev);
      frames_parsed++;
      if (model.last_header.tcp)
        tcp_frames++;
      if (model.last_header.key_valid)
        key_valid_frames++;
      if (model.last_hits[8 +: PATTERNS] != 0)
        pattern_hits++;
      if (model.last_hits[BIT_GAP])
        gap_hits++;
      if (model.last_hits[BIT_RETRANSMISSION])
        retransmission_hits++;

      expected.last_edge = edge_count;
      expected.ev = ev;
      expected.alternative = ALTERNATIVE_NONE;
      expected.other = '0;
      expected.trial = sweep_trial;
      if (sweep_mode == SWEEP_FLIP) begin
        expected.other = ev;
        expected.other.bitmap[sweep_bit] = !ev.bitmap[sweep_bit];
        expected.alternative = (expected.other.bitmap != 0) ? ALTERNATIVE_EVENT : ALTERNATIVE_SILENT;
        if (!got) begin
          expected.ev = expected.other;
          expected.alternative = ALTERNATIVE_SILENT;
          got = 1'b1;
        end
      end else if (sweep_mode == SWEEP_NONE) begin
        expected.alternative = ALTERNATIVE_SILENT;
      end
      if (expected.alternative == ALTERNATIVE_SILENT && event_latency == 0)
        fail("bench: a sweep needs the event latency, so it must follow an ordinary event");
      if (expected.alternative != ALTERNATIVE_NONE)
        alternative_frames++;
      if (got) begin
        expected_events.push_back(expected);
        events_expected++;
      end
    endfunction

    // ----------------------------------------------------------------------------------------
    // Output monitor. At each falling edge it checks every output against the expectations.

    function bit event_matches(input tile_event_t ev);
      return bus.ev_bitmap == ev.bitmap && bus.ev_timestamp == ev.timestamp && bus.ev_flow == ev.flow;
    endfunction

    function string event_text(input tile_event_t ev);
      return $sformatf("bitmap %h timestamp %h flow %0d", ev.bitmap, ev.timestamp, ev.flow);
    endfunction

    task output_monitor();
      forever begin
        @(negedge bus.clk_core);
        if (reset_seen)
          check_hold();
        // The outputs are judged from the second edge of a reset, since a clock gate may take
        // one cycle to pass it on
        if (reset_seen && reset_edges != 1) begin
          check_events();
          check_response();
          check_configured();
        end
      end
    endtask

    function void check_events();
      expected_event_t head;
      bit have = expected_events.size() > 0;
      tile_event_t seen;
      seen.bitmap = bus.ev_bitmap;
      seen.timestamp = bus.ev_timestamp;
      seen.flow = bus.ev_flow;
      if (have)
        head = expected_events[0];

      if (in_reset) begin
        if (bus.ev_valid)
          fail("ev_valid during reset");
        return;
      end
      if (bus.ev_valid)
        for (int i = 0; i < EV_BITS; i++)
          event_bits_seen[i] += int'(bus.ev_bitmap[i]);

      // With the latency known, an event is due exactly that many cycles after its last beat
      if (bus.ev_valid && have && event_latency == 0) begin
        int latency = edge_count - head.last_edge;
        if (latency < 1 || latency > LATENCY_LIMIT)
          fail($sformatf("event %0d cycles after its last beat, more than %0d", latency, LATENCY_LIMIT));
        else
          event_latency = latency;
      end
      if (have && event_latency != 0 && head.last_edge + event_latency < edge_count) begin
        fail($sformatf("bench: event for the frame ending at edge %0d was not checked", head.last_edge));
        void'(expected_events.pop_front());
        return;
      end

      if (have && (event_latency == 0 ? bus.ev_valid || edge_count >= head.last_edge + LATENCY_LIMIT
                                       : edge_count == head.last_edge + event_latency)) begin
        if (!bus.ev_valid) begin
          if (head.alternative == ALTERNATIVE_SILENT) begin
            trial_outcome[head.trial] = 1;
            trial_bitmap[head.trial] = '0;
          end else begin
            fail($sformatf("missing event for the frame ending at edge %0d: %s", head.last_edge,
                           event_text(head.ev)));
          end
        end else if (event_matches(head.ev)) begin
          trial_outcome[head.trial] = 0;
          trial_bitmap[head.trial] = bus.ev_bitmap;
          events_checked++;
        end else if (head.alternative == ALTERNATIVE_EVENT && event_matches(head.other)) begin
          trial_outcome[head.trial] = 1;
          trial_bitmap[head.trial] = bus.ev_bitmap;
          events_checked++;
        end else begin
          fail($sformatf("event %s, expected %s", event_text(seen), event_text(head.ev)));
          events_checked++;
        end
        void'(expected_events.pop_front());
      end else if (bus.ev_valid) begin
        fail($sformatf("event when none is due: %s", event_text(seen)));
      end
    endfunction

    // Between strobes the event outputs and the read data keep their values. Only an edge that
    // samples rst_n low may load them without a strobe.
    tile_event_t held_event;
    logic [31:0] held_rdata;

    function void check_hold();
      tile_event_t seen;
      seen.bitmap = bus.ev_bitmap;
      seen.timestamp = bus.ev_timestamp;
      seen.flow = bus.ev_flow;
      if (!in_reset && !bus.ev_valid && seen != held_event)
        fail($sformatf("event outputs changed without ev_valid: %s, held %s", event_text(seen),
                       event_text(held_event)));
      if (!in_reset && !bus.cfg_rsp_valid && bus.cfg_rsp_rdata != held_rdata)
        fail($sformatf("cfg_rsp_rdata changed without cfg_rsp_valid: %h, held %h", bus.cfg_rsp_rdata,
                       held_rdata));
      held_event = seen;
      held_rdata = bus.cfg_rsp_rdata;
    endfunction

    // A reset of the minimum length clears the whole tile pipeline, so the outputs that it
    // leaves behind depend only on the inputs during the reset, and never on the traffic
    // before it. Runs that compare them hold the same junk on the idle inputs in every reset.
    typedef struct packed {
      logic               ev_valid;
      logic [EV_BITS-1:0] ev_bitmap;
      logic [39:0]        ev_timestamp;
      logic [3:0]         ev_flow;
      logic               cfg_rsp_valid;
      logic [31:0]        cfg_rsp_rdata;
      logic               cfg_rsp_error;
      logic               cfg_configured;
    } tile_outputs_t;

    tile_outputs_t first_reset_outputs;
    bit          first_reset_seen = 1'b0;

    function string outputs_text(input tile_outputs_t outputs);
      return $sformatf("ev_valid %b bitmap %h timestamp %h flow %0d, rsp_valid %b rdata %h error %b, configured %b",
                       outputs.ev_valid, outputs.ev_bitmap, outputs.ev_timestamp, outputs.ev_flow,
                       outputs.cfg_rsp_valid, outputs.cfg_rsp_rdata, outputs.cfg_rsp_error, outputs.cfg_configured);
    endfunction

    function void check_reset_outputs(input string name);
      tile_outputs_t outputs;
      outputs.ev_valid = bus.ev_valid;
      outputs.ev_bitmap = bus.ev_bitmap;
      outputs.ev_timestamp = bus.ev_timestamp;
      outputs.ev_flow = bus.ev_flow;
      outputs.cfg_rsp_valid = bus.cfg_rsp_valid;
      outputs.cfg_rsp_rdata = bus.cfg_rsp_rdata;
      outputs.cfg_rsp_error = bus.cfg_rsp_error;
      outputs.cfg_configured = bus.cfg_configured;
      if (!first_reset_seen) begin
        first_reset_outputs = outputs;
        first_reset_seen = 1'b1;
      end else if (outputs != first_reset_outputs) begin
        fail($sformatf("%s: after the reset %s, after the first one %s", name, outputs_text(outputs),
                       outputs_text(first_reset_outputs)));
      end
    endfunction

    function string access_text();
      if (response_write)
        return "write";
      return "read";
    endfunction

    function void check_response();
      if (in_reset) begin
        if (bus.cfg_rsp_valid)
          fail("cfg_rsp_valid during reset");
        return;
      end
      if (response_pending && edge_count == response_due) begin
        response_pending = 1'b0;
        responses_done++;
        last_response_rdata = bus.cfg_rsp_rdata;
        last_response_error = bus.cfg_rsp_error;
        if (!bus.cfg_rsp_valid) begin
          fail("missing response");
          return;
        end
        responses_checked++;
        if (bus.cfg_rsp_error != response_error)
          fail($sformatf("%s of %h: response error %b, expected %b", access_text(), response_addr,
                         bus.cfg_rsp_error, response_error));
        if (response_exact && bus.cfg_rsp_rdata != response_rdata) begin
          bit listed = 1'b0;
          foreach (response_choices[c])
            if (bus.cfg_rsp_rdata == response_choices[c])
              listed = 1'b1;
          if (!listed)
            fail($sformatf("%s of %h: response data %h, expected %h", access_text(), response_addr,
                           bus.cfg_rsp_rdata, response_rdata));
        end
      end else if (bus.cfg_rsp_valid) begin
        fail("response without a request");
      end
    endfunction

    function void check_configured();
      if (in_reset) begin
        if (bus.cfg_configured)
          fail("cfg_configured during reset");
        return;
      end
      if (edge_count > ctrl_write_edge + 2 && bus.cfg_configured != model.configured())
        fail($sformatf("cfg_configured %b, expected %b", bus.cfg_configured, model.configured()));
    endfunction

    // ----------------------------------------------------------------------------------------
    // Waiting

    task wait_responses();
      int steps = 0;
      while ((request_queue.size() > 0 || requests_driven != responses_done) && steps < 1000) begin
        step();
        steps++;
      end
      if (steps >= 1000)
        fail("bench: requests did not finish");
    endtask

    task run_until_quiet(input int limit = 100000);
      int steps = 0;
      while ((mac_queue.size() > 0 || request_queue.size() > 0 || requests_driven != responses_done
              || expected_events.size() > 0 || reset_cycles_left > 0
              || edge_count < last_beat_edge + LATENCY_LIMIT + 2) && steps < limit) begin
        step();
        steps++;
      end
      if (steps >= limit)
        fail("bench: traffic did not finish");
    endtask

    // ----------------------------------------------------------------------------------------
    // Register helpers

    logic [15:0]         cond_enable_shadow = '0;
    logic [PATTERNS-1:0] pat_enable_shadow = '0;

    task write_reg(input logic [7:0] addr, input logic [31:0] data);
      queue_request(1'b1, addr, data);
      wait_responses();
    endtask

    task read_reg(input logic [7:0] addr, output logic [31:0] data);
      queue_request(1'b0, addr, 32'h0);
      wait_responses();
      data = last_response_rdata;
    endtask

    task read_unchecked(input logic [7:0] addr, output logic [31:0] data);
      queue_request(1'b0, addr, 32'h0, 0, 1'b0);
      wait_responses();
      data = last_response_rdata;
    endtask

    // Frames are kept 4 cycles clear of a change of CTRL.ENABLE, whose exact cycle is not specified
    task enable_tile(input bit enable);
      write_reg(ADDR_CTRL, {31'h0, enable});
      run(4);
    endtask

    task set_cond_enable(input logic [15:0] bits);
      cond_enable_shadow = bits;
      write_reg(ADDR_COND_ENABLE, {16'h0, bits});
    endtask

    task set_pat_enable(input logic [PATTERNS-1:0] bits);
      pat_enable_shadow = bits;
      write_reg(ADDR_PAT_ENABLE, 32'(bits));
    endtask

    // value and mask hold word w in bits 32w+31:32w
    task set_condition(input int c, input logic [127:0] value, input logic [127:0] mask);
      for (int w = 0; w < 4; w++) begin
        write_reg(ADDR_COND_BASE + 8'(8 * c + w), value[32 * w +: 32]);
        write_reg(ADDR_COND_BASE + 8'(8 * c + 4 + w), mask[32 * w +: 32]);
      end
    endtask

    task set_pattern(input int k, input logic [31:0] value, input logic [31:0] mask);
      write_reg(ADDR_PAT_BASE + 8'(2 * k), value);
      write_reg(ADDR_PAT_BASE + 8'(2 * k + 1), mask);
    endtask

    task set_threshold(input int i, input logic [15:0] threshold);
      write_reg(ADDR_THRESHOLD_BASE + 8'(i), {16'h0, threshold});
    endtask

    task set_count(input int i, input logic [31:0] count);
      write_reg(ADDR_COUNT_BASE + 8'(i), count);
    endtask

    task clear_counts();
      for (int i = 0; i < EV_BITS; i++)
        set_count(i, 32'h0);
    endtask

    task check_counts();
      logic [31:0] data;
      for (int i = 0; i < EV_BITS; i++)
        read_reg(ADDR_COUNT_BASE + 8'(i), data);
    endtask

    // Clears every condition and pattern, thresholds and counts, and enables the tile
    task clean_configuration();
      set_cond_enable(16'h0);
      set_pat_enable('0);
      for (int c = 0; c < KEY_CONDITIONS; c++)
        set_condition(c, '0, '0);
      for (int k = 0; k < PATTERNS; k++)
        set_pattern(k, 32'h0, 32'h0);
      for (int i = 0; i < EV_BITS; i++) begin
        set_threshold(i, 16'h0);
        set_count(i, 32'h0);
      end
      enable_tile(1'b1);
    endtask

    // ----------------------------------------------------------------------------------------
    // Flows and frames

    typedef struct {
      logic [31:0] source;
      logic [31:0] destination;
      logic [15:0] source_port;
      logic [15:0] destination_port;
      logic [31:0] next_sequence;
    } flow_t;

    function flow_t random_flow();
      flow_t flow;
      flow.source = random32();
      flow.destination = random32();
      flow.source_port = random32() & 16'hFFFF;
      flow.destination_port = random32() & 16'hFFFF;
      flow.next_sequence = random32();
      return flow;
    endfunction

    function logic [127:0] flow_key(input flow_t flow, input logic [7:0] protocol);
      return {24'h0, protocol, flow.source_port, flow.destination_port, flow.destination, flow.source};
    endfunction

    function frame_t flow_tcp(input flow_t flow, input logic [31:0] sequence_number, input logic [7:0] flags,
                              input frame_t payload, input int tags = 0, input int ihl = 5,
                              input int data_offset = 5);
      return tcp_frame(flow.source, flow.destination, flow.source_port, flow.destination_port,
                       sequence_number, flags, payload, tags, ihl, data_offset);
    endfunction

    // An in-order frame that advances the flow
    function frame_t flow_next(inout flow_t flow, input int payload_length, input logic [7:0] flags = TCP_ACK);
      frame_t frame = flow_tcp(flow, flow.next_sequence, flags, counting(payload_length, 8'h30));
      flow.next_sequence += 32'(payload_length) + 32'(flags[1]) + 32'(flags[0]);
      return frame;
    endfunction

    function frame_t local_frame(input int length, input byte unsigned value = 8'h55);
      return truncate(pad(raw_frame(ETHERTYPE_LOCAL, fill(length, value)), length), length);
    endfunction

    // ----------------------------------------------------------------------------------------
    // Sweeps: a frame and a request whose sampling edge moves across the frame's last beat

    typedef enum int { OUTCOME_EARLY, OUTCOME_LATE } outcome_t;

    // Checks that the outcome changes once, from early to late, as the request moves later
    function void check_crossover(input string name, input int first, input int last, input outcome_t outcome[int],
                                  input int early_until, input int late_from);
      int change = 0;
      for (int d = first; d <= last; d++) begin
        if (d > first && outcome[d] != outcome[d - 1]) begin
          change++;
          if (outcome[d] != OUTCOME_LATE)
            fail($sformatf("%s: outcome goes back at offset %0d", name, d));
        end
        if (d <= early_until && outcome[d] != OUTCOME_EARLY)
          fail($sformatf("%s: request at offset %0d is not seen by the frame", name, d));
        if (d >= late_from && outcome[d] != OUTCOME_LATE)
          fail($sformatf("%s: request at offset %0d is seen by the frame", name, d));
      end
      if (change > 1)
        fail($sformatf("%s: outcome changes %0d times", name, change));
      for (int d = first; d <= last; d++) begin
        string text = "late";
        if (outcome[d] == OUTCOME_EARLY)
          text = "early";
        if (d == first || outcome[d] != outcome[d - 1])
          $display("%s: from offset %0d the outcome is %s", name, d, text);
      end
    endfunction

    // ----------------------------------------------------------------------------------------
    // Test: payload patterns

    function logic [31:0] pattern_word(input frame_t bytes, input int offset);
      return {bytes[offset + 3], bytes[offset + 2], bytes[offset + 1], bytes[offset]};
    endfunction

    function frame_t with_pattern(input frame_t bytes, input int offset, input logic [31:0] value);
      frame_t result = bytes;
      for (int j = 0; j < 4; j++)
        if (offset + j < result.size())
          result[offset + j] = value[8 * j +: 8];
      return result;
    endfunction

    task test_patterns();
      int header_offsets[8] = '{0, 4, 7, 10, 12, 15, 26, 30};
      logic [31:0] values[PATTERNS];
      frame_t frame;
      frame_t base;

      clean_configuration();
      for (int k = 0; k < PATTERNS; k++) begin
        values[k] = {8'hD0 + 8'(k), 8'hC3, 8'hB2 + 8'(k), 8'hA1};
        set_pattern(k, values[k], 32'hFFFF_FFFF);
      end
      set_pat_enable('1);

      // Every pattern at every offset of four beats, including the straddling ones, first
      // with fixed values and then with a new random value for each frame
      base = local_frame(80, 8'h55);
      for (int k = 0; k < PATTERNS; k++)
        for (int offset = 12; offset <= 64; offset++)
          queue_frame(with_pattern(base, offset, values[k]), random_below(2));
      run_until_quiet();
      for (int k = 0; k < PATTERNS; k++)
        for (int offset = 12 + k % 2; offset <= 64; offset += 2) begin
          logic [31:0] value = random32();
          write_reg(ADDR_PAT_BASE + 8'(2 * k), value);
          queue_frame(with_pattern(base, offset, value));
          run_until_quiet();
        end
      for (int k = 0; k < PATTERNS; k++)
        write_reg(ADDR_PAT_BASE + 8'(2 * k), values[k]);

      // Header bytes never match, whatever frame went before: the patterns take four bytes of
      // the Ethernet and IPv4 headers, which every frame below shares
      frame = tcp_frame(32'hC0A8_0101, 32'hC0A8_0202, 16'd80, 16'd8080, 32'h0, TCP_ACK, counting(4));
      foreach (header_offsets[k])
        set_pattern(k, pattern_word(frame, header_offsets[k]), 32'hFFFF_FFFF);
      for (int n = 0; n < 120; n++) begin
        int ihl = chance(50) ? 5 : random_range(6, 15);
        frame_t payload = fill(random_below(40), 8'hEE);
        case (random_below(5))
          0: frame = tcp_frame(32'hC0A8_0101, 32'hC0A8_0202, 16'd80, 16'd8080, random32(), TCP_ACK, payload, 0, ihl,
                               random_range(5, 15));
          1: frame = udp_frame(32'hC0A8_0101, 32'hC0A8_0202, 16'd80, 16'd8080, payload, 0, ihl);
          2: frame = ipv4_frame(32'hC0A8_0101, 32'hC0A8_0202, PROTOCOL_ICMP, payload, 0, ihl);
          3: frame = ipv4_frame(32'hC0A8_0101, 32'hC0A8_0202, PROTOCOL_TCP, payload, 0, ihl, 13'd64);
          default: frame = truncate(tcp_frame(32'hC0A8_0101, 32'hC0A8_0202, 16'd80, 16'd8080, 32'h0, TCP_ACK,
                                              payload, 0, ihl), random_range(14, 60));
        endcase
        queue_frame(frame, random_below(2));
      end
      run_until_quiet();
      for (int k = 0; k < PATTERNS; k++)
        set_pattern(k, values[k], 32'hFFFF_FFFF);

      // Several patterns in one frame, and pattern bytes split by idle cycles
      frame = local_frame(200, 8'h66);
      for (int k = 0; k < PATTERNS; k++)
        frame = with_pattern(frame, 20 + 21 * k, values[k]);
      queue_frame(frame, 2);
      for (int offset = 29; offset <= 35; offset++)
        queue_frame(with_pattern(base, offset, values[offset % PATTERNS]), 1, 3);
      run_until_quiet();

      // Idle cycles full of pattern bytes between beats of a frame that has none
      idle_filler = {4{values[1]}};
      idle_filler_set = 1'b1;
      repeat (6) queue_frame(base, 2, 3);
      run_until_quiet();
      idle_filler_set = 1'b0;

      // Payload start at each header variant: patterns 0 to 4 take the four bytes that begin
      // 3, 2 and 1 bytes before the payload, at its first byte and at its second.
      for (int variant = 0; variant < 64; variant++) begin
        int tags = variant % 3;
        int ihl = 5 + (variant / 3) % 11;
        int data_offset = 5 + (variant * 7) % 11;
        int payload_start;
        frame_t payload = counting(40, 8'h80 + 8'(variant));
        case (variant % 4)
          0: begin
            frame = tcp_frame(32'h0A00_0001, 32'h0A00_0002, 16'd1000, 16'd2000, 32'h100, TCP_ACK, payload,
                              tags, ihl, data_offset);
            payload_start = 14 + 4 * tags + 4 * ihl + 4 * data_offset;
          end
          1: begin
            frame = udp_frame(32'h0A00_0001, 32'h0A00_0002, 16'd1000, 16'd2000, payload, tags, ihl);
            payload_start = 14 + 4 * tags + 4 * ihl + 8;
          end
          2: begin
            frame = ipv4_frame(32'h0A00_0001, 32'h0A00_0002, PROTOCOL_ICMP, payload, tags, ihl);
            payload_start = 14 + 4 * tags + 4 * ihl;
          end
          default: begin
            frame = raw_frame(ETHERTYPE_LOCAL, payload, tags);
            payload_start = 14 + 4 * tags;
          end
        endcase
        set_pat_enable('0);
        for (int k = 0; k < 5; k++)
          set_pattern(k, pattern_word(frame, payload_start - 3 + k), 32'hFFFF_FFFF);
        set_pat_enable('1);
        queue_frame(frame);
        run_until_quiet();
      end

      // Masks: every combination of masked bytes, and masks inside bytes
      for (int combination = 0; combination < 24; combination++) begin
        logic [31:0] mask;
        logic [31:0] value = 32'h9A_7B_5C_3D;
        if (combination < 16)
          for (int j = 0; j < 4; j++)
            mask[8 * j +: 8] = combination[j] ? 8'hFF : 8'h00;
        else
          mask = random32();
        set_pat_enable('0);
        set_pattern(5, value, mask);
        set_pat_enable(PATTERNS'(1) << 5);
        // Flipped bits under the mask must miss, flipped bits outside it must hit
        queue_frame(with_pattern(base, 30, value ^ ~mask), 1);
        queue_frame(with_pattern(base, 31, value ^ (mask & (32'h1 << random_below(32)))), 1);
        queue_frame(with_pattern(base, 47, value ^ ~mask), 1);
        run_until_quiet();
      end

      // One wrong bit at every window position. All patterns take one value with a full mask,
      // and each frame holds 16 copies of it with the same bit inverted, 5 bytes apart, so that
      // the copies start at every byte offset of a beat. The zero bytes between the copies keep
      // every other window at least 8 bits away from the value, so nothing may hit. The second
      // round inverts the value, so each bit is tried as a one and as a zero.
      for (int round = 0; round < 2; round++) begin
        logic [31:0] value = round ? 32'hA5_3C_69_F0 : 32'h5A_C3_96_0F;
        set_pat_enable('0);
        for (int k = 0; k < PATTERNS; k++)
          set_pattern(k, value, 32'hFFFF_FFFF);
        set_pat_enable('1);
        for (int b = 0; b < 32; b++) begin
          frame = local_frame(94, 8'h00);
          for (int copy = 0; copy < 16; copy++)
            frame = with_pattern(frame, 14 + 5 * copy, value ^ (32'h1 << b));
          queue_frame(frame, random_below(2));
        end
        run_until_quiet();
      end

      // A zero mask hits every frame with four payload bytes, runts included
      set_pat_enable('0);
      set_pattern(6, 32'h0, 32'h0);
      set_pat_enable(PATTERNS'(1) << 6);
      for (int length = 1; length <= 24; length++)
        queue_frame(local_frame(length), random_below(2));
      run_until_quiet();

      // Kept and unkept bytes: the pattern ends at the last kept byte, or runs on into unkept
      // bytes that hold the rest of it
      set_pat_enable('0);
      set_pattern(7, values[7], 32'hFFFF_FFFF);
      set_pat_enable(PATTERNS'(1) << 7);
      for (int length = 18; length <= 80; length++) begin
        for (int overhang = 0; overhang <= 3; overhang++) begin
          frame_t longer = with_pattern(local_frame(length + 4, 8'h44), length - 4 + overhang, values[7]);
          frame_t shorter = truncate(longer, length);
          int last_beat = beat_count(shorter) - 1;
          beat_t tail = frame_beat(longer, last_beat, random128());
          queue_frame(shorter, random_below(2), 0, 1'b1, tail.tdata);
        end
      end
      run_until_quiet();

      // Bytes carried from the previous frame never reach the next one
      for (int k = 0; k < PATTERNS; k++) begin
        frame_t first = with_pattern(local_frame(64, 8'h33), 61, values[k]);
        frame_t second = overlay(local_frame(60, 8'h33), 0, fill(1, values[k][31:24]));
        queue_frame(first);
        queue_frame(second);
      end
      run_until_quiet();

      // Disabled patterns never hit
      set_pat_enable('0);
      for (int k = 0; k < PATTERNS; k++)
        set_pattern(k, values[k], 32'hFFFF_FFFF);
      frame = local_frame(200, 8'h66);
      for (int k = 0; k < PATTERNS; k++)
        frame = with_pattern(frame, 20 + 21 * k, values[k]);
      for (int k = 0; k < PATTERNS; k++) begin
        set_pat_enable(~(PATTERNS'(1) << k));
        queue_frame(frame);
        run_until_quiet();
      end
      set_pat_enable('0);
      queue_frame(frame);
      run_until_quiet();
      check_counts();
    endtask

    // ----------------------------------------------------------------------------------------
    // Test: header variants and key conditions

    task test_headers();
      logic [3:0] versions[4] = '{4'd0, 4'd5, 4'd6, 4'd15};
      logic [12:0] fragment_offsets[5] = '{13'd0, 13'd1, 13'd100, 13'h1000, 13'h1FFF};
      flow_t flow;
      frame_t frame;
      frame_t payload = counting(12, 8'h20);
      logic [127:0] key;

      clean_configuration();
      flow.source = 32'h0A01_0203;
      flow.destination = 32'hC0A8_0709;
      flow.source_port = 16'h1234;
      flow.destination_port = 16'd80;
      flow.next_sequence = 32'h1000;
      key = flow_key(flow, PROTOCOL_TCP);

      set_condition(0, key, {96'h0, 32'hFFFF_FFFF});
      set_condition(1, key, {64'h0, 32'hFFFF_FFFF, 32'h0});
      set_condition(2, key, {32'h0, 32'hFFFF_FFFF, 64'h0});
      set_condition(3, key, {32'h0000_00FF, 96'h0});
      set_condition(4, key, {32'h0, 32'h0000_FFFF, 64'h0});
      set_condition(5, '0, {32'h0000_00FF, {3{32'hFFFF_FFFF}}});
      set_condition(6, key, {32'h0000_00FF, {3{32'hFFFF_FFFF}}});
      set_condition(7, '0, '0);
      // Condition 5 hits the zero key of frames that are not IPv4, condition 7 hits every frame
      set_cond_enable(16'h00FF);

      // Tags, IHL and TCP data offset
      for (int tags = 0; tags <= 2; tags++)
        for (int ihl = 5; ihl <= 15; ihl++)
          for (int data_offset = 5; data_offset <= 15; data_offset += (ihl == 5 || ihl == 15) ? 1 : 10)
            queue_frame(tcp_frame(flow.source, flow.destination, flow.source_port, flow.destination_port,
                                  32'h1000, TCP_ACK, payload, tags, ihl, data_offset,
                                  (ihl % 2) ? ETHERTYPE_QINQ : ETHERTYPE_VLAN), random_below(2));
      run_until_quiet();

      // UDP and other protocols
      for (int tags = 0; tags <= 2; tags++)
        for (int ihl = 5; ihl <= 15; ihl++) begin
          queue_frame(udp_frame(flow.source, flow.destination, flow.source_port, flow.destination_port, payload,
                                tags, ihl), random_below(2));
          queue_frame(ipv4_frame(flow.source, flow.destination, (ihl % 3 == 0) ? 8'd0 : PROTOCOL_ICMP, payload,
                                 tags, ihl), random_below(2));
        end
      queue_frame(ipv4_frame(32'h0, 32'h0, 8'd0, payload));
      queue_frame(ipv4_frame(flow.source, flow.destination, 8'd255, payload, 1, 15));
      run_until_quiet();

      // Three tags, bad IHL and version, other EtherTypes
      for (int tags = 3; tags <= 4; tags++) begin
        queue_frame(tcp_frame(flow.source, flow.destination, flow.source_port, flow.destination_port, 32'h1000,
                              TCP_ACK, payload, tags, 5, 5), 1);
        queue_frame(tcp_frame(flow.source, flow.destination, flow.source_port, flow.destination_port, 32'h1000,
                              TCP_ACK, payload, tags, 5, 5, ETHERTYPE_QINQ), 1);
      end
      for (int ihl = 0; ihl <= 4; ihl++)
        queue_frame(ipv4_frame(flow.source, flow.destination, PROTOCOL_TCP, random_bytes(40), 0, ihl), 1);
      foreach (versions[v])
        queue_frame(ipv4_frame(flow.source, flow.destination, PROTOCOL_UDP, random_bytes(20), v % 2, 5, 13'd0, 1'b0,
                               versions[v]), 1);
      queue_frame(raw_frame(ETHERTYPE_IPV6, random_bytes(60)), 1);
      queue_frame(raw_frame(ETHERTYPE_ARP, random_bytes(28), 1), 1);
      queue_frame(raw_frame(16'h0000, random_bytes(46), 2), 1);
      queue_frame(raw_frame(16'h0800, random_bytes(46), 2, ETHERTYPE_QINQ), 1);
      run_until_quiet();

      // Fragments: only offset 0 keeps the ports, whatever MF says
      foreach (fragment_offsets[f]) begin
        logic [12:0] offset = fragment_offsets[f];
        frame_t body = concat(tcp_header(flow.source_port, flow.destination_port, 32'h2000, TCP_ACK), payload);
        queue_frame(ipv4_frame(flow.source, flow.destination, PROTOCOL_TCP, body, 0, 5, offset, 1'b0), 1);
        queue_frame(ipv4_frame(flow.source, flow.destination, PROTOCOL_TCP, body, 1, 6, offset, 1'b1), 1);
        body = concat(udp_header(flow.source_port, flow.destination_port, 20), payload);
        queue_frame(ipv4_frame(flow.source, flow.destination, PROTOCOL_UDP, body, 2, 5, offset, 1'b1), 1);
      end
      run_until_quiet();

      // Truncation at every length, so at every header boundary
      begin
        frame_t full[4];
        full[0] = tcp_frame(flow.source, flow.destination, flow.source_port, flow.destination_port, 32'h3000,
                            TCP_ACK, counting(8, 8'h70), 0, 5, 5);
        full[1] = tcp_frame(flow.source, flow.destination, flow.source_port, flow.destination_port, 32'h4000,
                            TCP_SYN, counting(4, 8'h70), 2, 7, 8);
        full[2] = udp_frame(flow.source, flow.destination, flow.source_port, flow.destination_port,
                            counting(4, 8'h70), 1, 6);
        full[3] = ipv4_frame(flow.source, flow.destination, PROTOCOL_ICMP, counting(4, 8'h70), 0, 15);
        foreach (full[f])
          for (int length = 1; length <= full[f].size(); length++)
            queue_frame(truncate(full[f], length), random_below(2));
        run_until_quiet();
      end

      // TCP headers deep in the frame, cut at every length from the start of the TCP header to
      // the first payload byte. With 8 to 17 words of tags and IPv4 header, the data offset byte
      // lies in beat 3, 4 or 5, behind the bytes that a UDP header would take.
      for (int tags = 0; tags <= 2; tags++)
        for (int ihl = 8; ihl <= 15; ihl++) begin
          int data_offset = 5 + (3 * tags + ihl) % 11;
          int transport_start = 14 + 4 * tags + 4 * ihl;
          frame_t full = tcp_frame(flow.source, flow.destination, flow.source_port, flow.destination_port,
                                   32'h5000, TCP_ACK, counting(4, 8'h70), tags, ihl, data_offset);
          for (int length = transport_start; length <= transport_start + 4 * data_offset + 1; length++)
            queue_frame(truncate(full, length), random_below(2));
          run_until_quiet();
        end

      // Random keys: each condition takes the key of one frame, and one bit of it is flipped
      for (int trial = 0; trial < 24; trial++) begin
        flow_t other = random_flow();
        logic [127:0] other_key = flow_key(other, PROTOCOL_TCP);
        int flipped = random_below(104);
        set_cond_enable(16'h0080);
        set_condition(trial % 7, other_key, {32'h0000_00FF, {3{32'hFFFF_FFFF}}});
        set_cond_enable(16'h00FF | (trial[0] ? 16'h7F00 : 16'h0));
        queue_frame(flow_tcp(other, random32(), TCP_ACK, random_bytes(random_below(30))), 1);
        other_key[(flipped / 32) * 32 + flipped % 32] ^= 1'b1;
        other.source = other_key[31:0];
        other.destination = other_key[63:32];
        other.source_port = other_key[95:80];
        other.destination_port = other_key[79:64];
        if (flipped < 96)
          queue_frame(flow_tcp(other, random32(), TCP_ACK, random_bytes(random_below(30))), 1);
        else
          queue_frame(ipv4_frame(other.source, other.destination, PROTOCOL_TCP ^ (8'h1 << (flipped - 96)),
                                 random_bytes(30)), 1);
        run_until_quiet();
      end

      // Random flags and random bytes in every TCP field that the parser skips (acknowledgment,
      // window, checksum, urgent pointer, options), at every tag count, IHL and data offset.
      // Pattern 0 sits at the first payload byte and the next frame of the flow follows in
      // order, so a data offset read from the wrong byte shows as a missed pattern, a gap or a
      // frame that is no longer TCP.
      set_cond_enable(16'h0080);
      set_pattern(0, 32'hC4_5E_B7_29, 32'hFFFF_FFFF);
      set_pat_enable(PATTERNS'(1));
      for (int tags = 0; tags <= 2; tags++)
        for (int ihl = 5; ihl <= 15; ihl++)
          for (int data_offset = 5; data_offset <= 15; data_offset++) begin
            flow_t other = random_flow();
            logic [7:0] flags = random32() & 8'hFF;
            int transport_start = 14 + 4 * tags + 4 * ihl;
            frame_t first_payload = with_pattern(counting(8, 8'h30), 0, 32'hC4_5E_B7_29);
            frame_t first = flow_tcp(other, other.next_sequence, flags, first_payload, tags, ihl, data_offset);
            for (int j = 8; j < 4 * data_offset; j++)
              if (j != 12 && j != 13)
                first[transport_start + j] = random32() & 8'hFF;
            queue_frame(first, random_below(2));
            other.next_sequence += 32'(first_payload.size()) + 32'(flags[1]) + 32'(flags[0]);
            queue_frame(flow_tcp(other, other.next_sequence, TCP_ACK, counting(4)), random_below(2));
          end
      run_until_quiet();
      check_counts();
    endtask

    // ----------------------------------------------------------------------------------------
    // Test: flow tracker

    task test_tracker();
      logic [31:0] distances[5] = '{32'd1, 32'h7FFF_FFFF, 32'h8000_0000, 32'h8000_0001, 32'hFFFF_FFFF};
      flow_t flows[24];
      flow_t twin;
      logic [31:0] hash_difference;

      clean_configuration();
      set_condition(0, '0, '0);
      set_cond_enable(16'h0001);
      foreach (flows[f]) flows[f] = random_flow();

      // In order, with SYN and FIN, and back to back at one frame per four cycles
      queue_frame(flow_next(flows[0], 0, TCP_SYN));
      for (int n = 0; n < 12; n++)
        queue_frame(flow_next(flows[0], n % 7, (n == 11) ? TCP_FIN | TCP_ACK : TCP_ACK));
      queue_frame(flow_next(flows[0], 3, TCP_SYN | TCP_FIN));
      run_until_quiet();

      // Two flows interleaved back to back, then with one, two and three idle cycles
      for (int idle = 0; idle <= 3; idle++)
        for (int n = 0; n < 10; n++)
          queue_frame(flow_next(flows[1 + n % 2], random_below(7)), idle);
      run_until_quiet();

      // Gaps and retransmissions back to back, where each frame depends on the update before it
      for (int n = 0; n < 40; n++) begin
        logic [31:0] sequence_number;
        logic [31:0] distance;
        int length = random_below(6);
        case (random_below(4))
          0: sequence_number = flows[3].next_sequence;
          1: sequence_number = flows[3].next_sequence + 32'(random_range(1, 100));
          2: sequence_number = flows[3].next_sequence - 32'(random_range(1, 100));
          default: sequence_number = flows[3].next_sequence + 32'h7FFF_FFFF + 32'(random_below(3));
        endcase
        queue_frame(flow_tcp(flows[3], sequence_number, TCP_ACK, counting(length)), random_below(2));
        distance = sequence_number - flows[3].next_sequence;
        if (!distance[31])
          flows[3].next_sequence = sequence_number + 32'(length);
      end
      run_until_quiet();

      // Distances at the gap and retransmission boundary
      foreach (distances[i]) begin
        logic [31:0] distance = distances[i];
        flow_t flow = random_flow();
        queue_frame(flow_next(flow, 0));
        queue_frame(flow_tcp(flow, flow.next_sequence + distance, TCP_ACK, counting(2)));
        queue_frame(flow_next(flow, 1));
        run_until_quiet();
      end

      // Sequence wrap at 2^32
      flows[4].next_sequence = 32'hFFFF_FFF0;
      for (int n = 0; n < 8; n++)
        queue_frame(flow_next(flows[4], 5, (n == 0) ? TCP_SYN : TCP_ACK));
      queue_frame(flow_tcp(flows[4], 32'hFFFF_FFFE, TCP_ACK, counting(1)));
      queue_frame(flow_tcp(flows[4], flows[4].next_sequence + 32'd1, TCP_ACK, counting(1)));
      run_until_quiet();

      // Payload length from the IPv4 total length: options, padding, and a short frame
      for (int n = 0; n < 12; n++) begin
        flow_t flow = flows[5];
        int ihl = random_range(5, 15);
        int data_offset = random_range(5, 15);
        int length = random_below(20);
        queue_frame(flow_tcp(flow, flow.next_sequence, TCP_ACK, counting(length), random_below(3), ihl,
                             data_offset));
        flows[5].next_sequence += 32'(length);
      end
      queue_frame(truncate(flow_tcp(flows[5], flows[5].next_sequence, TCP_ACK, counting(40)), 70));
      flows[5].next_sequence += 32'd40;
      queue_frame(flow_next(flows[5], 2));
      run_until_quiet();

      // Non-TCP frames and truncated TCP headers do not touch the tracker
      queue_frame(udp_frame(flows[6].source, flows[6].destination, 16'd1, 16'd2, counting(10)));
      queue_frame(truncate(flow_next(flows[7], 4), 14 + 20 + 19));
      queue_frame(ipv4_frame(flows[6].source, flows[6].destination, PROTOCOL_TCP,
                             concat(tcp_header(16'd1, 16'd2, 32'h5), counting(4)), 0, 5, 13'd8));
      queue_frame(flow_next(flows[6], 1));
      run_until_quiet();

      // Keys whose hashes differ in exactly one bit are different flows. The flip goes into the
      // source address, the destination address (rotated by 16 in the hash) or the ports.
      for (int b = 0; b < 32; b++) begin
        flow_t first = random_flow();
        flow_t second = first;
        case (b % 3)
          0: second.source[b] = !first.source[b];
          1: second.destination[(b + 16) % 32] = !first.destination[(b + 16) % 32];
          default: begin
            second.source_port = first.source_port ^ ((b >= 16) ? 16'(32'h1 << (b - 16)) : 16'h0);
            second.destination_port = first.destination_port ^ ((b < 16) ? 16'(32'h1 << b) : 16'h0);
          end
        endcase
        queue_frame(flow_next(first, 2), random_below(2));
        queue_frame(flow_tcp(second, first.next_sequence + 32'd9, TCP_ACK, counting(3)), random_below(2));
        queue_frame(flow_next(first, 1), random_below(2));
      end
      run_until_quiet();

      // A different key with the same hash is the same flow
      twin = flows[6];
      hash_difference = random32();
      twin.source ^= hash_difference;
      twin.source_port ^= hash_difference[31:16];
      twin.destination_port ^= hash_difference[15:0];
      queue_frame(flow_tcp(twin, flows[6].next_sequence, TCP_ACK, counting(3)));
      flows[6].next_sequence += 32'd3;
      queue_frame(flow_tcp(twin, flows[6].next_sequence - 32'd1, TCP_ACK, counting(3)));
      twin.destination = {twin.destination[15:0], twin.destination[31:16]};
      queue_frame(flow_tcp(twin, 32'h0, TCP_ACK, counting(3)));
      run_until_quiet();

      // Allocation wraps past 16 flows: older flows are overwritten and allocated again
      for (int f = 8; f < 24; f++)
        queue_frame(flow_next(flows[f], 1), random_below(2));
      for (int f = 0; f < 24; f++)
        queue_frame(flow_tcp(flows[f], flows[f].next_sequence + ((f % 3 == 0) ? 32'd5 : 32'd0), TCP_ACK,
                             counting(2)), random_below(2));
      run_until_quiet();

      // Random flows back to back
      for (int n = 0; n < 300; n++) begin
        int f = random_below(24);
        int length = random_below(30);
        logic [7:0] flags = chance(10) ? TCP_FIN : chance(10) ? TCP_SYN : TCP_ACK;
        logic [31:0] sequence_number = flows[f].next_sequence;
        logic [31:0] distance;
        if (chance(15))
          sequence_number += 32'(random_range(1, 5000));
        else if (chance(15))
          sequence_number -= 32'(random_range(1, 5000));
        queue_frame(flow_tcp(flows[f], sequence_number, flags, counting(length),
                             random_below(3), chance(20) ? random_range(5, 15) : 5,
                             chance(20) ? random_range(5, 15) : 5), chance(50) ? 0 : random_below(4));
        distance = sequence_number - flows[f].next_sequence;
        if (!distance[31])
          flows[f].next_sequence = sequence_number + 32'(length) + 32'(flags[1]) + 32'(flags[0]);
      end
      run_until_quiet();
      check_counts();
    endtask

    // ----------------------------------------------------------------------------------------
    // Test: counters and thresholds

    task test_counters();
      logic [15:0] thresholds[5] = '{16'd0, 16'd1, 16'd2, 16'd5, 16'd9};
      frame_t frame;
      outcome_t outcome[int];
      logic [31:0] data;

      clean_configuration();
      set_condition(0, '0, '0);
      set_condition(1, '0, '0);
      set_condition(2, '0, '0);
      frame = local_frame(60);

      // Threshold t reports from the t-th hit on, and a frame below every threshold gives no event
      set_cond_enable(16'h0001);
      foreach (thresholds[i]) begin
        logic [15:0] threshold = thresholds[i];
        set_count(0, 32'h0);
        set_threshold(0, threshold);
        repeat (11) queue_frame(frame, random_below(3));
        run_until_quiet();
        read_reg(ADDR_COUNT_BASE, data);
      end

      // Large thresholds and saturation after a write near the top
      set_threshold(0, 16'hFFFF);
      set_count(0, 32'h0000_FFFC);
      repeat (5) queue_frame(frame, 1);
      run_until_quiet();
      set_count(0, 32'hFFFF_FFFC);
      repeat (6) queue_frame(frame, random_below(2));
      run_until_quiet();
      read_reg(ADDR_COUNT_BASE, data);
      repeat (3) queue_frame(frame);
      run_until_quiet();
      read_reg(ADDR_COUNT_BASE, data);
      set_count(0, 32'hFFFF_FFFE);
      set_threshold(0, 16'h0);
      repeat (3) queue_frame(frame);
      run_until_quiet();

      // Every condition counts: key conditions, patterns, gap and retransmission
      clean_configuration();
      for (int c = 0; c < KEY_CONDITIONS; c++)
        set_condition(c, '0, '0);
      set_cond_enable(16'hFF00 | 16'h00FF);
      for (int k = 0; k < PATTERNS; k++)
        set_pattern(k, 32'h0, 32'h0);
      set_pat_enable('1);
      for (int i = 0; i < EV_BITS; i++)
        set_threshold(i, 16'(i % 4));
      begin
        flow_t flow = random_flow();
        for (int n = 0; n < 12; n++) begin
          logic [31:0] sequence_number = flow.next_sequence + ((n % 3 == 1) ? 32'd7 : (n % 3 == 2) ? -32'd3 : 32'd0);
          queue_frame(flow_tcp(flow, sequence_number, TCP_ACK, counting(4)), random_below(2));
          if (n % 3 != 2)
            flow.next_sequence = sequence_number + 32'd4;
          queue_frame(local_frame(16 + n));
        end
      end
      run_until_quiet();
      check_counts();

      // Carries through every bit of every counter, and counts one below and two below random
      // thresholds, with frames that hit every condition
      clean_configuration();
      for (int c = 0; c < KEY_CONDITIONS; c++)
        set_condition(c, '0, '0);
      set_cond_enable(16'h00FF);
      for (int k = 0; k < PATTERNS; k++)
        set_pattern(k, 32'h0, 32'h0);
      set_pat_enable('1);
      begin
        flow_t flow = random_flow();
        queue_frame(flow_next(flow, 4));
        run_until_quiet();
        for (int round = 0; round < 64; round++) begin
          for (int i = 0; i < EV_BITS; i++) begin
            logic [15:0] threshold = 16'(random32());
            if (round % 2 == 0) begin
              set_count(i, (32'h1 << ((round / 2 + i) % 32)) - 32'd1);
            end else begin
              set_threshold(i, threshold);
              set_count(i, 32'(threshold) - 32'd1 - 32'(random_below(2)));
            end
          end
          queue_frame(flow_tcp(flow, flow.next_sequence + ((round % 4 < 2) ? 32'd100 : -32'd100), TCP_ACK,
                               counting(4)));
          if (round % 4 < 2)
            flow.next_sequence += 32'd104;
          run_until_quiet();
          check_counts();
        end
      end

      // Every counter saturates. From 0xFFFFFFFE each condition hits at least three times, with
      // threshold 0xFFFF, so its bitmap bit stays set and its count stays at 0xFFFFFFFF.
      clean_configuration();
      for (int c = 0; c < KEY_CONDITIONS; c++)
        set_condition(c, '0, '0);
      set_cond_enable(16'h00FF);
      for (int k = 0; k < PATTERNS; k++)
        set_pattern(k, 32'h0, 32'h0);
      set_pat_enable('1);
      begin
        flow_t flow = random_flow();
        queue_frame(flow_next(flow, 4));
        run_until_quiet();
        for (int i = 0; i < EV_BITS; i++) begin
          set_threshold(i, 16'hFFFF);
          set_count(i, 32'hFFFF_FFFE);
        end
        for (int n = 0; n < 9; n++) begin
          logic [31:0] sequence_number = flow.next_sequence + ((n % 3 == 1) ? 32'd7 : (n % 3 == 2) ? -32'd3 : 32'd0);
          queue_frame(flow_tcp(flow, sequence_number, TCP_ACK, counting(4)), random_below(2));
          if (n % 3 != 2)
            flow.next_sequence = sequence_number + 32'd4;
        end
        run_until_quiet();
        check_counts();
        for (int i = 0; i < EV_BITS; i++)
          if (model.count[i] != 32'hFFFF_FFFF)
            fail($sformatf("bench: counter %0d did not reach saturation", i));
      end

      // Counts read while frames count: the read sees the count at the edge that takes it
      clean_configuration();
      set_condition(0, '0, '0);
      set_cond_enable(16'h0001);
      repeat (200) queue_frame(local_frame(random_range(16, 64)), random_below(3));
      for (int n = 0; n < 60; n++)
        queue_request(1'b0, ADDR_COUNT_BASE, 32'h0);
      run_until_quiet();

      // A count write in the cycle a frame increments the same counter wins. Condition 0 makes
      // every frame give an event, condition 1 is the one under test with threshold 100.
      clean_configuration();
      set_condition(0, '0, '0);
      set_condition(1, '0, '0);
      set_cond_enable(16'h0003);
      set_threshold(1, 16'd100);
      queue_frame(frame);
      run_until_quiet();
      sweep_bit = 1;
      for (int d = -6; d <= 10; d++) begin
        int last_edge;
        set_count(1, 32'd5);
        last_edge = first_queued_edge() + SWEEP_LEAD + beat_count(frame) - 1;
        sweep_trial = 1000 + d;
        sweep_mode = SWEEP_FLIP;
        queue_idle(SWEEP_LEAD);
        queue_frame(frame);
        queue_request(1'b1, ADDR_COUNT_BASE + 8'd1, 32'd1000, last_edge + d);
        run_until_quiet();
        sweep_mode = SWEEP_OFF;
        read_unchecked(ADDR_COUNT_BASE + 8'd1, data);
        // Write first: 1001 and the bit set. Frame first or both in one cycle: 1000 and the
        // bit clear, since the frame's own count was 6.
        if (data == 32'd1001 && trial_bitmap[1000 + d][1] == 1'b1)
          outcome[d] = OUTCOME_EARLY;
        else if (data == 32'd1000 && trial_bitmap[1000 + d][1] == 1'b0)
          outcome[d] = OUTCOME_LATE;
        else begin
          fail($sformatf("count write at offset %0d: count %0d, bitmap bit %b", d, data, trial_bitmap[1000 + d][1]));
          outcome[d] = OUTCOME_LATE;
        end
        model.count[1] = data;
      end
      check_crossover("count write against increment", -6, 10, outcome, -6, 10);
      check_counts();
    endtask

    // ----------------------------------------------------------------------------------------
    // Test: registers, errors and enables

    task test_config();
      logic [31:0] data;
      frame_t frame;
      outcome_t outcome[int];

      // Reset values and errors at every address, then writes of ones, of patterns and of zeros
      for (int a = 0; a < 256; a++)
        read_reg(8'(a), data);
      for (int a = 0; a < 256; a++)
        if (a != ADDR_CTRL)
          write_reg(8'(a), 32'hFFFF_FFFF);
      for (int a = 0; a < 256; a++)
        read_reg(8'(a), data);
      for (int a = 0; a < 256; a++)
        if (a != ADDR_CTRL)
          write_reg(8'(a), random32());
      for (int a = 255; a >= 0; a--)
        read_reg(8'(a), data);
      for (int bit_index = 0; bit_index < 32; bit_index++) begin
        write_reg(ADDR_COND_BASE + 8'(bit_index % 64), 32'h1 << bit_index);
        write_reg(ADDR_PAT_BASE + 8'(bit_index % (2 * PATTERNS)), ~(32'h1 << bit_index));
        write_reg(ADDR_COUNT_BASE + 8'(bit_index % EV_BITS), 32'h1 << bit_index);
        write_reg(ADDR_THRESHOLD_BASE + 8'(bit_index % EV_BITS), 32'h1 << bit_index);
      end
      for (int a = 0; a < 256; a++)
        read_reg(8'(a), data);
      write_reg(ADDR_CTRL, 32'hFFFF_FFFE);
      read_reg(ADDR_CTRL, data);
      write_reg(ADDR_CTRL, 32'h0000_0001);
      read_reg(ADDR_CTRL, data);
      write_reg(ADDR_INFO, 32'h0);
      read_reg(ADDR_INFO, data);

      // Requests at the shortest spacing, reads and writes mixed
      for (int n = 0; n < 64; n++)
        queue_request(random32() & 1'b1, 8'(random_below(4) == 0 ? random32() : ADDR_COND_BASE + random_below(64)),
                      random32());
      wait_responses();

      // Frames are ignored while CTRL.ENABLE is 0, and counters hold
      clean_configuration();
      set_condition(0, '0, '0);
      set_cond_enable(16'h0001);
      frame = local_frame(60);
      repeat (3) queue_frame(frame, 1);
      run_until_quiet();
      enable_tile(1'b0);
      run(4);
      repeat (5) queue_frame(flow_tcp(random_flow(), random32(), TCP_ACK, counting(8)), 1);
      repeat (5) queue_frame(frame);
      run_until_quiet();
      check_counts();
      enable_tile(1'b1);
      run(4);
      queue_frame(flow_tcp(random_flow(), random32(), TCP_ACK, counting(8)), 1);
      queue_frame(frame, 1);
      run_until_quiet();

      // Enable bits and require-IPv4 of every condition
      for (int c = 0; c < KEY_CONDITIONS; c++)
        set_condition(c, '0, '0);
      for (int n = 0; n < 20; n++) begin
        set_cond_enable(random32() & 16'hFFFF);
        queue_frame(frame, 1);
        queue_frame(udp_frame(random32(), random32(), 16'd5, 16'd6, counting(4)), 1);
        queue_frame(truncate(udp_frame(random32(), random32(), 16'd5, 16'd6, counting(4)), 30), 1);
        run_until_quiet();
      end
      for (int c = 0; c < KEY_CONDITIONS; c++) begin
        set_cond_enable(16'h0001 << c);
        queue_frame(frame, 1);
        set_cond_enable(16'h0101 << c);
        queue_frame(frame, 1);
        queue_frame(udp_frame(random32(), random32(), 16'd5, 16'd6, counting(4)), 1);
        run_until_quiet();
      end

      // Harmless writes and reads during traffic: disabled conditions and patterns, unused
      // thresholds, unlisted addresses
      clean_configuration();
      set_condition(0, '0, '0);
      set_cond_enable(16'h0001);
      repeat (150) queue_frame(local_frame(random_range(16, 90)), random_below(3), random_below(2));
      for (int n = 0; n < 120; n++) begin
        int choice = random_below(6);
        case (choice)
          0: queue_request(1'b1, ADDR_COND_BASE + 8'(8 + random_below(56)), random32());
          1: queue_request(1'b1, ADDR_PAT_BASE + 8'(random_below(2 * PATTERNS)), random32());
          2: queue_request(1'b1, ADDR_THRESHOLD_BASE + 8'(1 + random_below(EV_BITS - 1)), random32());
          3: queue_request(1'b1, 8'(8'hC0 + random_below(64)), random32());
          4: queue_request(1'b0, 8'(random32()), 32'h0);
          default: queue_request(1'b0, ADDR_COUNT_BASE, 32'h0);
        endcase
      end
      run_until_quiet();
      check_counts();

      // The enable rule: with the condition's enable clear, frames during the rewrite of its
      // words never hit, however the words mix
      set_cond_enable(16'h0001);
      set_threshold(3, 16'd0);
      repeat (60) queue_frame(udp_frame(32'h0A0A_0A0A, 32'h0B0B_0B0B, 16'd53, 16'd53, counting(8)), random_below(3));
      for (int n = 0; n < 16; n++)
        queue_request(1'b1, ADDR_COND_BASE + 8'(8 * 3 + n % 8), (n % 8 == 0) ? 32'h0A0A_0A0A
                      : (n % 8 == 1) ? 32'h0B0B_0B0B : (n % 8 == 2) ? 32'h0035_0035 : (n % 8 == 3) ? 32'h11
                      : 32'hFFFF_FFFF);
      run_until_quiet();
      set_cond_enable(16'h0809);
      repeat (20) queue_frame(udp_frame(32'h0A0A_0A0A, 32'h0B0B_0B0B, 16'd53, 16'd53, counting(8)), random_below(3));
      run_until_quiet();

      // A condition enable written across a frame's end: seen from two cycles before the end
      clean_configuration();
      set_condition(0, '0, '0);
      set_condition(2, '0, '0);
      set_cond_enable(16'h0001);
      queue_frame(frame);
      run_until_quiet();
      sweep_bit = 2;
      for (int d = -10; d <= 10; d++) begin
        int last_edge;
        last_edge = first_queued_edge() + SWEEP_LEAD + beat_count(frame) - 1;
        sweep_trial = 2000 + d;
        sweep_mode = SWEEP_FLIP;
        queue_idle(SWEEP_LEAD);
        queue_frame(frame);
        queue_request(1'b1, ADDR_COND_ENABLE, 32'h0005, last_edge + d);
        run_until_quiet();
        sweep_mode = SWEEP_OFF;
        outcome[d] = trial_bitmap[2000 + d][2] ? OUTCOME_EARLY : OUTCOME_LATE;
        set_cond_enable(16'h0001);
        set_count(2, 32'h0);
      end
      check_crossover("condition enable against frame end", -10, 10, outcome, -2, LATENCY_LIMIT + 1);

      // The same for a pattern enable, with the pattern in the last beat
      set_pattern(4, pattern_word(frame, 50), 32'hFFFF_FFFF);
      sweep_bit = 12;
      for (int d = -10; d <= 10; d++) begin
        int last_edge;
        last_edge = first_queued_edge() + SWEEP_LEAD + beat_count(frame) - 1;
        sweep_trial = 3000 + d;
        sweep_mode = SWEEP_FLIP;
        queue_idle(SWEEP_LEAD);
        queue_frame(frame);
        queue_request(1'b1, ADDR_PAT_ENABLE, 32'h10, last_edge + d);
        run_until_quiet();
        sweep_mode = SWEEP_OFF;
        outcome[d] = trial_bitmap[3000 + d][12] ? OUTCOME_EARLY : OUTCOME_LATE;
        set_pat_enable('0);
        set_count(12, 32'h0);
      end
      check_crossover("pattern enable against frame end", -10, 10, outcome, -2, LATENCY_LIMIT + 1);

      // CTRL.ENABLE set around a frame's first beat: a frame that starts disabled is ignored
      for (int d = -10; d <= 3; d++) begin
        int first_edge;
        enable_tile(1'b0);
        first_edge = first_queued_edge() + SWEEP_LEAD;
        sweep_trial = 4000 + d;
        sweep_mode = SWEEP_NONE;
        queue_idle(SWEEP_LEAD);
        queue_frame(frame);
        queue_request(1'b1, ADDR_CTRL, 32'h1, first_edge + d);
        run_until_quiet();
        sweep_mode = SWEEP_OFF;
        outcome[d] = (trial_outcome[4000 + d] == 0) ? OUTCOME_EARLY : OUTCOME_LATE;
        set_count(0, 32'h0);
      end
      check_crossover("CTRL.ENABLE against frame start", -10, 3, outcome, -8, 0);
      check_counts();
    endtask

    // ----------------------------------------------------------------------------------------
    // Test: a pattern rewritten under the enable rule while a long frame streams

    // A UDP frame whose 3,000 payload bytes repeat 0x40, 0x6E, 0xAA, 0xAA
    function frame_t rewrite_frame(input int old_at = -1, input logic [31:0] old_value = '0,
                                   input int new_at = -1, input logic [31:0] new_value = '0);
      frame_t payload = new[3000];
      byte unsigned cycle[4] = '{8'h40, 8'h6E, 8'hAA, 8'hAA};
      foreach (payload[i])
        payload[i] = cycle[i % 4];
      if (old_at >= 0)
        payload = with_pattern(payload, old_at, old_value);
      if (new_at >= 0)
        payload = with_pattern(payload, new_at, new_value);
      return udp_frame(32'h0A00_0001, 32'h0A00_0002, 16'd1000, 16'd2000, payload);
    endfunction

    // The frame's first beats, then pause idle cycles, then the rest
    function void queue_paused_frame(input frame_t bytes, input int beats, input int pause);
      mac_slot_t slot;
      for (int b = 0; b < beat_count(bytes); b++) begin
        slot.valid = 1'b1;
        slot.beat = frame_beat(bytes, b, random128());
        slot.tuser = {random32(), random32()} & 48'hFFFF_FFFF_FFFF;
        mac_queue.push_back(slot);
        if (b + 1 == beats)
          queue_idle(pause);
      end
    endfunction

    // Pattern 0 takes the old words and the frame starts. After its first 8 beats the
    // pattern is rewritten by the enable rule, each write answered before the next, and
    // then the frame hits or misses as a whole.
    task rewrite_case(input string name, input frame_t frame, input int pause, input logic [31:0] old_value,
                      input logic [31:0] old_mask, input logic [31:0] new_value, input logic [31:0] new_mask,
                      input bit hit);
      logic [31:0] count;
      int bits_before;
      int beat_before;

      set_pat_enable('0);
      set_pattern(0, old_value, old_mask);
      set_count(8, 32'h0);
      set_pat_enable(PATTERNS'(1));
      run(4);
      bits_before = event_bits_seen[8];

      if (pause > 0)
        queue_paused_frame(frame, 8, pause);
      else
        queue_frame(frame);
      run(10);
      beat_before = last_beat_edge;

      write_reg(ADDR_PAT_ENABLE, 32'h0);
      write_reg(ADDR_PAT_BASE, new_value);
      run(12);
      write_reg(ADDR_PAT_BASE + 8'd1, new_mask);
      write_reg(ADDR_PAT_ENABLE, 32'h1);
      if (mac_queue.size() == 0 || !in_frame)
        fail($sformatf("bench: %s: the frame ended before the rewrite did", name));
      if (pause > 0 && last_beat_edge != beat_before)
        fail($sformatf("bench: %s: beats arrived during the rewrite", name));

      run_until_quiet();
      read_reg(ADDR_COUNT_BASE + 8'd8, count);
      if (count != 32'(hit))
        fail($sformatf("%s: COUNT 0x88 is %0d, expected %0d", name, count, hit));
      if (event_bits_seen[8] - bits_before != int'(hit))
        fail($sformatf("%s: %0d events with bit 8, expected %0d", name, event_bits_seen[8] - bits_before, hit));
      $display("%s: COUNT 0x88 %0d, events with bit 8 %0d", name, count, event_bits_seen[8] - bits_before);
    endtask

    task test_pattern_rewrite();
      logic [31:0] old_value = 32'h5A5A_C3C3;
      logic [31:0] new_value = 32'h4E35_6E40;

      clean_configuration();

      // Mixed words hit while the bit is 0 and the new words are nowhere
      rewrite_case("mixed words", rewrite_frame(), 0, 32'h0000_42E5, 32'h0000_FFFF, new_value, 32'hFFFF_FFFF,
                   1'b0);

      // The old words hit at payload offset 8, the new words are nowhere
      rewrite_case("old words", rewrite_frame(8, old_value), 0, old_value, 32'hFFFF_FFFF, new_value,
                   32'hFFFF_FFFF, 1'b0);

      // The new words follow the rewrite at payload offset 2400
      rewrite_case("new words after", rewrite_frame(8, old_value, 2400, new_value), 0, old_value, 32'hFFFF_FFFF,
                   new_value, 32'hFFFF_FFFF, 1'b1);

      // The whole rewrite falls in a pause of the MAC, after the old words hit, so no beat
      // clocks the pattern stage while the bit is 0
      rewrite_case("rewrite in a pause", rewrite_frame(8, old_value), 60, old_value, 32'hFFFF_FFFF, new_value,
                   32'hFFFF_FFFF, 1'b0);
    endtask

    // ----------------------------------------------------------------------------------------
    // Test: resets

    task test_reset();
      frame_t frame = local_frame(60);
      frame_t long_frame = local_frame(180);
      flow_t flow = random_flow();
      logic [31:0] data;

      // Set up, learn the latency, and fill the tracker
      clean_configuration();
      set_condition(0, '0, '0);
      set_cond_enable(16'h0001);
      for (int f = 0; f < 5; f++)
        queue_frame(flow_next(flow, 4), 1);
      run_until_quiet();

      // Reset in mid-frame, the frame continuing through the reset and ending there. A read in
      // the first cycle after the reset, then the next frame starts with bus.mac_in_frame clear and
      // is parsed once the tile is set up again.
      queue_frame(long_frame);
      run(6);
      reset_cycles_left = RESET_CYCLES;
      run(RESET_CYCLES);
      queue_request(1'b0, ADDR_CTRL, 32'h0, first_queued_edge());
      run_until_quiet();
      for (int a = 0; a < 256; a++)
        read_reg(8'(a), data);
      set_condition(0, '0, '0);
      set_cond_enable(16'h0001);
      enable_tile(1'b1);
      queue_frame(frame, 1);
      queue_frame(flow_next(flow, 4), 1);
      queue_frame(flow_tcp(flow, flow.next_sequence + 32'h9000_0000, TCP_ACK, counting(1)), 1);
      queue_frame(flow_next(random_flow(), 1), 1);
      run_until_quiet();

      // Reset in mid-frame with the MAC pausing: the rest of the frame arrives after the tile is
      // set up again, with bus.mac_in_frame set, and is skipped
      for (int rest = 1; rest <= 3; rest++) begin
        frame_t cut = local_frame(16 * (4 + rest) - 5);
        mac_slot_t held[$];
        queue_frame(cut);
        for (int b = 0; b < rest; b++)
          held.push_front(mac_queue.pop_back());
        run_until_quiet();
        reset_cycles_left = RESET_CYCLES + rest;
        run(RESET_CYCLES + rest);
        set_condition(0, '0, '0);
        set_cond_enable(16'h0001);
        enable_tile(1'b1);
        run(4);
        foreach (held[b]) mac_queue.push_back(held[b]);
        queue_frame(frame, rest - 1);
        queue_frame(frame);
        run_until_quiet();
      end

      // A frame that starts during reset, pauses, and goes on once the tile is set up again
      // arrives with mac_in_frame set and is skipped, whatever happened before the reset
      for (int cut = 0; cut <= 1; cut++) begin
        mac_slot_t held[$];
        if (cut) begin
          queue_frame(local_frame(40));
          void'(mac_queue.pop_back());
        end
        run_until_quiet();
        reset_cycles_left = RESET_CYCLES;
        run(3);
        queue_frame(local_frame(80, 8'h99));
        for (int b = 0; b < 3; b++)
          held.push_front(mac_queue.pop_back());
        run_until_quiet();
        set_cond_enable(16'h0001);
        enable_tile(1'b1);
        foreach (held[b]) mac_queue.push_back(held[b]);
        queue_frame(frame, 2);
        queue_frame(frame);
        run_until_quiet();
      end

      // A beat and a request in the first cycle after reset, the beat starting a frame or
      // continuing one. The rest of that frame comes after the tile is set up again and must
      // give nothing, as it started while disabled or is skipped.
      for (int continuing = 0; continuing <= 1; continuing++) begin
        mac_slot_t held[$];
        if (continuing) begin
          queue_frame(local_frame(50));
          void'(mac_queue.pop_back());
        end
        run_until_quiet();
        reset_cycles_left = RESET_CYCLES;
        run(RESET_CYCLES);
        queue_frame(local_frame(64, 8'h77));
        for (int b = 0; b < 3; b++)
          held.push_front(mac_queue.pop_back());
        queue_request(1'b0, ADDR_COND_ENABLE, 32'h0, first_queued_edge());
        run_until_quiet();
        set_condition(0, '0, '0);
        set_cond_enable(16'h0001);
        enable_tile(1'b1);
        foreach (held[b]) mac_queue.push_back(held[b]);
        queue_frame(frame);
        run_until_quiet();
      end

      // Reset with events in the pipeline, at every cycle after a frame's end. Every output in
      // the second cycle after the reset must read as after the first of these resets, whatever
      // frame and events it cut.
      fixed_mac.valid = 1'b0;
      fixed_mac.beat.tdata = random128();
      fixed_mac.beat.tkeep = random32() & 16'hFFFF;
      fixed_mac.beat.tlast = 1'b1;
      fixed_mac.tuser = {random32(), random32()} & 48'hFFFF_FFFF_FFFF;
      fixed_request.write = 1'b1;
      fixed_request.addr = random32() & 8'hFF;
      fixed_request.data = random32();
      for (int delay = 0; delay <= LATENCY_LIMIT + 1; delay++) begin
        queue_frame(frame);
        queue_frame(local_frame(16));
        run(beat_count(frame) + 1 + delay);
        reset_cycles_left = RESET_CYCLES + delay;
        idle_fixed = 1'b1;
        run_until_quiet();
        run(2);
        check_reset_outputs($sformatf("reset %0d cycles after a frame end", delay));
        idle_fixed = 1'b0;
        set_condition(0, '0, '0);
        set_cond_enable(16'h0001);
        enable_tile(1'b1);
      end

      // Events in consecutive cycles from one-beat frames
      for (int length = 1; length <= 16; length++)
        queue_frame(local_frame(length));
      repeat (40) queue_frame(local_frame(random_range(1, 16)));
      run_until_quiet();

      // Back-to-back reset while the tile is busy, then the tracker is empty
      repeat (20) queue_frame(flow_next(flow, random_below(8)));
      run(9);
      reset_cycles_left = RESET_CYCLES;
      run(RESET_CYCLES + 3);
      reset_cycles_left = RESET_CYCLES;
      run_until_quiet();
      set_condition(0, '0, '0);
      set_cond_enable(16'h0001);
      enable_tile(1'b1);
      queue_frame(flow_tcp(flow, flow.next_sequence + 32'd77, TCP_ACK, counting(2)));
      queue_frame(flow_next(random_flow(), 1));
      run_until_quiet();
      check_counts();
    endtask

    // ----------------------------------------------------------------------------------------
    // Test: random traffic and configuration

    typedef struct {
      byte unsigned symbol[4];
    } alphabet_t;

    function frame_t random_payload(input int length, input alphabet_t alphabet);
      frame_t result = new[length];
      foreach (result[i]) result[i] = alphabet.symbol[random_below(4)];
      return result;
    endfunction

    flow_t     traffic_flows[12];
    alphabet_t alphabet;

    function frame_t random_traffic_frame();
      int f = random_below(12);
      int kind = random_below(100);
      int tags = chance(70) ? 0 : chance(80) ? random_range(1, 2) : 3;
      int ihl = chance(75) ? 5 : random_range(5, 15);
      int data_offset = chance(75) ? 5 : random_range(5, 15);
      int length = chance(60) ? random_below(24) : random_below(300);
      frame_t payload = random_payload(length, alphabet);
      frame_t frame;
      logic [15:0] tag_type = chance(50) ? ETHERTYPE_VLAN : ETHERTYPE_QINQ;
      if (kind < 50) begin
        logic [31:0] sequence_number = traffic_flows[f].next_sequence;
        logic [7:0] flags = chance(5) ? TCP_SYN : chance(5) ? TCP_FIN : TCP_ACK;
        if (chance(10))
          sequence_number += 32'(random_range(1, 3000));
        else if (chance(10))
          sequence_number -= 32'(random_range(1, 3000));
        frame = tcp_frame(traffic_flows[f].source, traffic_flows[f].destination, traffic_flows[f].source_port, traffic_flows[f].destination_port,
                          sequence_number, flags, payload, tags, ihl, data_offset, tag_type);
        traffic_flows[f].next_sequence = sequence_number + 32'(length) + 32'(flags[1]) + 32'(flags[0]);
      end else if (kind < 70) begin
        frame = udp_frame(traffic_flows[f].source, traffic_flows[f].destination, traffic_flows[f].source_port, traffic_flows[f].destination_port,
                          payload, tags, ihl, tag_type);
      end else if (kind < 78) begin
        // Bytes after a TCP fragment at offset 0 would be read as a TCP header, so such a
        // fragment always has a later offset
        logic [7:0] protocol = chance(50) ? PROTOCOL_TCP : 8'(random32());
        logic [12:0] fragment_offset = chance(50) ? 13'(random32()) : 13'd0;
        if (protocol == PROTOCOL_TCP && fragment_offset == 0)
          fragment_offset = 13'(random_range(1, 8191));
        frame = ipv4_frame(traffic_flows[f].source, traffic_flows[f].destination, protocol, payload, tags, ihl,
                           fragment_offset, chance(50), 4'd4, tag_type);
      end else if (kind < 88) begin
        frame = raw_frame(chance(50) ? ETHERTYPE_LOCAL : 16'(random32()), payload, tags, tag_type);
      end else begin
        frame = tcp_frame(traffic_flows[f].source, traffic_flows[f].destination, traffic_flows[f].source_port, traffic_flows[f].destination_port,
                          random32(), TCP_ACK, payload, tags, ihl, data_offset, tag_type);
        frame = truncate(frame, random_range(1, frame.size()));
      end
      return frame;
    endfunction

    task random_configuration();
      logic [15:0] enables = random32() & 16'hFFFF;
      set_cond_enable(16'h0);
      set_pat_enable('0);
      for (int c = 0; c < KEY_CONDITIONS; c++) begin
        flow_t flow = traffic_flows[random_below(12)];
        logic [127:0] value = flow_key(flow, chance(70) ? PROTOCOL_TCP : PROTOCOL_UDP);
        logic [127:0] mask;
        for (int w = 0; w < 4; w++)
          case (random_below(5))
            0: mask[32 * w +: 32] = 32'h0;
            1: mask[32 * w +: 32] = 32'hFFFF_FFFF;
            2: mask[32 * w +: 32] = 32'hFFFF_0000;
            3: mask[32 * w +: 32] = 32'h0000_FFFF;
            default: mask[32 * w +: 32] = random32();
          endcase
        if (chance(20))
          value = random128();
        set_condition(c, value, mask);
      end
      for (int k = 0; k < PATTERNS; k++) begin
        logic [31:0] value;
        logic [31:0] mask;
        for (int j = 0; j < 4; j++) begin
          value[8 * j +: 8] = alphabet.symbol[random_below(4)];
          mask[8 * j +: 8] = chance(80) ? 8'hFF : chance(50) ? 8'h00 : 8'(random32());
        end
        set_pattern(k, value, mask);
      end
      for (int i = 0; i < EV_BITS; i++) begin
        set_threshold(i, chance(60) ? 16'(random_below(3)) : chance(80) ? 16'(random_below(20)) : 16'(random32()));
        if (chance(10))
          set_count(i, 32'hFFFF_FFFF - 32'(random_below(6)));
        else if (chance(30))
          set_count(i, 32'(random_below(30)));
      end
      set_cond_enable(enables);
      set_pat_enable(PATTERNS'(random32()));
    endtask

    task test_random();
      foreach (traffic_flows[f]) traffic_flows[f] = random_flow();
      for (int f = 6; f < 12; f++)
        traffic_flows[f].destination = traffic_flows[random_below(6)].destination;
      foreach (alphabet.symbol[s]) alphabet.symbol[s] = random32() & 8'hFF;

      clean_configuration();
      for (int segment = 0; segment < 8; segment++) begin
        random_configuration();
        for (int n = 0; n < 150; n++)
          queue_frame(random_traffic_frame(), chance(60) ? 0 : random_below(4), chance(10) ? 2 : 0);
        for (int n = 0; n < 40; n++)
          if (chance(50))
            queue_request(1'b0, 8'(random32()), 32'h0);
          else
            queue_request(1'b1, 8'(chance(50) ? 8'h06 + random_below(10) : 8'hB4 + random_below(60)), random32());
        if (segment == 5) begin
          run(300 + random_below(200));
          while (request_queue.size() > 0 || requests_driven != responses_done)
            step();
          reset_cycles_left = RESET_CYCLES + random_below(8);
          run_until_quiet();
          clean_configuration();
        end else begin
          run_until_quiet();
        end
        check_counts();
        if (segment == 3) begin
          enable_tile(1'b0);
          repeat (20) queue_frame(random_traffic_frame(), random_below(3));
          run_until_quiet();
          enable_tile(1'b1);
          run(4);
        end
      end
    endtask

    // ----------------------------------------------------------------------------------------
    // Test: sustained minimum frames with every condition hitting

    task test_workload();
      flow_t flows[16];
      int start_edge;
      int start_events;
      clean_configuration();
      foreach (flows[f]) begin
        flows[f] = random_flow();
        flows[f].source[31:8] = 24'h0A_01_02;
        flows[f].destination[31:8] = 24'hC0_A8_05;
      end
      for (int c = 0; c < KEY_CONDITIONS; c++)
        set_condition(c, flow_key(flows[c], PROTOCOL_TCP),
                      {32'h0000_00FF, (c < 4) ? 32'h0 : 32'hFFFF_FFFF, {2{32'hFFFF_FF00}}});
      for (int k = 0; k < PATTERNS; k++)
        set_pattern(k, 32'h0000_0001 << k, 32'h0000_0101 << k);
      set_cond_enable(16'h00FF);
      set_pat_enable('1);
      queue_frame(flow_next(flows[0], 6));
      run_until_quiet();

      start_edge = edge_count;
      start_events = events_checked;
      for (int n = 0; n < 2500; n++) begin
        int f = n % 16;
        logic [31:0] sequence_number = flows[f].next_sequence;
        if (n % 7 == 3)
          sequence_number += 32'd100;
        else if (n % 11 == 5)
          sequence_number -= 32'd50;
        queue_frame(flow_tcp(flows[f], sequence_number, TCP_ACK, random_bytes(6)));
        flows[f].next_sequence = sequence_number + 32'd6;
      end
      run_until_quiet();
      $display("FIGURE tile_events_per_cycle %0.3f",
               real'(events_checked - start_events) / real'(edge_count - start_edge));
      check_counts();
      for (int i = 0; i < EV_BITS; i++)
        if (model.count[i] == 0)
          fail($sformatf("bench: condition %0d never hit", i));
    endtask

    // ----------------------------------------------------------------------------------------
    // Main

    task main();
      int seed = 1;
      void'($value$plusargs("test=%s", test_name));
      void'($value$plusargs("seed=%d", seed));
      random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) << 17) ^ 64'(seed);
      repeat (8) void'(random32());
      fork
        input_monitor();
        output_monitor();
      join_none

      reset_cycles_left = 2 * RESET_CYCLES;
      run(2 * RESET_CYCLES + 2);

      case (test_name)
        "patterns": test_patterns();
        "headers": test_headers();
        "tracker": test_tracker();
        "counters": test_counters();
        "config": test_config();
        "reset": test_reset();
        "random": test_random();
        "workload": test_workload();
        "pattern_rewrite": test_pattern_rewrite();
        default: fail($sformatf("no test %s", test_name));
      endcase
      run_until_quiet();

      $display("frames parsed %0d, ignored %0d, skipped beats %0d, TCP %0d, IPv4 %0d", frames_parsed,
               frames_ignored, beats_skipped, tcp_frames, key_valid_frames);
      $display("frames with pattern hits %0d, gaps %0d, retransmissions %0d, two-outcome frames %0d",
               pattern_hits, gap_hits, retransmission_hits, alternative_frames);
      $display("events %0d of %0d checked, responses %0d checked", events_checked, events_expected,
               responses_checked);
      $display("FIGURE cycles %0d", edge_count);
      if (event_latency != 0)
        $display("FIGURE tile_event_latency_cycles %0d", event_latency);
      if (events_checked == 0)
        fail("no event was checked");
    endtask

  endclass

endpackage

module port_tile_tb;
  import trig_pkg::*;
  import port_tile_bench_pkg::*;

  localparam int WATCHDOG_CYCLES = 400000;

  logic clk_core = 1'b0;
  real  period_ns = 0.941;

  port_tile_bench_if bus (clk_core);

  // Tile inputs
  logic         rst_n = 1'b0;
  logic         mac_tvalid = 1'b0;
  logic [127:0] mac_tdata = '0;
  logic [15:0]  mac_tkeep = '0;
  logic         mac_tlast = 1'b0;
  logic [47:0]  mac_tuser = '0;
  logic         mac_in_frame = 1'b0;
  logic         cfg_req_valid = 1'b0;
  logic         cfg_req_write = 1'b0;
  logic [7:0]   cfg_req_addr = '0;
  logic [31:0]  cfg_req_wdata = '0;

  port_tile dut (
    .clk_core       (clk_core),
    .rst_n          (rst_n),
    .mac_tvalid     (mac_tvalid),
    .mac_tdata      (mac_tdata),
    .mac_tkeep      (mac_tkeep),
    .mac_tlast      (mac_tlast),
    .mac_tuser      (mac_tuser),
    .mac_in_frame   (mac_in_frame),
    .cfg_req_valid  (cfg_req_valid),
    .cfg_req_write  (cfg_req_write),
    .cfg_req_addr   (cfg_req_addr),
    .cfg_req_wdata  (cfg_req_wdata),
    .cfg_rsp_valid  (bus.cfg_rsp_valid),
    .cfg_rsp_rdata  (bus.cfg_rsp_rdata),
    .cfg_rsp_error  (bus.cfg_rsp_error),
    .cfg_configured (bus.cfg_configured),
    .ev_valid       (bus.ev_valid),
    .ev_bitmap      (bus.ev_bitmap),
    .ev_timestamp   (bus.ev_timestamp),
    .ev_flow        (bus.ev_flow),
    .scan_en        (1'b0),
    .scan_in        (4'h0),
    .scan_out       ()
  );

  // Clock
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  // Driven through the virtual interface, the tile's gated request registers missed requests
  // in Verilator, so the pins are plain variables, copied a quarter period after the edge.
  initial begin
    #(period_ns / 4.0);
    forever begin
      rst_n = bus.rst_n;
      mac_tvalid = bus.mac_tvalid;
      mac_tdata = bus.mac_tdata;
      mac_tkeep = bus.mac_tkeep;
      mac_tlast = bus.mac_tlast;
      mac_tuser = bus.mac_tuser;
      mac_in_frame = bus.mac_in_frame;
      cfg_req_valid = bus.cfg_req_valid;
      cfg_req_write = bus.cfg_req_write;
      cfg_req_addr = bus.cfg_req_addr;
      cfg_req_wdata = bus.cfg_req_wdata;
      @(posedge clk_core);
      #(period_ns / 4.0);
    end
  end

  // Test
  initial begin
    tile_bench bench;
    bus.rst_n = 1'b0;
    bus.mac_tvalid = 1'b0;
    bus.cfg_req_valid = 1'b0;
    void'($value$plusargs("period_ns=%f", period_ns));
    bench = new(bus, period_ns);
    bench.main();
    if (bench.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", bench.errors);
    $finish;
  end

  // Watchdog
  initial begin
    #1;
    #(WATCHDOG_CYCLES * period_ns);
    $display("ERROR watchdog after %0d cycles", WATCHDOG_CYCLES);
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
