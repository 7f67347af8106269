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
