r24 port tile: enable tree, pin access padding and the final stage's repairs
============================================================================

Run r21 stopped its route after the tenth pass with 596 markers, and its late passes ran
for up to 30 minutes each on one thread. Sign-off of r17 had failed the tile's
``electrical`` check on the scan enable (362 ps against 320 ps on 86 pins behind one
placement buffer). This run takes the tile from an empty build folder through GDS and its
views with fixes for both, on 8 threads. Its route comes from commit 123a1fb (the enable
tree and the padding); the final stage was run again with the commits that follow, up to
the one that adds this record.

Late markers of r21
-------------------

The 596 markers that r21's route left after its tenth pass were read back against its
global-route database. Each marker was matched with the cells whose outline lies within
0.1 um of its box::

   AO32x1 258   AO33x2 155   AO221x1 104   OR5x1 49   OR4x1 41   AO21x1 40   AO222x2 29

So 517 of the 596 touched a many-input AO or OR cell. Nearly all of the tile's AO32x1 (1,244
of 1,272) and AO33x2 (334 of 338) sit in the first 70 um from the MAC edge, in the header
extractor's byte multiplexers, and 173 markers fell in one 5 x 5 um window there, at
(50, 10) um. The cell density in that window was only 0.49, against 0.59 over the strip,
but the pins were about 18% denser than along the rest of the strip (21,200 against
17,500 pins per 20 um of length). The router's trouble there is pin access on M2 and M3,
not area.

Fix: ``PLACE_PAD_MASTERS`` gives AO32x1, AO33x2, AO221x1, AO222x2, OA33x2, OR5x1 and
OR4x1 one free site on each side at every detailed placement (``set_cell_policy`` in
``flow/common.tcl``). Placement's figures did not move (59.3% of the rows, +1.2 ps at SS).

Scan enable tree
----------------

Placement's repair had built the enable's fan-out to 6,094 pins (5,949 scan flops and 145
clock gates) from 165 buffers, and its worst slew read 285 ps at placement. The scan stage
now takes those buffers out and builds a tree by location (``flow/fanout_tree.tcl``):
leaf groups of at most 48 pins, found by splitting the pins at the median of the longer
side of their box, upper levels of at most 8 buffers, all BUFx8, and a trunk with a
repeater every 40 um from the pin::

   fanout tree of scan_en: 6094 loads, 165 buffers removed, 149 buffers in 3 levels and 3 trunk repeaters below net236
   scan enable tree: worst slew 160.7 ps at global route, limit 240 ps

The route stage checks that slew at global route against 240 ps, 25% below the limit,
and no longer repairs every net to 25% below the limit (``ROUTE_SLEW_MARGIN`` 0).

Route
-----

Markers after each pass, with r21's for comparison::

   r24  31423 14722 14906 5306 2852 1828 1299 1003 808 687 520 416 333 168 93 57 50 50 41 32 28 28 2 2 1
   r21  30654 13797 13497 4655 2079 1214  889  697 613 596 522 469 326 203 157 118 117 (stopped)

The padding cost markers in the early passes and saved them from the eleventh on. The
detailed route still took 2 h 22 min (the stage 2 h 30 min), with passes of 13, 10 and 23
minutes at 333, 168 and 93 markers, so the late passes are still slow and the target of
about an hour on 8 threads is not met. The one marker left was an M3 spacing between
signal net ``_18862_`` and a VSS via stack at (18.52, 15.10) um, in the header extractor.

After the route stage's repairs, on global-route parasitics::

   cells 31148, flops 5949 (scan 5949), SLVT 292 (0.9%), cell area 4870.7 um2
   corner ss: worst setup slack 10.8, worst hold slack 13.5
   corner ff: worst setup slack 238.6, worst hold slack 7.8

Final stage
-----------

The first final stage, with the repair of r21 off, read the extracted layout as::

   corner ss: worst setup slack -19.7, worst hold slack 4.4
   corner ff: worst setup slack 242.2, worst hold slack 1.1

The setup misses were the register read-back again, from ``request_address[6]`` into
``cfg_rsp_rdata`` (31 endpoints), which lost 30 ps from global route to extraction. r17
had kept +2.7 ps on the same path with the same margin.

The final stage now does three things that it did not:

* It routes the nets at the route's markers again in sessions of their own, which retry
  after DRT-1231 as the top's ECO does (``flow/repair_route.tcl``). The first session
  stopped on the same pin as in r21, ``condition_value[573]$_DFF_P_/D``, whose net then
  lost its wires, and the second converged::

     final: route stopped on condition_value\[573\]$_DFF_P_/D, whose net net3188 is routed again
     final: marker repair, route attempt 2
     final: 0 markers after routing the marker nets again

