r35: hold at the tile boundary, and the top's placement stop
============================================================

Flat timing of r32 read +1.6 ps of hold at FF on tile 0's ``ev_timestamp[5]`` into the
top's ``u_buffers.gen_port[0].in_time[5]``, where the top alone read +10.0 ps on the
same path and +6.0 ps at its worst, and the tile alone +8.5 ps. This record finds where
the two levels part, fixes both causes in the tile's flow, and rebuilds the tile and the
top on it (build folder ``pin``, commits 68b6b2a and ef68723 on top of 2b3d0eb).

How the boundary was read
-------------------------

Two OpenSTA sessions at FF read r32's routed top (``10_eco.v`` and its SPEF) in mode
``func`` with 5% OCV: one with the eight tiles from their netlist and SPEF, as
``make flat-timing`` does, and one with the tile's fast view, as the top's flow and
sign-off do. Each wrote the early arrival at every tile clock gate's output and the hold
slack of the 472 top registers that tile outputs feed (``in_time``, ``in_bitmap`` and
the rest of ``u_buffers.gen_port*.in_*``). ``report_dcalc`` gave the clock gate's load.

======================================  ============  ============
r32, FF                                 view          flat
======================================  ============  ============
clock gate output, tile 0 (ps)          105.1         99.3
clock gate load: C near, R, C far       0.10, 0.11,   2.73, 0.98,
(fF, kohm, fF)                          20.18         17.55
effective load (fF)                     18.4          8.7
hold at ``in_time[5]`` (ps)             +10.0         +1.6
======================================  ============  ============

Across all 472 registers the view read hold 4.1 to 9.2 ps better than flat timing
(median 8.0 ps). Two causes add up to that:

* The tile's clock pin is on its inner edge and the tree's root buffer
  (``clkbuf_0_clk_core``) sat at x = 110 um, 86 um of wire away. Behind that wire's
  resistance the top's clock gate sees 8.7 of its 20 fF, but the view puts the whole
  19.9 fF on the pin, so the view's clock gate is 5.5 to 6.0 ps slower at every tile.
* ``write_timing_model`` takes every clock-to-output arc from the late path, on which
  each cell pin has its largest capacitance. The tile alone, without derate, has
  ``ev_timestamp[5]`` at 247.6 ps (rise) and 248.5 ps (fall) late and 239.5 and
  240.5 ps early, and the view gives 246.2 and 247.1 ps at 1.44 fF. The top reads hold
  from the fast view, so it used the late arc for an early check.

Within the tile, flat timing reads hold as the tile alone does: 15 worst inner paths
of tiles 0 and 6 at +10.1 ps and up, with ``flow_count[2]`` at +10.1 ps flat and
+9.6 ps alone. The tile's worst hold at sign-off (+8.5 ps on
``count_write_data[29]``) starts at an input, judged against the 0 ps minimum input
budget, and flat timing reads those paths from the top's registers at over 14 ps.

Fixes
-----

* The tile's tree stage places a BUFx12 at the clock pin (``clkbuf_pin_clk_core``),
  which drives the tree's root. The pin's load in the routed fast view fell from 19.9 fF
  to 1.65 fF, and the insertion to the MAC input registers rose from 175.2 to 189.3 ps
  at FF and from 284.8 to 311.7 ps at SS, which the top's tree follows.
* The fast view's session measures each output's early and late arrival without
  derate and moves its clock-to-output tables by the difference: 204 tables, by -5.30
  to -8.09 ps. It fails on an output without both arrivals or with a difference outside
  0 to -50 ps. The slow and typical views keep the late arcs, since they serve setup
  and power.
* ``make flat-timing`` fails below +5 ps of hold (``FLAT_HOLD_FLOOR_PS``), with a new
  bad case. r32's flat runs fail it in ``func`` and ``scan_shift`` at FF (+1.6 ps).

The tile was rebuilt from r32's scan stage with the pin buffer (route 0 markers). Its
final stage reads setup +9.8 ps at SS and hold +6.8 ps at FF (r32: +10.9 and +8.0),
the hold on the same input path as before (``cfg_req_addr[1]`` into
``request_address[1]``). On r32's top with this tile, the clock gates' outputs agree
within 0.24 ps between the two sessions, and the view then reads the 472 registers 3.7
to 7.1 ps better than flat timing (median 5.8 ps): the late arcs. With the early fast
view, it reads them 0.2 to 1.9 ps worse than flat timing (median 1.3 ps), so the top's
hold repair now works on a view that is slightly pessimistic.

