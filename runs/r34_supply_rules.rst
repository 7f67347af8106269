r34: global connection rules kept through the final stage
=========================================================

The power grid stage of each level makes its global connection rules, which OpenROAD
keeps in the database. Every later stage calls ``global_connect``, which ties the supply
pins of the cells that the stage added to the level's supply nets through these rules.
The tile has two rules, and the top has 18 from its power intent:

.. list-table::
   :header-rows: 1

   * - Level
     - Net
     - Instances
     - Pins
   * - port_tile
     - VDD_PORT
     - every cell
     - ``VDD``
   * - port_tile
     - VSS
     - every cell
     - ``VSS``
   * - amphibole_trig
     - VDD
     - every cell
     - ``VDD``
   * - amphibole_trig
     - VSS
     - every cell
     - ``VSS``
   * - amphibole_trig
     - VDD_PORT, VSS
     - each ``u_tile_N`` alone
     - ``VDD_PORT``, ``VSS``

An ECO that adds cells to a routed database needs the rules, or its new cells keep
their supply pins unconnected.

Cause
-----

r32's tile ``9_final.odb`` had no rules. The final stage chose its threshold swaps in a
session of its own, wrote them into the components of ``9_final.def`` and read the
database back from that DEF into a fresh block (``flow/vt_apply.tcl``). DEF has no
global connection rules, so none came back. The supply pins themselves were connected
(245,214), because read_def ties every cell's pins to the special nets once, through
their wildcard connections (``- VDD_PORT ( PIN VDD_PORT ) ( * VDD )``). The same round trip
had cost r29's top its rules when the tile's settings leaked into it, and that ECO's
fillers stayed unconnected (run r29). No other stage loses the
rules: every stage after the power grid starts from ``read_db``, the floorplan's
``read_verilog`` comes before the rules exist, the top's final stage makes no threshold
swaps and keeps the database that it read, and the hand-off scripts only read.

Fix
---

The swaps are now made with ``swapMaster`` on the database that the final stage wrote
before extraction, in the session that used to read the DEF, and the DEF and netlist
are written from that database. No router runs in that session. The rules of each level
come from one definition (``flow/port_tile/supplies.tcl``, and
``flow/amphibole_trig/supplies.tcl``, which reads the UPF as the top's power grid stage
did), which the power grid stage adds. A new check, ``check_supply_rules``, fails the
stage when the block holds no rules or a set other than the level's. It runs beside
``check_supplies`` in the power grid, global placement, placement, scan, tree, route
and final stages, in the threshold swaps' session, and in the top's ECO before its
global-route database and after its detailed route. In the ECO's first session only the
rules are checked, because its new cells are connected only by the route session's
``global_connect``, after the detailed route.

Five flow cases were added: a block without rules, one rule missing, one rule more
than the level's, a cell added after the last ``global_connect`` (``check_supplies``),
and a good case in which such a cell is connected by the rules. ``make test-flow``
gave ``18 passed, 0 failed``, and each bad case stopped on its own message::

   FLOW CHECK FAILED: supply_rules: tiny has no global connection rules, the level makes 2
   FLOW CHECK FAILED: supply_rules: tiny differs from the level's 2 global connection rules:
   missing: VSS .* {^VSS$} -ground

The check on r32's databases
----------------------------

A short session that reads a database and calls ``check_supplies`` and
``check_supply_rules`` with the level's definition was run on r32's databases, and on
the tile's final stage rerun with this change (r34) on a copy of r32's tile up to its
route. On r32's tile ``9_final.odb``::

   flow check supplies: 245214 supply pins connected
   FLOW CHECK FAILED: supply_rules: port_tile has no global connection rules, the level makes 2

.. list-table::
   :header-rows: 1

   * - Database
     - Supply pins
     - Rules
   * - r32 tile, ``3_pdn`` to ``8_route`` (7 databases)
     - all connected
     - 2, pass
   * - r32 tile, ``9_final``
     - 245,214 connected
     - none, fails
   * - r34 tile, ``9_final``
     - 245,214 connected
     - 2, pass
   * - r32 top, ``3_pdn`` to ``9_final`` (8 databases)
     - all connected
     - 18, pass
   * - r32 top, ``10_eco_grt``
     - 304 unconnected (the ECO's new cells)
     - 18, pass
   * - r32 top, ``10_eco``
     - 379,544 connected
     - 18, pass

The top's 18 rules that the UPF gives now are the ones in r32's databases.

Results against r32
-------------------

The tile's final stage ran with ``make LEVEL=port_tile ... final THREADS=4 -o
<build>/8_route.odb`` in 4.0 min. Every stage stamp takes ``flow/checks.tcl`` and the
build folder's paths, so without ``-o`` make would have rebuilt the tile from synthesis.
The route left no markers, so the final stage did not route again. Its outputs came out
as follows at 4 threads against r32's 8.

.. list-table::
   :header-rows: 1

   * - Output of 9_final
     - r34 against r32
   * - Threshold swaps
     - the same 2, ``_29209_`` (OAI21x1) and ``u_tile_regs.g_chain[2].u_merge.gen_bit[31].u_or`` (OR3x2), both to SLVT
   * - DEF
     - identical but for r32's extra newline at the end of the file
   * - Netlist
     - the same 33,329 wire declarations in another order, the rest identical
   * - SPEF
     - identical but for its date
   * - ``9_final.rpt``
     - identical: setup +10.9 ps at SS, hold +8.0 ps at FF, 33,431 cells, 351 SLVT
   * - Global connection rules
     - 2 (r32: none)

The power grid stages of both levels were rerun on copies of r32's floorplans, since the
rules now come from the shared definition. The DEFs written from the new databases are
byte-identical to those written from r32's, and the rules come in the same order. The
tile's global placement, placement, scan and tree stages were rerun after them, and
``6_scan.rpt`` and ``7_cts.rpt`` are identical to r32's.

The top's routed ECO ran again on a copy of r32's final stage, with r32's tile views
(``make LEVEL=amphibole_trig ... eco THREADS=4`` with ``-o`` on those inputs, 104.6 min
against r32's 70.3 min at 8 threads). It touched the same 357 nets, its router went
from the same 4,521 markers to none, and its DEF, netlist and ``10_eco.rpt`` are
identical to r32's, its SPEF too but for the date (setup +22.4 ps at SS, hold +3.8 ps
at FF). Both of its sessions passed the rules check, the route session the supply
pins too::

   flow check supply rules: the level's 18 global connection rules present
   eco: route attempt 1
   ...
   flow check supplies: 379544 supply pins connected
   flow check supply rules: the level's 18 global connection rules present

Not run
-------

The tile's route stage and the top's stages from global placement to its final stage
were not rerun with the new check line, so that line has run only in the stages above.
The picture ``9_final.png`` differs from r32's in its bytes and was not compared
further. GDS, views and sign-off were not run on r34's database.
