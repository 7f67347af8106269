Top design
==========

The top, ``amphibole_trig``, sits on VDD and wraps the eight port tiles. It carries
each MAC stream to its tile, keeps an in-frame flag per port, gates each tile's clock,
clamps every tile output, and from the clamped events builds the trigger: eight event
buffers, a merger that releases up to two events a cycle in timestamp order, an
eight-step sequencer and the registered trigger outputs. Beside the event path it holds
the management interface in ``clk_mgmt``, the crossing into ``clk_core``, the
configuration router, the top registers and the power controller. Behaviour at the
ports and registers is specified in *Ports and registers*, and the levels, floorplan
and budgets in *amphibole-trig plan*. This page explains how the RTL does it.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 20 12 46

   * - Instance
     - Module
     - Clock
     - Contents
   * - ``u_frame_<p>``
     - ``mac_frame_flag``
     - core
     - in-frame flag of MAC port p, passed to the tile as ``mac_in_frame``
   * - ``u_tile_gate_<p>``
     - ``clock_gate``
     - core
     - the tile's clock gate, enabled by the power controller or ``scan_mode``
   * - ``u_tile_<p>``
     - ``port_tile``
     - tile clock
     - port tile p, on VDD_PORT
   * - ``u_clamp_<p>``
     - ``iso_clamp``
     - none
     - one ``AND2x2_ASAP7_75t_L`` on each of the tile's 102 outputs (at PATTERNS = 8)
   * - ``u_buffers``
     - ``event_buffer``
     - core
     - event input registers, eight buffers of four records, drop counters
   * - ``u_merge``
     - ``event_merge``, ``stamp_order``
     - core
     - registered order of the heads and its compares for the next cycle, head to
       next-head compares, rank, pops and the two registered winners
   * - ``u_sequencer``
     - ``trigger_seq``
     - core
     - delta and check stages and the sequencer loop
   * - ``u_trigger``
     - ``trigger_out``
     - core
     - ``trig_*`` registers at the pins
   * - ``u_mgmt``
     - ``mgmt_if``
     - mgmt
     - request and response beats, ``mgmt_req_tready``, the crossing reset handshake
   * - ``u_request_fifo``, ``u_response_fifo``
     - ``cdc_fifo``
     - both
     - four-entry Gray-pointer FIFOs, 52 and 57 bits wide
   * - ``u_router``
     - ``cfg_router``
     - core
     - one request at a time to a tile or to the top registers
   * - ``u_regs``
     - ``top_regs``
     - core
     - ``STATUS``, ``HOLD``, ``SEQ_*``, ``DROPS``, ``STEP_*``
   * - ``u_power``
     - ``power_ctrl``
     - core
     - power sequence, tile clock enable, clamp enable, tile reset, ``pwr_off_ack``
   * - ``u_*_reset_sync``, ``u_link_sync``, ``u_*_sync``
     - ``reset_sync``, ``sync_bits``
     - both
     - two-flop synchronizers

Every tile output goes through its clamp before anything in the top reads it. The
clamp enable is the power controller's clamp register, forced open by ``scan_mode``,
and the tile reset is likewise released by ``scan_mode``. ``STATUS.UNCONFIGURED`` bit t
is the inverse of tile t's clamped ``cfg_configured``, so a clamped tile reads as
unconfigured. The clamped flow index has no use in the top and ends at its clamp.
Tile scan chains pass from ``scan_in[4t+3:4t]`` into tile t and from its clamped
``scan_out`` to ``scan_out[4t+3:4t]``. The top's own chains (bits 32 to 35) are stitched
by the flow, so the RTL ties ``scan_out[35:32]`` to 0 and leaves ``scan_in[35:32]``
unread. ``mgmt_req_tlast`` is also unread, since every beat is a request.

Control registers have a synchronous reset. Data registers that only matter behind a
reset valid bit (buffer slots, winners, delta and check data, FIFO words) have none, and the
synchronizer stages have none either. Nothing in the top has an asynchronous reset.

Event path
----------

A tile registers its event at its inner pins. The top captures the clamped event in an
input register at the tile's edge, writes it into the port's buffer in the next cycle,
and from then on the record takes part in the merge. It may leave once it has waited
``HOLD`` cycles. The winners are registered, the sequencer's delta and check stages
take one cycle each, and its loop drives the trigger registers at the pins.

