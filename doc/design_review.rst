Design review
=============

The plan was reviewed against the requirements before design work started, by working
concrete cases through it: ordinary operation, limits, errors and mode changes, and the
budgets for area, pins, timing, clocks and power. Each row is a case that failed, with
its severity, the fix (or the reason for none) and the test or run that covers it. Runs of
the testbenches are named by their ``+test`` argument, the netlist runs and their bad
cases by their make target and case name, and flow runs by their record in ``runs/``. Later changes to the architecture are reviewed the same way
and added here.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - After a power-up or a chip reset the tile waited for a ``tlast`` before parsing,
       so on a quiet port the first frame gave no event. A power-down, power-up and a
       single trigger frame failed.
     - high
     - The top keeps an in-frame flag for each port on VDD and passes it as
       ``mac_in_frame``. The tile skips to the next ``tlast`` only if the flag is set
       with the first beat it sees.
     - top bench ``power``, tile bench ``reset``
   * - R2
     - ``rst_mgmt_n`` alone with the request FIFO at write pointer 6 and read pointer 2.
       The write pointer returned to 0 and the core side read 14 stale words as
       requests. ``rst_core_n`` alone replayed old requests, paired later requests with
       the wrong responses and left ``mgmt_req_tready`` high.
     - high
     - Either reset resets both sides of both FIFOs and the router's outstanding
       request. ``mgmt_req_tready`` is low until both domains are out of reset, a
       request in flight gets no response, and the minimum reset length is given in
       both clocks.
     - top bench ``reset_core``, ``reset_mgmt``, ``reset_both``
   * - R3
     - Across the 40-bit wrap (18.3 minutes at 1 ns), a step matched at 2^40 - 100 with
       a window of 1,000 had a deadline of 900, so an event 50 counts later was
       rejected. The merger sent a head stamped 5 ahead of one stamped 2^40 - 10.
     - high
     - Compares are modulo 2^40 by bit 39 of the difference, windows are below 2^39, and
       a quiet timeout in ``clk_core`` cycles returns the sequencer to step 0 well
       within half the wrap period.
     - top bench ``sequencer``, with stamps across the wrap
   * - R4
     - Port 3 stamps 1000 in cycle c and port 1 stamps 1000 in cycle c + 1, since a
       1 ns count can last two 941 ps cycles. Port 3's event left alone, so the tie did
       not go to the lowest port, and one count of MAC skew inverted the order. Step 0
       on port 1 followed by step 1 on port 3 never triggered.
     - high
     - A head leaves only when it is older than every other head and has waited
       ``HOLD`` cycles (register, default 2). The MAC skew bound is an integration
       requirement. The latency is planned as 7 cycles in the tile and 7 in the top
       with 2 spare (built as 6 and 8).
     - top bench ``sequencer``, ``workload``, ``latency``
   * - R5
     - Runt frames give port 0 events stamped 100 and 101 while port 1's head is 103.
       The merger sent 100 and 103 in one cycle and 101 in the next, out of order.
     - medium
     - The second event of a cycle must also be older than the record behind the first
       one in its buffer, or only one event leaves.
     - top bench ``saturate``, ``workload``
   * - R6
     - ``pwr_off_req`` withdrawn while the top waited for a tile read. The sequence went
       on, reset every tile and raised ``pwr_off_ack`` with the request low. A new
       request during the rail-good count then took the stale ack as a grant while the
       tiles were unclamped.
     - high
     - ``pwr_off_ack`` is 1 only in the off state with the synchronized request high.
       The power controller's owner raises no new request until ``pwr_off_ack`` is low.
     - top bench ``power``
   * - R7
     - A key condition's 104-bit value takes four 32-bit writes many cycles apart.
       Changing 10.0.0.1 port 80 to 10.0.0.2 port 443 matched 10.0.0.2 port 80 in
       between, which counted towards the threshold and could trigger.
     - medium
     - Every key condition and pattern has its own enable bit. Software clears it before
       it rewrites the value and mask and sets it afterwards.
     - top bench ``config``, tile bench ``config``
   * - R8
     - Configuration and per-frame registers behind clock gates got no edge during a
       synchronous reset (no writes, no beats), so they kept their power-on contents and
       the tile's status was unknown after power-up.
     - high
     - Every clock gate is enabled by its functional enable or by the reset. The tile's
       minimum reset length counts the gate's cycle of latency.
     - tile bench ``reset``; four-state run ``fourstate-reset`` (every output known after
       the resets and the power-up, and ``CTRL`` of every tile read as 0 with the
       unconfigured bit set) and its case ``tile_configured_unreset``; netlist power run
       case ``tile_enable_kept``
   * - R9
     - VDD_PORT off and clamps on, then ``rst_core_n`` pulsed alone. The power
       controller came out of reset running, opened the clamps onto unpowered tiles and
       passed unknowns into the event buffers.
     - high
     - The power controller's reset state is the off state, which it leaves only by the
       power-up path.
     - top bench ``reset_core`` (the controller restarts through power-up after every
       core reset); four-state run ``fourstate-tile-x``, which leaves reset with rail good
       low and every tile output unknown, and sees no unknown past a clamp. A pulse of
       ``rst_core_n`` alone while the rail is off is not run, since the four-state runs
       release both resets once at the start.
   * - R10
     - The requirements order power-down as clocks, clamps, reset and power-up as the
       reverse. The plan clamped first and started the clocks first, so the netlist run
       of the power sequence failed by construction.
     - high
     - The required order is kept. At power-up, with reset and clamps still on, the
       tile clocks run for 16 cycles and stop, then reset, clamps and clocks are
       released in that order. The event buffers ignore a tile whose clock is stopped,
       since its ``ev_valid`` may be frozen high.
     - top bench ``power`` (order of ``STATUS`` states and unconfigured tiles); netlist
       power run ``power-netlist``, which sees the clock stop, clamps, resets and
       acknowledge in order at the cells, and its cases ``clamp_with_clock``,
       ``reset_with_clamps`` and ``clock_kept``
   * - R11
     - A stage of about 30 cells at SS. LVT cells take 24 to 66 ps, about 33 ps on
       average, so 30 levels take about 990 ps against about 750 ps available, a miss of
       about 240 ps. All-SLVT still missed by 25 to 45 ps.
     - high
     - The stage budget is about 750 ps or 22 LVT levels, derived in *amphibole-trig
       plan*, section Stage budget, and the latency is recounted against it.
     - flow timing at placement, both levels (runs r1 and r3)
   * - R12
     - The sequencer loop had a window mux, a 40-bit add and a 40-bit compare in series,
       about 25 levels and about 70 ps short in LVT before wires.
     - medium
     - The two events' difference, each event's difference from the events of the pair
       ahead, and all of them against every step's window are computed in two stages
       outside the loop. The loop holds the step, the match and how the match was set,
       and only selects among precomputed hits (11 to 12 cells, no deadline register).
     - flow timing at placement, top (runs r2 and r3)
   * - R13
     - An abort of the power-off request, or a fall of rail good, went straight to the
       release steps. It could open the clamps on a dead rail or resume tiles that had
       never been reset with their clocks running.
     - high
     - Every abort and rail fault goes through stopping to the off state and leaves it
       only by the full power-up path, with the rail-good count and the clock burst
       under reset. ``pwr_off_ack`` stays low on that path.
     - top bench ``power`` (a request that falls during stopping, rail good falling while
       running and while the tiles are clocked in reset); ``power-netlist`` (rail good
       falling while running); ``fourstate-tile-x`` (rail good falling during clocking
       in reset)
   * - R14
     - A condition with threshold 50,000 that hits every minimum frame at line rate
       (148.8 million frames a second) wraps its 32-bit counter after 2^32 / 148.8e6,
       about 29 s. The condition then stops triggering for 49,999 hits.
     - medium
     - Counters saturate at 0xFFFFFFFF until software writes them or the tile is reset.
     - tile bench ``counters``, with a counter preloaded near its maximum
   * - R15
     - The AND clamps force every tile output to 0, and the tile's status output was an
       active-high ``cfg_unconfigured``, so a powered-off tile read as configured.
     - high
     - The tile drives ``cfg_configured``, active high and reset to 0, and the top
       inverts it after the clamp into ``STATUS.UNCONFIGURED``.
     - top bench ``power`` and ``config``; ``fourstate-tile-x`` (``STATUS`` 0xFF and 0x2FF
       with every tile output unknown); netlist power run case ``clamp_bypass``
   * - R16
     - A reset of ``clk_core`` alone could flush requests that ``mgmt_req_tready`` had
       already accepted and withdraw a response already presented on ``mgmt_rsp_*``.
     - high
     - The core side of the crossing is reset only after ``clk_mgmt`` has closed
       ``mgmt_req_tready``, and the minimum reset length counts that path. A presented
       response is held until it is accepted, unless ``rst_mgmt_n`` is asserted.
     - top bench ``reset_core``, with the reset in each cycle of a transfer
   * - R17
     - With one enabled step, both events of a cycle can complete the sequence, but
       only one trigger and one timestamp can be reported.
     - medium
     - One trigger with the older (first) event's timestamp, as *Ports and registers*
       states. The reference model does the same.
     - top bench ``sequencer``
   * - R18
     - ``pwr_off_req`` rises and stopping waits up to 32 cycles for a tile read. VDD_PORT
       collapses in that wait. The clamps came on only at the stop step, so the event
       buffers (which load while the tile clocks run) and the router took undefined
       tile outputs. Releasing has the same gap between clamps off and clocks on.
     - medium
     - A fall of the synchronized ``pwr_rail_good`` turns the clamps on in the cycle it
       is seen in every state in which they are off, not only in running.
     - top bench ``power``, with rail good falling while running, while the tiles are
       clocked in reset, during stopping with a tile read in flight and at seven points
       around releasing; the netlist run of the power sequence (``make power-netlist``),
       which sees the clamps come on 2 cycles after the fall during stopping and
       releasing, with bad netlists whose clamps wait for the stop step
   * - R19
     - Port 3 (stamp T) enters its buffer in cycle e and port 1 (stamp T) in cycle
       e + 3, which the timestamp rule allows, since it asks only for "no older" from
       frames HOLD or more cycles earlier. Port 3's record leaves in cycle e + 2 and the
       tie goes to port 3. A timebase that advances less often than every second cycle
       gives such equal stamps even without skew.
     - medium
     - A record takes part in the compare from the cycle it enters its buffer. The
       timebase must advance at most once per ``clk_core`` cycle and at least once every
       two (a 1 ns count does), and the MACs' paths from stamping point to tile pin must
       differ by at most HOLD - 1 cycles.
     - top bench ``ties`` (equal and near-equal stamps on two ports HOLD - 1, HOLD and
       HOLD + 1 cycles apart, and second winners behind a first winner, at ``HOLD`` 2, 3,
       15, 1 and 0), ``sequencer`` (ties one cycle apart on a 1 ns count, one cycle of MAC
       skew) and ``saturate``
   * - R20
     - Run ``saturate`` offers exactly 2 events a cycle. With a 1 ns timebase, a lower
       port's record that arrives one cycle after an equal-stamped record of a higher
       port holds the merger for a cycle, the wait that keeps ties in order. At full capacity that cycle
       is never made up, so the buffers fill and drop.
     - low
     - None in the merger, since the tie rule needs the wait. Minimum frames at line
       rate offer about 1.12 events a cycle, where the buffers drain again. Run
       ``saturate`` uses a timebase that advances once per cycle and says so.
     - top bench ``saturate``, ``workload``
   * - R21
     - ``rst_core_n`` in the middle of a frame, with the MAC then pausing for more than
       about 90 cycles before the rest of it. The in-frame flag is cleared by the reset
       and the tile is released before the next beat, so it parses the frame's tail as
       a frame.
     - low
     - None. Resetting the flag to 1 would bring back R1 after every chip reset. The
       tail gives at most one event, from a meaningless key, and the reference model
       must parse it the same way.
     - top bench ``reset_core``, in which every MAC stops inside a frame across a core
       reset and goes on after the tiles are configured again (the rest is parsed as a
       frame, by the tile and the model alike) or during the power-up (the rest is
       skipped)
   * - R22
     - The MAC buffer columns have no VDD bump and were fed by "a few" M8 straps across
       a 197 um stack. With two straps of 1.6 um at about 0.4 ohm per square and about
       0.5 mA per column (planning estimate), the drop is about 12 mV, 1.9% at 0.63 V,
       over the top's 1.8% before the rest of its path.
     - medium
     - Two M8 VDD straps over every tile, eight per stack, about 3 mV. Since run r14
       there are four over every tile, 16 per stack, about 1.6 mV.
     - top static IR, run r14: with four straps over every tile the worst VDD drop in the
       whole top is 1.19% (8.3 mV), at clock buffers in the spine; sign-off's ``ir`` of
       run r19 gives 1.20%. The columns' own share is not reported apart.
   * - R23
     - A testbench holds a reset for 68 ``clk_core`` periods, which is 63.99 ns and can
       span only 19 ``clk_mgmt`` edges.
     - low
     - The minimum is 64 ns and at least 68 ``clk_core`` and 20 ``clk_mgmt`` edges, and
       the benches count both.
     - top bench ``reset_core``, ``reset_mgmt``, ``reset_both`` at the minimum length
   * - R24
     - The plan asks for a tracker bypass so that back-to-back minimum frames of one
       flow see the previous update. Worked through the built pipeline, a TCP frame is
       at least 4 beats, so lookups come at least 4 cycles apart, and the update is
       written in the cycle before the next lookup. A bypass would be logic that no
       input can reach.
     - low
     - No bypass. An assertion in ``flow_tracker`` checks the spacing, and *Port tile
       design* explains the timing.
     - tile bench ``tracker`` and the tracker rounds of top bench ``headers``
       (back-to-back frames of one flow at one beat per cycle)
   * - R25
     - The merger's head order is registered a cycle ahead from each buffer's two
       candidates after its load, and the pops pick one result per pair. A record that
       enters an empty buffer in the cycle another port pops, or that arrives while its
       port pops twice in a row, must still be ranked from its first cycle in the
       buffer, or a tie can go to the higher port (R19 again).
     - medium
     - The candidates are slots 0 and 1 as they stand after the cycle's load and before
       the pop, so a record loaded in a cycle is compared in the next one. The head
       against next-head compares stay in the loop cycle. The order rules of *Ports and
       registers* are unchanged and the latency stays 14 cycles.
     - top bench ``ties``, ``sequencer`` and ``saturate`` on the new merger; a lockstep
       comparison with the earlier merger was run once and is not kept. Second-winner
       trials at HOLD 0 and 1, and stamps exactly 2^39 apart on ports popping in
       consecutive cycles, are not run.

Recomputed without a fault: the tile outline (about 39 x 195 um at 57%), the pin counts
on both tile edges and on the die's edges, two events a cycle for eight ports of minimum
frames at line rate, the depth of the merger's 28 pairwise compares, and the IR split
(3% at 1.25 times the workload power is 2.4% at the workload power).
