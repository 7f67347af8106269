r17 port tile: shallower read chain, split clock leaves and a denser grid
=========================================================================

The sign-off of r13 left three tile items open: setup at SS, clock slew at TT and static
IR drop. This run fixes the three together in one pass of the flow from synthesis to GDS
and sign-off. The RTL change is listed in ``doc/plan.rst`` (RTL freeze), and the run's
inputs are those of commit c80ac24. The commit after it changes only comments, one of them
in ``flow/port_tile/pdn.tcl``, so make redoes the grid stage and everything after it.

Read chain
----------

Sign-off of r13 missed setup by 9.1 ps on 26 endpoints, nearly all of them the read from
the request address into ``cfg_rsp_rdata``::

   fail setup/func/SS: -0.009136 ns (at least 0), u_tile_regs.request_address[6]$_DFF_P_/QN
   to cfg_rsp_rdata[18]$_SDFF_PN0_/D; 26 of 12042 endpoints miss, by 0.08135 ns in all

The path had 28 levels, and the 15 OR2 stages of the chain took 490 ps of it. A chain of
three-input stages covers the 16 slots in 8 levels. In a test netlist at SS with 2.5 fF per
stage, 15 OR2x2 took 509 ps and 8 OR3x2 378 ps, while alternating NOR and NAND stages
(305 ps for eight) would have needed inverted words in every other slot. Each stage now
joins the chain with two neighbouring slots (``read_merge``), and the head is an OR of
patterns 0 and 1. Placement keeps the two slots of a stage together, so only 32 read bits
still run along the strip.

After the route the read is again the worst path, but at +2.7 ps with 20 levels, since the
repairs stop at their margin. Its 7 OR3 stages take 353 ps.

Clock slew
----------

The four pins over 60 ps were request address registers::

   fail slew/func/TT: 91.333 ps (at most 60), u_tile_regs.request_address[2]$_DFF_P_/CLK;
   4 of 5949 pins over

The request registers' gate drives 41 registers: the data bits at the inner edge, the
upper address bits at 150 um and the lower ones at 56 um, near the slot decoders. The tree
builder clustered the sinks of the nets with 290 and 718 registers and not those of a net
with 197, and on the small gated nets it stops at 15 sinks a leaf without a diameter. One
leaf buffer at 154 um drove four address registers 100 um away (CTS-0023 gave the sink
region as 56.6 to 194.5 um). The placement estimate after the tree read 91.8 ps there at TT
against 91.3 ps routed, so the tree stage can judge slew itself. None of
``-distance_between_buffers``, ``-sink_clustering_levels`` or the macro clustering options
changed that leaf. A ``repair_clock_nets`` wire of 30 um buffered 27 nets of the tree and left
309 ps of skew, so it was dropped.

The tree stage now splits every leaf whose slowest clock pin is over 45 ps at SS: the half
of its sinks farther from the buffer moves to a copy of the buffer at their centre, driven
by the same net, so the depth stays the same. In this run it made five copies, one for the
header record's gate (13 sinks) and four for the request gate.

Power grid
----------

The worst drop in r13 lay beside the MAC edge, where the four beat copies, their clock
buffers and the input buffers draw about 1.5 mW of the tile's 8.5 mW in the first 10 um.
We rebuilt the grid on the r13 layout and ran the solver as sign-off does (its power per
instance, layer resistances and M7 feed points). Setting one layer's resistance to zero
showed where the drop lies. With ideal rails the worst point fell from 9.56 to 3.07 mV,
with ideal M5 to 5.74 mV and with ideal M6 to 7.68 mV, while V5 and V6 were worth less
than 1 mV.

