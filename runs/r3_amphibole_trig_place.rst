r3 top placed after the RTL split
=================================

The top was placed again after the sequencer and merger were split (commit ded9852),
with the same floorplan and the placed tile of r1. Inputs match commit ded9852.

.. image:: img/amphibole_trig_place_r3.png

The cause found after r2 was in synthesis as much as in the RTL. Yosys's generic ABC
pass runs before mapping and rebuilt the prefix trees of the RTL as chains: a 40-bit
adder written as a Sklansky tree came out as 75 gates in series. The merger's compares,
the sequencer's subtracters and its window compares now keep their tree nodes, so ABC
maps each small group on its own. The sequencer gained a delta stage ahead of its check
stage, and its loop only selects among precomputed hits. The merger loads the second
winner's data without waiting for the first winner's rank. The latency went from 13 to
14 cycles, within the 16 allowed.

From ``build/top_timing/flow/5_place.rpt``::

   die 459.216 x 172.800 um, core 456.840 x 170.640 um
   cells 40094, flops 4681 (scan 4681), SLVT 372 (0.9%), cell area 5265.3 um2
   corner ss: worst setup slack -0.5, worst hold slack 22.9
   corner ff: worst setup slack 162.7, worst hold slack 8.6

The worst path to each distinct endpoint::

   -0.5  23  head_time[61]   -> second_time[30]
   -0.1   4  scan_mode       -> u_tile_0/rst_n
    1.1   4  scan_mode       -> u_tile_4/rst_n
    4.2  20  head_time[214]  -> first_time[15]
    6.0  21  head_time[7]    -> second_bitmap[8]
    7.2  24  head_time[214]  -> next_time[208]

.. list-table::
   :header-rows: 1

   * - Figure
     - r2
     - r3
   * - WNS at SS after global placement (ps)
     - -607.9
     - -135.8
   * - WNS at SS after repair (ps)
     - -296.2
     - -0.5
   * - TNS at SS after repair (ns)
     - -570
     - -0.0011
   * - Placed cells
     - 40,644
     - 40,094
   * - SLVT cells
     - 2,267 (5.6%)
     - 372 (0.9%)
   * - Latency (cycles)
     - 13
     - 14

``scripts/check_floorplan.tcl`` on this database (with ``CHECK_SCAN=swapped``, since the
chains are not stitched yet) passed every item::

   ok   utilization: 54.2% of the row area, start 57.0% +- 5.0 points
   ok   macros: 8 placed, left 4, right 4
   ok   channel: left stack: widest channel or column 4.320 um
   ok   pins: 1816 pins on their sides
   ok   layers: flow settings and pins stay at or below M7
   ok   scan: 4681 flops, all SDFH

Its first version measured utilization over the core less the tiles, which counts the
channels that carry no rows, and read 34.1%. It now measures over the rows, as the flow
does, and the bad cases of both levels still fail as they should.

The merger now sets the clock with no margin, and a quarter of its path is fan-out (each
head bit feeds 14 compares, and a pop drives about 250 slot flops), so it will lose
some slack once the clock tree and real wires exist. The ``scan_mode`` to tile ``rst_n``
paths run through the power controller's reset gate into the tile's 250 ps input
budget. Not run: clock tree, routing, hold repair, IR and DRC.
