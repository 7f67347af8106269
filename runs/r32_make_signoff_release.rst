r32: make signoff --release from an empty build folder
======================================================

r32 is ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of commit 36aec2e
into an empty build folder, on this machine (15 cores, 48 GB). It started at 21:00 UTC
and ran beside two other jobs in its first 60 minutes: a run of ``.ci/run`` from a clean
clone at ``nice 19`` (it passed) and ``signoff run --only power --record -j 2`` on r31's
databases (below). Thread and job counts are those that ``make signoff`` pins: tile 8
threads, top 6, tile sign-off ``-j 6``, top sign-off ``-j 9``, own checks four at a time.

Two commits went into the checkout while it ran, before any step that reads them:
commit f8d582c (``runs/signoff.csv`` with the top's power, and the README) was pulled
in at 21:36, about 2 h 44 min before the top's sign-off started, which is the first
step that reads ``runs/signoff.csv``. No stage input changed, so no stage was redone.

The power figure of ``record``
------------------------------

r31's ``--release`` run failed ``record`` on ``power_mw``: 81.249 mW against the 12.296
mW that r31's ``--record`` run had written from the same databases. The two runs'
``power/power.log`` and ``power/instances.tsv`` are equal byte for byte, and their
report.json differ in one figure, ``macro_power_mw``: 68.953 in the ``--release`` run, 0
in the ``--record`` run. 68.953 is 8 x 8.619 mW, the tile's ``power_mw``. Sign-off
counts each hardened block at the power of its own run in ``build/signoff`` when that
run is there, and says so::

   note: each port_tile counts with the 8.619 mW of its own run

r31's ``--record`` run had started 44 minutes before the tile's run was copied into its
``build/signoff`` (the same cause failed its ``levels``), so it recorded the top's own
cells alone. ``signoff run signoff/amphibole_trig.toml --only power --record -j 2`` on
r31's databases, with the tile's run in place, wrote 81.249 mW (commit f8d582c). In
``make signoff`` the tile's run is always in place before the top's starts.

Utilization
-----------

Commit 36aec2e gives ``make utilization`` a start for each level: the tile the
requirements' 57%, the top 64%, each within 2 points. The top's spine was sized at 57%
at RTL freeze and frozen with the die outline; the registered head order took its
netlist to 5,688.1 um2 over 8,846.0 um2 of spine rows (64.3%), and the plan now takes
64% as its start (``doc/plan.rst``, floorplan). Three new bad cases in
``tests/cases/reports`` fail as expected (the top at 57%, a start for a level that is not
given, a start that is not a number).

Steps
-----

``scripts/build_times.sh`` on r32 (minutes from the start):

::

   step                 from (min)  minutes
   start                        0.0      0.0
   tile-early                   0.0      9.4
   tile-route-final             9.4     57.8
   tile-signoff                67.2     11.4
   own-tile                    78.7      2.4
   top-to-final                 9.4    105.1
   top-eco-gds                114.5     70.7
   handoff                    185.2      7.6
   own-netlists               192.9     60.9
   top-signoff                192.9    122.3
   own-reports                315.2      0.7
   whole run                           315.9

Stages: tile route 53.0 min, top tree 21.8, top route 71.0, top ECO 70.3. The whole
run took 5 h 16 min against the plan's 6.5 hours; the earlier estimate from single
steps (4 h 35 min) had the top's sign-off at 89.4 min alone, and here it ran beside
the own checks for 122.3 min.

The tile
--------

The tile came out equal to r29's in every file compared (the netlist of its final
stage, its tree-stage and routed views) and in every recorded figure. Sign-off, with
``--release``::

   SIGNOFF PASS port_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults

The top
-------

The top's stages up to placement and scan are equal to r30's byte for byte. Its tree
stage is not: ``7_cts.odb`` differs from r30's in the names of about ten new nets and in
the orientation of one flop (``u_buffers.gen_port[1].in_bitmap[4]``, FN against N), while
the stage's reports are equal. The route then diverged: global route +2.6 ps setup at
SS (r30: -0.8), the final stage -18.1 ps setup and TNS -276.5 ps (r30: -21.5 and
-121.9), hold +2.3 ps at FF (r30: +3.4). The cause of the difference in the tree stage
has not been read; the flow's stages are repeatable from the tree stage's database on.

The routed ECO: 140 hold buffers (r31: 135), 319 cells resized (299 of them threshold
swaps), setup +24.1 ps before its route; 357 nets touched, 0 markers after 7 passes of
detailed route; the flow's extraction reads setup +22.4 ps at SS and hold +3.8 ps at FF
(r31: +16.0 and +4.8), 44,721 cells, 5,926.9 um2.

Sign-off of the top, with ``--release`` and the tile's run in place (``-j 9``, 122.3
min)::

   PASS  drc          3 of 3 items passed, 6419 s
   PASS  mutants      2 of 2 items passed, 6518 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS amphibole_trig: 31 passed; not applicable: frozen, antenna, faults

Its figures: setup +22.381 ps, hold +5.959 ps, power 81.244 mW (each tile at its own
run's 8.619 mW), 5,926.9 um2 of cells, 388,006 um of wire, IR 1.19% on VDD; ``electrical``
passes with the channel rule, and ``drc`` ran on 166 of the die's 828 windows. All are
within 2% of r31's recorded figures (slack within 2% of the period). ``make signoff``
ended with both verdicts SIGNOFF PASS and no own check failing; its exit status was not
captured, and its final test, run again by hand on the same folder, passes.

Own checks
----------

All 20 pass (``build/signoff/own.txt``): scan-tile, handoff, bumps, upf-check,
fourstate-tile-x, fourstate-reset, fourstate-cases, scan-top, scan-cases,
power-netlist, power-cases, flat-timing, port-skew, flat-cases, handoff-check,
handoff-cases, ir-sum, slvt-share, utilization, reports-cases.

* Flat timing: setup +6.3 ps at SS (``mac5_tvalid`` into tile 5's input clock gate
  enable), hold +1.6 ps at FF (tile 0's ``ev_timestamp[5]`` into the top's
  ``in_time[5]`` of port 0; r31: +1.2 ps on port 6).
* Port skew: the in-frame flags at most 22.5 ps before the port registers' mean at SS
  (limit 30), 44.1 ps over all port registers.
* ``ir-sum``: VDD 1.190%, VDD_PORT 1.153% (0.355 tile + 0.798 top), VSS 1.477% (0.298 +
  1.179), against 2.4%. The top's VDD_PORT and VSS figures are higher than r31's
  ``--record`` run gave, since this run counts the tiles' power.
* ``slvt-share``: tile 1.05%, top 4.07%. ``utilization``: tile 58.2% of 57%, top 64.3%
  of 64%.

.. image:: img/amphibole_trig_route_r32.png

The routed top of r32 after its ECO.
