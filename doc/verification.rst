Verification
============

Top-level bench
---------------

The top-level bench (module ``amphibole_tb`` in ``tb/amphibole_tb.sv``) drives every port of
``amphibole_trig`` the way a chip integration would and checks every output against two
reference models. The tile model (``tb/tile_model_pkg.sv``) turns each frame that a tile
parses into its event record. The top model (``tb/top_model_pkg.sv``) takes those records
through the buffers, the merge and the sequencer, and also models the power controller, the
configuration router and the top registers. Both models are written from Ports and
registers, the interface specification, and neither looks inside the RTL. The same bench is
the one that sign-off builds, so it follows the sign-off bench rules: no hierarchical
references into the design, no DPI, no file output, no parameter overrides, and a watchdog
in every run.

Stimulus
~~~~~~~~

``clk_core`` takes its period from ``+period_ns`` and ``clk_mgmt`` runs at 3.2 ns, each with
a random start phase. Inputs change at the falling edge of their clock, so the rising edge
that samples them is never in doubt.

Each MAC stream sends at most one beat per cycle. ``tkeep`` is all ones except on the last
beat, where it is a prefix, and the unkept bytes of that beat carry random data, or bytes
chosen by the bench where a run needs them. Some runs
drop ``tvalid`` inside frames. While ``tvalid`` is low, ``tlast`` and ``tkeep`` toggle at
random. All eight ports stamp from one 48-bit timebase, which counts either once per cycle
or as a 1 ns count against the clock (it adds 941/1000 of a count per cycle, so it holds
still for one cycle in about sixteen). The tie test needs the second kind: two ports then
stamp the same count one cycle apart. Some runs let chosen ports stamp one cycle early,
which is a MAC skew of one cycle and stays inside the integration requirement for a HOLD of
2. The sequencer run moves the timebase to just below 2^40 while the event path is idle, so
that sequences and merges cross the wrap.

Some frames carry a stamp chosen by the bench on their last beat in place of the timebase,
and random stamps on their other beats, which the tile must ignore. The sequencer run uses
them to place events anywhere in the 40-bit range. Its window tests also give a group of
events stamps older than those of earlier groups, which the integration requirement rules
out for real MACs. The merge and the sequencer are specified for any stamps, and each group
has left the merger before the next one arrives, so the model still judges them exactly.
A MAC can also stop inside a frame, with ``tvalid`` low, until the bench releases it.

The window trains keep the stamps of each train in order, so that every record of a train
leaves in its planned cycle, and a train drains before the next one starts. Within a
train, a stamp equal to the one before goes on a higher port.

Management requests carry random reserved bits and a random ``tlast``. They go in bursts
with no gaps as well as one at a time, and the response ``tready`` is withheld at random in
20 to 75% of the cycles. The power pins follow the rules of the power controller's owner:
``pwr_off_req`` rises again only after ``pwr_off_ack`` is low, and the rail is switched off
only after the acknowledge.

Checks
~~~~~~

Trigger outputs are compared in every cycle, ``trig_timestamp`` included when
``trig_valid`` is low. The model places each record in its buffer in the cycle of the edge
that sampled the frame's last beat, and applies HOLD, the merge and the sequencer from
there. The true pipeline is that model cycle plus a fixed offset, which the bench learns
from the first nonzero output of the run and then holds for every later cycle. A run that
predicts an event and sees no output within 40 cycles fails.

Every management response is checked for order, ``WRITE``, ``TAG``, ``TARGET``, ``ADDR``,
``STATUS``, ``UNCONFIGURED``, ``RDATA``, the reserved bits and ``tlast``. The stream must
keep ``tvalid`` and its data until the handshake, unless ``rst_mgmt_n`` is low. The model's
power controller follows the state table of the specification with its own guesses for
synchronizer and sequencing delays. Anything that depends on the power state is therefore
judged over a window 10 ``clk_core`` cycles wider on each side: ``pwr_off_ack`` in each
cycle, ``STATUS`` reads, the ``UNCONFIGURED`` bit, and whether a tile request gets status 2.
A tile request whose window holds a power transition may get either outcome (or status 3
after a fall of rail good), and the model follows whichever one the response shows.

At a reset the bench expects the following.

* Trigger outputs may still show what was in flight for 6 edges after ``rst_core_n``
  falls and are 0 after that until the sequencer is configured again.
* ``mgmt_req_tready`` is low from the fifth ``clk_mgmt`` edge after either reset falls
  until both are high, and ``mgmt_rsp_tvalid`` is low in the same way during
  ``rst_mgmt_n``.
* Requests in flight get no response. The only exception is a response already presented
  when a reset of ``clk_core`` alone is seen, which must stay presented until it is taken.
  Its content is predicted from the model as it was before the reset.
* Requests sent after the reset are answered from the reset state.

Requests sent while a reset is in progress are either idempotent writes or reads, so that
the model is right whether or not the lost request took effect.

``scan_out`` must be 0 at every ``clk_core`` edge while ``scan_mode`` is low, in every run.
The implementation's SDC leaves the setup of the scan outputs untimed on this alone
(Clocks and modes, in the plan). It was seen to fail once: with ``scan_out[31:0]`` ORed with
``~scan_mode`` in place of ANDed with it, the ``config`` run fails with
``scan_out 0ffffffff outside scan mode``.

The model refuses stimulus that it cannot judge, and the run then fails with a message
that starts with ``bench:``. This covers a write that changes ``HOLD``, ``SEQ_CTRL``,
``SEQ_TIMEOUT`` or a step register while events are in flight, a read of ``COUNT`` or
``DROPS`` while they can change, a frame that ends next to a power transition, and an
event that reaches the sequencer within 4 cycles of the quiet timeout. The workload,
patterns and headers runs also fail if their stimulus left any intended condition without
a hit on any tile, and the workload fails when a counter preloaded next to saturation was
not hit twice more.

A core reset clears the MAC in-frame flags, so the bench follows a frame that a core reset
cuts. The first beat of such a frame after ``rst_core_n`` rises decides its fate. If the
model's power controller is running then and the tile is configured, the tile parses the
rest of the frame from that beat on as a frame of its own, and the model is given those
bytes alone. Otherwise the flag is set again by that beat, the tile skips the rest when it
leaves its reset, and the model is given nothing. A first beat within the power window of
a transition is refused like any other frame there. ``reset_core`` fails unless exactly the
12 rests that it plans were parsed.

Runs
~~~~

The runs are the plusargs entries of ``design.json``. Every run starts with both resets
held for their minimum length. All runs but ``config`` then wait for the power-up that
follows a core reset before their first access.

.. list-table::
   :header-rows: 1

   * - Run
     - Covers
     - Figures
   * - ``+test=workload``
     - Eight ports of 60-byte frames at line rate (one every 7.14 cycles per port, 560 per
       port), 1 ns timebase. TCP flows with gaps, retransmissions and SYN, UDP and
       non-IPv4 frames, patterns in the payload, so that all 18 conditions hit on every
       tile, thresholds of 2 to 4 on every condition, and a four-step sequence. All
       ``COUNT`` and ``DROPS`` registers are read at the end. Every counter is then written
       to 0xFFFFFFFE or 0xFFFFFFFF, and traffic goes on until each condition has hit twice
       more on every tile, after which the counters must read 0xFFFFFFFF.
     - ``workload_from_ns``, ``workload_to_ns``: the steady part of the traffic, for the
       power window
   * - ``+test=saturate``
     - Back-to-back 60-byte frames on all eight ports, each one an event, with eight
       steps that take any event, so that each merged event sets one bit of
       ``trig_vector``. Afterwards the next-record rule of the merge (one port sends two
       one-beat frames, the second tying with another port) and one-beat frames on every
       port with MAC skew.
     - ``saturated_events_per_cycle``: ``trig_vector`` bits per cycle over 1600 steady
       cycles, at least 2.0
   * - ``+test=latency``
     - Single frames of 14, 60 and 61 bytes on every port and of 1518 bytes on two, with
       no other event in flight, then one frame with ``HOLD`` at 6.
     - ``trigger_latency_cycles``: the worst number of cycles from the edge that samples
       the last beat to the edge that sets ``trig_valid``, with ``HOLD`` at 2, at most 16
   * - ``+test=patterns``
     - Eight patterns per tile with full and partial masks, starting at every byte
       offset 0 to 15 of a beat and across beats, near misses, patterns that straddle the
       header, the last bytes of the frame, a pattern cut by the frame end, payload of
       frames that are not IPv4, Ethernet padding, runts with three and four payload
       bytes, and ``tvalid`` gaps inside frames. Then four rounds of random values and
       masks, different on every pattern and tile, in which each bit takes all four
       pairs of value and mask bit. Per pattern, a window whose unmasked bits are all
       inverted must hit, and a frame with one copy of it for each masked bit, each
       copy wrong in that bit alone, must not. ``COUNT`` is read after each round.
     -
   * - ``+test=patterns``, last rounds
     - Every pattern of every tile at the end of frames of 65 to 80 bytes, so that the
       last beat keeps 1 to 16 bytes. A pattern whose fourth byte is the last kept byte
       must hit. A pattern whose first three bytes are the last three kept bytes must not
       hit, although its fourth byte follows in the first unkept byte and the whole
       pattern again in the next four. The first round uses full masks and the second
       masks out the fourth byte, so that in the second only ``tkeep`` keeps such a
       window from hitting. ``COUNT`` is read after each round.
     -
   * - ``+test=headers``
     - One key condition at a time against Ethernet II with up to three tags (0x8100 and
       0x88A8), IPv4 with IHL 4 to 15, version 6, fragments, ICMP, ARP, IPv6, IPv4 and
       TCP or UDP headers cut by the frame end, TCP data offsets 5 to 15, and runts.
       Then two rounds of random values, masks and require-IPv4 bits on all four words of
       every condition of every tile, the second round inverted, with the key that
       differs in every unmasked bit and one near miss for every masked bit.
     -
   * - ``+test=headers``, tracker rounds at the end
     - TCP flows at one beat per cycle: back-to-back frames of one flow, alternating
       flows, 20 flows on 16 entries, two flows with one hash, gaps, retransmissions,
       SYN and FIN, non-TCP frames in between, and gap and retransmission thresholds.
     -
   * - ``+test=sequencer``
     - Random step sets (1 to 8 steps, condition and port masks, windows from 0 to
       0xFFFFFFFF) against random events, one set across the 2^40 wrap and one with MAC
       skew; expiry and evaluation again at step 0; the quiet timeout; a merge across the
       wrap; ties one cycle apart on the 1 ns count; two completions in one cycle; all
       eight steps; step 0 disabled and ``SEQ_CTRL.ENABLE`` clear. Window tests on 8
       chains of 3 to 8 steps with windows from 0 to 0xFFFFFFFF: 2000 groups of one or two
       stamped events that leave the merger in one cycle, chosen from the model's state
       so that the second event meets the state after each outcome of the first (a
       match, an expiry with and without a new match at step 0, no change), and later
       events probe each window at its end and one count past it, with random 40-bit
       stamps and differences of 2^39 - 1, 2^39 and above. With ``HOLD`` at 15, four records on each port, one
       every 4 cycles, wait for an older record of another port that arrives 14 cycles
       after the first of them, so that every buffer slot holds a record for more than
       16 cycles. With ``HOLD`` at 4, for every ordered pair of ports, 16 times: two heads
       in one cycle, and a head that may leave with another port's head only if it is
       older than the record behind that one. Their stamps are equal in 35% of the trials
       and otherwise agree above a random bit and are random below it, and a two-step
       sequence shows the order in which they leave.
     -
   * - ``+test=sequencer``, window trains at the end
     - 28 chains of 2 to 8 steps, each length four times, with windows of 2^j - 1,
       2^j, random values and runs of ones and zeros. Each chain gets 24 trains of 2 to
       10 consecutive merge cycles with one or two events in each, so that an event meets
       a match set by the event before it in its own cycle, by either event of the cycle
       before, or earlier. The first cycle of a train holds two events, and at a step
       above 0 the first of them stays, so the second meets a match from an earlier
       train. An event that matches, or stays without hitting its step, lies at the
       window's end or at random inside it, and one that expires, with or without a new
       match at step 0, lies one count past it. Most new matches at step 0 take a stamp
       that, added to the window of step 1, starts a carry at a random one bit of the
       window and propagates it for up to 20 bits. Each train must leave the merger in
       its planned cycles and end in its planned state.
     -
   * - ``+test=ties``
     - Two records on two ports that enter their buffers HOLD - 1, HOLD and HOLD + 1
       cycles apart, with equal stamps and with the later one a count older or younger,
       each order of the ports three times, at ``HOLD`` 2, 3, 15, 1 and 0. The lower
       port's record takes condition 0 and the other condition 1, and a two-step sequence
       shows which one left first and in which cycle. Then second winners: a first
       winner leaves in the cycle in which another port's record has waited HOLD - 1,
       HOLD or HOLD + 1 cycles, and the record behind the first winner enters one cycle
       before that departure, with it or one cycle after it, with the same three stamp
       relations and both port orders. A three-step sequence shows the order of all
       three. A record that expires the step returns the sequencer to step 0 after each
       trial.
     -
   * - ``+test=config``
     - Accesses in the first cycle after the resets (status 2 from tiles still off),
       the reset value of every top register, every unlisted top address (status 1),
       a write to ``STATUS``, targets 9 to 15 (status 4), every writable top register
       written and read back, all 256 addresses of every tile, random tile accesses,
       ``DROPS`` counting at a full buffer and cleared by a write, and a burst under
       75% response stalls.
     -
   * - ``+test=config``, full buffer bursts at the end
     - Bursts of one-beat frames (14 to 16 bytes, non-IP) one per cycle into one port,
       with condition 0 taking every frame and one step taking every port, on ports 0,
       7 and 3. At ``HOLD`` 4 the fifth record arrives in the cycle in which the first
       leaves and is kept (5 triggers, ``DROPS`` 0), and so is every record of a burst
       of eight. At ``HOLD`` 5 with six frames the fifth is dropped and the sixth kept
       (5 and 1), and at ``HOLD`` 9 no record leaves during the burst (4 and 2). Each
       burst checks the trigger count, ``DROPS`` and the order of the trigger stamps.
       Every tile is switched off and set up again first, because the drops part leaves
       ports 3 and 7 parsing with condition 7.
     -
   * - ``+test=power``
     - Every register of every tile written with random data and read back, then read
       again at its reset value after the next power-up. Power-down with a tile read
       outstanding, reads and a write while off (status 2), traffic while off, the rail
       switched off and on, ``STATUS`` polled through power-up, tiles back unconfigured
       in ``STATUS``, in their responses and in ``CTRL``; a request that falls during
       stopping; frames that start while the tiles are unconfigured and end after
       ``CTRL.ENABLE`` is set, which must give no event; a fall of rail good while
       running and while the tiles are clocked in reset; a new request as soon as the
       acknowledge is low; correct triggers after each reconfiguration. Then a fall of
       rail good during stopping, 0 to 3 cycles after a request that rose with a tile read
       in flight (the read gets status 0 or 3), a fall at each of seven cycles around
       releasing, placed from the model's state, and three aborts (the request high for 1,
       2 and 3 cycles) with a tile read in flight, each followed by the power-up, the
       tiles unconfigured and, after the aborts, a trigger check.
     -
   * - ``+test=reset_core +seed=1``
     - 40 resets of ``rst_core_n`` alone at 64 ns (68 and 20 edges), in mid-traffic with
       requests queued and random response stalls, each started a given number of
       ``clk_core`` cycles after a request was accepted, swept over the request's round
       trip plus 8 cycles; an access in the first ``clk_mgmt`` cycle after each reset;
       reconfiguration and checked triggers after each. Then twice every MAC stops inside a
       frame and ``rst_core_n`` is pulsed. The first time every MAC waits until the tiles
       are running and configured again, so each tile parses the rest of its frame as a
       frame of its own. The second time ports 4 to 7 go on 10 cycles after the reset, and
       their tiles skip the rest. On odd ports the rest is a UDP frame behind a non-IPv4
       prefix, and on even ports the whole frame is UDP while the rest is payload, so the
       UDP condition and its count show which part was parsed.
     -
   * - ``+test=reset_mgmt +seed=2``
     - The same with ``rst_mgmt_n`` alone. The event path runs on and its triggers are
       checked through every reset.
     -
   * - ``+test=reset_both +seed=3``
     - The same with both resets, in random order up to 20 ns apart and released in
       random order up to 10 ns apart, each for at least its minimum.
     -

