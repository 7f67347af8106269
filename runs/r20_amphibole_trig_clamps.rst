r20 top: clamps at the tile pins, hold room in the ECO
======================================================

The top's flow of commit b68b0dd (the clamps placed beside the tile pins, the flow SDC's
scan-output exception, the ECO of r19) ran on the views of the r13 tile, from synthesis.
Its views came out byte for byte equal to those that r15 read. The run ended with the
session during the first passes of the detailed route, and the machine was replaced
before its logs could be committed. The figures below were noted from the flow's own
stage reports (``report_stage``) while the run was on.

Clamps
------

The tree stage starts by moving each clamp to within ``CLAMP_DISTANCE`` (10 um) of the
tile pin that it clamps, and the final legalization keeps them there
(``place_clamps_at_tile_pins`` in ``flow/amphibole_trig/columns.tcl``). 137 clamps moved,
the farthest by 101.9 um; afterwards every clamp stood within 10 um of its pin.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - placement
     - +1.3
     -
   * - tree, ideal clocks
     - +64.1
     -
   * - tree
     - +17.5
     - +4.5
   * - global route
     - +3.1
     -
   * - global route after repair
     - -4.6
     - +5.0

40,488 cells after the tree stage, which took 26 minutes. The detailed router's first pass
left 17,837 markers (r15: 106 after all its passes).

Not reached: the detailed route's end, the final stage, the ECO and sign-off.
