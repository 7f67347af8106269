r18 port tile: slew margin in the route stage
=============================================

Sign-off of r17 failed the tile's ``electrical`` check on the scan enable of the
condition registers (362 ps against 320 ps on 86 pins), behind one placement buffer whose
wire the route stage's ``repair_design`` had met only on global-route parasitics. This
run repairs slew in the route stage to 25% below the limit (``ROUTE_SLEW_MARGIN``,
commit f7ac258), as the top does, and takes the tile again from synthesis to GDS. The flow
is that of the branch head of commit 58f32d1; the commits between f7ac258 and it change
only the views, the top and the docs.

The machine that ran r18 was replaced before its logs could be committed, and its sign-off
(``signoff run signoff/port_tile.toml``) had passed ``lock`` to ``crossings`` when the
session ended; the rest did not run. The figures below were noted from the flow's own
reports while the run was on, and run r21 repeats the flow at the same thread count.

Figures
-------

* The route stage's ``repair_design`` with the 25% margin put in 7 buffers on 6 nets.
* The detailed router ran all 24 passes on 8 threads, in 3 h 30 min, while a top run
  shared the machine, and left 3 markers, all M3 spacing between a signal wire and a
  supply net (``8_route.drc.rpt``). Markers by pass::

     30654 13797 13497 4655 2079 1214 889 697 613 596 522 469 326 203 157 118 117 117
     87 49 46 46 4 4 3

  r17, without the margin, had converged in 22 passes on 4 threads.
* The final stage's report: setup -0.4 ps at SS and hold +3.7 ps at FF, 31,173 cells.
* The views' clock insertion to the MAC registers: 286.6 ps at SS and 175.8 ps at FF
  (r13: 285.2 and 175.9).

Open
----

* The 3 markers. The final stage of commit af75d00 onwards routes again every signal net
  at a marker that the detailed route left, in a session of its own (r21).
* Whether the margin cleared the scan enable's slew at sign-off, which did not run.