Running
~~~~~~~

``make sim-top`` (rules in ``tb/top_sim.mk``) builds the bench in Verilator under
``build/tb_top`` and runs every plusargs entry of ``design.json`` with the ``clk_core``
period added last, as sign-off does. Each run leaves its log in
``build/tb_top/NAME.log``, and the rule prints one line per run with its result, its time
and its figures. The kit cells in the RTL (``ICGx1_ASAP7_75t_L`` and ``AND2x2_ASAP7_75t_L``)
get the behavioural models in ``tb/cells``, which sign-off does not need. A single run is
repeated with ``build/tb_top/obj/Vamphibole_tb +test=NAME +seed=N +period_ns=0.941``.

Results
~~~~~~~

On the current RTL every run passes in Verilator 5.046. Times are wall clock for the run
alone, without the build, from one ``make sim-top``. A watchdog ends a run after 80 us of
simulated time, or 150 us for the reset runs.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Simulated
     - Time
     - Records merged
     - Responses checked
   * - ``+test=workload``
     - pass
     - 11.6 us
     - 1.3 s
     - 5,911
     - 874
   * - ``+test=saturate``
     - pass
     - 3.6 us
     - 0.3 s
     - 5,301
     - 53
   * - ``+test=latency``
     - pass
     - 1.7 us
     - 0.2 s
     - 28
     - 27
   * - ``+test=patterns``
     - pass
     - 14.5 us
     - 1.6 s
     - 2,894
     - 1,475
   * - ``+test=headers``
     - pass
     - 16.3 us
     - 1.4 s
     - 1,196
     - 1,576
   * - ``+test=sequencer``
     - pass
     - 52.6 us
     - 4.1 s
     - 15,901
     - 995
   * - ``+test=ties``
     - pass
     - 11.8 us
     - 0.9 s
     - 991
     - 264
   * - ``+test=config``
     - pass
     - 21.0 us
     - 2.1 s
     - 74
     - 2,747
   * - ``+test=power``
     - pass
     - 34.5 us
     - 2.7 s
     - 1,315
     - 3,734
   * - ``+test=reset_core +seed=1``
     - pass
     - 43.9 us
     - 3.8 s
     - 971
     - 2,052
   * - ``+test=reset_mgmt +seed=2``
     - pass
     - 8.2 us
     - 0.7 s
     - 3,945
     - 106
   * - ``+test=reset_both +seed=3``
     - pass
     - 40.6 us
     - 3.6 s
     - 1,066
     - 1,838

``ties`` prints a line after each ``HOLD`` value. Over the run 360 trials gave 96 in which
the later record left first, 99 pairs that left in one cycle and 18 second winners held
back by the record behind the first winner (none at ``HOLD`` 2, where that record always
enters after the departure). ``reset_core`` parsed the 12 planned rests of cut frames as
frames of their own.

The checks that the new parts of ``ties`` and ``reset_core`` add were each seen to fail on
a copy of the RTL with one edit, built in the build folder and not kept. Only the runs
named were run on each copy.

.. list-table::
   :header-rows: 1

   * - Edit
     - Runs that fail
     - Runs that pass
   * - the merger counts a head as beating another only once it has waited ``HOLD``
       cycles (the rule before R19)
     - ``ties``, ``sequencer``, ``saturate``
     -
   * - a buffer shows a record to the merger only from the cycle after it enters
     - ``ties``, ``sequencer``
     - ``saturate``
   * - the core reset leaves the MAC in-frame flags as they are
     - ``reset_core``, in the cut frames (the tile skips a rest that the model parses)
     -

The first run of ``ties`` hung in zero time: its port picker looked for a port below
port 0. The tracker rounds moved into ``headers`` so that ``ties`` fits the twelve runs that
sign-off allows.

The pattern-end rounds and the window trains were measured as runs of their own (0.7 s and
1.6 s, 441 and 662 responses), and then folded into the ``patterns`` and ``sequencer``
runs, since sign-off allows the top at most 12 bench runs. The full buffer bursts went
into ``config`` for the same reason. As a run of their own they took 3.3 us of simulated
time, and they take ``config`` from 18.0 us to 21.0 us, well inside its 80 us watchdog. On
the RTL before the waiting register, ``config`` now fails in the first burst with a missing
trigger. All runs take about 21.9 s together. The sign-off mutant check draws 30 mutants over
all modules of the top and 20 more as a control. Before the pattern-end rounds and
the window trains were added it caught 25 of the 30 on the RTL of r13, and with them it
catches 28 (93%). Each of the three that the new runs catch was also applied to a copy of
the RTL in the build folder, where the run that catches it failed with each of 10 seeds.

* Bit 5 of the keep copy that feeds patterns 4 and 5 of tile 5, stuck at 1. In
  the pattern-end rounds a window that ends on the first unkept byte of a last beat with 5 kept
  bytes then hits.
* A propagate node of the carry tree that subtracts the match from the second event of a
  cycle, stuck at 1. It shows only when that event is judged against a match from an
  earlier cycle, after a first event that changed nothing, at the window's end, and with
  a stamp and a match whose bit 18 stops a carry that bit 19 would pass on. In
  the window trains the first cycle of every train at a step above 0 holds such a pair.
* One equality bit (bit 30) of the compare that judges the first event of a cycle at step
  1 against a match set by the second event of the cycle before. The window trains have
  such events one count past the window.

The window tests of ``sequencer`` never give the third, because their groups leave the
merger with idle cycles between them, and their random stamps seldom give the second at
the window's end. The two mutants that survive change nothing that the top's ports show.

With ``ties`` in place of the separate tracker run and the extended ``power`` and
``reset_core``, sign-off's bench, mutants and coverage checks of the top
(``--only lock,design,bench,mutants,coverage``) pass on the current RTL. The twelve runs
take 22.6 s of simulation there. The mutant check catches 28 of 30 (93.3%) and all 20 of
the control draw, and the same two mutants below survive. Coverage is 99.58% of lines (717
of 720) and 99.65% of branches (285 of 286). The only miss is the router's timeout branch
(``cfg_router.sv``, lines 154 to 156), which no run with powered tiles reaches.

* The clamp of bit 5 of tile 4's ``ev_bitmap`` held open (bit 88 of the tile's clamped
  outputs). The bitmap has a meaning only with ``ev_valid`` (Ports and registers, Counters
  and the event record), a record enters a buffer only with a captured ``ev_valid``
  (Ports and registers, Event path), and ``ev_valid`` keeps its own clamp. While the clamp is on, the leaked
  bit therefore reaches only the buffer's input register and slots without a record,
  whose bitmaps the merger never selects, and in scan mode the clamps are open anyway.
  Only the netlist runs that probe every clamp output can see it: the four-state run with
  every tile output unknown (``fourstate-tile-x``) and the power-sequence run, whose bad
  netlist ``clamp_removed`` has such a clamp on tile 3.
* The test pin of the clock gate in front of tile 1's request registers held at 1. Those
  registers then load in every cycle in which the tile clock runs. The write decode, the
  register clock gates, the counter write data and the read path into the response
  registers use them only in the cycle after a request strobe, when they hold what they
  would hold without the fault, or during the tile reset, when the write data is forced
  to 0. The request fields have no meaning without ``cfg_req_valid`` (Ports and
  registers, Tile ports), so the fault costs only clock power.
