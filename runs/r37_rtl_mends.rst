r37: make signoff of the mended RTL
===================================

r37 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit 181c33a into
an empty build folder, on this machine (15 cores, 48 GB), started at 05:07:43 UTC with
its exit status captured. It is the first layout of both levels with the event buffers'
waiting register, the pattern matcher's sticky clear, the tile's setup views at 150 ps of
input transition with their ``max_transition``, the top's placement density of 0.75, the
top's scan-arc check in the hand-off and the floorplan check on the top. Thread and job
counts are those that ``make signoff`` pins (tile 8, top 6, top sign-off ``-j 9``). A
clean-clone CI run of 99b7d41 (``.ci/run`` with an empty HOME, at ``nice 19`` beside
r37) ran at the same time.

.. image:: img/port_tile_route_r37.png
   :width: 800

The routed tile of r37 (``9_final.png``, at half size).

Before the run: the top's placement
-----------------------------------

A first build of the same RTL at the old density (0.65) read -411.6 ps after the top's
placement stage, on the drop counters and the merger's slot times (20 to 23 levels, with
four nets of 36 fF and 130 to 190 ps of wire each). Its global placement had reached 16%
overflow only after spreading the spine's cells into the buffer columns::

   [INFO GPL-0110] Timing-driven: new target density: 0.7142289
         411 |   0.1587 |  4.545677e+05 |          |  2.55e-05 |
   [INFO GPL-1002] Placed Cell Area             7014.9401

The waiting registers add about 480 flops, and the top's cells after timing-driven growth
(7,015 um2) no longer fit the spine's 8,846 um2 of rows at 0.65. From the same floorplan
at 2 to 3 threads, in sessions outside make:

============  ============  ===================  ==================
Density       HPWL (um)     after global place   after placement
============  ============  ===================  ==================
0.65          454,568       -                    -411.6 ps
0.75          288,506       -9.6 ps              +6.2 ps
0.80          282,236       -23.8 ps             +3.4 ps
============  ============  ===================  ==================

The flow takes 0.75 (commit a291bdb), and r37's own placement read the same -9.6 and
+6.2 ps. The spine now starts at 67.4% (5,964.4 um2 of cells), and ``make utilization``
and the top's floorplan check take 67% as the plan's start.

On that first build, the tile's new view limits were tried on the top's global
placement: ``repair_design`` found 216 tile pins over 150 ps before repair and none
after, with 182 more buffers, and the worst slack into a tile pin stayed +144.4 ps at
that stage (+162.9 ps with the view without the limit).

Steps
-----

``scripts/build_times.sh`` on r37 (minutes from the start)::

``scripts/build_times.sh`` figures (minutes from the start)::

   step                 from (min)  minutes
   tile-early                   0.0      8.3
   tile-route-final             8.3     67.0
   tile-signoff                75.3     11.2
   own-tile                    86.6      2.3
   top-to-final                 8.3    113.1
   top-eco-gds                121.4    120.3
   handoff                    241.7      6.1
   own-netlists               247.8     40.2

The top's sign-off started at 247.8 min and was still running at 308 min, when the
landing of this session ended the run, so the run has no exit status.

The tile route took 67.0 min with its final stage (r36: 47.3), and the top's ECO and GDS
120.4 min (r36: 61.7): the ECO's router stopped once on a pin without an access point
(``DRT-1231`` on ``u_buffers.gen_port[3].wait_time[5]``'s scan input) and its second
session routed from the start, and the CI run shared the machine for 50 minutes.

The tile
--------

Sign-off, with ``--record``::

   FAIL  electrical   11 of 13 items passed, 180 s
           fail slew/func/SS: 4 pins over; worst _39915_/A 0.3775 ns (at most 0.32),
             beat_timestamp[8]$_DFF_P_/SI 0.3512 ns (at most 0.32)
           fail slew/scan_shift/SS: the same 4 pins
   PASS  slack        30 of 30 items passed, 182 s
   SIGNOFF FAIL port_tile (not signed off): 27 passed; failed: electrical;
     not applicable: frozen, macros, antenna, levels, faults, record

Figures: setup +11.778 ps, hold +9.484 ps, 8.975 mW, 5,072.0 um2 of cells, 33,945 cells
(196 SLVT), 263,742 um of wire, 26,452 synthesized cells; detailed route to 0 markers.
The four pins lie on two nets. Each is the QN of an SDFHx1 timestamp register
(``beat_timestamp[9]`` in the input stage, ``u_header_extract.last_timestamp[23]``) that
drives its inverter and the next flop's scan input over a long wire::

   _39915_/A                        0.320000    0.377469   -0.057469 (VIOLATED)
   beat_timestamp[8]$_DFF_P_/SI     0.320000    0.351246   -0.031246 (VIOLATED)
   beat_timestamp[9]$_DFF_P_/QN     0.320000    0.351167   -0.031167 (VIOLATED)
   _43607_/A                        0.320000    0.325050   -0.005050 (VIOLATED)

Read again on a copy of r37's tree stage, global route gives these QN nets 194.8 ps and
135.0 ps, and the route stage's repair left them alone at its margin of 0 and also at
20%. The route stage cannot see them, so they need a slew repair on the extracted
layout, which the tile's final stage does not make (the top's routed ECO does). Not fixed
in this session. The item stands in signoff/pending. r36's worst tile pin was 304.3 ps.

