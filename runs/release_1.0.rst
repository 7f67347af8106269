Release 1.0
===========

Release 1.0 is commit f8d582c. Run r32 built it with ``make signoff
SIGNOFF_FLAGS=--release`` from a clean clone of commit 36aec2e, whose build inputs are
the same, into an empty build folder. Both levels ended with SIGNOFF PASS (the tile with
29 checks, the top with 31), every own check passed, and the whole run took 315.9 min.
signoff/pending was empty. The commits after f8d582c up to 2b3d0eb change only the run
records and the README.

This record follows the runs from r22 to r32 that led there. Each run has a record of its
own under its name, except r30, which the records of r29 and r31 cover.

The tile
--------

* r24 built the scan enable tree by location and padded pin access on the header
  extractor's many-input cells, which 517 of r21's 596 late router markers had touched.
  The route left 1 marker after 25 passes in 2 h 25 min, and the final stage's repair,
  in sessions of its own, cleared it. The final stage's threshold swaps took the
  register read-back from -19.7 to +10.8 ps on the extracted layout. Sign-off ended
  SIGNOFF PASS with +4.6 ps of hold at FF and 31,148 routed cells.
* r27 took the tile from r24's tree stage to GDS with global-route capacity taken off
  per layer (M2 0.45, M3 0.35, M4 0.25, M5 and M6 0.15), to keep the low layers free for
  pin access, and with hold repaired to 16 ps at global route. The route reached 0
  markers after 12 passes in 48 min 41 s, on a machine shared with the top's route.
  Sign-off ended SIGNOFF PASS with +10.9 ps of setup (after 2 threshold swaps in the
  final stage) and +8.5 ps of hold at FF. The hold margin cost about 2,600 hold cells
  (33,431 routed). The scan enable tree gave 150.0 ps of slew at global route, and the
  worst pin of the tile, a placement buffer's input, read 304.3 ps at sign-off against
  320 ps.
* r29 and r32 built the tile again from an empty build folder, and it came out equal to
  r27 in every recorded figure. r29's detailed route took 47.9 min, and the tile signed
  off, also with ``--release``, 71 min after the start.

The top
-------

* r22 routed the top with its channels on the tile's global-route views. Setup on the
  merger's loop read -46.6 ps after the route and -29.5 ps after the ECO, with +0.6 ps
  of hold at FF, and the ECO added 1,004 hold buffers. Sign-off's four timing audits
  took about 1 h 50 min a mode on r22's routed top, nearly all in the tool's per-port
  path searches with the clock derate's reconvergence state, not in the project's SDC
  (*Sign-off audit times on the top*).
* r23 sorted r22's hold misses by cause: scan chains stitched before the tree existed,
  and an ECO column tap below the tree's first split. The tree stage now orders the
  chains by the tree, and the ECO taps only trunk nets, with 5 ps of hold margin.
* r25 brought in the merger's registered head order and took the top through its final
  stage on the tile's tree-stage views while the tile routed. The route reached 0
  markers after 8 passes in 56 min, with setup -74.1 ps on the loop into port 2's buffer
  (a head against the next-heads, which stayed in the loop). The routed ECO added 26 hold
  buffers and 476 threshold swaps in 40 min, and the extracted layout read +23.6 ps of
  setup at SS and +3.7 ps of hold at FF. A whole sign-off of r25 then found two
  registers whose next states differed from the RTL. The tree stage's chain order had
  moved a buffer that drove logic as well as the scan output to the chain's new last
  flop. The chain order now moves only the scan output's own pins and checks that every
  logic pin keeps its source. r25's slack, LVS and IR figures stand for that faulty
  netlist.
* r25's flat timing and port skew showed the tiles' clock gates (ICGx1) giving each
  tile's clock pin a 231 to 239 ps edge at SS, which put the in-frame flags 60 to 67 ps
  before the port registers' mean. The tree stage now sizes them to ICGx4.
* r26 placed the merger in a region of its own, with the chain fix, and went through a
  whole sign-off on r27's tile. The loop routed at -82.9 ps and read -83.0 ps after the
  ECO, so the region was left out again. The route reached 0 markers after 10 passes in
  1 h 16 min. Its whole sign-off failed ``slack``, and ``drc``, ``clocks``,
  ``electrical`` and ``levels`` failed only on stale pending rows. The hand-off took the tile's tree-stage views up to r26, and it takes
  the routed tile's since then.
