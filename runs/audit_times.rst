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
     - not finished when this was written
     - not finished when this was written
   * - Port registers, and the end of the session
     - not finished when this was written
     - not finished when this was written
   * - Whole audit session
     - not finished when this was written
     - not finished when this was written

Nearly all of the time is spent in the two passes over the ports. For each input the
session asks OpenSTA for the paths from that one port (``find_timing_paths -path_delay
min_max -from PORT``), once before and once after the exceptions are applied. Outputs
cost nothing, since a search ``-to`` a port only filters the endpoints that are already
timed. Each input search took 1.5 to 1.6 s before the exceptions and about 2.4 s after
them. The session's log counts the searches as it goes, because OpenSTA warns once per
search that finds a path between the two asynchronous clocks::

   [WARNING STA-1010] No common period was found between clocks clk_core and clk_mgmt.

Cause
-----

A search from one port took a tenth to a twentieth of a full arrival search in every
set-up we tried, so its cost follows the size of the timer's whole search state rather
than the port's fan-out. With on-chip variation and propagated clocks,
clock reconvergence pessimism removal (CRPR) is on, and as soon as the clock network
carries an early and a late derate, OpenSTA keeps a clock info for every launching clock
pin, and a pin's arrivals multiply with the launching registers in its fan-in, instead of
one for each clock edge. We read the
timer's own counters in a session of our own on the same database, with the SS
parasitics and ``func.sdc`` as sign-off reads them, then turned CRPR off in the same
session (``sta::set_crpr_enabled 0``):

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
and late on every path are what the specification's on-chip variation asks for, and what
the ``sdc`` audit checks, so this cost comes with the required constraints and not from
anything the SDC adds.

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
shorten the port passes. A search after the exceptions was slower than before them, but
that pass ran while the machine's load was highest, and we did not time the two on an
idle machine.

Since the cause lies in how the audit searches and how the timer handles CRPR, and not in
the SDC, the SDC was left as it is. The times before and after are the same run.

Results
-------

The runs had not finished when this was written.

Not run
-------

Mode ``scan_shift`` was not run, since its audit session alone takes well over an hour.
No whole run of the unmodified configuration was made, so the ``record`` and ``goals``
checks and the verdict of a full sign-off were not produced. The step times of a search
after the exceptions were not compared with those before them on an idle machine.
