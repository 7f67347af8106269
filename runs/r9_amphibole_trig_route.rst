r9 top to GDS
=============

The top ran from synthesis to GDS against the tile's early views (the tile of r8 after
global route, in ``build/port_tile/views_early``). The attempts below each restarted from
the stage that changed. Inputs of the last match commit 1413b69.

.. image:: img/amphibole_trig_route_r9.png

The routed top: the two stacks of tiles, the spine between them and the buffer columns at
the outer edges.

Attempts
--------

1. **Clock tree across the die.** The eight in-frame flags sit in the outer buffer
   columns. As sinks of the register tree they stretched it over the whole die, its
   buffers inside the tiles were legalized up to 96 um away, and the spine's registers
   spread over 270 ps::

      clkbuf_3_3_0_clk_core_regs/Y (BUFx12_ASAP7_75t_L)   35.7 fF   128.2 ps
      -387.5   slack (VIOLATED)   second_time[10]$_DFF_P_/D

   The top's own tree stage now takes the flags out while the tree is built and clocks
   each column through a BUFx24 at the spine's edge and a BUFx12 in the column, tapped at
   the level of the tree whose arrival plus the column path comes nearest the spine's
   mean (10 to 14 ps off). Setup after the tree went from -387.5 to -74.3 ps.

2. **The tree builder's delay chain.** The builder balances the tile clock pins with the
   view's insertion by a chain of delay buffers in front of the register tree, and with a
   placed view (345 fF on the clock pin, 688 ps of insertion) it built 126 buffers and
   3 ns. With the early views the chain is 13 buffers, and the stage removes them one at a
   time until the spine's registers are within 15 ps of the tiles' registers: 540.5 ps
   against 534.7 ps.

3. **scan_en timed at the functional clock.** The flow SDC left ``scan_en`` free for hold
   repair, and its setup into the ``clk_mgmt`` registers fell under the crossings' maximum
   delay (-470 ps). Neither ``scan_en`` nor ``scan_mode`` is timed for setup in the flow
   now. Sign-off times shift in ``scan_shift``.

4. **Setup repair with the propagated tree.** ``repair_timing -setup`` had not finished
   its first pass after 17 minutes on every endpoint, nor after 20 on the worst 20% or on
   the worst path alone. A stack trace showed it in ``Search::findArrivals``. The top's
   tree and route stages repair hold only in this pass.

5. **Tile pins off the track grid.** The bottom tile started 1.89 um up, so every tile
   pin fell between two M4 tracks::

      [ERROR DRT-0073] No access point for u_tile_0/cfg_configured (port_tile).

   The stack now starts on the 2.16 um grid from the die's origin.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Row use
     - WNS SS (ps)
     - Hold SS (ps)
     - Hold FF (ps)
   * - 5_place
     - 40,233
     - 54.2%
     - +2.5
     - +22.9
     - -32.9
   * - 7_cts (279 hold buffers)
     - 40,828
     - 55.2%
     - -70.3
     - +16.0
     - +4.0
   * - 8_grt
     - 40,828
     - 55.2%
     - -124.2
     - +2.0
     - -8.3
   * - 8_grt after hold repair
     - 41,054
     - 55.4%
     - -122.0
     - +19.2
     - +5.1
   * - 9_final, extracted
     - 41,054
     - 55.4%
     - -152.9
     - +7.6
     - +3.1

Global route had no overflow (19% of the resources in use). Detailed routing ran four
passes in 35 minutes on 8 threads and converged, unlike the tile's::

   [INFO DRT-0199]   Number of violations = 17246.
   [INFO DRT-0199]   Number of violations = 2999.
   [INFO DRT-0199]   Number of violations = 2546.
   [INFO DRT-0199]   Number of violations = 102.

The worst extracted path is the merger's, from ``head_time`` through the two-wide rank
into the event buffers' slot registers (-152.9 ps, 21 levels), which placement's repair
had brought to +2.5 ps with ideal clocks. With the propagated tree and routed wires it
lost 155 ps, and no setup repair followed. We have not yet split that loss between skew
and wire.
Next: make setup repair after the tree work on the top (the arrival updates, or a
bounded sequence of moves), and let the router run until it is clean.

Not done: setup repair after the tree, the top against the routed tile's views, a
clean detailed route. The sign-off run is in `Sign-off of r8 and r9 <r9_signoff.rst>`_.