* With the merger's registered head order (commit d92b69e), the CI run of commit c387921
  catches 27 of 30 (90%) and all 20 of the control draw. The third survivor is
  ``head_valid[7]`` held at 1 in ``head_valid[i] & head_ready[i]``, which feeds the first
  winner's select. ``head_ready`` rises only for a valid head that has waited HOLD cycles
  in its buffer, so the term is redundant and no run can see the fault. Sign-off did not
  prove it equivalent, and the redundant term is left in the RTL as it was before the
  change.

Not covered
~~~~~~~~~~~

* The order of clock stop, clamps and tile reset inside the power sequence cannot be seen
  at the top's pins. The bench checks the ``STATUS`` states in order, the acknowledge, and
  that tiles come back unconfigured. The netlist simulation of power-down and power-up
  checks the order itself.
* The skip of a frame cut by a tile reset (``mac_in_frame``) has no visible effect at the
  top, because a tile leaves reset unconfigured. The tile bench covers it.
* Status 3 occurs only in the race with a fall of rail good, where it is accepted but not
  forced.
* Saturation of ``DROPS``, and the exact cycle in which a write of ``HOLD``, a step
  register, ``COUNT`` or ``DROPS`` meets the traffic it changes. (A record that meets a
  full buffer in the cycle its head leaves is in the full buffer bursts of ``config``.)
* The clamps of ``ev_bitmap``, ``ev_timestamp`` and ``ev_flow`` cannot fail visibly on
  their own. The buffers take those bits only in a cycle in which the clamped
  ``ev_valid`` is high, and ``ev_flow`` is not used in the top.
* A clock gate that opens more often than needed cannot be seen where nothing reads the
  extra loads, as at the request and read registers of a tile, which are used only in the
  cycle after a request strobe.
* A timebase that holds still for more than one cycle. ``ties`` places its stamps itself
  and so judges ``HOLD`` below 2 for the merger alone, which the integration requirement
  excludes for a 1 ns count.
* Second winners at ``HOLD`` 0 and 1, and at ``HOLD`` 2 with the record behind the first
  winner already in its buffer. The condition that shows the order needs a UDP frame of
  three beats, so two records of one port enter their buffer at least 3 cycles apart.
* A fall of rail good during stopping or releasing shows at the top's pins only through
  ``STATUS``, the acknowledge and the responses, since the tiles of this bench stay
  powered. The netlist run of the power sequence checks the clamps.
* Scan mode and scan chains. ``scan_mode`` stays low, and ``scan_out`` is only checked
  to stay 0.

Port tile bench
---------------

The port tile has a bench of its own, ``port_tile_tb`` in ``tb/port_tile_tb.sv``, which
drives the tile's ports directly and checks every output in every cycle against the
reference model. Sign-off runs it for the ``port_tile`` partition. The model (class
``tile_model`` in ``tb/tile_model_pkg.sv``) is written from Ports and registers alone and is
shared with the top-level bench. It is called once for each register access and once for
each frame that the tile parses, in the order in which the tile sees them, and returns the
response or the event record. ``tb/frame_pkg.sv`` builds frames as byte arrays in wire
order (Ethernet II with up to three tags, IPv4 with options, TCP, UDP, fragments, other
EtherTypes, runts and padded minimum frames) and splits them into beats.

Model
~~~~~

.. list-table::
   :header-rows: 1

   * - Call
     - What it does
   * - ``new()``, ``reset()``
     - the state after ``rst_n``: every register 0, tracker empty, allocation pointer 0
   * - ``write(addr, data, error)``
     - a register write, with ``error`` set for an unlisted address
   * - ``read(addr, error)``
     - the read data, or 0 with ``error`` set for an unlisted address
   * - ``configured()``
     - ``CTRL.ENABLE``
   * - ``frame(bytes, last_tuser, ev)``
     - one frame in wire order with the ``tuser`` of its last beat. Returns 1 when the frame
       gives an event, with the record in ``ev``. Does nothing while ``CTRL.ENABLE`` is 0.

The package also holds ``parse_frame()`` and ``flow_hash()``. Where the specification is
silent, the model reads it as follows, and the bench keeps its stimulus inside these
readings.

* A TCP data offset below 5 is taken as 5. The bench never sends one.
* A write of ``INFO`` gets no error and changes nothing, because ``INFO`` is a listed
  address.
* The TCP payload length is the total length minus both header lengths, modulo 2^32. The
  bench only sends total lengths that cover both headers.

Stimulus and checks
~~~~~~~~~~~~~~~~~~~

Stimulus and checks live in a class that reaches the tile through a virtual interface. The
class sets the inputs an eighth of a period after the rising edge of ``clk_core``, and the
module copies them to the tile's pins an eighth later. The pins are plain module variables
because, driven through the virtual interface, the tile's gated request registers missed
requests in Verilator. Idle cycles and unkept bytes carry random data, or pattern bytes
where a run wants them. In the resets whose outputs ``reset`` compares, the idle MAC and
request inputs hold one fixed set of junk instead. ``mac_in_frame`` is driven as the top
drives it, from the port's own history of valid beats, through resets as well. Requests go
one at a time, the next one at the earliest in the cycle after the response. ``scan_en``
and ``scan_in`` are 0.

At each rising edge the bench takes what the tile samples. It collects the kept bytes of
each frame, applies the skip after a reset from ``mac_in_frame``, and calls the model on the
edge of a frame's last beat and on the edge of a request. At each falling edge it checks
the outputs.

.. list-table::
   :header-rows: 1

   * - Outputs
     - Check
   * - ``ev_valid``, ``ev_bitmap``, ``ev_timestamp``, ``ev_flow``
     - high exactly 6 cycles after the edge that samples the last beat of each frame with a
       nonzero bitmap, with the model's record; low in every other cycle
   * - ``cfg_rsp_valid``, ``cfg_rsp_rdata``, ``cfg_rsp_error``
     - high exactly in the second cycle after the request strobe, with the model's data and
       error (data 0 for writes and errors); low in every other cycle
   * - ``cfg_configured``
     - the model's ``CTRL.ENABLE``, from the third cycle after a write of ``CTRL``
   * - ``ev_valid``, ``cfg_rsp_valid``, ``cfg_configured``
     - low during a reset, from its second edge on
   * - ``ev_bitmap``, ``ev_timestamp``, ``ev_flow``, ``cfg_rsp_rdata``
     - unchanged from the cycle before, unless its strobe is high or the last edge sampled
       ``rst_n`` low
   * - every output
     - in ``reset``, two cycles after each reset cut into the event pipeline, equal to the
       reading after the first of these resets

The latency of 6 is the figure of Port tile design, one below the limit of 7 in the
specification. Outputs are judged only once a reset has acted. Between strobes the
specification gives the record and the response data no meaning, but it says that they
hold, so the bench checks that they do not change. An edge that samples ``rst_n`` low may
load them, so their values during a reset are not judged.

A reset of the tile's minimum length clears its whole pipeline, because every clock gate
opens for the reset (Ports and registers, Clocks and resets). What the outputs show after
it may therefore depend on the inputs during the reset, but never on the traffic before
it. The ``reset`` run cuts nine resets into the event pipeline, one at each cycle from the
last beat of a frame to 8 cycles after it, and holds the same idle junk on the inputs
during each. Every output two cycles after each of these resets must read as after the
first one. For example, ``ev_timestamp`` must not show the stamp of the frame that the
reset cut.

Where the specification leaves open the exact cycle in which a request meets a frame, the
bench accepts either outcome and checks their order. A ``COUNT`` read during traffic may
return the count from before any frame that ended in the 8 cycles before the request. A
sweep moves one register write across a frame, one cycle per trial. In each trial the
result must be that of the write seen by the frame or that of the write not seen, the
result must change exactly once over the sweep, and the ends are fixed as follows.

.. list-table::
   :header-rows: 1

   * - Sweep (run)
     - Write
     - Seen by the frame
     - Not seen
   * - count write against increment (``counters``)
     - ``COUNT`` of a condition that the frame hits
     - 6 or more cycles before the last beat
     - 10 cycles after the last beat
   * - condition enable (``config``)
     - ``COND_ENABLE`` enables a second condition
     - 2 or more cycles before the last beat
     - 8 or more cycles after it
   * - pattern enable (``config``)
     - ``PAT_ENABLE``, with the pattern in the last beat
     - 2 or more cycles before the last beat
     - 8 or more cycles after it
   * - ``CTRL.ENABLE`` (``config``)
     - ``CTRL.ENABLE`` set
     - 8 or more cycles before the first beat
     - in the cycle of the first beat or later

For the count write, "not seen" is what the specification gives for a write in the cycle
of the increment. With a count of 5, threshold 100 and a write of 1,000, the frame must
leave the count at 1,000 with its bitmap bit clear, or at 1,001 with the bit set if the
write came first. A count of 6, or 1,000 with the bit set, fails.

The bench refuses stimulus that it cannot judge, with an error that starts with
``bench:``. This covers a frame that starts within 3 cycles of a change of
``CTRL.ENABLE``, ``CTRL.ENABLE`` cleared while a parsed frame is in progress, a ``COUNT``
write with a frame in the pipeline outside a sweep, and a request before the previous
response.

Runs
~~~~

Every run starts with 16 cycles of reset and ends with ``BENCH PASS`` or ``BENCH FAIL``.
Each prints ``FIGURE cycles`` and ``FIGURE tile_event_latency_cycles``, and the counts of
frames parsed, ignored and skipped, TCP and IPv4 frames, pattern, gap and retransmission
hits, frames with two accepted outcomes, events and responses checked. A watchdog ends a
run after 400,000 cycles.

.. list-table::
   :header-rows: 1

   * - Run
     - Covers
   * - ``+test=patterns``
     - Every pattern at every byte offset from 12 to 64 of an 80-byte frame, with fixed and
       with random values, so at offsets 0 to 15 of a beat, across every beat boundary and
       across the start of the payload. Several patterns in one frame, ``tvalid`` gaps
       inside a pattern, and idle cycles full of pattern bytes. The payload start of 64
       header variants, with patterns on the four
       bytes that begin 3, 2 and 1 bytes before it, at it and after it. Because every header
       is a multiple of 4 bytes after the 14-byte Ethernet header, the payload starts only at
       2, 6, 10 or 14 modulo 16, and the run has all four in beats 0 to 8. All 16 byte masks
       and random bit masks, a zero mask on frames of 1 to 24 bytes, patterns that end on the
       last kept byte or run on into unkept bytes that hold the rest (frames of 18 to 80
       bytes), bytes carried from the previous frame, header bytes that never match whatever
       frame went before, and disabled patterns. A near-miss sweep gives all eight patterns
       one value with a full mask and sends 16 copies with one bit wrong at every byte offset
       of a beat, for each of the 32 bits as a one and as a zero, and no pattern may hit.
   * - ``+test=headers``
     - Eight key conditions on the source, destination, ports, protocol, a partial port mask,
       the zero key and the whole key, with require-IPv4 on and off. TCP with 0 to 2 tags of
       both types, IHL 5 to 15 and data offset 5 to 15; UDP and other protocols with IHL 5
       to 15; 3 and 4 tags; IHL 0 to 4; versions 0, 5, 6 and 15; IPv6, ARP and other
       EtherTypes; fragment offsets 1 to 0x1FFF with and without MF; truncation of four
       frames at every length; random keys against a condition, then with one of the 104
       bits flipped. Deep TCP headers (8 to 17 words before the TCP header) are cut at every
       length from the TCP header to the first payload byte, and TCP frames with random
       flags, acknowledgment, window, checksum, urgent pointer and options run for every tag
       count, IHL and data offset, with a pattern at the first payload byte.
   * - ``+test=tracker``
     - Back-to-back minimum frames of one flow, two flows interleaved with 0 to 3 idle
       cycles, SYN and FIN, gaps and retransmissions back to back, distances 1,
       2^31 - 1, 2^31, 2^31 + 1 and 2^32 - 1, the sequence wrap at 2^32, payload length
       from the total length with options, padding and a truncated payload, non-TCP frames
       and truncated TCP headers, keys whose hashes differ in one bit (each of the 32), two
       keys with one hash, allocation past 16 flows, and 300 random frames of 24 flows.
   * - ``+test=counters``
     - Thresholds 0, 1, 2, 5 and 9, a frame below every threshold, thresholds of 0xFFFF,
       saturation after a write near 0xFFFFFFFF, every condition counting, a carry through
       every bit of every counter, counts one and two below random thresholds, every counter
       set to 0xFFFFFFFE with threshold 0xFFFF and hit three times (each must read
       0xFFFFFFFF with its bitmap bit set), 60 ``COUNT`` reads during 200 frames, and the
       count write sweep.
   * - ``+test=config``
     - Every address read at reset, written with ones, random data and walking ones and
       read back, with errors on every unlisted address; ``CTRL`` and ``INFO`` writes; 64
       requests at the shortest spacing; frames while ``CTRL.ENABLE`` is 0 with the counters
       read after; the enable and require-IPv4 bits of every condition; 120 harmless
       requests during 150 frames; a condition rewritten with its enable clear during
       traffic; the three enable sweeps.
   * - ``+test=reset``
     - Resets in mid-frame with the frame ending during the reset and with the MAC pausing
       and going on afterwards (skipped), a frame that starts during a reset, a beat and a
       request in the first cycle after a reset, the first frame on a quiet port after a
       reset, a reset at every cycle of the event pipeline with every output compared after
       it, events in consecutive cycles from one-beat frames of 1 to 16 bytes, two resets
       in a row with traffic, and the tracker empty afterwards.
   * - ``+test=random +seed=N``
     - Eight rounds of a random configuration (keys from 12 flows, random masks, patterns
       from a four-symbol alphabet, random thresholds, counts near saturation) against 150
       random frames of every kind, with random requests that cannot change the result, a
       round with ``CTRL.ENABLE`` at 0, and a reset in mid-traffic.
   * - ``+test=pattern_rewrite``
     - Pattern 0 is cleared, rewritten and set again under the enable rule inside a UDP
       frame of 3,000 payload bytes (40 6E AA AA repeated), after its first 8 beats. The
       frame must not hit when the payload matches only the new value under the old mask,
       nor when it holds the old words before the rewrite, nor when the whole rewrite
       falls in a 60-cycle MAC pause after the old words hit. It must hit when the new
       words arrive after the set. ``COUNT`` 0x88 and the event's bit 8 are checked.
   * - ``+test=workload``
     - 2,500 back-to-back minimum TCP frames of 16 flows, with every key condition, pattern,
       gap and retransmission hitting (the run fails if one never hits). Prints
       ``FIGURE tile_events_per_cycle``.

