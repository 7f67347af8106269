r16 top ECO with setup repair and column clocks
===============================================

The routed ECO (``10_eco``) ran again on the database and SPEF of r11 (``9_final``),
with two additions: setup repair on the extracted parasitics, and a new tap for the
column clocks of the in-frame flags. Inputs match the commit that adds this record.

Setup on the merger's loop
--------------------------

On the extracted top the worst path runs from ``head_time[203]`` through the rank compare
(20 levels) into the slots of port 0. Two things cost most of it: ``head_time[203]`` is an
``SDFHx1`` with 108 ps of output slew, and the slot select fans out from one ``BUFx24`` to
88 loads with 64 ps of wire to the farthest::

   place7277/Y (BUFx24_ASAP7_75t_L)   88   74.6 fF    42.5   41.5  1379.8
   _51928_/B (NOR2x1_ASAP7_75t_L)               197.0   64.4  1444.2
   -34.7   slack (VIOLATED)

The ECO repairs setup by sizing and pin swaps only, since those keep every net and its
extracted parasitics. Buffering is no use here, because with SPEF the resizer has no
Steiner tree for a new net (RSZ-0075 on every attempt). A repair over all 148 endpoints
within the 5 ps margin had not ended after 37 minutes, so the ECO repairs the worst
endpoint's paths only, which the loop's endpoints share. It resized 376 cells (358 of
them to SLVT) in 17 minutes on 4 threads, and took setup before routing from
-34.7 to +5.8 ps with hold at +5.0 ps. A ``repair_design`` after the resizing stopped with
RSZ-0074 (no global route to the resized nets' pins), so the slew and hold repairs run
first.

Column clocks
-------------

In r11 both column drivers were tapped at ``clk_core_regs``, the top of the register
tree, because the route stage's estimate put the column path at 177 ps. On the extracted
top the path is 110 ps at SS and 80 ps at FF, so the flags came 109 ps early at SS. The
column wire has about 31 ps of delay that is the same at both corners, and the top's
tree scales less from FF to SS than the tile's does (1.70 against 1.79). No tap meets
both corners exactly, so the ECO picks the tap and the size of the column buffer that
give the smaller worst offset over SS and FF. The target is the tile pins' mean arrival
plus the tile's insertion to its MAC registers (320 ps at SS and 185 ps at FF, from the
flat timing of r11). The tile view's clock tree paths cover every tile register and read
about 24 ps short at SS, so the view is not used for this.

The left column now taps ``clknet_1_1_0_clk_core_regs`` with a ``BUFx2`` in the column,
and the right one ``clknet_3_6_0_clk_core_regs`` with a ``BUFx6f``. Note that a new
connection drops the net's extracted parasitics in the session, so both choices are made
from the unchanged timing and applied last.

Figures
-------

Setup and hold are from ``report_stage 10_eco`` (flow SDC, ``10_eco.spef`` read at SS and
FF), port skew from ``make port-skew``, markers from ``10_eco.drc.rpt``:

.. list-table::
   :header-rows: 1

   * - Figure
     - r11
     - r16
   * - Setup at SS, the merger's loop
     - -34.7 ps (92 endpoints, TNS -1.11 ns)
     - -5.2 ps (``next_time[166]`` into port 7's slots)
   * - Setup at SS, scan outputs
     - -113.3 ps
     - -123.6 ps
   * - Hold at FF
     - +5.0 ps
     - -11.0 ps (``mac4_tvalid`` into ``u_frame_4.in_frame``)
   * - In-frame flags against the port registers' mean, SS
     - -108.5 ps
     - -20.6 ps
   * - The same at FF
     - -36.8 ps
     - +19.8 ps
   * - Flat hold in ``func`` at SS and FF
     - -4.4 ps (SS)
     - +9.7 ps (SS), -2.3 ps (FF, 4 endpoints)
   * - Router markers after the ECO
     - 11
     - 26 (13 shorts)
   * - Cells, SLVT share
     - 41,291, 3.9%
     - 41,291, 4.8%

``make port-skew`` passes::

   Skew over all port registers 34.1 ps, worst offset from the mean -20.6 ps (u_frame_2.in_frame$_SDFFCE_PN0P_)
   Skew over all port registers 28.4 ps, worst offset from the mean +19.8 ps (u_frame_7.in_frame$_SDFFCE_PN0P_)
   port register skew: PASS

The ECO took 55 minutes on 4 threads (17.7 GB). Its router started from 4,207 markers,
against 587 in r11, because 1,166 nets were touched, most of them by the SLVT swaps,
and it ended at 26 after its fourth pass.

Open
----

* The later flag clock costs hold on the MAC inputs into the flags at FF (-11.0 ps on
  the top's own timing, -2.3 ps in flat timing), because the columns are balanced after
  the hold repair. A hold round after the balance, with room for the new tap's wire,
  should follow.
* The loop still misses by 5.2 ps after routing, since only the worst endpoint's paths
  were repaired.
* An SLVT swap keeps the cell's footprint, yet its nets lose their wires like any other
  touched net. Leaving their wiring in place would cut the router's work.
* Not run on this database: ``signoff run`` (slack or any other group), ``flat-timing``
  in ``port_off`` and ``scan_shift``, and the own checks other than ``port-skew``. The
  scan outputs, whose timing in ``func`` is to go, were not looked at.
