r25 top: registered head order, chains in tree order, early tile views
=======================================================================

This run takes the top from synthesis through its final stage with three changes: the
merger's registered head order (``doc/plan.rst``, RTL freeze), the tree stage's chain
order and column taps of r23, and the tile's tree-stage views, so that the top ran while
the tile of r24 routed. Its inputs are those of commit 470e8e7: the RTL of d92b69e on the
flow of 1209d77, without the merger's placement fence and the placement density of 0.74
that came later (95de05f). Threads: 6, beside the tile's route on 8.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Setup at SS
     - Hold at FF
     - Wall time
   * - synthesis
     - 43,328
     -
     -
     - 4 min 39 s
   * - placement (after repair)
     - 43,658
     - +1.6
     - -33.7
     - 6 min 19 s with global placement
   * - tree
     - 44,552
     - +10.5
     - +4.9
     - 20 min 0 s
   * - global route, after repair
     - 44,791
     - -15.7
     - +5.1
     - 8 min
   * - detailed route
     - 44,791
     -
     -
     - 56 min 19 s, 0 markers after 8 passes
   * - final, extracted
     - 44,791
     - -74.1
     - +1.1
     - 1 min 53 s

The tree stage put in 540, 191 and 41 hold buffers in its three rounds, against 610 in
r22, and moved 579 of them behind the clamps. Its chains followed the tree (r23)::

   chains: 34924 um of chain wire before, 18655 um after (Manhattan between cell centres)
   tile balance: spine registers 530.7 ps, tile registers 531.3 ps (pins plus 286.1)
   outer columns: left column path 168.8 ps, tapped at clk_core_regs (was clknet_4_8__leaf_clk_core_regs), 9.8 ps from the target of 509.3 ps

The detailed route converged in 8 passes (29327 8158 7306 563 91 3 3 0), where r22 took
the same number from 18,099 markers.

The loop
--------

The merger's registered head order took the 40-bit compares between heads out of the
loop, and the worst path after the repairs at placement is 20 levels deep. The loop is
still the worst path once routed, on port 2, whose buffer sits at the inner edge of tile
2, about 100 um from the merger::

   -74.1     19     head_time[102]$_DFF_P_     u_buffers.gen_port[2].slot_bitmap[41]$_DFF_P_/D

This is the compare between a head and the next-heads, which stayed in the loop (56
compares), then the second winner's rule, the pops and the buffer shift. The total
negative slack is -9.1 ns. At global route the same path read -15.7 ps, so the route took
58 ps from it, against 24 to 32 ps in r22. The fence of commit 95de05f, which keeps the
heads next to the merger, was not in this run.

Routed ECO
----------

The ECO (``flow/amphibole_trig/eco.tcl`` of this commit, with r23's trunk taps and 5 ps
hold margin) read the routed tile's views of r24's first final stage, whose boundary
timing the later threshold swaps inside the tile did not change. It ran in 40 minutes,
against about 2 h 20 min in r22::

   [INFO RSZ-0032] Inserted 26 hold buffers.
   [INFO RSZ-0051] Resized 490 instances: 14 up, 0 up match, 0 down, 476 VT
   column clocks: left column tapped at clknet_0_clk_core_regs (was clk_core_regs) with BUFx2_ASAP7_75t_L
   eco: 136 nets touched
   eco: route attempt 1
   column clocks: left flags at ss 505.4 ff 302.4 ps
   column clocks: right flags at ss 499.7 ff 294.3 ps
   corner ss: worst setup slack 23.6, worst hold slack 21.1
   corner ff: worst setup slack 285.9, worst hold slack 3.7

The repair's estimate was +26.3 ps at SS and +5.1 ps at FF, so the route took 2.7 and
1.4 ps, where r22 lost 32 ps of setup. Its route converged in its first session (7465
markers, then 959, 482, 51, 14, 14, 0). The worst path at -74.1 ps before the ECO needed
only sizes: ten moves took it to -7.4 ps. The loop is now at +23.6 ps, 18 levels, from
``head_time[74]`` into port 1's buffer.