Running
~~~~~~~

``make sim-tile`` (rules in ``tb/sim.mk``) builds the bench in Verilator under
``build/tb_tile`` and runs every plusargs entry of ``designs/port_tile.json`` with the
``clk_core`` period added last, as sign-off does. ``make sim-tile-NAME`` runs one test, and
``make sim-tile-random SEED=N`` the random run with another seed. Each run leaves its log in
``build/tb_tile/NAME.log``, and the rule prints one line per run with its result, its time
and its figures. The clock gate's kit cell gets the behavioural model in ``tb/cells``.

``+test=workload`` is the first plusargs entry of ``designs/port_tile.json``, so sign-off
takes the tile's power activity from it.

Results
~~~~~~~

On the current RTL every run passes, in Verilator 5.046 with the behavioural clock gate. The
random run also passes with seeds 2 to 21. Times are wall clock for the run alone, without
the build (about 15 s).

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Cycles
     - Time
     - Events checked
     - Responses checked
   * - ``+test=patterns``
     - pass
     - 15,213
     - 307 ms
     - 851
     - 1,340
   * - ``+test=headers``
     - pass
     - 15,796
     - 308 ms
     - 2,276
     - 446
   * - ``+test=tracker``
     - pass
     - 3,916
     - 68 ms
     - 576
     - 146
   * - ``+test=counters``
     - pass
     - 19,016
     - 308 ms
     - 372
     - 4,133
   * - ``+test=config``
     - pass
     - 13,084
     - 139 ms
     - 356
     - 2,589
   * - ``+test=reset``
     - pass
     - 3,128
     - 56 ms
     - 86
     - 569
   * - ``+test=random +seed=1``
     - pass
     - 15,995
     - 208 ms
     - 736
     - 1,585
   * - ``+test=pattern_rewrite``
     - pass
     - 1,474
     - 29 ms
     - 1
     - 159
   * - ``+test=workload``
     - pass
     - 10,922
     - 194 ms
     - 2,501
     - 219

Every run measures ``tile_event_latency_cycles`` at 6, and the workload gives 0.250 events
per cycle, one for each four-beat frame. Events not checked in ``config`` are sweep trials
in which the frame gave no event, and those in ``reset`` were cleared by a reset. In the sweeps the tile's count takes a ``COUNT`` write
sampled up to 3 cycles after the last beat into the frame's increment. A write sampled 4
cycles after it, which Port tile design puts in the cycle of the increment, stays with the
bitmap bit from the old count, as the specification requires. An enable write is seen up to
1 cycle after the last beat, and a frame whose first beat is sampled with the ``CTRL``
write is ignored.

Mutants
~~~~~~~

Sign-off's mutant check of the tile caught 29 of 30 mutants and 19 of 20 in control logic
on the bench without the reset comparison. Both survivors hold the enable of a clock gate
open or shut.

* Mutant 27 holds ``rst_n`` at 1 in the enable of the header extractor's record gate
  (``u_record_gate``). The frame record then does not load during a reset, and after the
  reset ``ev_timestamp`` keeps the stamp of the last frame before it until the next event.
  Every frame end still loads a fresh record, so no event changes. The reset comparison
  in ``reset`` catches it. Each of the 8 resets after the first fails on
  ``ev_timestamp``, which shows the stamp of the frame that the reset cut.
* Mutant 108 holds ``frame_end_compare`` at 1 in the enable of the event stage's count
  gate (``u_count_gate``), which then loads in every cycle. The output registers read
  that stage only on the edge after ``frame_done``, which follows ``frame_end_compare``
  by one cycle, and on edges that sample ``rst_n`` low. On the first they take the same
  value either way, and from the second edge of a reset on the stage has been reloaded in
  both. The mutant therefore shows only in the cycle after the first edge of a reset, in
  ``ev_flow`` or ``ev_timestamp`` with ``ev_valid`` low. The specification gives them no
  value there, the real tile's reading in that cycle also depends on the traffic before
  the reset, and the top clamps the tile's outputs whenever it holds ``rst_n`` low. No
  check taken from the specification can catch it, so it is left to survive.

For mutant 108, a simulation of the tile beside a hand-mutated copy over all nine runs
differed in 5 cycles, all of them the cycle after the first edge of a reset. A SymbiYosys
proof (``abc pdr``) of the event stage beside its mutant, with the frame-done pipeline of
the counters and every other input free, showed the outputs equal in every other cycle
once a first reset of 8 edges has passed, with every reset at least 8 edges long. Neither
harness is kept in the repository.

With the reset comparison the check catches all 30 and 19 of 20, and mutant 108 is the
only survivor.

Not covered
~~~~~~~~~~~

* Scan: ``scan_en`` and ``scan_in`` stay at 0 and ``scan_out`` is not looked at.
* Unknown values. Verilator is a two-state simulator, and the four-state runs are separate
  scripts.
* The record fields and response data during a reset, which the specification leaves
  open.
* A TCP data offset below 5, an IPv4 total length shorter than its headers, and streams that
  break the rules (a ``tkeep`` with holes, or all zero).
* ``CTRL.ENABLE`` cleared while a frame is in progress or in the pipeline, and value or mask
  words rewritten while a frame passes with the enable bit set. The specification lets the
  outcome of both depend on the cycle, and the bench only checks the order of outcomes in
  the sweeps above. A rewrite under the enable rule is the ``pattern_rewrite`` run.
* A request during ``rst_n``, or in flight when it starts. The top never sends one.
* ``PATTERNS`` other than 8. The bench and the model take it from ``trig_pkg``, but only 8
  has been run.

Four-state netlist runs
-----------------------

Verilator cannot show unknown values, so two short runs in Icarus Verilog take the
synthesized netlists with the kit's cell models, in which every flop starts at X. One
checks that the resets and the power-up leave no output of the top unknown. The other
replaces every tile with a model whose outputs are all X and checks that nothing unknown
passes a clamp while the tiles are off, and that the top still answers management
requests. Both runs use the bench ``tb/fourstate/fourstate_tb.sv``, and their rules are
in ``tb/fourstate.mk``.

The kit has Verilog models for its RVT cells only, while the netlists use LVT (``_L``)
and SLVT (``_SL``) cells. ``tb/fourstate/cell_map.tcl`` lists the cells of the netlists
and writes a thin wrapper for each LVT or SLVT cell around its RVT twin, which has the
same function. The kit models are read where the platform keeps them. Icarus ignores
their specify blocks, so the runs have zero delay.

Inputs change at the falling edge of their clock, and outputs are sampled at the falling
edge of either clock. Both resets are low from time zero for their minimum length (64 ns,
68 ``clk_core`` and 20 ``clk_mgmt`` edges, which the bench reaches after 69 and 20) and
are released together. The MAC streams are idle with known data, the scan inputs are 0
and ``mgmt_rsp_tready`` stays high. Requests go one at a time, and every response beat
is compared whole, reserved bits and ``tlast`` included.

Reset run
~~~~~~~~~

``make fourstate-reset`` builds the top netlist with the tile netlist in all eight tiles.
The rail is good and ``pwr_off_req`` is low from the start, so after the reset the power
controller goes through waiting, clocking in reset and releasing to running. The bench
reads ``STATUS`` until it shows 0x9FF, and each of these reads must show a state from off
to running, with ``RUNNING`` set in the running state only. It then reads ``INFO``
(0x1208) and ``CTRL`` (0) of every tile, which must answer with status 0 and the
unconfigured bit set.

From the release of the resets until ``clk_core`` cycle 600, every output of the top must
be 0 or 1 at every sample: ``trig_valid``, ``trig_vector``, ``trig_timestamp``,
``pwr_off_ack``, ``mgmt_req_tready``, ``mgmt_rsp_tvalid``, ``mgmt_rsp_tdata``,
``mgmt_rsp_tlast`` and ``scan_out``. No output is excepted.

Tile X run
~~~~~~~~~~

``make fourstate-tile-x`` builds the top netlist with ``tb/fourstate/port_tile_x.sv`` as
``port_tile``. That module has the tile's ports, drives X on every output and counts the
edges of its clock with ``rst_n`` low and high.

Synthesis flattens ``iso_clamp``, but every clamp gate keeps its instance name
(``u_clamp_T.gen_bit[i].u_and``), so ``tb/fourstate/clamp_probes.tcl`` finds the gates
by name. It first checks the structure of the top netlist. Each output bit of
``u_tile_T`` may reach other logic only through a clamp gate of the same tile, with at
most buffers and inverters in between, and must not be a port of the top. The script
then writes a module that probes the output of every clamp gate. The current top netlist
has 784 clamp gates, 98 per tile. The four ``ev_flow`` bits of each tile have no load
because the top does not use them, and they have no clamp gate either.

The run takes the power controller through every state in which the clamps stay on.

.. list-table::
   :header-rows: 1

   * - Phase
     - Inputs
     - Checks
   * - off
     - ``pwr_off_req`` high, rail good low
     - ``pwr_off_ack`` high. Every top register reads its reset value. ``HOLD`` and
       ``STEP_WINDOW`` read back what was written, and a write of ``STATUS`` changes
       nothing. Unlisted addresses give status 1, targets 9 and 15 status 4, and a read
       of each tile and a write of one give status 2.
   * - waiting
     - ``pwr_off_req`` low
     - ``pwr_off_ack`` low, ``STATUS`` 0x2FF, status 2 for every tile
   * - short rail good
     - rail good for 40 cycles
     - still waiting, and no tile clock edge
   * - rail fault
     - rail good for 74 cycles
     - the tiles are clocked 4 to 16 times in reset and never out of reset, top
       registers are read meanwhile, and the controller is waiting again afterwards
   * - off again
     - ``pwr_off_req`` high
     - ``pwr_off_ack`` high, ``STATUS`` 0xFF

