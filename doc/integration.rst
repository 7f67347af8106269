Integration notes
=================

amphibole-trig is a hard block with two supplies. Eight port tiles on VDD_PORT take the
receive streams of the chip's eight 100GbE MACs, and a top on VDD merges their events
into a trigger for the capture controller. VDD_PORT is switched off at its regulator by
the chip's power controller while the analyzer idles, through a handshake with the
block. This note gives what the chip needs to connect, power, clock, configure and test
it. The behaviour at every port is specified in *Ports and registers*.

Supplies
--------

=============  ==========  ===========================================================
Supply         Domain      Holds
=============  ==========  ===========================================================
VDD            PD_TOP      management interface, router, event path, sequencer, power
                           controller, clamps, tile clock gates, MAC port buffers and
                           in-frame flags
VDD_PORT       PD_PORT     the eight port tiles
VSS            both        common ground
=============  ==========  ===========================================================

VDD and VDD_PORT are at the same voltage, so there are no level shifters. VDD must be on
whenever the block is used. Every tile output passes an AND clamp on VDD in the top, so
nothing from an unpowered tile reaches the top. The UPF describes both domains, their
power states (both on, and VDD_PORT off) and the isolation on every tile output, placed
in the top and implemented by the clamp instances.

Power sequencing
----------------

This section is for the owner of the chip's power controller. The block's side of the
handshake is three signals.

=================  =====  ===============================================================
Signal             Dir    Use
=================  =====  ===============================================================
``pwr_off_req``    in     Asynchronous. High asks to switch VDD_PORT off, and low asks
                          for it back.
``pwr_rail_good``  in     Asynchronous. High while VDD_PORT is within its limits.
``pwr_off_ack``    out    From a ``clk_core`` register, so synchronize it on your side.
                          High when VDD_PORT may be switched off.
=================  =====  ===============================================================

To switch VDD_PORT off:

#. Raise ``pwr_off_req``.
#. Wait for ``pwr_off_ack`` to go high. Meanwhile the block stops sending configuration
   to the tiles, lets an outstanding tile access finish or time out (at most 32
   ``clk_core`` cycles), stops the tile clocks, turns the clamps on and resets the
   tiles.
#. Switch VDD_PORT off. ``pwr_rail_good`` may then fall, and the block ignores it.

To switch it on again:

#. Switch VDD_PORT on, and raise ``pwr_rail_good`` once the rail is within its limits.
#. Lower ``pwr_off_req``, before or after the first step. ``pwr_off_ack`` falls a few
   cycles after the block sees the request low.
#. When ``pwr_rail_good`` has been high for 64 consecutive ``clk_core`` cycles, the block
   runs the tile clocks for 16 cycles in reset, then releases reset, clamps and clocks.
   The tiles run about 90 ``clk_core`` cycles after both inputs are settled, which
   software sees as ``STATUS.RUNNING``.

The owner must follow these rules.

* Keep VDD_PORT on until ``pwr_off_ack`` is high.
* Do not raise ``pwr_off_req`` again until ``pwr_off_ack`` is low.
* Keep ``clk_core`` running for the whole sequence, because the handshake is clocked by
  it.
* Raise ``pwr_rail_good`` only for a rail that is within its limits. A glitch low
  restarts the count of 64 cycles, or powers the tiles down if they are running.

A request that falls before ``pwr_off_ack`` has risen does not abort the stop. The block
completes it, keeps ``pwr_off_ack`` low and brings the tiles back by the full power-up
path, so VDD_PORT must simply stay on. A fall of ``pwr_rail_good`` while the tiles are up
turns the clamps on at once and stops the tiles, and they come back by themselves once
the rail has been good for 64 cycles again, as long as the request is low. After a reset
of ``clk_core`` the block starts with the tiles off, clamped and in reset, and brings them
up by the same path when the request is low and the rail is good.

After every power-up the tiles are unconfigured. Their registers, counters and flow
tracker are back at reset values, ``STATUS.UNCONFIGURED`` (top register 0x00, bits 7:0)
has a bit set for each tile, and every response from a tile carries the ``UNCONFIGURED``
bit. Software must wait for ``STATUS.RUNNING``, since a request to a tile before then gets
status 2 (tile off). It then rewrites each tile's conditions, patterns and thresholds with
their enable bits last, and sets ``CTRL.ENABLE``, which clears the tile's bit in
``STATUS.UNCONFIGURED``. The top's own registers are on VDD and keep their values. The
sequencer also keeps its state across a power-down, so software that wants a clean start
clears and sets ``SEQ_CTRL.ENABLE``.

Clocks and resets
-----------------

================  ==============================  ==========================================
Input             Requirement                     Note
================  ==============================  ==========================================
``clk_core``      1.0625 GHz (941 ps)             tiles, event path, sequencer, power
                                                  controller
``clk_mgmt``      312.5 MHz (3.2 ns)              management interface, asynchronous to
                                                  ``clk_core``