=================================================  =============  =============  =============
472 boundary registers, view minus flat (ps)       min            median         max
=================================================  =============  =============  =============
r32                                                +4.1           +8.0           +9.2
pin-buffered tile, late fast view                  +3.7           +5.8           +7.1
pin-buffered tile, early fast view                 -1.9           -1.3           -0.2
=================================================  =============  =============  =============

The rebuilt tile's final stage report::

   cells 33422, flops 5949 (scan 5949), SLVT 301 (0.9%), cell area 5036.6 um2
   corner ss: worst setup slack 9.8, worst hold slack 17.2
   corner ff: worst setup slack 231.9, worst hold slack 6.8

.. image:: img/port_tile_route_r35.png
   :width: 800

The top's placement stop
------------------------

The top rebuilt on the pin-buffered tile's tree-stage views first read -703 ps at
global placement and -375 ps after its tree. The placer had converged to 9.9% overflow
for the first time::

   [INFO GPL-1001] Global placement finished at iteration 455

with HPWL rising from 319,000 um at iteration 390 to 425,000 um, as it spread the
spine's cells into the buffer columns. r30 to r32 had never gone that far: their
placer stopped at iteration 440 on its divergence check and went back to iteration
390::

   [WARNING GPL-0999] Revert to iter:  390 overflow: 0.158 HPWL: 317084905

The top's global placement now stops at 16% overflow (``-overflow 0.16``), which is
where r30 to r32 stood. Rerun, it finished at iteration 389 with -69.4 ps, and the
placement stage read +2.2 ps (r32: -51.1 and +1.6 ps).

The tile's tree stage, run twice
--------------------------------

Two more runs of the pin-buffered tile's tree stage from r32's scan stage, side by side
at 8 threads, gave databases three bytes apart. A dump by database id showed one hold
buffer mirrored in one run and not in the other::

   < inst 31219 hold7504 MY 72738 2700
   > inst 31219 hold7504 R0 72738 2700

This is the fault that r33 found at the top. ``optimize_mirroring`` now runs in a
session of its own at every stage that calls it, both levels' placement included
(``optimize_mirroring_apart`` in ``flow/common.tcl``). Two runs of the tile's placement,
scan and tree stages from r32's global placement then gave byte-equal databases, the
tree stage equal to the ``pin`` build's, and two runs of the top's placement and scan
stages from r32's global placement gave databases equal to each other and to r32's.

The top's tree stage on the new tile
------------------------------------

The top's tree stage ran once more on that placement with the flow of 9265d13 (mirroring apart)
and the new tile's tree-stage views, fast view early (204 tables, -5.34 to -8.38 ps).
The top balanced its spine to the tile's larger insertion, one of eleven delay buffers
fewer::

   tile balance: spine registers 486.4 ps, tile registers 483.1 ps (pins plus 317.4)

==========================  ==============  ==============  ==============
top, tree stage             r32             late view       early view
==========================  ==============  ==============  ==============
setup at SS (ps)            -13.1           -33.6           -33.8
TNS at SS (ps)              -50.8           -130.5          -131.3
hold at FF (ps)             +4.9            +5.0            +4.6
cells                       44,349          44,274          44,558
==========================  ==============  ==============  ==============

With the early view the tree stage's hold repair placed 465 hold buffers, 342 of them
driving the boundary registers (``u_buffers.gen_port*.in_*``) directly, against 181 and
123 with the late view and 335 and 265 in r32, since it now sees those paths as flat
timing does. The worst setup paths are the
merger's loop into ``slot_age`` (``next_time[142]`` to port 5's ``slot_age[13]``, 22
levels), which the route stage and the routed ECO repair; r32 went from -13.1 ps here to
-18.1 ps before its ECO and +22.4 ps after it.

Not run
-------

No sign-off ran on these databases. The top's rebuild on the pin-buffered tile reached
its route stage, where the kernel ended it after 77 minutes (``Command terminated by
signal 9``, 19.8 GB resident) with two other top routes on the machine. So neither the
top's routed ECO on the early fast view nor flat timing across a rebuilt top has been
run, and the +5 ps floor has not yet been met by a build. The figures of the study above
come from r32's top, whose tree was balanced to r32's tile.
