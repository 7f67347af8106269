amphibole-trig plan
===================

amphibole-trig is the cross-port trigger of an eight-port 100GbE analyzer. Each
MAC's receive stream enters a port tile, which parses every frame, checks it against
programmed key conditions, payload patterns and a TCP flow tracker, and gives one
event record for each frame that hits. The top merges the eight event streams in
timestamp order, up to two events a cycle, into an eight-step sequencer and drives a
trigger to the capture controller. The tiles sit on VDD_PORT, a rail that the chip's
power controller switches off while the analyzer idles, and the top stays on VDD at
the same voltage. We build it in ASAP7 for 1.0625 GHz at SS (0.63 V, 100 C).

The behaviour at every port and register is specified in *Ports and registers*, which
wins wherever it and this plan differ. The pipelines are described stage by stage in
*Port tile design* and *Top design*.

Levels
------

The design has two levels. The tile is hardened once and placed eight times as a
block, and everything else is the top.

.. list-table::
   :header-rows: 1
   :widths: 14 8 16 50 12

   * - Level
     - Copies
     - Domain
     - Contents
     - Placed cells (estimate)
   * - ``port_tile``
     - 8
     - PD_PORT on VDD_PORT and VSS
     - input stage (``rx_input``), header extractor (``header_extract``), 8 key
       conditions (``key_match``), PATTERNS payload patterns (``pattern_match``),
       16-entry flow tracker (``flow_tracker``), counters and thresholds
       (``cond_counters``), event former (``event_out``), registers (``tile_regs``)
     - 27,000 each
   * - ``amphibole_trig``
     - 1
     - PD_TOP on VDD and VSS
     - management interface (``mgmt_if``) and its crossing (``cdc_fifo``),
       configuration router (``cfg_router``), MAC port buffers and in-frame flags,
       clamps (``iso_clamp``), tile clock gates, event buffers (``event_buffer``),
       merger (``event_merge``), sequencer (``trigger_seq``), trigger output
       (``trigger_out``), power controller (``power_ctrl``)
     - 44,000 (18,000 in the requirements)

That is about 8 x 27,000 + 44,000 = 260,000 placed cells, against the requirements'
estimate of about 235,000. The top's figure was corrected at RTL freeze and again after
the merger's registered head order, as explained in `Size of the top`_. VSS is common
to both domains. The two rails are at the same voltage, so there are no level shifters.
The clamps are ordinary AND gates on VDD, one on every tile output, so a clamped tile
shows 0 on every output. The tile therefore reports its state as ``cfg_configured``
(active high, reset to 0), and a clamped or powered-off tile reads as unconfigured.

The payload pattern matcher is about half of a tile and sets its length. The flow
tracker is the unit with the most hazards, because minimum frames bring a new lookup
every four cycles while the previous update is still in flight. The merger and the
sequencer form the loop that sets the top's clock.

Clocks and modes
----------------

=============  ===========  ==========  ==================  =================
Clock          Frequency    Period      Setup uncertainty   Hold uncertainty
=============  ===========  ==========  ==================  =================
``clk_core``   1.0625 GHz   941 ps      28.2 ps (3%)        8 ps
``clk_mgmt``   312.5 MHz    3,200 ps    96 ps (3%)          8 ps
scan shift     100 MHz      10,000 ps   300 ps              8 ps
=============  ===========  ==========  ==================  =================

``clk_core`` runs the tiles, the event path, the sequencer, the router, the top's
registers and the power controller. ``clk_mgmt`` runs only the management interface.
The two are asynchronous and meet in the two Gray-pointer FIFOs of ``cdc_fifo`` and in
two-flop synchronizers. The SDC bounds those paths with ``set_max_delay
-ignore_clock_latency`` of one ``clk_core`` period and cuts them for hold, and does the
same for the asynchronous inputs (``rst_core_n``, ``rst_mgmt_n``, ``pwr_off_req``,
``pwr_rail_good``).

Each tile gets ``clk_core`` through its own clock gate in the top, at the tile's inner
edge, enabled by the power controller and forced on by ``scan_mode``. Inside the tile,
configuration and per-frame registers are gated by their write enable or beat valid.
Every such gate is also enabled by the reset, since the tile is reset synchronously and
a register that gets no edge during reset would keep its power-on contents.

