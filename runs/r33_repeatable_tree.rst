r33: a repeatable tree stage for the top
=========================================

Two clean builds of one commit, r30 and r32, gave byte-equal top databases from the
floorplan to the scan stage, but the top's tree stage (``7_cts.odb``) came out
differently, and every stage after it with it: the final stage read -18.1 ps of setup in
one build and -21.5 ps in the other before the ECO. The tile's figures were equal in
every build. This record holds the cause, the fix in the top's tree stage, and a
stage-by-stage comparison of the two builds with the new ``make compare-builds``.

Note that the r31 folder is no third build up to the final stage: its tile and top
stages are r30's files (same SPEF date, same file times), since r31 ran only the ECO.

Reproducing it
--------------

We copied r32's top folder through ``6_scan`` (databases, stamps, netlist, reports and
the unpacked Liberty, with their times) and the tile's ``views_cts`` into two checkouts
of commit 2b3d0eb, and ran the tree stage in both side by side::

   make LEVEL=amphibole_trig cts 'TILE_MAKE=:' THREADS=6

Both ran only the tree stage (23.2 and 23.0 min). Their ``7_cts.odb`` differ from each
other in 100 bytes and from r30's and r32's as well, yet their DEF are equal. The DEF
lists cells and nets by name, and the database by id: a dump of every id in the two
databases shows two repair buffers and their nets that swapped ids::

   inst 7359 wire10363 ... | inst 7359 wire10362 ...
   inst 7461 wire10362 ... | inst 7461 wire10363 ...
   net 14455 net10362  ... | net 14455 net10361  ...
   net 14537 net10361  ... | net 14537 net10362  ...

Against r32 the same holds for 18 cells and 18 nets (``wire103xx`` from
``repair_design``, ``hold103xx`` from the hold repair), all on ids between 7,311 and
7,654. New cells of the stage otherwise take ids above 48,000, so these are slots that
the stage had freed before. Two cells also came out with another orientation:

.. list-table::
   :header-rows: 1

   * - Build
     - ``in_bitmap[4]`` of port 1
     - ``delaybuf_5_clk_core``
     - Cells mirrored
     - Hold at SS (ps)
   * - r30
     - N
     - S
     - 19,595
     - +21.4
   * - r32
     - FN
     - S
     - 19,596
     - +21.4
   * - first copy
     - FN
     - FS
     - 19,595
     - +21.5
   * - second copy
     - FN
     - FS
     - 19,595
     - +21.5

The clock buffer's orientation moves the spine's latency by about 0.2 ps, enough to
change the reports' last digit here and the router's choices in the stages after it.

Causes
------

The chain order (``flow/amphibole_trig/chains.tcl``) removes the buffers that repair
had put on the old scan connections and that drive nothing once the chains follow the
tree (21 in these runs). It took them from ``lsort -unique`` over their object handles.
A handle spells the object's address byte by byte, lowest first, so the list came out in
an order that follows where the heap lay in that run. The database keeps freed ids in
the order of removal and hands them to the next new objects, which were the buffers and
nets of the repairs later in the stage.

With the removal sorted by name, two runs side by side gave the same ids for every cell
and net, and their databases differed in 3 bytes:
``delaybuf_5_clk_core`` was flipped by ``optimize_mirroring`` in one run and not in the
other (19,596 against 19,595 cells, HPWL after 325,836.8 against 325,836.2 um). Two
further runs wrote the database just before mirroring, and those two files are equal
byte for byte. Eight separate sessions that read that file and ran
``optimize_mirroring`` (one and two threads) all flipped the same 19,594 cells (HPWL
325,836.0 um), while the stage's own session had flipped 19,595. We take it that the
mirroring visits cells in an order that follows their addresses, which after the tree
and repair depend on the run. We did not read the tool's source, which is not installed.

Fix
---

Commits f6e530e and 656fcf0:

* The chain order removes its unloaded buffers in name order.
* The tree stage writes its legalized database (``7_cts_legal.odb``) and runs
  ``optimize_mirroring`` on it in a session of its own
  (``flow/amphibole_trig/cts_mirror.tcl``), which lists the cells that it flipped in
  ``7_cts.mirrored``. The stage then flips those cells and goes on with its checks,
  reports and database as before. No step was dropped, and mirroring still runs over
  every cell of the top. Each flipped cell also takes the location that the mirroring
  session gave it, because ``setOrient`` alone moves a cell's origin by its width: the
  first try without it left 333 cells off their rows (``DPL-0004``) and stopped.

Both changes are in the top's tree stage only. Since the mirroring now starts from a
freshly read database, it flips other cells than before, so the top's stages from
``7_cts`` on will differ from r32's in the next build.

Result
------

