r31: the top's sign-off, and a spacing rule for the nets across the stacks
==========================================================================

r30 (``r29_make_signoff.rst``) built the top from synthesis to its routed ECO and GDS on
r29's tile, and left one slew miss on the flow's extraction. This record holds the
top's first sign-off since r26, run on r30, and r31: the routed ECO again on r30's final
stage with a spacing rule for the nets that cross the tile stacks, signed off in turn.
Both ran in checkouts of their own on this machine, beside each other and, for part of
r31's sign-off, beside a run of ``make ci`` from a clean clone.

r30's sign-off
--------------

The hand-off views (``make handoff``, 5.7 min) and then ``signoff run
signoff/amphibole_trig.toml -j 9 --record`` ran on r30 in the checkout that built it
(commit 3ee5aa1, whose flow is c84a2c5's). It took 89.4 min::

   SIGNOFF FAIL amphibole_trig (not signed off): 28 passed; failed: levels; open: electrical; not applicable: frozen, antenna, faults, record

Every other check passed, among them ``lvs``, ``drc`` (on the top's GDS with the tiles
merged), ``ir``, ``routing``, ``clocks`` (the in-frame flags' port skew included) and
the four audits ``clocks``, ``sdc``, ``constrained`` and ``exceptions``. Setup +18.1 ps
and hold +7.0 ps (sign-off's ``setup_slack_ns`` 0.018056 and ``hold_slack_ns``
0.006967), 12 exceptions over 828 endpoints.

* ``electrical`` (open under its pending row): the flow's miss, read by sign-off the
  same, in every mode and corner::

     fail slew/func/SS: 1 pins over; worst u_frame_6.in_frame$_SDFFCE_PN0P_/SI 0.3347 ns (at most 0.32)

  and 0.3315 ns at TT and 0.33 ns at FF: the wire's own delay, which no corner speeds up.

* ``levels``: ``port_tile: no run of its own has judged this GDS``. The check looks for
  the tile's own run under ``build/signoff``. r29's tile run, SIGNOFF PASS on this same
  GDS, had been moved out of that folder with the leaked top's sign-off folder (r29)
  before the top was rebuilt, so the check found none. This is a slip in the run, not in
  the design; r31's run below had the tile's run in place.

The cause of the slew miss
--------------------------

A study session on r30's ECO (its database and SPEF, SS Liberty) listed every net whose
pins span more than 150 um, with the slowest slew at its loads. All 26, the two column clock
wires among them, are nets between a column and the spine, about 200 um along a channel between two tiles. Port 6's flag
and port 7's have the same driver, a BUFx24 repeater at the spine's edge, the same length
and the same layer (M4 along the channel), yet::

   net11014  wire11015 (BUFx24)  u_frame_6.in_frame/SI  wire capacitance 40.8 fF  slew 334.7 ps
   net11015  wire11016 (BUFx24)  u_frame_7.in_frame/SI  wire capacitance 15.3 fF  slew  77.9 ps

The SPEF of net11014 holds 9.7 fF of coupling to ``net10307`` and 22.1 fF to
``net10305``, two nets that cross the stack beside it at the minimum spacing, about 32
fF of its 40.8. The router lays the crossing nets side by side in a channel of 3.78 um
(78 M4 tracks); the repair cannot shorten them, since the channels hold no rows for a
repeater, and the ECO had already sized the driver to BUFx24 for it.

The fix
-------

Commit c585878. The routed ECO gives every signal net whose pins lie on both sides of
a tile stack a non-default rule of three times the minimum spacing on M4 to M7
(``CHANNEL_NDR_LAYERS``, ``CHANNEL_NDR_SPACING``; ``flow/amphibole_trig/channel_rule.tcl``),
and routes those nets again with the nets that it touched: their wires are removed, and
one pin of each is connected anew so that the incremental global route takes the net
up. The column clocks keep their wires, which their balance was chosen on. The rule
goes into the ECO and not the route stage, so that the stages before it stay as r30
built them, and sign-off of this ECO signs off what ``make signoff`` builds.

The same commit mends the ECO's hold margin for the column registers. Until the columns'
new taps are made, the flags' clock pins carry the taps' expected shift as extra hold
uncertainty. The pins were given to ``get_pins`` as one list, whose names lost the
escapes of their brackets, and the four ``slot_age`` registers of port 5 in the right
column were not found (``STA-0363``, four times in r30's log): their hold paths were
repaired without the 89 ps shift. Each pin is now found by its own name.

r31: the ECO on r30's final stage
---------------------------------

The ECO and GDS ran in a checkout of their own on r30's stages up to the final stage
(6 threads, 69.9 min, r30: 59.4)::

   [INFO RSZ-0046] Found 58 endpoints with hold violations.
   ...  0 | ... | -69.872 | -760.340 | u_buffers.gen_port[5].slot_age[15]$_SDFF_PP0_/SI
   [INFO RSZ-0032] Inserted 135 hold buffers.
   channels: 24 nets across the tile stacks take the channel rule (net10297 ... net11019)
   eco: 380 nets touched

The hold repair now sees the ``slot_age`` registers with their shift, and put in 135
hold buffers (r30: 90). The route converged in 8 passes (6,631 markers, then 746, 487,
52, 7, 6, 6, 0). The extracted ECO::

   column clocks: left flags at ss 475.0 ff 284.6 ps
   column clocks: right flags at ss 474.7 ff 277.5 ps
   cells 44801, flops 4709 (scan 4709), SLVT 1840 (4.1%), cell area 5933.3 um2
   corner ss: worst setup slack 16.0, worst hold slack 7.0
   corner ff: worst setup slack 264.8, worst hold slack 4.8

and ``report_check_types -max_slew -max_capacitance -violators`` lists nothing. The
study above on r31's ECO: the slowest of the crossing nets is now port 6's flag again,
at 205.7 ps (was 334.7); the others read 73 to 162 ps (were 73 to 252).

r31's sign-off
--------------

The hand-off views (5.7 min) and ``signoff run signoff/amphibole_trig.toml -j 6
--record`` ran on r31 in its checkout (commit c585878), in 146.6 min, beside r30's
sign-off for its first 27 min, then beside the own checks and a run of ``make ci``.
Before it, the pending row of ``electrical`` was removed, for sign-off to judge::

   PASS  electrical   19 of 19 items passed, 1460 s
   PASS  slack        45 of 45 items passed, 1461 s
   PASS  drc          3 of 3 items passed, 7587 s
   PASS  clocks       24 of 24 items passed, 8779 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail port_tile: no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF FAIL amphibole_trig (not signed off): 29 passed; failed: levels; not applicable: frozen, antenna, faults, record

Every check of the top passed but ``levels``: setup +16.0 ps and hold +6.8 ps
(``setup_slack_ns`` 0.016044, ``hold_slack_ns`` 0.006825), ``ir`` at 1.19% on VDD and
0.60% on VSS, ``drc`` on 166 of the die's 828 windows with the tiles merged, ``lvs``,
``routing``, ``equiv``, ``rtl``, the four audits. Its figures are in
``runs/signoff.csv`` (``--record``), in place of r11's.

``levels`` failed on the same slip as r30's: the tile's run (r29, SIGNOFF PASS, every
input's hash equal to the files that this run read) was copied back into
``build/signoff/port_tile`` 44 min after this run had started; the check did not see a
tile run that appeared while the top's run went on. ``signoff run ... --only levels`` on the same
checkout then passed (``pass port_tile: build/signoff/port_tile/report.json says
PASS``), which is a partial run and signs nothing off. A whole run with the tile's run
in place follows.

``signoff run signoff/amphibole_trig.toml -j 12 --release`` then ran on the same checkout,
with the tile's run in ``build/signoff/port_tile`` from its start, in 94.5 min::

   PASS  levels       1 of 1 items passed, 0 s
   FAIL  record       18 of 19 items passed, 0 s
           fail power_mw: 81.249, recorded as 12.296 (within 0.246)
   SIGNOFF FAIL amphibole_trig (not signed off): 30 passed; failed: record; not applicable: frozen, antenna, faults

Every other check passed again, ``levels`` now among them. Sign-off's power figure of
the same databases is 12.296 mW in the ``--record`` run and 81.249 mW in this one (r30's
``--record`` run: 12.291 mW; r11's: 76.06). The two runs' ``power/power.tcl`` differ only
in their folders' names, and this run's ``power/unannotated.txt`` is empty; the cause was
not read further before this landing, and is open.

The own checks on the routed netlists (``make signoff-own-netlists``, four at a time,
41.2 min) and those that read sign-off's reports::

   pass  bumps, upf-check, fourstate-tile-x, fourstate-reset, power-netlist, scan-cases,
         fourstate-cases, handoff-check, handoff-cases, scan-top, power-cases, flat-timing,
         port-skew
   FAIL  flat-cases
   pass  ir-sum, slvt-share, reports-cases
   FAIL  utilization

* ``flat-timing`` passes on the routed netlists of both levels in every mode and
  corner: worst setup +9.9 ps at SS in ``func`` and ``port_off``, from ``mac5_tvalid``
  into tile 5's clock gate enable (r30: +8.1); worst hold +1.2 ps at FF in ``func`` and
  ``scan_shift``, from tile 6's event stamp (``ev_timestamp[25]``) into the top's
  ``in_time`` register of port 6 (r30's ECO: +5.7 ps on a path of the same kind). The
  top alone reads +6.8 ps of hold at sign-off; the flat run reads this path 5.6 ps
  worse, the difference that the plan keeps in the tile for paths inside it. It passes
  with little to spare, and is listed.
* ``port-skew`` passes: the flags stand at 478.5 to 482.8 ps at SS against the port
  registers' mean of 492.5 ps (at most 14.0 ps before it; r30: 16.5).
* ``flat-cases`` failed on its own good case: ``build/flat/cases/base/func_ff/summary.txt:
  no 'end' line, so the run was cut short``, and the file had its end line when read
  afterwards. The script names ``flat-timing`` and ``port-skew`` to one make, which under
  the own checks' parallel make ran both, and both make the ``func`` runs: two sessions
  wrote the same summary. ``port-skew`` now waits for ``flat-timing`` when both are named
  (commit fc8dcbd), and ``make -j4 flat-cases`` then passes, all 26 bad cases failing as
  expected. The failing run stays in ``build/signoff/own.txt`` of r31.
* ``ir-sum``: VDD 1.189% (top), VDD_PORT 0.355% (tile), VSS 0.900% (0.298 + 0.602),
  against 2.4%.
* ``utilization`` fails: ``amphibole_trig starts at 64.3%, not 57% +- 2 points`` (5,688.1
  um2 of netlist cells over 8,846.0 um2 of spine rows at the floorplan). The spine's width
  is frozen with the die outline at RTL freeze; the registered head order of the merger,
  added after the freeze, grew the top by about 4,900 cells. The tile starts at 58.2%.
  The requirement's 57% is the tile's; the check holds the top to the plan's 57% too.
  This is open.

.. image:: img/amphibole_trig_route_r31.png

The routed top of r31 after its ECO.