The ``clk_core`` tree starts at the bottom edge of the spine. The top's tree takes each
tile's clock pin as a sink with the insertion delay of the tile's timing view, so the
tile's registers and the top's registers at the inner edge see the same arrival. As a
planning figure, this kit gave about 300 ps of insertion in LVT for a 52,000-cell block
with a BUFx12 tree on M5 (the sign-off tool's ASAP7 notes), so a tile will be somewhat
below that and the top's branch to a tile gate is shorter by the tile's own insertion.
Port budgets count from the mean clock arrival at the port registers, which are the
tiles' MAC input registers and the in-frame flags for the MAC streams, so those two
sets must be balanced against each other.

.. list-table::
   :header-rows: 1
   :widths: 14 12 30 44

   * - Mode
     - Levels
     - Meaning
     - How the SDC sets it
   * - ``func``
     - top, tile
     - every domain on
     - clocks at speed, ``scan_en`` and ``scan_mode`` held at 0 by case analysis
   * - ``port_off``
     - top
     - VDD_PORT off, the top running
     - as ``func``, and the enable input of every clamp gate held at its clamping value
       by case analysis, so no path from a tile output is timed
   * - ``scan_shift``
     - top, tile
     - chains shifting
     - every clock at 10 ns, ``scan_en`` and ``scan_mode`` held at 1

The SDC is in ps and fF, as the ASAP7 libraries are. Every mode derates cells and nets
by 5% early and late. Port drivers are BUFx4_ASAP7_75t_R, with 10 fF on the trigger
outputs and 4 fF on the management outputs. The flow's own SDC leaves ``scan_en`` and
``scan_mode`` free, so that placement and repair see functional and shift paths
together. It times neither input for setup, and no scan output either: each scan output
is ANDed with ``scan_mode``, so it is 0 outside scan mode, which the top bench checks at
every ``clk_core`` edge, and it shifts at 10 ns, which sign-off times in ``scan_shift``.
Hold stays timed on all of them.

Stage budget
------------

Every flop becomes a scan flop (SDFH), so the register figures below are the SDFH's at
SS. The clock tree's derate counts only where launch and capture branches part, after
common path pessimism removal. We allow about 100 ps of unshared tree at each end.

=====================================================  ==============
Item                                                   ps
=====================================================  ==============
clock period                                           941
setup uncertainty (3%)                                 -28.2
setup of the capturing flop                            -26
clock-to-output of the launching flop                  -86
left for logic and wire, before derate                 800.8
late derate on clock-to-output and logic, 5% of 836    -41.8
derate on the unshared clock tree, 2 x 5% of 100       -10
**logic and wire**                                     **about 750**
=====================================================  ==============

At SS an LVT gate with its wire takes about 34 ps on average (typical cells run from 24
to 66 ps), so a stage holds about 22 LVT levels. The RTL is pipelined to that count.
SLVT cannot rescue a deeper stage, since a 30-level path misses even in SLVT.

Hold is checked at FF with 8 ps of uncertainty. The tile repairs hold with a margin of
10 ps after its clock tree and 16 ps at global route. Its final stage then repairs slew,
and hold to 12 ps, once more on the extracted layout and routes the touched nets again,
because global route had read two long QN nets at half the slew that extraction found
(r37: 194.8 ps against 377.5 ps). The top's routed ECO does the same for slew after its
route. Its worst hold paths start at its inputs, where the
tile alone assumes the minimum input delay of 0 ps. Flat timing reads the same paths
from the top's registers with more than 14 ps. Inside the tile, flat timing reads hold
within 0.5 ps of the tile alone (r32: ``flow_count[2]`` at +10.1 ps flat and +9.6 ps
alone), so the tile's sign-off asks for no hold slack above 0 ps, and the 10 to 16 ps
above are only the flow's repair targets. The plan's earlier 10 ps at sign-off assumed a
loss inside the block that r32 did not show.

The loss was at the tile boundary. The top reads hold from the tile's fast view, and in
r32 that view put the tile's outputs 4 to 9 ps later than flat timing did, so flat hold
at FF was +1.6 ps where the top alone read +6.0 ps. There were two causes. The tile's
clock pin drove 86 um of wire to the tree's root, and the top's clock gate saw 8 of its
20 fF behind that wire's resistance, while the view lumps all 20 fF on the pin. Also,
``write_timing_model`` takes every clock-to-output arc from the late path, on which
every cell pin has its largest capacitance, and at FF the early path is 5 to 8 ps
shorter. The tile therefore buffers its clock at the pin, and its fast view carries the
early clock-to-output of each output, measured in the view's own session. On r32's top
with a rebuilt tile, the view then reads the 472 boundary paths 0.2 to 1.9 ps below
flat timing (run r35). The top's hold repair works on that
view, to 10 ps since flat timing read +4.3 ps after a repair to 5 ps (r37), and flat
timing must read at least +5 ps of hold at FF in every mode.

Tile boundary
-------------

Every tile output comes from a register in the tile and is captured by a register in
the top at the tile's inner edge. The MAC inputs are registered at the tile's pins, and
the other inputs come from registers in the top. The tile's budgets are derived from the
top's and kept in the tile's own constraints.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Tile ports
     - Outside the tile
     - Tile budget
   * - ``mac_*``
     - the top's pin budget of 376 ps, one BUFx2 in the outer column and up to 20 um of
       wire (42 ps), 30 ps of register balance
     - input 450 ps
   * - ``cfg_req_*``, ``mac_in_frame``
     - SDFH in the top at the tile edge (86 ps), one buffer and wire (36 ps), balance
     - input 160 ps
   * - ``rst_n``
     - from the power controller in the spine
     - input 250 ps
   * - ``ev_*``, ``cfg_rsp_*``, ``cfg_configured``
     - clamp gate (25 ps), wire and a buffer (40 ps), SDFH setup (26 ps), balance and
       margin
     - output 150 ps

Every minimum delay is 0.

Latency
-------

From the ``clk_core`` edge that samples a frame's last beat at the tile's MAC pins to the
edge that sets ``trig_valid`` is at most 16 cycles without contention, with ``HOLD`` at
its default of 2.

===============================================================  ======  ===========
Part                                                             Budget  As built
===============================================================  ======  ===========
tile, last beat at the MAC pins to the event at the inner pins   7       6
top, event capture to ``trig_valid`` at the pins, HOLD included  7       8
spare                                                            2       2
**total**                                                        **16**  **14**
===============================================================  ======  ===========

The top took one cycle of the tile's budget for a delta stage ahead of the sequencer's
check stage, which keeps the sequencer loop free of adders and wide compares.

The tile gives every event the same number of cycles after the frame's last beat, the
same in every tile, since the merge order depends on it (see `Timestamps and HOLD`_).
The count per stage is in the latency tables of *Port tile design* and *Top design*. A
larger ``HOLD`` adds to the latency cycle for cycle.

Resets
------

Both external resets are asynchronous and reach only reset synchronizers. Every
register is reset synchronously. Each raw reset is also synchronized into the other
domain, so that the crossing can be closed from either side.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Effect when asserted alone
   * - ``rst_core_n``
     - The top's registers, event buffers, merger, sequencer and trigger outputs are
       cleared. The power controller goes to its off state (tile clocks stopped,
       clamps on, tile resets asserted) and brings the tiles back only by the power-up
       path, so they return unconfigured. The request path is closed in ``clk_mgmt``
       before the core side of the crossing is reset, and a response already presented
       stays presented until it is accepted.
   * - ``rst_mgmt_n``
     - ``mgmt_req_tready`` and ``mgmt_rsp_tvalid`` drop at once, and both FIFOs and the
       router's outstanding request are reset. Tiles, top registers, event path and
       power controller keep running.

In either case a request in flight gets no response, and ``mgmt_req_tready`` stays low
until both domains are out of reset. The in-frame flags are top registers and are cleared
by ``rst_core_n`` too, so a frame that the reset cuts and whose next beat comes only after
the tiles are back is parsed from its middle. The exact behaviour, cycle by cycle, is in *Ports
and registers*, section Clocks and resets.

The minimum length comes from a reset of ``clk_core`` alone, which has the longest
chain. We add its parts in series as the worst case.

==============================================================  ==========  ==========
Part                                                            clk_core    clk_mgmt
==============================================================  ==========  ==========
reset synchronizers, two edges each way                         2           2
closing ``mgmt_req_tready`` and the return path                 4           5
deepest pipeline (the event path)                               16
one more edge per domain for an asynchronous start              1           1
**edges**                                                       **23**      **8**
**time** (941 ps and 3.2 ns per edge)                           21.6 ns     25.6 ns
==============================================================  ==========  ==========

That is 47.2 ns. We round it up to 64 ns, which is exactly 20 ``clk_mgmt`` periods and
spans at least 68 ``clk_core`` edges, and leaves about 17 ns for a change in a pipeline
depth without a change of the specification. Both resets have this minimum, alone or
together, with both clocks running. A reset of ``clk_mgmt`` alone needs far less, but
one rule is easier to test and to integrate.

The tile's ``rst_n`` needs 8 cycles of the tile clock (its pipeline and one cycle of
clock-gate latency). The power controller holds it for 16.

