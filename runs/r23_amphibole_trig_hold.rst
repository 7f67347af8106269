r23 top: hold misses by class, on r22's databases
=================================================

r22's ECO met hold at FF (+0.6 ps) with 1,004 hold buffers at a 15 ps margin, 36 to 47
minutes of repair on one thread and 32 ps of setup lost on the route. This record sorts the
hold endpoints of r22's routed top by cause and gives the fixes of the commit that adds it.
Apart from one run of the tree stage, everything below comes from study sessions (OpenROAD,
one thread each, scripts not committed) on r22's databases: ``9_final`` with its SPEF
(before the ECO) and ``10_eco`` with its SPEF (after it), the tile's global-route views that
r22 read, and one mode and one corner per session as sign-off reads them. That is the kit's
FF Liberty (LVT, SLVT and the RVT buffers, as the flow's ``read_libraries ff`` loads them),
the tile's FF view, the mode's SDC with ``clock_tree_built`` set, and propagated clocks.

Classes
-------

Hold endpoints under 15 ps at FF on ``9_final``, by class. ``func`` has every class.
``scan_shift`` and ``port_off`` have the same endpoints less the clamps (881), since the
scan inputs keep their hold check in every mode::

   func: worst slack min -1.3, 1052 hold endpoints under 15.0 ps

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints under 15 ps
     - Worst (ps)
     - Under 5 ps
     - Cause
   * - Scan inputs (``SI``)
     - 680 (374 in the event buffers)
     - -1.3
     - 19
     - QN to SI with no cell, launch and capture on different leaf buffers
   * - Clamped tile outputs into the event input registers
     - 171 (``func`` only)
     - +6.3
     - 0
     - two cells after the tile's own output path, captured on the late leaves at the tiles' inner edges
   * - Management request inputs (other)
     - 199
     - +4.5
     - 4
     - port to register through a port buffer and one gate, captured 8.7 ps after the reference register
   * - Crossings
     - 1
     - +13.4
     - 0
     - ``mgmt_req_tvalid`` into the request FIFO's pointer source
   * - The top's own register-to-register paths
     - 1
     - +14.5
     - 0
     - ``first_port[2]`` into ``u_sequencer.delta_a_port[2]``
   * - In-frame flags
     - 0
     - +53.7 (worst at a flag)
     -
     - a class only inside the ECO, through its hold room for the columns' shift (below)
   * - Tile inputs
     - 0
     - +26.2 (``mac4_tdata[8]``)
     -
     -

The 1,004 buffers of r22's ECO went to the same classes: 715 on scan inputs (400 into the
event buffers), 171 on the clamped tile outputs, 9 on the flags' data inputs and 109
elsewhere: 86 on the management request inputs, most of the rest on the flags' MAC inputs,
which the ECO's hold room for the left column's planned shift (70.3 ps) put under the
margin.

Scan inputs
-----------

The chains are stitched by location after global placement, before the tree exists, so
neighbours in a chain hang on different leaf buffers, often on opposite halves of the
register tree. The QN to SI net has no cell (617 of the 680), and the credit for common
clock path ends at ``clkbuf_0_clk_core_regs``. The worst::

   u_buffers.gen_port[7].slot_age[14]  CLK 290.2 (early, below clkbuf_1_0_0)  QN->SI 35.8
   next_time[127]                      CLK 336.9 (late, below clkbuf_1_1_0)
      8.0 uncertainty, -24.9 reconvergence, 7.3 hold           -1.3 slack (VIOLATED)

649 of the 680 endpoints launch and capture on different leaves. The other 31 share a
leaf and still read under 15 ps, since a QN to SI net with no cell has little more than
the clock-to-output delay (about 35 ps at FF) against 8 ps of uncertainty and 5 to 8 ps of
hold time, so a 15 ps margin buffers well-ordered neighbours too.

