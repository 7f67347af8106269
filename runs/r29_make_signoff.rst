r29: make signoff from an empty build folder
=============================================

r29 is the first run of ``make signoff`` as one run, from a clean clone and an empty
build folder on this machine, with ``SIGNOFF_FLAGS=--record``. It started on commit
2b9e728 at 08:28 and ran alone on the machine but for the studies named below and
two runs of ``make ci`` from clean clones. Its own make reads the tile's settings (``LEVEL`` defaults to
``port_tile``).

Before it started, ``make signoff`` was rebuilt for time (commit 2c3eedf): the tile's
sign-off and its own check now run beside the top's build, and the top's sign-off
(``-j 9``) beside the own checks on the routed netlists (four at a time), with the
checks that read sign-off's reports last. The old order ran the own checks one after
another after the top's sign-off: on r26 and r27 they took about 2 h 30 min (1 h 46
min without flat timing), after 2 h 17 min of the top's sign-off.

Two changes went into the checkout while it ran, each to a stage that had not started
yet: the ECO's column clocks (commits b8acad7 and 8de891c, below), and the pending
rows of the top's setup and record (5524fba).

The tile
--------

.. list-table::
   :header-rows: 1

   * - Step
     - From (min)
     - Minutes
   * - tile to its tree stage and its tree-stage views (``tile-early``)
     - 0.0
     - 7.1
   * - tile route, final stage, GDS, routed views
     - 7.1
     - 52.2
   * - tile sign-off (``-j 6``)
     - 59.3
     - 10.0
   * - ``scan-tile``
     - 69.3
     - 2.1

The tile came out identical to r27 in every figure that sign-off records (26,521
synthesized cells, 5,037.1 um2 of cells, 267,400 um of wire, setup +10.919 ps, hold
+8.483 ps), and ``--record`` left ``runs/signoff.csv`` unchanged. Its detailed route
took 47.9 min (r27: 48 min 41 s from r24's tree stage). Sign-off::

   SIGNOFF PASS port_tile: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record

``signoff run signoff/port_tile.toml --release -j 4`` then ran on the same build in 884
s::

   SIGNOFF PASS port_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults

The top: the tile's settings reached it
---------------------------------------

The top reached its final stage in 98.0 min (synthesis 3.2, placement 3.8, scan 0.4,
tree 20.1, route 62.5, final 7.7), against 2 h in r26 and r28 on a shared machine. It
did not build what ``make LEVEL=amphibole_trig`` builds:

* its scan stage built a fanout tree for ``scan_en`` (``fanout tree of scan_en: 4717
  loads, ... 149 buffers in 3 levels``), which only the tile's settings ask for;
* its final stage chose and made 50 threshold swaps (``final: 50 threshold swaps written
  into build/amphibole_trig/9_final.def``), which only the tile's ``FINAL_VT_MARGIN``
  asks for, and read the database back from that DEF;
* its placement took the tile's padding of the header extractor's many-input cells.

The final stage read +10.6 ps of setup and +3.1 ps of hold on the extracted layout (r28:
-21.5 and +3.4). The routed ECO's repair reached +20.4 ps setup and +5.2 ps hold before
its route, and its column clocks were chosen within 2.9 and 3.1 ps of their target at SS and FF.
Its route then ended after 17 passes with 7 markers (3 shorts on M2, 1 short and 3
end-of-line keep-outs on M4) and stopped in the supply check::

   [WARNING ODB-0378] Global connections are not set up.
   FLOW CHECK FAILED: supplies: 281686 supply pins:
   FILLER_631_8456/VDD is unconnected
   Error: eco_route.tcl, 47 flow check supplies failed

Four of the 7 markers lie at (205.8, 1.4) um on M4 between ``net1623``, the root net
of the leaked ``scan_en`` tree, and ``net1625``, an input buffer's net at the die's
lower edge; the other three are M2 shorts of two nets that the ECO made against
placement buffers' nets and chain 35's scan input. They
were not analysed further, since the database they lie in is not what the flow builds;
r28's ECO route converged to 0 markers.

Cause. ``make signoff`` runs in a make of the tile's level, which reads
``flow/port_tile.mk`` and exports its settings into the environment of every make that
it starts, the top's included. Nineteen settings that only the tile's file sets reached
the top's stages that way, among them ``SCAN_ENABLE_TREE`` (read by the shared scan and
final stages), ``PLACE_PAD_MASTERS`` and ``PLACE_PAD_SITES`` (read by every stage's cell
policy) and ``FINAL_VT_MARGIN`` (read by the final stage). The top's stamps do not name
these settings, so nothing showed the difference. r28 and the runs before it were built
with ``make LEVEL=amphibole_trig`` and are not affected. The final stage's threshold
swaps rebuild the database from the DEF, which carries no global connection rules: the
top's ``8_route.odb`` holds 18 of them and its ``9_final.odb`` none (read with
``getGlobalConnects`` in a session of our own). The ECO's route session places fillers
and connects them by those rules, and its supply check then found them unconnected.
The tile's own final stage loses its rules in the same way, but no later stage of the
tile connects new cells.

