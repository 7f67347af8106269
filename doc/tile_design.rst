Port tile design
================

The port tile takes one beat of its MAC receive stream in every cycle and gives one event
record for each frame that hits. It is a single pipeline that runs along the strip from the
MAC pins to the event pins, in the unit order of the floorplan: ``rx_input``,
``header_extract``, ``pattern_match``, ``key_match`` and ``flow_tracker``, ``cond_counters``,
``event_out``. ``tile_regs`` holds the configuration and answers register requests. What the
tile shows at its ports is specified in *Ports and registers*. This page explains how the RTL
gets there, cycle by cycle.

Pipeline
--------

We number the clock edges of a frame from E0, the edge that samples its last beat at the
tile pins. Every stage below is one cycle, and ``ev_valid`` is set on E6, so the tile's
latency is **6 cycles**, one less than the budget of 7. There is no stall anywhere, so the
count is the same for every frame, and events leave in frame order.

==== ======================== =================================================================
Edge Units                    Work done in the cycle that ends on this edge
==== ======================== =================================================================
E0   rx_input                 MAC beat, keep, last and timestamp registered at the pins, with
                              the frame start, the beat index and the three carried bytes
E1   header_extract,          header fields picked out of the beat, the first payload window
     pattern_match            of the beat for each possible payload start, the kept bytes, and
                              every pattern compared at the 16 window positions of the beat
E2   header_extract,          frame record (flow key, IPv4, transport and TCP flags, sequence
     pattern_match            number, sequence advance, timestamp) and the sticky hits per
                              pattern for each payload start
E3   key_match,               8 masked key compares, the pattern hit set chosen by frame class
     pattern_match,           and enables, the flow hash and table lookup with the expected
     flow_tracker             sequence number, and ``next = seq + advance``
E4   flow_tracker,            ``seq - expected`` with gap, retransmission and flow index, and
     cond_counters            the key and pattern hits aligned with them
E5   cond_counters,           counters incremented and bitmap formed, tracker entry written
     flow_tracker
E6   event_out                ``ev_valid``, ``ev_bitmap``, ``ev_timestamp``, ``ev_flow``
==== ======================== =================================================================

The beat and the event record are registered at the pins. Everything that the frame end needs
is known at these edges:

============================================ ========
Result                                       Register
============================================ ========
payload windows of the last beat             E1
flow key, frame class, TCP fields            E2
pattern hits per payload start               E2
condition hits, pattern hits                 E3
tracker hit, entry index, expected sequence  E3
sequence gap, retransmission, flow index     E4
tracker entry and allocation pointer         E5
counters and bitmap                          E5
event record                                 E6
============================================ ========

Each stage was sized against about 750 ps of logic, or about 22 LVT cell levels at SS. The
wide compares are split so that no stage holds two of them in series. The beat fans out to
the pattern compares straight from the pin registers, but that stage is shallow (8 levels),
which leaves most of the cycle for the buffer trees and the wire along the strip.

Input stage
-----------

``rx_input`` registers the beat without any logic in front of it. Only ``mac_in_frame`` and
the tile's own frame state go through a multiplexer before the beat's first flag is
registered. The pin registers hold the last beat that arrived, so its ``tlast`` tells
whether the next beat starts a frame. The first beat after reset is the exception: it starts a
frame only if ``mac_in_frame`` is 0, and otherwise it and the rest of its frame are skipped.

A frame is passed on only if ``CTRL.ENABLE`` is 1 with every one of its beats, seen in the
cycle after the beat is registered. A frame that starts while the bit is 0 is ignored whole,
and a frame in which the bit is cleared loses its remaining beats, so it never ends and is
not counted. Frames whose last beat has passed the input stage when the bit is cleared still
complete, so counters can move for up to 5 cycles after the write.

The beat index counts from 0 and stops at 15. Every header field lies in the first 9 beats,
so the index never aliases.

Header extractor
----------------