Fix: the tree stage orders each of the top's chains by its clock tree once the tree
stands (``flow/amphibole_trig/chains.tcl``). A chain keeps its flops and takes them in
the tree's depth-first order, neighbours on one leaf kept in their stitched order, and
among siblings the branch whose flops see the clock later goes first, so a crossing
launches late and captures early. Applied to ``9_final`` in a study session, without new
routing (the changed SI nets lose their extracted wire, which reads 5 to 7 ps short)::

   chains: chain 32, 1464 flops under 86 clock drivers, last u_frame_3.in_frame$_SDFFCE_PN0P_
   chains: chain 35, 291 flops under 15 clock drivers, last mgmt_rsp_tdata\[36\]$_SDFFE_PN0P_
   chains: 37749 um of chain wire before, 19221 um after (Manhattan between cell centres)

.. list-table::
   :header-rows: 1

   * - Scan inputs at FF
     - As stitched
     - Ordered by tree
   * - Under 15 ps
     - 680
     - 263 (162 of them on one leaf, reading low for the missing wire)
   * - Under 5 ps
     - 19
     - 8
   * - Worst
     - -1.3
     - -45.2 (``scan_in[34]`` into the first flop, now on a late leaf)

Three of the 8 are the scan input ports into each chain's first flop, which is now the
latest and whose new wire from the port buffer had no parasitics here. The last flop of
each chain stays off a synchronizer's first stage as before.

The same procedure on r22's tree stage (``7_cts``), in a session like the stage's own
(both corners, placement parasitics, the flow SDC), after its hold repair::

   7_cts as built: scan inputs under 0: 0, under 5: 4, under 15: 761; worst hold 3.4
   chains: 37749 um of chain wire before, 18318 um after (Manhattan between cell centres)
   chains: 110 buffers left without a load removed
   7_cts with chains in tree order, chain buffers removed: scan inputs under 0: 0, under 5: 0, under 15: 157; worst hold 4.5
   [INFO RSZ-0032] Inserted 2 hold buffers.

So the 110 hold buffers that the tree stage had put on chain nets are not needed once the
chains follow the tree, and a hold repair at the stage's 5 ps margin then adds 2 buffers,
on other endpoints.

The tree stage with these scripts
---------------------------------

The tree stage of commit 8a3330e ran on r22's scan stage (``6_scan``) in a build folder of
its own, with the views that r22 read, on 2 threads (32 min 35 s). Its own lines::

   tile balance: spine registers 530.4 ps, tile registers 534.8 ps (pins plus 289.0)
   outer columns: left column path 167.6 ps, tapped at clk_core_regs (was clknet_4_8__leaf_clk_core_regs), 3.4 ps from the target of 514.1 ps
   outer columns: right column path 165.0 ps, tapped at clk_core_regs (was clknet_4_13__leaf_clk_core_regs), 0.9 ps from the target of 514.1 ps
   chains: chain 34, 1462 flops under 84 clock drivers, 6 jumps over 50 um buffered, last u_frame_4.in_frame$_SDFFCE_PN0P_
   chains: 37749 um of chain wire before, 19128 um after (Manhattan between cell centres)
   [INFO RSZ-0032] Inserted 545 hold buffers.
   tile outputs: 384 hold buffers on 384 nets moved behind their clamps

A first run without the jump buffers read -186.4 ps of setup at SS after the tree:
``next_time[266]``, which launches the merger's loop, drove 48.6 fF (270 um of chain wire
to the left column) with 607.9 ps of slew. Its repair buffered the net and ended as the
second run did. Hold buffers of the stage, by the class of the endpoint they serve:

.. list-table::
   :header-rows: 1

   * - Tree stage
     - r22
     - This commit
   * - Scan inputs
     - 90
     - 7
   * - Clamped tile outputs
     - 437
     - 463
   * - Management request inputs
     - 36
     - 29
   * - In-frame flags
     - 25
     - 22
   * - Other
     - 26
     - 28
   * - Setup at SS after the tree, before repair
     - +22.0
     - +2.4
   * - Setup at SS / hold at FF at the end of the stage
     - +25.0 / +3.4
     - +7.7 / +4.2

