// Netlist bench of power-down, power-up and reconfiguration
`timescale 1ns/1ps

module power_tb;

  localparam real CORE_HIGH = 0.470;
  localparam real CORE_LOW = 0.471;
  localparam real MGMT_HALF = 1.6;

  localparam logic [39:0] TIME_BASE = 40'h12_3456_7000;
  localparam int TRIGGER_LATENCY = 16;
  localparam logic [31:0] WINDOW = 32'd100;

  // tiles and conditions used by the trigger
  localparam int KEY_TILE = 2;
  localparam int PATTERN_TILE = 5;
  localparam logic [31:0] KEY_ADDRESS = 32'h0A00_0002;
  localparam logic [31:0] OTHER_ADDRESS = 32'h0A00_0009;
  localparam logic [31:0] PATTERN = 32'h4749_5254;
  localparam int PATTERN_OFFSET = 46;

  // observed power steps
  localparam int CLOCK = 0;
  localparam int CLAMP = 1;
  localparam int RESET = 2;
  localparam int ACK = 3;

  // frame kinds
  localparam int KEY_FRAME = 0;
  localparam int OTHER_FRAME = 1;
  localparam int PATTERN_FRAME = 2;

  logic clk_core = 1'b0;
  logic clk_mgmt = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_mgmt_n = 1'b0;

  initial forever begin
    #(CORE_LOW) clk_core = 1'b1;
    #(CORE_HIGH) clk_core = 1'b0;
  end

  initial forever begin
    #(MGMT_HALF) clk_mgmt = 1'b1;
    #(MGMT_HALF) clk_mgmt = 1'b0;
  end

  // design under test
  logic         mac_tvalid [0:7];
  logic [127:0] mac_tdata [0:7];
  logic [15:0]  mac_tkeep [0:7];
  logic         mac_tlast [0:7];
  logic [47:0]  mac_tuser [0:7];

  logic         mgmt_req_tvalid = 1'b0;
  wire          mgmt_req_tready;
  logic [63:0]  mgmt_req_tdata = '0;
  wire          mgmt_rsp_tvalid;
  logic         mgmt_rsp_tready = 1'b1;
  wire  [63:0]  mgmt_rsp_tdata;
  wire          mgmt_rsp_tlast;
  wire          trig_valid;
  wire  [7:0]   trig_vector;
  wire  [39:0]  trig_timestamp;
  logic         pwr_off_req = 1'b0;
  logic         pwr_rail_good = 1'b1;
  wire          pwr_off_ack;
  wire  [35:0]  scan_out;

  amphibole_trig dut (
    .clk_core       (clk_core),
    .clk_mgmt       (clk_mgmt),
    .rst_core_n     (rst_core_n),
    .rst_mgmt_n     (rst_mgmt_n),
    .mac0_tvalid    (mac_tvalid[0]),
    .mac0_tdata     (mac_tdata[0]),
    .mac0_tkeep     (mac_tkeep[0]),
    .mac0_tlast     (mac_tlast[0]),
    .mac0_tuser     (mac_tuser[0]),
    .mac1_tvalid    (mac_tvalid[1]),
    .mac1_tdata     (mac_tdata[1]),
    .mac1_tkeep     (mac_tkeep[1]),
    .mac1_tlast     (mac_tlast[1]),
    .mac1_tuser     (mac_tuser[1]),
    .mac2_tvalid    (mac_tvalid[2]),
    .mac2_tdata     (mac_tdata[2]),
    .mac2_tkeep     (mac_tkeep[2]),
    .mac2_tlast     (mac_tlast[2]),
    .mac2_tuser     (mac_tuser[2]),
    .mac3_tvalid    (mac_tvalid[3]),
    .mac3_tdata     (mac_tdata[3]),
    .mac3_tkeep     (mac_tkeep[3]),
    .mac3_tlast     (mac_tlast[3]),
    .mac3_tuser     (mac_tuser[3]),
    .mac4_tvalid    (mac_tvalid[4]),
    .mac4_tdata     (mac_tdata[4]),
    .mac4_tkeep     (mac_tkeep[4]),
    .mac4_tlast     (mac_tlast[4]),
    .mac4_tuser     (mac_tuser[4]),
    .mac5_tvalid    (mac_tvalid[5]),
    .mac5_tdata     (mac_tdata[5]),
    .mac5_tkeep     (mac_tkeep[5]),
    .mac5_tlast     (mac_tlast[5]),
    .mac5_tuser     (mac_tuser[5]),
    .mac6_tvalid    (mac_tvalid[6]),
    .mac6_tdata     (mac_tdata[6]),
    .mac6_tkeep     (mac_tkeep[6]),
    .mac6_tlast     (mac_tlast[6]),
    .mac6_tuser     (mac_tuser[6]),
    .mac7_tvalid    (mac_tvalid[7]),
    .mac7_tdata     (mac_tdata[7]),
    .mac7_tkeep     (mac_tkeep[7]),
    .mac7_tlast     (mac_tlast[7]),
    .mac7_tuser     (mac_tuser[7]),
    .mgmt_req_tvalid(mgmt_req_tvalid),
    .mgmt_req_tready(mgmt_req_tready),
    .mgmt_req_tdata (mgmt_req_tdata),
    .mgmt_req_tlast (1'b1),
    .mgmt_rsp_tvalid(mgmt_rsp_tvalid),
    .mgmt_rsp_tready(mgmt_rsp_tready),
    .mgmt_rsp_tdata (mgmt_rsp_tdata),
    .mgmt_rsp_tlast (mgmt_rsp_tlast),
    .trig_valid     (trig_valid),
    .trig_vector    (trig_vector),
    .trig_timestamp (trig_timestamp),
    .pwr_off_req    (pwr_off_req),
    .pwr_rail_good  (pwr_rail_good),
    .pwr_off_ack    (pwr_off_ack),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (36'd0),
    .scan_out       (scan_out)
  );

  // netlist probes
  `include "probes.vh"

  // failure
  int cycle = 0;

  task automatic fail(input string text);
    $display("power-netlist FAIL: %s (clk_core cycle %0d, %0t)", text, cycle, $realtime);
    $fatal(1);
  endtask

  initial begin
    #(60us);
    fail("watchdog: the bench did not finish in 60 us of simulated time");
  end

  always @(posedge clk_core)
    cycle = cycle + 1;

  // tile clock pulses
  int pulses [0:7];

  for (genvar t = 0; t < 8; t++) begin : gen_pulses
    initial pulses[t] = 0;
    always @(posedge tile_clock[t])
      pulses[t] = pulses[t] + 1;
  end

  // power step log
  int   log_kind [0:255];
  logic log_value [0:255];
  int   log_cycle [0:255];
  int   log_count = 0;

  // trigger log
  int          trigger_cycle [0:63];
  logic [7:0]  trigger_vector [0:63];
  logic        trigger_valid [0:63];
  logic [39:0] trigger_time [0:63];
  int          trigger_count = 0;

  function automatic string step_name(input int kind, input logic value);
    case (kind)
      CLOCK: return value ? "tile clocks started" : "tile clocks stopped";
      CLAMP: return value ? "clamps on" : "clamps off";
      RESET: return value ? "tile resets asserted" : "tile resets released";
      default: return value ? "pwr_off_ack rise" : "pwr_off_ack fall";
    endcase
  endfunction

  // Controls are sampled at the falling edge of clk_core, so each sample shows the
  // state after the rising edge numbered by cycle.
  logic monitor_on = 1'b0;
  logic [3:0] history [0:65535];
  logic clock_on;
  logic clamp_on;
  logic reset_on;
  logic ack_on;
  int   last_pulses [0:7];
  int   reset_pulses = 0;

  task automatic log_step(input int kind, input logic value);
    if (log_count == 256)
      fail("power step log overflow");
    log_kind[log_count] = kind;
    log_value[log_count] = value;
    log_cycle[log_count] = cycle;
    log_count = log_count + 1;
  endtask

  task automatic sample_controls(output logic clock_now, output logic clamp_now, output logic reset_now);
    for (int t = 0; t < 8; t++) begin
      if ($isunknown(gate_enable[t]) || $isunknown(clamp_pins[t]) || $isunknown(tile_reset_n[t]))
        fail($sformatf("unknown clock gate enable, clamp enable or reset of tile %0d", t));
      if (gate_enable[t] !== gate_enable[0])
        fail($sformatf("clock gate enable of tile %0d differs from tile 0", t));
      if (clamp_pins[t] !== {CLAMP_GATES{clamp_pins[0][0]}})
        fail($sformatf("clamp gates of tile %0d disagree: %b", t, clamp_pins[t]));
      if (tile_reset_n[t] !== tile_reset_n[0])
        fail($sformatf("reset of tile %0d differs from tile 0", t));
    end
    clock_now = gate_enable[0];
    clamp_now = !clamp_pins[0][0];
    reset_now = !tile_reset_n[0];
  endtask

  always @(negedge clk_core) begin : monitor
    if (monitor_on) begin : sample
      logic clock_now;
      logic clamp_now;
      logic reset_now;

      sample_controls(clock_now, clamp_now, reset_now);
      if ($isunknown(pwr_off_ack))
        fail("pwr_off_ack unknown");

      // A tile clock gate passes the edge after a cycle with its enable high.
      for (int t = 0; t < 8; t++) begin
        if (pulses[t] - last_pulses[t] != (clock_on ? 1 : 0))
          fail($sformatf("tile %0d clock gave %0d edges in a cycle with gate enable %b",
                         t, pulses[t] - last_pulses[t], clock_on));
        last_pulses[t] = pulses[t];
      end
      if (clock_on && reset_on && clamp_on)
        reset_pulses = reset_pulses + 1;

      if (clock_now !== clock_on)
        log_step(CLOCK, clock_now);
      if (clamp_now !== clamp_on)
        log_step(CLAMP, clamp_now);
      if (reset_now !== reset_on)
        log_step(RESET, reset_now);
      if (pwr_off_ack !== ack_on)
        log_step(ACK, pwr_off_ack);
      clock_on = clock_now;
      clamp_on = clamp_now;
      reset_on = reset_now;
      ack_on = pwr_off_ack;
      history[cycle] = {ack_on, reset_on, clamp_on, clock_on};

      // A clamped tile shows 0 on every clamp output, whatever its own state
      if (clamp_on)
        for (int t = 0; t < 8; t++)
          if (clamp_out[t] !== {CLAMP_GATES{1'b0}})
            fail($sformatf("clamp outputs of tile %0d not 0 while clamped: %b", t, clamp_out[t]));

      // no forwarded request and nothing unknown at a clamped tile's boundary
      if (clamp_on || reset_on) begin
        if (tile_request !== 8'd0)
          fail($sformatf("configuration request %b reached a tile while the tiles are off", tile_request));
        if (scan_out[31:0] !== 32'd0)
          fail($sformatf("tile chains on scan_out %h not 0 while the tiles are clamped", scan_out[31:0]));
      end

      // trigger outputs
      if ($isunknown({trig_valid, trig_vector, trig_timestamp}))
        fail($sformatf("unknown trigger output: valid %b vector %b timestamp %h",
                       trig_valid, trig_vector, trig_timestamp));
      if (!trig_valid && trig_timestamp !== 40'd0)
        fail($sformatf("trig_timestamp %h while trig_valid is low", trig_timestamp));
      if (trig_valid || trig_vector !== 8'd0) begin
        if (trigger_count == 64)
          fail("trigger log overflow");
        trigger_cycle[trigger_count] = cycle;
        trigger_vector[trigger_count] = trig_vector;
        trigger_valid[trigger_count] = trig_valid;
        trigger_time[trigger_count] = trig_timestamp;
        trigger_count = trigger_count + 1;
      end
    end
  end

  // The request task drives its inputs at this edge too, so the outputs are read 100 ps
  // later, once the zero-delay netlist has settled. Read at the edge itself, they showed
  // an unknown that was gone within the same time step.
  always @(negedge clk_mgmt) begin : management_outputs
    logic [66:0] outputs;
    #0.1;
    if (monitor_on) begin
      outputs = {mgmt_req_tready, mgmt_rsp_tvalid, mgmt_rsp_tlast, mgmt_rsp_tdata};
      if ($isunknown(outputs))
        fail($sformatf("unknown management output: tready %b tvalid %b tlast %b tdata %b", outputs[66],
                       outputs[65], outputs[64], outputs[63:0]));
    end
  end

  task automatic start_monitor();
    sample_controls(clock_on, clamp_on, reset_on);
    ack_on = pwr_off_ack;
    for (int t = 0; t < 8; t++)
      last_pulses[t] = pulses[t];
    monitor_on = 1'b1;
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(negedge clk_core);
  endtask

  // expected power steps
  int   expect_kind [0:15];
  logic expect_value [0:15];
  int   expect_min [0:15];
  int   expect_max [0:15];
  int   expect_count = 0;

  task automatic expect_step(input int kind, input logic value, input int min_cycles, input int max_cycles);
    expect_kind[expect_count] = kind;
    expect_value[expect_count] = value;
    expect_min[expect_count] = min_cycles;
    expect_max[expect_count] = max_cycles;
    expect_count = expect_count + 1;
  endtask

  // Waits for the last expected step, then compares the log from first_entry on with the
  // expected steps. Each step's distance is counted from the step before it, and the
  // first one's from origin.
  task automatic check_steps(input string name, input int first_entry, input int origin, input int limit);
    int previous;
    int deadline;
    int entry;

    deadline = cycle + limit;
    while (cycle < deadline && !(log_count - first_entry >= expect_count &&
           log_kind[first_entry + expect_count - 1] == expect_kind[expect_count - 1] &&
           log_value[first_entry + expect_count - 1] == expect_value[expect_count - 1]))
      core_cycles(1);
    core_cycles(8);

    previous = origin;
    for (int k = 0; k < expect_count; k++) begin
      entry = first_entry + k;
      if (entry >= log_count)
        fail($sformatf("%s step %0d: expected %s %0d to %0d cycles after the previous step, saw nothing in %0d cycles",
                       name, k + 1, step_name(expect_kind[k], expect_value[k]), expect_min[k], expect_max[k], limit));
      if (log_kind[entry] != expect_kind[k] || log_value[entry] !== expect_value[k] ||
          log_cycle[entry] - previous < expect_min[k] || log_cycle[entry] - previous > expect_max[k])
        fail($sformatf("%s step %0d: expected %s %0d to %0d cycles after the previous step, saw %s after %0d",
                       name, k + 1, step_name(expect_kind[k], expect_value[k]), expect_min[k], expect_max[k],
                       step_name(log_kind[entry], log_value[entry]), log_cycle[entry] - previous));
      previous = log_cycle[entry];
    end
    if (log_count > first_entry + expect_count)
      fail($sformatf("%s: unexpected step after the sequence: %s at cycle %0d", name,
                     step_name(log_kind[first_entry + expect_count], log_value[first_entry + expect_count]),
                     log_cycle[first_entry + expect_count]));
    $display("- %s: %0d steps in order, from cycle %0d to %0d", name, expect_count,
             log_cycle[first_entry], log_cycle[first_entry + expect_count - 1]);
    expect_count = 0;
  endtask

  // Power-up from the off state: 64 cycles of rail good, 16 tile clock cycles in reset,
  // then reset, clamps and clocks released 2 cycles apart.
  task automatic expect_power_up(input int first_min, input int first_max);
    expect_step(CLOCK, 1'b1, first_min, first_max);
    expect_step(CLOCK, 1'b0, 16, 16);
    expect_step(RESET, 1'b0, 2, 2);
    expect_step(CLAMP, 1'b0, 2, 2);
    expect_step(CLOCK, 1'b1, 2, 2);
  endtask

  // After a fall of rail good at the pins before edge fall: the clamps on 2 to 4 cycles
  // later if they were off, and on from then; clocks that were running stop and the tile
  // resets follow 4 cycles later; nothing restarts; pwr_off_ack only with the request high
  // and only once the resets are asserted.
  task automatic check_fault(input string name, input int fall, input logic request_high);
    logic [3:0] state;
    int clamp_cycle;
    int clock_cycle;
    int reset_cycle;
    int ack_cycle;
    string steps;

    core_cycles(60);
    clamp_cycle = -1;
    clock_cycle = -1;
    reset_cycle = -1;
    ack_cycle = -1;
    for (int c = fall - 1; c <= cycle - 1; c++) begin
      state = history[c];
      if (c >= fall && state[CLAMP] && !history[c - 1][CLAMP])
        clamp_cycle = c;
      if (c >= fall && !state[CLOCK] && history[c - 1][CLOCK])
        clock_cycle = c;
      if (c >= fall && state[RESET] && !history[c - 1][RESET])
        reset_cycle = c;
      if (c >= fall && state[ACK] && !history[c - 1][ACK])
        ack_cycle = c;
      if (c >= fall + 4 && !state[CLAMP])
        fail($sformatf("%s: clamps off %0d cycles after rail good fell", name, c - fall));
      if (c >= fall + 4 && state[CLOCK] && !history[c - 1][CLOCK])
        fail($sformatf("%s: tile clocks started %0d cycles after rail good fell", name, c - fall));
      if (c >= fall + 4 && !state[RESET] && history[c - 1][RESET])
        fail($sformatf("%s: tile resets released %0d cycles after rail good fell", name, c - fall));
      if (state[ACK] && !request_high)
        fail($sformatf("%s: pwr_off_ack high %0d cycles after rail good fell, with the request low", name,
                       c - fall));
    end
    if (clamp_cycle >= 0 && clamp_cycle - fall < 2)
      fail($sformatf("%s: clamps on %0d cycles after rail good fell, before its synchronizer", name,
                     clamp_cycle - fall));
    if (history[cycle - 1][CLOCK] || !history[cycle - 1][RESET] || !history[cycle - 1][CLAMP])
      fail($sformatf("%s: not in the off state at the end: clocks %b clamps %b resets %b", name,
                     history[cycle - 1][CLOCK], history[cycle - 1][CLAMP], history[cycle - 1][RESET]));
    if (clock_cycle >= 0 && reset_cycle - clock_cycle != 4)
      fail($sformatf("%s: tile resets asserted %0d cycles after the clocks stopped, expected 4", name,
                     reset_cycle - clock_cycle));
    if (clock_cycle < 0 && history[fall - 1][CLOCK])
      fail($sformatf("%s: tile clocks running at the fall and never stopped", name));
    if (request_high && (ack_cycle < reset_cycle || ack_cycle - (reset_cycle < 0 ? fall : reset_cycle) > 1))
      fail($sformatf("%s: pwr_off_ack rose at cycle %0d, tile resets at %0d", name, ack_cycle, reset_cycle));
    steps = "";
    for (int c = fall - 2; c <= cycle - 1; c++)
      for (int kind = CLOCK; kind <= ACK; kind++)
        if (history[c][kind] !== history[c - 1][kind])
          steps = {steps, $sformatf(", %s %0d", step_name(kind, history[c][kind]), c - fall)};
    $display("- %s: steps from the fall%s", name, steps);
  endtask

  task automatic check_tiles_reset(input string name);
    if (reset_pulses != 16)
      fail($sformatf("%s: %0d tile clock edges with reset and clamps asserted, 16 expected", name, reset_pulses));
    if (tile_configured !== 8'd0 || tile_event !== 8'd0 || tile_response !== 8'd0)
      fail($sformatf("%s: tile outputs after reset: cfg_configured %b ev_valid %b cfg_rsp_valid %b",
                     name, tile_configured, tile_event, tile_response));
    $display("- %s: %0d of %0d flops of tile 0 unknown after reset", name, unknown_registers(0), TILE_FLOPS);
  endtask

  // management requests
  logic [6:0] tag = 7'd0;
  logic [3:0] last_status;

  task automatic request(input logic write, input logic [3:0] target, input logic [7:0] address,
                         input logic [31:0] data, input logic [3:0] status, input logic unconfigured,
                         input logic [31:0] rdata);
    logic [63:0] beat;
    logic [63:0] response;
    int waited;

    tag = tag + 7'd1;
    beat = {write, tag, target, 12'd0, address, data};
    @(negedge clk_mgmt);
    mgmt_req_tvalid = 1'b1;
    mgmt_req_tdata = beat;
    waited = 0;
    do begin
      @(posedge clk_mgmt);
      waited = waited + 1;
      if (waited > 200)
        fail($sformatf("request %h not accepted in 200 clk_mgmt cycles", beat));
    end while (!mgmt_req_tready);
    @(negedge clk_mgmt);
    mgmt_req_tvalid = 1'b0;
    mgmt_req_tdata = '0;

    waited = 0;
    do begin
      @(posedge clk_mgmt);
      waited = waited + 1;
      if (waited > 200)
        fail($sformatf("no response to request %h in 200 clk_mgmt cycles", beat));
    end while (!mgmt_rsp_tvalid);
    response = mgmt_rsp_tdata;

    if (response[63:52] !== beat[63:52] || response[39:32] !== address || response[47:41] !== 7'd0 ||
        mgmt_rsp_tlast !== 1'b1)
      fail($sformatf("response %h does not echo request %h", response, beat));
    // An unknown expected status accepts the read done (0) or timed out (3)
    if ($isunknown(status) && (response[51:48] === 4'd0 || response[51:48] === 4'd3))
      status = response[51:48];
    if (response[51:48] !== status)
      fail($sformatf("request %h: status %0d, expected %0d", beat, response[51:48], status));
    if (unconfigured !== 1'bx && response[40] !== unconfigured)
      fail($sformatf("request %h: UNCONFIGURED %b, expected %b", beat, response[40], unconfigured));
    if (response[31:0] !== (write || status != 4'd0 ? 32'd0 : rdata))
      fail($sformatf("request %h: read data %h, expected %h", beat, response[31:0],
                     write || status != 4'd0 ? 32'd0 : rdata));
    last_status = status;
  endtask

  task automatic write_top(input logic [7:0] address, input logic [31:0] data);
    request(1'b1, 4'd8, address, data, 4'd0, 1'b0, 32'd0);
  endtask

  task automatic read_top(input logic [7:0] address, input logic [31:0] expected);
    request(1'b0, 4'd8, address, 32'd0, 4'd0, 1'b0, expected);
  endtask

  task automatic write_tile(input int tile, input logic [7:0] address, input logic [31:0] data);
    request(1'b1, 4'(tile), address, data, 4'd0, 1'bx, 32'd0);
  endtask

  // tile configuration: key condition 0 of the key tile on the IPv4 destination, and
  // pattern 0 of the pattern tile
  task automatic configure_tiles();
    write_tile(KEY_TILE, 8'h11, KEY_ADDRESS);
    write_tile(KEY_TILE, 8'h15, 32'hFFFF_FFFF);
    write_tile(KEY_TILE, 8'h04, 32'h0000_0101);
    write_tile(KEY_TILE, 8'h00, 32'd1);
    write_tile(PATTERN_TILE, 8'h50, PATTERN);
    write_tile(PATTERN_TILE, 8'h51, 32'hFFFF_FFFF);
    write_tile(PATTERN_TILE, 8'h05, 32'd1);
    write_tile(PATTERN_TILE, 8'h00, 32'd1);
    request(1'b0, 4'(KEY_TILE), 8'h11, 32'd0, 4'd0, 1'b0, KEY_ADDRESS);
    request(1'b0, 4'(PATTERN_TILE), 8'h05, 32'd0, 4'd0, 1'b0, 32'd1);
  endtask

  // two steps: a key hit on the key tile, then a pattern hit on the pattern tile within
  // WINDOW counts
  task automatic configure_sequencer();
    write_top(8'h20, 32'h0000_0001);
    write_top(8'h21, 32'h8000_0000 | (32'd1 << KEY_TILE));
    write_top(8'h24, 32'h0000_0100);
    write_top(8'h25, 32'h8000_0000 | (32'd1 << PATTERN_TILE));
    write_top(8'h26, WINDOW);
    write_top(8'h02, 32'd1);
  endtask

  // STATUS: UNCONFIGURED in bits 7:0, RUNNING in bit 8, controller state in bits 11:9
  function automatic logic [31:0] status_word(input logic [7:0] unconfigured, input logic [2:0] state);
    return {20'd0, state, state == 3'd4, unconfigured};
  endfunction

  localparam logic [7:0] CONFIGURED_TILES = 8'hFF & ~(8'd1 << KEY_TILE) & ~(8'd1 << PATTERN_TILE);

  // frames: Ethernet II, IPv4 and UDP, 60 bytes in four beats
  logic [7:0] frame [0:59];

  task automatic build_frame(input int kind);
    logic [31:0] destination;

    destination = kind == KEY_FRAME ? KEY_ADDRESS : kind == OTHER_FRAME ? OTHER_ADDRESS : 32'h0A00_0007;
    for (int i = 0; i < 60; i++)
      frame[i] = 8'(i);
    for (int i = 0; i < 6; i++) begin
      frame[i] = i == 0 ? 8'h02 : i == 5 ? 8'h02 : 8'h00;
      frame[6 + i] = i == 0 ? 8'h02 : i == 5 ? 8'h01 : 8'h00;
    end
    {frame[12], frame[13]} = 16'h0800;
    {frame[14], frame[15]} = 16'h4500;
    {frame[16], frame[17]} = 16'd46;
    {frame[18], frame[19], frame[20], frame[21]} = 32'd0;
    {frame[22], frame[23]} = {8'd64, 8'd17};
    {frame[24], frame[25]} = 16'd0;
    {frame[26], frame[27], frame[28], frame[29]} = 32'h0A00_0001;
    {frame[30], frame[31], frame[32], frame[33]} = destination;
    {frame[34], frame[35], frame[36], frame[37]} = {16'd1000, 16'd2000};
    {frame[38], frame[39], frame[40], frame[41]} = {16'd26, 16'd0};
    if (kind == PATTERN_FRAME)
      for (int i = 0; i < 4; i++)
        frame[PATTERN_OFFSET + i] = PATTERN[8 * i +: 8];
  endtask

  function automatic logic [39:0] stamp(input int at_cycle);
    return TIME_BASE + 40'(at_cycle);
  endfunction

  // Beats are driven after a falling edge and sampled at the next rising edge, which
  // becomes the beat's cycle. Returns the last beat's cycle and timestamp.
  task automatic send_frame(input int port, input int kind, output int last_cycle, output logic [39:0] last_stamp);
    build_frame(kind);
    for (int beat = 0; beat < 4; beat++) begin
      @(negedge clk_core);
      mac_tvalid[port] = 1'b1;
      for (int b = 0; b < 16; b++)
        mac_tdata[port][8 * b +: 8] = 16 * beat + b < 60 ? frame[16 * beat + b] : 8'd0;
      mac_tkeep[port] = beat == 3 ? 16'h0FFF : 16'hFFFF;
      mac_tlast[port] = beat == 3;
      mac_tuser[port] = {8'd0, stamp(cycle + 1)};
      last_cycle = cycle + 1;
      last_stamp = stamp(cycle + 1);
    end
    @(negedge clk_core);
    mac_tvalid[port] = 1'b0;
    mac_tdata[port] = '0;
    mac_tkeep[port] = '0;
    mac_tlast[port] = 1'b0;
    mac_tuser[port] = '0;
  endtask

  // Sends frames that must not trigger, then the key frame and the pattern frame, and
  // checks the step-0 output and the trigger against the spec's latency bound.
  task automatic check_trigger(input string name, input logic expect_trigger);
    int first_entry;
    int key_cycle;
    int pattern_cycle;
    int unused_cycle;
    logic [39:0] key_stamp;
    logic [39:0] pattern_stamp;
    logic [39:0] unused_stamp;

    first_entry = trigger_count;
    send_frame(PATTERN_TILE, PATTERN_FRAME, unused_cycle, unused_stamp);
    core_cycles(8);
    send_frame(KEY_TILE, OTHER_FRAME, unused_cycle, unused_stamp);
    core_cycles(30);
    if (trigger_count != first_entry)
      fail($sformatf("%s: trigger output for frames that match no first step: vector %b valid %b",
                     name, trigger_vector[first_entry], trigger_valid[first_entry]));

    send_frame(KEY_TILE, KEY_FRAME, key_cycle, key_stamp);
    core_cycles(12);
    send_frame(PATTERN_TILE, PATTERN_FRAME, pattern_cycle, pattern_stamp);
    core_cycles(40);

    if (!expect_trigger) begin
      if (trigger_count != first_entry)
        fail($sformatf("%s: trigger output from unconfigured tiles: vector %b valid %b at cycle %0d", name,
                       trigger_vector[first_entry], trigger_valid[first_entry], trigger_cycle[first_entry]));
      $display("- %s: no trigger output, as expected", name);
      return;
    end

    if (trigger_count - first_entry != 2)
      fail($sformatf("%s: %0d trigger output cycles, expected 2 (step 0, then the trigger)",
                     name, trigger_count - first_entry));
    if (trigger_vector[first_entry] !== 8'h01 || trigger_valid[first_entry] !== 1'b0)
      fail($sformatf("%s: first output vector %b valid %b, expected step 0 alone", name,
                     trigger_vector[first_entry], trigger_valid[first_entry]));
    if (trigger_cycle[first_entry] - key_cycle > TRIGGER_LATENCY || trigger_cycle[first_entry] <= key_cycle)
      fail($sformatf("%s: step 0 output %0d cycles after the key frame's last beat", name,
                     trigger_cycle[first_entry] - key_cycle));
    if (trigger_vector[first_entry + 1] !== 8'h02 || trigger_valid[first_entry + 1] !== 1'b1 ||
        trigger_time[first_entry + 1] !== pattern_stamp)
      fail($sformatf("%s: trigger vector %b valid %b timestamp %h, expected 00000010, 1, %h", name,
                     trigger_vector[first_entry + 1], trigger_valid[first_entry + 1],
                     trigger_time[first_entry + 1], pattern_stamp));
    if (trigger_cycle[first_entry + 1] - pattern_cycle > TRIGGER_LATENCY)
      fail($sformatf("%s: trig_valid %0d cycles after the pattern frame's last beat, limit %0d", name,
                     trigger_cycle[first_entry + 1] - pattern_cycle, TRIGGER_LATENCY));
    $display("- %s: step 0 after %0d cycles, trigger at %h after %0d cycles", name,
             trigger_cycle[first_entry] - key_cycle, trigger_time[first_entry + 1],
             trigger_cycle[first_entry + 1] - pattern_cycle);
  endtask

  // VDD_PORT off: every tile register and clock gate becomes unknown
  task automatic rail_off();
    for (int t = 0; t < 8; t++)
      lose_tile_state(t);
    core_cycles(2);
    if (tile_configured !== 8'bx)
      fail($sformatf("state loss did not reach the tile outputs: cfg_configured %b", tile_configured));
  endtask

  // scenario
  initial begin
    int first_entry;
    int origin;

    for (int p = 0; p < 8; p++) begin
      mac_tvalid[p] = 1'b0;
      mac_tdata[p] = '0;
      mac_tkeep[p] = '0;
      mac_tlast[p] = 1'b0;
      mac_tuser[p] = '0;
    end

    // both resets for 100 clk_core cycles
    core_cycles(100);
    rst_core_n = 1'b1;
    rst_mgmt_n = 1'b1;
    origin = cycle;
    core_cycles(4);
    start_monitor();
    if (!clamp_on || !reset_on || clock_on || ack_on)
      fail($sformatf("after reset: clocks %b clamps %b resets %b ack %b, expected the off state",
                     clock_on, clamp_on, reset_on, ack_on));

    // power-up from reset
    reset_pulses = 0;
    expect_power_up(64, 72);
    check_steps("power-up after reset", 0, origin, 200);
    check_tiles_reset("power-up after reset");
    read_top(8'h00, status_word(8'hFF, 3'd4));

    // configuration and first trigger
    configure_tiles();
    configure_sequencer();
    read_top(8'h00, status_word(CONFIGURED_TILES, 3'd4));
    check_trigger("trigger after configuration", 1'b1);

    // power-down, with a tile read in flight as the request rises
    first_entry = log_count;
    fork
      request(1'b0, 4'(KEY_TILE), 8'h00, 32'd0, 4'd0, 1'b0, 32'd1);
      begin
        do
          @(negedge clk_core);
        while (tile_request[KEY_TILE] !== 1'b1);
        pwr_off_req = 1'b1;
        origin = cycle;
      end
    join
    expect_step(CLOCK, 1'b0, 2, 8);
    expect_step(CLAMP, 1'b1, 2, 2);
    expect_step(RESET, 1'b1, 2, 2);
    expect_step(ACK, 1'b1, 0, 1);
    check_steps("power-down", first_entry, origin, 100);

    // off: rail switched off, requests refused, top registers answer
    first_entry = log_count;
    @(negedge clk_core);
    pwr_rail_good = 1'b0;
    rail_off();
    request(1'b0, 4'(KEY_TILE), 8'h00, 32'd0, 4'd2, 1'b1, 32'd0);
    request(1'b1, 4'(PATTERN_TILE), 8'h00, 32'd1, 4'd2, 1'b1, 32'd0);
    read_top(8'h00, status_word(8'hFF, 3'd0));
    read_top(8'h25, 32'h8000_0000 | (32'd1 << PATTERN_TILE));
    check_trigger("frames while off", 1'b0);
    if (log_count != first_entry)
      fail($sformatf("%s while off with the request held", step_name(log_kind[first_entry], log_value[first_entry])));

    // power-up: rail good, then the request falls
    @(negedge clk_core);
    pwr_rail_good = 1'b1;
    core_cycles(20);
    @(negedge clk_core);
    pwr_off_req = 1'b0;
    origin = cycle;
    reset_pulses = 0;
    expect_step(ACK, 1'b0, 2, 4);
    expect_power_up(64, 66);
    check_steps("power-up", first_entry, origin, 200);
    check_tiles_reset("power-up");

    // tiles come back unconfigured, top registers kept
    read_top(8'h00, status_word(8'hFF, 3'd4));
    request(1'b0, 4'(KEY_TILE), 8'h00, 32'd0, 4'd0, 1'b1, 32'd0);
    request(1'b0, 4'(KEY_TILE), 8'h11, 32'd0, 4'd0, 1'b1, 32'd0);
    read_top(8'h21, 32'h8000_0000 | (32'd1 << KEY_TILE));
    check_trigger("frames before reconfiguration", 1'b0);
    configure_tiles();
    read_top(8'h00, status_word(CONFIGURED_TILES, 3'd4));
    check_trigger("trigger after reconfiguration", 1'b1);

    // rail fault while running: clamps first, then the stop steps, no acknowledge. The
    // bench takes the tile state away only once the clamps are on.
    first_entry = log_count;
    @(negedge clk_core);
    pwr_rail_good = 1'b0;
    origin = cycle;
    expect_step(CLAMP, 1'b1, 2, 4);
    expect_step(CLOCK, 1'b0, 1, 2);
    expect_step(RESET, 1'b1, 4, 4);
    check_steps("rail fault", first_entry, origin, 100);
    rail_off();
    read_top(8'h00, status_word(8'hFF, 3'd1));
    core_cycles(100);
    if (log_count != first_entry + 3)
      fail($sformatf("%s while waiting for rail good", step_name(log_kind[first_entry + 3], log_value[first_entry + 3])));

    first_entry = log_count;
    @(negedge clk_core);
    pwr_rail_good = 1'b1;
    origin = cycle;
    reset_pulses = 0;
    expect_power_up(66, 70);
    check_steps("power-up after the rail fault", first_entry, origin, 200);
    check_tiles_reset("power-up after the rail fault");
    read_top(8'h00, status_word(8'hFF, 3'd4));
    configure_tiles();
    check_trigger("trigger after the rail fault", 1'b1);

    // abort: the request falls during stopping, with a tile read in flight as it rises.
    // The stop runs to the off state without an acknowledge, and the full power-up follows.
    first_entry = log_count;
    fork
      request(1'b0, 4'(KEY_TILE), 8'h00, 32'd0, 4'd0, 1'b0, 32'd1);
      begin
        do
          @(negedge clk_core);
        while (tile_request[KEY_TILE] !== 1'b1);
        pwr_off_req = 1'b1;
        origin = cycle;
        core_cycles(3);
        pwr_off_req = 1'b0;
      end
    join
    reset_pulses = 0;
    expect_step(CLOCK, 1'b0, 2, 8);
    expect_step(CLAMP, 1'b1, 2, 2);
    expect_step(RESET, 1'b1, 2, 2);
    expect_power_up(64, 72);
    check_steps("abort", first_entry, origin, 300);
    check_tiles_reset("power-up after the abort");
    read_top(8'h00, status_word(8'hFF, 3'd4));
    request(1'b0, 4'(KEY_TILE), 8'h00, 32'd0, 4'd0, 1'b1, 32'd0);
    check_trigger("frames after the abort", 1'b0);
    configure_tiles();
    check_trigger("trigger after the abort", 1'b1);

    // rail fault during stopping: the request rises as a tile read reaches its tile and rail
    // good falls one cycle later, so the controller sees the fall while it stops
    first_entry = log_count;
    fork
      request(1'b0, 4'(PATTERN_TILE), 8'h05, 32'd0, 4'dx, 1'bx, 32'd1);
      begin
        do
          @(negedge clk_core);
        while (tile_request[PATTERN_TILE] !== 1'b1);
        pwr_off_req = 1'b1;
        @(negedge clk_core);
        pwr_rail_good = 1'b0;
        origin = cycle;
      end
    join
    check_fault("rail fault during stopping", origin + 1, 1'b1);
    $display("- rail fault during stopping: the tile read in flight got status %0d", last_status);
    rail_off();
    read_top(8'h00, status_word(8'hFF, 3'd0));
    first_entry = log_count;
    @(negedge clk_core);
    pwr_rail_good = 1'b1;
    core_cycles(20);
    @(negedge clk_core);
    pwr_off_req = 1'b0;
    origin = cycle;
    reset_pulses = 0;
    expect_step(ACK, 1'b0, 2, 4);
    expect_power_up(64, 66);
    check_steps("power-up after the fault in stopping", first_entry, origin, 200);
    check_tiles_reset("power-up after the fault in stopping");

    // rail fault during releasing, before and after the clamps are released
    for (int offset = 1; offset <= 3; offset++) begin
      @(negedge clk_core);
      pwr_rail_good = 1'b0;
      core_cycles(8);
      rail_off();
      core_cycles(20);
      first_entry = log_count;
      @(negedge clk_core);
      pwr_rail_good = 1'b1;
      origin = cycle;
      reset_pulses = 0;
      while (reset_pulses < 16 || clock_on)
        core_cycles(1);
      core_cycles(offset - 1);
      @(negedge clk_core);
      pwr_rail_good = 1'b0;
      check_fault($sformatf("rail fault %0d cycles into releasing", offset), cycle + 1, 1'b0);
      rail_off();
      read_top(8'h00, status_word(8'hFF, 3'd1));
      first_entry = log_count;
      @(negedge clk_core);
      pwr_rail_good = 1'b1;
      origin = cycle;
      reset_pulses = 0;
      expect_power_up(66, 70);
      check_steps($sformatf("power-up after the fault %0d cycles into releasing", offset), first_entry, origin, 200);
      check_tiles_reset($sformatf("power-up after the fault %0d cycles into releasing", offset));
    end
    read_top(8'h00, status_word(8'hFF, 3'd4));
    configure_tiles();
    check_trigger("trigger after the faults in releasing", 1'b1);

    $display("- at the end: %0d flops of tile 0 and %0d of tile %0d unknown, of %0d", unknown_registers(0),
             unknown_registers(KEY_TILE), KEY_TILE, TILE_FLOPS);
    $display("power-netlist PASS: %0d power steps in order, %0d trigger output cycles, %0d clk_core cycles",
             log_count, trigger_count, cycle);
    $finish;
  end

endmodule