* It swaps LVT cells for their SLVT twins on the extracted parasitics to 10 ps of setup
  (``FINAL_VT_MARGIN``), in a session of its own inside an incremental global route
  (``flow/vt_repair.tcl``). A swap in the final stage's own session crashed in the global
  router's callback (``grt::GlobalRouter::addDirtyNet`` under ``dbInst::swapMaster``,
  signal 11). A twin has the same footprint and pins, so the wires stay. On the repaired
  route a study session of it made 63 swaps and read +10.8 ps at SS.

* It renames the enable tree's nets apart from their buffers. A net and its buffer
  shared a name (``scan_en_tree_0_19``), and the timer read the SPEF's node
  ``scan_en_tree_0_19:234`` as a pin of the buffer and dropped it (1,001 warnings of
  STA-1652 in the first final stage). The tree script itself still gives them the same
  names.

The final stage of commit c387921, on the same route::

   final: route stopped on condition_value\[573\]$_DFF_P_/D, whose net net3188 is routed again
   final: marker repair, route attempt 2
   final: 0 markers after routing the marker nets again
   final: 149 enable tree nets renamed apart from their buffers
   [INFO RSZ-0051] Resized 63 instances: 0 up, 0 up match, 0 down, 63 VT
   cells 31148, flops 5949 (scan 5949), SLVT 355 (1.1%), cell area 4870.7 um2
   corner ss: worst setup slack 10.8, worst hold slack 4.4
   corner ff: worst setup slack 242.2, worst hold slack 1.1

No STA-1652 warning was left. The views' clock insertion to the MAC registers is 283.1 ps
at SS and 173.4 ps at FF (r18: 286.6 and 175.8).

.. list-table::
   :header-rows: 1

   * - Figure
     - r21 (r18 for the end)
     - r24
   * - Enable slew, placement / global route
     - 285 ps / n.a.
     - 121 ps / 160.7 ps
   * - Markers after pass 10 / 14
     - 596 / 157
     - 687 / 93
   * - Detailed route
     - 3 h 30 min, 3 markers (r18)
     - 2 h 22 min, 1 marker, 0 after the final stage's repair
   * - Setup at SS, extracted
     - -0.4 ps (r18)
     - -19.7 ps, +10.8 ps after 63 threshold swaps
   * - Hold at FF, extracted
     - +3.7 ps (r18)
     - +1.1 ps

.. image:: img/port_tile_route_r24.png

The routed tile, MAC edge on the left. The first 70 um, the input stage and the header
extractor, carry most of the M3 and M4 wiring of the strip.

Sign-off
--------

``signoff run signoff/port_tile.toml -j 6 --record`` on this final stage took 11 minutes
and passed every check::

   PASS  routing      (0 of 31392 signal nets open, 0 violations, 0 shorts)
   PASS  lvs          (0 shorts, 0 of 31394 nets open)
   PASS  electrical   (slew/func/SS: 0 pins over; worst _35901_/B2 0.2675 ns (at most 0.32))
   PASS  slack        (setup/func/SS: 0.006186 ns, rst_n to u_header_extract.u_field_gate.u_icg/ENA;
                       hold/func/FF: 0.004557 ns, u_flow_tracker.entry_expected[54] to condition_value[393]/SI)
   PASS  clocks       (port_skew/func/SS: 0.045439 ns (at most 0.04705); slew/func/TT: 33.043 ps (at most 60))
   PASS  ir           (VDD_PORT 0.31757 %, VSS 0.28314 % (at most 0.6))
   SIGNOFF PASS port_tile: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record

Its figures are in ``runs/signoff.csv``. An earlier sign-off of the same route, whose
final stage had made the swaps inside the incremental global route, failed ``routing``,
``lvs`` and ``parasitics`` on the 215 nets whose wires the router had taken up, and
passed ``electrical``, so the tile's pending row for the enable's slew went.

Sign-off reads hold at FF 4.6 ps, where the plan keeps 10 ps for flat timing, and the
port register skew at SS is 45.4 ps against 47.05 ps.

Open
----

* The late passes of the detailed route: 2 h 22 min against about an hour.
* Hold at FF is +4.6 ps at sign-off (+1.1 ps in the final stage's report), where the
  plan keeps 10 ps for flat timing at the top. Fixing it needs buffers and a routed ECO,
  which the tile does not have.
* The enable tree should name its nets apart from its buffers at the source.