The Ethernet header is read at fixed places. Beat 0 gives the first EtherType (bytes 12 and
13) and the version and IHL byte for an untagged frame (byte 14). Beat 1 decides the number of
VLAN tags from the outer tag and bytes 16 and 17, and with that picks the IPv4 fields out of
beat 1 through a three-way multiplexer per field. The addresses that run into beat 2 are
completed there. A third tag ends the parse, so its TPID becomes the EtherType and the frame is
not IPv4.

The TCP or UDP header starts at ``S = 14 + 4 * tags + 4 * IHL``, between bytes 34 and 82, so
it always begins in beat 2 or later, after ``S`` has been registered in beat 1. The beat is
rotated by the lane of ``S``, which puts header byte *i* at lane *i* in either of two beats.
Ports, sequence number, SYN and FIN are captured from there. The data offset is the exception,
because it can move the payload start into the very beat that holds it (``S`` = 36, data offset
at byte 48 and payload from byte 56, for example). Its lane and beat are decoded in beat 1, so
that path does not go through the rotator.

Payload windows. Window position *w* of a beat covers 4 bytes that start at frame byte
``16 * index - 3 + w``. For each possible payload start (after the last EtherType, after IPv4,
after TCP or UDP) stage 1 registers the first position of the beat that lies in the payload,
as a signed offset. It is kept relative to the beat and stepped down by 16 every beat, so
no stage compares absolute byte counts. An offset of 64 means that the start is not known yet,
or lies beyond the beat.

Frame checks. The same offsets tell whether a header lies whole inside the frame. IPv4 is
complete when ``S <= 16 * index + kept``, which is the offset of the IPv4 start at most
``kept + 3``. The transport header is checked the same way against its own offset. Stage 2
then forms the frame record.

========================= ===================================================================
Record field              Value
========================= ===================================================================
``frame_ipv4``            EtherType 0x0800, version 4, IHL 5 or more, header inside the frame
``frame_transport``       IPv4 with fragment offset 0 and protocol 17, or protocol 6 with a
                          data offset of 5 or more, and that header inside the frame
``frame_tcp``             the TCP case of the above
``flow_key``              source, destination, ports, protocol, with the zero rules of the key
``tcp_advance``           total length - 4 * IHL - 4 * data offset + SYN + FIN, modulo 2^32
========================= ===================================================================

A TCP data offset below 5 makes the frame another IPv4 protocol. The advance is computed in 32
bits, so a total length that is shorter than the headers wraps.

Payload patterns
----------------

Each beat is compared with every pattern at its 16 window positions over the 3 carried bytes
and the 16 new ones. A position counts only when its last byte is kept. Each pattern byte and
window byte pair is a single AND-OR term of the pattern's care-one and care-zero bits, so the
compare is 512 terms per pattern and a reduction, registered on E1.

The beat and carry registers of the input stage come in four copies, one for each pair of
patterns, and synthesis is told to keep them. Each copy then sits beside its pair's compares,
and the lengthwise load is one pin net per bit instead of a buffer tree with several branches
across the matcher. Copy 0 also feeds the header extractor.

Which positions lie in the payload is only settled at the end of the frame. A TCP header that
is cut short makes its bytes IPv4 payload, for example. We therefore keep three sticky hit sets
per pattern, one for each payload start, and stage 3 picks the set that matches the frame's
class. A sticky set restarts on a frame's first beat. After the last beat it holds the frame's
result until the next beat arrives, which is at least the one cycle in which stage 3 reads it.

A pattern whose enable bit is 0 clears its three sticky bits and takes no new hits, so a
rewrite of its words under the enable rule leaves nothing from the old or mixed words. The
sticky registers are clocked only with beats, and a MAC may pause inside a frame, so their
clock gate also opens while a disabled pattern still holds a hit. The enable register changes
in the cycle after the write executes, and the sticky sets take a beat two cycles after the
pins sample it, so after the bit is set again the frame hits only with windows that end in a
beat sampled in the cycle of the request strobe or later.

Flow tracker
------------

The table has 16 entries of valid bit, hash and expected sequence number, and a round-robin
allocation pointer. A TCP frame end goes through a read-modify-write of three cycles.