The latency counts edges from E0, the ``clk_core`` edge that samples a frame's last beat
at the tile's MAC pins. The count below is for an event that meets no other event,
with ``HOLD`` = 2.

=====  ==============================================================  =================
Edge   Register loaded                                                 Unit
=====  ==============================================================  =================
E1-E6  tile pipeline, ``ev_*`` at the tile's inner pins at E6          ``port_tile``
E7     event input register, after the clamp                           ``event_buffer``
E8     buffer slot 0, age 0 (the record has entered its buffer)        ``event_buffer``
E9     age 1                                                           ``event_buffer``
E10    age 2, so the record is ready in the cycle after E10            ``event_buffer``
E11    first winner, the record popped                                 ``event_merge``
E12    delta registers                                                 ``trigger_seq``
E13    check registers                                                 ``trigger_seq``
E14    ``trig_valid``, ``trig_vector``, ``trig_timestamp``             ``trigger_out``
=====  ==============================================================  =================

The top takes 8 edges (E7 to E14) and the tile 6, so the total is 14 against the limit
of 16. Each cycle of ``HOLD`` above 2 adds one edge, and so does every cycle that an
older record holds the event back. The top bench's ``latency`` run measures 14.

Event buffers
~~~~~~~~~~~~~

Each port has four slots. Slot 0 is the head and slot 1 the next-head, and both go
straight from their registers into the merger. The merger also reads the first two
slots as they will be after this cycle's load (``candidate_time``). The input register
takes ``ev_valid`` only in a cycle in which the tile's clock ran (``tile_clock_ran``,
the clock enable delayed by one edge), because a tile whose clock is stopped can hold
``ev_valid`` high.

The merger's pop arrives late in the cycle, so the buffer prepares everything else
first. The new record is placed behind the records held now, in a fifth position when
all four slots are full, and every record's age is incremented (saturating at 15). The
pop then selects, for every slot, either that arrangement or the same one shifted down
by one.

A record that comes out of the input register while the four slots are full enters the
buffer in a waiting register, with age 0. In that cycle it is the fifth position. If
the head leaves, it moves into slot 3 with age 1, and otherwise it is dropped and the
next arrival, if any, takes the waiting register. So a record finds the buffer full
only if four records are left after the departures of its entry cycle, the cycle in
which the head it has to wait for may leave. Because the drop depends on the late pop,
it is registered, and ``DROPS`` counts it one cycle later. ``DROPS`` saturates at
0xFFFFFFFF, and a write to it wins over a drop counted in the same cycle.

A record is ready when its age is at least ``HOLD``. The compare reads the live
``HOLD`` register, so a new value applies to every waiting record from the next cycle.

Merger
~~~~~~

Stamps are compared modulo 2^40. With a and b split into bit 39 and the low 39 bits,
a is not younger than b when

* the bits 39 differ and ``a[38:0] >= b[38:0]``, or
* the bits 39 are equal and ``a[38:0] <= b[38:0]``.

This is bit 39 of ``a - b``, or a equal to b, without the subtraction. ``stamp_order``
forms the carry of ``a[38:0] + ~b[38:0]`` as a tree of (generate, propagate) pairs. The
root's generate is ``a > b`` and generate or propagate is ``a >= b``, so one tree gives
both. Yosys's synthesis script runs a generic ABC pass before mapping, and that pass
folds such trees back into chains (a 40-bit Sklansky adder synthesized alone comes out 75
gates deep). So the 4-bit groups carry the ``keep`` attribute, and a compare maps to
about 7 cells and 11 um2.

The order of the heads is held in registers. For each pair of ports i < j, ``ahead[i][j]``
says that head i leaves before head j, and ``ahead[j][i]`` is its inverse, so equal
stamps go to the lower port and the order stays strict even for stamps exactly 2^39
apart. The 28 bits are computed one cycle ahead. For every port the buffer gives two
candidates, the records that will sit in slots 0 and 1 after this cycle's load and
before its pop, and after the pop the port's head is candidate ``pop``. The merger
compares the candidates of each pair of ports in all four combinations, 112 compares,
and this cycle's pops pick one result for each pair.

Every head is also compared in the cycle itself with every other port's next-head (56
compares, again with the tie to the lower port), giving ``before_next[i][j]``. These
feed only the second record's rule. Precomputing them as well would take the record
behind the next-head as a third candidate and 224 compares in all, which the spine
could not hold (see `Size and timing`_). An empty place gives a meaningless order bit,
which the rank reads only behind ``head_valid`` or ``next_valid``.

