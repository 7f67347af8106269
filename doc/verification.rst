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
beat, where it is a prefix, and the unkept bytes of that beat carry random data. Some runs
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

The model refuses stimulus that it cannot judge, and the run then fails with a message
that starts with ``bench:``. This covers a write that changes ``HOLD``, ``SEQ_CTRL``,
``SEQ_TIMEOUT`` or a step register while events are in flight, a read of ``COUNT`` or
``DROPS`` while they can change, a frame that ends next to a power transition, an event
that reaches the sequencer within 4 cycles of the quiet timeout, and a record that meets a
full buffer in the cycle its head leaves. The workload, patterns, headers and tracker runs
also fail if their stimulus left any intended condition without a hit on any tile, and the
workload fails when a counter preloaded next to saturation was not hit twice more.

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
   * - ``+test=headers``
     - One key condition at a time against Ethernet II with up to three tags (0x8100 and
       0x88A8), IPv4 with IHL 4 to 15, version 6, fragments, ICMP, ARP, IPv6, IPv4 and
       TCP or UDP headers cut by the frame end, TCP data offsets 5 to 15, and runts.
       Then two rounds of random values, masks and require-IPv4 bits on all four words of
       every condition of every tile, the second round inverted, with the key that
       differs in every unmasked bit and one near miss for every masked bit.
     -
   * - ``+test=tracker``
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
   * - ``+test=config``
     - Accesses in the first cycle after the resets (status 2 from tiles still off),
       the reset value of every top register, every unlisted top address (status 1),
       a write to ``STATUS``, targets 9 to 15 (status 4), every writable top register
       written and read back, all 256 addresses of every tile, random tile accesses,
       ``DROPS`` counting at a full buffer and cleared by a write, and a burst under
       75% response stalls.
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
       acknowledge is low; correct triggers after each reconfiguration.
     -
   * - ``+test=reset_core +seed=1``
     - 40 resets of ``rst_core_n`` alone at 64 ns (68 and 20 edges), in mid-traffic with
       requests queued and random response stalls, each started a given number of
       ``clk_core`` cycles after a request was accepted, swept over the request's round
       trip plus 8 cycles; an access in the first ``clk_mgmt`` cycle after each reset;
       reconfiguration and checked triggers after each.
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
alone, without the build. A watchdog ends a run after 80 us of simulated time, or 150 us
for the reset runs.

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
     - 1.6 s
     - 5,911
     - 874
   * - ``+test=saturate``
     - pass
     - 3.6 us
     - 0.5 s
     - 5,301
     - 53
   * - ``+test=latency``
     - pass
     - 1.7 us
     - 0.3 s
     - 28
     - 27
   * - ``+test=patterns``
     - pass
     - 8.9 us
     - 0.8 s
     - 846
     - 1,037
   * - ``+test=headers``
     - pass
     - 14.8 us
     - 1.3 s
     - 949
     - 1,489
   * - ``+test=tracker``
     - pass
     - 1.8 us
     - 0.2 s
     - 960
     - 90
   * - ``+test=sequencer``
     - pass
     - 39.3 us
     - 3.8 s
     - 9,614
     - 480
   * - ``+test=config``
     - pass
     - 18.0 us
     - 1.5 s
     - 8
     - 2,602
   * - ``+test=power``
     - pass
     - 25.5 us
     - 2.1 s
     - 737
     - 3,253
   * - ``+test=reset_core +seed=1``
     - pass
     - 41.6 us
     - 3.6 s
     - 951
     - 1,840
   * - ``+test=reset_mgmt +seed=2``
     - pass
     - 8.2 us
     - 0.8 s
     - 3,945
     - 106
   * - ``+test=reset_both +seed=3``
     - pass
     - 40.6 us
     - 3.4 s
     - 1,066
     - 1,838

All twelve runs take 19.9 s together. The sign-off mutant check catches 28 of the 30
mutants drawn over all modules and all 20 of the control draw, where one more control
mutant was proved equivalent. The two survivors change nothing that the top's ports show.

* The clamp of bit 5 of tile 4's ``ev_bitmap`` held open. While a tile is clamped its
  ``ev_valid`` reaches the buffer as 0, and a buffer slot takes a bitmap only with a valid
  record. The leaked bit therefore lands only in empty slots, whose bitmaps the merger
  masks with its valid select.
