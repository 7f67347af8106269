Sign-off of r11
===============

``signoff run`` ran in full on the top of r11 after its routed ECO (modes ``func``,
``port_off`` and ``scan_shift``, with the bumps as ``power.sources``) and recorded its
figures in ``runs/signoff.csv``. The tile's figures are still those of r8 (`Sign-off of r8
and r9 <r9_signoff.rst>`_). The project's own checks ran on ``10_eco.v`` of the top and
``9_final.v`` of the tile. Every miss stands in ``signoff/pending``.

A run on r10 before the clamp fix and the ECO was stopped after its DRC, mutant and gate
level checks, when r11 was ready. Its figures agree with r11's where the two share a
database, and it is not recorded.

Top (r11)
---------

The run started at 00:08 and had reported the checks below by 01:40, when this record was
written. Its clock, exception, constraint and SDC audits (the ``clocks``, ``exceptions``,
``constrained`` and ``sdc`` checks), ``levels`` and the record had not reported yet, so
``runs/signoff.csv`` has no top figures and those checks are neither listed here nor in
``signoff/pending``. In r9 they reported port skew at 52.8 ps against 47 ps on the in-frame
flags, which ``make port-skew`` still shows.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, placement, size, structure, design, grid, equiv, macros, parasitics, corners,
       rtl, coverage, bench, power, mutants
     - pass
   * - gatesim
     - all 24 runs pass with the flow tracker's assertion guarded (r9: 12 failed); the
       pending row was still there and has gone
   * - crossings
     - every crossing passes; the pending row of r9 was still there and has gone
   * - slack
     - hold met at every corner and mode. Setup at SS -35.0 ps on 93 endpoints (the
       merger's loop), and -109.5 ps on four scan outputs in ``func``, after the ECO's
       slew buffers
   * - electrical
     - 3 pins over the slew limit at SS, the worst 437 ps on the scan wire into the left
       buffer column (r9: 439 ps on the same kind of net)
   * - lvs
     - traced for the first time: 2 shorts, VDD_PORT to VSS with two tile clocks inside
       the tile's unfinished routing, and one signal pair in the spine
   * - routing
     - 5 markers and one M2 short
   * - drc
     - 3,820 markers on 11 rules in the 166 windows drawn, inside the tiles
   * - ir
     - VDD 4.79% and VSS 2.71% against 1.8%; VDD_PORT passes

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check (make target)
     - Result
   * - ``upf-check``
     - pass: 784 tile outputs each reach one clamp enabled by ``clamp_n`` (r10 failed on
       605 hold buffers on 449 of them)
   * - ``bumps``, ``slvt-share``, ``utilization``
     - pass: SLVT 0.37% (tile) and 3.90% (top)
   * - ``scan-top``, ``power-netlist``
     - pass
   * - ``fourstate-reset``, ``fourstate-tile-x``
     - fail: ``scan_out[35]`` unknown after reset, as in r9
   * - ``flat-timing``
     - fail, but every mode is now timed: ``scan_shift`` releases the SE pins of 1,168
       clock gates and leaves no endpoint without a check. Setup in ``func`` at SS
       -104.3 ps (the scan outputs), hold at SS -4.4 ps on three paths from port 0's
       in-frame flag into tile 0
   * - ``port-skew``
     - fail: the in-frame flags up to 108.5 ps before the port registers' mean at SS
   * - ``ir-sum``
     - not run: the top's ``report.json`` is written only at the end of its run
   * - ``flat-cases``
     - pass: 26 bad cases fail as expected

The column clocks were tapped again after global route, and the route stage's estimate
put their path at 177 ps, so they stayed at the top of the register tree. On the
extracted layout the flags arrive 108.5 ps before the mean, so the path is far shorter
than that estimate. The ECO stage reads the extracted
parasitics and can tap them again, which r11 did not yet do.

Complete run of r11
-------------------

A second run of the same databases, started from a clean output folder at 02:31, reported
every check by 06:57. The audits took most of the time: the exception and constraint
audits of ``func`` and ``port_off`` at SS ran for about 2 h 15 min each on one thread, and
that of ``scan_shift`` for about 2 h more.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - exceptions, constrained, sdc, goals
     - pass (the exceptions audit 3 of 3, constrained 26 of 26, sdc 30 of 30)
   * - clocks
     - 20 of 24: port skew at SS and TT in ``func`` and ``port_off``, 83.9 ps at SS against
       47.05 ps, at ``u_frame_6.in_frame`` (8 of 61 port registers over)
   * - levels
     - fails: the tile's report of r8 predates the change to ``rtl/flow_tracker.sv``
   * - record
     - error: ``runs/signoff.csv`` had no top rows. The run was made without
       ``--record``, so its figures were copied from its ``report.json`` into
       ``runs/signoff.csv``
   * - every other check
     - as in the first run above

The verdict was ``SIGNOFF FAIL amphibole_trig (not signed off): 21 passed; failed:
levels, record; open: routing, ir, drc, lvs, slack, clocks, electrical``.
