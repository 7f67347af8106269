Integration notes
=================

amphibole-trig is a hard block with two supplies. Eight port tiles on VDD_PORT take the
receive streams of the chip's eight 100GbE MACs, and a top on VDD merges their events
into a trigger for the capture controller. The chip's power controller switches VDD_PORT
off at its regulator while the analyzer idles, through a handshake with the block. The
behaviour at every port is specified in *Ports and registers*, and the power handshake in
*Power sequencing of VDD_PORT*.

Die and pins
------------

The die is 459.216 x 172.800 um, the outline frozen at RTL freeze and held by the
specification's limit on the die area. The tiles stand in two stacks of four beside a
central spine that holds the top's own logic. A column of top rows along each outer edge
holds the MAC port buffers and the in-frame flags. Ports 0 to 3 are the left stack and 4 to
7 the right, each numbered from the top, and each port's MAC pins sit on the die edge
level with its tile. The positions below were read from the floorplan of run r22 and are
fixed by the floorplan script.

===========  ===========  ======================  ======================  ==============
Tile         Orientation  x (um)                  y (um)                  MAC pins
===========  ===========  ======================  ======================  ==============
0, 4         R0, MY       5.508 to 202.608,       131.760 to 171.180      left, right
                          256.608 to 453.708
1, 5         R0, MY       as above                88.560 to 127.980       left, right
2, 6         R0, MY       as above                45.360 to 84.780        left, right
3, 7         R0, MY       as above                2.160 to 41.580         left, right
===========  ===========  ======================  ======================  ==============

The spine runs from x = 202.608 to 256.608 um.

=================  ==============================================  ======================  =========
Pin group          Pins                                            Edge and place          Layer
=================  ==============================================  ======================  =========
MAC                ``mac<p>_tvalid``, ``tdata[127:0]``,            left (ports 0 to 3)     M4
                   ``tkeep[15:0]``, ``tlast``, ``tuser[47:0]``,    and right (4 to 7),
                   194 per port                                    beside the tile
trigger            ``trig_valid``, ``trig_vector[7:0]``,           top, x = 223.4 to       M5
                   ``trig_timestamp[39:0]``, 49 in all, grouped    228.0 um
                   in name order
management         ``mgmt_req_*`` and ``mgmt_rsp_*``, 134          bottom, spine           M5
clocks, resets     ``clk_core`` (x = 229.584 um), ``clk_mgmt``,    bottom, spine           M5
                   ``rst_core_n``, ``rst_mgmt_n``
power handshake    ``pwr_off_req``, ``pwr_rail_good``,             bottom, spine           M5
                   ``pwr_off_ack``
test               ``scan_en``, ``scan_mode``, ``scan_in[35:0]``,  bottom, spine           M5, M7
                   ``scan_out[35:0]``
=================  ==============================================  ======================  =========

The bottom edge carries 215 pins between x = 202.6 and 256.6 um. The pin placer assigns
them within that range, on M5 and M7 (in r22, 16 of the ``scan_in`` bits went to M7), so
the exact positions come with the LEF and the pin order of the hand-off.

The block routes signals on M2 to M7 and uses M8 and M9 over its whole area for its power
grid, so no chip route crosses it.

Supplies and bumps
------------------

=============  ==========  ===========================================================
Supply         Domain      Holds
=============  ==========  ===========================================================
VDD            PD_TOP      management interface, router, event path, sequencer, power
                           controller, clamps, tile clock gates, MAC port buffers and
                           in-frame flags
VDD_PORT       PD_PORT     the eight port tiles
VSS            both        common ground
=============  ==========  ===========================================================