Power sequence
--------------

The power controller keeps the order of the requirements. At power-down it stops
forwarding configuration, waits for an outstanding tile response or its timeout, stops
the tile clocks, turns the clamps on and asserts the tile resets, in that order. It
raises ``pwr_off_ack`` only in its off state and only while the synchronized
``pwr_off_req`` is high.

Power-up starts when the request is low and the synchronized ``pwr_rail_good`` has been
high for 64 consecutive cycles. Because the tile resets are synchronous, the controller
first runs the tile clocks for 16 cycles with ``rst_n`` low and the clamps on, then stops
them. It then releases the tiles in the reverse order of power-down: reset, then
clamps, then clocks, with 2 cycles between steps. The tiles return with
``cfg_configured`` at 0, which the top shows in ``STATUS.UNCONFIGURED`` and in every
response from a tile.

A fall of ``pwr_rail_good`` turns the clamps on in the cycle it is seen, in every state in
which they are off, because a collapsing rail leaves the tile outputs undefined. There is
no short cut back to running. A request that falls during stopping, and a fall of
``pwr_rail_good`` in any state but off and waiting, lead through stopping to the off
state, and the tiles come back only by the full power-up path with its rail-good count
and the clock burst under reset. ``pwr_off_ack`` stays low on that path. The controller's
own reset state is the off state, so a reset of ``clk_core`` alone never opens the clamps
onto an unpowered tile. The states and their exits are listed in *Ports and registers*,
section Power sequence, and the rules for the power controller's owner in *Power
sequencing of VDD_PORT*.

Timestamps and HOLD
-------------------

Every event carries ``tuser[39:0]`` of its frame's last beat. The MACs stamp from one
timebase, and with a 1 ns count 40 bits wrap every 2^40 ns, about 18.3 minutes. All
compares are therefore modulo 2^40. Timestamp a is older than b when bit 39 of
``(a - b) mod 2^40`` is set, and an event lies inside a step's window when ``(event -
match) mod 2^40`` is at most the window. For example, a step matched at 2^40 - 100 with a
window of 1,000 accepts an event stamped 2^40 - 50 and also one stamped 900, just after
the wrap, whose difference is exactly 1,000.

This works only while the two timestamps compared are less than 2^39 counts apart (about
9.2 minutes at 1 ns). Windows are 32-bit registers, so they are always below 2^39. The
sequencer's quiet timeout (``SEQ_TIMEOUT``) is a 32-bit count of ``clk_core`` cycles, at
most about 4 s, so a step's match is never older than half the wrap period when it is
compared. Events are compared only with events that are a few cycles apart.