The chains no longer draw hold buffers, but the stage lost 17 ps of setup on its estimate.
Its worst path starts at ``head_time[298]``, whose next flop in its chain was 1.4 um away
and is now 24 um away, under the 50 um limit. The longer QN nets of the ordered chains
cost the merger's loop here, and the limit or a rule by setup slack needs another run.

The ECO's column tap
--------------------

The ECO chooses the columns' taps before its hold repair and makes them after it, since a
new connection drops the net's extracted parasitics. In r22 the left column's driver
(``BUFx24``) moved from ``clk_core_regs`` onto ``clknet_1_1_0_clk_core_regs``, one of the
two nets below the register tree's first split. Its load delayed every register below that
net, and the hold repair never saw it (FF, late arrival at the output)::

   clkbuf_3_4_0_clk_core_regs   9_final 278.7   10_eco 289.9   (below the new tap)
   clkbuf_1_1_0_clk_core_regs   9_final 257.4   10_eco 254.4

Of the 207 endpoints under 15 ps on ``10_eco``, 202 are captured below that net, and the
other 5 read 14.9 ps or more, so the extracted route otherwise kept the estimate. The scan
inputs left under 15 ps came 11.4 ps later at capture (median) and 2.4 ps earlier at
launch, the clamped inputs 10.7 ps later. The same load cost setup on the merger's loop at
SS::

   head_time[56] -> first_time[1]   launch 567.9 -> 577.7   capture 495.5 -> 490.0
                                    slack -22.7 (9_final) -> -29.5 (10_eco, after the ECO's sizing)

The tap also missed its aim: the flags were expected at 514.1 ps (SS) and 311.5 ps (FF)
and came out at 535.1 and 329.2 against targets of 507.6 and 293.9.

Fix: the tree stage and the ECO take a column's tap only from the trunk, the nets that
clock every register below the highest of them (``trunk_nets`` in
``flow/amphibole_trig/columns.tcl``), where a new load delays the whole spine alike. On
r22 these are ``clknet_0_clk_core_regs``, ``clk_core_regs`` and the delay chain. The tree
stage taps the columns after the balance against the tiles, for the tiles' MAC registers
(the same target as the ECO), in place of the spine's mean before the balance. The ECO's
choice on ``9_final`` with both corners, from the trunk alone::

   left: tap clknet_0_clk_core_regs (was clk_core_regs), BUFx2_ASAP7_75t_L, worst offset 20.2,
         expected ss 487.4 ff 291.5, present ss 443.8 ff 273.1
   right: tap clknet_0_clk_core_regs (unchanged), BUFx2_ASAP7_75t_L, worst offset 10.5,
         expected ss 497.1 ff 296.1, present ss 482.9 ff 294.1

against targets of 507.6 ps (SS) and 293.9 ps (FF). r22's tap below the split had
expected 17.6 ps and came out 35.3 ps off at FF. The tree stage's own tap on ``9_final`` at
SS lands 29.4 ps early on the left and 23.9 ps on the right::

   outer columns: left column path 104.1 ps, tapped at clknet_0_clk_core_regs (was clk_core_regs), 29.4 ps from the target of 507.6 ps
   outer columns: right column path 109.6 ps, tapped at clknet_0_clk_core_regs (was clknet_0_clk_core_regs), 23.9 ps from the target of 507.6 ps

The placement estimate of the column path read 60.7 ps slower than the extracted one in
r22 (167.6 ps at the tree stage against 106.9 ps on ``9_final``, SS), so the tree stage's
tap lands early and the ECO's buffer sizes make up what they can.

Clamped tile outputs and management inputs
------------------------------------------

Both are short paths whose nets the ECO does not touch, so the extracted figures hold. The
clamped inputs read +6.3 ps at worst on ``9_final``. The ECO buffered all 171 to 15 ps, and
the tap above took them back to +4.5 ps. They are also the largest class of the tree stage
(437 buffers in r22, 463 here) and took 103 of the route stage's 159 in r22 (the scan
inputs took 48). The event input
registers sit at the tiles' inner edges on the late leaves (332 ps against a spine mean of
310.3 ps at FF), and the spine itself runs 16.4 ps (FF) and 21.7 ps (SS) after the tiles'
MAC registers, since the tree stage balances it to the middle of the tile view's clock tree
paths (289.0 ps at SS) instead of the MAC registers' insertion (268.4 ps). With one delay
buffer fewer ahead of the spine, on ``9_final`` at FF::

   spine 4382 mean 295.3 min 288.3 max 303.7
   u_tile_4/mac_tdata[8] (port_tile)     279.4  291.5   12.1 (MET)
   clamped tile outputs under 15 ps: 0 (171 before); tile inputs under 15 ps: 35, worst +12.1