``rst_core_n``    low for at least 64 ns          asynchronous, active low
``rst_mgmt_n``    low for at least 64 ns          asynchronous, active low
================  ==============================  ==========================================

The two clocks are asynchronous and may have any phase relation. Both must run while
either reset is asserted. 64 ns spans at least 68 ``clk_core`` and 20 ``clk_mgmt`` edges.
The two resets may be asserted alone or together, in any order and at any time. What each
one clears is in *Ports and registers*, section Clocks and resets. In short, a reset of
``clk_core`` alone also takes the tiles through their off state and the power-up path, so
they need reconfiguring,
and a reset of ``clk_mgmt`` alone loses only the management requests in flight.

The block's port budgets count from the mean ``clk_core`` or ``clk_mgmt`` arrival at its
own port registers, whose insertion delay the Liberty views give. The chip's clock trees
must balance the MACs' launching registers and the capture controller's registers
against that arrival.

=========================  ==========  =================================================
Ports                      Clock       Budget outside the block
=========================  ==========  =================================================
``mac<p>_*``               clk_core    the MAC's path to the pin may take 376 ps
``trig_*``                 clk_core    the path from the pin to the capture controller,
                                       setup included, may take 470 ps
``mgmt_req_*``,            clk_mgmt    1.6 ns each way
``mgmt_rsp_*``
``pwr_*``, ``rst_*``       none        synchronized inside the block
=========================  ==========  =================================================

The block's timing assumes a BUFx4_ASAP7_75t_R driving each input, 10 fF on each trigger
output (the first wire segment towards the capture controller, which the chip must
repeat) and 4 fF on the management outputs.

MAC streams and timestamps
--------------------------

Each MAC drives an AXI4-Stream without ``tready`` (128-bit ``tdata``, ``tkeep``,
``tlast``, 48-bit ``tuser``), at most one beat per ``clk_core`` cycle. The block cannot
stall it. The stream rules, such as ``tkeep`` on the last beat and no FCS in the stream,
are in *Ports and registers*, section MAC receive stream.

The block merges events from the eight ports in timestamp order, with equal timestamps
going to the lowest port. It can do that only if the MACs' timestamps meet these
requirements.

* All eight MACs stamp from one timebase of 40 bits or more, in ``tuser[39:0]``.
* The timebase advances at most once per ``clk_core`` cycle and at least once every two
  cycles. A 1 ns count meets this.
* The MACs' delays from their stamping point to the block's MAC pins differ by at most
  one ``clk_core`` cycle.

These hold with ``HOLD`` at its default of 2. For a timebase that advances at least once
every m cycles, and delays that differ by up to s cycles, ``HOLD`` must be at least
m + s - 1, and each cycle above 2 adds one cycle of trigger latency. With the default,
``trig_valid`` rises at most 16 ``clk_core`` cycles after the edge that samples a frame's
last beat, when the event meets no other.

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

Scan
----

================  ======  ================================================================
Port              Width   Use
================  ======  ================================================================
``scan_en``       1       shift enable
``scan_mode``     1       test mode, which turns the clamps off, opens the tile clocks and
                          releases the tile resets
``scan_in``       36      chain inputs
``scan_out``      36      chain outputs
================  ======  ================================================================

Bit 4t + c is chain c of tile t (t from 0 to 7, c from 0 to 3), bits 32 to 34 are the
top's ``clk_core`` chains and bit 35 its ``clk_mgmt`` chain. Every chain stays in one
clock domain. Shift runs at up to 100 MHz on both clocks with ``scan_en`` and
``scan_mode`` at 1. Capture runs with ``scan_mode`` at 1 and ``scan_en`` at 0. Functional
use holds both at 0. Because ``scan_mode`` overrides the power controller, VDD_PORT must
be on during test. The ASAP7 scan flop has only an inverted output, so data inverts at
every flop, and the chain order and lengths come with the scan-inserted netlist.

Pins and bumps
--------------

The die is 459.216 x 172.800 um, with two stacks of four tiles beside a central spine.
Ports 0 to 3 are the left stack and 4 to 7 the right, each numbered from the top, so
``mac0_*`` and ``mac4_*`` are at the die's upper corners and ``mac3_*`` and ``mac7_*``
at its lower ones.

=====================================  ======================================================
Edge                                   Pins
=====================================  ======================================================
left, beside tiles 0 to 3              ``mac0_*`` to ``mac3_*``, each beside its tile, on M4
right, beside tiles 4 to 7             ``mac4_*`` to ``mac7_*``, likewise
top, at the spine                      ``trig_valid``, ``trig_vector``, ``trig_timestamp``,
                                       on M5
bottom, at the spine                   ``mgmt_*``, ``pwr_*``, ``clk_core``, ``clk_mgmt``,
                                       ``rst_*``, ``scan_*``, on M5 and M7
=====================================  ======================================================

Every pin's edge, layer and position is in the pin order, ``doc/handoff/amphibole_trig.pins``
for the block and ``doc/handoff/port_tile.pins`` for a tile, both written from the routed
databases. The first MAC pin of the left stack, for example, reads::

   left   M4         0.120      2.988 input  mac3_tdata[0]