The merger lets the oldest head leave only after it has waited ``HOLD`` cycles in its
buffer (default 2). Two effects make a later arrival carry an older or equal stamp.
First, a 1 ns count lasts longer than the 941 ps cycle, so one count can be sampled at two
consecutive edges, and two ports can stamp the same count one cycle apart. Second, the
MACs' paths from their stamping points to the tile pins can differ by up to one cycle.
HOLD = 2 covers one cycle of each. It relies on every tile having the same latency, so
that the order at the tile pins is the order at the buffers, and on a record taking part
in the compare from the cycle it enters its buffer, before it has waited.

Take ports 1 and 3 stamping the same count, port 3's frame ending one cycle before port
1's. Port 3's record is ready to leave first, but port 1's record is already at its head
and counts as older (equal stamps go to the lower port), so nothing leaves until port
1's record has waited too. Both then leave in one cycle, port 1 first. The cost is a
cycle without a departure. At the line rate of minimum frames, about 1.12 events a cycle
for eight ports, the buffers make it up within a few cycles. At the tile's peak of one
beat a cycle, exactly 2 events a cycle, it is never made up, so a throughput measurement
at that rate must use a timebase that advances once per cycle.

The integration requirements follow from this. All MACs stamp from one timebase that
advances at most once per ``clk_core`` cycle and at least once every two, and their paths
from stamping point to tile pin differ by at most one cycle. The exact rule is in *Ports
and registers*, section MAC receive stream, and the integrator's version, with the
``HOLD`` needed for other timebases, in *Integration notes*.

Floorplan
---------

Tile
~~~~

The tile is a 5:1 strip with its rows along the length. The MAC pins are on the outer
short edge and everything else on the inner one. Units are placed in pipeline order from
the MAC edge inwards: input stage and header extractor, pattern matcher, key conditions
and flow tracker, then counters, event former and registers next to the inner pins.
Signals use M2 to M6. The key, the beat and the payload window run along the strip on M2,
M4 and M6, so the grid's M6 straps take only as many horizontal tracks as the IR drop needs
(see `Power grid and IR drop`_).

The first estimate is 27,000 cells of about 0.16 um2 on average, 4,300 um2 of cells. At
57% starting utilization the core is 7,544 um2, and at 5:1 its height h gives 5h^2 =
7,544, so h = 38.8 um and the length is 194 um. Rounded to whole rows of 0.27 um this is
144 rows.

=====================  =============  ===============  =============  =====================
Tile outline           Cell area      Core (um)        Utilization    Source
=====================  =============  ===============  =============  =====================
first estimate         4,300 um2      39 x 195         57%            planning estimate
at RTL freeze          4,149 um2      38.34 x 194.94   55.8%          floorplan, run r5
=====================  =============  ===============  =============  =====================

The floorplan sizes the core for 57% of the synthesized cells with their taps and port
buffers, then rounds the height up to whole row pairs and the length to whole sites, which
leaves 55.8%. The tile's core margins add 2.16 um to its length and 1.08 um to its height,
so the tile is 197.10 x 39.42 um.

Die
~~~

The top places the tiles in two stacks of four beside a central spine. The left stack is
placed as drawn (R0) and the right stack mirrored (MY), so that every tile's inner edge
faces the spine. Ports 0 to 3 are the left stack and 4 to 7 the right, each numbered from
the top. A column of top rows along each outer die edge holds the MAC port buffers and
the in-frame flags, and the spine holds everything else. Clamps, tile clock gates and the
event input registers sit at each tile's inner edge, and the merger and sequencer in the
middle of the spine. The flow can keep the merger, the sequencer and the buffers' head
and next-head registers, with every gate in front of these registers, in a region there
for global placement, between two bands of 9.72 um along the tiles for the rest of the
buffers (``MERGE_CLUSTER``). Run r26 routed the loop 8.8 ps worse with it than r25
without it, and its ECO could not recover the loop, so the region is left out.

Tiles in a stack touch only at their long edges, where no signal pins are, so the
channels between them need only a few rows. The spine's width comes from the top's
cells. About 1,600 of the first estimate's 18,000 are port buffers in the outer columns,
and the rest, about 2,600 um2, need about 4,600 um2 at 57%, or about 29 um over the
stack's height.