A head leaves first when it is valid, ready and beaten by no valid head. A head i leaves
second when it is valid and ready, a first record leaves, and exactly one valid head j
beats it, where j is ready and has no next-head or i beats that next-head. When j beats
i and i beats all the rest, j is the oldest, so the second condition need not wait for
the first record's rank. Only the pop waits for it. The second winner's registers are
loaded without it, since they are read only behind ``second_valid``.

Take ports 0 and 1 with runt frames: port 0 holds 100 and 101, port 1 holds 103, all
ready. Port 0's head leaves first. Port 1's head would be second, but port 0's next-head
(101) beats it, so only one record leaves. In the next cycle 101 and 103 leave together.
Their order was picked by the first cycle's pops: port 0 popped and port 1 did not, so
``ahead[0][1]`` came from port 0's candidate 1 (101) against port 1's candidate 0 (103).

The winners are registered with their port number, the first ahead of the second, so
two records of one port never leave in one cycle. The merger's loop runs from the head
and next-head registers through one head to next-head compare, the second record's
rank and the pop into the buffer's last mux and the pick of the order bits. The first
record's rank starts from the order registers, so the first winner's mux hangs off a
short path. The compares for the next cycle start from the buffer's registers, pass the
load mux and meet the late pop only in the pick.

Sequencer
~~~~~~~~~

The sequencer has a delta stage, a check stage and the loop. We call the two events of
a merged pair A (first) and B (second), and the pair one cycle ahead in the pipeline A'
and B'. The loop holds the step (one-hot), the match stamp, the quiet count and
``entry``, a one-hot note of how the loop set the match in the previous cycle. There is
no deadline register, and the loop has no adder and no wide compare. It only selects,
by step number and by ``entry``, among window results that the check stage prepared
for every place the loop can leave the pair.

The delta stage subtracts stamps modulo 2^40. It forms B - A for the pair entering, and
A - A', A - B', B - A' and B - B' against the pair in the delta registers. For each
difference it registers the low 32 bits, whether bits 39:32 are zero, and bit 39.

