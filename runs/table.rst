Runs
====

One row per run of the flow that decided something. Slack is at SS with 5% OCV, the
SDC's uncertainty and estimated parasitics, with ideal clocks until the clock tree
exists. Hold is the worst at FF with ideal clocks. Global-route overflow and DRC are
"not run" until the flow reaches those stages. The commit is the one whose content the
run's inputs match.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - r1
     - port_tile
     - b1a7d98
     - detailed placement
     - +2.2
     - 0
     - +0.3
     - not run
     - not run
     - 4,294
     - `r1 port tile placed <r1_port_tile_place.rst>`_
   * - r2
     - amphibole_trig
     - b1a7d98 (before the drop-count change)
     - detailed placement
     - -296.2
     - -569.8
     - +8.6
     - not run
     - not run
     - 5,198 (top's own)
     - `r2 top placed <r2_amphibole_trig_place.rst>`_
   * - r3
     - amphibole_trig
     - ded9852
     - detailed placement
     - -0.5
     - -0.001
     - +8.6
     - not run
     - not run
     - 5,265 (top's own)
     - `r3 top placed after the RTL split <r3_amphibole_trig_place.rst>`_
   * - r4
     - port_tile
     - 7c00a59
     - global route (stopped at the gate)
     - -88.9
     - -1.285
     - -10.0 (FF)
     - 0
     - not run
     - 32,268 cells
     - `r4 port tile through global route <r4_port_tile_backend.rst>`_
   * - r5
     - port_tile
     - 632435f
     - global route (stopped at the gate)
     - -5.2
     - -0.022
     - -8.7 (FF)
     - 0
     - not run
     - 31,688 cells
     - `r5 to r8 port tile to GDS <r5_port_tile_route.rst>`_
   * - r6
     - port_tile
     - 632435f
     - global route (GRT-0183 in the second repair round)
     - not reached
     - not reached
     - not reached
     - not reached
     - not run
     - 
     - `r5 to r8 port tile to GDS <r5_port_tile_route.rst>`_
   * - r7
     - port_tile
     - 632435f
     - detailed route (stopped after three passes)
     - +0.1 (global route)
     - 0
     - +1.9 (FF)
     - 0
     - 45,370 markers
     - 31,376 cells
     - `r5 to r8 port tile to GDS <r5_port_tile_route.rst>`_
   * - r8
     - port_tile
     - baca207
     - GDS, sign-off
     - -31.8 (extracted)
     - -0.229
     - +2.2 (FF)
     - 0
     - 45,370 markers
     - 31,376 cells
     - `r5 to r8 port tile to GDS <r5_port_tile_route.rst>`_
   * - r9
     - amphibole_trig
     - 1413b69
     - GDS, sign-off
     - -152.9 (extracted)
     - see sign-off
     - +3.1 (FF)
     - 0
     - 102 markers
     - 41,054 cells
     - `r9 top to GDS <r9_amphibole_trig_route.rst>`_
   * - r10
     - amphibole_trig
     - 1a25429, without the clamp fix and the ECO
     - GDS, sign-off in part
     - -33.0 (extracted)
     - -1.107
     - -3.4 (FF)
     - 0
     - 68 markers
     - 41,212 cells
     - `r10 and r11 top to GDS <r10_amphibole_trig_route.rst>`_
   * - r11
     - amphibole_trig
     - 1a25429
     - routed ECO, GDS, sign-off
     - -113.3 (ECO, extracted); -34.7 before it
     - -1.506
     - +5.0 (FF)
     - 0
     - 11 markers
     - 41,291 cells
     - `r10 and r11 top to GDS <r10_amphibole_trig_route.rst>`_
   * - r12
     - port_tile
     - 6ce279c with a patch
     - global route (stops on overflow)
     - +2.0 after the tree
     - not run
     - +7.9 (FF)
     - 9,828 (M2 to M6)
     - not run
     - 28,595 cells
     - `r12 port tile congestion <r12_port_tile_congestion.rst>`_
   * - r13
     - port_tile
     - 7a64630
     - detailed route, GDS, sign-off
     - -9.1 (extracted)
     - -0.081
     - +5.1 (FF)
     - 0
     - 0 markers
     - 31,405 cells
     - `r13 port tile with the read chain <r13_port_tile_read_chain.rst>`_
   * - r14
     - amphibole_trig
     - de936d0 with the r14 grid
     - power grid, rebuilt on the r11 tree and ECO databases
     - not run
     - not run
     - not run
     - 0 (global route of the r11 tree)
     - not run
     - 41,291 cells (r11)
     - `r14 top power grid <r14_amphibole_trig_ir.rst>`_
   * - r15
     - amphibole_trig
     - c5ff173
     - final stage; routed ECO running
     - -35.0 on the merger's loop (extracted); -96.8 on scan outputs in the flow SDC
     - n.a.
     - -3.1 (FF)
     - 0
     - 106 markers
     - 40,680 cells
     - `r15 top rebuilt on the r13 tile <r15_amphibole_trig_rebuild.rst>`_
   * - r16
     - amphibole_trig
     - 9225db1 (ECO scripts) on the r11 databases
     - routed ECO from r11's final stage
     - -5.2 on the merger's loop (extracted); -123.6 on scan outputs
     - -0.525
     - -11.0 (FF)
     - 0
     - 26 markers
     - 41,291 cells
     - `r16 top ECO <r16_amphibole_trig_eco.rst>`_
   * - r17
     - port_tile
     - c80ac24
     - GDS, sign-off
     - +2.7 (extracted)
     - 0
     - +3.0 (FF)
     - 0
     - 0 markers
     - 31,170 cells
     - `r17 port tile closure <r17_port_tile_closure.rst>`_
   * - r18
     - port_tile
     - f7ac258 (flow as at 58f32d1)
     - final stage; sign-off stopped with the session
     - -0.4
     - n.a.
     - +3.7 (FF)
     - 0
     - 3 markers
     - 31,173 cells
     - `r18 port tile slew margin <r18_port_tile_slew.rst>`_
   * - r19
     - amphibole_trig
     - 4b62ea1 (ECO scripts) on the r15 final stage
     - routed ECO, partial sign-off
     - -15.6 (extracted)
     - -0.65
     - -5.0 (FF)
     - 0
     - 0 markers
     - 40,767 cells
     - `r19 top ECO <r19_amphibole_trig_eco.rst>`_
   * - r20
     - amphibole_trig
     - b68b0dd on the r13 tile
     - detailed route, first pass (ended with the session)
     - -4.6 (global route)
     - n.a.
     - +5.0 (FF)
     - 0
     - not reached
     - 40,488 cells
     - `r20 top clamps <r20_amphibole_trig_clamps.rst>`_
   * - r21
     - port_tile
     - af75d00, then ef276ff
     - route stage (stopped after 17 passes, then 10); final stage stopped on DRT-1231
     - +11.0 (global route)
     - 0
     - +8.8 (FF)
     - 0
     - 596 markers after 10 passes
     - 31,173 cells
     - `r21 port tile markers <r21_port_tile_markers.rst>`_
   * - r22
     - amphibole_trig
     - 48d890e on the r21 tile's global-route views
     - routed ECO (third route session)
     - -29.5 (extracted, after the ECO; -46.6 before it)
     - -0.88
     - +0.6 (FF)
     - 0
     - 0 markers
     - 41,829 cells
     - `r22 top channels <r22_amphibole_trig_channels.rst>`_
   * - r23
     - amphibole_trig
     - r22's databases, study sessions for commit 6fed4d3
     - no stage (hold endpoints of r22 sorted by cause)
     - n.a.
     - n.a.
     - -1.3 (FF, r22's final stage)
     - n.a.
     - n.a.
     - n.a.
     - `r23 top hold <r23_amphibole_trig_hold.rst>`_
   * - r24
     - port_tile
     - 123a1fb (route), c387921 and later (final stage)
     - GDS, views and sign-off
     - +10.8 (extracted, after 63 threshold swaps; -19.7 before)
     - 0
     - +1.1 (FF)
     - 0
     - 1 marker after 25 passes, 0 after the final stage's repair
     - 4,870.7 (31,148 cells)
     - `r24 port tile pin access <r24_port_tile_pin_access.rst>`_
   * - r25
     - amphibole_trig
     - 470e8e7, on the r24 tile's tree-stage views
     - routed ECO (first route session)
     - +23.6 (extracted, after the ECO; -74.1 before it)
     - 0
     - +3.7 (FF)
     - 0
     - 0 markers after 8 passes
     - 5,934.6 (44,840 cells)
     - `r25 top merger <r25_amphibole_trig_merger.rst>`_
   * - r26
     - amphibole_trig
     - e52e7ff, tree-stage views of r24; ECO and sign-off on r27's routed tile
     - routed ECO, hand-off and a whole sign-off
     - -83.0 (extracted, after the ECO; -82.9 before it)
     - -6.27
     - +5.1 (FF)
     - 0
     - 0 markers after 10 passes
     - 5,951.7 (44,871 cells)
     - `r26 top sign-off <r26_amphibole_trig_signoff.rst>`_
   * - r27
     - port_tile
     - b9d1c18, from r24's tree stage
     - GDS, views and sign-off
     - +10.9 (extracted, after 2 threshold swaps)
     - 0
     - +8.0 (FF)
     - 0
     - 0 markers after 12 passes
     - 5,037.1 (33,431 cells)
     - `r27 tile layers <r27_port_tile_layers.rst>`_
   * - r28
     - amphibole_trig
     - db7e3da, tree-stage views of r24; ECO on r27's routed tile
     - routed ECO (first route session)
     - +19.2 (extracted, after the ECO; -21.5 before it)
     - 0
     - +5.0 (FF)
     - 0
     - 0 markers after 9 passes
     - 5,927.8 (44,724 cells)
     - `r28 top without the region <r28_amphibole_trig_no_region.rst>`_
   * - r29
     - port_tile
     - 2b9e728
     - GDS, sign-off (``make signoff`` from an empty folder)
     - +10.9 (sign-off)
     - 0
     - +8.5 (sign-off)
     - 0
     - 0 markers
     - 5,037.1 (33,431 cells)
     - `r29 make signoff <r29_make_signoff.rst>`_
   * - r29
     - amphibole_trig
     - 2b9e728 (the tile's settings leaked in)
     - routed ECO, stopped in its route session
     - +10.6 (final, extracted); +20.4 (ECO before its route)
     - 0
     - +3.1 (FF)
     - 0
     - 7 markers after the ECO's route
     - 5,932.3 (44,670 cells)
     - `r29 make signoff <r29_make_signoff.rst>`_
   * - r30
     - amphibole_trig
     - c84a2c5, on r29's tile
     - routed ECO, GDS
     - +18.1 (extracted, after the ECO; -21.5 before it)
     - 0
     - +5.0 (FF)
     - 0
     - 0 markers after 9 passes of the ECO's route
     - 5,930.0 (44,756 cells)
     - `r29 make signoff <r29_make_signoff.rst>`_
   * - r30 sign-off
     - amphibole_trig
     - 3ee5aa1 (flow of c84a2c5), r30's databases
     - sign-off (``--record``), SIGNOFF FAIL on ``levels`` (the tile's run was not in
       place) and the open ``electrical`` row
     - +18.1 (sign-off)
     - 0
     - +7.0 (FF, sign-off)
     - 0
     - ``drc`` passes
     - 5,930.0 (44,756 cells)
     - `r31 channel rule <r31_amphibole_trig_channel_rule.rst>`_
   * - r31
     - amphibole_trig
     - c585878, on r30's final stage and r29's tile
     - routed ECO with the channel rule, GDS, sign-off (``--record``, then ``--release``)
     - +16.0 (sign-off)
     - 0
     - +6.8 (FF, sign-off)
     - 0
     - 0 markers after 8 passes of the ECO's route; ``drc`` passes
     - 5,933.3 (44,801 cells)
     - `r31 channel rule <r31_amphibole_trig_channel_rule.rst>`_
   * - r32
     - port_tile
     - 36aec2e, from an empty build folder
     - ``make signoff --release``: GDS, sign-off SIGNOFF PASS (29 checks), equal to r29
     - +10.9 (sign-off)
     - 0
     - +8.5 (FF, sign-off)
     - 0
     - 0 markers; ``drc`` passes
     - 5,037.1
     - `r32 make signoff --release <r32_make_signoff_release.rst>`_
   * - r32
     - amphibole_trig
     - 36aec2e (checkout at f8d582c for sign-off), from an empty build folder
     - ``make signoff --release``: routed ECO, GDS, hand-off, sign-off SIGNOFF PASS (31
       checks), all own checks pass, 315.9 min in all
     - +22.4 (sign-off; -18.1 before the ECO)
     - 0
     - +6.0 (FF, sign-off)
     - 0
     - 0 markers after 7 passes of the ECO's route; ``drc`` passes
     - 5,926.9 (44,721 cells)
     - `r32 make signoff --release <r32_make_signoff_release.rst>`_
   * - r33
     - amphibole_trig
     - 656fcf0, on r32's scan stage
     - clock tree, twice side by side: byte-equal ``7_cts.odb``
     - -13.1
     - -0.05
     - +4.9
     - not run
     - not run
     - 5,895.5 (44,349 cells)
     - `r33 repeatable tree <r33_repeatable_tree.rst>`_
   * - r34
     - port_tile
     - 0ea56c3, on r32's route stage
     - final stage again, threshold swaps on the database: DEF and report equal to r32's,
       both global connection rules kept
     - +10.9
     - 0
     - +8.0
     - not run
     - 0 markers
     - 5,037.1
     - `r34 supply rules <r34_supply_rules.rst>`_
   * - r34
     - amphibole_trig
     - f3157c6, on r32's final stage
     - routed ECO again with the supply checks: DEF, netlist and report equal to r32's
     - +22.4
     - 0
     - +3.8
     - not run
     - 0 markers
     - 5,926.9 (44,721 cells)
     - `r34 supply rules <r34_supply_rules.rst>`_
   * - r35
     - port_tile
     - c100945 and 68b6b2a, on r32's scan stage
     - clock pin buffer: tree, route, final stage and views, early fast view
     - +9.8
     - 0
     - +6.8
     - not run
     - 0 markers
     - 5,036.6 (33,422 cells)
     - `r35 tile boundary hold <r35_tile_boundary_hold.rst>`_
   * - r35
     - amphibole_trig
     - ef68723, on r35's tile tree-stage views
     - global placement stopped at 16% overflow, then placement; later stages ended
       out of memory in the route stage
     - +2.2
     - 0
     - -49.1 (ideal clocks)
     - not run
     - not run
     - 5,791.9 (43,737 cells)
     - `r35 tile boundary hold <r35_tile_boundary_hold.rst>`_
   * - r35
     - amphibole_trig
     - 9265d13's flow, on r35's placement and tile tree-stage views
     - clock tree with the early fast view
     - -33.8
     - -0.13
     - +4.6 (FF)
     - not run
     - not run
     - 5,916.4 (44,558 cells)
     - `r35 tile boundary hold <r35_tile_boundary_hold.rst>`_
   * - r33
     - amphibole_trig
     - 656fcf0, on r33's equal tree stages
     - route and final stages, twice side by side: byte-equal databases, SPEF equal but
       for its date
     - -18.5
     - -0.18
     - +3.2 (FF)
     - 0
     - 0 markers
     - 5,920.6 (44,666 cells)
     - `r33 repeatable tree <r33_repeatable_tree.rst>`_
   * - r36
     - port_tile
     - 8d16ef1, clean clone, empty folder (make signoff --release)
     - sign-off: SIGNOFF PASS with --release; a second build equal at every stage
     - +9.8
     - 0
     - +8.9
     - 0
     - 0 markers
     - 5,036.6 (33,422 cells)
     - `r36 make signoff release <r36_make_signoff_release.rst>`_
   * - r36
     - amphibole_trig
     - 8d16ef1, clean clone, empty folder (make signoff --release)
     - sign-off: SIGNOFF FAIL on setup (-4.0 ps, 3 endpoints) and record; flat-timing
       fails (setup -15.6 ps, hold +6.6 ps); a second build equal at every stage
     - -4.0
     - -0.01
     - +6.6
     - 0
     - 0 markers
     - 5,952.3 (44,991 cells)
     - `r36 make signoff release <r36_make_signoff_release.rst>`_
   * - r36
     - amphibole_trig
     - 1ec6593's threshold swaps, on r36's routed ECO
     - 12 threshold swaps on the extracted layout; sign-off's slack check only
     - +10.1
     - 0
     - +6.6
     - not run
     - not run
     - 5,952.3 (44,991 cells)
     - `r36 make signoff release <r36_make_signoff_release.rst>`_
   * - r37
     - port_tile
     - 181c33a, clean clone, empty folder (make signoff --record)
     - sign-off: SIGNOFF FAIL on electrical alone (4 pins over 320 ps on two routed
       timestamp nets, worst 377.5 ps)
     - +11.8
     - 0
     - +9.5
     - 0
     - 0 markers
     - 5,072.0 (33,945 cells)
     - `r37 make signoff of the mended RTL <r37_rtl_mends.rst>`_
   * - r37
     - amphibole_trig
     - 181c33a, clean clone, empty folder (make signoff --record)
     - routed ECO with 15 threshold swaps, on the flow's extraction; sign-off ended by the landing with design (13 bench runs) and electrical (one tile pin at 165.6 ps against 150) failed and slack passed
     - +14.5
     - 0
     - +5.7
     - 0
     - 0 markers
     - 6,164.1 (45,836 cells)
     - `r37 make signoff of the mended RTL <r37_rtl_mends.rst>`_
   * - r38
     - port_tile
     - eeb8ee8 (make signoff --record in one folder, restarted on later commits; sign-off again on 7a91a9a)
     - sign-off: SIGNOFF PASS (28 checks)
     - +11.8
     - 0
     - +12.6
     - 0
     - 0 markers
     - 5,072.6 (33,953 cells)
     - `r38 repair on the extracted layout <r38_extracted_repair.rst>`_
   * - r38
     - amphibole_trig
     - eeb8ee8 (make signoff --record in one folder, restarted on later commits; sign-off on ecb098b)
     - routed ECO with a repair round on the extracted layout and 6 threshold swaps; sign-off ended by the landing after 22 checks, all passed (electrical, slack, lvs, equiv, routing, ir, gatesim, bench, power among them)
     - +10.8
     - 0
     - +8.6
     - 0
     - 0 markers
     - 6,167.5 (45,882 cells)
     - `r38 repair on the extracted layout <r38_extracted_repair.rst>`_
   * - r39
     - port_tile
     - 12a05bd (make signoff --record from an empty folder, build A; and make signoff --record in r38's folder, equal at all 25 stages)
     - sign-off: SIGNOFF PASS (28 checks) in both
     - +11.8
     - 0
     - +12.6
     - 0
     - 0 markers
     - 5,072.6 (33,953 cells)
     - `r39 make signoff from an empty folder, and sign-off of the layout <r39_make_signoff.rst>`_
   * - r39
     - amphibole_trig
     - 12a05bd (as for the tile)
     - SIGNOFF PASS (30 checks) in both, all 22 own checks pass in both; build A equals r38 at every stage
     - +10.8
     - 0
     - +7.1
     - 0
     - 0 markers
     - 6,167.5 (45,882 cells)
     - `r39 make signoff from an empty folder, and sign-off of the layout <r39_make_signoff.rst>`_