Fix (commit c84a2c5). The Makefile drops every setting that a level file exports, and
``VIEW_STAGE`` and ``VIEW_DIR``, from the environment before it reads the level's own
file; settings given on make's command line stay. ``scripts/check_level_env.sh`` reads
the environment that the top's stages get under a make of the tile's level and fails on
any setting that only the tile's file sets; ``make ci`` runs it and its bad case
(``tests/cases/level_env/guard_off.args``, which empties the list and must fail).
Before the fix it lists all nineteen settings.

The top's folder of r29 was set aside, and the top was built again in the same checkout
from synthesis on r29's tile with the fix (run r30).

The ECO's column clocks
-----------------------

While r29's top was routed, flat timing and the port skew ran on r28's routed top with
r27's tile (``make flat-timing``, ``make port-skew``, two sessions at a time, 879 s):
flat timing passes in every mode and corner (worst: setup +4.4 ps at SS in
``port_off`` from ``mac1_tvalid`` into tile 1's clock gate enable; hold +4.3 ps at FF in
``scan_shift``), and the port skew fails::

   Skew over all port registers 51.8 ps, worst offset from the mean -30.3 ps (u_frame_2.in_frame$_SDFFCE_PN0P_)
   FAIL func_ss: u_frame_2.in_frame$_SDFFCE_PN0P_ is -30.3 ps from the mean arrival 492.4 ps
   FAIL func_ss: u_frame_1.in_frame$_SDFFCE_PN0P_ is -30.0 ps from the mean arrival 492.4 ps

r28's ECO had tapped both columns at the trunk's latest net with the smallest column
buffer and its edge drivers at BUFx24, and the flags still came 15.5 and 13.4 ps before
their target at SS: between the trunk's taps there was no later choice. The ECO now
sizes the edge driver (BUFx2 to BUFx24) with the column buffer. Without the merger's
placement region, four of port 5's ``slot_age`` registers sit beyond the right stack and
join the right column, whose BUFx2 then gave 86.6 ps of slew at the registers' clock
pins at SS on r28's final stage (67 ps with four loads; sign-off's bound is 60 ps at TT,
and r26 read 49.3 ps there with four loads). A pair is therefore taken only with at most
70 ps at the registers' clock pins and 200 ps on the column wire at SS. On r28's final
stage the search took a BUFx3 edge driver with a BUFx24 column buffer on the left and a
BUFx2 with a BUFx16f on the right: 1.1 and 3.4 ps from the target, 24 to 31 ps of slew at
the registers' clock pins and 137 and 151 ps on the column wires. r29's ECO made the same
choice.

The tile's layout is r27's (``img/port_tile_route_r27.png``), which r29 reproduced.

r30: r29's top again, with the fix
----------------------------------