The check stage reads every step register. It registers for A and for B the hit of each
step (the ``STEP_PORT`` enable bit, a common bit of bitmap and ``STEP_COND``, and the
event's port in the port mask), the last enabled step, and window results. A distance d
is inside a window w when bits 39:32 of d are zero and d[31:0] <= w. It has expired the
window when bit 39 is clear and it is not inside. The results cover these matches,
where k is the step while the pair ahead is in the loop:

=====  ======================================  ==========  =========================
Entry  Match                                   Step        Distance checked
=====  ======================================  ==========  =========================
0      unchanged                               k           event - match, subtracted
                                                           in the check stage
1      A', which matched k                     k + 1       event - A'
2      A', which matched step 0 on expiry      1           event - A'
3      B', with A' leaving the state alone     k + 1       event - B'
4      B', after A' matched k                  k + 2       event - B'
5      B', which matched step 0                1           event - B'
6      B', after A' matched step 0 on expiry   2           event - B'
=====  ======================================  ==========  =========================

The check stage picks the windows of k, k + 1 and k + 2 from the state register. It also
checks B - A against all eight windows, for B evaluated after A in the same cycle. In
the loop, an event matches its step when it hits the step and, above step 0, its window
result at the set bit of ``entry`` is inside. It expires the step when that result has
expired, whether it hits or not. An event older than the match changes nothing.

Take a sequence of three steps at step 0. In cycle c, A' matches step 0 and B' matches
step 1 within its window from A'. The loop moves to step 2, sets the match to B' and
sets entry 4. In cycle c + 1, A is checked against ``STEP_WINDOW`` 2 with the distance
A - B' that the delta stage formed two cycles earlier, and the check stage compared
with the window picked by k + 2 while A' and B' were in the loop.

A is evaluated at the current step k. It leaves B in one of four places, and B's outcome
is formed for all four in parallel, then picked by A's result:

==========================================  =================  ========================
A                                           B is evaluated at  B's window check
==========================================  =================  ========================
matches step k, not the last                step k + 1         B - A, step k + 1
expires step k and matches step 0           step 1             B - A, step 1
completes, or expires without matching      step 0             none
anything else (no hit, older than match)    step k             entry, as for A
==========================================  =================  ========================

The step reached is one of k, k + 1, k + 2, 0, 1 or 2, the match becomes A or B or stays,
and ``entry`` records which. When both events complete the sequence, which needs a single
enabled step, one trigger is given with A's stamp. The loop is about 12 cells deep.

A write to a step register reaches every pair that enters the check stage after it, so
it applies to the events that the loop evaluates from the second cycle after the write.
Because the loop keeps no deadline, a new window applies to a match made before the
write as well.

The quiet timeout counts loop cycles at a step above 0 without a match. The count starts
at 2, so a flag for the coming cycle is registered from ``quiet >= SEQ_TIMEOUT``, and
``SEQ_TIMEOUT`` values 0 and 1 both end a step after one quiet cycle. Writing
``SEQ_CTRL.ENABLE`` to 0 returns the sequencer to step 0 from the second cycle, since the
check stage samples the enable with the events.

``trig_vector`` bit s is set for each of A and B that matched step s, and
``trig_timestamp`` is forced to 0 whenever ``trig_valid`` is 0.

The subtracters are Sklansky prefix adders and the window compares are trees of
(greater, equal) pairs. Every other adder level and the 4-bit groups and root of each
window compare carry ``keep``, for the same reason as in the merger. The check stage is
the deepest part of the sequencer, a subtraction and a window compare in series.

Management and configuration
----------------------------

``mgmt_if`` packs the request fields (write, tag, target, address, data) into the request
FIFO and presents the response record as a beat with ``tlast`` set, holding it until
``mgmt_rsp_tready``. ``mgmt_req_tready`` is low while the request FIFO is full and while
the crossing is held in reset. Both FIFOs keep their words in the write domain, and the
read domain reads them through a mux selected by its own pointer once the synchronized
write pointer shows them.

The router takes one request at a time. A top register is read or written in the cycle
after the request leaves the FIFO. A tile request is refused with status 2 unless the
power controller is running. Otherwise it gets a one-cycle strobe and the router waits
for that tile's answer, which is registered in the top, so a tile that answers 2 cycles
after the strobe is seen 3 cycles after it. An answer that reaches the top's pins up to
32 cycles after the strobe is taken, later the router gives status 3. Answers from
other tiles, and from the addressed tile when no request waits, are ignored. The
response waits in the router while the response FIFO is full.

Resets and the crossing
-----------------------

``rst_core_n`` and ``rst_mgmt_n`` go only into reset synchronizers: ``rst_core_n`` into one
in ``clk_core`` and one in ``clk_mgmt``, and ``rst_mgmt_n`` into one in ``clk_mgmt``. In
``clk_core`` the synchronized core reset clears the power controller (to its off state),
the top registers, the event path and the trigger outputs. The crossing is reset by a
handshake, so that no side of a FIFO ever sees the other side's pointer go backwards
while it is running.

1. Either reset, as seen in ``clk_mgmt``, closes ``mgmt_req_tready`` and stops loading
   responses at once. ``rst_mgmt_n`` also drops ``mgmt_rsp_tvalid``. At the next edge
   ``link_request`` rises and the response FIFO's read side is held in reset.
2. ``link_request`` is synchronized into ``clk_core`` as ``link_reset``, which holds the
   router, the request FIFO's read side and the response FIFO's write side in reset.
   ``link_ack`` follows it one edge later, when those are cleared.
3. Once ``link_ack`` is seen in ``clk_mgmt``, the request FIFO's write pointer is cleared.
   A core reset also stops the router from taking a new request as soon as
   ``clk_core`` sees it, since the top registers behind it are being reset.
4. When both resets are released in ``clk_mgmt``, ``link_request`` falls one cycle after
   the write pointer was cleared. ``link_reset`` and then ``link_ack`` fall in
   ``clk_core``, and once ``link_ack`` is seen low in ``clk_mgmt``, ``mgmt_req_tready``
   may rise.

A response already presented stays presented through a core reset, since only the
synchronized ``rst_mgmt_n`` clears that register. A request accepted before
``mgmt_req_tready`` fell gets no response once the reset is seen in ``clk_mgmt``, although
it may have been carried out by then.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

Every register in the top is cleared by one edge of its internal reset, and the crossing
handshake runs to its end on its own, even if the reset input is released early. So our
structure needs only that both synchronizers of a reset input catch it. A low pulse is
caught cleanly when it covers one full period of the slower clock plus the flop's setup
and hold window, because at least one edge then samples it away from its transitions.
We take two ``clk_mgmt`` periods as the structural minimum for either reset, alone or
with the other:

==================================================  ============  ============
                                                    ``clk_core``  ``clk_mgmt``
==================================================  ============  ============
structural minimum, 6.4 ns                          7 cycles      2 cycles
full assertion of the crossing reset (worst case)   4 edges       8 edges
release until ``mgmt_req_tready`` may rise          4 edges       8 edges
specified minimum, 64 ns                            68 cycles     20 cycles
==================================================  ============  ============

The assertion row adds the synchronizer (2 ``clk_mgmt`` edges), ``link_request`` (1),
``link_reset`` and ``link_ack`` (3 ``clk_core`` edges), the acknowledge synchronizer (2)
and the pointer clear (1), with one more edge for each of the three asynchronous
starts, about 29 ns in all. The release row adds the synchronizer (2), the cleared flag
and the fall of ``link_request`` (2), ``link_reset`` and ``link_ack`` (3) and the
acknowledge synchronizer (2), again with one more edge per asynchronous start, also
about 29 ns. The specified 64 ns
therefore covers the whole assertion while the input is still low, with margin, and our
structure needs nothing longer. A tile's own ``rst_n`` needs 8 tile clock edges, and the
power controller gives it 16.

Power controller
----------------

``pwr_off_req`` and ``pwr_rail_good`` are synchronized by two flops. The state is
encoded as in ``STATUS`` bits 11:9, and every output is a register.

===============  ===========  ==========  ===========  ===============  ================================================
State            Tile clocks  Clamps      Tile reset   ``pwr_off_ack``  Leaves when
===============  ===========  ==========  ===========  ===============  ================================================
0 off            stopped      on          asserted     request          request low: to 1
1 waiting        stopped      on          asserted     0                64 cycles of rail good: to 2, request high: to 0
2 clocking       running      on          asserted     0                16 cycles: to 3, rail good low: to 5
3 releasing      see below    see below   see below    0                steps done: to 4, rail good low: to 5
4 running        running      off         released     0                rail good low or request high: to 5
5 stopping       see below    see below   see below    0                steps done: to 0
===============  ===========  ==========  ===========  ===============  ================================================

Releasing is entered with the clock enable dropped. After 2 cycles the tile reset is
released, after 2 more the clamps open, and after 2 more the clocks start as the
controller enters running. Stopping first waits until the router has no tile request
outstanding, then drops the clock enable, turns the clamps on 2 cycles later and
asserts the tile reset 2 cycles after that, entering off. A fall of rail good turns the
clamps on at the edge at which the controller leaves running, releasing or clocking, and
keeps them on through stopping. A request that falls during stopping does not shorten
it, and off is left only through waiting, so every return to running passes the
rail-good count and the 16-cycle clock burst under reset.

The clock enable is a register, and the gate's latch passes it to the next edge. When
the enable rises at edge E the tile's first edge is E + 1, and when it falls at E the
tile's last edge is E itself. So clocking gives the tile exactly 16 edges with its reset
low, and the stop sequence never has an edge between the clock stop and the clamps.
``tile_clock_ran``, the enable delayed by one edge, marks the cycles whose tile outputs
are new.

Size and timing
---------------

We ran the team's flow on the top through detailed placement with repair (``make
LEVEL=amphibole_trig place``), with the tile read from its placed views. Flat
synthesis gives 38,165 cells, of which 4,520 are ABC's buffers and 2 ties, with 4,681
flops, 816 clamp gates and 8 clock gates. A run that keeps the hierarchy gives the
split below (its units add up to a little more than the flat run).