VDD and VDD_PORT run at the same voltage (0.63 V at SS, 0.70 V at TT and 0.77 V at FF in the
UPF's port states), so there are no level shifters. VDD must be on whenever the block is
used. Every tile output passes an AND clamp on VDD in the top, so nothing from an unpowered
tile reaches the top.

The block's power pins are its M9 straps, fed from the chip's bumps on a 50 um grid. The
grid must be placed with its first bump 25 um in from the block's lower left corner in both
directions, which gives bump rows at y = 25, 75 and 125 um and columns at x = 25 to 425 um.
VDD_PORT and VSS alternate in a checkerboard over the stacks, and the column at x = 225 um,
over the spine, carries VDD, VSS and VDD from the bottom. The map is generated by the flow
(``flow/bumps.tcl``) into ``signoff/amphibole_trig.bumps.toml``, which also lists the M9
strap crossings under each bump that sign-off uses as feed points.

::

   y \ x (um)  25        75        125       175       225       275       325       375       425
   125         VDD_PORT  VSS       VDD_PORT  VSS       VDD       VSS       VDD_PORT  VSS       VDD_PORT
    75         VSS       VDD_PORT  VSS       VDD_PORT  VSS       VDD_PORT  VSS       VDD_PORT  VSS
    25         VDD_PORT  VSS       VDD_PORT  VSS       VDD       VSS       VDD_PORT  VSS       VDD_PORT

=========  =================  =====  =====
Net        Over the stacks    Spine  Total
=========  =================  =====  =====
VDD_PORT   12                        12
VSS        12                 1      13
VDD                           2      2
=========  =================  =====  =====

The top tiles of both stacks (ports 0 and 4) lie between y = 131.8 and 171.2 um, above the
last bump row, and get their current through M9 and M8 from the row at y = 125 um. The MAC
buffer columns have no VDD bump and are fed by four M8 VDD straps over every tile from the
spine.

IR drop budget
~~~~~~~~~~~~~~

The requirement is a static drop within 3% on each net at 1.25 times the workload power,
which is eight ports at line rate with minimum frames and every condition hitting. Static
drop scales with current, so at the workload power the drop may be 3% / 1.25 = 2.4%. The
block uses all of it, split per net between the levels, since a tile's cells see the top's
drop at the tile's pins plus the tile's own.

==========  ======  =====  =========================
Net         Tile    Top    Sum at the workload power
==========  ======  =====  =========================
VDD_PORT    0.6%    1.8%   2.4%
VSS         0.6%    1.8%   2.4%
VDD                 1.8%   1.8%
==========  ======  =====  =========================

The drops are measured from the M9 straps under the bumps. Nothing of the 3% is left for
the package, the bumps or the chip's grid above them, so the chip must deliver each
supply at its nominal voltage at the bumps, and any drop in front of them comes on top of
the block's budget.

The last measured figures are 0.32% on VDD_PORT and 0.27% on VSS in the tile (sign-off of
run r17), and 1.20% on VDD, 1.17% on VSS and 0.92% on VDD_PORT in the top (sign-off of run
r19, the ``ir`` check only). The two runs used different tile layouts, so their sum has not
been checked. Sign-off's power check gave 80.16 mW at TT for the whole block on the
workload run (r19).

Clocks
------

================  ===================  ===========================================================
Clock             Requirement          Clocks
================  ===================  ===========================================================
``clk_core``      1.0625 GHz (941 ps)  tiles, event path, sequencer, router, top registers, power
                                       controller
``clk_mgmt``      312.5 MHz (3.2 ns)   management interface, asynchronous to ``clk_core``
scan shift        100 MHz              both clocks, through the same ports
================  ===================  ===========================================================

The two functional clocks are asynchronous and may have any phase relation. Each tile gets
``clk_core`` through a clock gate in the top, and the top's tree treats each tile's clock
pin as a sink with the tile's own insertion. The block's port budgets count from the mean
arrival of the clock at the block's own port registers, which are the tiles' MAC input
registers and the in-frame flags for the MAC streams. The chip's clock tree must balance
the MACs' launching registers and the capture controller's registers against that
arrival.

The arrivals that the runs have recorded are these. They are figures of routed but not
signed-off layouts, and the hand-off Liberty views will carry the insertion of every port
register at SS, TT and FF.

================================================  ==========  ==========  =========================
From the ``clk_core`` pin to                      SS          FF          Source
================================================  ==========  ==========  =========================
the tiles' MAC input registers                    507.6 ps    293.9 ps    run r22, as the ECO took
                                                                          it from the tile's
                                                                          global-route views
the in-frame flags, left and right column         535.1 and   329.2 and   run r22, after the ECO
                                                  490.8 ps    293.3 ps
spread over all port registers                    33.8 ps                 run r19, ``port-skew``
================================================  ==========  ==========  =========================

The insertion to the registers behind the trigger outputs and the management streams has
not been recorded in a run and comes with the hand-off views.

Resets
------

================  =============================================  ==========================
Input             Minimum length                                 Note
================  =============================================  ==========================
``rst_core_n``    64 ns, and at least 68 ``clk_core`` and 20     asynchronous, active low
                  ``clk_mgmt`` edges
``rst_mgmt_n``    the same                                       asynchronous, active low
================  =============================================  ==========================

Both clocks must run while either reset is low. The two resets may be asserted alone or
together, in any order and at any time. What each one clears is in *Ports and registers*,
section Clocks and resets. In short, a reset of ``clk_core`` alone also takes the tiles
through their off state and the power-up path, so they need reconfiguring, and a reset of
``clk_mgmt`` alone loses only the management requests in flight.

Port budgets and loads
----------------------

=========================  ==========  ==============================================================
Ports                      Clock       Budget outside the block
=========================  ==========  ==============================================================
``mac<p>_*``               clk_core    input delay 376 ps, from the MAC's launching edge to the pin
``trig_*``                 clk_core    output delay 470 ps, from the pin to the capture controller's
                                       register, its setup included
``mgmt_req_*``,            clk_mgmt    1.6 ns for inputs and outputs alike
``mgmt_rsp_*``
``scan_*``                 both        30% of the period in each direction
``pwr_*``, ``rst_*``       none        synchronized inside the block, with one ``clk_core`` period
                                       allowed between each pin and its register
=========================  ==========  ==============================================================

The block's timing assumes a BUFx4_ASAP7_75t_R driving each input, 10 fF on each trigger
output (the first wire segment towards the distant capture controller, which the chip must
repeat), and 4 fF on the management outputs, ``pwr_off_ack`` and the scan outputs. Every
minimum delay is 0. The trigger outputs and ``pwr_off_ack`` come straight from registers,
and the MAC inputs reach only registers.

MAC streams and timestamps
--------------------------

Each MAC drives an AXI4-Stream without ``tready`` (128-bit ``tdata``, ``tkeep``,
``tlast``, 48-bit ``tuser``), at most one beat per ``clk_core`` cycle. The block cannot
stall it. The stream rules, such as ``tkeep`` on the last beat and no FCS in the stream,
are in *Ports and registers*, section MAC receive stream.

The block merges the events of the eight ports in timestamp order, with equal timestamps
going to the lowest port. It needs the MACs' timestamps to meet these requirements.

* All eight MACs stamp from one timebase of 40 bits or more, in ``tuser[39:0]``.
* The timebase advances by at most one count per ``clk_core`` cycle and at least once in
  every two cycles. A 1 ns count meets this.
* The MACs' delays from their stamping point to the block's MAC pins differ by at most
  ``HOLD`` - 1 cycles, one cycle with ``HOLD`` at its default of 2. ``HOLD`` is the number
  of cycles that an event waits in its buffer before it may leave (top register 0x01).

For a timebase that advances at least once every m cycles and delays that differ by up
to s cycles, ``HOLD`` must be at least m + s - 1. Each cycle of ``HOLD`` above 2 adds a cycle
of trigger latency. With the default, ``trig_valid`` rises at most 16 ``clk_core`` cycles
after the edge that samples a frame's last beat, when the event meets no other.

Timestamps are compared modulo 2^40, which orders two stamps correctly while they are less
than 2^39 counts apart. A 1 ns timebase wraps every 2^40 ns, about 18.3 minutes, and the
block handles the wrap by itself. Sequencer windows are 32-bit and the quiet timeout
(``SEQ_TIMEOUT``) is a 32-bit count of cycles, so no compare ever spans half the wrap.

Management interface
--------------------

The management processor uses a 64-bit AXI4-Stream pair on ``clk_mgmt``. Every request
is a single beat, and ``mgmt_req_tlast`` is ignored, so a packet of several beats is a run
of requests. Every request gets exactly one response beat, in request order, with
``mgmt_rsp_tlast`` set. ``mgmt_rsp_tvalid`` stays high with the same data until
``mgmt_rsp_tready`` is seen. The beat formats, the status codes and the registers are in
*Ports and registers*, sections Management requests and responses, Tile registers and
Top registers.

For example, a read of tile 3's ``INFO`` register with tag 5 is the request beat
0x0530_0001_0000_0000. While tile 3 is unconfigured and ``PATTERNS`` is 8, the response
is 0x0530_0101_0000_1208, with status 0, the ``UNCONFIGURED`` bit (40) set, and
``EV_BITS`` = 18 and ``PATTERNS`` = 8 in the read data.

``mgmt_req_tready`` is low during either reset and until both domains are out of it, and a
request in flight when a reset starts gets no response. Software should therefore time
out on its own side after a reset and resend.

Power handshake
---------------

The chip's power controller asks for VDD_PORT off with ``pwr_off_req`` and switches the
rail off only once the block answers with ``pwr_off_ack``. The block stops the tile
clocks, turns the clamps on and resets the tiles before it answers, 8 ``clk_core`` edges
after the request when no tile access is outstanding. ``pwr_rail_good`` tells the block
when the rail is back, and the tiles run again about 89 cycles after the request falls.
The edge-by-edge sequence, the owner's rules, aborts and rail faults are in *Power
sequencing of VDD_PORT*.

After every power-up the tiles are unconfigured. ``STATUS.UNCONFIGURED`` (top register
0x00, bits 7:0) has a bit set for each tile, every response from a tile carries the
``UNCONFIGURED`` bit, and a request to a tile before ``STATUS.RUNNING`` gets status 2.
Software rewrites each tile's conditions, patterns and thresholds with their enable bits
last and sets ``CTRL.ENABLE``. The top's registers are on VDD and keep their values.

Scan
----

================  ======  ================================================================
Port              Width   Use
================  ======  ================================================================
``scan_en``       1       shift enable
``scan_mode``     1       test mode, which opens the tile clocks and the clamps and
                          releases the tile resets
``scan_in``       36      chain inputs
``scan_out``      36      chain outputs, 0 while ``scan_mode`` is low
================  ======  ================================================================

Bit 4t + c is chain c of tile t (t from 0 to 7, c from 0 to 3), bits 32 to 34 are the
top's ``clk_core`` chains and bit 35 its ``clk_mgmt`` chain. Every chain stays in one clock
domain. The flow swaps every flop for a scan flop and stitches the chains by location, so
their lengths follow the layout. The lengths of the last stitched databases are below, 52,273
scan flops in all.

=====================  ========================  ===========================================
Chains                 Flops per chain           Source
=====================  ========================  ===========================================
0 to 31, tile chains   1,488, 1,488, 1,488 and   scan stitch of the tile in run r21, 5,949
                       1,485 for c = 0 to 3      flops per tile
32 to 34, clk_core     1,464, 1,464 and 1,462    scan stitch of the top in run r22
35, clk_mgmt           291                       scan stitch of the top in run r22
=====================  ========================  ===========================================

Shift runs at up to 100 MHz on both clocks with ``scan_en`` and ``scan_mode`` at 1, so one
load of the longest chain takes 14.9 us. Capture runs with ``scan_mode`` at 1 and
``scan_en`` at 0, and functional use holds both at 0. Because ``scan_mode`` overrides the
power controller, VDD_PORT must be on during test. The ASAP7 scan flop has only an
inverted output, so data inverts at every flop, and the chain order comes with the
scan-inserted netlist of the hand-off.

Power intent
------------

The top's UPF (``upf/amphibole_trig.upf``, IEEE 1801-2009) describes the block as the chip
sees it, and ``upf/port_tile.upf`` describes a tile alone, with its whole scope in PD_PORT
on its ``VDD_PORT`` and ``VSS`` pins. The top's file holds:

======================  ===========================================================
Item                    Content
======================  ===========================================================
supply ports and nets   ``VDD``, ``VDD_PORT`` and ``VSS``, each net on its own port,
                        and ``VDD_PORT`` and ``VSS`` on the same pins of every tile
PD_TOP                  the top's scope on ``VDD`` and ``VSS``, which holds every
                        top cell and the clamps
PD_PORT                 ``u_tile_0`` to ``u_tile_7`` on ``VDD_PORT`` and ``VSS``
power states            ``ALL_ON`` (both rails on) and ``PORT_OFF`` (``VDD_PORT``
                        off, ``VDD`` on); ``VDD`` off is not a legal state
``iso_tile_outputs``    every output of PD_PORT, located in the parent, clamped to
                        0 while ``clamp_n`` is low, powered from ``VDD``
``no_shift_port``       no level shifters, since both rails are at the same voltage
======================  ===========================================================

The clamps are already in the RTL, one ``AND2x2_ASAP7_75t_L`` per tile output in
``u_clamp_<t>``. The isolation strategy therefore names each of them with its tile pin
(``-instance``), and a tool must not insert cells of its own. The list is built in the
UPF from the bit order of the concatenation that feeds each ``u_clamp_<t>``, so it has
to follow any change of the tile's outputs, for example of ``PATTERNS``. Tile inputs
need no isolation, because an unpowered tile only takes current from the pins that the
top drives.

The flow's power grid stage takes the domains and the supply connections from the UPF.
OpenROAD's ``read_upf`` accepts only part of UPF 2.0 (no supply ports or nets and no
``-include_scope``), so the stage evaluates the file in a Tcl interpreter of its own that
records only those commands. No tool of the flow reads the isolation, and the sign-off
command does not judge UPF or which supply a cell is on. The clamps are covered by the
check below and by the four-state simulation with every tile output unknown.