The spine's width, 51.84 um, is what 57% of the top's cells gave at RTL freeze (run
r5), and it is kept so that the die keeps its outline (the specification's goal on
die_area_um2). The registered head order of the merger, added after RTL freeze, took
the top's netlist to 5,688.1 um2 of cells, which start at 64.3% of the 8,846.0 um2 of
spine rows (r30's floorplan database, read by ``make utilization``). The event buffers'
waiting register then added one record of storage per port, about 480 flops, and the
top's cells start at 67.4% of the same rows (5,964.4 um2, r37). The top has routed and
met timing on the flow's extraction from that start (r37), so the plan takes 67% as the
top's start: ``make utilization`` holds the top to 67% and the tile to the
requirements' 57%, each within 2 points. The top's ``CORE_UTILIZATION`` setting of 0.57
sizes nothing since the spine was frozen, and no check reads it. The setting that sizes
the top is ``SPINE_WIDTH``.

==========================================  ==============  ==============
Part                                        Width (um)      Height (um)
==========================================  ==============  ==============
MAC buffer columns, 2 x 3                   6
tiles, 2 x 194.4 across, 4 x 38.9 up        388.8           155.5
channels, 2 x 2 beside the spine            4
channels, 3 x 1.08 between tiles                            3.2
spine                                       31
die edge, top and bottom                                    1.3
**die (first estimate)**                    **about 430**   **about 160**
**die at RTL freeze**                       **459.216**     **172.800**
==========================================  ==============  ==============

At RTL freeze the top's own cells are about 5,030 um2 after synthesis, more than twice the
estimate, and the spine is 51.84 um wide with tile channels of 3.78 um. The floorplan then
reads 51.8% of its rows in use, and 56.9% of the spine's rows before the taps (run r5).

Every channel stays well within the 10 um allowed. The top owns M1 to M7 outside the tiles
and M8 and M9 everywhere.

The channels between tiles hold no rows, so a net between a buffer column and the spine
crosses a stack with no repeater, about 200 um. On M2 (46 ohm/um) such a net read 547 ps
of slew at sign-off (run r19), so the route stage and the routed ECO give M2 no
global-route capacity over the stacks, and these nets take M4 (20 ohm/um) or M6 (12 ohm/um)
(``CHANNEL_BLOCKED_LAYERS``, run r22). Laid side by side at the minimum spacing, their
coupling then dominated: one flag's scan input read 40.8 fF, 31.8 fF of it from two
neighbours, and 334.7 ps of slew at sign-off (run r30). The routed ECO gives every net
across a stack three times the minimum spacing on M4 to M7 and routes it again
(``CHANNEL_NDR_SPACING``, ``CHANNEL_NDR_LAYERS``, run r31: 205.7 ps).

Pins
~~~~

=====================================  ==================================================
Edge                                   Pins
=====================================  ==================================================
left and right, beside each tile       ``mac<p>_*`` of that tile's port, on M4
top, at the spine                      ``trig_valid``, ``trig_vector``, ``trig_timestamp``
bottom, at the spine                   ``mgmt_*``, ``pwr_*``, clocks, resets, ``scan_*``
=====================================  ==================================================

A MAC port has 194 pins over a tile's 39 um, one in every four M4 tracks. The bottom edge
carries about 215 pins over the spine's 31 um, on M5 and M7. A tile's inner edge has 151
pins at PATTERNS = 8.

Floorplan checks
~~~~~~~~~~~~~~~~

The floorplan check (``scripts/check_floorplan.tcl``) holds a level's placed database
and its flow settings to the targets of this section and of `Scan`_. CI places only
the tile, so every landing checks the tile's global placement (``4_gpl``), where its
chains are not yet stitched. The top is checked in ``make signoff`` by ``make
floorplan-top``, on its placement after scan stitching (``6_scan``), which is the first
database that holds its 36 chains. ``make floorplan-top-cases`` runs the top's bad
cases on the same database, and each must fail. Both verdicts are listed with the
other own checks.

.. list-table::
   :header-rows: 1
   :widths: 16 38 46

   * - Item
     - Tile, in CI
     - Top, in ``make signoff``
   * - utilization
     - every cell but fill over all rows, 57% within 5 points, with
       ``CORE_UTILIZATION`` at 0.57
     - logic cells in the spine over the spine's rows, 67% within 5 points, with
       ``SPINE_WIDTH`` and the spine's rows at 51.84 um
   * - shape
     - die and core 5:1 within 5%, long side horizontal
     -
   * - tiles and channels
     -
     - eight tiles, fixed, the left stack R0 and the right MY, no overlap, and every
       gap in a stack, buffer column, halo and blockage at most 10 um
   * - pins
     - ``mac_*`` on the outer edge, the rest on the inner one
     - ``mac<p>_*`` on the outer edge beside ``u_tile_<p>``, ``trig_*`` on the top
       edge and the rest on the bottom edge, both over the spine
   * - layers
     - pins and layer settings up to M6
     - pins and layer settings up to M7
   * - scan
     - every flop an SDFH
     - every flop an SDFH, chain 4t + c through chain c of ``u_tile_t`` and no flop
       of the top, chains 32 to 35 through the top's own flops on their clocks

The five points allow for what placement does to the netlist. Global placement takes
out the synthesis buffers and adds the port buffers, and the placement's repair adds
buffers and sizes cells up. The start itself is held more tightly by ``make
utilization``. A chain is followed through buffers, inverters, hold cells and clamp
gates, and the scan enable of every flop must come from ``scan_en``.

Power grid and IR drop
----------------------

The tile grid has M1 and M2 rails, M5 straps across the strip, M6 straps along it, and M7
straps across it, which are the tile's VDD_PORT and VSS pins. The top's M8 straps
run across the whole die in the order VDD_PORT, VSS, VDD, VSS and land on the tiles' M7
pins, and its M9 straps run the height of the die from the bumps. The four M8 VDD straps
over each tile cross the stack to feed the outer buffer column (see `Bumps`_). The spine
and the buffer columns have their own VDD and VSS straps from M5 to M7, and the spine has
its own M9 pitch.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Tile width (um)
     - Tile pitch (um)
     - Top width (um)
     - Top pitch (um)
   * - M1, M2
     - horizontal
     - 0.018
     - rails on every row
     - 0.018
     - rails on every row
   * - M5
     - vertical
     - 0.216
     - 5.4
     - 0.12
     - 5.4
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - 0.288
     - 5.4
   * - M7
     - vertical
     - 0.544
     - 5.4
     - 0.544
     - 10.8
   * - M8
     - horizontal
     -
     -
     - 1.6
     - 10.8
   * - M9
     - vertical
     -
     -
     - 1.6
     - 5.2 over the spine, 12.5 over the stacks

The pitch is that of one strap of each net, and the straps of the two nets of a layer sit
side by side.

In each region of the top the straps of M5, M7 and M9 are centred with as many groups as fit, so no
row end is more than about half a pitch from a strap. The spine's edges matter most,
because the tile clock gates, the clamps and the column clock drivers sit there.

The requirement is a static drop within 3% on each net at 1.25 times the workload power.
Static drop is linear in current, so at the workload power itself the drops may add to
3% / 1.25 = 2.4%. A tile's cells see the top's drop at the tile's M7 pins plus the tile's
own drop below them, so the two levels share the 2.4%.

==========================  ===================  =============
Net                         Tile                 Top
==========================  ===================  =============
VDD_PORT                    0.6%                 1.8%
VSS                         0.6%                 1.8%
VDD                         (none)               1.8%
==========================  ===================  =============

All figures are at the workload power, which is eight ports at line rate with minimum
frames and every condition hitting. The top gets three quarters because the long,
resistive part of the path is its own. M9 is thin in this kit (about 0.4 ohm per square in
sign-off), and on a grid up to M9 with each rail's bumps 50 um apart the sign-off tool's
ASAP7 notes show about 1.3% at 1.6 W/mm2. Our bumps of one net are sparser than that. A
tile's own path is short, since its M7 straps are a few um apart along the whole strip.
Sign-off's feed points are the M9 strap crossings under each bump.

The spine is the hard part of the top. The top's own cells draw about 12 mW at the
workload (run r11), nearly all of it in the spine, from two VDD bumps 100 um apart, and
each of those bumps covers three M9 straps of its net. A grid with half as many straps on
M5, M6 and M8, spine M9 straps 12.5 um apart, and 9.6 um without M5 or M7 at each side of
the spine dropped 4.79% on VDD and 2.71% on VSS (run r11). The grid in the table gives
1.19% and 1.14% on the same placement and power (run r14). Its straps cover 7.4% of the
spine's M5 tracks, 14.1% of its M6 tracks and 12.3% of its M7 tracks, and the top's
global route fills about 21%, 1% and 9% of those layers.

The tile draws its current unevenly. Its four beat copies, their clock buffers and the MAC
input buffers sit within 10 um of the MAC edge and draw about 1.5 mW of the tile's 8.5 mW
at the workload, about 150 uW per um of strip against 15 to 50 uW elsewhere (run r13).
With M5, M6 and M7 straps 10.8 um apart, that end dropped 1.37% on VDD_PORT and 1.34% on
VSS. Its current crossed up to 5 um of the thin row rails to an M5 strap and ran up that
strap to one of only four M6 straps of its net. With the same placement and power, M5
straps alone at 2.7 um gave 0.58%, and the grid in the table gives 0.32% on each net (run
r15). We chose it over a denser M5, which needs four times the via stacks from M2 and
their landings on M4 over the rails, because M6 is the least used horizontal layer in the
tile (16% at global route, against 60% on M2 and 47% on M4 in run r13). The tile's M5
straps take about 10% of the M5 tracks and its M6 straps about 14% of the M6 tracks, twice
as much as before. M7 carries no signal in the tile.

Bumps
~~~~~

Bumps are on a 50 um grid. VDD_PORT and VSS alternate over the stacks in a checkerboard,
and VDD and VSS alternate over the spine. For the first-estimate die we assume the grid is
placed with its first bump 25 um in from the die's lower left corner, which gives rows at
y = 25, 75 and 125 um and columns at x = 25 to 425 um. The column at x = 225 falls on the
spine.

=========  =================  ==========  ======
Net        Over the stacks    Spine       Total
=========  =================  ==========  ======
VDD_PORT   12                             12
VSS        12                 1           13
VDD                           2           2
=========  =================  ==========  ======

The spine column carries VDD, VSS, VDD from the bottom, because VSS already has twelve
bumps over the stacks. With three bump rows over four tiles of 39 um, the rows fall at
different heights on each tile. In each stack the bottom tile has a row across its
middle, the second and fourth tiles have one about 5 um inside an edge, and the third has
none. That tile sits between bump rows and gets its current only sideways, through M9
from the neighbouring rows and then down through M8, which is why the top's grid and its
share of the drop matter most there.

No VDD bump sits over the outer buffer columns either, so their current crosses a whole
stack on M8. At the workload we expect about 0.5 mA per column (780 buffers, planning
estimate). One M8 strap of 1.6 um across the 197 um from the spine is about 50 ohm at
0.4 ohm per square, so two straps would drop about 12 mV, 1.9% of 0.63 V and more than
the top's whole share. We therefore run four M8 VDD straps over every tile, 16 per stack,
which brings this part to about 1.6 mV.

Scan
----

Scan is inserted by the flow. Flops are swapped to SDFH by an odb script after the
floorplan and stitched by location after global placement, with one clock domain per chain
and no chain ending on a synchronizer's first stage. A tile has 4 chains, declared as ports
in its RTL (``scan_in[3:0]``, ``scan_out[3:0]``, ``scan_en``). The top carries each tile's
chains to its own ports, through the clamps on the way out, and adds its own: three on
``clk_core`` and one on ``clk_mgmt``. Port bit 4t + c is chain c of tile t, bits 32 to 34
are the top's ``clk_core`` chains and bit 35 its ``clk_mgmt`` chain.

``scan_en`` is the clock-gate test enable inside a tile, and ``scan_mode`` the test enable
of the tile clock gates in the top. In ``scan_mode`` the top also turns the clamps off and
releases the tile resets, overriding the power controller, so that chains run through the
tiles. The ASAP7 scan flop has only an inverted output, so data inverts at every flop of a
chain.

Vt and size
-----------

LVT is the default at both levels. SLVT is used only by timing repair and is at most 35%
of the cells at each level. RVT is not used.

The tile's size is set by ``PATTERNS``, the number of payload patterns, which the
requirements accept from 4 to 10 (planned 8). ``EV_BITS`` is ``10 + PATTERNS``. With the
pattern matcher about half of the tile, each pattern is about 1,700 cells, so the range
spans roughly 20,000 to 30,000 cells a tile. After the first synthesis, ``PATTERNS`` is set
to the value whose tile comes nearest 27,000 placed cells.

==========  ========================  =============
PATTERNS    Placed cells per tile     Source
==========  ========================  =============
8           27,000                    planning estimate
8           26,008                    placement, run r5
==========  ========================  =============

Size of the top
~~~~~~~~~~~~~~~

The top has no size parameter. The requirements estimated it at about 18,000 cells, and
with every unit at full size it came out at more than twice that: 38,165 cells after
synthesis and 39,984 after placement in run r11, so the plan took about 40,000 at RTL
freeze. The merger's registered head order, added after the freeze, brought the top to
43,320 cells after synthesis, 43,658 after placement and 44,721 after the routed ECO
(run r32). Its planned size is therefore about 44,000 own cells, and the whole design
about 8 x 27,000 + 44,000 = 260,000 cells against the requirements' 235,000. With the
tile and the top as placed in run r32 (26,978 and 43,658 cells) the total is about
259,500. Nothing is padded or cut to meet either estimate.

The table splits run r32's top by unit in three ways. The unit report
(``1_synth.units.rpt``) is a second mapping that keeps the hierarchy, so each unit is
optimized on its own. The flat netlists, after synthesis (``1_synth.v``) and after the
routed ECO (``10_eco.v``), keep unit names only on registers, so there a logic cell is
counted with the unit whose registers or output ports it feeds, and a cell that feeds
registers of two or more units is counted in a row of its own. For example, the register
read multiplexer of ``top_regs`` feeds the router's response registers, so the flat
columns count it with the router. The routed column leaves out the tiles and the
physical cells (140,617 fill cells and 4,426 tap and row-end cells), as the flow's
reports do, and gives the cells that the later stages add in rows of their own.

=============================================================  ==========  ==========  ==========
Unit                                                           Alone       Flat        Routed
=============================================================  ==========  ==========  ==========
event buffers (``event_buffer``)                               13,812      10,993      10,176
merger (``event_merge``)                                       21,483      10,104      8,801
logic feeding both the event buffers and the merger                        8,384       6,047
sequencer (``trigger_seq``)                                    6,482       6,312       5,751
top registers (``top_regs``)                                   3,486       1,765       1,593
request and response FIFOs (``cdc_fifo``, two)                 2,720       1,509       1,399
configuration router (``cfg_router``)                          822         1,633       1,431
clamps (``iso_clamp``, eight)                                  816         785         785
management interface (``mgmt_if``)                             344         575         519
trigger output (``trigger_out``)                               157         255         242
power controller (``power_ctrl``)                              157         136         133
in-frame flags, synchronizers, tile clock gates, scan output   119         111         108
gates and other logic at the top level
logic feeding registers of any other two or more units                     756         440
tie cells                                                                  2           13
clock tree buffers                                                                     284
timing and slew repair buffers and gate clones                                         4,510
hold buffers                                                                           684
port buffers and scan chain buffers                                                    1,805
**total**                                                      **50,398**  **43,320**  **44,721**
=============================================================  ==========  ==========  ==========

The unit report adds up to more than the flat synthesis, mostly in the merger: each of
its 168 compares (``stamp_order``, 112 for the next cycle's head order and 56 from
heads to next-heads within the cycle) is mapped alone there, at 120 cells, 42 of them
inverters. Global placement takes out the synthesis buffers (5,888 BUFx2), so the
logic rows shrink from the flat synthesis to the route, and the repair stages add the
buffers counted below them.

The event buffers and the merger, with the logic that feeds both, are about two thirds
of the top's logic (29,481 of 43,320 cells after synthesis). The buffers' slot
multiplexers are split in two levels so that the pop is the only late select. Every flop
maps to a DFFHQNx1, whose only output is inverted and which has no enable, so the
registers bring inverters and, where they have an enable, hold multiplexers.
Synchronizers are counted with the unit that contains them.

RTL freeze
----------

The RTL of both levels is frozen at ``PATTERNS`` = 8 with the outlines above: a tile of
197.10 x 39.42 um and a die of 459.216 x 172.800 um. The top's planned size is corrected
at the freeze from 18,000 to about 40,000 own cells, and to about 44,000 after the
merger's registered head order (`Size of the top`_). The floorplans
take these outlines from ``TILE_OUTLINE`` and ``SPINE_WIDTH`` since then, so later changes fill the same strip and
spine. The last change before the freeze
moved the tile's register read-back onto the registered request address (run r4 and
*Port tile design*, Register port). From here an RTL change needs a reason from a report,
a review or a failing test, and is recorded with it.

