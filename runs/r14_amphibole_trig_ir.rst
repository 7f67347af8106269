r14 top power grid for static IR drop
=====================================

Sign-off of r11 failed the top's static drop on both of its own nets, against 1.8%::

   fail drop/VDD: 4.7859 % (at most 1.8), 33.5 mV at clkbuf_column_right_edge (254.502, 93.69)
   fail drop/VSS: 2.7029 % (at most 1.8), 18.9 mV at clkbuf_leaf_13_clk_core_regs (204.822, 71.28)

These runs rebuild only the top's grid, on copies of the r11 databases. The VDD, VSS
and VDD_PORT wiring of the top is removed, ``flow/amphibole_trig/pdn.tcl`` is sourced
with the level's settings, and ``pdngen`` runs again. The drop is then solved as
sign-off solves it: ``analyze_power_grid`` at 0.7 V with sign-off's layer and via
resistances, its per-instance power of the r11 workload (11.9 mW in the top's cells,
8.017 mW added to each tile on VSS and VDD_PORT) and 1.6 um feed boxes on M9 at the
points that ``flow/bumps.tcl`` writes for that grid. On the unchanged r11 database this
gives sign-off's figures to the last digit (4.79% at ``clkbuf_column_right_edge``, 2.71%
at ``clkbuf_leaf_13_clk_core_regs``), so the rebuilt grids are compared on it.

Diagnosis
---------

The drop map of r11 shows a drop of 16 mV even right under the VDD bumps, 25 mV at
mid-height between them, and the worst points at the spine's two edges. Moving the
feed points shows where it comes from. On VDD:

.. list-table::
   :header-rows: 1

   * - Feed points
     - Worst (mV)
     - Average (mV)
   * - under the two bumps, on the two M9 straps within the pad (as signed off)
     - 33.6
     - 20.0
   * - under the two bumps, on all four of the spine's M9 VDD straps
     - 25.7
     - 12.1
   * - every M9 to M8 crossing of the spine
     - 13.0
     - 2.8

So about 17 mV of the average is the path from the two bumps into the spine. Each VDD
bump fed only two M9 straps of 1.6 um, the other two straps and the rows below were
reached through M8 VDD straps 21.6 um apart, and the M9 straps carried the current
50 um up and down the spine. The rest is local. The M5 and M7 straps were centred in
the spine with 9.6 um free at each side, so the column clock drivers (BUFx24), tile
clock gates and clamps at the spine's edges were fed through up to 10 um of 18 nm M1 and
M2 rails. With an ideal M9 the worst point is still ``clkbuf_column_right_edge``, 10 mV
above the average. VSS has the same edge and a shorter feed path, since it has bumps
over the stacks too.

Changes
-------

* ``region_stripes`` places as many groups as fit in a region at the pitch, centred,
  so a row end is never more than about half a pitch from a strap. In the spine this
  adds one M5 and one M7 pair and brings the outer straps to 4.2 um (M5) and 3.6 um (M7)
  from the row ends. Over each stack it adds one M9 pair, which shifts the pairs by
  half a pitch, so each stack bump now covers two VDD_PORT straps and one VSS strap
  instead of one and two.
* The spine's M9 has a pitch of its own, ``TOP_M9_SPINE_PITCH`` = 5.2 um, which leaves
  the deck's 1.0 um between 1.6 um straps. Each spine bump now covers three M9 straps of
  its net, and the spine has ten VDD straps instead of four.
* ``TOP_M8_PITCH`` 21.6 to 10.8 um (four M8 VDD straps over each tile), and
  ``TOP_M5_PITCH`` and ``TOP_M6_PITCH`` 10.8 to 5.4 um.

``signoff/amphibole_trig.bumps.toml`` is the one that ``make bumps`` writes from the new
``3_pdn.odb``, which was built by the flow's own stage from the r11 floorplan and has
exactly the grid of the rebuilt r11 copy.

Results
-------

Each row adds one change to the row above, except the last, which is kept.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - r11
     - 4.79% (33.6 mV)
     - 2.71% (19.0 mV)
   * - M8 at 10.8 um, spine M9 at 5.2 um
     - 2.54%
     - 2.09%
   * - and as many groups as fit
     - 1.63%
     - 1.54%
   * - and M5 at 5.4 um
     - 1.41%
     - 1.27%
   * - and M6 at 5.4 um (kept)
     - 1.19% (8.3 mV)
     - 1.14% (8.0 mV)
   * - kept, but M5 at 10.8 um
     - 1.46%
     - 1.30%

The kept grid's solver reports::

   Total power      : 1.19e-02 W
   Average IR drop  : 4.63e-03 V
   Worstcase IR drop: 8.30e-03 V
   Percentage drop  : 1.19 %

and on VSS 7.99 mV (1.14%) at 76.1 mW. The map is flat across the spine, and the worst
points are now clock tree buffers inside it. VDD_PORT at the top falls from 1.73% to
0.86% with the denser M8 and the extra M9 pair over each stack.

Routing resources
-----------------

The new straps take vertical tracks in the spine on M5 and M7 and horizontal ones on
M6. Counted over the spine's rows (tracks whose wire would come within a layer's
spacing of a strap):

.. list-table::
   :header-rows: 1

   * - Layer
     - Spine tracks
     - Under straps, r11
     - Under straps, r14
   * - M5
     - 1,080
     - 32 (3.0%)
     - 80 (7.4%)
   * - M6
     - 2,666
     - 184 (6.9%)
     - 376 (14.1%)
   * - M7
     - 810
     - 78 (9.6%)
     - 100 (12.3%)

The M5 straps also put a via stack on every rail they cross, with pads on M3 and M4.
Global route of the r11 tree database with the route stage's layers and 0.15
adjustment, on each grid:

.. list-table::
   :header-rows: 1

   * - Layer
     - Resources, r11 grid
     - Resources, r14 grid
     - Usage, r11 grid
     - Usage, r14 grid
   * - M3
     - 660,297
     - 652,798
     - 32.1%
     - 32.3%
   * - M4
     - 496,567
     - 492,571
     - 14.8%
     - 15.1%
   * - M5
     - 500,362
     - 490,158
     - 21.0%
     - 20.5%
   * - M6
     - 343,266
     - 327,426
     - 0.8%
     - 1.2%
   * - M7
     - 329,491
     - 324,695
     - 7.3%
     - 9.0%

Both end without overflow. Wire length goes from 397,001 to 397,853 um and vias from
384,066 to 384,838. M8 and M9 carry no signals, so their straps cost no tracks.

Not done
--------

The flow was not run past the power grid with these settings, so placement, the tree,
detailed routing, the ECO and a sign-off run on a rebuilt top are still to come, and
the figures above rest on the r11 placement and its workload power. Detailed routing
with the denser M5 straps and their via stacks was not tried. r11 already had M3
end-of-line and spacing markers beside the supply straps, and those may grow. A
``signoff run --only ir`` on the rebuilt copy was started and stopped, since the
machine did not have the memory to spare beside other runs. The deck's DRC was not run
on the new M8 and M9 straps, whose widths and spacings are the deck's minimum for wide
metal.