========= ===================================================================================
Cycle     Work
========= ===================================================================================
E2 to E3  hash of the key compared with all 16 entries, giving the hit index (or the
          pointer on a miss) and the expected sequence, and ``next = seq + advance``
E3 to E4  ``d = seq - expected``, with a gap for d from 1 to 2^31 - 1, a retransmission for
          d of 2^31 or more, and the flow index
E4 to E5  write of hash, ``next`` and valid into the entry, unless the frame is a
          retransmission, and a pointer step on a miss
========= ===================================================================================

Hazards. A TCP frame has at least 54 bytes, so at least 4 beats, and its end reaches the
tracker at least 4 cycles after the previous TCP frame end. The next lookup therefore reads the
table in cycle E6 to E7 of the previous frame at the earliest, after that frame's write on E5.
Every frame sees the update of the one before, and a forwarding path around the table would
never be used, so the tracker has none. The lookup registers load only on TCP frame ends, so
they still hold the hash and ``next`` when the write happens two cycles later. An assertion in
``flow_tracker`` checks that no lookup meets a write still in flight.

============================================= ===================================================
Case                                          Outcome
============================================= ===================================================
minimum TCP frames of one flow back to back   each frame finds the entry written by the previous
                                              one, 4 cycles earlier
new flow followed at once by its next frame   the entry and the pointer step are written on E5,
                                              before the second lookup
retransmission                                no write, so the entry keeps its expected sequence
allocation over a valid entry                 the old flow is lost, as round robin allows
one-beat frames between TCP frames            not TCP, so they read and write nothing
============================================= ===================================================

Counters
--------

Every condition has a 32-bit saturating counter. The hits of a frame end reach
``cond_counters`` on E4, and each counter reads, increments and writes back in the cycle up to
E5. Frame ends in consecutive cycles therefore each see the count left by the one before. A
``COUNT`` write lands on the same edge and wins, and the bitmap bit of that frame still uses
the count from before the write.

The bitmap bit is set when the count after the increment reaches the threshold. To keep the
incrementer out of that compare, ``tile_regs`` stores each threshold minus one, with threshold
0 kept as minus one, and the counter compares its count before the increment with it. A read
of ``THRESHOLD`` adds the one back, so software sees what it wrote.

Register port
-------------

A request is registered at the pins on the edge after its strobe. A write lands one edge later,
and the response registers load on that same edge, so ``cfg_rsp_valid`` comes exactly two
cycles after ``cfg_req_valid``. A read decodes the registered address in the same cycle as a
write and selects its word across the whole strip, and the response registers take it on the
edge after. A read therefore returns the value that the register holds in the cycle after the
request strobe, the same cycle in which a write lands.

An earlier version selected each region's word with the address at the pins in the request
cycle and merged the regions in the next one. The address then reached the far end of the strip
from the pins within the 250 ps input budget's remainder, which missed setup by 89 ps after
global route (run r4), so the read now has the whole cycle from the request registers.

The pattern and condition words are gathered by a chain of OR gates that visits pattern 0 to
7 and then condition 0 to 7, and the last stage joins the control, counter and threshold
words at the response registers. Each slot selects its own words beside its registers, so only
the 32 chain bits run along the strip. With one read multiplexer at the inner edge, all 2,176
pattern and condition bits ran to it, which pulled the registers away from their compares and
left more nets across the pattern matcher than the strip has tracks (runs r12 and r13). The
chain stages are kit OR gates (``read_merge``), since synthesis would otherwise rebuild the
chain as one balanced tree.

Each stage is a three-input OR that takes the chain and the words of two neighbouring slots,
so the chain is 8 levels deep: an OR of patterns 0 and 1 at its head, then the pairs of
patterns 2 and 3 to 6 and 7 and of conditions 0 and 1 to 6 and 7. The chain enters each gate on
its fastest input. With one OR2 stage per slot the chain was 15 levels and about 470 ps at SS,
and the read missed setup by 9.1 ps (run r13). The pairs cost little wire, since placement
keeps the two slots of a stage together (conditions 0 and 1 at about 85 um, 2 and 3 at
104 um, 4 and 5 at 122 um, 6 and 7 at 139 um in run r15), so 64 read bits meet only inside a
pair and the chain still carries 32 along the strip.