* The test pin of the clock gate in front of tile 1's request registers held at 1. Those
  registers and the read registers behind them then load in every cycle, but the write
  decode and the response registers use them only in the cycle after a request strobe,
  when they hold what they would hold without the fault. The counter write data is taken
  only with a counter write, which needs the same strobe.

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
* Saturation of ``DROPS``, the exact cycle in which a write of ``HOLD``, a step register,
  ``COUNT`` or ``DROPS`` meets the traffic it changes, and a record that meets a full
  buffer in the cycle its head leaves.
* The clamps of ``ev_bitmap``, ``ev_timestamp`` and ``ev_flow`` cannot fail visibly on
  their own. The buffers take those bits only in a cycle in which the clamped
  ``ev_valid`` is high, and ``ev_flow`` is not used in the top.
* A clock gate that opens more often than needed cannot be seen where nothing reads the
  extra loads, as at the request and read registers of a tile, which are used only in the
  cycle after a request strobe.
* Timestamps exactly HOLD cycles apart at a tie, a timebase that holds still for more than
  one cycle, and ``HOLD`` below 2, which the integration requirement excludes for a 1 ns
  count.
* Scan mode and scan chains.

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
where a run wants them. ``mac_in_frame`` is driven as the top drives it, from the port's own
history of valid beats, through resets as well. Requests go one at a time, the next one at
the earliest in the cycle after the response. ``scan_en`` and ``scan_in`` are 0.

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

The latency of 6 is the figure of Port tile design, one below the limit of 7 in the
specification. Outputs are judged only once a reset has acted. The record and the response
data between strobes are not checked, since the specification does not define them.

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
       frame went before, and disabled patterns.
   * - ``+test=headers``
     - Eight key conditions on the source, destination, ports, protocol, a partial port mask,
       the zero key and the whole key, with require-IPv4 on and off. TCP with 0 to 2 tags of
       both types, IHL 5 to 15 and data offset 5 to 15; UDP and other protocols with IHL 5
       to 15; 3 and 4 tags; IHL 0 to 4; versions 0, 5, 6 and 15; IPv6, ARP and other
       EtherTypes; fragment offsets 1 to 0x1FFF with and without MF; truncation of four
       frames at every length; random keys against a condition, then with one of the 104
       bits flipped.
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
       every bit of every counter, counts one and two below random thresholds, 60 ``COUNT``
       reads during 200 frames, and the count write sweep.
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
       reset, a reset at every cycle of the event pipeline, events in consecutive cycles from
       one-beat frames of 1 to 16 bytes, two resets in a row with traffic, and the tracker
       empty afterwards.
   * - ``+test=random +seed=N``
     - Eight rounds of a random configuration (keys from 12 flows, random masks, patterns
       from a four-symbol alphabet, random thresholds, counts near saturation) against 150
       random frames of every kind, with random requests that cannot change the result, a
       round with ``CTRL.ENABLE`` at 0, and a reset in mid-traffic.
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
     - 14,644
     - 185 ms
     - 851
     - 1,304
   * - ``+test=headers``
     - pass
     - 4,777
     - 117 ms
     - 554
     - 442
   * - ``+test=tracker``
     - pass
     - 3,916
     - 68 ms
     - 576
     - 146
   * - ``+test=counters``
     - pass
     - 17,938
     - 230 ms
     - 362
     - 3,878
   * - ``+test=config``
     - pass
     - 13,084
     - 139 ms
     - 356
     - 2,589
   * - ``+test=reset``
     - pass
     - 3,110
     - 40 ms
     - 86
     - 569
   * - ``+test=random +seed=1``
     - pass
     - 15,995
     - 208 ms
     - 736
     - 1,585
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

Not covered
~~~~~~~~~~~

* Scan: ``scan_en`` and ``scan_in`` stay at 0 and ``scan_out`` is not looked at.
* Unknown values. Verilator is a two-state simulator, and the four-state runs are separate
  scripts.
* The record fields and response data between strobes.
* A TCP data offset below 5, an IPv4 total length shorter than its headers, and streams that
  break the rules (a ``tkeep`` with holes, or all zero).
* ``CTRL.ENABLE`` cleared while a frame is in progress or in the pipeline, and value or mask
  words rewritten while a frame passes with the enable bit set. The specification lets the
  outcome of both depend on the cycle, and the bench only checks the order of outcomes in
  the sweeps above.
* A request during ``rst_n``, or in flight when it starts. The top never sends one.
* ``PATTERNS`` other than 8. The bench and the model take it from ``trig_pkg``, but only 8
  has been run.
