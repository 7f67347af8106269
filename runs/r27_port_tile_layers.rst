r27 tile: global-route capacity per layer, hold margin at global route
=======================================================================

r24's tile routed in 2 h 25 min over 25 passes, and the first four passes alone took 9
minutes each on 8 threads. Its global route (``8_route.log``) had filled the layers that
the detailed router needs for pin access and left the upper ones nearly empty::

   Layer         Resource        Demand        Usage (%)
   M2              201376        120098           59.64%
   M3              276676        142926           51.66%
   M4              229552        108965           47.47%
   M5              209390         26342           12.58%
   M6              144666         32554           22.50%

The route stage took a flat 0.15 of capacity off every layer. The cause of the slow
route is the demand on M2 and M3, where every cell pin is reached: the global router
left the detailed router few free tracks there, and the markers of the first passes were
mostly spacing and access conflicts that took many passes to clear.

Experiment on r24's tree-stage database
---------------------------------------

The route stage ran on r24's ``7_cts.odb`` with these adjustments, everything else as
committed (a copy of ``flow/route.tcl`` with one line changed, run by hand on 8
threads beside the top's route on 6)::

   M2 0.45  M3 0.35  M4 0.25  M5 0.15  M6 0.15

Global route had no overflow, and moved demand up::

   M2              125052         84917           67.91%
   M3              211288        128376           60.76%
   M4              205542        119266           58.03%
   M5              209390         49559           23.67%
   M6              144666         54950           37.98%

Repair at global route then read +10.5 ps setup at SS and +10.0 ps hold at FF (r24: +10.8
and +7.8). The detailed route's passes:

.. list-table::
   :header-rows: 1

   * - Pass
     - Markers, this run
     - Wall time
     - Markers, r24
   * - 0
     - 20,250
     - 6 min 55 s
     - 31,423
   * - 1
     - 7,943
     - 8 min 41 s
     - 14,722
   * - 2
     - 7,786
     - 7 min 30 s
     - 14,906
   * - 3
     - 927
     - 4 min 41 s
     - 5,306
   * - 4
     - 146
     - 2 min 26 s
     - 2,852
   * - 5
     - 18
     - 48 s
     - 1,828
   * - 6
     - 8
     - 34 s
     - 1,299
   * - 7
     - 8
     - 16 s
     - 1,003

Eight markers were left after 32 minutes, where r24 had 1,003 after 58 minutes. The run
was then ended by the kernel's out-of-memory killer in its eighth pass, when the
project's flat timing runs (three sessions of 5.5 GB) started beside it and the top's
route; it wrote no database. The change went into the flow, with the route stage's hold
margin (below), and r27 is the tile built by ``make tile`` from commit b9d1c18.

Hold margin at global route
---------------------------

r24's route stage repaired hold at FF to a margin of 10 ps, as its tree stage does. Its
repair reached +7.8 ps at global route, the final stage's extraction read +1.1 ps and
sign-off +4.6 ps, while the plan keeps 10 ps inside the tile for flat timing, which read
hold inside a tile 4 to 6 ps worse than the tile alone (r11, r19). The route stage now
repairs hold to ``ROUTE_HOLD_MARGIN`` = 16 ps; the tree stage keeps 10.

The run
-------

``make tile`` on 8 threads from commit b9d1c18 (the flow as committed, r24's tree-stage
database reused, since nothing before the route stage had changed), beside the top's
route of r26 on 6 threads and sign-off work, with the machine loaded to about 18
threads on its 15 cores.

.. list-table::
   :header-rows: 1

   * - Figure
     - r24
     - r27
   * - Cells after the route stage's repair
     - 31,148
     - 33,431
   * - Cell area after the route stage's repair
     - 4,870.7 um2
     - 5,037.1 um2
   * - Setup at SS / hold at FF at global route, after repair
     - +10.8 / +7.8 ps
     - +11.7 / +14.6 ps
   * - Detailed route
     - 2 h 25 min, 25 passes, 1 marker left
     - 48 min 41 s, 12 passes, 0 markers
   * - Route stage (global route, repair, detailed route)
     - 150.0 min
     - 58.2 min
   * - Final stage
     - 17.4 min (marker repair, 63 threshold swaps)
     - 3.3 min (no marker, 2 threshold swaps)
   * - Setup at SS / hold at FF, final stage's extraction
     - +10.8 / +1.1 ps
     - +10.9 / +8.0 ps
   * - Setup at SS / hold at FF, sign-off
     - +6.2 / +4.6 ps
     - +10.9 / +8.5 ps

The detailed route's markers by pass were 20,925, 7,969, 7,696, 1,088, 411, 206, 75, 27,
9, 9, 9 and 0, and its passes took 8.0, 11.0, 8.7, 8.0, 3.1, 1.8, 1.1, 1.9, 0.4, 0.3, 0.1
and 4.2 minutes, on a machine shared with the top's route.

The hold repair to 16 ps put in about 2,600 cells, far more than r24's 306: 2,546
endpoints were under 16 ps at global route, against 235 under 10 ps. Sign-off's hold is
+8.5 ps, still 1.5 ps short of the plan's 10, since the detailed route took 6.6 ps from
the repair's estimate (r24: 6.7). The cost is 3.4% more cell area; the outline is
unchanged.

.. image:: img/port_tile_route_r27.png

The routed tile of r27: MAC input and header extraction on the left, the flow tracker and
counters on the right.

Sign-off
--------

``signoff run signoff/port_tile.toml -j 6 --record`` on these databases ended SIGNOFF PASS
in 11 min 23 s, and wrote its figures to ``runs/signoff.csv``::

   PASS  electrical   13 of 13 items passed, 164 s
   PASS  slack        30 of 30 items passed, 168 s
   PASS  drc          3 of 3 items passed, 669 s
   figures: ... cell_area_um2=5037.1 wire_length_um=2.674e+05 power_mw=8.6191 period_ns=0.941
            setup_slack_ns=0.010919 hold_slack_ns=0.008483 ...
   SIGNOFF PASS port_tile: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record

The top's run r26 read this tile's routed views and GDS from its ECO on.
