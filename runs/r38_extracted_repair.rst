r38: repair on the extracted layout
===================================

r38 is ``make signoff SIGNOFF_FLAGS=--record`` in one build folder on this machine (15
cores, 48 GB), at the thread and job counts that ``make signoff`` pins (tile 8, top 6).
It began at 14:14 UTC from an empty folder on commit e1e9c66, r37's inputs, and was
stopped and started again on later commits as the fixes below went in. Each stage's stamp
holds its inputs' content, so a restart reused every stage whose inputs were unchanged and
rebuilt the rest. No stage was carried over from another folder.

.. image:: img/port_tile_route_r38.png
   :width: 800

The routed tile of r38 (``9_final.png``, at half size).

What changed
------------

r37 left three misses, all on the extracted layout. Two QN nets of the tile's timestamp
registers read 377.5 and 325.1 ps of slew at SS, against 320 ps, where global route had
estimated 194.8 and 135.0 ps. One tile scan input of the top read 165.6 ps against the
150 ps that the tile's setup view allows. Flat hold at FF read +4.3 ps, under the 5 ps
floor, on a path that was not read.

The route stage cannot see the first two, so both levels now repair once more on the
extracted parasitics (``flow/extracted_repair.tcl``). A round extracts the routed
database in a session of its own, repairs slew to a margin below each pin's limit, and
hold where a margin is given, legalizes only new and resized cells, takes the wires of
the touched nets, and gives them a new global route. The level's own route sessions then
route them again, with the DRT-1231 retry that the marker repair already had. There are
at most two rounds, and a round that finds nothing to repair ends the loop.

* The tile's final stage runs the rounds before the fill, with slew 10% below the limit
  and hold to 12 ps at FF (``FINAL_EXTRACTED_ROUNDS``, ``FINAL_SLEW_MARGIN``,
  ``FINAL_HOLD_MARGIN``).
* The top's routed ECO runs them after its route, for slew only, at its 20% margin
  (``ECO_EXTRACTED_ROUNDS``), and repairs hold to 10 ps where it used 5
  (``ECO_HOLD_MARGIN``).

The tile bench also gained a reset comparison, and the tile's mutant check now catches
30 of 30 (was 29) and 19 of 20 in control logic (*Verification*, Port tile bench,
Mutants).

Restarts
--------

* 14:43, commit c51189f. The tile's route and the top's tree stage were in progress and
  ran again. Both levels' stages up to their trees were reused.
* The tile's first round extracted and wrote its database in the same session, and
  extraction drops the router's patches from the wires. The round's route then started
  from 1,497,012 markers and stopped on broken nets::

     Error: checkConnectivity break, net mac_tdata[77]
     FLOW CHECK FAILED: markers: the repair's route failed (attempt 1)

  Commit eeb8ee8 moves the extraction into its own session (``flow/extract.tcl``). The
  top's build went on to its final stage meanwhile, and ``make tile`` then rebuilt the
  tile's final stage, views and GDS in the same folder (15:52 to 16:13).
* 16:13, ``make signoff SIGNOFF_FLAGS=--record`` on eeb8ee8. It reused the tile and the
  top's stages up to the route, and ran the top's final stage again, since that stage's
  stamp now lists ``flow/extract.tcl``.

The tile
--------

The final stage's rounds::

   extracted repair: 4 slew misses, worst hold 4.9 ps (margin 12 ps)
   [INFO RSZ-0034] Found 2 slew violations.
   [INFO RSZ-0039] Resized 1 instances.
   [INFO RSZ-0038] Inserted 1 buffers in 2 nets.
   [INFO RSZ-0032] Inserted 7 hold buffers.
   extracted repair: 23 nets touched
   final: 0 markers after the round's route
   extracted repair: 0 slew misses, worst hold 12.6 ps (margin 12 ps)
   final: repair round 2: clean
   9_final: 6 threshold swaps made

The hold figure of the rounds is read with the flow's constraints, in which ``scan_en``
is free. Sign-off in the same session failed only on signoff/pending, whose electrical
row now had nothing under it. Commit 7a91a9a removes the row, and ``make signoff-tile
SIGNOFF_FLAGS=--record`` in the same folder then gave::

   PASS  electrical   14 of 14 items passed
           0 pins over; worst _37516_/A2 0.2843 ns (at most 0.32)
   PASS  slack        30 of 30 items passed, 219 s
   PASS  mutants      2 of 2 items passed, 748 s
           100 % (at least 85), 30 of 30 caught
           95 % (at least 70), 19 of 20 caught
   SIGNOFF PASS port_tile: 28 passed; not applicable: frozen, macros, antenna, levels,
     faults, record

==========================  ==============  ==============
Tile                        r37             r38
==========================  ==============  ==============
worst slew at SS            377.5 ps        284.3 ps
setup slack                 +11.8 ps        +11.8 ps
hold slack at FF            +9.5 ps         +12.6 ps
cells                       33,945          33,953
cell area                   5,072.0 um2     5,072.6 um2
wire                        263,742 um      263,636 um
power                       8.975 mW        8.975 mW
sign-off                    FAIL            PASS
==========================  ==============  ==============