In the rail fault phase the controller reaches clocking in reset after 64 cycles of rail
good and sees the fall before its 16 clocking cycles end, so it stops and returns to off
and then waiting with the clamps on all along. The tiles are clocked 11 times.

At every ``clk_core`` sample after the reset, every clamp output and every top output
must be known, and no tile may see a request strobe.

The run never reaches releasing or running, because an X tile shows X past open clamps,
which is what it models. For the same reason status 3 (tile timeout) is not seen. Only a
forwarded request can time out, and requests are forwarded only in the running state. A
power-down from running with every tile output unknown is covered by the netlist run of the
power sequence, which makes every tile register unknown once the clamps are on and checks
every clamp output in every cycle while they stay on.

Bad cases
~~~~~~~~~

``make fourstate-cases`` copies both netlists into ``build/fourstate/cases``, lets each
script in ``tests/cases/fourstate`` edit a copy, and runs the named run on the edited
netlist. A case counts only when that run fails with the message of the script's
``expect`` line, and the target passes only when every case counts.

.. list-table::
   :header-rows: 1

   * - Case
     - Edit
     - Run
     - Expected failure
   * - ``ack_unreset``
     - the register behind ``pwr_off_ack`` loads its own output
     - reset
     - ``pwr_off_ack`` unknown
   * - ``tile_configured_unreset``
     - the same for the tile register behind ``cfg_configured``
     - reset
     - ``mgmt_rsp_tdata`` unknown
   * - ``clamp_passes``
     - enable of the ``ev_valid`` clamp gate of tile 3 tied high
     - tile X
     - that clamp output unknown
   * - ``clamp_bypassed``
     - one load of the clamped ``cfg_rsp_valid`` of tile 6 moved to the tile's net
     - tile X
     - structure check
   * - ``tile_strobe_while_off``
     - request strobe of tile 5 taken from ``mgmt_req_tvalid``
     - tile X
     - tile request strobe
   * - ``tile_clock_ungated``
     - tile 2 clocked from ``clk_core`` past its clock gate
     - tile X
     - tile clocked while off
   * - ``response_status_stuck``
     - ``mgmt_rsp_tdata[49]`` tied low
     - tile X
     - response mismatch on a tile read
   * - ``ack_stuck_low``
     - ``pwr_off_ack`` tied low
     - tile X
     - ``pwr_off_ack`` 0 in the off state
   * - ``tile_port_narrow``
     - ``ev_bitmap`` of tile 1 one bit short
     - tile X
     - compile warning on the port width

Running
~~~~~~~

``make fourstate`` runs all three targets. The netlists are the make variables
``TOP_NETLIST`` and ``TILE_NETLIST``, which default to ``build/amphibole_trig/1_synth.v``
and ``build/port_tile/1_synth.v``. The routed netlists are run with

.. code-block:: sh

   make fourstate TOP_NETLIST=build/amphibole_trig/9_final.v TILE_NETLIST=build/port_tile/9_final.v

Each run first copies its netlists into its own folder under ``build/fourstate``, so that
a synthesis rerun cannot change them midway, and leaves ``compile.log``, ``sim.log`` and
(for the tile X run) ``probes.log`` there. It prints one line with PASS or FAIL, its time
and its figures. A run fails on a missing netlist or kit model, on any compile message
other than the kit's three notes on ``ifnone`` paths (Icarus only warns about a port
width mismatch), after 300 s of compile or simulation, without its verdict line, and on
any error or unknown value.

Results
~~~~~~~

Icarus Verilog 13.0 on the synthesized netlists of both levels. Times are wall clock,
compile included.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
     - ``clk_core`` cycles
     - Responses checked
     - Time
   * - ``fourstate-reset``
     - pass
     - 600
     - 20
     - 116 s
   * - ``fourstate-tile-x``
     - pass
     - 1,800
     - 84
     - 47 s
   * - ``fourstate-cases``
     - pass, 9 of 9 cases fail as expected
     -
     -
     - 279 s

Both runs also pass on routed netlists: the top's ``10_eco.v`` of run r22 and the tile's
netlist written by OpenROAD from the ``8_route.odb`` of run r21, with stitched chains, clock
tree buffers and SLVT cells (111 s and 50 s). The same netlists pass the netlist run of the
power sequence.

Not covered
~~~~~~~~~~~

* Timing. The runs have zero delay, so glitches and timing checks are not seen.
* Traffic. The MAC streams stay idle, so the event path, the merger and the sequencer keep
  their reset state, and the trigger outputs are seen only at their reset values.
* Resets alone, in mid-traffic or longer than the minimum. The runs release both resets
  together, once.
* Scan mode and shift. ``scan_mode`` and ``scan_en`` stay at 0. In the synthesized
  netlists the chains are not stitched and ``scan_out`` comes from tie cells. With
  stitched chains ``scan_out`` shows the last flop of each chain. Those flops were known
  after reset on the routed netlists of both levels.
* Open clamps with an unknown tile, and status 3, as explained above. The tile inputs
  driven by the top are not checked, since the tile is off.
* Internal nets of the top other than the clamp outputs. A register without reset that
  stays X is accepted as long as no output shows it.

Power sequence on the netlists
------------------------------

``make power-netlist`` runs the synthesized netlists of the top and the tile in Icarus
Verilog, four-state, with the kit's cell models. The bench (``tb/power/power_tb.sv``) takes
the design through reset and power-up, configures two tiles and the sequencer over the
management stream, checks a trigger, powers VDD_PORT down and up again, reconfigures, and
repeats the cycle through a rail fault while running, an aborted power-down, a rail fault
during stopping and three during releasing. The expected behaviour is taken from Ports and
registers (sections Power sequence, Management requests and responses, Top registers and
Event path). The netlists are make variables, so the routed ones replace the defaults:

.. code-block:: sh

   make power-netlist
   make power-netlist TOP_NETLIST=build/amphibole_trig/9_final.v TILE_NETLIST=build/port_tile/9_final.v
   make -j 3 power-cases

Both targets also work as ``make -f tb/power.mk TARGET``. Note that ``TOP_NETLIST`` and
``TILE_NETLIST`` are shared with the other netlist fragments, and the first fragment that
the Makefile includes sets their defaults.

Cell models and probes
~~~~~~~~~~~~~~~~~~~~~~

The kit has Verilog models only for its RVT cells, written with UDPs. ``cell_map.py`` writes
a wrapper for every LVT and SLVT cell that the two netlists use, which instantiates the RVT
model of the same cell. The flavours differ only in timing, and the run has none, apart from
20 ps that the wrappers of flops and latches add from clock to output. Without it, a zero-delay
netlist lets data launched at a clock edge overtake the same edge on its way through the
top's tile clock gate and the tile's own gates. A cell without a kit model stops the run.
Icarus does not support the models' edge-sensitive ``ifnone`` paths. The bench uses no
timing, so those notes are dropped from the compile log.

The power controller's outputs are observed at cell and instance pins, which synthesis and
the back end keep by name. ``probes.py`` finds them in the netlists and fails when one is
missing.

.. list-table::
   :header-rows: 1

   * - Step
     - Observed at
   * - tile clocks
     - ``ENA`` of ``u_tile_gate_<t>.u_icg`` and the edges at ``clk_core`` of ``u_tile_<t>``
   * - clamps
     - ``B`` of every ``u_clamp_<t>.gen_bit[i].u_and``
   * - tile resets
     - ``rst_n`` of ``u_tile_<t>``
   * - acknowledge
     - the ``pwr_off_ack`` port

On ``1_synth.v`` there are 98 clamp gates per tile for the tile's 102 output bits, because
synthesis removes the four on ``ev_flow``, which nothing in the top reads.

The loss of VDD_PORT is modelled by a change on the timing-check notifier of every flop and
clock gate latch in the eight tiles, which sets each model's state to X as a timing violation
would. Tile registers also start at X. The bench confirms that the loss reaches the tile pins
(``cfg_configured`` unknown on every tile) and afterwards reports how many flops of tile 0,
which never gets traffic, are still unknown. These are data registers without a reset, and
their outputs must not get past the top.

Sequence
~~~~~~~~

Inputs change at the falling edge of their clock. A step is dated by the ``clk_core`` edge
after which it is seen at the pins, and each distance below is counted from the previous step.
Where the specification gives no figure (synchronizers and the router drain), the bench allows
a small range.

.. list-table::
   :header-rows: 1

   * - Phase
     - Stimulus
     - Checked
   * - Reset
     - both resets low for 100 ``clk_core`` cycles, ``pwr_off_req`` low, rail good high
     - off state after reset (clocks stopped, clamps on, resets asserted, no acknowledge);
       clocks start 64 to 72 cycles after the release, stop after 16 edges, resets
       released 2 cycles later, clamps off 2 later, clocks start 2 later; ``STATUS`` 0x9FF
   * - Configuration
     - tile 2: key condition 0 on IPv4 destination 10.0.0.2, IPv4 required; tile 5: pattern
       0 "TRIG" across beats 2 and 3; step 0 on bit 0 of port 2, step 1 on bit 8 of port 5
       with window 100
     - every response echoes its request with status 0; read-back of both tiles;
       ``STATUS`` 0x9DB
   * - Trigger
     - pattern frame on port 5 and a frame to 10.0.0.9 on port 2 (neither starts the
       sequence), then the key frame on port 2 and the pattern frame on port 5, 12 cycles
       apart, all 60-byte UDP frames
     - exactly two output cycles: ``trig_vector`` 0x01 alone, then 0x02 with ``trig_valid``
       and the pattern frame's last-beat timestamp, each within 16 cycles of the frame's
       last beat
   * - Power-down
     - ``pwr_off_req`` raised in the cycle that a read strobe reaches tile 2
     - the read is answered with status 0 and its data; clocks stop 2 to 8 cycles after the
       request, clamps 2 cycles later, resets 2 later, ``pwr_off_ack`` 0 or 1 cycle after the
       resets
   * - Off
     - rail good low, tile state lost, frames on both ports
     - tile read and write get status 2 with ``UNCONFIGURED`` set and no strobe reaches a tile;
       ``STATUS`` 0x0FF; ``STEP_PORT`` of step 1 kept; no trigger output; no power step
   * - Power-up
     - rail good high, ``pwr_off_req`` low 20 cycles later
     - ``pwr_off_ack`` falls 2 to 4 cycles after the request, clocks start 64 to 66 cycles
       later, then the release as after reset; 16 tile clock edges with reset and clamps on;
       ``cfg_configured``, ``ev_valid`` and ``cfg_rsp_valid`` 0 at every tile
   * - Return
     - reads, the trigger frames, the configuration again, the trigger frames again
     - ``STATUS`` 0x9FF; tile 2 ``CTRL`` and ``COND_VALUE`` read 0 with ``UNCONFIGURED``
       set; ``STEP_PORT`` of step 0 kept; no trigger before the configuration, the trigger
       above after it
   * - Rail fault
     - rail good low while running, request low; tile state lost once the clamps are on
     - clamps 2 to 4 cycles after the rail input falls, clocks stop 1 or 2 cycles later,
       resets 4 later, no acknowledge; ``STATUS`` 0x2FF (waiting); no step in 100 cycles
   * - Recovery
     - rail good high
     - clocks start 66 to 70 cycles later, the release as after reset, reconfiguration and
       the trigger
   * - Abort
     - ``pwr_off_req`` raised in the cycle that a read strobe reaches tile 2, low again 3
       cycles later
     - the read is answered with status 0; clocks stop 2 to 8 cycles after the request,
       clamps 2 later, resets 2 later, no acknowledge, then the power-up with its clocks
       64 to 72 cycles after the resets; tiles unconfigured; no trigger before the
       configuration, the trigger after it
   * - Rail fault during stopping
     - ``pwr_off_req`` raised in the cycle that a read strobe reaches tile 5, rail good
       low one cycle later; rail good high and the request low after the acknowledge
     - the fault rules below, with the acknowledge 0 or 1 cycle after the resets; the read
       gets status 0 with its data or status 3; the power-up as after the first power-down
   * - Rail fault during releasing
     - after a rail fault while running, rail good high and, 1, 2 and 3 cycles after the
       clocks stop at the end of the 16 cycles in reset, low again; then high
     - the fault rules below with no acknowledge; ``STATUS`` 0x2FF; the power-up after
       each; the trigger after the last