Changes after the freeze:

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
     - Effect on the netlist
   * - The flow tracker's in-flight assertion waits for the tile's first reset
       (``flow_tracker``, simulation only)
     - The top's gate-level runs on the routed netlist failed from seed 1 (run r9). With
       random two-state start values, tile 6 was clocked with ``rst_n`` high before the
       power controller had been reset, and its tracker's random state met the check at
       the first clock edge.
     - Synthesis ignores assertions, yet the tile's synthesized netlist changes with the
       block gone (25,498 cells against 25,538). We have not traced why. The tile's
       database of run r8 comes from the RTL before the change.
   * - Four copies of the beat, keep and carry registers, one for each pair of patterns
       (``rx_input``, ``pattern_match``)
     - The tile's detailed route did not converge (run r8, 45,370 markers), with 83% of
       the markers over the pattern matcher, where about 1,300 nets crossed a cut of the
       strip (run r12). About 520 of them were branches of the beat's buffer trees.
     - 504 more flops (5,949). Alone, the copies did not lower the count at the cut,
       since the read-back below still pulled the patterns apart (run r13).
   * - Pattern and condition words are read back through a chain of OR gates, one stage
       per pattern and condition (``tile_regs``, ``read_merge``)
     - With the single read multiplexer at the inner edge, the 2,176 pattern and
       condition register bits ran to it, and their registers sat between it and their
       compares. Tied off in a trial placement, this read-back accounted for about 700 of
       the nets across the matcher and the key compares (run r13).
     - 480 kit OR gates in 15 stages of 32. The placed tile has 27,247 cells at 59.7% of
       its rows, and the worst cut of the strip holds about 1,060 nets against about 1,300
       before (run r13).
   * - Scan outputs are held low outside scan mode (``amphibole_trig``). The flow stitches
       the top's four chains onto the tied inputs of their gates.
     - ``scan_out[35]`` was unknown after reset in the four-state runs, and in func the
       tile scan outputs were timed to the pins, where the routed ECO's slew buffers made
       them miss setup by up to 109.5 ps (run r11).
     - 36 AND gates on ``scan_mode``. In func and port_off the scan outputs are constant.
   * - Each stage of the read chain joins two slots with a kit OR3 gate, so the chain is 8
       levels deep instead of 15 (``tile_regs``, ``read_merge``)
     - The tile's first clean route missed setup at SS by 9.1 ps on 26 endpoints (TNS
       -81 ps), mostly on the read from ``request_address`` through the 15 OR2 stages of
       the chain, about 470 ps, into ``cfg_rsp_rdata`` (run r13 sign-off).
     - 224 OR3x2 in 7 stages in place of 480 OR2x2 in 15, and an OR of patterns 0 and 1 at
       the chain's head. The response still comes exactly two cycles after the request.
   * - The merger holds the order of every pair of heads in registers. It compares, a
       cycle ahead, each record that the pops can bring to a port's head (the head or
       the next-head after the load) with those of every other port, and the pops pick
       the results (``event_merge``, ``event_buffer``). Heads are still compared with
       next-heads within the cycle, for the second record. The compares are carry trees
       of (generate, propagate) pairs (``stamp_order``).
     - Setup on the merger's loop failed on the extracted top in every routed run: -34.7
       ps in r11, -15.6 ps in r19, and -46.6 ps after the route and -29.5 ps after the
       ECO in r22, with r16's sizing at -5.2 ps. In r22 the worst path ran from
       ``head_time`` through the 40-bit compare and the rank into ``first_bitmap``, 21
       levels against the budget of 22. The route took 22.6 to 65 ps from the estimate
       (r15, r19, r22), so sizing alone could not close it.
     - 112 compares for the next cycle and 56 within it, in place of 84 within the cycle.
       Flat synthesis gives 43,328 cells and 5,344 um2 (38,433 and 4,723 before).
       Latency stays at 14 cycles, and two events a cycle still leave at saturation.
       Placement figures are in *Top design*, Size and timing.
   * - A record that arrives at four full slots waits its entry cycle in a waiting
       register and is dropped only if the head does not leave in that cycle
       (``event_buffer``)
     - A record that arrived at a full buffer in the cycle its head left was dropped,
       against *Ports and registers*, Requests that meet. The drop was decided while the
       record was still in the input register, a cycle before the head could leave. The
       full buffer bursts of the top bench's ``config`` run fail on the RTL before the
       change.
     - One record of storage per port (time, bitmap and valid). Synthesis gives 44,996
       cells and 5,586.2 um2 (43,328 and 5,344.3 before). Latency and the merge's timing
       are unchanged.
   * - A pattern whose enable bit is 0 clears its sticky hits and takes no new ones, and
       the sticky clock gate also opens while a disabled pattern holds a hit
       (``pattern_match``)
     - A pattern cleared, rewritten and set again under the enable rule inside one
       frame kept the hits of the old and mixed words, since the enable was applied only
       at the frame end. The tile bench's ``pattern_rewrite`` run fails on the RTL before
       the change. *Ports and registers*, Payload patterns, states the rule that the
       matcher now meets.
     - Synthesis gives 26,452 cells and 3,911.5 um2 (26,521 and 3,919.5 before).
