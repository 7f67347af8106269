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
     - ``event_merge``
     - core
     - pairwise compares, rank, pops and the two registered winners
   * - ``u_sequencer``
     - ``trigger_seq``
     - core
     - precompute stage and the sequencer loop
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
reset valid bit (buffer slots, winners, precompute data, FIFO words) have none, and the
synchronizer stages have none either. Nothing in the top has an asynchronous reset.

Event path
----------

A tile registers its event at its inner pins. The top captures the clamped event in an
input register at the tile's edge, writes it into the port's buffer in the next cycle,
and from then on the record takes part in the merge. It may leave once it has waited
``HOLD`` cycles. The winners are registered, the sequencer's precompute stage registers
its results one cycle later, and the loop cycle drives the trigger registers at the
pins.

The latency counts edges from E0, the ``clk_core`` edge that samples a frame's last beat
at the tile's MAC pins. The count below is for an event that meets no other event,
with ``HOLD`` = 2.

=====  ==============================================================  =================
Edge   Register loaded                                                 Unit
=====  ==============================================================  =================
E1-E7  tile pipeline, ``ev_*`` at the tile's inner pins at E7          ``port_tile``
E8     event input register, after the clamp                           ``event_buffer``
E9     buffer slot 0, age 0 (the record has entered its buffer)        ``event_buffer``
E10    age 1                                                           ``event_buffer``
E11    age 2, so the record is ready in the cycle after E11            ``event_buffer``
E12    first winner, the record popped                                 ``event_merge``
E13    precompute registers                                            ``trigger_seq``
E14    ``trig_valid``, ``trig_vector``, ``trig_timestamp``             ``trigger_out``
=====  ==============================================================  =================

The top takes 7 edges (E8 to E14), so the total is 14 against the limit of 16. Each
cycle of ``HOLD`` above 2 adds one edge, and so does every cycle that an older record
holds the event back. A simulation of the top with a tile model of exactly 7 cycles
measured 14.

Event buffers
~~~~~~~~~~~~~

Each port has four slots. Slot 0 is the head and slot 1 the next-head, and both go
straight from their registers into the merger's compares. The input register takes
``ev_valid`` only in a cycle in which the tile's clock ran (``tile_clock_ran``, the
clock enable delayed by one edge), because a tile whose clock is stopped can hold
``ev_valid`` high.

The merger's pop arrives late in the cycle, so the buffer prepares everything else
first. The new record is placed behind the records held now, in a fifth position when
all four slots are full, and every record's age is incremented (saturating at 15). The
pop then selects, for every slot, either that arrangement or the same one shifted down
by one. A record that is in the fifth position and sees no pop is dropped, so a record
finds the buffer full only if four records are left after this cycle's departure.
``DROPS`` saturates at 0xFFFFFFFF, and a write to it wins over a drop in the same cycle.

A record is ready when its age is at least ``HOLD``. The compare reads the live
``HOLD`` register, so a new value applies to every waiting record from the next cycle.

Merger
~~~~~~

Stamps are compared modulo 2^40. With a and b split into bit 39 and the low 39 bits,
a is not younger than b when

* the bits 39 differ and ``a[38:0] >= b[38:0]``, or
* the bits 39 are equal and ``a[38:0] <= b[38:0]``.

This is bit 39 of ``a - b``, or a equal to b, without the subtraction. Each compare is
written as a tree of (greater, equal) pairs, six levels over the 39 low bits, so its
depth does not depend on how synthesis maps carry chains.

Every cycle the merger compares the eight heads in all 28 pairs, each pair once with
the lower port as a and its inverse for the other direction, so equal stamps go to the
lower port and the order stays strict. It also compares every head with every other
port's next-head (56 compares), with the tie again going to the lower port. A head
leaves first when it is valid, ready and beaten by no valid head. A head i leaves
second when it is valid and ready, a first record leaves, and for some port j the head
of j is ready and beats i, i beats every other valid head, and j has no next-head or i
beats it. The second condition is formed for every j in parallel, because j beating i
while i beats all the rest already makes j the oldest, so it need not wait for the first
record's own rank.

Take ports 0 and 1 with runt frames: port 0 holds 100 and 101, port 1 holds 103, all
ready. Port 0's head leaves first. Port 1's head would be second, but port 0's next-head
(101) beats it, so only one record leaves. In the next cycle 101 and 103 leave together.

The winners are registered with their port number, the first ahead of the second, so
two records of one port never leave in one cycle. The merger's loop runs from the head
registers through the compares, the rank, the pop and the buffer's last mux back into
the head registers. It is the top's critical path (see `Size and timing`_).

Sequencer
~~~~~~~~~

The precompute stage takes the two registered winners, called A (first) and B (second),
and registers for every step s:

* whether A and whether B hit step s: ``STEP_PORT`` enable bit, a common bit of bitmap and
  ``STEP_COND``, and the event's port in the port mask
* ``gap = (B - A) mod 2^40``, and from it whether B lies inside step s's window measured
  from A (``gap <= STEP_WINDOW``) or has expired it (gap below 2^39 and above the window)