* r28 built the top again without the region. The larger clock gates took the tile
  registers' arrival at the tree stage from 531.3 to 475.0 ps. Flat timing passed, but
  the in-frame flags stood 30.3 ps before the port registers' mean (limit 30), and the
  smallest column buffer gave 87 ps of clock slew on four of port 5's registers. The
  routed ECO now sizes the column clocks' edge drivers with their buffers. Run on r28's
  databases (r29's record), it put the flags at most 16.5 ps before the mean.
* r29 ran ``make signoff`` from an empty build folder for the first time. The top's
  stages inherited nineteen of the tile's settings from the make of the tile's level,
  which built the tile's scan enable tree and threshold swaps into the top. The swaps'
  DEF round trip lost the database's global connection rules, so the ECO's fillers were
  left unconnected and its route session stopped. The Makefile now drops every level
  setting that comes from the environment before it reads the level's own file, and
  ``make ci`` checks, with a bad case, that no tile setting reaches the top.
* r30 built r29's top again with that fix, equal to r28 up to its final stage. Its
  sign-off failed ``electrical`` on the slew of port 6's right column flag (334.7 ps)
  and ``levels``, since no tile run was in ``build/signoff``. The slew came from
  coupling: the nets across a stack run side by side at minimum spacing along channels
  of 3.78 um without rows, and the flag's scan input took 31.8 fF of its 40.8 fF from
  two neighbours. The routed ECO now gives those 24 nets three times the minimum
  spacing on M4 to M7 and routes them again. It also finds the right column's four
  ``slot_age`` registers by name for their hold margin, which r30 had missed.
* r31 ran that ECO on r30's final stage. Port 6's flag read 205.7 ps, and sign-off read
  +16.0 ps of setup and +6.8 ps of hold. Its ``--release`` run passed 30 checks and
  failed ``record`` on ``power_mw``: 81.249 mW against the 12.296 mW of its ``--record``
  run on the same databases. Sign-off counts each tile at its own run's power when that
  run is in ``build/signoff``, and the ``--record`` run had started before the tile's run
  was copied there. ``signoff run --only power --record`` with the tile's run in place
  wrote 81.249 mW (commit f8d582c). Flat timing passed with +1.2 ps of hold at FF on a
  path from tile 6 into the top, and ``make ir-sum`` read 1.19% on VDD against 2.4%.
  ``flat-cases`` failed once, since its good case raced with itself under the checks'
  parallel make, and passes since the fix. ``make utilization`` held the top to 57% and
  read 64.3%. Since commit 36aec2e it holds the top to its own start of 64%, which its
  spine, frozen with the die outline, gives since the registered head order.
* r32 built both levels for the release. The top's tree stage differed from r30's in
  about ten net names and one flop's orientation, so its route and ECO are not r31's
  (final stage -18.1 ps against -21.5 ps before the ECO). Its figures stay within the 2%
  that ``record`` allows. Sign-off read +22.4 ps of setup, +6.0 ps of hold at FF and
  81.24 mW with the tiles, and flat timing read +6.3 ps of setup at SS and +1.6 ps of
  hold at FF.

Build time
----------

``scripts/build_times.sh`` on r32, in minutes from the start. The tile's side runs beside
the top's build, and the own checks on the routed netlists beside the top's sign-off.
A run of ``.ci/run`` and a power run shared the machine in the first hour.

.. list-table::
   :header-rows: 1

   * - Step
     - From
     - Minutes
   * - tile to its tree stage, tree-stage views
     - 0.0
     - 9.4
   * - tile route (53.0), final stage, GDS, routed views
     - 9.4
     - 57.8
   * - tile sign-off (``-j 6``, ``--release``), SIGNOFF PASS
     - 67.2
     - 11.4
   * - ``scan-tile``
     - 78.7
     - 2.4
   * - top to its final stage (synthesis 3.9, placement 4.7, scan 0.6, tree 21.8, route
       71.0, final 2.5)
     - 9.4
     - 105.1
   * - top's routed ECO (70.3) and GDS
     - 114.5
     - 70.7
   * - hand-off views
     - 185.2
     - 7.6
   * - top's sign-off (``-j 9``, ``--release``), SIGNOFF PASS
     - 192.9
     - 122.3
   * - own checks on the routed netlists, four at a time
     - 192.9
     - 60.9
   * - checks that read sign-off's reports
     - 315.2
     - 0.7
   * - **whole run**
     - 0.0
     - **315.9**

The top's sign-off took 122.3 min here against 89.4 min for r30's alone, since its four
timing audits ran beside flat timing and the other own checks.
