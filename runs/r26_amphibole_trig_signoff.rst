r26 top: the merger's region, chains that keep the logic, a whole sign-off
===========================================================================

r26 took the top from synthesis to GDS on the flow of commit e52e7ff: the merger's
placement region and density 0.74 (95de05f), the tree stage's chain order with its fix
(below), and the ECO's check of the nets that new buffers drive. Its stages up to the final
one read the tile's tree-stage views of r24; its ECO, GDS and sign-off read the routed
tile of r27, whose tree stage is r24's. Threads: 6, beside the tile's route on 8 and
other work.

Two faults found on r25
-----------------------

A whole sign-off of r25's databases (``signoff run signoff/amphibole_trig.toml -j 6``,
in a scratch checkout of commit 078d601 whose build folder linked to r25's files) was
started first, to find what a whole run would show. It failed ``equiv`` and ``rtl``::

   FAIL  equiv        5 of 6 items passed, 502 s
           fail registers: 2 of 4717 registers' next states differ from the synthesised netlist:
                u_buffers.gen_port[4].slot_bitmap[47], u_buffers.gen_port[4].slot_bitmap[65]
   FAIL  rtl          5 of 6 items passed, 4905 s
           fail registers: 2 of 4728 registers' next states differ from the RTL: (the same two)

So r25's netlist was not the design: its ``slack``, ``lvs`` and ``ir`` passes of the last
record stand for a netlist with one wrong connection. The cones of the two registers were
equal between r25's ``9_final.v`` and ``10_eco.v``, and tracing each input pin's source
through buffers in the databases of each stage showed the change between the scan stage
and global route: ``_51394_/A1``, an OAI21 in the next-state logic of both registers, read
port 4's ``in_bitmap[11]`` up to the scan stage and port 5's ``slot_age[15]`` after the tree
stage. The tree stage orders each chain by the clock tree, and the chain's new last flop
takes over the old last flop's connection to the scan output. ``scan_output_loads``
followed a placement buffer on the old last flop's output that drove both the scan output
gate and that OAI21, and moved the buffer's input, with the OAI21 behind it, to the new
last flop. Every other change of a source across the stages was a swap of two pins of one
commutative gate, or the scan output gates' own inputs.