Two runs of the fixed tree stage from r32's scan stage, side by side at 6 threads as
above but with ``-o build/amphibole_trig/6_scan.odb`` (the stamps of the earlier stages
take ``chains.tcl``, which only the tree stage reads), took 25.8 and 25.9 min with the
machine shared. Their ``7_cts.odb``, ``7_cts_legal.odb``, ``7_cts.mirrored`` and
reports are equal byte for byte::

   $ make compare-builds BUILD_A=g/build BUILD_B=h/build COMPARE_FLAGS='--level amphibole_trig --last 7_cts'
   amphibole_trig  1_synth      equal
   ...
   amphibole_trig  6_scan       equal
   amphibole_trig  7_cts        equal
   compare_builds: 7 equal, 0 differ, 0 missing

The first six stages of those folders are copies of r32's, so the line that counts is
the tree stage's.

.. list-table::
   :header-rows: 1

   * - Runs from r32's scan stage
     - ``7_cts.odb``
     - Cells mirrored
     - Setup / hold at SS (ps)
     - Hold at FF (ps)
   * - commit 2b3d0eb, two runs
     - differ (100 bytes, 2 cells and 2 nets on swapped ids)
     - 19,595 and 19,595
     - -13.1 / +21.5, both
     - +4.9
   * - removal in name order only, two runs
     - differ (3 bytes, ``delaybuf_5_clk_core`` S against FS)
     - 19,596 and 19,595
     - -13.1 / +21.4 and +21.5
     - +4.9
   * - commit 656fcf0, two runs
     - equal
     - 19,594 and 19,594
     - -13.1 / +21.5, both
     - +4.9

The stage's figures are those of r32 within 0.1 ps (r32: -13.1 and +21.4 ps at SS,
+4.9 ps at FF), and the cells placed and the tile balance (spine 486.3 ps, tiles 475.0
ps) are unchanged.

The tile
--------

The tile in r30's folder (built by r29) and r32's tile were compared stage by stage with
``make compare-builds``, the top with them. The tile's stamps are equal at every stage
but the routed views, whose stamp holds the SPEF's checksum::

   $ make compare-builds BUILD_A=r32/build BUILD_B=rel/build      (40.9 s)
   port_tile       1_synth      equal
   port_tile       2_floorplan  equal
   port_tile       3_pdn        equal
   port_tile       4_gpl        equal
   port_tile       5_place      equal
   port_tile       6_scan       equal
   port_tile       7_cts        equal
   port_tile       views_cts    equal
   port_tile       8_grt        equal
   port_tile       8_route      equal
   port_tile       9_final      equal but for the dates in 9_final.spef
   port_tile       views        equal
   port_tile       gds          equal but for the dates in 9_final.gds
   amphibole_trig  1_synth      equal
   ...
   amphibole_trig  6_scan       equal
   amphibole_trig  7_cts        differs (database differs, stamps equal): 7_cts.odb
   amphibole_trig  8_grt        differs (database differs): 8_grt.odb 8_grt.rpt 8_grt_repair.rpt
   amphibole_trig  8_route      differs (database differs, stamps differ): 8_route.odb
   amphibole_trig  9_final      differs (database differs, stamps differ): 9_final.odb 9_final.def 9_final.rpt 9_final.spef 9_final.v
   amphibole_trig  10_eco       differs (database differs, stamps differ): 10_eco.odb 10_eco.def 10_eco.rpt 10_eco.spef 10_eco.v 10_eco_before.rpt 10_eco_grt.odb
   amphibole_trig  gds          differs (database differs): 10_eco.gds
   compare_builds: 19 equal, 6 differ, 0 missing

The top's ``7_cts.rpt`` is equal between r30 and r32, so their tree stages differed
only in ids and in one flop's orientation, and the routed stages then drew apart.

Every tile database is equal byte for byte, and so are its DEF, netlist and reports;
the SPEF and GDS differ only in the dates of their writing, which the check masks. The
tile's tree stage (``flow/cts.tcl``) also runs ``optimize_mirroring`` in the session
that built its tree; it came out equal in these two builds, but it was left as it is.

Route and final stages
----------------------

The route and final stages then ran in both folders from their equal tree stages, side
by side at 6 threads (route 1 h 44 min each beside a CI run, 19.6 GB each), with
``make LEVEL=amphibole_trig route`` and ``final``::

   $ python3 scripts/compare_builds.py rep/g/build rep/h/build --level amphibole_trig --last 9_final
   amphibole_trig  7_cts        equal
   amphibole_trig  8_grt        equal
   amphibole_trig  8_route      equal
   amphibole_trig  9_final      equal but for the dates in 9_final.spef
   compare_builds: 10 equal, 0 differ, 0 missing

Both final stages read -18.5 ps of setup at SS and +3.2 ps of hold at FF before the
routed ECO (r32: -18.1 and +2.3).

Not run
-------

* The routed ECO (about 70 min) was not run twice from these final stages.
* No run of the tree stage at another thread count was made. The eight mirroring
  sessions ran at one and two threads and the fixed stage at 6.
* No full build has run with the fix. Its tree stage will differ from r32's (19,594
  cells mirrored against 19,596), and so will every top stage after it.
* The tile's tree stage and ``flow/place.tcl`` at both levels kept ``optimize_mirroring``
  in the session that built the placement. Both came out equal in these builds, but
  the tile's tree stage with a clock pin buffer did not in r35, and all three now run
  it apart.