.. list-table::
   :header-rows: 1

   * - Grid on the r13 layout (pitch of one strap, um)
     - VDD_PORT
     - VSS
   * - M5 10.8 (0.12 wide), M6 10.8, M7 10.8 (r13)
     - 1.37%
     - 1.34%
   * - M5 5.4
     - 0.89%
     - 0.88%
   * - M5 2.7
     - 0.58%
     - 0.54%
   * - M5 2.7, M7 5.4
     - 0.45%
     - 0.43%
   * - M5 2.7 (0.216 wide), M7 5.4
     - 0.34%
     - 0.31%
   * - M5 5.4 (0.216 wide), M6 5.4, M7 5.4 (kept)
     - 0.32%
     - 0.32%

The kept grid needs half the via stacks from M2 of the dense M5 variants and takes M6
tracks instead, which were the least used horizontal layer (16% at global route in r13).
The reasoning is in ``doc/plan.rst`` (Power grid and IR drop).

Routing effect
--------------

Global route met no overflow at the 0.15 adjustment::

   Layer         Resource        Demand        Usage (%)
   M2              201382        120126           59.65%
   M3              276676        142813           51.62%
   M4              229552        108769           47.38%
   M5              209390         25956           12.40%
   M6              144666         33044           22.84%
   [INFO GRT-0018] Total wirelength: 319593 um

against 201,433, 295,781, 232,252, 225,330 and 153,591 of resource in r13. The detailed
router converged in 22 passes against 17::

   31034 14433 13947 4344 2657 1859 1182 820 648 502 333 249 190 97 38 25 25 25 6 6 6 0

Its first pass had 15% more markers than in r13, mostly M2, M3 and M4 end-of-line and
spacing, and from the fourth pass on it carried about three times as many. The route
stage took 1 h 55 min on 4 threads (r13: 55 minutes on 8).

Results
-------

Sign-off figures are extracted, at SS for setup and FF for hold. Clock slew is the worst
register clock pin at TT. The route stage now repairs setup to 10 ps above zero
(``ROUTE_SETUP_MARGIN``), since the detailed route of r13 took up to 10 ps from paths that
global route had met. Here it took 7.5 ps.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS / TNS SS (ps)
     - Hold FF (ps)
     - Clock slew TT (ps)
     - IR VDD_PORT / VSS
     - Router markers (passes)
     - Cells final
     - Row use final
   * - r13
     - -9.1 / -81.3
     - +5.4
     - 91.3
     - 1.37% / 1.34%
     - 0 (17)
     - 31,405
     - 65.7%
   * - r17
     - +2.7 / 0
     - +3.0
     - 36.3
     - 0.32% / 0.27%
     - 0 (22)
     - 31,170
     - 65.4%

Failed and not checked
----------------------

Sign-off's ``electrical`` check fails, which it passed in r13::

   fail slew/func/SS: 86 pins over; worst condition_value[469]$_DFF_P_/SE 0.362 ns
   (at most 0.32)

The buffer ``place4905`` (BUFx10) drives 87 scan enable pins of the condition registers at
146 ps of slew at its own output. The route stage's ``repair_design`` met the limit on
global-route parasitics, and the routed wire is slower. The top keeps a slew margin in its
route stage for the same reason (``ROUTE_SLEW_MARGIN``, run r9), and the tile needs one
too. That takes another route and was not run.

Two figures came closer to their limits. The port registers' skew at SS is 45.7 ps against
47.05 ps (42.8 ps in r13), the worst a pattern register at 45.7 ps after the mean. The DRC
deck finds 31,685 markers in the rules that stock blocks break too (21,026 in r13), more of
them in the via arrays of the denser grid, and none in any other rule.

The worst hold at FF is 3.0 ps, inside the 10 ps that the tile keeps for flat timing at
the top. The clock tree's own input, the root buffer fed from the clock pin 87 um away,
reads 77.9 ps of slew at TT behind the SDC's port driver (74.8 ps in r13). Sign-off judges
register clock pins only, and a repeater there would unbalance the builder's delay buffer
at the pin. The top has not been rebuilt with this tile, whose LEF now has 36 M7 straps per
net. The scan shift simulation, the four-state runs and flat timing were not run on this
netlist.
