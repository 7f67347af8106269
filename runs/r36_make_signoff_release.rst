r36: make signoff --release of 8d16ef1, and a second build
==========================================================

r36 is ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of commit 8d16ef1
into an empty build folder (build A), on this machine (15 cores, 48 GB), started at
14:13:43 UTC with its exit status captured. Beside it, a second clean clone of the same
commit built both levels into another empty folder (build B) with ``make levels`` at
``nice 10``, for the stage-by-stage comparison. Thread and job counts are those that
``make signoff`` pins: tile 8 threads, top 6, tile sign-off ``-j 6``, top sign-off ``-j
9``, own checks four at a time. Both builds were run as shell scripts that write the
start time and the exit status of make into files beside the build folders.

Result: the tile is signed off with ``--release``; the top's sign-off fails on setup by
4.0 ps on three endpoints, and the own check ``flat-timing`` fails on setup (-15.6 ps).
Flat hold at FF is +6.6 ps in every mode, above the +5 ps floor. Release 1.0.1 is not
declared. The two builds are equal at every stage of both levels (below).

.. image:: img/amphibole_trig_eco_r36.png
   :width: 640

The top after r36's routed ECO (``10_eco.png``, at half size). The long wire in the
channel between tiles 5 and 6 is the path into port 5's slot ages.

Steps
-----

``scripts/build_times.sh`` on build A (minutes from the start):

::

   step                 from (min)  minutes
   start                        0.0      0.0
   tile-early                   0.0      9.6
   tile-route-final             9.6     47.3
   tile-signoff                56.9     12.0
   own-tile                    68.9      1.9
   top-to-final                 9.6    105.6
   top-eco-gds                115.2     61.7
   handoff                    176.9      4.4
   own-netlists               181.4     33.6
   top-signoff                181.4     82.4
   own-reports                263.8      0.5
   whole run                           264.2

Stages: tile route 43.2 min, top tree 26.0, top route 68.0, top ECO 61.5.

``make signoff`` ended at 18:38 UTC with exit status 2 (its last test: the top's verdict
and one own check failed), 264.2 min after the start, within the plan's 6.5 hours.

The tile
--------

Sign-off with ``--release``, 29 checks passed in 12.0 min::

   SIGNOFF PASS port_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults

Its figures: setup +9.774 ps, hold +8.851 ps, 8.624 mW, 5,036.6 um2 of cells, 33,422
cells (301 SLVT); detailed route 43.2 min with 0 markers. The flow's report of the final
stage (setup +9.8 ps at SS, hold +6.8 ps at FF) equals that of r35's rebuilt tile with
the clock pin buffer. Against r32 (+10.9 ps, +8.5 ps, 8.619 mW, 33,431 cells) the pin
buffer is the change.

The top
-------

Stages of build A, from the stage reports (setup at SS, hold at FF, the flow's own
parasitics)::

   stage            setup    TNS       hold
   7_cts            -33.8    -131.3    +4.6
   8_grt (before)    -5.1     -16.6    -8.0
   8_grt (repair)   -34.0    -132.3    +5.0
   9_final         -152.4   -1446.9    +3.7
   10_eco (est.)    +15.0      0.0     +5.5
   10_eco            -4.0      -8.2    +5.1

The final stage's -152.4 ps is on four slot-age registers of port 5
(``u_buffers.gen_port[5].slot_age[12..15]``), which sit at the die's right edge in the
channel between tiles 5 and 6, on the right column clock. A route-stage repeater
(``wire10911``, BUFx24 at x = 253.8 um) drives their four NOR2 gates at x = 455 um over
200 um of channel wire: 45.6 fF, 365 ps of slew and 120.7 ps of wire delay at SS. In
r32 the same endpoints read -14.7 ps before the ECO (its worst, -18.1 ps, was
elsewhere).

The routed ECO repaired slew first (25 buffers on 27 nets, which took the worst path to
-31.8 ps against its 25 ps margin), then hold (124 buffers), then setup (807 resized
cells and 6 pin swaps, +15.0 ps estimated), touched 432 nets, and routed them to 0
markers. On the extracted layout setup read -4.0 ps on three of those endpoints: the
route took 19.0 ps from the repair's estimate, where r32's took 1.7 ps. 44,991 cells,
5,952.3 um2, 2,309 SLVT (5.1%).

Sign-off of the top with ``--release``, the tile's run in place (``-j 9``)::

   PASS  lvs          7 of 7 items passed, 484 s
   PASS  drc          3 of 3 items passed, 4062 s
   PASS  mutants      2 of 2 items passed, 4154 s
   FAIL  slack        43 of 45 items passed, 306 s
           fail setup/func/SS: -0.004001 ns (at least 0), head_time[219]$_DFF_P_/QN to
             u_buffers.gen_port[5].slot_age[13]$_SDFF_PP0_/D; 3 of 11298 endpoints miss
           fail setup/port_off/SS: -0.004001 ns (at least 0), the same path
   FAIL  record       17 of 19 items passed, 0 s
           fail setup_slack_ns: -0.004001, recorded as 0.016044 (within 0.0188)
           fail wire_length_um: 4.0352e+05, recorded as 3.8831e+05 (within 7.77e+03)
   SIGNOFF FAIL amphibole_trig (not signed off): 29 passed; failed: slack, record;
     not applicable: frozen, antenna, faults