=======================  ========  ====================================================
Unit                     Cells     Main contents
=======================  ========  ====================================================
``event_buffer``         12,789    2,752 flops, two-level slot muxes, drop counters
``event_merge``          12,388    84 compares of 40 bits, rank, winner muxes
``trigger_seq``          6,516     7 subtracters, 23 compares, loop
``top_regs``             3,486     509 register bits, read mux
``cdc_fifo``, two        2,672     436 word bits, pointers
``iso_clamp``, eight     816       one AND2 per tile output
``cfg_router``           822
``mgmt_if``              340
others                   454       trigger outputs, power controller, flags, synchronizers
=======================  ========  ====================================================

Three things account for most of the difference from the planned 18,000 cells. The
exact second-winner rule needs the 56 head to next-head compares on top of the 28 head
pairs. Every flop maps to a DFFHQNx1, whose only output is inverted and which has no
enable, so the flops bring some 2,400 inverters and a hold mux on every register with
an enable. And the buffer's slot muxes are split in two levels so that the pop is the
only late select, which costs about 2,000 cells over a single three-way mux per bit.

The placed top has 40,094 cells in 5,265 um2, of which 372 (0.9%) are SLVT, on a die
of 459.2 x 172.8 um. At SS with the flow's 5% derate and 28 ps uncertainty, the worst
setup slack is -0.5 ps and the total -1.1 ps. The worst path into each part of the
event path is:

