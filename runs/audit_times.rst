Sign-off audit times on the top
===============================

In r11 the four timing audits of sign-off (``sdc``, ``clocks``, ``constrained`` and
``exceptions``) took about 2 h 15 min a mode on one thread, against a few minutes for the
timing sessions themselves. We ran them again on the routed top of run r22 (its
``10_eco.odb``, ``10_eco.v`` and ``1_synth.v``, with the tile views that r22 read from the
tile's global-route stage) to find the step that takes the time.

Set-up
------

The top's build folder was a folder of links to r22's files. Neither the tile's
``9_final.gds`` nor a top GDS exists, and these audits did not ask for them. Sign-off's
command line cannot pick a mode, so each mode ran from a scratch copy of
``signoff/amphibole_trig.toml`` with a single ``[[mode]]``, kept outside the repository.
In those copies the three ``[[timing.port]]`` entries that name only ``scan_shift`` were
marked ``optional``, since an entry whose mode matches nothing fails the ``sdc`` audit.
Each run was::

   signoff run func_only.toml --only sdc,clocks,constrained,exceptions -j 1

The four audits share one OpenSTA session a mode (``timing/MODE/SS/audit.tcl``), so a
run of all four costs the same as a run of any one of them. An earlier run with
``--only sdc`` alone started the same audit session, and was stopped once its pace was
known. Every run had one thread, on a machine that was loaded to about 15 of its 15
cores by other jobs, so the times below carry some tens of percent of noise.

Where the time goes
-------------------

Sign-off first extracts the parasitics (20 s) and runs one timing session per corner,
about 2 to 3.5 min each. The audit session then loads the design, reads the SDC, and
walks through the steps below. The times come from the growth of the session's
``audit.tsv``, whose records name the step, and are good to about 30 s.

.. list-table:: Audit session of ``func`` (SS), and the same steps of ``port_off``
   :header-rows: 1

   * - Step
     - ``func``
     - ``port_off``
   * - Load, read the SDC, first full update, data pins
     - 1 min 30 s
     - 1 min 35 s
   * - ``check_timing``
     - 25 s
     - 20 s
   * - Paths between each pair of clocks, before the exceptions
     - 1 min 30 s
     - 1 min 15 s
   * - Paths from each of the 1,661 inputs and to each of the 153 outputs, before the exceptions
     - 45 min
     - 47 min
   * - Endpoints that each of the 8 exceptions covers
     - under 1 min
     - under 1 min
   * - Paths from each input and to each output, after the exceptions
     - 57 min
     - 57 min 30 s
   * - Port registers, and the end of the session
     - under 30 s
     - under 30 s
   * - Whole audit session
     - 1 h 47 min 40 s
     - 1 h 51 min
   * - Whole run, as sign-off reports it
     - 6,842 s
     - 7,042 s

Nearly all of the time is spent in the two passes over the ports. For each input the
session asks OpenSTA for the paths from that one port (``find_timing_paths -path_delay
min_max -from PORT``), once before and once after the exceptions are applied. A search
``-to`` an output took under 5 ms. Each input search took 1.5 to 1.6 s before the exceptions and about 2.0 s after
them. The session's log shows little else than a warning for searches that find a path
between the two asynchronous clocks (1,001 such lines in each mode)::

   [WARNING STA-1010] No common period was found between clocks clk_core and clk_mgmt.

Cause
-----

A search from one port took a tenth to a twentieth of a full arrival search in every
set-up we tried, so its cost follows the size of the timer's whole search state rather
than the port's fan-out. With on-chip variation and propagated clocks, clock
reconvergence pessimism removal (CRPR) is on, and as soon as the clock network carries
an early and a late derate, OpenSTA keeps a clock info for every launching clock pin.
A pin's arrivals then multiply with the launching registers in its fan-in, instead of one
for each clock edge. We read the timer's own counters in a session of our own on the same
database, with the SS parasitics and ``func.sdc`` as sign-off reads them, then turned
CRPR off in the same session (``sta::set_crpr_enabled 0``):

.. list-table:: OpenSTA's search state, ``func`` at SS
   :header-rows: 1

   * - Counter
     - CRPR on (sign-off)
     - CRPR off
   * - Clock infos (``sta::clk_info_count``)
     - 9,386
     - 8
   * - Tag groups
     - 28,730
     - 21
   * - Arrivals stored (``sta::path_count``)
     - 12,153,689
     - 613,966
   * - Search from ``mac0_tdata[5]``
     - 2,634 ms
     - 65 ms

The SDC was then built up step by step in one session, timing a search from
``mac0_tdata[5]`` and a full arrival search after each step. Clocks, input delays,
propagated clocks and on-chip variation alone gave 124 to 254 ms a search, and a 5%
early and late derate on data paths only did not change it. Adding the same derate on
clock paths raised the search to about 3.0 s and the full search from 4.4 s to 29.3 s.
Turning CRPR off brought them back to 0.1 s and 1.8 s. Cell and net derates of 5% early
and late on every path are the on-chip variation that the specification's targets assume
and that the ``sdc`` audit checks, so this cost comes with the required constraints and
not from anything the SDC adds.

The other suspects were timed in the same way and cost little:

.. list-table:: SDC steps in one timing session, ``func`` and ``port_off`` at SS
   :header-rows: 1

   * - Step
     - Time
   * - Whole SDC, ``func``
     - 36 s
   * - ``at_mean_arrival clk_core`` (the port budgets against the mean clock arrival)
     - 35 s
   * - Clamp search of ``port_off.sdc`` (784 tile outputs, ``get_pins`` and the walk to the AND2 gates)
     - 0.8 s
   * - Clock-wide exceptions of ``crossings.sdc``
     - 0.1 s to read, under 1 min to cover in the audit
   * - Search from an input with plain ``-clock`` input delays in place of ``-reference_pin``
     - 1.6 s, against 1.8 s with the reference pins

The top's flat netlist holds the tiles as macros, so no pattern in the SDC runs over the
tiles' own pins. The clock-wide exceptions did not change the number of tags or arrivals
(9,386 clock infos and 12,153,723 arrivals without them), so splitting them would not
shorten the port passes. A search after the exceptions took about a third longer than one
before them, and we did not find out whether the exceptions or the machine's load made
the difference.

Since the cause lies in how the audit searches and how the timer handles CRPR, and not in
the SDC, the SDC was left as it is, and the times above stand for it both before and
after this study.

Results
-------

Both modes gave the same items. ``exceptions`` passes, and every measured item of
``clocks`` passes. The other failures come from the single-mode copies of the
configuration, as the audits' own text says::

   PASS  exceptions   3 of 3 items passed, 6842 s
   FAIL  clocks       8 of 9 items passed, 6842 s
           fail pending/port_skew/*: nothing fails under the pending row amphibole_trig:clocks:port_skew/*: remove the row
   FAIL  constrained  11 of 12 items passed, 6842 s
           fail held: 2 resets or [[inserted]] enables keep one value in every mode (free them, or add the other [[mode]]): scan_en, scan_mode
           note: held at one value in every mode, so the other is never timed: scan_en, scan_mode
           note: timed by set_max_delay alone, with no port budget: pwr_off_ack, pwr_off_req, pwr_rail_good, rst_core_n, rst_mgmt_n
   FAIL  sdc          11 of 12 items passed, 6843 s
           fail unmatched: 3 tighter limits bind nothing (optional = true where only some variants have it): [[timing.clock]] port_off matches no mode, [[timing.clock]] scan_shift matches no mode, [[timing.port]] port_off matches no mode
   figures: timed_endpoints=11350 exceptions=9 excepted_endpoints=276 max_delays_ns=0.941

.. list-table::
   :header-rows: 1

   * - Audit
     - ``func``
     - ``port_off``
   * - ``exceptions``
     - pass, 3 of 3 (9 exceptions over 276 endpoints)
     - pass, 3 of 3 (10 exceptions over 276 endpoints)
   * - ``clocks``
     - 8 of 9. Port skew at SS 38.5 ps against 47.05 ps (``u_frame_6.in_frame``, 0 of 59
       port registers over), clock slew 57.5 ps against 60 ps at TT. The failing item is
       the pending row ``amphibole_trig:clocks:port_skew/*``, under which nothing fails
     - the same
   * - ``constrained``
     - 11 of 12. ``held`` fails on ``scan_en`` and ``scan_mode``, since without
       ``scan_shift`` the run sees them held at 0 in every mode
     - the same
   * - ``sdc``
     - 11 of 12. ``unmatched`` fails on the locked ``[[timing.clock]]`` and
       ``[[timing.port]]`` entries of the two modes left out
     - the same, with a note that ``flow.sdc`` names ``func.sdc``, which this copy
       does not list

So the in-frame flags now meet port skew at every corner, where r11 read 83.9 ps, and the
row in ``signoff/pending`` can go once a whole run of all three modes confirms it. The
``held`` and ``unmatched`` failures are expected to go with ``scan_shift`` and the full
list of modes in place, as in r11, where ``constrained`` and ``sdc`` passed, but this was
not run here.

Not run
-------

Mode ``scan_shift`` was not run, since its audit session alone takes well over an hour.
No whole run of the unmodified configuration was made, so the ``record`` and ``goals``
checks and the verdict of a full sign-off were not produced. Searches before and after the
exceptions were not compared on an idle machine.