That balance was left as it is for now. The column taps hang below the delay chain, so the
flags would move 15 ps (FF) and about 22 ps (SS) earlier with the spine, and the trunk taps
already leave the left column 20.2 ps early by the ECO's estimate.

The management request inputs need no margin of their own either. Their nets stay as
routed, and the worst reads::

   mgmt_req_tdata[18] (in, at core_rst_mgmt_n CLK 54.2)  input1575 BUFx2  _63686_ AO21  80.8 arrival
   u_request_fifo.words[18] CLK 62.9, 8.0 uncertainty, 5.5 hold                          4.5 slack (MET)

Margins
-------

``ECO_HOLD_MARGIN`` falls from 15 to 5 ps. The ECO's setup repair after its hold repair
took 4.4 ps of hold in r22 (15.0 ps after the hold repair, 10.6 ps after sizing), and the
rest of what the route seemed to take, in r19 (-5.0 ps at FF from a 5 ps margin) and r22,
was the tap below the first split. The flags keep their hold room for the columns' planned
shift as before (43.6 ps on the left with the trunk taps, 70.3 ps in r22).

The ECO's slew and hold repair, run on ``9_final`` with the trunk taps and both corners,
one thread, and the chains as r22 stitched them::

   margin 15 ps: [INFO RSZ-0046] Found 1057 endpoints with hold violations.
   margin 5 ps:  [INFO RSZ-0046] Found 25 endpoints with hold violations.
                 [INFO RSZ-0032] Inserted 24 hold buffers.
                 eco hold test: margin 5 took 457 s

.. list-table::
   :header-rows: 1

   * - ECO on r22's final stage
     - r22 (15 ps, tap below the split)
     - Study (5 ps, trunk taps)
   * - Endpoints to repair
     - 1,061
     - 25
   * - Hold buffers
     - 1,004
     - 24
   * - Hold repair time, one thread
     - 36 to 47 min (polled)
     - 7.6 min from the column choice to the end of the hold repair
   * - Left flags' hold room
     - 70.3 ps
     - 43.6 ps

Expected on the next run
------------------------

These are estimates from r22's databases and from the tree stage above, and have not been
run through the route and the ECO. The tree stage puts in about 545 hold buffers (r22:
610), 463 of them on the clamped tile outputs. With the chains in tree order, the scan
inputs should draw no ECO buffers, which leaves the ECO about 24 or fewer, against 1,004.
The 15 ps of setup that the tap took from the merger's loop should not recur, but the tree
stage's 17 ps loss on the loop from the longer QN nets may reach the route. The rest of
r22's loss from the ECO's estimate to its extracted route (about 17 ps) has not been
traced. The ECOs of r16 and r19 (73 hold buffers) lost 11.0 and 22.6 ps there, and we
expect the next run to fall in that range.

Not run
-------

* Only the tree stage ran with these scripts, on r22's scan stage. The route, final stage
  and ECO did not, and the trunk taps and the 5 ps margin were tried on r22's final stage
  in study sessions that wrote nothing back.
* The ECO's repair at 15 ps with the trunk taps was started only to count its endpoints.
* No sign-off, flat timing, port skew or scan shift simulation ran. The columns' flags stay
  up to 20 ps from the tiles' MAC registers by the ECO's estimate, within the 30 ps that
  the port skew check allows, but the estimate missed by 18 ps in r22.
* The merger's loop launches late and captures early across the two halves of the register
  tree (72 ps at SS on ``9_final`` for its worst path). That is a placement matter for the
  merger and is left out here.
