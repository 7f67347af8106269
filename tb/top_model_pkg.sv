// Reference model of the amphibole_trig top: event path, sequencer, power controller, management
package top_model_pkg;
  import trig_pkg::*;
  import tile_model_pkg::*;

  localparam int PORTS = 8;
  localparam int STEPS = 8;
  localparam int BUFFER_DEPTH = 4;

  // The model's power controller keeps its own idea of synchronizer and sequencing delays.
  // Anything that depends on the power state is judged over a window this many clk_core
  // cycles wider on each side.
  localparam int TOLERANCE = 10;

  // Register writes that steer the event path must land while it is idle; this is the
  // idle margin in clk_core cycles on each side of the write.
  localparam int QUIET = 48;

  localparam int HISTORY = 32768;

  localparam logic [3:0] STATUS_DONE = 4'd0;
  localparam logic [3:0] STATUS_ADDRESS = 4'd1;
  localparam logic [3:0] STATUS_TILE_OFF = 4'd2;
  localparam logic [3:0] STATUS_TIMEOUT = 4'd3;
  localparam logic [3:0] STATUS_NO_TARGET = 4'd4;

  localparam logic [3:0] TARGET_TOP = 4'd8;

  localparam logic [7:0] TOP_STATUS = 8'h00;
  localparam logic [7:0] TOP_HOLD = 8'h01;
  localparam logic [7:0] TOP_SEQ_CTRL = 8'h02;
  localparam logic [7:0] TOP_SEQ_TIMEOUT = 8'h03;
  localparam logic [7:0] TOP_DROPS = 8'h08;
  localparam logic [7:0] TOP_STEP = 8'h20;

  typedef enum logic [2:0] {
    POWER_OFF = 3'd0,
    POWER_WAITING = 3'd1,
    POWER_CLOCKING = 3'd2,
    POWER_RELEASING = 3'd3,
    POWER_RUNNING = 3'd4,
    POWER_STOPPING = 3'd5
  } power_state_t;

  typedef struct {
    logic [EV_BITS-1:0] bitmap;
    logic [39:0]        timestamp;
    int                 port;
    longint             entered;
  } record_t;

  typedef struct packed {
    logic        valid;
    logic [7:0]  vector;
    logic [39:0] timestamp;
  } trigger_t;

  // Power controller as seen from outside, one per clk_core cycle
  typedef struct packed {
    power_state_t state;
    logic         clamped;
    logic         ack;
    logic [7:0]   unconfigured;
  } power_view_t;

  // a is older than b: sign of the difference modulo 2^40, ties to the lower port
  function automatic logic older(input record_t a, input record_t b);
    logic [39:0] difference;
    if (a.timestamp == b.timestamp)
      return a.port < b.port;
    difference = a.timestamp - b.timestamp;
    return difference[39];
  endfunction

  function automatic logic [11:0] status_word(input power_view_t view);
    return {view.state, view.state == POWER_RUNNING, view.unconfigured};
  endfunction

  // What a response may hold. Bit 40 and the read data can have more than one legal value.
  class expectation;
    logic [63:0] value;
    logic        unconfigured_allowed[2];
    logic [31:0] rdata_allowed[$];
    string       error;

    function new();
      value = '0;
      unconfigured_allowed[0] = 1'b0;
      unconfigured_allowed[1] = 1'b0;
      error = "";
    endfunction

    function string compare(input logic [63:0] response);
      logic rdata_ok = 1'b0;
      if (error != "")
        return error;
      if (response[63:41] != value[63:41] || response[39:32] != value[39:32])
        return $sformatf("expected %h, got %h", value, response);
      if (!unconfigured_allowed[response[40]])
        return $sformatf("UNCONFIGURED is %b, expected %s", response[40],
                         unconfigured_allowed[0] ? "0" : "1");
      if (rdata_allowed.size() == 0)
        rdata_ok = (response[31:0] == value[31:0]);
      foreach (rdata_allowed[i])
        if (response[31:0] == rdata_allowed[i])
          rdata_ok = 1'b1;
      if (!rdata_ok)
        return $sformatf("RDATA %h, expected %h%s", response[31:0], value[31:0],
                         rdata_allowed.size() > 1 ? " or another value seen in the window" : "");
      return "";
    endfunction
  endclass

  class top_model;
    tile_model tiles[PORTS];

    // Top registers
    logic [3:0]         hold;
    logic               seq_enable;
    logic [31:0]        seq_timeout;
    logic [31:0]        drops[PORTS];
    logic [EV_BITS-1:0] step_cond[STEPS];
    logic [7:0]         step_port[STEPS];
    logic               step_enable[STEPS];
    logic [31:0]        step_window[STEPS];

    // Event path
    record_t            buffer[PORTS][$];
    int                 step;
    logic [39:0]        match;
    longint             last_advance;
    longint             last_busy;
    longint             last_drop;
    longint             last_frame;
    longint             events;
    longint             merged;
    longint             hits[PORTS][EV_BITS];

    // Power controller
    power_state_t       power;
    int                 power_count;
    logic               clamped;
    logic               ack;
    logic               request_sync[2];
    logic               rail_sync[2];
    logic               in_reset;
    longint             power_since;
    longint             running_edge;
    power_view_t        history[$];
    longint             history_first;
    longint             now;

    // First stimulus that the model cannot judge, reported by the testbench
    string              discipline;

    function new();
      foreach (tiles[p])
        tiles[p] = new();
      history_first = 0;
      now = 0;
      discipline = "";
      events = 0;
      merged = 0;
      foreach (hits[p, i])
        hits[p][i] = 0;
      last_frame = -1000000;
      core_reset(0);
      in_reset = 1'b0;
    endfunction

    function void flag(input string text);
      if (discipline == "")
        discipline = text;
    endfunction

    // Resets

    function void core_reset(input longint cycle);
      hold = 4'd2;
      seq_enable = 1'b0;
      seq_timeout = 32'hFFFF_FFFF;
      for (int k = 0; k < STEPS; k++) begin
        step_cond[k] = '0;
        step_port[k] = '0;
        step_enable[k] = 1'b0;
        step_window[k] = '0;
      end
      foreach (drops[p]) begin
        drops[p] = '0;
        buffer[p].delete();
      end
      step = 0;
      match = '0;
      last_advance = cycle;
      last_busy = cycle;
      last_drop = -1000000;
      power = POWER_OFF;
      power_count = 0;
      power_since = cycle;
      running_edge = cycle;
      clamped = 1'b1;
      ack = 1'b0;
      request_sync[0] = 1'b0;
      request_sync[1] = 1'b0;
      rail_sync[0] = 1'b0;
      rail_sync[1] = 1'b0;
      in_reset = 1'b1;
      foreach (tiles[p])
        tiles[p].reset();
    endfunction

    function void core_release();
      in_reset = 1'b0;
    endfunction

    // Power controller, once per clk_core edge with the pins that edge samples

    function void enter(input power_state_t state, input longint cycle);
      if (power == POWER_RUNNING && cycle - last_frame < QUIET)
        flag($sformatf("power controller leaves running %0d cycles after a frame ended", cycle - last_frame));
      if (power == POWER_RUNNING || state == POWER_RUNNING)
        running_edge = cycle;
      power = state;
      power_count = 0;
      power_since = cycle;
      if (state == POWER_CLOCKING)
        foreach (tiles[p])
          tiles[p].reset();
    endfunction

    function void power_step(input longint cycle, input logic request_pin, input logic rail_pin);
      logic request = request_sync[1];
      logic rail = rail_sync[1];
      power_view_t view;

      now = cycle;
      request_sync[1] = request_sync[0];
      request_sync[0] = request_pin;
      rail_sync[1] = rail_sync[0];
      rail_sync[0] = rail_pin;

      if (in_reset) begin
        power = POWER_OFF;
        power_count = 0;
        power_since = cycle;
        clamped = 1'b1;
        ack = 1'b0;
        request_sync[0] = 1'b0;
        request_sync[1] = 1'b0;
        rail_sync[0] = 1'b0;
        rail_sync[1] = 1'b0;
      end else begin
        power_count++;
        case (power)
          POWER_OFF: begin
            ack = request;
            if (!request)
              enter(POWER_WAITING, cycle);
          end
          POWER_WAITING: begin
            ack = 1'b0;
            if (request)
              enter(POWER_OFF, cycle);
            else if (!rail)
              power_count = 0;
            else if (power_count >= 64)
              enter(POWER_CLOCKING, cycle);
          end
          POWER_CLOCKING: begin
            if (!rail)
              enter(POWER_STOPPING, cycle);
            else if (power_count >= 16)
              enter(POWER_RELEASING, cycle);
          end
          POWER_RELEASING: begin
            if (!rail) begin
              clamped = 1'b1;
              enter(POWER_STOPPING, cycle);
            end else begin
              if (power_count == 5)
                clamped = 1'b0;
              if (power_count >= 7)
                enter(POWER_RUNNING, cycle);
            end
          end
          POWER_RUNNING: begin
            if (!rail) begin
              clamped = 1'b1;
              enter(POWER_STOPPING, cycle);
            end else if (request)
              enter(POWER_STOPPING, cycle);
          end
          POWER_STOPPING: begin
            if (!rail || power_count == 3)
              clamped = 1'b1;
            if (power_count >= 5) begin
              clamped = 1'b1;
              enter(POWER_OFF, cycle);
            end
          end
          default:
            enter(POWER_OFF, cycle);
        endcase
      end

      view.state = power;
      view.clamped = clamped;
      view.ack = ack;
      foreach (tiles[p])
        view.unconfigured[p] = clamped || !tiles[p].configured();
      if (history.size() == 0)
        history_first = cycle;
      history.push_back(view);
      if (history.size() > HISTORY) begin
        void'(history.pop_front());
        history_first++;
      end
    endfunction

    function power_view_t view_at(input longint cycle);
      longint index = cycle - history_first;
      if (history.size() == 0)
        return '0;
      if (index < 0)
        index = 0;
      if (index >= history.size())
        index = history.size() - 1;
      return history[index];
    endfunction

    // pwr_off_ack at the pins as set by edge cycle, against the model within the tolerance
    function logic ack_allowed(input longint cycle, input logic observed);
      for (longint c = cycle - TOLERANCE; c <= cycle + TOLERANCE; c++)
        if (view_at(c).ack == observed)
          return 1'b1;
      return 1'b0;
    endfunction

    // 1 when a frame ending now is parsed, 0 when it is not, 2 when the model cannot tell
    function int tile_accepts(input int port);
      if (in_reset || !tiles[port].configured())
        return 0;
      if (now - running_edge <= TOLERANCE)
        return 2;
      return (power == POWER_RUNNING) ? 1 : 0;
    endfunction

    // Event path

    function void deliver(input int port, input byte unsigned bytes[], input logic [47:0] tuser, input longint cycle);
      tile_event_t record;
      last_frame = cycle;
      if (tiles[port].frame(bytes, tuser, record))
        push_event(port, record.bitmap, record.timestamp, cycle);
      if (tiles[port].configured())
        for (int i = 0; i < EV_BITS; i++)
          hits[port][i] += longint'(tiles[port].last_hits[i]);
    endfunction

    // A record that arrives at four records waits in a fifth place until this cycle's
    // departures are known, and merge_step drops it there if the buffer is still full.
    function void push_event(input int port, input logic [EV_BITS-1:0] bitmap, input logic [39:0] timestamp,
                             input longint cycle);
      record_t record;
      events++;
      last_busy = cycle;
      record.bitmap = bitmap;
      record.timestamp = timestamp;
      record.port = port;
      record.entered = cycle;
      buffer[port].push_back(record);
    endfunction

    function int sequence_length();
      for (int k = 0; k < STEPS; k++)
        if (!step_enable[k])
          return k;
      return STEPS;
    endfunction

    function logic step_hits(input int k, input record_t record);
      return step_port[k][record.port] && ((step_cond[k] & record.bitmap) != 0);
    endfunction

    function void advance(input record_t record, input longint cycle, inout trigger_t out);
      out.vector[step] = 1'b1;
      if (step == sequence_length() - 1) begin
        if (!out.valid) begin
          out.valid = 1'b1;
          out.timestamp = record.timestamp;
        end
        step = 0;
      end else begin
        step++;
        match = record.timestamp;
        last_advance = cycle;
      end
    endfunction

    function void evaluate(input record_t record, input longint cycle, inout trigger_t out);
      logic [39:0] difference;
      if (sequence_length() == 0)
        return;
      if (step > 0) begin
        difference = record.timestamp - match;
        if (step_hits(step, record) && difference <= {8'h00, step_window[step]}) begin
          advance(record, cycle, out);
          return;
        end
        if (difference[39] || difference <= {8'h00, step_window[step]})
          return;
        step = 0;
      end
      if (step_hits(0, record))
        advance(record, cycle, out);
    endfunction

    // One clk_core cycle of merge and sequencer. Records that enter in this cycle are pushed first.
    function trigger_t merge_step(input longint cycle);
      trigger_t out = '0;
      record_t leaving[$];
      int first = -1;
      int second = -1;

      now = cycle;
      foreach (buffer[p])
        if (buffer[p].size() != 0) begin
          last_busy = cycle;
          if (first < 0 || older(buffer[p][0], buffer[first][0]))
            first = p;
        end

      if (first >= 0 && cycle - buffer[first][0].entered >= longint'(hold)) begin
        leaving.push_back(buffer[first].pop_front());
        foreach (buffer[p])
          if (p != first && buffer[p].size() != 0)
            if (second < 0 || older(buffer[p][0], buffer[second][0]))
              second = p;
        if (second >= 0 && cycle - buffer[second][0].entered >= longint'(hold))
          if (buffer[first].size() == 0 || older(buffer[second][0], buffer[first][0]))
            leaving.push_back(buffer[second].pop_front());
      end
      merged += leaving.size();

      // drops at a full buffer
      foreach (buffer[p])
        if (buffer[p].size() > BUFFER_DEPTH) begin
          void'(buffer[p].pop_back());
          if (drops[p] != 32'hFFFF_FFFF)
            drops[p]++;
          last_drop = cycle;
        end

      if (!seq_enable) begin
        step = 0;
        return out;
      end

      // Quiet timeout, judged only where an event would see it
      if (step > 0 && leaving.size() != 0) begin
        longint idle = cycle - last_advance;
        if (idle > longint'(seq_timeout) - 4 && idle < longint'(seq_timeout) + 4)
          flag($sformatf("event reaches the sequencer %0d cycles after its last advance, at the quiet timeout",
                         idle));
        if (idle >= longint'(seq_timeout))
          step = 0;
      end

      foreach (leaving[i])
        evaluate(leaving[i], cycle, out);
      return out;
    endfunction

    function logic idle_since(input longint cycle);
      return last_busy < cycle;
    endfunction

    // Management

    // Top register read value, without side effects
    function logic [31:0] top_read(input logic [7:0] address, output logic listed);
      int k;
      listed = 1'b1;
      if (address == TOP_HOLD)
        return {28'h0, hold};
      if (address == TOP_SEQ_CTRL)
        return {31'h0, seq_enable};
      if (address == TOP_SEQ_TIMEOUT)
        return seq_timeout;
      if (address >= TOP_DROPS && address < TOP_DROPS + PORTS)
        return drops[address - TOP_DROPS];
      if (address >= TOP_STEP && address < TOP_STEP + 4 * STEPS && address[1:0] != 2'd3) begin
        k = (address - TOP_STEP) / 4;
        case (address[1:0])
          2'd0: return 32'(step_cond[k]);
          2'd1: return {step_enable[k], 23'h0, step_port[k]};
          default: return step_window[k];
        endcase
      end
      listed = (address == TOP_STATUS);
      return '0;
    endfunction

    function void top_write(input logic [7:0] address, input logic [31:0] data, input longint accepted);
      logic listed;
      logic [31:0] previous = top_read(address, listed);
      int k;
      logic steers = (address == TOP_HOLD || address == TOP_SEQ_CTRL || address == TOP_SEQ_TIMEOUT
                      || address >= TOP_STEP);

      if (address >= TOP_DROPS && address < TOP_DROPS + PORTS) begin
        if (last_drop >= accepted - QUIET)
          flag("DROPS written while a drop may count");
        drops[address - TOP_DROPS] = '0;
        return;
      end
      if (address == TOP_HOLD)
        hold = data[3:0];
      else if (address == TOP_SEQ_CTRL) begin
        seq_enable = data[0];
        if (!data[0])
          step = 0;
      end else if (address == TOP_SEQ_TIMEOUT)
        seq_timeout = data;
      else if (address >= TOP_STEP && address < TOP_STEP + 4 * STEPS && address[1:0] != 2'd3) begin
        k = (address - TOP_STEP) / 4;
        case (address[1:0])
          2'd0: step_cond[k] = data[EV_BITS-1:0];
          2'd1: begin
            step_port[k] = data[7:0];
            step_enable[k] = data[31];
          end
          default: step_window[k] = data;
        endcase
      end
      if (steers && top_read(address, listed) != previous && !idle_since(accepted - QUIET))
        flag($sformatf("top register %h written while events are in flight", address));
    endfunction

    // Builds what the response to a request may hold and applies the request to the model.
    // status_seen picks the branch where the power window allows more than one outcome;
    // -1 asks for the only outcome and flags a window that allows several.
    function expectation respond(input logic [63:0] request, input longint accepted, input longint answered,
                                 input int status_seen);
      expectation result = new();
      logic        write = request[63];
      logic [3:0]  target = request[55:52];
      logic [7:0]  address = request[39:32];
      logic [31:0] wdata = request[31:0];
      logic        listed;
      logic        error;
      logic [31:0] value;
      logic        any_running = 1'b0;
      logic        all_running = 1'b1;
      power_view_t view;
      logic [3:0]  status;

      result.value[63:52] = request[63:52];
      result.value[39:32] = address;

      // No such target
      if (target > TARGET_TOP) begin
        result.value[51:48] = STATUS_NO_TARGET;
        result.unconfigured_allowed[0] = 1'b1;
        return result;
      end

      // Top registers
      if (target == TARGET_TOP) begin
        result.unconfigured_allowed[0] = 1'b1;
        value = top_read(address, listed);
        if (!listed) begin
          result.value[51:48] = STATUS_ADDRESS;
          return result;
        end
        result.value[51:48] = STATUS_DONE;
        if (write) begin
          if (address != TOP_STATUS)
            top_write(address, wdata, accepted);
        end else if (address == TOP_STATUS) begin
          for (longint c = accepted - TOLERANCE; c <= answered + TOLERANCE; c++) begin
            logic [31:0] word = {20'h0, status_word(view_at(c))};
            if (!(word inside {result.rdata_allowed}))
              result.rdata_allowed.push_back(word);
          end
          result.value[31:0] = result.rdata_allowed[0];
        end else begin
          if (address >= TOP_DROPS && address < TOP_DROPS + PORTS && last_drop >= accepted - QUIET)
            flag("DROPS read while a drop may count");
          result.value[31:0] = value;
        end
        return result;
      end

      // Tiles
      for (longint c = accepted - TOLERANCE; c <= answered + TOLERANCE; c++) begin
        view = view_at(c);
        if (view.state == POWER_RUNNING)
          any_running = 1'b1;
        else
          all_running = 1'b0;
        result.unconfigured_allowed[view.unconfigured[target]] = 1'b1;
      end

      if (status_seen < 0) begin
        if (any_running && !all_running)
          result.error = "request to a tile meets a power transition";
        status = all_running ? STATUS_DONE : STATUS_TILE_OFF;
      end else
        status = 4'(status_seen);

      if (status == STATUS_TILE_OFF || status == STATUS_TIMEOUT) begin
        result.value[51:48] = status;
        if (status == STATUS_TILE_OFF && all_running)
          result.error = "status 2 from a tile that is running";
        if (status == STATUS_TIMEOUT && (all_running || !any_running))
          result.error = "status 3 outside a power transition";
        return result;
      end

      if (!any_running)
        result.value[51:48] = STATUS_TILE_OFF;
      else if (write) begin
        tiles[target].write(address, wdata, error);
        result.value[51:48] = error ? STATUS_ADDRESS : STATUS_DONE;
        if (!error && address == ADDR_CTRL) begin
          result.unconfigured_allowed[!tiles[target].configured()] = 1'b1;
          for (longint c = answered; c < history_first + history.size(); c++)
            if (c >= history_first)
              history[c - history_first].unconfigured[target] = history[c - history_first].clamped
                                                              || !tiles[target].configured();
        end
      end else begin
        if (address >= ADDR_COUNT_BASE && address < ADDR_COUNT_BASE + EV_BITS && last_frame >= accepted - QUIET)
          flag("COUNT read while frames count");
        value = tiles[target].read(address, error);
        result.value[51:48] = error ? STATUS_ADDRESS : STATUS_DONE;
        result.value[31:0] = error ? 32'h0 : value;
      end
      return result;
    endfunction

  endclass

endpackage