* whether step s is the last enabled step

It also registers the two stamps, the valid bits masked by ``SEQ_CTRL.ENABLE`` and the
enable itself. The subtraction and the window compares are prefix trees, about 17 levels.

The state is the step (one-hot), the match stamp, the deadline (match plus the step's
window) and the quiet count. In the loop cycle both A and B are compared with the match
and with the deadline. An event lies inside the step when it is not older than the
match and the deadline is not older than it, and expires the step when it is not older
than the match but the deadline is. An event older than the match changes nothing.

A is evaluated at the current step k. It leaves B in one of four places, and B's outcome
is formed for all four in parallel, then picked by A's result:

==========================================  =================  ========================
A                                           B is evaluated at  B's window check
==========================================  =================  ========================
matches step k, not the last                step k + 1         precomputed gap, step k+1
expires step k and matches step 0           step 1             precomputed gap, step 1
completes, or expires without matching      step 0             none
anything else (no hit, older than match)    step k             loop compares with state
==========================================  =================  ========================

The step reached is then one of k, k + 1, k + 2, 0, 1 or 2, and the match becomes A or B
or stays. The new deadline is one of six sums, A or B plus the window of the step
reached, formed in parallel from the registered stamps and from ``STEP_WINDOW`` picked by
the registered step. The adders feed only the deadline register. Because the windows
are picked from the live registers, a window write takes effect for every event
evaluated from the second cycle after the write, including one whose deadline was
formed in the first. When both events complete the sequence, which needs a single
enabled step, one trigger is given with A's stamp.

The quiet timeout counts loop cycles at a step above 0 without a match. A flag for the
coming cycle is registered from ``quiet >= SEQ_TIMEOUT - 2``, with the limit itself taken
one cycle after the register, so the loop reads one flag instead of an adder and a
compare. ``SEQ_TIMEOUT`` values 0 and 1 both end a step after one quiet cycle. Writing
``SEQ_CTRL.ENABLE`` to 0 returns the sequencer to step 0 from the second cycle.

``trig_vector`` bit s is set for each of A and B that matched step s, and
``trig_timestamp`` is forced to 0 whenever ``trig_valid`` is 0.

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

We synthesized the top alone with the tile as a black box, using Yosys with the ASAP7
LVT SS libraries, the flow's list of cells not to use and ABC at 941 ps, flattened as
the flow does it. The result is 34,484 cells, of which 3,752 are buffers and 2 ties, so
30,730 logic cells against the planned 18,000, with 4,416 flops, 816 clamp gates and 8
clock gates. A run that keeps the hierarchy gives the split below (its units add up to
a little more than the flat run).

=======================  ========  ====================================================
Unit                     Cells     Main contents
=======================  ========  ====================================================
``event_buffer``         12,807    2,744 flops, two-level slot muxes, drop counters
``event_merge``          11,479    84 compares of 40 bits, rank, winner muxes
``trigger_seq``          4,129     window compares, six deadline adders, loop
``top_regs``             3,578     509 register bits, read mux
``cdc_fifo``, two        2,666     436 word bits, pointers
``iso_clamp``, eight     816       one AND2 per tile output
``cfg_router``           801
``mgmt_if``              340
others                   461       trigger outputs, power controller, flags, synchronizers
=======================  ========  ====================================================

Three things account for most of the difference from the plan. The exact second-winner
rule needs the 56 head to next-head compares on top of the 28 head pairs, about 5,600
cells. Every flop maps to a DFFHQNx1, whose only output is inverted and which has no enable,
so the 4,416 flops bring about 1,900 inverters and a hold mux on every register with an
enable. And the buffer's slot muxes are split in
two levels so that the pop is the only late select, which costs about 2,000 cells over a
single three-way mux per bit.

The netlist was also timed with OpenSTA at SS with 28 ps uncertainty, without wires,
derate or clock tree. Yosys's default ABC script turns prefix structures back into
carry chains wherever its own estimate sees slack, and with the clamp enable and the
resets still unbuffered it sees slack almost everywhere, so that script gives paths of
over 35 cells. With the speed script of the installed OpenROAD flow, which buffers and
sizes inside ABC, only the unbuffered clamp enable fails, and the worst logic paths
come close to the period:

===================================================  =============  ===========
Path                                                 Cells on path  Slack (ps)
===================================================  =============  ===========
merge loop, head registers back to buffer slots      26 to 28       6 to 21
drop counter, saturation check                       25             -27
sequencer loop, stamps to deadline and match         24 to 25       66 to 95
precompute, winners to window checks                 27             30 to 38
===================================================  =============  ===========

About 5 cells of each loop are buffers for the pop and for the sequencer's selects,
which fan out to some 250 and 130 flops. In the drop counters ABC shares the saturation
check with the incrementer as one chain of 16 OR gates, a plain register path that can
be split if placement does not close it. Placement, sizing and the SLVT share have to
close the rest. Nothing was timed with wires, derate or the real clock tree.
