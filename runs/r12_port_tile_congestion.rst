r12 port tile congestion and hold buffers at global route
=========================================================

These runs start from the r8 database of the tile and look for the reason that its
detailed route does not converge. Each run is judged at global route with per-layer
adjustments that the detailed router can meet: 0.5 on M2, 0.3 on M3 and M4, and 0.15
on M5 and M6. Synthesis, floorplan and power grid are those of r8.

The changes were made in a separate checkout of commit 6ce279c and are not in the flow,
since with them the tile's route stage stops at global route and the top gets no tile
views. ``r12_port_tile_congestion.patch`` beside this record holds them. The overflow
figures at 20 iterations come from ``global_route -congestion_iterations 20`` with the
adjustments above on each run's tree database, outside the flow.

Diagnosis
---------

The router's last pass in r8 ended with::

   [INFO DRT-0199]   Number of violations = 45370.
   Short                0   4572    391   2674     80   2523    106    749     45    168
   eolKeepOut           0   7710      0   4769      0   6732      0   2246      0    468

82% of these markers are on M2 to M4. The marker file places 83% of them between
x = 40 and 90 um, over the pattern matcher, and 14% between 110 and 140 um, over the
condition registers and the key compares. The rest of the strip is almost clean. The
flow tracker at the MAC end has the highest row use (73 to 83%) and no markers, so cell
density is not what fails. The pattern matcher has the lowest row use (51 to 59%) but
the most pins, 17.5 to 21 per um2 against about 14 elsewhere.

With the adjustments above, global route on the r8 tree overflows in exactly those two
regions (20 congestion iterations)::

   M2              119741         95918           80.10%            14 /  2 / 6002
   M4              185752        145942           78.57%            27 /  2 / 8657
   Total           933876        620311           66.42%            63 / 29 / 30588

The strip is 39 um tall, so a cut across it has about 1,500 horizontal tracks on M2,
M4 and M6 at these adjustments. At x = 70 um, 1,294 nets cross the cut, and 708 of them
are driven by the slew-repair buffers that timing-driven placement inserted
(``place*``). Spreading cells along the strip does not lower the count at a cut, since
the strip cannot get taller. The markers show no pattern at the M5 strap columns (their
count per 0.6 um of strap phase is flat), so the via stacks of the power grid are not
the cause.

The 209 ps of skew is a reading of the reports. ``report_clock_skew`` pairs a flop's
latency at SS (353.9 ps) with a clock gate's own clock pin (174.4 ps), which sits ahead
of its subtree, and ``report_clock_latency`` takes its minimum at FF and its maximum at
SS. At the flops, the latencies of the r8 tree span 311 to 364 ps at SS and 159 to
188 ps at FF. The gates are clocked between 125 and 162 ps at FF, since the builder
delays some of them to balance their subtrees against the 76 ungated flops.

The 3,905 hold buffers are BUFx2 in 2,631 chains. 2,121 chains end at a scan input,
249 at a flop's D pin and 298 at a logic input. The chains are stitched by position, so
they change from one gated branch to another at 3,776 of their hops, and the two
branches of such a hop share only the top of the tree. Most of these buffers sit under
the condition registers (1,035 chains) and the flow tracker's entries (493).

Changes
-------

The patch makes three changes. Global route in the tile's route stage takes per-layer adjustments from
``ROUTE_LAYER_ADJUSTMENTS``, on top of ``ROUTE_LAYER_ADJUSTMENT``. With the values
above, the stage stops at global route on the overflow (GRT-0116), where the problem
lies, and no longer spends 35 minutes in a detailed route that cannot converge.

Scan stitching takes ``SCAN_GATE_WINDOW``. Each half band of a chain is cut into windows
of 5 um along the strip, and inside a window the chain visits one clock net after
another, each from its nearest flop. The changes of branch fall from 3,776 to about
2,300 and the chain wire stays at 10.4 mm. Without the setting (the top) the order is
as before.

Hold repair in the tree and route stages may use the cells in ``HOLD_CELLS``, the kit's
HB delay cells, which ``PLACE_DONT_USE`` bars everywhere else. Repair took HB4xp67 only.

Two other steps were tried and dropped. Chains that keep each gated net in one piece
cut the hold buffers to 1,076, but doubled the chain wire (10.3 to 22.5 mm), and the
overflow rose. Routability-driven placement that reads the same adjustments (target
congestion 0.85), on top of those chains, inflated the cells by about a quarter, could
not reach its target (its minimum was 1.154), and raised the global-route demand by 13%
over r8.

Results
-------

The overflow columns are M2 / M3 / M4 / M5 / M6 with the adjustments above. The tree's
figures are after its repair, and slack after global route is before any repair.

.. list-table::
   :header-rows: 1

   * - Run
     - Cells after tree
     - Row use
     - Hold cells
     - WNS / hold FF after tree (ps)
     - Overflow (20 iterations)
     - WNS / hold after global route (ps)
   * - r8
     - 30,792
     - 63.3%
     - 3,905
     - +1.9 / +8.4
     - 6,002 / 5,769 / 8,657 / 5,702 / 4,458 (30,588)
     - -198.6 / -63.3
   * - Nets in one piece
     - 27,964
     - 60.5%
     - 1,076
     - +1.4 / +8.5
     - 4,398 / 1,143 / 6,375 / 1,858 / 3,965 (17,739, in the flow with 100 iterations)
     - not reached
   * - Same, routability-driven placement
     - 28,154
     - 60.8%
     - 1,077
     - +2.4 / +8.3
     - 8,903 / 4,033 / 14,827 / 5,262 / 6,199 (39,224)
     - not run
   * - 5 um windows
     - 29,738
     - 62.2%
     - 2,851
     - +2.4 / +7.9
     - 6,386 / 5,874 / 8,520 / 5,864 / 4,397 (31,041)
     - -218.1 / -47.6
   * - 5 um windows and HB cells (kept)
     - 28,595
     - 61.8%
     - 1,708
     - +2.0 / +7.9
     - 6,519 / 6,006 / 8,503 / 5,954 / 4,590 (31,572)
     - -189.4 / -46.9

With more congestion iterations the overflow falls but does not go. The route stage
of the kept configuration (100 iterations, 26 minutes) ended with::

   M2              119775         95926           80.09%             6 /  1 / 2157
   M4              185752        145343           78.25%             7 /  1 / 3270
   Total           933910        610583           65.38%            21 / 10 / 9828
   [ERROR GRT-0116] Global routing finished with congestion.

The r8 tree under the same adjustments, with 50 iterations, gave 9,870 (2,069 / 704 /
3,528 / 1,213 / 2,356), in the same two regions.

Not done
--------

No run reached global route without overflow, so the repair after global route and a
detailed route were not run. The kept changes remove 2,200 cells and 1.5 points of row
use and leave the congestion as it was. The congestion needs fewer lengthwise nets
through the pattern matcher and the key compares, for instance one registered copy of
the window and the key per region of the strip (an RTL change) or a taller outline, and
both are frozen. Not checked on these databases: the scan shift simulation of the new
chain order, the HB cells' pin access in detailed route and at sign-off, and IR drop.
The power grid is as in r8.
