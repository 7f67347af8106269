r1 port tile placed
===================

The first full-size tile went from synthesis through detailed placement with the
flow's defaults for the strip: PATTERNS = 8, a 5:1 die sized at 57% from the
synthesized area with the scan flops counted, MAC pins on the left edge and the rest
on the right, M1/M2 rails, M5 and M6 straps every 10.8 um and M7 straps across the
strip as the supply pins. Inputs match commit b1a7d98.

.. image:: img/port_tile_place.png

From ``build/port_tile/5_place.rpt``::

   die 197.100 x 39.420 um, core 194.940 x 38.340 um
   cells 26884, flops 5559 (scan 5559), SLVT 9 (0.0%), cell area 4294.4 um2
   row utilization 57.8% (4317.3 of 7474.0 um2)
   corner ss: worst setup slack 2.2, worst hold slack 9.7
   corner ff: worst setup slack 284.1, worst hold slack 0.3

Global placement ended at -7.3 ps and repair closed it. The closest paths are the
saturating 32-bit counter update in ``cond_counters`` (20 levels), the 32-bit
``seq + advance`` in ``flow_tracker`` (22) and its gap and retransmission compares (23).
They pass now but have no margin for the clock tree and real wires, so they are the
first to watch at the next stage.

.. list-table::
   :header-rows: 1

   * - Figure
     - After global placement
     - After repair
   * - WNS at SS (ps)
     - -7.3
     - +2.2
   * - TNS at SS (ns)
     - -0.217
     - 0
   * - SLVT cells
     - 0
     - 9

Synthesis gave 26,643 cells flat, of which about 2,500 are buffers. With 799 tap cells
the placed count is 26,884, which is the nearest of PATTERNS 4 to 10 to the planned
27,000 cells per tile (each pattern adds about 1,250 cells). Not run: clock tree,
routing, hold repair, IR and DRC.
