r10 and r11 top to GDS
======================

Both runs took the top from the floorplan to GDS against the routed tile's views (r8, in
``build/port_tile/views``), with four changes that the r9 sign-off asked for. r11 differs
from r10 only in where the hold buffers of the tile outputs go. Inputs of r11 match commit
1a25429.

.. image:: img/amphibole_trig_route_r11.png

The routed top of r11.

Changes
-------

1. **Setup repair before the tree.** In r9 setup went from +2.5 ps after placement to
   -75.4 ps after scan stitching, since every register's QN now also drives the next SI,
   and repair after the tree never finished a pass. The tree stage now repairs setup on
   ideal clocks first, with a margin of 60 ps for what global route adds, over the worst
   5% of endpoints. It took 14 minutes on 6 to 8 threads and brought setup to +57.8 ps::

      0*  |  -64.237 |   -23661.5 |   -48308.2 |   2153 | second_time\[31\]$_DFF_P_/D
      final |  57.780 |   -20800.0 |        0.0 |      2 | drop_count\[124\]$_SDFFE_PP0P_/D

2. **Routed tile views.** The top reads the views of the routed tile, whose insertion is
   300.3 ps against 273.5 ps in the global-route views. The tree stage balanced the spine's
   registers to 565.6 ps against the tiles' 567.7 ps.

3. **The GDS placed the mirrored tiles one tile width off.** KLayout's DEF reader had no
   LEF for ``port_tile``, so it took the cell's size as zero and put each MY tile's origin
   on its DEF location::

      port_tile m90 *1 256.608,2.16 (59.508,2.16;256.608,41.58)

   The tile's LEF now goes to the layer map with the kit's, and the right stack lands on
   256.608 to 453.708 um. Sign-off's LVS then traced the top (6 of 7 items).

4. **Hold buffers between tile outputs and clamps.** ``set_dont_touch`` on the 816 tile
   output nets did not keep hold repair off them (r10: 605 buffers on 449 nets, and
   ``make upf-check`` failed), since repair puts its buffer in front of the load. In r11
   the tree and route stages move every such chain behind its clamp after each repair
   round. The chain keeps its delay on the same path, and the clamp is again the first
   cell on VDD after the tile.

The column clocks of the outer buffer columns are also tapped again after global route,
from the global route's parasitics, because in r9 the in-frame flags came out 53 ps ahead
of the port registers' mean at sign-off. The scan net across a tile (439 ps of slew in r9)
got a repair margin of 10%.

Figures
-------

The stages of r11 (r10 differs by a few ps before the ECO, which r10 did not have):

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Row use
     - WNS SS (ps)
     - Hold SS (ps)
     - Hold FF (ps)
   * - 5_place
     - 39,984
     - 54.0%
     - +2.3
     - +22.5
     - -51.1
   * - 6_scan
     - 39,988
     - 54.0%
     - -73.6
     - +24.1
     - -51.7
   * - 7_cts, after the repair on ideal clocks
     - 40,032
     - 54.2%
     - +57.8
     - +23.8
     - -51.7
   * - 7_cts (627 hold buffers, 409 moved behind clamps)
     - 40,947
     - 55.4%
     - -6.7
     - +14.0
     - +3.7
   * - 8_grt
     - 40,947
     - 55.4%
     - +1.7
     - +10.9
     - -5.7
   * - 8_grt after two hold rounds
     - 41,212
     - 55.6%
     - -7.1
     - +16.8
     - +3.8
   * - 9_final, extracted
     - 41,212
     - 55.6%
     - -34.7
     - +15.1
     - -3.5
   * - 10_eco, extracted
     - 41,291
     - 55.6%
     - -113.3
     - +17.2
     - +5.0

Against r9, extracted setup went from -152.9 ps on 2,146 endpoints to -34.7 ps on the
merger's loop before the ECO. Global route had no overflow (19.3% of the resources in
use), and the router converged in four passes as before::

   [INFO DRT-0199]   Number of violations = 16342.
   [INFO DRT-0199]   Number of violations = 2754.
   [INFO DRT-0199]   Number of violations = 2535.
   [INFO DRT-0199]   Number of violations = 59.

The ECO stage (``10_eco``) repaired 20 slew misses with 25 buffers and 60 hold endpoints
with 54 buffers (5 of them moved behind clamps), touched 152 nets, and its router passes
left 587, 102, 86 and 11 markers. It took 23 minutes on 8 threads. Hold at FF is now met,
but two of its slew buffers went onto the tile 4 scan output's path to the ``scan_out[16]``
pin, which the functional SDC times against 30% of the period::

   u_tile_4/scan_out[0] (port_tile)            551.3   832.6
   u_clamp_4.gen_bit[0].u_and/Y (AND2x2)        153.9   986.5
   wire12612/Y (BUFx2_ASAP7_75t_SL)             101.9  1088.5
   wire12611/Y (BUFx2_ASAP7_75t_SL)              60.8  1149.3
   -113.285   slack (VIOLATED)

Four scan outputs lost 80 to 90 ps this way. The merger's loop is unchanged at -35.0 ps.
The ECO's repair reads the touched nets from wire-load models (EST-0027), which is how it
missed that cost.

Not done: setup repair after the tree (the loop still misses by 35 ps), the tile outputs'
timing to the scan pins in the ECO, a clean detailed route (11 markers). The sign-off run
of r11 is in `Sign-off of r11 <r11_signoff.rst>`_.
