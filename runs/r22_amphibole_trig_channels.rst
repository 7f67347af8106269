r22 top: channels, ECO margins, on the tile's global-route views
================================================================

The top's flow of commit 48d890e (its stages up to the tree are those of af75d00), from
synthesis, while the tile of r21 was still in its detailed route. The top read the tile's views from r21's global-route stage (``8_grt``),
written by the tile's own view rules into a folder of their own, and its make was given
``TILE_MAKE=:`` so that it would not start the tile's route itself. The views of that
stage give the tile's clock insertion to its MAC registers as 268.4 ps at SS and 164.9 ps
at FF; r18's routed views gave 286.6 and 175.8. Threads: 6 up to the tree stage, 7 from
the route stage on.

Tree stage
----------

The tree stage moved 129 clamps onto their tile pins (the farthest had been 103.8 um
away) and put a port buffer behind each of the 4 gates that drive output ports
(``scan_out[35:32]``). After its repairs: setup +25.0 ps at SS and hold +3.4 ps at FF on
placement estimates, 40,634 cells.

Channels
--------

At the first global route of this run, 18 nets spanned about 200 um between a buffer
column and the spine, each driven by a repair buffer (``wire*``) and with no repeater
between, since the channels between tiles hold no rows. Their guides, summed by layer
(a study script, not committed; lines shortened)::

   net11110   200.9 x  9.7 um, 2 pins, guides M1 2 M2 206 M3 11, driver wire11111 BUFx12
   net11129   199.8 x 21.1 um, 2 pins, guides M1 2 M2 2 M3 5 M4 204 M5 19, driver wire11130 BUFx16f
   net11127   201.2 x 12.4 um, 2 pins, guides ... M6 204 M7 23, driver wire11128 BUFx16f
   ...
   18 nets over 120 um

9 of them ran on M2, whose resistance is 46 ohm/um against 20 on M4 and 12 on M6: at
about 200 um and 38 fF, a wire of 9 kohm, in line with the 547 ps of slew that
sign-off read at the end of such a net in r19. With no global-route capacity on M2 over the two
tile stacks (``set_global_routing_region_adjustment``, ``flow/amphibole_trig/channels.tcl``),
a global route of the tree stage's database put all 18 on M4 with no overflow.

That first route of the run converged to 0 markers, but its database was lost: the
route script was edited while the stage ran, and OpenROAD, which reads its script as it
goes, stopped on a broken line after the detailed route. The stage ran again with the
reservation.

The ECO cannot move such a net: in a session of its own on that first global route,
reconnecting the drivers of the 9 nets with more than 20 um of M2 guide over a stack did
not make the incremental global route take them up again (their guides stayed on M2). The
ECO keeps the reservation for the nets it routes, and lists any net over a stack on M2.

Route and final stage
---------------------

Global route with the reservation, then the route stage's repairs, read (``report_stage``,
estimated parasitics)::

   stage 8_grt          worst slack max -15.3   worst slack min -1.0
   stage 8_grt_repair   worst slack max -22.3   worst slack min  4.3   cells 40798

The first route of the run, without the reservation, had read +0.7 and -1.2 at its global
route. The detailed router converged in 8 passes on 7 threads::

   18099 3605 3206 117 3 2 2 0

The final stage's extracted figures::

   corner ss: worst setup slack -46.6, worst hold slack 19.2
   corner ff: worst setup slack 261.7, worst hold slack -1.3

The worst paths are the merger's loop, as in every run since r9 (``head_time[105]`` into
``first_bitmap[11]``, 21 levels).

ECO
---

The ECO ran on the final stage with the same tile views. Its log::

   column clocks: left flags shift by up to 70.3 ps, held as hold uncertainty (8.0 ps from the clock)
   column clocks: right flags shift by up to 14.1 ps, held as hold uncertainty (8.0 ps from the clock)
   [INFO RSZ-0034] Found 26 slew violations.
   [INFO RSZ-0038] Inserted 27 buffers in 26 nets.
   [INFO RSZ-0046] Found 1061 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1004 hold buffers.
   [INFO RSZ-0094] Found 1806 endpoints with setup violations.
   [INFO RSZ-0051] Resized 515 instances: 6 up, 0 up match, 0 down, 509 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.
   worst slack max 2.4
   worst slack min 10.6
   channels: 0 nets over the tile stacks on M2
   eco: 2056 nets touched

The 15 ps hold margin took 1004 buffers (r19: 73 at 5 ps) and, as polled, between 36 and
47 minutes on one thread. Threshold swaps did most of the setup repair (509 of 515 moves),
and reached +2.4 ps on the estimate, short of the 25 ps margin.

The ECO's route runs in sessions of its own, and a session that stops on a pin without an
access point (DRT-1231) is followed by another after that pin's net loses its wires. The
first two sessions stopped so, each at the start of its third pass, on a pin of a net that
the ECO had not touched; the third converged::

   attempt 1: 9123 763, then [ERROR DRT-1231] Pin u_buffers.gen_port\[1\].slot_bitmap\[38\]$_DFF_P_/SE does not have access point
   attempt 2: 9162 754, then [ERROR DRT-1231] Pin u_request_fifo.words\[193\]$_DFFE_PP_/SE does not have access point
   attempt 3: 9188 769 534 26 0

The ECO took about 2 h 25 min on 7 threads. Its extracted figures (``report_stage``)::

   column clocks: left flags at ss 535.1 ff 329.2 ps
   column clocks: right flags at ss 490.8 ff 293.3 ps
   stage 10_eco
   cells 41829, flops 4681 (scan 4681), SLVT 2063 (4.9%), cell area 5458.2 um2
   corner ss: worst setup slack -29.5, worst hold slack 22.2
   corner ff: worst setup slack 258.3, worst hold slack 0.6

The flags' target was 507.6 ps at SS and 293.9 ps at FF, from the global-route views'
insertion; against r18's routed views it would be about 18 ps later at SS.

Open
----

* Setup: -29.5 ps extracted after the route, against +2.4 ps estimated after sizing: the
  route took 31.9 ps, although 509 of the 515 moves were threshold swaps, which keep their
  wires. The 1004 hold buffers' new wires are the likely cause, and the figure has not been
  traced to its paths.
* Hold: met at FF (+0.6 ps), at the cost of 1004 buffers and three route sessions.
* Not run on r22: the top's GDS (the tile of r21 has none), sign-off and the own checks.