Checking the UPF against the netlist
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/check_upf.py`` reads both UPF files with a Tcl interpreter and the top's
netlist, in which the tile is a black box. It stops at any UPF command or option that it
does not know. Each result is a line starting with ``ok``, ``note`` or ``FAIL``, and it
exits with 1 on a failure and with 2 when an input is missing. ``make upf-check`` runs it
on the top's final netlist.

.. code-block:: sh

   scripts/check_upf.py --upf upf/amphibole_trig.upf --netlist build/amphibole_trig/1_synth.v
   scripts/check_upf_cases.sh

================  =================================================================
Line              Fails unless
================  =================================================================
``upf``           both files are read to the end
``supplies``      every supply net and port that is named is created, every net is
                  on a top port, and every tile's supply pins are fed from
                  PD_PORT's nets
``states``        the states name defined port states, and one has both rails on
                  and one has ``VDD_PORT`` off with ``VDD`` on
``domains``       every element exists, every ``port_tile`` is in PD_PORT and every
                  other cell is in PD_TOP
``strategies``    every strategy that is named exists on a domain that exists, and
                  no level shifter shifts
``isolation``     every tile output pin drives exactly one input, on an AND2 cell of
                  PD_TOP whose other input is the strategy's isolation signal, and
                  that cell is the one the strategy names for the pin