Its figures: setup -4.001 ps, hold +6.563 ps, 81.301 mW (each tile at its own run's
8.624 mW), 5,952.3 um2 of cells, 403,520 um of wire (r32: 388,309), 33,740 timed
endpoints. Every other check passed, ``electrical`` included.

The wire length moved with the top's global placement, which since r35 stops at 16%
overflow where r30 to r32 stopped at 15.8% by the placer's divergence check; the
threshold swaps of the fix below leave every wire as it is.
``signoff run signoff/amphibole_trig.toml --only routing --record -j 4`` on build A
(3.2 min, its own ``--out``) renewed that one figure in ``runs/signoff.csv``::

   PASS  routing      6 of 6 items passed, 188 s
   N/A   record       1 figures were written to runs/signoff.csv, not compared
   figures: wire_length_um=4.0352e+05

Own checks
----------

19 of 20 pass: scan-tile, handoff, bumps, upf-check, fourstate-tile-x, fourstate-reset,
fourstate-cases, scan-top, scan-cases, power-netlist, power-cases, port-skew,
flat-cases, handoff-check, handoff-cases, ir-sum, slvt-share, utilization,
reports-cases. ``flat-timing`` fails.

``flat-timing`` (both netlists and their extracted parasitics in one session, every
mode at SS and FF) fails on setup only::

   FAIL func_ss: setup slack -15.6 ps, TNS -37.8 ps over 5 endpoints
   FAIL port_off_ss: setup slack -15.6 ps, TNS -37.8 ps over 5 endpoints

Hold at FF is +6.6 ps in every mode (``mgmt_req_tdata[19]`` into the request FIFO), and
the worst hold at the tile boundary is above that: the clock pin buffer and the early
fast view (r35) have taken the boundary from r32's +1.6 ps over the +5 ps floor.

The flat setup miss: the tile's reset input and its clock gates
---------------------------------------------------------------

Read on build A's flat timing and on the top's timing with the routed tile views. The
path runs from the top's ``pwr_tile_reset`` register through ``place8247`` (BUFx3),
which drives ``rst_n`` of tiles 0 to 3 on one 32.8 fF net, into each tile's input
buffer and five levels of placement buffers to the enable of
``u_header_extract.u_field_gate``'s clock gate, which sits early in the tile's tree.
At SS::

   tile 0, flat timing            slack -15.6 ps   rst_n slew 249.5 ps; input236 143.1 ps
   tile 0, top with tile view     slack +51.9 ps   setup arc at rst_n 263.2 ps (scalar)

The tile's view gives every input's setup and hold as one scalar, which
write_timing_model evaluates at the view's own input transition; the view's
constraints set no driving cell (a driving cell on ``clk_core`` would enter every arc),
so that transition is ideal. The top delivers 249.5 ps of slew to tile 0's ``rst_n``,
and the input buffer and its wire then take 143.1 ps, which the view does not see. The
view is 67.5 ps optimistic on this pin, and the top's own sign-off passes the path with
+51.9 ps. r32's flat timing read +7.3 ps on the same path into tile 4. Not fixed in
this run. The fix that the reading calls for: a transition budget at the tile's data
inputs, written into the view's constraints (``set_input_transition``) and required of
the top at the tile pins (``set_max_transition``), so that the view's scalar arcs
hold for every slew the top may deliver.

The top's setup miss and its fix
--------------------------------

The ECO's setup repair works on the extracted parasitics of the routed nets, but the
nets of its new buffers and resized cells are estimated until they are routed, and
here that route lost 19.0 ps on the channel path. The tile's final stage has answered
the same loss since r24 with threshold swaps on the extracted layout, which keep every
footprint and wire. Commit 1ec6593 runs those two scripts (``flow/vt_repair.tcl``,
``flow/vt_apply.tcl``, now given the stage and margin) at the end of the top's ECO, to
10 ps of setup (``ECO_VT_MARGIN``). On a copy of build A's ``10_eco.odb`` and SPEF, in
sessions outside make (3.4 min and 1.5 min at 2 threads)::

   [INFO RSZ-0094] Found 5 endpoints with setup violations.
   [INFO RSZ-0051] Resized 12 instances: 0 up, 0 up match, 0 down, 12 VT
   10_eco: 12 threshold swaps chosen
   10_eco: 12 threshold swaps made
   corner ss: worst setup slack 10.1, worst hold slack 22.0
   corner ff: worst setup slack 267.8, worst hold slack 5.1

