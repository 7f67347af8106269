r21 port tile: r18 again, with the final stage's marker repair
==============================================================

r18's logs and databases were lost with its machine, and its route left 3 markers. This
run takes the tile again from an empty build folder, with the flow of commit af75d00: r18's
flow, and a final stage that routes again every signal net at a marker that the detailed
route left, in a session of its own (``marker_nets`` in ``flow/checks.tcl``, with a good
and a bad report in ``tests/cases/flow``). Threads: 8, as in r18. A top run (r22) shared
the machine from the route stage on.

Route
-----

The route stage repeated r18 exactly: 31,173 cells after the repairs, as in r18's final
report, and the same markers after each pass as far as it went::

   30654 13797 13497 4655 2079 1214 889 697 613 596 522 469 326 203 157 118 117

The passes took, in minutes (each pass's own ``elapsed time`` in the log)::

   8.2 8.8 7.7 7.3 4.6 4.2 2.9 2.9 3.4 5.3 7.4 10.8 13.0 14.8 29.4 30.0 21.0

The passes grew longer as the markers fell below 600. Read once during the fifteenth pass,
the router's process used one core (``top``: 100% CPU, 11.2 GB) of the eight it had. At
that pace the seven passes left would have taken two to three hours more, for the 3
markers that r18 ended with, so the stage was stopped after the seventeenth pass (3 h 10
min in).

The route stage was then set to stop after the tenth pass (``DROUTE_END_ITERATION`` = 9,
commit ef276ff) and ran again from the tree stage's database. It repeated the same markers
up to the tenth pass and took 1 h 23 min, while the top's ECO (r22) and a CI run shared
the machine::

   30654 13797 13497 4655 2079 1214 889 697 613 596

After the route stage's repairs, on global-route parasitics::

   cells 31173, flops 5949 (scan 5949), SLVT 325 (1.0%), cell area 4867.2 um2
   corner ss: worst setup slack 11.0, worst hold slack 19.2
   corner ff: worst setup slack 217.9, worst hold slack 8.8

Final stage
-----------

The 596 markers were 274 end-of-line keep-out, 158 shorts, 61 end-of-line spacing, 55
metal spacing, 41 cut spacing, 6 cut shorts and one corner spacing, 293 of them on M2, 138
on M3 and 89 on M4. The final stage read them from the route's report::

   final: 596 markers after the route, on 344 nets, 342 of them signal nets

It took up the wires of the 342 signal nets and ran the router again. After pin access
and track assignment, the first pass stopped one minute in, on a pin of a net that had not
been touched::

   [ERROR DRT-1231] Pin condition_value\[573\]$_DFF_P_/D does not have access point
   Error: final.tcl, 34 DRT-1231

This is the stop that the top's ECO met in r15 and r19, which it now retries in a new
session after the pin's net loses its wires. The final stage has no such retry, so commit
6750569 turns the repair off (``FINAL_MARKER_REPAIR`` = 0) and gives the tile's route its
25 passes again, the flow of r18.

Not reached in this run: the tile's routed database, its views, GDS and sign-off.

Open
----

* The marker repair needs the ECO's retry in sessions of their own before it can
  shorten the tile's route.
* The tile's routed result of this flow is still that of r18, with 3 markers, and has not
  been through sign-off.