The configuration words feed the pattern compares, the key compares and the counters without
any synchronization. A word written while a frame passes can be seen by part of the frame, and
the enable bits are there to avoid that, as *Ports and registers* describes.

Clock gates
-----------

Every ``clock_gate`` is enabled by its functional enable or by reset, so that a synchronous
reset reaches the gated registers, and its test enable is ``scan_en``. The configuration has
one gate per register word. A gate shared by all of them would need a hold multiplexer in front
of each of the roughly 2,900 configuration flops, which costs far more than the gates.

====================================== ================ ======================================
Registers                              Gates            Enable
====================================== ================ ======================================
MAC pin registers and carried bytes    1                ``mac_tvalid``
header fields and window offsets       1                beat valid
header frame record                    1                last beat valid
pattern window hits                    1                beat valid
pattern sticky sets                    1                beat valid, one cycle later
tracker lookup                         1                TCP frame end
tracker entries                        16               write of that entry
counters                               EV_BITS          increment or write of that counter
event timestamp pipeline               3                frame end in that stage
event outputs                          1                event
request and response                   2                request strobe, request in execution
condition words                        64               write of that word
pattern words                          2 * PATTERNS     write of that word
thresholds                             EV_BITS          write of that threshold
condition and pattern enables          1                write of either register
====================================== ================ ======================================

With ``PATTERNS = 8`` this is 145 gates.

The registers of one gate need not lie together. The request registers are an example: the
data bits sit at the inner edge beside the counters, while placement pulls some address bits
towards the slot decoders along the strip, so the gate's 41 registers spread from about 56
to 194 um. In run r13 the tree builder clustered the registers of the nets with 290 and 718 of them
and not those of a net with 197, and on such a smaller net it stops at 15 registers a leaf,
however far apart they lie. In run r13 one leaf
buffer therefore drove four address registers 100 um away, with 91 ps of slew at TT against
the specification's 60 ps. The tree stage now splits every leaf whose slowest clock pin is
over 45 ps at SS: the half of its registers farther from the buffer moves to a copy of that
buffer at their centre, driven by the same net, so every register keeps the same number of
buffers from the clock pin.

Reset
-----

Only control state, valid bits, configuration and counters are reset, all synchronously: the
pin valid flag and the skip state of ``rx_input``, the frame-end flags of every stage, the
tracker valid bits, lookup flags and pointer, the counters, every configuration register, and
the request, response and event strobes. Data pipelines, header fields, sticky sets and table
contents are not reset. They load whatever passes during reset through their open clock
gates, and nothing reads them unless a reset flag says so. The gates open on the first edge
with ``rst_n`` low, because their latch follows the enable while the clock is low, so one edge
clears the whole pipeline. The minimum ``rst_n`` of 8 cycles leaves ample margin.

Outputs between strobes. ``ev_bitmap``, ``ev_timestamp`` and ``ev_flow`` hold the last event,
and ``cfg_rsp_rdata`` and ``cfg_rsp_error`` hold the last response. After reset
``ev_bitmap``, ``ev_flow``, ``cfg_rsp_rdata`` and ``cfg_rsp_error`` read 0, while
``ev_timestamp`` shows a timestamp that passed the pins during reset. A write to ``INFO`` is
answered without an error and changes nothing.

Size
----

Yosys synthesis of the flat tile with the ASAP7 LVT SS libraries gives 1,200 to 1,250 cells
per pattern. The figures below are from the RTL at this revision, mapped once to ``DFFHQx4``
and once, as the project's synthesis script does, to ``DFFHQNx1`` with inverters. They leave
out the ``BUFx2`` cells that the second script inserts on directly connected nets, and the tie
cells.

======== =========== ============
PATTERNS DFFHQx4 map DFFHQNx1 map
======== =========== ============
4        17,869      18,925
8        22,706      24,100
9        23,814      25,315
10       25,037      26,451
======== =========== ============
