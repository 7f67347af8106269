r39: make signoff from an empty folder, and sign-off of the layout
===================================================================

r39 has two parts, both on commit 12a05bd, whose build inputs equal those of eeb8ee8 (the
commits between change only signoff/pending, runs/ and the documents), on this machine
(15 cores, 48 GB), at the thread counts that ``make signoff`` pins (tile 8, top 6):

* **Build A**: ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone into an empty
  build folder, started at 21:09:31 UTC, with no restart.
* **Sign-off in r38's folder**: ``make signoff SIGNOFF_FLAGS=--record TOP_SIGNOFF_JOBS=6
  OWN_JOBS=1`` from a clean clone of the same commit, linked to r38's build folder, at
  ``nice 5``, started at 22:30:02 UTC beside build A. Every stage's content stamp was
  current, so it built nothing and ran the tile's sign-off, the hand-off, the top's
  sign-off and every own check. The lower job counts kept the two runs within the
  machine's memory (see below); sign-off's ``-j`` and ``OWN_JOBS`` choose only how many
  checks run at once.

``make compare-builds`` of r38's folder against build A, after build A's routed ECO::

   port_tile       9_final      equal but for the dates in 9_final.spef
   port_tile       views        equal
   port_tile       gds          equal but for the dates in 9_final.gds
   amphibole_trig  9_final      equal but for the dates in 9_final.spef
   amphibole_trig  10_eco       equal but for the dates in 10_eco.spef
   amphibole_trig  gds          equal but for the dates in 10_eco.gds
   compare_builds: 25 equal, 0 differ, 0 missing

So the layout that r38 reached across its restarts is the one that a build from an empty
folder gives, and the sign-off in r38's folder is a sign-off of build A's layout. The
layout pictures are r38's (``runs/img/port_tile_route_r38.png`` and
``runs/img/amphibole_trig_route_r38.png``), since the databases are equal.

.. image:: img/amphibole_trig_route_r38.png
   :width: 800

The routed top (``10_eco.png`` of r38, at half size; build A's database is equal).

Sign-off in r38's folder
------------------------

``make signoff`` ended with exit status 0 after 126.8 min::

   signoff: tile  SIGNOFF PASS port_tile: 28 passed; not applicable: frozen, macros,
     antenna, levels, faults, record
   signoff: top   SIGNOFF PASS amphibole_trig: 30 passed; not applicable: frozen,
     antenna, faults, record

The top's checks, with their times from the start of its sign-off::

   PASS  lvs          7 of 7 items passed, 474 s
   PASS  electrical   19 of 19 items passed, 1317 s
   PASS  slack        45 of 45 items passed, 1317 s
   PASS  routing      6 of 6 items passed, 2493 s
   PASS  bench        16 of 16 items passed, 2593 s
   PASS  coverage     3 of 3 items passed, 4308 s
   PASS  ir           3 of 3 items passed, 4367 s
   PASS  gatesim      24 of 24 items passed, 4796 s
   PASS  drc          3 of 3 items passed, 6222 s
           note: the deck ran on 166 of the die's 828 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 6270 s
   PASS  sdc          30 of 30 items passed, 6817 s

lock, rebuilt, placement, size, design, structure, crossings, equiv, grid, parasitics,
corners, macros, power, rtl, clocks, constrained, exceptions, levels and goals passed
too. Figures (``runs/signoff.csv``): setup +10.757 ps at SS, hold +7.126 ps at FF,
84.924 mW, 6,167.5 um2 of cells, 381,710 um of wire, 36,572 timed endpoints, 12
exceptions over 828 endpoints. The worst slew is 234.2 ps (``place8663/A``, FF) against
320, and 120 ps at a tile data input (``u_tile_6/cfg_req_wdata[23]``, SS) against the
tile view's 150.

The tile's sign-off gave the figures of r38 (setup +11.756 ps, hold +12.646 ps, 8.9745
mW, 263,636 um of wire, worst slew 284.3 ps).