================  =================================================================

The hierarchical names in the UPF (``u_clamp_0/gen_bit[5]/u_and``) are matched to the
flat names that Yosys writes (``u_clamp_0.gen_bit[5].u_and``). The check follows nets
through ``assign`` statements but not through buffers, so a buffer that the flow puts
between a tile pin and its clamp fails it. That happened in run r10, where hold repair put
605 buffers on 449 tile outputs. Since r11 the flow moves such buffers behind the clamps,
and the check passes on the routed ECO netlist of r11.

``scripts/check_upf_cases.sh`` first requires the good files to pass and then applies
each sed script in ``tests/cases/upf/`` to a copy of the top's UPF (``*.upf.sed``),
the tile's UPF (``*.tile.sed``) or the netlist (``*.v.sed``). The first line of a case
names the failure that it must cause. The cases include a tile left out of PD_PORT,
the clamps of one tile put into PD_PORT, a tile output that bypasses its clamp, a top
cell that reads a tile output ahead of its clamp, a clamp enabled by ``scan_mode``, a
wrong isolation signal, clamp value or instance map, a missing supply net, a missing
``PORT_OFF`` state and an unknown command. On the synthesized top the check passes and
all 15 cases fail with their expected lines. Of the 816 tile outputs, 784 reach their
clamps. The other 32 are ``ev_flow`` of every tile, which the top does not use, so
synthesis removed their clamps and the pins drive nothing. The check reports them as a
note and accepts a missing clamp only on a pin with no load.

