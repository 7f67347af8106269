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

RESULTS_TABLE

.. image:: img/amphibole_trig_route_r15.png

NOT_CHECKED