``scan-tile`` passed. The tile's view of the setup corner carries ``max_transition :
150`` on its 243 data inputs.

The top
-------

Stages, from the stage reports (setup at SS, hold at FF, the flow's own parasitics)::

   stage            setup    TNS       hold
   5_place           +6.2       0.0    (ideal clocks)
   7_cts            +26.2       0.0    +4.5
   8_grt (repair)   +19.8       0.0    +5.1
   9_final          -27.2    -453.3    +4.5
   10_eco (route)    -6.1              +5.7
   10_eco (swaps)   +14.5       0.0    +5.7

The ECO repaired slew on 22 nets (25 buffers), then setup (457 threshold swaps, one pin
swap), touched 184 nets and routed them to 0 markers in its second session. On the
extracted layout setup read -6.1 ps, and the threshold swaps that commit 1ec6593 added
took it to +14.5 ps with 15 swaps::

   10_eco: 15 threshold swaps chosen
   10_eco: 15 threshold swaps made
   corner ss: worst setup slack 14.5, worst hold slack 23.2
   corner ff: worst setup slack 272.2, worst hold slack 5.7

45,836 cells, 6,164.1 um2, 1,877 SLVT (4.1%). The hand-off's new check read each top
view::

   build/handoff/lib/amphibole_trig_ss.lib: setup and hold on scan_en and 36 scan_in bits,
     scan_mode and a clock to 36 scan_out bits

and the same for TT and FF.

Sign-off (``-j 9``), as far as it had come when the run was ended::

   FAIL  design       13 of 14 items passed, 48 s
           fail bench/runs: 13 runs (at most 12)
   PASS  lvs          7 of 7 items passed, 614 s
   FAIL  electrical   16 of 19 items passed, 1679 s
           fail slew/func/SS: 1 pins over; worst u_tile_0/scan_in[1] 0.1656 ns (at most 0.15)
           fail slew/port_off/SS, slew/scan_shift/SS: the same pin
   PASS  slack        45 of 45 items passed, 1679 s
   PASS  routing      6 of 6 items passed, 3015 s
   PASS  ir           3 of 3 items passed, 3378 s
   PASS  gatesim      26 of 26 items passed, 3494 s

lock, rebuilt, placement, size, structure, grid, crossings, equiv, parasitics, corners,
rtl, bench, macros, power and coverage also passed; drc, mutants and the rest had not
reported. The tile pin's limit is new: the tile's setup view gives its data inputs a
``max_transition`` of 150 ps, and the ECO's slew repair (20% margin on the extracted
parasitics) left this scan input above it once routed. Not read further.

Own checks
----------

17 of 18 that ran pass: scan-tile, handoff (with the scan-arc check), bumps,
upf-check, floorplan-top, floorplan-top-cases, fourstate-tile-x, fourstate-reset,
fourstate-cases, scan-top, scan-cases, power-netlist, power-cases, handoff-check,
handoff-cases, port-skew, flat-cases. ``flat-timing`` fails on hold only::

   FAIL func_ff: hold slack 4.3 ps, under the floor of 5 ps
   FAIL port_off_ff: hold slack 4.3 ps, under the floor of 5 ps
   FAIL scan_shift_ff: hold slack 4.3 ps, under the floor of 5 ps

Flat setup at SS is +11.8 ps in func and port_off (worst path inside the tiles, the
register read from ``request_address`` into ``cfg_rsp_rdata``), against r36's -15.6 ps
at the tile's ``rst_n``: the tile's views at 150 ps of input transition and their limit
closed that path. The hold path was not read. ``ir-sum``, ``slvt-share`` and
``utilization`` run after the top's sign-off and did not run.

The bench count, and the commit after r37
-----------------------------------------

Sign-off allows the top bench 12 runs, and 181c33a listed 13 (the new ``full_buffer``
run). Commit 99b7d41 runs the same bursts at the end of ``config`` and puts design.json's
run list back to its twelve entries. Between 181c33a and 99b7d41 only design.json's run
list, the top bench and the documents differ, and the synthesized netlists of 99b7d41
(the CI run's top, and a first build's tile and top from the same design files) are equal
byte for byte to r37's. The CI run of 99b7d41 from a clean clone with an empty HOME
passed every step, among them ``design`` (14 of 14) and ``bench`` of the top, and the
mutant checks: the top catches 27 of 30 and all 20 of the control draw, with the three
survivors that *Verification* explains, and the tile 29 of 30 and 19 of 20. The tile's survivors are
``rst_n`` held at 1 in the enable of the header extractor's record clock gate, so that
the record registers are not clocked during a reset, and ``frame_end_compare`` held at 1
in the enable of the event stage's count gate, so that its registers load in every
cycle. Neither has been given a better test or shown to be unobservable here. The make system would still rebuild both levels
from synthesis for 99b7d41, because a stage's stamp holds design.json whole. Its own sign-off
run is open.

Not run or not fixed
--------------------

* The tile's slew on the two timestamp nets, and the top's at ``u_tile_0/scan_in[1]``.
* Flat hold at FF, +4.3 ps against the 5 ps floor.
* The rest of the top's sign-off (drc, mutants, record and others) and the report checks,
  ended with the run.
* A sign-off of a commit after 99b7d41, which is needed for SIGNOFF PASS at both levels.
* A second build of r37 for comparison. It did not fit beside r37 in time.
* The tile's two surviving mutants (above).