A rail fault is judged from the controls of every cycle, counted from the edge that
first samples rail good low, since the stop steps that follow depend on the state in which
the fall is seen. The clamps must come on 2 to 4 cycles after the fall if they were off and
stay on. Tile clocks that were running must stop, and the tile resets must follow 4 cycles
after that (2 cycles to the clamp step and 2 more). Nothing may start or be released again
until rail good returns, and the run must end in the off state. ``pwr_off_ack`` may rise only
with the request high, 0 or 1 cycle after the resets.

In every ``clk_core`` cycle the bench also checks that:

* ``trig_valid``, ``trig_vector``, ``trig_timestamp``, ``pwr_off_ack`` and every probe are
  known, and ``trig_timestamp`` is 0 while ``trig_valid`` is low;
* the clock gate enables, clamp gates and resets of all eight tiles agree;
* a tile clock gives an edge exactly when its gate enable was high in the cycle before;
* while the clamps or resets are on, no ``cfg_req_valid`` reaches a tile and the tile chains
  on ``scan_out[31:0]`` are 0;
* while the clamps are on, the output of every clamp gate (``Y``) of every tile is 0, which
  with the tile state lost covers the power-down and the off state with every tile output
  unknown.

The management outputs are checked for X at every falling edge of ``clk_mgmt``. A failed
check ends the run with one ``power-netlist FAIL`` line, and a passed run ends with one
``power-netlist PASS`` line. A watchdog fails the run after 60 us of simulated time.

Bad netlists
~~~~~~~~~~~~

``make power-cases`` edits the netlists at run time with ``tests/cases/power/mutate.py`` and
runs the bench on each. A case counts as caught only if the run fails with the message that
the generator lists for it. A passing run, another failure or a generator that cannot find
its cells fails the target.

.. list-table::
   :header-rows: 1

   * - Case
     - Edit
     - Reported
   * - ``clamp_with_clock``
     - clamp enables gated with the clock gate enable while the request is high
     - power-down step 2, clamps on 0 cycles after the clocks stop
   * - ``reset_with_clamps``
     - tile resets gated with the clamp enable while the request is high
     - power-down step 3, resets asserted with the clamps
   * - ``ack_with_clamps``
     - ``pwr_off_ack`` also high with the clamps on and the request high
     - power-down step 3, acknowledge before the resets
   * - ``ack_at_request``
     - ``pwr_off_ack`` also high with the request
     - power-down step 1, acknowledge before the clocks stop
   * - ``clock_kept``
     - tile clock gates also enabled by the request
     - power-down step 1, clamps on with the clocks running
   * - ``clamp_bypass``
     - output of the ``cfg_configured`` clamp of tile 4 replaced by its input
     - X on ``mgmt_rsp_tdata`` when ``STATUS`` is read while off
   * - ``trigger_swap``
     - ``trig_vector`` bits 0 and 1 swapped
     - wrong trigger vector after configuration
   * - ``tile_enable_kept``
     - in the tile, ``CTRL.ENABLE`` holds its value through reset
     - tile outputs after reset, ``cfg_configured`` unknown
   * - ``clamp_removed``
     - the clamp gate of ``ev_bitmap[5]`` of tile 3 made an OR gate, which passes its data
       while clamped
     - clamp outputs of tile 3 not 0 while clamped
   * - ``ack_on_abort``
     - ``pwr_off_ack`` also high with the tile resets asserted after a request that fell
       before them
     - abort step 4, acknowledge in place of the power-up
   * - ``abort_skips_reset``
     - tile resets held released after a request that fell before them
     - abort step 3, no tile resets
   * - ``clamp_late_stopping``
     - with the request high, clamps held off until 2 cycles after the clocks stop
     - rail fault during stopping, clamps off 4 cycles after the fall
   * - ``clamp_late_releasing``
     - from the release of the tile resets until the clocks start, clamps off 2 cycles
       after the release whatever rail good does
     - rail fault 1 cycle into releasing, clamps off after the fall

The last four add registers to the netlist, written as behavioural Verilog by the
generator, because each one changes the sequence only after a request that fell early or
inside the few cycles of releasing.

Not covered
~~~~~~~~~~~

* A request that rises while waiting for rail good, and a fall of rail good during clocking
  in reset (the four-state run with unknown tiles has one).
* A tile request that times out (status 3) when rail good falls, and the router's timeout.
  With powered tiles a read is answered 2 cycles after its strobe, before the synchronized
  fall of rail good can clamp the response, so the rail fault during stopping sees status
  0. A request that reaches the router during the few cycles of stopping is not placed
  either.
* A core or management reset during the sequence, and ``scan_mode``.
* A frame cut by the tile reset (``mac_in_frame``), since every frame here ends while the
  tiles are off.
* The rail-good synchronizer window. The bench takes the tile state away only after the
  clamps are on, which assumes the rail-good monitor trips at least 3 cycles before the tile
  logic fails. Inside that window the sequence goes on as if the rail were good. In the
  faults 1 and 2 cycles into releasing the clamps open on schedule 1 cycle and 0 cycles
  after the fall and close again 2 cycles after it, and in the fault 3 cycles into releasing
  the tile clocks start 1 cycle after the fall with the clamps open.
* Timing. The run has no SDF, and the only delay is the 20 ps of the flop wrappers.

Results
~~~~~~~

Times are wall clock on a shared machine and vary by about a third with its load. The
synthesized netlists were built from the current RTL. The routed ones are the top's
``10_eco.v`` of run r22 and the tile's netlist written by OpenROAD (``write_verilog``) from
the ``8_route.odb`` of run r21, whose synthesis inputs hash the same as the current RTL's.

.. list-table::
   :header-rows: 1

   * - Netlists
     - Target
     - Result
     - Cycles
     - Compile
     - Simulation
   * - ``1_synth.v`` of both levels
     - ``power-netlist``
     - pass
     - 4,311
     - 48 s
     - 170 s
   * - routed (r22 top, r21 tile)
     - ``power-netlist``
     - pass
     - 4,311
     - 61 s
     - 191 s
   * - ``1_synth.v`` of both levels
     - ``power-cases -j 2``
     - 13 of 13 caught
     - 104 to 3,235 per case
     - 11 min for all
     -

Both pairs of netlists gave the same steps in every phase. The fault phases print the
controls that changed, counted from the edge that first samples rail good low:

.. code-block:: text

   - rail fault during stopping: steps from the fall, clamps on 2, tile clocks stopped 3, tile resets asserted 7, pwr_off_ack rise 7
   - rail fault during stopping: the tile read in flight got status 0
   - rail fault 1 cycles into releasing: steps from the fall, tile resets released -1, clamps off 1, clamps on 2, tile resets asserted 7
   - rail fault 2 cycles into releasing: steps from the fall, tile resets released -2, clamps off 0, clamps on 2, tile resets asserted 7
   - rail fault 3 cycles into releasing: steps from the fall, clamps off -1, tile clocks started 1, clamps on 2, tile clocks stopped 3, tile resets asserted 7
   - abort: 8 steps in order, from cycle 2235 to 2326

The clamps come on 2 cycles after every fall, in stopping with the tile clocks still
running. Trigger latency was 14 cycles for every trigger, against the limit of 16. After
each power-up 825 to 866 of the 5,949 flops of the idle tile 0 were still unknown, and none
of them reached an output.

The first run of the new phases failed on ``unknown management output`` in the read of
``STATUS`` after the fault 1 cycle into releasing, with every bit of the printed outputs
known. The check sampled the outputs at the falling edge of ``clk_mgmt``, where the request
task also drives its inputs, and a second evaluation in the same time step found nothing
unknown. The check now reads the outputs 100 ps after that edge.

IR sum, SLVT share and utilization
----------------------------------

Three of the targets are not measured by ``signoff``: the static IR drop summed over the
two levels, the share of SLVT cells at each level, and the starting utilization. Each has
a short script of its own, run by a make target from ``scripts/reports.mk``. A script
prints a small table and ends with one line that starts with ``PASS`` or ``FAIL``. It
exits with 1 on a miss and also whenever it cannot decide, for example because a file, a
check, a figure or a database is missing or cannot be read.

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Reads
   * - ``ir-sum``
     - ``scripts/ir_sum.py``
     - ``TILE_REPORT`` and ``TOP_REPORT``
   * - ``slvt-share``
     - ``scripts/slvt_share.py``
     - the ``REPORT_STAGE`` database of each level
   * - ``utilization``
     - ``scripts/utilization.py``
     - the ``START_STAGE``, ``PLACED_STAGE`` and ``REPORT_STAGE`` databases of each level
   * - ``reports-cases``
     - ``tests/cases/reports/run.sh``
     - every case in ``tests/cases/reports``

The output of each target is kept in ``build/reports``. The targets also run alone, for
example ``make -f scripts/reports.mk slvt-share REPORT_STAGE=5_place``.

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Use
   * - ``TILE_REPORT``
     - ``build/signoff/port_tile/report.json``
     - the tile's sign-off run
   * - ``TOP_REPORT``
     - ``build/signoff/amphibole_trig/report.json``
     - the top's sign-off run
   * - ``TILE_BUILD_DIR``
     - ``build/port_tile``
     - tile databases
   * - ``TOP_BUILD_DIR``
     - ``build/amphibole_trig``
     - top databases
   * - ``START_STAGE``
     - ``2_floorplan``
     - start of utilization
   * - ``PLACED_STAGE``
     - ``5_place``
     - placed utilization
   * - ``REPORT_STAGE``
     - ``9_final``
     - SLVT share and final utilization

Until the levels are routed, ``REPORT_STAGE=5_place`` gives the figures of the placed
databases. With the default, both targets fail for as long as ``9_final.odb`` is missing.

IR drop over the levels
~~~~~~~~~~~~~~~~~~~~~~~

Sign-off holds each level to its own share of the drop (*Power grid and IR drop* in the
plan). The cells of a tile see the top's drop at the tile's M7 pins plus the tile's own
drop below them, so ``ir_sum.py`` adds the two per net and holds each sum to 2.4% of the
supply, which is the requirement's 3% at 1.25 times the workload power. VDD_PORT and VSS
are summed over both levels. VDD is the top's alone.

The script measures nothing itself. From each report it reads the following keys.

