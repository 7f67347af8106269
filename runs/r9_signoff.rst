Sign-off of r8 and r9
=====================

``signoff run`` ran in full on the routed tile of r8 (every check, modes ``func`` and
``scan_shift``) and on the routed top of r9 (modes ``func``, ``port_off`` and
``scan_shift``, with the bumps as ``power.sources``). Both recorded their figures in
``runs/signoff.csv``. The project's own checks ran on the routed netlists and databases.
Every miss stands in ``signoff/pending``.

Tile (r8)
---------

``SIGNOFF FAIL port_tile``: 19 checks pass, 7 fail, all listed in ``signoff/pending``. The
run started before ``signoff/pending`` existed, which is why it says FAIL and not OPEN.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - bench, mutants, coverage, gatesim, equiv, rtl, structure, crossings
     - pass (mutants 29 of 30 and 18 of 20; lines and branches 100%)
   * - slack
     - setup at SS -31.8 ps on 29 endpoints (read-back and flow lookup); hold +2.2 ps at FF
   * - routing, drc, lvs
     - fail: the bounded detailed route leaves 45,370 markers and 356 shorts
   * - ir
     - 1.03% on VDD_PORT and 1.06% on VSS against 0.6%, at 8.0 mW
   * - electrical, clocks
     - 77 pins over the slew limit at SS; 6 clock pins at 79 ps at TT against 60 ps

Top (r9)
--------

The run started at 19:11 and had reported the checks below when this record was written
(19:56). DRC, mutants, clocks, the SDC checks, levels and the record had not reported
yet, so they are neither listed here nor in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, placement, size, design, structure, equiv, grid, parasitics, corners,
       macros, bench, rtl, power, coverage
     - pass
   * - slack
     - setup at SS -152.9 ps on 2,146 endpoints in ``func`` and ``port_off``; hold passes
       at every corner (+2.6 ps at SS)
   * - electrical
     - a clock wire buffer's input at 439 ps of slew, and one tile gate's SE at 328 ps
   * - crossings
     - the entry for the tiles' scan outputs matched nothing with the routed views (the
       other ten pass); it was taken out of the configuration after this run
   * - lvs
     - the GDS places the eight tiles away from their database places, so no connection
       was traced
   * - routing
     - 96 router markers on ten rules (51 of them M2 end-of-line keep-outs) and 15 shorts
   * - gatesim
     - 12 of 24 runs fail on the final netlist on an assertion in tile 6's flow tracker
   * - ir
     - VDD 4.46% and VSS 2.78% against 1.8%; VDD_PORT passes

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check (make target)
     - Inputs
     - Result
   * - ``scan-tile``
     - tile 9_final.v
     - pass: 4 chains of 1,359 to 1,362 flops shifted at 100 MHz, no mismatch
   * - ``scan-top``
     - both 9_final.v
     - pass: 36 chains, 48,241 flops, the longest 1,464, shifted in 18 minutes
   * - ``power-netlist``
     - both 9_final.v
     - pass
   * - ``fourstate-reset``, ``fourstate-tile-x``
     - both 9_final.v
     - fail: ``scan_out[35]`` is unknown after reset, since the last flop of the
       ``clk_mgmt`` chain is a data register without a reset. Nothing else is unknown.
   * - ``upf-check``
     - top 9_final.v
     - fail: hold repair put buffers between 267 tile outputs and their clamps, on VDD with
       an input from the switched domain
   * - ``bumps``
     - top 3_pdn.odb
     - pass after the committed feed points were renewed (it failed first on the feed
       points of an older grid)
   * - ``slvt-share``
     - both 9_final.odb
     - pass: tile 0.37%, top 0.91%
   * - ``utilization``
     - both databases
     - pass: starts at 55.5% (tile) and 56.8% (spine), within 57% +- 2 points
   * - ``ir-sum``
     - both report.json
     - not run: the top's report.json is written only at the end of its run
   * - ``flat-timing``, ``port-skew``
     - both 9_final.v and SPEF
     - fail: ``func`` and ``port_off`` match sign-off (setup -152.9 ps at SS, hold +2.6 ps
       at SS and +2.2 ps at FF), but ``scan_shift`` stops on 44,763 endpoints without a
       check, because OpenSTA passes no rising edge through a clock gate whose SE is held at
       1. The port registers spread over 41.8 ps at FF and the in-frame flags sit up to
       101 ps before the mean at SS, against the 30 ps balance

The UPF read by the top's grid stage was seen to fail on a copy that names a ninth tile
(``upf: domain PD_PORT names u_tile_9, which the netlist lacks``).