The block routes signals up to M7 and uses M8 and M9 for power over its whole area, so no
chip route crosses it. Its power pins are M9 straps under the chip's 50 um bump grid. The
block must be placed with a bump 25 um in from its lower left corner in both directions,
which puts three bump rows over the stacks and one bump column on the spine. VDD_PORT and
VSS alternate in a checkerboard over the stacks, and the spine column carries VDD, VSS,
VDD from the bottom.

=========  =====
Net        Bumps
=========  =====
VDD_PORT   12
VSS        13
VDD        2
=========  =====

The bump map, ``doc/handoff/amphibole_trig.bumps``, gives each bump's row, column, centre
and net, and the M9 straps under it that sign-off feeds.

Hand-off views
--------------

``make handoff`` writes the views for chip integration into ``build/handoff/``, from the
tile's final stage (``9_final``) and its views and from the top's routed ECO (``10_eco``)
and its GDS. Its rules depend on those files by make's usual rules, so after ``make
signoff`` it rebuilds nothing of the flow. ``make signoff`` itself runs it after the GDS
and before the sign-off runs, because sign-off compares the committed pin order and bump
map with the ones just written. Without the top's routed files it stops at once, since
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

The tile's Liberty views are the ones that the top's flow and sign-off read. The top's
are written the same way, on the extracted parasitics with the clock tree propagated, and
each corner in a session of its own, because with several corners loaded every view
takes the slow corner's clock-to-output. Both levels' views come from constraints without
a driving cell on the inputs (``constraints/port_tile/view.sdc`` and
``constraints/amphibole_trig/view.sdc``), since ``write_timing_model`` would count the
driver into every input arc. They keep ``scan_en`` and ``scan_mode`` free, so the scan
arcs stay in the view, and their clocks are at the functional periods. A top view fails
where its constraints, as read, set a driving cell or where a loaded net has no
parasitics. In development, ``trig_valid`` came out of
``clk_core`` after 621 ps at SS, 460 ps at TT and 369 ps at FF into the table's least load
(1.44 fF), the tree's insertion included. ``write_timing_model`` lists the supply pins
(``VDD``, ``VDD_PORT``, ``VSS``) as plain inputs without ``pg_pin`` groups, in the tile's
views as well, so a tool that needs those groups must add them.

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
with it renamed, a self-contained SDC with a changed MAC budget or with the sign-off library
still sourced, a file sourced through a variable, a tile SPEF without the clock net, and view
constraints with a driving cell. The last five read the databases and views of the last
``make handoff``, and fail where there are none.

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

Power intent
------------

The top's UPF (``upf/amphibole_trig.upf``, IEEE 1801-2009) describes the block as
the chip sees it, and ``upf/port_tile.upf`` describes a tile alone, with its whole
scope in PD_PORT on its ``VDD_PORT`` and ``VSS`` pins. The top's file holds:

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

Checking the UPF against the netlist
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/check_upf.py`` reads both UPF files with a Tcl interpreter and the top's
synthesized netlist, in which the tile is a black box. It stops at any UPF command or
option that it does not know. Each result is a line starting with ``ok``, ``note`` or
``FAIL``, and it exits with 1 on a failure and with 2 when an input is missing.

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
through ``assign`` statements but not through buffers, so it is meant for the
synthesized netlist and not yet for a placed one.

``scripts/check_upf_cases.sh`` first requires the good files to pass and then applies
each sed script in ``tests/cases/upf/`` to a copy of the top's UPF (``*.upf.sed``),
the tile's UPF (``*.tile.sed``) or the netlist (``*.v.sed``). The first line of a case
names the failure that it must cause. The cases include a tile left out of PD_PORT,
the clamps of one tile put into PD_PORT, a tile output that bypasses its clamp, a top
cell that reads a tile output ahead of its clamp, a clamp enabled by ``scan_mode``, a
wrong isolation signal, clamp value or instance map, a missing supply net, a missing
``PORT_OFF`` state and an unknown command.

On the current ``build/amphibole_trig/1_synth.v`` the check passes, and all 15 cases
fail with their expected lines. Of the 816 tile outputs, 784 reach their clamps. The
other 32 are ``ev_flow`` of every tile, which the top does not use, so synthesis
removed their clamps and the pins drive nothing. The check reports them as a note and
accepts a missing clamp only on a pin with no load.

The UPF is not yet read by the flow. OpenROAD's ``read_upf`` sources the file as Tcl
and knows only part of the standard, so on the floorplan database it stops at the
first line with ``invalid command name "upf_version"``. With the commands that it
lacks skipped, it also refuses ``create_power_domain -include_scope`` and
``set_isolation -isolation_power_net``, and accepts PD_PORT, the isolation strategy
without its supply and instance options, and the level shifter strategy. The sign-off
command does not judge UPF or which supply a cell is on, so the clamps are covered by
this check and by the four-state simulation with every tile output unknown.