.. list-table::
   :header-rows: 1

   * - Key
     - Use
   * - ``name``
     - must be ``port_tile`` or ``amphibole_trig``
   * - ``not_run``
     - must not hold ``ir``
   * - ``checks.ir.status``
     - ``n/a`` fails, as does an unknown status
   * - ``checks.ir.items``
     - one ``drop/NET`` item per net, whose text starts
       ``0.41 % (at most 0.6), 2.87 mV at INSTANCE (``. An item in error, or of another
       name, fails.
   * - ``checks.ir.figures.ir_drop_pct``
     - must equal the worst ``drop/NET`` item
   * - ``inputs``
     - files that both runs read must have equal hashes

The tile must report VDD_PORT and VSS, and the top VDD, VDD_PORT and VSS. Every net of
the tile must also be in the top's report. The input comparison catches a tile run that
is older or newer than the layout that the top was run with, and fails when the two runs
share no input file.

Each level's figure is its worst pin anywhere on the net. At the top the worst VDD_PORT
pin is a tile pin whenever only tiles draw from VDD_PORT, but the worst tile cell need not
lie under the worst top pin, so the sum can overstate the drop. It never understates it.

SLVT share
~~~~~~~~~~

``slvt_share.py`` counts the cells of each database by the LEF class of their master and
holds the SLVT cells (masters named ``*_ASAP7_75t_SL``) to at most 35% of them. The cells
are those of the netlist, which is also how sign-off counts its placed cells.

==============================================  ===================================
Class                                           Counted
==============================================  ===================================
``CORE`` (logic, flops, buffers, clock tree)    yes
``CORE TIEHIGH``, ``CORE TIELOW``               yes
``CORE SPACER`` (fill, decap)                   no
``CORE WELLTAP`` (taps)                         no
``CORE ANTENNACELL`` (diodes)                   no
``BLOCK`` (tiles at the top)                    no, they count at their own level
==============================================  ===================================

A cell of any other class fails the script, as does a counted master whose name ends in
none of ``_ASAP7_75t_SL``, ``_ASAP7_75t_L`` and ``_ASAP7_75t_R``. The table also gives
the LVT and RVT counts and what was left out.

Utilization
~~~~~~~~~~~

``utilization.py`` reports two figures for every database that it is given:

- utilization, the standard cells (taps included, fill and decap left out) over the core
  minus the tiles
- row use, the same cells over the area of the rows

At the tile the two are equal. At the top the core minus the tiles also holds the channels
between tiles and the tiles' keep-outs, where there are no rows, so its utilization reads
well below its row use. Neither figure is judged at the placed or final stage.

The plan sets a starting utilization of 57% for both levels (*Floorplan*). The floorplan
sizes the tile's core and the top's spine for the synthesized netlist at that utilization,
so the rule is held on the start database: the netlist cells (taps left out) over the rows
that were sized for them must be 57% within 2 points. Those rows are the whole core of
the tile and the rows between the two stacks at the top, because the buffer columns are
sized for the port buffers that placement adds. The plan gives no tolerance. We allow 2
points because the outline is rounded up to whole row pairs and sites, which lowers the
start by up to 1.6 points at the tile and about 1 point at the top.

Bad cases
~~~~~~~~~

``make reports-cases`` runs each script on the cases in ``tests/cases/reports``. Each case
names the verdict line that it must cause, and passes only when that line is printed with
the matching exit status. The run fails if any case does not behave so, or if no bad case
was run. The IR cases are ``jq`` edits of two reports written by hand after the layout of
``report.json``. The database cases are Python scripts that build a small block from the
kit's LEFs at run time, in ``build/reports/cases``.

===============================  ====================================================  =======
Case                             Input                                                 Verdict
===============================  ====================================================  =======
``ir_good``                      the hand-written pair, 1.93% on VDD_PORT              PASS
``ir_sum_port_over``             tile limit loosened to 1%, tile 0.95% and top 1.52%   FAIL
``ir_sum_ground_over``           top VSS at 2.05%, over its own share too              FAIL
``ir_check_not_run``             tile run without ``ir``                               FAIL
``ir_check_error``               top's ``ir`` could not run                            FAIL
``ir_net_error``                 top's VDD_PORT could not be solved                    FAIL
``ir_net_missing``               top's VDD_PORT not analysed                           FAIL
``ir_not_applicable``            tile's ``ir`` judged nothing                          FAIL
``ir_figure_missing``            no ``ir_drop_pct``                                    FAIL
``ir_figure_disagrees``          ``ir_drop_pct`` above every net item                  FAIL
``ir_text_unread``               item text in another wording                          FAIL
``ir_reports_swapped``           top's report given as the tile's                      FAIL
``ir_tile_rebuilt``              tile GDS hash differs between the runs                FAIL
``ir_tile_net_stray``            tile net that the top does not report                 FAIL
``slvt_good_fill``               30% SLVT cells among many SLVT fill and taps          PASS
``slvt_good_ties``               24% SLVT with the ties counted, 45% without           PASS
``slvt_over``                    40% SLVT                                              FAIL
``slvt_over_under_fill``         36% SLVT, 8% if LVT fill and taps were counted        FAIL
``slvt_over_beside_macros``      top with 40% SLVT, 22% if the tiles were counted      FAIL
``slvt_unknown_class``           a cell of class ``ENDCAP``                            FAIL
``slvt_unknown_threshold``       a ``CORE`` master of no known threshold voltage       FAIL
``slvt_only_fill``               fill and taps only                                    FAIL
``slvt_missing_database``        second database missing                               FAIL
``utilization_good_tile``        tile at 57%                                           PASS
``utilization_good_top``         top spine at 57%, 25% of the core minus the tiles     PASS
``utilization_start_low``        tile at 45%                                           FAIL
``utilization_start_high``       tile at 59.5%                                         FAIL
``utilization_top_spine_full``   top spine at 70%                                      FAIL
``utilization_top_no_spine``     no rows between the stacks                            FAIL
``utilization_top_one_stack``    all tiles in one stack                                FAIL
``utilization_no_rows``          a block without rows                                  FAIL
``utilization_unknown_class``    a cell of class ``PAD``                               FAIL
``utilization_final_missing``    final database missing                                FAIL
``utilization_start_missing``    top database given without its start                  FAIL
===============================  ====================================================  =======

What is not checked
~~~~~~~~~~~~~~~~~~~

- The IR sum takes each level's figures as sign-off gives them, so it is wrong when a
  report is stale. It compares the inputs that both runs list, but it cannot tell
  whether the top's run used the tile power that the tile's run measured.
- The sum is read from the item text of each net, since the report gives only the worst
  net as a figure. A new wording of that text stops the script rather than misleading it,
  and the worst net is checked against the figure.
- No ``report.json`` with an ``ir`` check existed when the script was written. Its two
  base reports follow the layout of the reports that sign-off had written for other
  checks and the wording of its ``ir`` items.
- The SLVT share counts cells, as the plan states the limit. Area and leakage by threshold
  voltage are not reported.
- The start rule finds the top's spine as the rows between the two stacks of tiles. A
  floorplan of another shape would need another rule.

What was run
~~~~~~~~~~~~

``make -f scripts/reports.mk reports-cases`` ran all 34 cases: the 29 bad cases failed
with their expected lines and the 5 good ones passed, in about 30 s. With the SLVT limit
raised to 100%, or the IR sum limit to 3%, the runner reported the cases that then passed
as failures of the check.

``slvt-share`` and ``utilization`` were run with ``REPORT_STAGE=5_place`` on the placed
databases of both levels. ``ir-sum`` has not been run on the design, since
neither level has a sign-off run with its ``ir`` check yet, and the default
``REPORT_STAGE=9_final`` fails while no level is routed.

======================  ==============  ============  ===============  ============  ========
Level                   Start (rule)    Util, placed  Row use, placed  SLVT, placed  Cells
======================  ==============  ============  ===============  ============  ========
``port_tile``           55.5%           56.7%         56.7%            0.05%         26,008
``amphibole_trig``      56.9% (spine)   35.1%         57.3%            5.58%         40,644
======================  ==============  ============  ===============  ============  ========

Scan shift
----------

The flow swaps every flop for an SDFH and stitches the chains by location. We check the
result on the routed netlists in two steps. A static trace follows every chain from its
``scan_out`` bit back to its ``scan_in`` bit and reports its length, its inversion and its
clock. A shift simulation in Icarus Verilog then clocks a pseudo-random pattern through
all chains at once with the kit's cell models, and compares every scan output bit for bit
with the pattern delayed by the traced length.

The tile has 4 chains and the top 36, numbered as the plan gives them (*Scan*). A tile's
chains leave it through the clamps, which ``scan_mode`` opens. Since SDFH has only a QN
output, the data inverts at every flop, and a chain inverts when its flops and inverters
together are odd in number.

Running
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Target
     - What it runs
   * - ``make scan-tile``
     - trace and shift of ``TILE_NETLIST`` (default ``build/port_tile/9_final.v``)
   * - ``make scan-top``
     - trace and shift of ``TOP_NETLIST`` (default ``build/amphibole_trig/9_final.v``),
       with ``TILE_NETLIST`` supplying the ``port_tile`` module
   * - ``make scan-cases``
     - the good tile and the small two-level case, then every bad case, which must fail

The rules are in ``tb/scan.mk``, which also runs on its own as
``make -f tb/scan.mk scan-tile``. Each level leaves ``trace.log``, ``trace.json``,
``bench.v``, ``cells.v``, ``compile.log`` and ``shift.log`` in ``build/scan/LEVEL``, and
``shift.pass`` after a pass. ``SCAN_MARGIN`` (128) sets how far the run goes past the
longest chain and ``SCAN_TIMEOUT`` (3600 s) ends a simulation that hangs, which then
counts as a failure.

Trace
~~~~~

``tb/scan/trace_chains.py`` reads the netlists, flattens the hierarchy (the top's
``port_tile`` instances take the module from the tile netlist) and holds ``scan_en`` at 1,
and ``scan_mode`` too at the top. It propagates those constants through the logic cells,
using the cell functions in the kit's Verilog models. Nothing else is held. A chain that
needs a reset or a functional input to pass is therefore reported as broken, and the
simulation's resets can be at either level.

From ``scan_out[i]`` the trace goes back through any logic cell with exactly one input
that the output follows while the other inputs sit at their constants. These are the
buffers and inverters, the clamp AND gates, and, for example, an XOR with ``scan_mode`` on
its other input. Through a scan flop it goes from QN to SI. The chain must end at
``scan_in[i]``. Each flop's clock is traced back the same way to a clock port, through
clock gates whose ENA or SE is held at 1. A falling-edge flop, or an odd number of
inversions on the way, puts the flop on the falling edge of that port.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - The trace fails when
   * - chain intact
     - the way back stops at an undriven or tied net, an unconnected SI, a cell that the
       held inputs do not open or a sequential cell that is not a scan flop, loops, or
       reaches another port than ``scan_in[i]``
   * - shift enabled
     - a chain flop's SE is not held at 1
   * - every flop on a chain
     - a scan flop is on no chain or on two, a sequential cell is not a scan flop, or a
       chain holds no flop
   * - one clock domain
     - a chain flop's clock does not trace to a port, or the flops of one chain sit on more
       than one port or edge
   * - synchronizers
     - a chain ends on a first stage named by ``SCAN_SYNC_FIRST_STAGES`` of the flop's
       module, or one of those patterns matches no scan flop

The synchronizer patterns are read from the level's flow settings (``flow/port_tile.mk``,
``flow/amphibole_trig.mk``) and matched as the flow matches them, by Tcl ``string match``
against the OpenDB instance name, in which brackets carry a backslash
(``u_power.u_input_sync.stage\[0\]$_DFF_P_``). A file without the setting stops the run.
The trace exits with 1 when a check fails and with 2 when it cannot run, for example on a
netlist construct that it does not read or a cell with pins and no kit model.

Shift bench
~~~~~~~~~~~

``tb/scan/make_bench.py`` writes ``bench.v`` from the trace. Every clock that the chains
use (``clk_core``, and ``clk_mgmt`` at the top) runs from one 10 ns source, which is the
shift rate of the specification. ``scan_en`` and ``scan_mode`` are 1, the resets are held
inactive (``rst_n``, ``rst_core_n`` and ``rst_mgmt_n`` at 1) and every other input is
unknown. Each chain gets its own xorshift sequence. ``scan_in`` changes at the falling edge
and ``scan_out`` is sampled just before it. After n rising edges, ``scan_out[i]`` must
equal bit n - L of chain i's pattern, inverted when the chain inverts, where L is the
traced length. The run lasts L_max + 128 edges, so every flop carries at least 129 bits
that are later compared at its chain's output. After L_max edges, and again at the end,
the QN of every scan flop must be 0 or 1. The run prints ``SCAN PASS`` only when every
compare was made and none failed, and stops after 20 failures.

The kit has Verilog models only for its RVT cells at TT (``_R``), and the netlists use the
``_L`` and ``_SL`` flavours. ``cells.v`` is a thin mapping from each cell in the netlists
to the ``_R`` model of the same name, which has the same function. The mapping adds 100
ps to every flop output because the clock tree has no delay in this simulation, and a
flop output that changed in the same time step would race the next flop's clock through
the tree's buffers. Cells without pins and without a model (``TAPCELL_ASAP7_75t_L``) get
an empty module. Icarus ignores the models' specify blocks, so no timing check is made,
and it prints a "sorry" for each edge-sensitive ``ifnone`` path of the flop models.

