r5 to r8 port tile to GDS
=========================

Four runs took the tile from the new read-back RTL (commit 632435f) to a routed database
and GDS. Inputs of r8 match commit baca207. Each run started from the stage that changed.

.. image:: img/port_tile_route_r8.png

The routed tile (r8). The M6 (light blue) runs along the middle of the strip are the beat,
the payload window and the flow key fanning out lengthwise over the pattern matcher.

Runs
----

r5 ran synthesis to global route with the read-back on the registered address and the
clock gates moved to the centre of their registers. Setup after the tree went from -19.3 to
+1.9 ps and global route from -88.9 to -33.5 ps. Repair brought it to -5.2 ps and -8.7 ps
of hold at FF, and the gate stopped the run. The hold paths were scan paths between
registers of different gated branches, after legalization had moved cells by up to 10 um::

   condition_value[694]$_DFF_P_/SI   241.85  233.13   -8.73 (VIOLATED)
   condition_value[619]$_DFF_P_/SI   233.54  226.10   -7.45 (VIOLATED)

r6 added a second repair round after global route and stopped in it::

   [ERROR GRT-0183] Net delaynet_20_clk_core: heap underflow during 3D maze routing.

r7 takes the tree's non-default rules off before global route. Repair then ends at +0.1 ps
setup and +1.9 ps hold, and detailed routing started, but it did not converge::

   [INFO DRT-0199]   Number of violations = 53557.
   [INFO DRT-0199]   Number of violations = 42756.
   [INFO DRT-0199]   Number of violations = 45370.

Each pass took 12 minutes on 8 threads, with most markers on M2 to M4 (end-of-line
keep-outs, shorts and spacing). r8 is the same run bounded at those three passes
(``DROUTE_END_ITERATION`` = 2), so that the rest of the flow and sign-off can run on a
first routed database.

.. list-table::
   :header-rows: 1

   * - Stage (r8)
     - Cells
     - Row use
     - WNS SS (ps)
     - Hold SS (ps)
     - Hold FF (ps)
   * - 5_place
     - 26,008
     - 56.7%
     - +3.6
     - +9.5
     - +0.2
   * - 6_scan
     - 26,012
     - 56.7%
     - -7.5
     - +11.7
     - -1.8
   * - 7_cts (3,905 hold buffers)
     - 30,792
     - 63.3%
     - +1.9
     - +21.3
     - +8.4
   * - 8_grt
     - 30,792
     - 63.3%
     - -33.3
     - +17.0
     - -6.1
   * - 8_grt after two repair rounds
     - 31,376
     - 63.8%
     - +0.1
     - +24.9
     - +1.9
   * - 9_final, extracted
     - 31,376
     - 63.8%
     - -31.8
     - +22.2
     - +2.2

Before and after, against r4: global-route WNS -88.9 to +0.1 ps, hold at FF -10.0 to
+1.9 ps, skew 219 to 209 ps, cells after the tree 31,853 to 30,792.

Diagnosis
---------

The tile does not route at this density. The global router reported no overflow with a
layer adjustment of 0.15, but the detailed router cannot realize it. The picture shows why:
the middle of the strip is filled with lengthwise wires, since every pattern compare and
key compare takes the beat and the window along the whole strip. The tree adds to it. The
gated branches of ``tile_regs`` are still 209 ps apart, and the 3,905 hold buffers that
follow take 6.6 points of row use.

The worst extracted paths are the read-back, from ``request_address`` to ``cfg_rsp_rdata``
(-31.8 ps, 12 levels), and the flow key into ``u_flow_tracker.lookup_expected`` (-21 ps).

Next: cut the lengthwise fan-out (one copy of the window per region of the strip, or the
compares placed by pattern in bands), balance the gated branches so that hold repair adds
fewer cells, and route with a layer adjustment that the detailed router can meet.

Not done: a converged detailed route, a DRC-clean GDS, and the routed ECO stage. The
sign-off run on this database is in `Sign-off of r8 and r9 <r9_signoff.rst>`_.
