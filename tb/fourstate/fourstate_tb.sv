`timescale 1ns/1ps

// Four-state netlist bench of amphibole_trig. Built with the tile netlists it checks the
// outputs after reset and power-up. Built with TILE_X, every tile is the unknown stub
// and the bench checks the clamps and the top's management answers.
module fourstate_tb;
  import trig_pkg::*;

  localparam int RESET_CORE_EDGES = 68;
  localparam int RESET_MGMT_EDGES = 20;
  localparam realtime RESET_TIME = 64.0;
  localparam int RUN_CYCLES = 600;
  localparam int REPORT_LIMIT = 20;

  localparam logic [3:0] TOP = 4'd8;
  localparam logic [3:0] DONE = 4'd0;
  localparam logic [3:0] ADDRESS_ERROR = 4'd1;
  localparam logic [3:0] TILE_OFF = 4'd2;
  localparam logic [3:0] NO_TARGET = 4'd4;

  localparam logic [7:0] STATUS = 8'h00;
  localparam logic [7:0] HOLD = 8'h01;
  localparam logic [7:0] SEQ_CTRL = 8'h02;
  localparam logic [7:0] SEQ_TIMEOUT = 8'h03;
  localparam logic [7:0] DROPS = 8'h08;
  localparam logic [7:0] STEP_COND = 8'h20;
  localparam logic [7:0] STEP_PORT = 8'h21;
  localparam logic [7:0] STEP_WINDOW = 8'h22;
  localparam logic [7:0] TILE_CTRL = 8'h00;
  localparam logic [7:0] TILE_INFO = 8'h01;

  // STATUS: every tile unconfigured, power controller state in bits 11:9
  localparam logic [31:0] STATUS_OFF = 32'h0000_00FF;
  localparam logic [31:0] STATUS_WAITING = 32'h0000_02FF;
  localparam logic [31:0] STATUS_RUNNING = 32'h0000_09FF;

  logic        clk_core = 1'b0;
  logic        clk_mgmt = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_mgmt_n = 1'b0;
  logic        mgmt_req_tvalid = 1'b0;
  logic [63:0] mgmt_req_tdata = '0;
  logic        mgmt_req_tlast = 1'b1;
  logic        mgmt_rsp_tready = 1'b1;
  logic        pwr_off_req;
  logic        pwr_rail_good;

  wire         mgmt_req_tready;
  wire         mgmt_rsp_tvalid;
  wire  [63:0] mgmt_rsp_tdata;
  wire         mgmt_rsp_tlast;
  wire         trig_valid;
  wire  [7:0]  trig_vector;
  wire  [39:0] trig_timestamp;
  wire         pwr_off_ack;
  wire  [35:0] scan_out;

  // MAC streams idle with known data
  logic [127:0] idle_data = {4{32'h5A5A_0F0F}};
  logic [47:0]  idle_time = 48'h0000_1234_5678;

  amphibole_trig dut (
    .clk_core       (clk_core),
    .clk_mgmt       (clk_mgmt),
    .rst_core_n     (rst_core_n),
    .rst_mgmt_n     (rst_mgmt_n),
    .mac0_tvalid    (1'b0),
    .mac0_tdata     (idle_data),
    .mac0_tkeep     (16'hFFFF),
    .mac0_tlast     (1'b0),
    .mac0_tuser     (idle_time),
    .mac1_tvalid    (1'b0),
    .mac1_tdata     (idle_data),
    .mac1_tkeep     (16'hFFFF),
    .mac1_tlast     (1'b0),
    .mac1_tuser     (idle_time),
    .mac2_tvalid    (1'b0),
    .mac2_tdata     (idle_data),
    .mac2_tkeep     (16'hFFFF),
    .mac2_tlast     (1'b0),
    .mac2_tuser     (idle_time),
    .mac3_tvalid    (1'b0),
    .mac3_tdata     (idle_data),
    .mac3_tkeep     (16'hFFFF),
    .mac3_tlast     (1'b0),
    .mac3_tuser     (idle_time),
    .mac4_tvalid    (1'b0),
    .mac4_tdata     (idle_data),
    .mac4_tkeep     (16'hFFFF),
    .mac4_tlast     (1'b0),
    .mac4_tuser     (idle_time),
    .mac5_tvalid    (1'b0),
    .mac5_tdata     (idle_data),
    .mac5_tkeep     (16'hFFFF),
    .mac5_tlast     (1'b0),
    .mac5_tuser     (idle_time),
    .mac6_tvalid    (1'b0),
    .mac6_tdata     (idle_data),
    .mac6_tkeep     (16'hFFFF),
    .mac6_tlast     (1'b0),
    .mac6_tuser     (idle_time),
    .mac7_tvalid    (1'b0),
    .mac7_tdata     (idle_data),
    .mac7_tkeep     (16'hFFFF),
    .mac7_tlast     (1'b0),
    .mac7_tuser     (idle_time),
    .mgmt_req_tvalid(mgmt_req_tvalid),
    .mgmt_req_tready(mgmt_req_tready),
    .mgmt_req_tdata (mgmt_req_tdata),
    .mgmt_req_tlast (mgmt_req_tlast),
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

  // Clocks: 941 ps and 3.2 ns, with an offset between them

  initial
    forever begin
      #0.470 clk_core = 1'b1;
      #0.471 clk_core = 1'b0;
    end

  initial begin
    #0.3;
    forever begin
      #1.6 clk_mgmt = 1'b1;
      #1.6 clk_mgmt = 1'b0;
    end
  end

  longint core_edges = 0;
  longint mgmt_edges = 0;

  always @(posedge clk_core)
    core_edges++;

  always @(posedge clk_mgmt)
    mgmt_edges++;

  task automatic wait_core(input int cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  // Results

  int failures = 0;
  int unknowns = 0;
  int samples = 0;
  int responses_checked = 0;
  bit checking = 1'b0;

  task automatic fail(input string message);
    failures++;
    if (failures <= REPORT_LIMIT)
      $display("FOURSTATE ERROR %0t: %s", $realtime, message);
  endtask

  task automatic unknown(input string what);
    unknowns++;
    if (unknowns <= REPORT_LIMIT)
      $display("FOURSTATE UNKNOWN %0t: %s", $realtime, what);
  endtask

  // Outputs at the falling edge of either clock

  task automatic check_outputs();
    if ($isunknown(trig_valid))
      unknown($sformatf("trig_valid = %b", trig_valid));
    if ($isunknown(trig_vector))
      unknown($sformatf("trig_vector = %b", trig_vector));
    if ($isunknown(trig_timestamp))
      unknown($sformatf("trig_timestamp = %b", trig_timestamp));
    if ($isunknown(pwr_off_ack))
      unknown($sformatf("pwr_off_ack = %b", pwr_off_ack));
    if ($isunknown(mgmt_req_tready))
      unknown($sformatf("mgmt_req_tready = %b", mgmt_req_tready));
    if ($isunknown(mgmt_rsp_tvalid))
      unknown($sformatf("mgmt_rsp_tvalid = %b", mgmt_rsp_tvalid));
    if ($isunknown(mgmt_rsp_tdata))
      unknown($sformatf("mgmt_rsp_tdata = %b", mgmt_rsp_tdata));
    if ($isunknown(mgmt_rsp_tlast))
      unknown($sformatf("mgmt_rsp_tlast = %b", mgmt_rsp_tlast));
    if ($isunknown(scan_out))
      unknown($sformatf("scan_out = %b", scan_out));
  endtask

  always @(negedge clk_core)
    if (checking) begin
      samples++;
      check_outputs();
    end

  always @(negedge clk_mgmt)
    if (checking)
      check_outputs();

  // Management requests, one at a time. Inputs change at the falling edge of clk_mgmt,
  // and mgmt_rsp_tready stays high, so a response seen at a falling edge is taken at the
  // next rising edge.

  logic [63:0] responses[$];
  logic [6:0]  tag = '0;

  always @(negedge clk_mgmt)
    if (checking && mgmt_rsp_tvalid === 1'b1) begin
      if (mgmt_rsp_tlast !== 1'b1)
        fail($sformatf("response %h with tlast %b", mgmt_rsp_tdata, mgmt_rsp_tlast));
      responses.push_back(mgmt_rsp_tdata);
    end

  task automatic request(input logic write, input logic [3:0] target, input logic [7:0] address,
                         input logic [31:0] data, output logic [63:0] response);
    int waited;
    tag = tag + 7'd1;
    @(negedge clk_mgmt);
    // reserved bits 51:40 carry a known pattern, which the top must ignore
    mgmt_req_tdata = {write, tag, target, 12'hA5C, address, data};
    mgmt_req_tvalid = 1'b1;
    waited = 0;
    while (mgmt_req_tready !== 1'b1 && waited < 200) begin
      @(negedge clk_mgmt);
      waited++;
    end
    @(posedge clk_mgmt);
    #0.5 mgmt_req_tvalid = 1'b0;
    if (waited == 200) begin
      fail($sformatf("request %h not taken in 200 cycles", mgmt_req_tdata));
      response = 'x;
      return;
    end
    waited = 0;
    while (responses.size() == 0 && waited < 400) begin
      @(posedge clk_mgmt);
      waited++;
    end
    if (responses.size() == 0) begin
      fail($sformatf("no response to request %h in 400 cycles", mgmt_req_tdata));
      response = 'x;
    end else begin
      response = responses.pop_front();
    end
  endtask

  // One request and its whole response beat: unconfigured is bit 40, rdata 0 unless a read is done
  task automatic access(input string what, input logic write, input logic [3:0] target,
                        input logic [7:0] address, input logic [31:0] data, input logic [3:0] status,
                        input logic unconfigured, input logic [31:0] rdata);
    logic [63:0] response;
    logic [63:0] expected;
    request(write, target, address, data, response);
    expected = {write, tag, target, status, 7'd0, unconfigured, address, rdata};
    responses_checked++;
    if (response !== expected)
      fail($sformatf("%s: response %h, expected %h", what, response, expected));
  endtask

  task automatic read_top(input logic [7:0] address, input logic [31:0] value);
    access($sformatf("read of top register 0x%h", address), 1'b0, TOP, address, 32'd0, DONE, 1'b0, value);
  endtask

  task automatic write_top(input logic [7:0] address, input logic [31:0] value);
    access($sformatf("write of top register 0x%h", address), 1'b1, TOP, address, value, DONE, 1'b0, 32'd0);
  endtask

  // Both resets from time zero for their minimum length, released together
  task automatic reset_both();
    rst_core_n = 1'b0;
    rst_mgmt_n = 1'b0;
    while ($realtime < RESET_TIME || core_edges < RESET_CORE_EDGES || mgmt_edges < RESET_MGMT_EDGES)
      @(posedge clk_core or posedge clk_mgmt);
    #0.2;
    rst_core_n = 1'b1;
    rst_mgmt_n = 1'b1;
    checking = 1'b1;
    $display("FOURSTATE resets released at %0t after %0d clk_core and %0d clk_mgmt edges",
             $realtime, core_edges, mgmt_edges);
  endtask

`ifndef TILE_X

  // Reset run: power-up with the rail good, then the tiles answer

  task automatic run();
    logic [63:0] response;
    int polls;
    pwr_off_req = 1'b0;
    pwr_rail_good = 1'b1;
    reset_both();

    // power-up: off, waiting 64 cycles, clocking in reset, releasing, running
    polls = 0;
    response = '0;
    while (response[31:0] !== STATUS_RUNNING && polls < 60) begin
      wait_core(5);
      request(1'b0, TOP, STATUS, 32'd0, response);
      responses_checked++;
      // any state up to running, with RUNNING set in that state alone
      if (response !== {1'b0, tag, TOP, DONE, 8'd0, STATUS, 20'd0, response[11:8], 8'hFF}
          || response[11:9] > 3'd4 || response[8] !== (response[11:9] == 3'd4))
        fail($sformatf("STATUS read during power-up: response %h", response));
      polls++;
    end
    if (response[31:0] !== STATUS_RUNNING)
      fail($sformatf("power controller not running after %0d STATUS reads", polls));
    else
      $display("FOURSTATE power controller running at %0t", $realtime);

    // every tile out of reset and unconfigured
    for (int t = 0; t < 8; t++) begin
      access($sformatf("read of INFO in tile %0d", t), 1'b0, 4'(t), TILE_INFO, 32'd0, DONE, 1'b1,
             {16'd0, 8'(EV_BITS), 8'(PATTERNS)});
      access($sformatf("read of CTRL in tile %0d", t), 1'b0, 4'(t), TILE_CTRL, 32'd0, DONE, 1'b1, 32'd0);
    end

    while (samples < RUN_CYCLES)
      wait_core(1);
  endtask

`else

  // Tile X run: tiles off behind their clamps, and a power-up that the rail cuts short

  clamp_probes probes ();

  always @(negedge clk_core)
    if (checking && $isunknown(probes.outputs))
      for (int i = 0; i < probes.COUNT; i++)
        if ($isunknown(probes.outputs[i]))
          unknown($sformatf("clamp output %s = %b", probes.name(i), probes.outputs[i]));

  // requests that reach a tile
  wire [7:0] tile_requests = {dut.u_tile_7.cfg_req_valid, dut.u_tile_6.cfg_req_valid,
                              dut.u_tile_5.cfg_req_valid, dut.u_tile_4.cfg_req_valid,
                              dut.u_tile_3.cfg_req_valid, dut.u_tile_2.cfg_req_valid,
                              dut.u_tile_1.cfg_req_valid, dut.u_tile_0.cfg_req_valid};

  always @(negedge clk_core)
    if (checking && tile_requests !== 8'd0)
      fail($sformatf("tile request strobes %b while the tiles are off", tile_requests));

  // tile clock edges at the last check, and now
  integer in_reset[8];
  integer released[8];
  integer in_reset_now[8];
  integer released_now[8];

  task automatic count_tile_edges();
    in_reset_now = '{dut.u_tile_0.edges_in_reset, dut.u_tile_1.edges_in_reset, dut.u_tile_2.edges_in_reset,
                     dut.u_tile_3.edges_in_reset, dut.u_tile_4.edges_in_reset, dut.u_tile_5.edges_in_reset,
                     dut.u_tile_6.edges_in_reset, dut.u_tile_7.edges_in_reset};
    released_now = '{dut.u_tile_0.edges_released, dut.u_tile_1.edges_released,
                     dut.u_tile_2.edges_released, dut.u_tile_3.edges_released,
                     dut.u_tile_4.edges_released, dut.u_tile_5.edges_released,
                     dut.u_tile_6.edges_released, dut.u_tile_7.edges_released};
  endtask

  task automatic remember_tile_edges();
    for (int t = 0; t < 8; t++) begin
      in_reset[t] = in_reset_now[t];
      released[t] = released_now[t];
    end
  endtask

  // Tile clock edges since the last check must lie in [low, high], and none out of reset
  task automatic check_tile_edges(input string when, input int low, input int high);
    count_tile_edges();
    if (high > 0)
      $display("FOURSTATE %s: tile 0 clocked %0d times in reset", when, in_reset_now[0] - in_reset[0]);
    for (int t = 0; t < 8; t++) begin
      if (in_reset_now[t] - in_reset[t] < low || in_reset_now[t] - in_reset[t] > high)
        fail($sformatf("%s: tile %0d clocked %0d times in reset, expected %0d to %0d", when, t,
                       in_reset_now[t] - in_reset[t], low, high));
      if (released_now[t] != released[t])
        fail($sformatf("%s: tile %0d clocked %0d times out of reset", when, t,
                       released_now[t] - released[t]));
    end
    remember_tile_edges();
  endtask

  task automatic tile_requests_refused(input string when, input int count);
    for (int t = 0; t < count; t++)
      access($sformatf("%s: read of INFO in tile %0d", when, t), 1'b0, 4'(t), TILE_INFO, 32'd0, TILE_OFF,
             1'b1, 32'd0);
    access($sformatf("%s: write of CTRL in tile 3", when), 1'b1, 4'd3, TILE_CTRL, 32'd1, TILE_OFF, 1'b1,
           32'd0);
  endtask

  task automatic expect_ack(input logic value);
    if (pwr_off_ack !== value)
      fail($sformatf("pwr_off_ack = %b, expected %b", pwr_off_ack, value));
  endtask

  task automatic read_settled_registers();
    read_top(HOLD, 32'd2);
    read_top(SEQ_TIMEOUT, 32'hFFFF_FFFF);
    read_top(STEP_WINDOW, 32'h5AC3_0F96);
    read_top(STEP_PORT + 8'd28, 32'd0);
  endtask

  task automatic run();
    bit attempt_done;
    pwr_off_req = 1'b1;
    pwr_rail_good = 1'b0;
    reset_both();
    wait_core(10);
    count_tile_edges();
    remember_tile_edges();

    // off with the request high: every register at its reset value
    expect_ack(1'b1);
    read_top(STATUS, STATUS_OFF);
    read_top(HOLD, 32'd2);
    read_top(SEQ_CTRL, 32'd0);
    read_top(SEQ_TIMEOUT, 32'hFFFF_FFFF);
    for (int p = 0; p < 8; p++)
      read_top(DROPS + 8'(p), 32'd0);
    for (int k = 0; k < 8; k++) begin
      read_top(STEP_COND + 8'(4 * k), 32'd0);
      read_top(STEP_PORT + 8'(4 * k), 32'd0);
      read_top(STEP_WINDOW + 8'(4 * k), 32'd0);
    end

    // writes, errors and refused tile requests
    write_top(HOLD, 32'd5);
    read_top(HOLD, 32'd5);
    write_top(HOLD, 32'd2);
    write_top(STEP_WINDOW, 32'h5AC3_0F96);
    read_top(STEP_WINDOW, 32'h5AC3_0F96);
    write_top(STATUS, 32'hFFFF_FFFF);
    read_top(STATUS, STATUS_OFF);
    access("read of unlisted top address 0x04", 1'b0, TOP, 8'h04, 32'd0, ADDRESS_ERROR, 1'b0, 32'd0);
    access("write of unlisted top address 0x23", 1'b1, TOP, 8'h23, 32'hFFFF_FFFF, ADDRESS_ERROR, 1'b0,
           32'd0);
    access("read of target 9", 1'b0, 4'd9, 8'h00, 32'd0, NO_TARGET, 1'b0, 32'd0);
    access("write of target 15", 1'b1, 4'd15, 8'h01, 32'd7, NO_TARGET, 1'b0, 32'd0);
    tile_requests_refused("off", 8);
    expect_ack(1'b1);
    check_tile_edges("off", 0, 0);

    // request withdrawn: waiting for rail good
    pwr_off_req = 1'b0;
    wait_core(10);
    expect_ack(1'b0);
    read_top(STATUS, STATUS_WAITING);
    tile_requests_refused("waiting", 8);

    // rail good for 40 cycles, short of the 64 that power-up needs
    pwr_rail_good = 1'b1;
    wait_core(40);
    pwr_rail_good = 1'b0;
    wait_core(10);
    read_top(STATUS, STATUS_WAITING);
    check_tile_edges("short rail good", 0, 0);

    // Rail good for 74 cycles: the controller clocks the tiles in reset from about cycle
    // 66 and sees the fall about cycle 77, before the 16 clocking cycles end, so it stops
    // with the clamps on all along. Top registers are read meanwhile.
    attempt_done = 1'b0;
    fork
      begin
        pwr_rail_good = 1'b1;
        wait_core(74);
        pwr_rail_good = 1'b0;
        wait_core(30);
        attempt_done = 1'b1;
      end
      begin
        while (!attempt_done)
          read_settled_registers();
      end
    join
    read_top(STATUS, STATUS_WAITING);
    tile_requests_refused("after the rail fault", 2);
    check_tile_edges("rail fault while clocking", 4, 16);

    // request again: off, acknowledged
    pwr_off_req = 1'b1;
    wait_core(10);
    expect_ack(1'b1);
    read_top(STATUS, STATUS_OFF);
    read_settled_registers();
    check_tile_edges("off again", 0, 0);

    while (samples < RUN_CYCLES)
      wait_core(1);
  endtask

`endif

  // Verdict

  initial begin
    #20us;
    fail("watchdog: run still going after 20 us");
    finish();
  end

  task automatic finish();
    string name;
    if (responses.size() != 0)
      fail($sformatf("%0d responses to no request, the first %h", responses.size(), responses[0]));
    name = "reset";
`ifdef TILE_X
    name = "tile_x";
    $display("FOURSTATE %0d clamp outputs probed", probes.COUNT);
`endif
    $display("FOURSTATE %0d clk_core cycles checked, %0d responses checked, %0d unknown, %0d errors",
             samples, responses_checked, unknowns, failures);
    if (failures == 0 && unknowns == 0 && samples >= RUN_CYCLES)
      $display("FOURSTATE PASS %s", name);
    else
      $display("FOURSTATE FAIL %s", name);
    $finish;
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 0);
    run();
    finish();
  end

endmodule