===================================================  =============  ===========
Path                                                 Cells on path  Slack (ps)
===================================================  =============  ===========
merger, heads to the second winner                   23             -0.5
merger, heads to the first winner                    20             4.2
merge loop, heads back to head, next-head and slots  21 to 24       7 to 13
drop counter                                         17             39.6
sequencer delta stage                                15             234.3
sequencer check stage                                17             119.2
sequencer loop, to step, entry, match and quiet      11 to 12       158 to 231
loop to the trigger registers                        10             172.0
===================================================  =============  ===========

The merger sets the clock, as planned. About a quarter of its path is fan-out: a head
bit feeds 14 compares and both winner muxes, and the pop reaches about 250 slot flops.
Nothing was timed after clock tree synthesis or routing, and hold was only looked at
as placement reports it (8.6 ps at FF).

Merger with registered head order
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures above are from RTL freeze. With the head order in registers, flat synthesis
gives 43,328 cells in 5,344 um2 (38,433 and 4,723 um2 with the merger of RTL freeze, on
the same script). The spine's own cells then no longer fit its rows at a placement
density of 0.65, and the placer put about 900 of them into the outer buffer columns,
where the loop read -290.6 ps. At 0.74 they stay in the spine.

The floorplan also fences the loop for global placement: the merger, the sequencer and
the buffers' head and next-head registers, with the gates in front of them (28,756
cells, 3,450 um2), go into a region of 32.40 x 152.11 um in the middle of the spine. The
bands beside it keep the rest of each buffer at its tile. A first fence without the head
registers read -97.0 ps before the timing repair, worse than no fence (-39.5 ps), most
likely because it pulled the compares away from the head registers that feed them.

Routed, the region did not pay (run r26): the loop read -16.5 ps after the tree stage
(+10.5 ps without the region, r25), -82.9 ps after the final stage (-74.1 ps), and the
routed ECO's repair stopped at -58.3 ps where r25's reached +26.3, -83.0 ps once its nets
were routed again. The flow leaves the region out (``MERGE_CLUSTER`` = 0) and places at
0.65 again, as r25 did; the figures of the table below are of placement only.

The table compares the placed top before and after the change, both read with the
tile's global-route views, at SS with the flow's derate and uncertainty. The repair
stops at zero slack on the worst path, so the line before the repair shows the
structure best.

==================================================  ======================  ======================
Path                                                Before (cells, ps)      After (cells, ps)
==================================================  ======================  ======================
merger, heads to the first winner                   20, +10.5               16, +85.9
merger, heads to the second winner                  22, +4.3                20, +2.4
merge loop, back to head and next-head              21 to 22, +0.6 to +1.5  21 to 23, +10.0 to +15.5
merge loop, to slots 2 and 3                        22, +6.2                19, +10.7
merge loop, to the order registers                  none                    21, +21.3
worst setup before the timing repair                -62.5 (4,077 failing)   -13.7 (11 failing)
total negative slack before the timing repair       -97.9 ns                -75.2 ps
cells resized by the timing repair                  175                     3
==================================================  ======================  ======================

The first record's rank now starts from registers, and its winner path lost four cells.
The loop still holds one 40-bit compare, from a head or next-head register through the
head to next-head order and the second record's rank into the pop, so it is not much
shorter in cells, and after the repair its paths count the repair's buffers. Its margin
at placement is 10 to 21 ps, short of the 22.6 to 65 ps that the route took from the
estimate in r15, r19 and r22, so the loop is not yet expected to meet after the route.
Precomputing the head to next-head order as well (224 compares) would leave only the
rank and the pop in the loop, but it put the top at 67.1% of the rows after global
placement, and detailed placement failed on cells spilled over the left stack. Nothing
was run past placement with the new merger.