r30 built the top again from synthesis in r29's checkout on commit c84a2c5, with r29's
tile, by the two steps that ``make signoff`` runs for it (``make signoff-top-build``,
then ``make signoff-top-eco``), 6 threads. Placement, tree and final stage came out
identical to r28's (43,658 cells and +1.6 ps after placement, 44,349 cells and -13.1 ps
after the tree, -21.5 ps and -121.9 ps of TNS after the final stage, +3.4 ps of hold):
the chain jump nets' new names changed nothing, and the top's stages again read only
its own settings. Its scan stage built no enable tree, and its final stage made no
threshold swaps. The top reached its final stage 99.4 min after it started, beside the ECO below and a run of ``make ci``.

Since r30 equals r28 up to its final stage, the ECO of commit 8de891c also ran ahead of
it on r28's ``9_final.odb`` in a folder of its own (6 threads; its picture alone failed,
for want of a display), for flat timing below. r30's own ECO and GDS then took 59.4 min
and gave the same result in every line below, pass by pass; its route session renamed
no net (``eco: 0 nets named like an instance renamed``), since the tree stage now names
the chain jump nets apart. Its column clocks, repairs and route::

   column clocks: left column tapped at clknet_0_clk_core_regs (was delaynet_10_clk_core) with BUFx3_ASAP7_75t_L driving BUFx24_ASAP7_75t_L, flags expected at ss 478.7, ff 286.8 ps against ss 479.8, ff 286.0
   column clocks: right column tapped at clknet_0_clk_core_regs (was delaynet_10_clk_core) with BUFx2_ASAP7_75t_L driving BUFx16f_ASAP7_75t_L, flags expected at ss 480.7, ff 282.6 ps against ss 479.8, ff 286.0
   [INFO RSZ-0038] Inserted 13 buffers in 19 nets.
   [INFO RSZ-0032] Inserted 90 hold buffers.
   [INFO RSZ-0051] Resized 348 instances: 30 up, 0 up match, 0 down, 318 VT
   eco: 304 nets touched

The route session converged in 9 passes (6,295 markers, then 694, 417, 40, 18, 16, 15,
15, 0), and the extracted ECO read::

   column clocks: left flags at ss 472.5 ff 282.6 ps
   column clocks: right flags at ss 477.1 ff 279.0 ps
   corner ss: worst setup slack 18.1, worst hold slack 11.5
   corner ff: worst setup slack 264.7, worst hold slack 5.0

   Pin                                   Limit   Slew  Slack
   u_frame_6.in_frame$_SDFFCE_PN0P_/SI   320.0  334.7  -14.7 (VIOLATED)

The flags now sit 13.6 and 17.5 ps later at SS than in r28 (458.9 and 459.6 ps), with
44,756 cells (4.1% SLVT). One slew miss remains, which r28 had too at 445.2 ps, with a
second one at 438.0 ps on ``wire10299/A``: the scan input of the right column's flag of
port 6 is one net of 205 um from a BUFx24 at the spine's edge (x 250.9 um) across the
right stack to the column (x 455.5 um), and its slew is the wire's. The chain order puts
one hop into each column and one out of it across a stack; such a net needs a repeater
in the channel between two tiles, as the route stage gives the other nets across the
channels, and none was placed on it. Sign-off's ``electrical`` would fail on it. This is
open.

Flat timing and the port skew on this ECO's netlist and parasitics with r27's tile (the
same as r29's), ``make flat-timing`` and ``make port-skew``, three sessions at a time::

   flat timing: PASS
   Skew over all port registers 37.9 ps, worst offset from the mean +21.4 ps (u_tile_7/u_rx_input.copy_data[260]$_DFF_P_)
   port register skew: PASS

At SS the flags now stand 476.0 to 485.2 ps against the port registers' mean of 492.5
ps (at most 16.5 ps before it; r28: 30.3), and at FF at most 6.8 ps before it. The worst flat
paths: setup +8.1 ps at SS in ``func`` from ``mac5_tvalid`` into tile 5's clock gate
enable, hold +5.7 ps at FF in ``scan_shift`` from tile 6's event stamp into the top's
buffer.

.. image:: img/amphibole_trig_route_r30.png

The routed top of r30 after its ECO.