Mutants: the tile 30 of 30 and 19 of 20 (survivor 108, ``frame_end_compare`` held at 1 in
the event stage's count gate); the top 27 of 30 (one set aside by rule and redrawn) and
20 of 20 (one more proved equivalent). The top's survivors are the three that
*Verification*, Top-level bench, explains: ``head_valid[7]`` held at 1 in the merger's
first select, the clamp of tile 4's bit 88 held open, and the test pin of tile 1's
request clock gate held at 1.

Own checks, all 22 pass: bumps, flat-cases, flat-timing, floorplan-top,
floorplan-top-cases, fourstate-cases, fourstate-reset, fourstate-tile-x, handoff,
handoff-cases, handoff-check, ir-sum, port-skew, power-cases, power-netlist,
reports-cases, scan-cases, scan-tile, scan-top, slvt-share, upf-check and utilization::

   func_ss          setup     10.8 clk_core clk_core head_time[202]$_DFF_P_/QN ->
                                   u_buffers.gen_port[5].slot_age[0]$_DFF_P_/D
   scan_shift_ff    hold       7.1 clk_mgmt clk_mgmt mgmt_req_tdata[13] ->
                                   u_request_fifo.words[65]$_DFFE_PP_/D
   flat timing: PASS
   PASS utilization: start within 2 points of its target (port_tile 58.1% of 57%,
     amphibole_trig 67.4% of 67%)
   PASS slvt_share: at most 4.12% SLVT (amphibole_trig), limit 35%
   PASS ir_sum: worst net VSS at 1.487% of 2.4%
   Worst MAC input hold slack in the flat run 16.8 ps
   port register skew: PASS

``scripts/build_times.sh``::

   step                 from (min)  minutes
   tile-signoff                 0.1     12.4
   own-netlists                12.6    100.7
   top-signoff                 12.6    113.8
   own-reports                126.4      0.4
   whole run                           126.8

An earlier start of the same command in r38's folder, at 21:10 with the pinned job counts
and ``nice 15``, was stopped by its process group 29 minutes in, after the tile's
sign-off had passed (28 checks) and 8 minutes into the top's. Beside build A's tile
route and the top's tree it had taken the machine to 42.6 GB of 48 in use, with the
top's route still to come. Its logs were overwritten by the run above.

Build A
-------

The tile signed off at 87 min with the same figures and 28 checks passed. The top's
routed ECO gave, line for line, r38's log (setup at SS, hold at FF)::

   stage 10_eco_before   setup -27.2   hold +4.5
   [INFO RSZ-0038] Inserted 25 buffers in 22 nets.
   [INFO RSZ-0032] Inserted 103 hold buffers.
   [INFO RSZ-0051] Resized 461 instances: 0 up, 0 up match, 0 down, 461 VT
   eco: 270 nets touched
   eco: route stopped on u_buffers.gen_port\[3\].wait_time\[5\]$_DFFE_PP_/SI, whose net
     _02737_ is routed again
   extracted repair: 1 slew misses, worst hold 8.6 ps (margin none)
   [INFO RSZ-0038] Inserted 3 buffers in 3 nets.
   eco: repair round 2: clean
   10_eco: 6 threshold swaps made
   corner ss: worst setup slack 10.8, worst hold slack 24.8
   corner ff: worst setup slack 273.4, worst hold slack 8.6

The router's first session, which stopped on DRT-1231, ran about half an hour (pin access
3.3 min, then 11.9 and 11.7 min in the first two passes, from the log's ``DRT-0267``
lines) before the second routed the design again.

``scripts/build_times.sh`` to the hand-off (minutes from the start)::

   step                 from (min)  minutes
   tile-early                   0.0      7.2
   tile-route-final             7.2     69.9
   tile-signoff                77.2      9.7
   own-tile                    86.8      2.5
   top-to-final                 7.2     99.4
   top-eco-gds                106.7    108.7
   handoff                    215.4      4.2

``make signoff`` of build A ended at 02:21:50 UTC with exit status 0, after 302.3 min
(5 h 2 min; the plan allows 6.5 hours), the first 88 minutes and the top's ECO beside
the sign-off in r38's folder::

   signoff: tile  SIGNOFF PASS port_tile: 28 passed; not applicable: frozen, macros,
     antenna, levels, faults, record
   signoff: top   SIGNOFF PASS amphibole_trig: 30 passed; not applicable: frozen,
     antenna, faults, record

   step                 from (min)  minutes
   own-netlists               219.6     29.6
   top-signoff                219.6     82.3
   own-reports                301.9      0.4
   whole run                           302.3

All 22 own checks pass, and the figures that ``--record`` wrote into its clone's
``runs/signoff.csv`` equal, file for file, those of the sign-off in r38's folder. The
top's sign-off ran its checks at ``-j 9`` (drc 3979 s, mutants 4007 s, sdc 4933 s) with
the same verdicts and the same mutant survivors.
