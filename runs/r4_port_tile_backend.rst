r4 port tile through global route
=================================

The new back-end stages ran on the placed tile of r1 (inputs match commit 7c00a59)
in a build folder of their own. Placement was rebuilt there with the same figures
(26,884 cells, +2.2 ps). The run stopped, as it should, at the timing gate ahead of
detailed routing, so there is no routed database, GDS or layout picture yet.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Utilization
     - WNS SS (ps)
     - Hold SS (ps)
     - Hold FF (ps)
     - Other
   * - 5_place
     - 26,884
     - 57.8%
     - +2.2
     - +9.7
     - +0.3
     -
   * - 6_scan
     - 26,888
     - 57.8%
     - -24.5
     - +11.8
     - -1.7
     - 4 chains of 1,389 to 1,390 flops
   * - 7_cts
     - 31,853
     - 64.6%
     - +1.9
     - +25.6
     - +8.2
     - latency 146 to 365 ps, skew 219 ps, 4,037 hold buffers
   * - 8_grt after repair
     - 32,268
     - 65.1%
     - -88.9
     - +3.9
     - -10.0
     - overflow 0 with a layer adjustment of 0.15

The skew comes from the gated branches of ``tile_regs``: its clock gates sit near the
inner edge while the pattern and condition registers they clock are spread along the
strip, so the tree builder balances them coarsely and hold repair then adds about
4,400 buffers (4.7 points of utilization). After global route the worst paths are the
register read-back from ``cfg_req_addr`` to ``u_tile_regs.control_read_q`` and
``pattern_read_q`` across the whole 197 um strip, and ``beat_data`` into
``header_extract``. The platform's layer adjustment of 0.25 left 26 overflowed gcells,
mostly on M4; 0.15 gave none.

Next: place each clock gate beside its registers or balance the gated subtrees,
pipeline or localize the read-back, and repair again after the incremental route.
Not run: detailed route, DRC, extraction, GDS of the routed design, sign-off.