``signoff run signoff/amphibole_trig.toml --only slack -j 2`` on that database (with
build A's tile views, in a folder of its own; 7.5 min)::

   PASS  slack        45 of 45 items passed, 447 s
   figures: period_ns=0.941 setup_slack_ns=0.01006 hold_slack_ns=0.006563

The study did not write a new GDS or run the other checks on it. A missing stage or
margin stops vt_repair.tcl (seen once: ``FLOW CHECK FAILED: threshold_swaps: VT_STAGE
is not set``). The next release run is the first build with the step.

The step through make: on a copy of build A's folders, in a clean clone of 2be0fd3 (the
flow of 1ec6593), ``make signoff-top-eco`` (64.6 min, exit status 0) ran the top's
final stage again (equal to build A's; its script had changed) and then the ECO with the
step, and wrote the GDS. The ECO's log::

   10_eco: 12 threshold swaps chosen
   10_eco: 12 threshold swaps made
   corner ss: worst setup slack 10.1, worst hold slack 22.0
   corner ff: worst setup slack 267.8, worst hold slack 5.1

Its swap list and ``10_eco.def`` are equal byte for byte to those of the sessions
above. In another copy, ``make tile THREADS=8`` ran the tile's final stage and views
again with the changed scripts (3.7 min): equal to build A's at every stage
(``compare_builds``: 13 equal, 0 differ). Sign-off was not run on this ECO.


The second build
----------------

Build B ran ``make levels`` from an empty folder, at ``nice 10`` and with an OOM score
of 1000, so that the kernel would end it before build A. Its course:

* Two tile routes (20.4 GB each in r32) and two top routes (19.3 GB) do not fit in 48
  GB. At 14:50, with both tile routes at 14 GB and both tops in their tree stage, build
  B's tile route was ended (its make stopped on the error, as intended) and build B's
  top make was stopped before its route (SIGSTOP), then resumed at 15:09 once build A's
  tile route had ended. Build B's top route ran beside build A's.
* 16:22: build B's tile, from its equal tree stage: ``make levels-tile``, beside build
  A's ECO. Then ``make signoff-top-eco``, whose route session the kernel ended (out of
  memory) at 17:29, beside build A's sign-off. 17:39: ``make signoff-top-eco`` again,
  from build B's final stage, its OOM score lowered to 500 under the clean-clone CI
  check (``.ci/run`` at ``nice 19``, OOM score 1000) that ran beside it from 17:58.

Each step is the command that ``make levels`` runs, at the same thread counts, and each
stage ran from inputs equal to build A's.

The comparison, by the script that ``make compare-builds`` runs::

   $ python3 scripts/compare_builds.py .../buildA .../buildB
   port_tile       1_synth      equal
   port_tile       2_floorplan  equal
   port_tile       3_pdn        equal
   port_tile       4_gpl        equal
   port_tile       5_place      equal
   port_tile       6_scan       equal
   port_tile       7_cts        equal
   port_tile       views_cts    equal
   port_tile       8_grt        equal
   port_tile       8_route      equal
   port_tile       9_final      equal but for the dates in 9_final.spef
   port_tile       views        equal
   port_tile       gds          equal but for the dates in 9_final.gds
   amphibole_trig  1_synth      equal
   amphibole_trig  2_floorplan  equal
   amphibole_trig  3_pdn        equal
   amphibole_trig  4_gpl        equal
   amphibole_trig  5_place      equal
   amphibole_trig  6_scan       equal
   amphibole_trig  7_cts        equal
   amphibole_trig  8_grt        equal
   amphibole_trig  8_route      equal
   amphibole_trig  9_final      equal but for the dates in 9_final.spef
   amphibole_trig  10_eco       equal but for the dates in 10_eco.spef
   amphibole_trig  gds          equal but for the dates in 10_eco.gds
   compare_builds: 25 equal, 0 differ, 0 missing

So two builds of one commit from empty folders are equal at every stage of both
levels, the tile's route with the clock pin buffer and the top's routed ECO included,
which earlier runs had not shown twice. Build B's ECO read the same -4.0 ps setup and
+5.1 ps hold. Build B was not signed off.

Memory
------

Build B's route sessions were ended twice for memory: once by hand (two tile routes and
a top route would not have fitted in 48 GB) and once by the kernel beside build A's
sign-off. Build A's steps were not ended. Beside build A's sign-off also ran the study
sessions of this record (the path and slew readings, the threshold swaps, and the two
``signoff run --only`` runs) and the CI check, so its times are those of a shared
machine. A second build beside ``make signoff`` needs its heavy stages (tile route, top
route, top ECO, each 16 to 20 GB) placed apart from build A's.

Tile inputs' slew at the top
----------------------------

Following that reading, a session on build A's ``10_eco.odb`` with the routed tile views
listed the worst slew over both corners at every tile input pin (1,984 pins,
``clk_core`` aside): 404 above 50 ps, 350 above 100 ps, 134 above 200 ps and 6 above 320 ps, the highest
358.3 ps at tile 4's ``cfg_req_addr[7]``. The 134 above 200 ps are ``cfg_req_addr``
(39), ``cfg_req_wdata`` (74), ``cfg_req_write`` (5), ``scan_in`` (12), ``rst_n`` (3) and
``scan_en`` (1). The tile's view gives its input pins no slew limit, so the top's repair
and sign-off's ``electrical`` check do not judge them, while in flat timing they reach
the tile's input buffers, whose limit is 320 ps. Not analysed further in this run; the
transition budget above would cover them.
