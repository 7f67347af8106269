r2 top placed
=============

The top was placed with the eight tiles as fixed macros in two stacks of four (left R0,
right MY), 3.78 um channels between tiles, a 48 um spine and 3.24 um buffer columns on
the outer edges, reading the placed tile of r1 through its abstract and timing views.
Inputs match commit b1a7d98, apart from the registered drop count that came after it.

.. image:: img/amphibole_trig_place_r1.png

From ``build/amphibole_trig/5_place.rpt``::

   die 455.328 x 172.800 um, core 452.952 x 170.640 um
   cells 40644, flops 4416 (scan 4416), SLVT 2267 (5.6%), cell area 5198.1 um2
   row utilization 57.3% (5318.0 of 9288.3 um2)
   corner ss: worst setup slack -296.2, worst hold slack 22.8
   corner ff: worst setup slack 161.6, worst hold slack 8.6

The worst path to each distinct endpoint::

   -296.2 33 first_time[1]            -> u_sequencer.pre_gap_out[4]
   -287.3 33 head_time[138]           -> drop_count[122]
   -282.6 30 u_sequencer.pre_b_time[1] -> u_sequencer.quiet[4]
   -280.6 30 u_sequencer.pre_b_time[1] -> u_sequencer.deadline[25]
   -256.7 28 next_time[281]           -> next_time[175]

The cause is in the RTL, not in placement: 28 to 35 levels against the budget of about
22. The sequencer's precompute stage is itself too deep, its loop still has a 40-bit
compare, a select and an addition in series, and the merger's rank feeds the buffer
shift and the drop counter in the same cycle. Repair ran for 14 minutes on about 5,600
failing endpoints and gained little, so SLVT is no cure here. The fixes are RTL
changes: the drop is now registered and counted a cycle later, and the precompute and
the loop are being split as the plan's review finding R12 describes.

.. list-table::
   :header-rows: 1

   * - Figure
     - After global placement
     - After repair
   * - WNS at SS (ps)
     - -607.9
     - -296.2
   * - TNS at SS (ns)
     - -1410
     - -570

Not run: clock tree, routing, hold repair, IR and DRC.