Hand-off views
--------------

``make handoff`` writes the views for chip integration into ``build/handoff/``, from the
tile's final stage (``9_final``) and its views and from the top's routed ECO (``10_eco``)
and its GDS. Its rules depend on those files by make's usual rules, so after ``make
signoff`` it rebuilds nothing of the flow. ``make signoff`` itself runs it after the top's
GDS and before the top's sign-off, and writes the tile's pin order before the tile's
sign-off, because sign-off compares the committed pin order and bump map with the ones
just written. Without the top's routed files it stops at once, since
they have no rule in its make.

================  ======================================  ======================================
View              Files                                   Written from
================  ======================================  ======================================
GDS               ``gds/port_tile.gds``,                  the GDS rule of each level; the top's
                  ``gds/amphibole_trig.gds``              has the tiles merged
netlist           ``netlist/port_tile.v``,                the final stages' netlists
                  ``netlist/amphibole_trig.v``
PG netlist        ``netlist/*.pg.v``                      each routed database, with ``VDD``,
                                                          ``VDD_PORT`` and ``VSS`` on every
                                                          cell and tile
joined netlist    ``netlist/amphibole_trig_flat.v``       the tile's module ahead of the top,
                                                          which must link with eight tiles
LEF               ``lef/port_tile.lef``,                  the tile's own view, and the same
                  ``lef/amphibole_trig.lef``              script (``flow/views.tcl``) on the
                                                          top
Liberty           ``lib/port_tile_{ss,tt,ff}.lib``,       the tile's own views, and one session
                  ``lib/amphibole_trig_{ss,tt,ff}.lib``   per corner on the top
SPEF              ``spef/port_tile.spef``,                the final stages' extraction
                  ``spef/amphibole_trig.spef``
SDC               ``sdc/amphibole_trig_func.sdc``,        the top's constraints of each mode,
                  ``_port_off.sdc``, ``_scan_shift.sdc``  made self-contained
UPF               ``upf/amphibole_trig.upf``,             ``upf/``
                  ``upf/port_tile.upf``
pin order         ``pins/*.pins``                         each routed database
bump map          ``bumps/amphibole_trig.bumps``          the power grid's feed points
================  ======================================  ======================================

``manifest.txt`` lists every file with its level, view, corner or mode, size, SHA-256
and source, under the run's name (``make handoff RUN_NAME=<run>``, else "not named") and
the commit that it was built from, marked ``+changes`` where tracked files differed from
it. ``contents.txt`` is the same list without those figures.

The tile's Liberty views are the ones that the top's flow and sign-off read. Its fast
view carries the early clock-to-output of each output, 5 to 8 ps under the late path that
``write_timing_model`` writes (run r35), since the top reads hold from it. The top's own
fast view keeps the late arcs, because some of its outputs change through paths from
several startpoints, and a level that reads hold at the top's outputs from it must allow
for that. The top's views are written the same way, on the extracted parasitics with the
clock tree propagated, and each corner in a session of its own, because with several
corners loaded every view takes the slow corner's clock-to-output. Both levels' views
come from constraints without a driving cell on the inputs
(``constraints/port_tile/view.sdc`` and ``constraints/amphibole_trig/view.sdc``), since
``write_timing_model`` would count the driver into every input arc. Each input's setup
and hold is therefore one value. The tile's SS and TT views take it at an input
transition of 150 ps (``VIEW_INPUT_TRANSITION``) and give each data input a
``max_transition`` of 150 ps, so the top's repair keeps its nets to the tile pins within
the edge that the views assume. A slower edge at the pin lengthens the path inside the
tile beyond the view: in run r36, with an ideal edge in the view, the path from the
tile's ``rst_n`` to a clock gate's enable read 67.5 ps worse in flat timing at 249.5 ps
of slew on the pin. The tile's FF view keeps the ideal edge, the early case for hold. The
top's views are taken at an ideal input transition, so a level that uses them must keep
the slew at their inputs low. The views' clocks are at the functional periods. A top view
fails where its constraints, as read, set a driving cell or where a loaded net has no
parasitics. In development, ``trig_valid`` came out of ``clk_core`` after 621 ps at SS,
460 ps at TT and 369 ps at FF into the table's least load (1.44 fF), the tree's insertion
included. ``write_timing_model`` lists the supply pins (``VDD``, ``VDD_PORT``, ``VSS``)
as plain inputs without ``pg_pin`` groups, in the tile's views as well, so a tool that
needs those groups must add them.

The top's view constraints set no exception on ``scan_en``, ``scan_mode`` and the scan
outputs, because ``write_timing_model`` leaves out every arc that a false path covers. Each
top view carries these scan arcs, for every bit b from 0 to 35:

=================  ======================  ==================================================
Pin                Arc                     Related pin
=================  ======================  ==================================================
``scan_en``        setup and hold          the clocks of the scan flops that it reaches
``scan_in[b]``     setup and hold          the clock of chain b (``clk_mgmt`` for bit 35,
                                           otherwise ``clk_core``)
``scan_out[b]``    clock to output         the clock of chain b
``scan_out[b]``    combinational           ``scan_mode``
=================  ======================  ==================================================

The block's sign-off holds ``scan_en`` and ``scan_mode`` constant in every mode, so the
change of ``scan_en`` between shift and capture is timed only by the chip, on these arcs.
The chip's own constraints must hold both pins at 0 in its functional modes
(``set_case_analysis``), because the view carries no exception that would. Otherwise the
chip's functional timing includes the scan paths at the functional clock periods.

``flow/handoff/scan_arcs.tcl`` reads each top view as soon as it is written. It fails the
hand-off and deletes the view when one of these arcs is missing, when the view has a scan
bit beyond bit 35, or when the file cannot be read.

ASAP7 has one set of extraction rules (``rcx_patterns.rules``), and the flow extracts
once per level and reads that SPEF at every corner, as sign-off does. The hand-off
therefore has one SPEF per level, valid at SS, TT and FF.

The SDC files are the top's own constraint files with every sourced file inlined. The
port budgets count from the mean clock arrival at the block's port registers, which the
constraints get from a Tcl library of the sign-off installation (``/opt/signoff/sdc.tcl``).
That library is not inlined. Each of its results is resolved on the routed top into the
register clock pin that it names, for example::

   set core_outside [list -clock clk_core -reference_pin [get_pins {u_buffers.gen_port\[4\].slot_bitmap\[21\]$_DFF_P_/CLK}]]

A second session reads the self-contained file alone, and ``write_sdc`` must then give the
same constraints as the source files gave in the first session. In development this held
in every mode (5,490 lines in ``func`` and ``scan_shift``, 6,274 in ``port_off``).

Committed copies
~~~~~~~~~~~~~~~~

The pin order of both levels, the bump map and the contents list are committed in
``doc/handoff/``. Both sign-off configurations list them under ``[[rebuilt]]``, and
``make handoff-check`` compares them with the ones just built, so a stale copy fails.
After a change that moves a pin or a bump, the new file from ``build/handoff/`` is copied
over the committed one once the change is understood.

``make handoff-cases`` runs the cases in ``tests/cases/handoff/``, each of which must pass
or fail with the message on its first line. The bad ones are a pin moved inside the die
and a pin without a shape on a small placed design, a stale and a short pin order, a
missing built copy, feed points off the bump grid, two nets under one bump, bump counts
that disagree or are missing, an unreadable feed point file, a Liberty file without its
corner and an empty view in the manifest, a joined netlist without the tile's module or
with it renamed, the small scan design's view written under the scan setup exceptions,
checked for one scan bit fewer than it has, and cut short, a self-contained SDC with a
changed MAC budget or with the sign-off library still sourced, a file sourced through a
variable, a tile SPEF without the clock net, and view constraints with a driving cell.
The last five read the databases and views of the last ``make handoff``, and fail where
there are none.

What was built
~~~~~~~~~~~~~~

The final databases do not exist yet, so ``make handoff`` has run once, in development,
on earlier ones: the top of run r22 after its routed ECO, and the tile's routed database
of run r21 (its route stopped after ten passes with 596 markers, and no final stage), with
the tile's views of r21's global route. For the tile, the DEF, netlist and SPEF were written
from that database with the final stage's extraction rules, and its GDS by the tile's GDS
rule. None of these databases has passed sign-off, so none of these files is for
integration. All 26 cases passed, and so did the rebuilt check of both sign-off
configurations (``signoff run --only rebuilt``), which failed on a bump map with one bump
moved.

===================================  =========
File                                 Size (MB)
===================================  =========
``gds/amphibole_trig.gds``           129.1
``gds/port_tile.gds``                56.2
``netlist/amphibole_trig.v``         11.7
``netlist/amphibole_trig.pg.v``      16.8
``netlist/amphibole_trig_flat.v``    16.0
``netlist/port_tile.v``              4.3
``netlist/port_tile.pg.v``           5.4
``lef/amphibole_trig.lef``           0.30
``lef/port_tile.lef``                0.063
``lib/amphibole_trig_*.lib``         1.09 each
``lib/port_tile_*.lib``              0.25 each
``spef/amphibole_trig.spef``         85.7
``spef/port_tile.spef``              77.3
``sdc/amphibole_trig_*.sdc``         0.005 to 0.007
``pins/amphibole_trig.pins``         0.10
``pins/port_tile.pins``              0.020
``bumps/amphibole_trig.bumps``       0.002
``upf/*.upf``                        0.003 together
===================================  =========

The whole folder took 4 min 9 s with two jobs of one thread each, and came to 407 MB.