The survivor of the control draw is mutant 108, ``frame_end_compare`` held at 1 in the
enable of the event stage's count gate. It differs from the design only in the cycle
after the first edge of a tile reset, where the specification gives the record outputs no
value (*Verification*, Port tile bench, Mutants).

The top
-------

.. image:: img/amphibole_trig_route_r38.png
   :width: 800

The routed top of r38 (``10_eco.png``, at half size).

The stages up to the final stage equal r37's figures (-27.2 ps of setup at SS and +4.5 ps
of hold at FF on the flow's extraction after the final stage). The routed ECO, from its
log (setup at SS, hold at FF)::

   stage 10_eco_before   cells 45751   setup -27.2   hold +4.5
   [INFO RSZ-0038] Inserted 25 buffers in 22 nets.
   [INFO RSZ-0032] Inserted 103 hold buffers.
   [INFO RSZ-0051] Resized 461 instances: 0 up, 0 up match, 0 down, 461 VT
   eco: 270 nets touched
   eco: route stopped on u_buffers.gen_port\[3\].wait_time\[5\]$_DFFE_PP_/SI, whose net
     _02737_ is routed again
   stage 10_eco          cells 45879   setup -7.5    hold +8.6
   extracted repair: 1 slew misses, worst hold 8.6 ps (margin none)
     u_tile_0/scan_in[1]   150.0  171.9  -21.9 (VIOLATED)
   [INFO RSZ-0038] Inserted 3 buffers in 3 nets.
   eco: repair round 1: changed 9
   stage 10_eco          cells 45882   setup -7.5    hold +8.6
   extracted repair: 0 slew misses, worst hold 8.6 ps (margin none)
   10_eco: 6 threshold swaps made
   corner ss: worst setup slack 10.8, worst hold slack 24.8
   corner ff: worst setup slack 273.4, worst hold slack 8.6

The router stopped on the same pin as in r37 (DRT-1231) and its second session routed to
0 markers, as did the round's route. The tile scan input that r37's sign-off read at
165.6 ps read 171.9 ps on this extraction, and the round's three buffers left no pin over
its limit. With the hold margin at 10 ps the ECO ended at +8.6 ps of hold at FF (r37:
+5.7 ps). 45,882 cells, 6,167.5 um2, 1,890 SLVT (4.1%).

The top's sign-off (``-j 9``) started at 18:51 on commit ecb098b, whose only change
since eeb8ee8 that sign-off reads is signoff/pending, now empty. At this landing, which
ended it after 72 minutes, 22 checks had reported and all passed::

   PASS  lvs          7 of 7 items passed, 579 s
   PASS  electrical   19 of 19 items passed, 1707 s
   PASS  slack        45 of 45 items passed, 1708 s
   PASS  equiv        6 of 6 items passed, 2395 s
   PASS  bench        16 of 16 items passed, 3520 s
   PASS  power        4 of 4 items passed, 3788 s

lock, rebuilt, placement, size, design, structure, crossings, grid, macros, parasitics,
corners, rtl, coverage, routing (6 of 6), ir (3 of 3) and gatesim (24 of 24) also
passed. drc had started about 70 minutes in, and mutants, exceptions, clocks,
constrained, sdc and the rest had not reported, so the top has no verdict from r38.

Own checks
----------

All 18 that ran pass: scan-tile, handoff (with the scan-arc check), bumps, upf-check,
floorplan-top, floorplan-top-cases, fourstate-tile-x, fourstate-reset, fourstate-cases,
scan-top, scan-cases, power-netlist, power-cases, flat-timing, port-skew, flat-cases,
handoff-check and handoff-cases. Flat timing on the routed netlists of both levels::

   func_ss      setup wns 10.8 tns 0.0 violations 0
   func_ff      hold wns 7.1 tns 0.0 violations 0
   path hold 7.1 clk_mgmt clk_mgmt mgmt_req_tdata[13] u_request_fifo.words[65]$_DFFE_PP_/D

port_off reads the same. Flat hold at FF went from +4.3 ps (r37) to +7.1 ps, over the
5 ps floor. The worst hold path now runs from a management input into the request FIFO.
r37's worst path was not read, so which of the two margins moved it is not known. The
report checks (``ir-sum``, ``slvt-share``, ``utilization``) run after the top's sign-off
and did not run.

Steps
-----

``scripts/build_times.sh`` counts from the last restart (16:13). Stage times from the
logs: the tile's final stage with its two rounds 15.2 min (its route, 8_route, ran
before the restart), the top's route stage 73.2 min, and its routed ECO 138.7 min with
two route sessions after DRT-1231 and the round's route. The top's sign-off had run 72
minutes at the landing.

Not run or not finished
-----------------------

* The top's sign-off to its verdict: drc, mutants and the rest.
* The report checks ``ir-sum``, ``slvt-share`` and ``utilization``.
* One ``make signoff`` from an empty folder with no restart. r38's stages were reused
  across restarts by their content stamps.
* A second build for comparison.
