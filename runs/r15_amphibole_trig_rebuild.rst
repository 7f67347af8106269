r15 top rebuilt on the routed tile of r13
=========================================

The top was built again from synthesis on the tile views of r13, with the grid of r14,
the scan outputs held low outside scan mode, the frozen spine width and the routed ECO
of r16. It is the first top built on a tile that routes clean.

Floorplan
---------

The first attempt sized the spine from the top's cell area as before, and the 36 new
scan-output gates widened it by one 0.432 um step::

   top die 459.648 x 172.800 um, spine 52.272 um, tile channel 3.780 um, top cell area 5063.9 um2

The die is frozen at 459.216 x 172.800 um, so the floorplan now takes the spine width of
RTL freeze (``SPINE_WIDTH``, 51.84 um), and the run started again::

   top cells at 57.2% of the spine
   top die 459.216 x 172.800 um, spine 51.840 um, tile channel 3.780 um, top cell area 5063.9 um2

Route stage
-----------

The route stage used to tap the column clocks again after global route. In this run the
tap moved, and repair then stopped::

   outer columns: left column path 176.8 ps, tapped at clk_core_regs (was clknet_0_clk_core_regs), 16.8 ps from the spine mean of 572.0 ps
   [ERROR EST-0104] inconsistent parasitics state

A second global route after the new tap stopped the same way. The tap from global-route
parasitics was also the one that left the in-frame flags 108.5 ps early at sign-off of
r11, so the route stage now keeps the tree stage's tap and the routed ECO balances the
columns on the extracted parasitics (r16).

Scan outputs
------------

The flow SDC leaves ``scan_mode`` free, so the paths from the clamps' enable through the
new scan-output gates to the pins are timed at the functional clock there, although they
are constant in func and port_off and shift at 10 ns in scan_shift. They are the worst
paths of every stage report of this run (-96.8 ps at the final stage), and the ECO's setup
repair leaves them out. Sign-off does not time them in func.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - WNS SS (ps)
     - Hold SS / FF (ps)
     - Notes
   * - 7_cts
     - 40,457
     - -87.6 (scan outputs); the merger's loop +29.6
     - +13.0 / +4.6
     - SLVT 3.1%
   * - 8_grt
     - 40,457
     - -92.6 (scan outputs)
     - -1.8 / -5.5
     - no overflow, M2 25%, M3 33%, M5 20%
   * - 9_final (extracted)
     - 40,680
     - -96.8 (scan outputs); the loop -35.0
     - +12.1 / -3.1
     - 106 router markers after three passes

The ECO of r16 ran on this final stage. Its setup repair brought the worst endpoint to
+7.0 ps (TNS 0, scan outputs left out) with hold at +5.1 ps before routing. Its first
detailed route stopped on a pin without an access point on a net that the repair had not
touched::

   [ERROR DRT-1231] Pin u_buffers.gen_port\[4\].slot_time\[122\]$_DFF_P_/SE does not have access point

The ECO now destroys that net's wires too and routes again, and was running on this
database when this record was written. The four-state runs pass on the final netlists of
r15 and r13 (``fourstate-reset``: 600 cycles, 0 unknown; ``fourstate-tile-x``: 1,800
cycles, 0 unknown), so ``scan_out[35]`` is no longer unknown after reset.

.. image:: img/amphibole_trig_route_r15.png

The picture is the final stage before the ECO.

Not run on r15: the sign-off command, flat timing, ``make port-skew``, the IR sum, the
scan shift and power runs and the other own checks. The figures above come from the
flow's stage reports with the flow SDC.