Bad cases
~~~~~~~~~

``tests/cases/scan/cases.txt`` lists the bad cases. ``tests/cases/scan/break_chain.py``
puts each fault into copies of a good level's netlists at run time. The trace must then
print a ``FAIL`` line with the expected text, and the shift bench of the good level, run on
the faulty netlists, must end in ``SCAN FAIL``. The base ``small`` is
``tests/cases/scan/small_top.v``, a hand-written top with two small tiles, clamps, tile
clock gates, an XOR opened by ``scan_mode`` and a ``clk_mgmt`` chain through a
synchronizer. Its synchronizer setting is in ``tests/cases/scan/small.mk``. A case
changes the flop's module, so a fault in a tile appears in every tile.

.. list-table::
   :header-rows: 1
   :widths: 18 42 20 20

   * - Case
     - Fault
     - Trace
     - Shift
   * - ``tile_cut``
     - SI of the middle flop of tile chain 1 unconnected
     - chain broken
     - fails
   * - ``tile_swap``
     - SI of the middle flops of tile chains 1 and 2 exchanged
     - wrong ``scan_in``
     - fails
   * - ``small_cut``
     - one SI unconnected in a tile
     - chain broken
     - fails
   * - ``small_swap``
     - SI of flops on two chains of a tile exchanged
     - wrong ``scan_in``
     - fails
   * - ``small_loop``
     - SI of the first and last flop of one chain exchanged, which leaves a loop
     - flops on no chain
     - fails
   * - ``small_clamp``
     - a clamp enabled by the power controller alone
     - chain broken
     - fails
   * - ``small_gate``
     - a tile clock gate's SE on a functional net
     - clock not traced
     - fails
   * - ``small_enable``
     - a top flop's SE on a functional net
     - SE not held
     - fails
   * - ``small_mixed``
     - one flop of a ``clk_core`` chain on ``clk_mgmt``
     - mixed domains
     - not run
   * - ``small_sync_end``
     - a synchronizer's first stage moved to the end of its chain
     - synchronizer at the end
     - not run

The last two still shift correctly in the bench, which clocks both domains from one
source, so only the trace can see them.

Results
~~~~~~~

The routed netlists (``9_final.v``) of neither level existed when these scripts were
written, so they have not been run on them. They were run on the tile netlist written
from the tile's scan-stitched database (``6_scan.odb``) of an earlier RTL, and on the
placed top with its own flops chained by a throwaway script in the build folder, to size
the top's run. The flow's stitch of the top was not available. Times are wall clock on
one core of a machine that was running other jobs. With the machine quieter, the tile's
shift took 60 s.

.. list-table::
   :header-rows: 1

   * - Run
     - Chains
     - Scan flops
     - Longest
     - Trace
     - Compile
     - Shift
     - Result
   * - tile, ``6_scan``
     - 4
     - 5,559
     - 1,390
     - 3.5 s
     - 7 s
     - 86 s
     - pass
   * - top, placed, chained for sizing
     - 36
     - 48,888
     - 1,390
     - 13 s
     - 56 s
     - 16 min
     - pass
   * - ``scan-cases``
     - 10 cases
     -
     -
     -
     -
     -
     - all fail as expected

Note that the placed top as the flow leaves it (before its own stitch) fails the trace,
as it should. Chains 32 to 35 stop at their tie cells and the top's 4,416 flops are on no
chain, while all 32 tile chains pass through the clamps.

Not covered
~~~~~~~~~~~

* Shift timing. The clock tree has no delay here and flop outputs a fixed 100 ps, so hold
  and setup at 100 MHz rest on the sign-off timing of mode ``scan_shift``.
* Capture. No capture cycle is run, and there are no test patterns or fault coverage.
* The kit models are RVT at TT and stand in for LVT and SLVT by function only.
* A chain that mixes clocks, or ends on a synchronizer's first stage, is seen by the trace
  alone, since both clocks run in phase in the bench.
* The trace treats a logic cell as open only when its other inputs are held constants, so
  a chain through a gate whose side input merely happens to be at the right value in the
  bench is reported as broken. This is on purpose.
* The top bench takes about 17 minutes and 2.8 GB, and its compiled model most of a
  gigabyte, so ``scan-top`` is a sign-off run and not a CI one. ``scan-cases`` needs a
  stitched tile netlist and takes about 3 minutes, most of it in the two tile cases.

Flat timing across the hierarchy
--------------------------------

Sign-off times the top against the tile's Liberty views, so a path that starts or ends
inside a tile is seen there only through the view's arcs. The flat runs time the whole chip
at once in OpenSTA. The top's netlist is linked with each of the eight ``port_tile``
instances bound to the tile's own netlist, the top's SPEF is read at the top and the
tile's SPEF once into each instance, and the top's constraints of the mode are applied.
The tile's registers are then clocked by ``clk_core`` through the top's tree and the tile
clock gates, as on silicon, and the tile's own SDC is not read.

``make flat-timing`` runs every top mode (``func``, ``port_off``, ``scan_shift``) at SS and FF.
That is six OpenSTA processes, at most three at a time. ``scripts/flat_check.tcl`` then
prints the setup and hold WNS, TNS and violating endpoint count of each run, with its worst
paths. Negative slack in any mode and at either corner fails the target, after the table
is printed. Each run leaves these files in ``build/flat/MODE_CORNER/``:

======================  ======================================================
File                    Contents
======================  ======================================================
``summary.txt``         the figures that the check reads
``setup_paths.rpt``     the five worst setup paths, clock expanded
``hold_paths.rpt``      the five worst hold paths, clock expanded
``port_registers.txt``  clock arrival at each port register (``func`` only)
``sta.log``             the OpenSTA session, with the time of each step
======================  ======================================================

Inputs
~~~~~~

Every input is a make variable, so the runs can be pointed at any pair of databases.

=====================  ========================================
Variable               Default
=====================  ========================================
``FLAT_TILE_NETLIST``  ``build/port_tile/9_final.v``
``FLAT_TILE_SPEF``     ``build/port_tile/9_final.spef``
``FLAT_TOP_NETLIST``   ``build/amphibole_trig/9_final.v``
``FLAT_TOP_SPEF``      ``build/amphibole_trig/9_final.spef``
``FLAT_SDC_DIR``       ``constraints/amphibole_trig``
``FLAT_NO_SPEF``       0
=====================  ========================================

The Liberty is the kit's NLDM set of the corner (``KIT_LIBS_SS`` or ``KIT_LIBS_FF``),
unpacked into ``build/flat/lib``. The 5% derate on cells and nets is set as the flow sets
it, and the clocks are propagated. The SDC's port budgets are placed on the propagated
tree as in the final stage. Note that in a flat run the mean arrival behind
``at_mean_arrival`` is taken over every register of the chip, the tiles' included.

The top's SPEF is read before the tiles' because OpenSTA joins the two parts of each
boundary net only in that order. The other way round, the tile's part of every boundary
net is dropped, and the annotation check below fails on thousands of partly annotated
drivers.

What stops a run
~~~~~~~~~~~~~~~~

Every warning or error that OpenSTA prints while it reads Liberty, netlists, SPEF and SDC
fails the run. The one exception is the black boxes that taps and fill cells become, since
they have no Liberty and no pins. A run also fails when:

* a netlist, Liberty file, SPEF or SDC is missing, or no SPEF is named
* an instance other than a tap or fill cell has no model, or the number of ``port_tile``
  instances linked to the tile's module is not eight
* a driver with loads has no parasitics or is only partly annotated (drivers without a
  load, such as unused input bits, are counted and left alone)
* ``check_setup`` finds an unclocked register or a combinational loop
* an endpoint has no timing check, unless it is held constant, drives nothing, or is the D
  pin of a scan flop whose scan enable is held at 1 (every scan flop in ``scan_shift``,
  where the Liberty's conditions switch the D checks off)
* no setup or no hold path is timed

``flat_check.tcl`` reads only lines of a known form, needs the ``end`` line that closes each
report, and fails on anything else.

Port register clocks
~~~~~~~~~~~~~~~~~~~~

The MAC budgets count from the mean ``clk_core`` arrival at the port registers. These are
found by tracing each of the top's ``mac<p>_*`` inputs forward to the first flops, which
are the tile's MAC input registers (186 in each tile) and the port's in-frame flag
(``u_frame_<p>``) in the top. ``make port-skew`` takes the ``func`` runs at SS and FF and
reads the rising ``clk_core`` arrival at each port register's clock pin, with the derate
removed. It prints the minimum, maximum and mean for each port, the tile and flag means,
and the skew over all port registers. The means over all top and all tile registers and
the worst MAC input setup and hold slack are printed beside them for comparison.

The rule is that every port register must lie within 30 ps of the mean over all port
registers, at each corner, because the tile's MAC budgets carry 30 ps of register balance
(plan, Tile boundary). The check also fails when a port has no tile register or no flag,
or when the ports differ in their register counts, since every tile is the same netlist.
The clock gate of the tile's pin registers is also reached from ``mac<p>_tvalid``. It is
listed but not counted as a port register. The arrival includes the delay of the port's
driving cell, which is the same for every register.

Bad cases
~~~~~~~~~

``make flat-cases`` first runs a small design of two tiles (``tests/cases/flat``), which
must pass both targets. Its parasitics are written into the build folder by
``spef.tcl``, in the extractor's format. Each bad case then edits one input or one report
of that design and must fail with its own message. The cases cover a missing SPEF or netlist, no SPEF
named, a tile module that does not link, a cell without Liberty, a tile pin that the
module lacks, a SPEF with a stale name, a net or a load pin left out of a SPEF, a SPEF
cut short, the wrong tile count, an SDC that names a missing port, inputs without an
input delay, an output without an output delay, an unclocked register, a setup
violation, and reports with an unparsed line, without ``end``, without a key, with
negative hold or missing altogether. For the port registers they cover a register 45 ps
later than the others, a missing flag, unequal register counts and an unparsed line.

Clock gates in scan_shift
~~~~~~~~~~~~~~~~~~~~~~~~~

In ``scan_shift`` the case analysis holds the SE pin of every ICG at 1. OpenSTA (3.1.0)
then switches off the ICG's rising CLK to GCLK arc of the kit's ICGx1 and passes only the
falling one, so a rising-edge register behind a clock gate gets no launching edge. Every
tile register sits behind the tile clock gate in the top, so no shift path inside a tile
would be timed. On the tile's clock tree database (``7_cts.odb``) timed alone in its own
``scan_shift`` mode, 5,369 of its 5,445 registers launch nothing for the same reason.

The flat script therefore moves the case analysis of such a port (``scan_en`` and
``scan_mode``) from the port to its leaf loads behind buffers and inverters, with the
value each one sees, and leaves out the clock gates' SE pins, which then switch and pass
the clock. Every other load is still held, so the scan flops' D checks stay off. On the
netlists of r9 this timed all 43,560 SI pins that had been left without a check, and
released 1,168 SE pins (1,160 in the tiles and 8 tile gates in the top). What it costs in
accuracy is the SE pins' own clock gating checks, which are then timed from the scan
ports as if they switched.

What is not covered
~~~~~~~~~~~~~~~~~~~

* One extraction corner is read at both SS and FF, as in the final stage, so the FF runs
  use the same wire RC as the SS runs.
* Crosstalk delay is not analysed. OpenSTA folds coupling capacitance to ground.
* The flat result is not compared with the tile's Liberty views, which sign-off uses.
* In ``port_off`` the SDC stops only the tile outputs at the clamps, so the paths inside
  the tiles are timed as in ``func`` although the tiles are unpowered in that mode.
* ``FLAT_NO_SPEF=1`` is for trying the scripts on placed netlists before routing (``make
  flat-dev-netlists`` writes them from ``5_place.odb``). Every report of such a run says
  that it read no parasitics, and its figures are not a result.
