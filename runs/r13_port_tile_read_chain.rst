r13 port tile with the read chain: first clean detailed route
=============================================================

Run r12 left the tile with about 1,300 nets across the pattern matcher on about 1,500
horizontal tracks, and a detailed route that stopped at 45,370 markers. This run finds
what those nets are, changes the RTL where they come from, and routes the tile to zero
markers. The RTL changes are listed in ``doc/plan.rst`` (RTL freeze).

Diagnosis
---------

We counted the nets whose pins lie on both sides of a vertical cut of the placed tile,
and traced each net back through buffers and inverters to the flop or pin that drives
it. The counts come from a scratch OpenROAD script on each run's ``5_place.odb`` and are
not part of the flow. On the r8 placement:

====================  ======  ======  ======  ======  ======
Cut at x (um)         50      70      90      120     150
====================  ======  ======  ======  ======  ======
nets across           1,104   1,280   1,023   1,250   815
beat data             402     522     113     0       0
pattern registers     84      344     570     149     0
condition registers   0       0       0       234     0
====================  ======  ======  ======  ======  ======

All 512 pattern register bits sat at x = 86 to 101 um, between the matcher (x = 40 to
60 um) and the register file's read multiplexer, and each one ran back into the matcher
to its 16 compares. The condition registers did the same over the key compares. Each
register bit has one net to its compares and one to the read multiplexer, so placement
can put it anywhere between the two, and the single multiplexer at the inner edge pulls
every one of them lengthwise.

Two trial placements confirmed this. With the pattern words tied off in the read-back,
the pattern registers moved into the matcher and the cut at 70 um fell to 555 nets. With
the condition words tied off as well, the cuts at 90 and 120 um fell to 432 and 407.
These trials changed the function and were placed only.

Fix
---

The pattern and condition words are now read through a chain of kit OR gates, one stage
of 32 per pattern and per condition (``read_merge``). Each slot selects its own words
beside its registers, and only the 32 chain bits run along the strip. The chain is built
from kit cells because synthesis would otherwise rebuild it as one balanced tree. The
beat, keep and carry registers also come in four copies, one per pair of patterns, kept
apart by a ``keep`` attribute that ``flow/synth.tcl`` passes to the registers. On their
own (the first placement of this run, with the single read multiplexer) the copies moved the patterns but did not lower the
cuts, since the read-back still pulled the registers away.

The tile floorplan now takes the outline frozen at RTL freeze (``TILE_OUTLINE``, 197.10 x
39.42 um), so the 4% more cell area fills the same strip. The router may run 24 passes.

Results
-------

====================  ======  ======  ======  ======  ======
Cut at x (um)         50      70      90      120     150
====================  ======  ======  ======  ======  ======
r8                    1,104   1,280   1,023   1,250   815
r13, copies only      669     1,269   1,106   1,220   898
r13                   1,060   589     494     537     413
====================  ======  ======  ======  ======  ======

The conditions' registers now lie in chain order along the strip, condition 0 at about
78 um and condition 7 at about 139 um. Global route at the flow's 0.15 adjustment::

   Layer         Resource        Demand        Usage (%)
   M2              201433        120305           59.72%
   M3              295781        146414           49.50%
   M4              232252        110115           47.41%
   M5              225330         17554            7.79%
   M6              153591         24936           16.24%
   [INFO GRT-0018] Total wirelength: 312395 um

against 130,905, 164,002, 133,298, 59,382 and 69,613 in r8 (396,961 um). The detailed
router converged in 17 passes (55 minutes on 8 threads)::

   26889 10016 8866 1404 520 305 212 138 70 60 44 25 19 5 5 5 0

.. list-table::
   :header-rows: 1

   * - Run
     - Cells placed / final
     - Flops
     - Row use final
     - WNS / TNS SS (ps)
     - Hold FF (ps)
     - Router markers
   * - r8
     - 26,008 / 31,376
     - 5,445
     - 63.8%
     - -31.8 / -229.1
     - +2.2
     - 45,370 (three passes)
   * - r13
     - 27,247 / 31,405
     - 5,949
     - 65.7%
     - -9.1 / -81.3
     - +5.1
     - 0

.. image:: img/port_tile_route_r13.png

The routed tile of r13, MAC edge on the left. The four beat copies and the patterns fill
the first third of the strip, and the conditions follow in chain order.

Open
----

Setup at SS misses by 9.1 ps on the read path from ``request_address`` through the chain
into ``cfg_rsp_rdata``. The 15 OR stages take about 470 ps of the path. Two chains in
parallel, or stages of three inputs, would halve that, and that is an RTL change that
this run does not make. The tile's sign-off of this database is recorded in
``signoff.csv`` and the pending list.