The fix (commit f4589f4) moves a buffer's input only where everything behind the buffer
leads to the scan output, and otherwise the pin further on that does. The tree stage now
also records the source of every pin of the logic (all inputs but SI, SE and clocks, of
all cells but buffers and the scan output's gates) before the chain order and fails if
any differs afterwards; ``tests/cases/flow/chains_logic_moved.tcl`` is its bad case
(``u_inv/A read port a and now reads u_flop/QN``) and ``chains_buffer_added.tcl`` a good
one. In r26 it read::

   chains: the 107664 logic pins read the same sources as before

The other fault is the electrical miss of r25 (565 and 367 ps of slew at SS against 320).
The ECO's slew repair reads the old nets' extracted wires, but a net that it makes has
none (``EST-0027``, wire-load models), and its BUFx2 repeaters were then legalized next
to their drivers, 200 um from their loads across the right tile stack, 144 um as the
repair had placed them. The ECO now estimates, once legalized, every net that a new or
resized buffer drives from its placement, and sizes its driver up the ladder of
``ECO_COLUMN_BUFFERS`` until its slowest load meets the limit less the ECO's margin
(``flow/amphibole_trig/repeaters.tcl``). On r25's ECO database the two repeaters went up
to BUFx24 and their estimates stayed at 290 and 360 ps: a net of 200 um through the
3.8 um channel between two tiles is slow on its wire alone, whatever drives it.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Setup at SS
     - Hold at FF
     - Wall time
     - r25, setup
   * - synthesis
     - 43,328
     -
     -
     - 3 min 40 s
     -
   * - placement (after repair)
     - 43,968
     - +0.7
     - -34.2
     - 5 min 6 s with global placement
     - +1.6
   * - tree
     - 44,671
     - -16.5
     - +4.8
     - 22 min 41 s
     - +10.5
   * - global route, after repair
     - 44,816
     - -20.0
     - +5.0
     - 1 h 26 min with the detailed route
     - -15.7
   * - detailed route
     - 44,816
     -
     -
     - 1 h 16 min, 0 markers after 10 passes
     - 56 min, 8 passes
   * - final, extracted
     - 44,816
     - -82.9
     - +2.9
     - 2 min 13 s
     - -74.1
   * - routed ECO, extracted
     - 44,871
     - -83.0
     - +5.1
     - 53 min 32 s
     - +23.6

The placement region held 28,756 cells (3,450 um2) in 32.4 x 152.1 um in the middle of
the spine: finding the merger's cells by name and every gate in front of them back to
the nearest register took in most of the event buffers' logic as well. Before repair it
had read -13.7 ps where r25 read -62.5 (commit 95de05f), but after repair the two were
alike at placement (+0.7 and +1.6 ps), and from the tree stage on r26 was worse at every
stage. The detailed route started from 34,280 markers (r25: 29,327) and took 10 passes.

The worst path after the final stage is the merger's loop, from ``head_time[178]`` into
``head_time[197]`` at 22 levels. The ECO's setup repair, threshold swaps, sizes and pin
swaps on the worst endpoint's paths, stopped after 7 moves with no further gain
(``RSZ-0062``), at -58.3 ps on its estimate, where r25's had reached +26.3::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -82.923 | ... | head_time\[197\]$_DFF_P_/D
       7* |       0 |       5 |        0 |      0 |     1 |    +0.0% |  -66.768 | ... | head_time\[198\]$_DFF_P_/D
    final |       0 |     398 |        0 |      0 |     1 |    +0.0% |  -58.263 | ... | head_time\[195\]$_DFF_P_/D

and the route of its 114 touched nets took the rest back: -83.0 ps extracted, from
``head_time[165]`` into ``head_time[195]``. The region is therefore left out of the flow
again (``MERGE_CLUSTER`` = 0, placement density 0.65, commit db7e3da), which is r25's
placement.

The ECO's new check of the nets that new buffers drive sized 16 drivers; two repeaters
across a tile stack ended at BUFx24 with 279 and 305 ps on their placement estimates.
The extracted ECO had no slew or capacitance miss in the flow's own report.

Hand-off and sign-off
---------------------

Two faults stopped the first attempts, and both were fixed in the flow and on this run's
databases before the run that is recorded here:

* ``make handoff`` took the tile's Liberty and LEF, and the tile views that the top's
  Liberty and SDC sessions read, from the tile's tree-stage views. It now takes the routed
  tile's (commit d9f3658).
* The 12 chain jump buffers of the tree stage named their output nets like themselves.
  Sign-off's netlist reader stopped on them (a signal and a cell of one name), and the hand-off's Liberty session found 11 loaded
  drivers without parasitics. The tree stage now names those nets apart, and the ECO's
  route session renames any net named like an instance before it writes the database,
  DEF, netlist and SPEF (commit ba98d18). On r26 the same rename ran as a script of its
  own on ``10_eco.odb`` (12 nets), which then wrote the DEF, netlist and SPEF again, and the
  GDS was streamed again from that DEF with the Makefile's command.

``make handoff`` then built every view (manifest and contents as committed), and
``signoff run signoff/amphibole_trig.toml -j 6`` (no ``--record``, since slack was known
to fail) ran on the top's databases with r27's tile, from commit ba98d18, in 2 h 17 min::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 36 s
   PASS  size         2 of 2 items passed, 44 s
   PASS  design       14 of 14 items passed, 54 s
   PASS  structure    7 of 7 items passed, 69 s
   PASS  grid         9 of 9 items passed, 79 s
   PASS  crossings    10 of 10 items passed, 103 s
   PASS  equiv        6 of 6 items passed, 350 s
   PASS  lvs          7 of 7 items passed, 673 s
   PASS  parasitics   3 of 3 items passed, 2167 s
   FAIL  electrical   19 of 20 items passed, 2167 s
   FAIL  slack        43 of 45 items passed, 2168 s
   PASS  corners      14 of 14 items passed, 2168 s
   PASS  routing      6 of 6 items passed, 5097 s
   PASS  macros       7 of 7 items passed, 5117 s
   PASS  bench        16 of 16 items passed, 5123 s
   PASS  rtl          6 of 6 items passed, 5141 s
   PASS  power        4 of 4 items passed, 5194 s
   PASS  ir           3 of 3 items passed, 5549 s
   PASS  coverage     3 of 3 items passed, 5625 s
   PASS  gatesim      24 of 24 items passed, 5829 s
   FAIL  drc          3 of 4 items passed, 7999 s
   PASS  mutants      2 of 2 items passed, 8056 s
   FAIL  clocks       24 of 25 items passed, 8240 s
   PASS  exceptions   3 of 3 items passed, 8240 s
   PASS  constrained  26 of 26 items passed, 8240 s
   PASS  sdc          30 of 30 items passed, 8244 s
   FAIL  levels       1 of 2 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   OPEN  record       12 of 18 items passed, 0 s
   SIGNOFF FAIL amphibole_trig (not signed off): 25 passed; failed: drc, slack, clocks, electrical, levels; open: record; not applicable: frozen, antenna, faults

The failed items::

   fail setup/func/SS: -0.083041 ns (at least 0), head_time[165]$_DFF_P_/QN to head_time[195]$_DFF_P_/D; 424 of 11298 endpoints miss, by 6.269 ns in all
   fail setup/port_off/SS: -0.083041 ns (at least 0), head_time[165]$_DFF_P_/QN to head_time[195]$_DFF_P_/D; 424 of 10792 endpoints miss, by 6.269 ns in all
   fail pending/*: nothing fails under the pending row amphibole_trig:electrical: remove the row
   fail pending/*: nothing fails under the pending row amphibole_trig:drc: remove the row
   fail pending/port_skew/*: nothing fails under the pending row amphibole_trig:clocks:port_skew/*: remove the row
   fail pending/*: nothing fails under the pending row amphibole_trig:levels: remove the row
   note: the deck ran on 166 of the die's 828 windows; --seed draws others
   note: 179291 markers lie in 16 rules that stock blocks break too, and are not judged

Only ``slack`` fails on the design: the merger's loop at -83.0 ps. ``drc``, ``clocks``
(with the in-frame flags' port skew), ``electrical`` and ``levels`` failed only on their
pending rows, under which nothing failed any more, and those rows go; ``record`` is open,
since the run did not write its figures. The worst slew at SS is 286.1 ps at
``input1633/Y`` against 320; the IR drop is 1.06% on VDD and 1.20% on VSS against 1.8%
(the analysis logs of ``ir``); the figures line gives ``hold_slack_ns=0.005604``,
``power_mw=81.385``, ``cell_area_um2=5951.7`` and ``synth_cells=43320``. The audit
sessions ran after the 36 minutes of timing sessions: ``func`` for 58 minutes, ``port_off``
for 77, and ``scan_shift`` after ``func``, about 43.

Own checks
----------

On r26's netlist and r27's, from the same commit, one at a time, beside the sign-off::

   pass  upf-check  4 s
   pass  bumps  0 s
   pass  fourstate-reset  162 s
   pass  fourstate-tile-x  71 s
   pass  fourstate-cases  764 s
   pass  scan-tile  162 s
   pass  scan-top  1669 s
   pass  scan-cases  367 s
   pass  power-netlist  368 s
   pass  power-cases  2645 s
   pass  handoff-check  3 s
   pass  handoff-cases  135 s

and from their logs::

   ok   isolation: 784 tile outputs each reach one AND2x2_ASAP7_75t_L in PD_TOP enabled by clamp_n, as iso_tile_outputs maps them
   fourstate-reset: PASS (161 s, build/fourstate/reset) 600 clk_core cycles checked, 20 responses checked, 0 unknown, 0 errors
   fourstate-tile-x: PASS (70 s, build/fourstate/tile_x) 1800 clk_core cycles checked, 84 responses checked, 0 unknown, 0 errors
   36 chains, 52301 of 52301 scan flops on them, longest 1488
   power-netlist PASS: 85 power steps in order, 10 trigger output cycles, 4311 clk_core cycles

``flat-timing`` and ``port-skew`` ran after these, one timing session at a time to keep
the machine's memory for the sign-off and r28, and were stopped before they ended.