.. list-table::
   :header-rows: 1

   * - Figure
     - r22
     - r25
   * - Hold buffers in the ECO
     - 1,004
     - 26
   * - ECO wall time
     - about 2 h 20 min
     - 40 min
   * - Setup at SS after the ECO, extracted (flow's report)
     - -29.5 ps
     - +23.6 ps
   * - Hold at FF after the ECO, extracted (flow's report)
     - +0.6 ps
     - +3.7 ps
   * - Cells, SLVT
     - 41,829, 4.9%
     - 44,840, 4.5%

.. image:: img/amphibole_trig_route_r25.png

The routed top after the ECO: the spine between the two stacks holds nearly all of the
top's wiring.

Sign-off
--------

On this ECO's database (with the tile's final views and GDS of r24),
``signoff run signoff/amphibole_trig.toml --only slack,electrical,routing,parasitics,clocks``
read ``slack``, ``routing`` and ``parasitics`` clean in every mode and corner; the first
two failed only on the pending rows under which nothing failed any more, which go::

   FAIL  routing      6 of 7 items passed, 280 s
           fail pending/*: nothing fails under the pending row amphibole_trig:routing: remove the row
   PASS  parasitics   3 of 3 items passed, 286 s
   FAIL  slack        45 of 47 items passed, 287 s
           fail pending/setup/func/SS: nothing fails under the pending row amphibole_trig:slack:setup/func/SS: remove the row
           fail pending/setup/port_off/SS: nothing fails under the pending row amphibole_trig:slack:setup/port_off/SS: remove the row
   OPEN  electrical   10 of 19 items passed, 286 s
           fail slew/func/SS: 2 pins over; worst wire10299/A 0.5651 ns (at most 0.32), wire10307/A 0.3669 ns (at most 0.32)

The two slew misses are inputs of large repeaters that the route stage put on long
nets (BUFx12f ``wire10299``, BUFx12 ``wire10307``), each fed by a BUFx2 repeater
(``wire11177``, ``wire11159``) over a long wire. The ECO's slew repair left them. The
``clocks`` check shares sign-off's audit session, which takes about two hours a mode
(``runs/audit_times.rst``), and was stopped. A second run, ``--only lvs,ir``, on the
top's GDS with the tile's merged in, passed LVS and IR drop (their pending rows went, since nothing
failed under them)::

   FAIL  lvs          7 of 8 items passed, 354 s
           fail pending/*: nothing fails under the pending row amphibole_trig:lvs: remove the row

   FAIL  ir           3 of 4 items passed, 925 s
           fail pending/*: nothing fails under the pending row amphibole_trig:ir: remove the row
   drop/VDD 1.1903 % (at most 1.8), 8.33 mV at clkbuf_4_6__f_clk_core_regs (239.706, 58.05)
   drop/VSS 0.58043 % (at most 1.8), 4.06 mV at clkbuf_4_6__f_clk_core_regs (239.706, 57.78)

Own checks
----------

On this ECO's netlist and the tile's netlist of r24, from commit 776e905::

   check_upf: 0 failed  (784 tile outputs each reach one AND2x2_ASAP7_75t_L in PD_TOP enabled by clamp_n)
   fourstate-reset: PASS (137 s) 600 clk_core cycles checked, 20 responses checked, 0 unknown, 0 errors
   fourstate-tile-x: PASS (53 s) 1800 clk_core cycles checked, 84 responses checked, 0 unknown, 0 errors
   power-netlist PASS: 85 power steps in order, 10 trigger output cycles, 4311 clk_core cycles

The scan, flat timing, port skew, IR sum and hand-off checks did not run here.


Not reached
-----------

The top's DRC, LVS, IR drop, audits, ``levels`` and ``record`` at sign-off, its
hand-off views and the own checks of ``make signoff`` did not run on these databases.
The ECO ran as the stage's script in a session of its own (the tree stage's database
had been removed by a stopped make, see the ECO's private settings in the Makefile),
with the same settings that ``make`` gives it.

Later finding: a wrong connection
---------------------------------

A whole sign-off of these databases, run after this record was written
(``runs/r26_amphibole_trig_signoff.rst``), failed ``equiv`` and ``rtl``: the next states
of port 4's ``slot_bitmap[47]`` and ``slot_bitmap[65]`` differ from the synthesized
netlist and the RTL. The tree stage's chain order had moved a placement buffer that
drove both the scan output's gate and an OAI21 of those registers to the chain's new
last flop. The ``slack``, ``routing``, ``parasitics``, ``lvs`` and ``ir`` passes above
are therefore of a netlist that is not the design, and the flat timing, port skew and
own checks named here ran on it too.
