r19 top ECO on the final stage of r15
=====================================

The routed ECO (``10_eco``) ran again on the final stage of r15, the top built on the
tile of r13. r15's own ECO had ended with 5,240 router markers after three passes, so
this run changes how the ECO routes. The scripts are those of commit 4b62ea1
(``flow/amphibole_trig/eco.tcl``, ``eco_route.tcl``, ``columns.tcl`` and the flow SDC
with its scan-output exception); the stages before it are r15's (c5ff173), and the tile
is r13's. The figures below are from the ECO's own report, from sign-off's checks named in
each line, and from ``make -f scripts/flat.mk flat-timing`` and ``port-skew``.

What r15's ECO did
------------------

r15's ECO touched 1,700 nets: 559 cells were resized, 481 of them only to another
threshold voltage. Its first route stopped on a pin without an access point, on a net
that the repair had not touched::

   [ERROR DRT-1231] Pin u_buffers.gen_port\[4\].slot_time\[122\]$_DFF_P_/SE does not have access point

The script then removed that net's wires and called the router again in the same
session. That route started from 11,616 markers and left 5,240 after its three passes.

Changes
-------

* Threshold swaps keep their wires. The kit's R, L and SL flavours of a cell differ only
  in their implant layers (their LEF macros are equal but for the ``RVTN``/``SLVTN``
  shapes), so a net whose pins differ only in the flavour of a cell is no longer
  touched. The touched nets fell from 1,700 to 481.
* The router runs in sessions of its own (``eco_route.tcl``) on a database written after
  the incremental global route, and a route stopped by DRT-1231 is retried in a new
  session after the pin's net loses its wires. A first try of this run that retried in
  the same session started from 9,912 markers and stayed at 4,410 from its ninth pass to
  its 24th.
* The router may run 24 passes (``ECO_DROUTE_END_ITERATION``).
* The tile's insertion to its MAC registers comes from the tile's views (286.6 ps at SS
  and 175.8 ps at FF for the tile of r18; 285.2 and 175.9 for r13's), in place of a
  setting measured by hand.
* The flags' later clock is held as extra hold uncertainty on their clock pins during the
  hold repair: 36.2 ps on the left, 68.9 ps on the right (the larger of the two
  corners' shifts), over the clock's own 8.0 ps, which the script reads from the slack at
  one flag with and without a pin uncertainty of zero. The hold repair put in 73 buffers
  (51 in r15's ECO), and the flags' MAC inputs carried -41.2 ps of hold at its start.

A first try of these changes routed every net again (43,241 touched): the new hold
step reused the variable that held the nets' signatures. That try was stopped, the
variable renamed, and the route timed below is the third.

Route
-----

Route session 1 stopped on DRT-1231 at the same pin as in r15, in its first pass. Session
2 converged in nine passes::

   6806 576 358 47 4 3 2 2 0

The ECO took 57 minutes on 6 threads, 19 GB at its peak.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r15 final stage
     - r19
   * - Setup at SS, flow SDC
     - -35.0 ps (loop); -96.8 ps (scan outputs, now excepted in the flow SDC)
     - +7.0 ps after sizing, -15.6 ps extracted after the route (129 endpoints, TNS -0.65 ns)
   * - Hold at FF
     - -3.1 ps
     - -5.0 ps, 29 endpoints: scan-in pins of the event buffers' slots
   * - Router markers
     - 106
     - 0
   * - Cells, SLVT share
     - 40,680, 3.1%
     - 40,767, 4.3%

Sign-off, run with ``--only lock,placement,macros,grid,routing,lvs,parasitics,corners,
slack,electrical,power,ir,levels`` (no sign-off verdict; the run named the pending rows
of r11):

* routing: 0 violations, 0 shorts, 0 opens of 43,246 signal nets.
* lvs: 0 shorts and 0 opens of 43,249 nets, the GDS equal to the database.
* ir: VDD 1.20%, VSS 1.17%, VDD_PORT 0.92% against 1.8%, with the grid of r14.
* power: 80.16 mW at TT on the workload run.
* slack: setup -15.6 ps at SS in ``func`` and ``port_off`` (``head_time[305]`` into
  ``second_time[0]``); hold -5.0 ps at FF in all three modes,
  ``u_buffers.gen_port[1].slot_bitmap[52]`` into the scan input of
  ``u_buffers.gen_port[3].slot_time[103]``, 29 endpoints.
* electrical: two pins over 320 ps in every mode and corner,
  ``wire11106/A`` (547 ps at SS) and ``place10945/A`` (334 ps). Both nets run about
  200 um along the channel between two tiles, from the left buffer column to the spine,
  with no buffer between: ``wire11800`` (a BUFx2) drives the first, ``wire11572`` (a
  BUFx16f) the second. And ``port_buffers``: ``scan_out[35:32]`` leave the RTL's AND
  gates with no port buffer. The tree stage of commit 58f32d1 onwards puts a port buffer
  behind such gates.
* levels: the tile of r13 has not passed its own sign-off.

Not run on r19: ``drc`` (a run of its own was started and stopped at landing),
``clocks``, ``sdc``, ``constrained``, ``exceptions`` (the audits take over two hours a
mode at the top), and the function and logic checks, whose RTL is r15's.

Flat timing (both netlists, each tile copy's SPEF) gives the same worst setup and hold as
sign-off, and -2.2 ps of hold at SS in ``scan_shift`` from ``mac0_tdata[105]`` into tile 0.
``make -f scripts/flat.mk port-skew`` passes::

   Skew over all port registers 33.8 ps, worst offset from the mean +25.9 ps (u_frame_7.in_frame$_SDFFCE_PN0P_)
   port register skew: PASS

Open
----

* Setup on the merger's loop lost 22.6 ps from the estimate after sizing to the
  extracted route, as in r16 (+5.8 to -5.2 ps).
* The hold repair's 5 ps margin on the scan inputs did not survive the route.
* The two channel nets need a buffer within their span, or a stronger driver and an
  upper layer.
