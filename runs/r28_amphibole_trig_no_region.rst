r28 top: r25's placement again, with the chain fix and larger tile clock gates
==============================================================================

r28 ran the top on commit db7e3da, the flow that ``make`` now builds: the merger's
region left out and placement density 0.65 (r25's placement), the tree stage's chain fix
and its check of the logic's sources, the tiles' clock gates sized to ICGx4 before the
tree, and the ECO's check of the nets that new buffers drive, with the route session's
net rename of commit ba98d18 taken onto its run branch before its ECO ran. It read r24's
tree-stage tile views up to its final stage and r27's routed tile from its ECO on.
Threads: 6, beside r26's sign-off and the own checks.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Setup at SS
     - Hold at FF
     - r25, setup
     - r26, setup
   * - placement (after repair)
     - 43,658
     - +1.6
     - -33.7
     - +1.6
     - +0.7
   * - tree
     - 44,349
     - -13.1
     - +4.9
     - +10.5
     - -16.5
   * - global route, after repair
     - 44,653
     - -2.1
     - +5.0
     - -15.7
     - -20.0
   * - final, extracted
     - 44,653
     - -21.5
     - +3.4
     - -74.1
     - -82.9
   * - routed ECO, extracted
     - 44,724
     - +19.2
     - +5.0
     - +23.6
     - -83.0

Placement repeats r25's exactly (43,658 cells, +1.6 ps). With the ICGx4 tile gates the
tree stage's tile registers sat at 475.0 ps (pins plus the view's 286.1 ps) against
531.3 ps in r26, and the route lost far less on the loop: -21.5 ps after the final stage,
20 levels from ``next_time[299]`` into port 5's ``slot_age``, with -121.9 ps in all
against r25's -9.1 ns. The detailed route converged in 9 passes (29,459 markers, then
8,281, 7,101, 545, 88, 4, 3, 3, 0) in 1 h 12 min on the shared machine. The chain
order's check read ``chains: the 107664 logic pins read the same sources as before``.

The ECO's repair reached +25.3 ps on its estimate with 348 resizes (318 of them
threshold swaps), 13 slew buffers and 58 hold buffers. Its column clocks were expected
15.5 and 13.4 ps before the target at SS, where r26's were 41.0 and 38.0 ps before it.
Once its 246 touched nets were routed again (6,350 markers, then 713, 463, 67, 2, 2, 0
in its first session), the extracted ECO read::

   eco: 13 nets named like an instance renamed
   column clocks: left flags at ss 458.9 ff 274.2 ps
   column clocks: right flags at ss 459.6 ff 271.7 ps
   corner ss: worst setup slack 19.2, worst hold slack 10.5
   corner ff: worst setup slack 261.6, worst hold slack 5.0

The worst path is now 18 levels from ``head_time[99]`` into port 2's buffer. The 13
renamed nets are the chain jump buffers' nets, since this run's tree stage predates the
fix that names them apart. The ECO took 1 h 0 min on the shared machine; 36 of its
drivers were sized by the check of new nets. The cells are 44,724 (4.1% SLVT).

No hand-off or sign-off ran on r28 in this session.

.. image:: img/amphibole_trig_route_r28.png

The routed top of r28 after its ECO.
