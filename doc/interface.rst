Ports and registers
===================

amphibole-trig watches the receive streams of eight 100GbE MACs, finds frames that
match programmed conditions and drives a trigger to the capture controller when a
programmed sequence of such frames has been seen. Each port has a port tile on the
switchable rail VDD_PORT. The top, on VDD, holds the management interface, the event
merger, the sequencer and the power controller. This page gives everything that is
seen at the ports and in the registers. The plan gives the structure behind it.

The tile's size parameter is ``PATTERNS``, the number of payload patterns per tile,
and the event bitmap has ``EV_BITS = 10 + PATTERNS`` bits. Both are set in the package
``trig_pkg``. Figures below are for ``PATTERNS = 8`` where a number is needed.

Top ports
---------

``p`` is the port number, 0 to 7. Every port but the clocks and the asynchronous
inputs is synchronous to the clock named in the table.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 941 ps
   * - ``clk_mgmt``
     - in
     - 1
     -
     - management clock, 3.2 ns, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``rst_mgmt_n``
     - in
     - 1
     - async
     - management reset, active low
   * - ``mac<p>_tvalid``
     - in
     - 1
     - core
     - beat valid
   * - ``mac<p>_tdata``
     - in
     - 128
     - core
     - beat data, byte 0 in bits 7:0 is first on the wire
   * - ``mac<p>_tkeep``
     - in
     - 16
     - core
     - byte enables
   * - ``mac<p>_tlast``
     - in
     - 1
     - core
     - last beat of a frame
   * - ``mac<p>_tuser``
     - in
     - 48
     - core
     - timestamp of the beat; bits 39:0 are used
   * - ``mgmt_req_tvalid``, ``mgmt_req_tready``, ``mgmt_req_tdata``, ``mgmt_req_tlast``
     - in, out, in, in
     - 1, 1, 64, 1
     - mgmt
     - request stream
   * - ``mgmt_rsp_tvalid``, ``mgmt_rsp_tready``, ``mgmt_rsp_tdata``, ``mgmt_rsp_tlast``
     - out, in, out, out
     - 1, 1, 64, 1
     - mgmt
     - response stream
   * - ``trig_valid``
     - out
     - 1
     - core
     - the last enabled sequencer step matched
   * - ``trig_vector``
     - out
     - 8
     - core
     - bit k: step k matched in this cycle
   * - ``trig_timestamp``
     - out
     - 40
     - core
     - timestamp of the event that completed the sequence, 0 when ``trig_valid`` is low
   * - ``pwr_off_req``
     - in
     - 1
     - async
     - the power controller asks to switch VDD_PORT off
   * - ``pwr_rail_good``
     - in
     - 1
     - async
     - VDD_PORT is within its limits
   * - ``pwr_off_ack``
     - out
     - 1
     - core
     - the tiles are stopped, clamped and in reset, VDD_PORT may be switched off
   * - ``scan_en``, ``scan_mode``
     - in
     - 1, 1
     -
     - scan shift enable and scan mode, 0 in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 36, 36
     -
     - bit 4t+c is chain c of tile t; bits 32 to 34 are the top's clk_core chains and bit 35 its clk_mgmt chain

The trigger outputs and ``pwr_off_ack`` come straight from registers. The MAC inputs
go to registers in the tiles and to the in-frame flags in the top and pass through
nothing else.

Tile ports
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk_core``
     - in
     - 1
     - tile clock from the top's clock gate for this tile
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, from the top's power controller
   * - ``mac_tvalid``, ``mac_tdata``, ``mac_tkeep``, ``mac_tlast``, ``mac_tuser``
     - in
     - 1, 128, 16, 1, 48
     - the port's MAC stream, as at the top
   * - ``mac_in_frame``
     - in
     - 1
     - 1 when the beat on ``mac_*`` in this cycle continues a frame (the port's previous valid beat had no ``tlast``)
   * - ``cfg_req_valid``
     - in
     - 1
     - one-cycle request strobe
   * - ``cfg_req_write``, ``cfg_req_addr``, ``cfg_req_wdata``
     - in
     - 1, 8, 32
     - write (1) or read (0), register address, write data
   * - ``cfg_rsp_valid``
     - out
     - 1
     - one-cycle response strobe
   * - ``cfg_rsp_rdata``, ``cfg_rsp_error``
     - out
     - 32, 1
     - read data (0 for writes and errors), address error
   * - ``cfg_configured``
     - out
     - 1
     - copy of ``CTRL.ENABLE``; 0 after reset
   * - ``ev_valid``
     - out
     - 1
     - one-cycle event strobe
   * - ``ev_bitmap``, ``ev_timestamp``, ``ev_flow``
     - out
     - EV_BITS, 40, 4
     - condition bitmap, timestamp of the frame's last beat, flow tracker index
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - scan shift enable and the tile's four chains

Every tile output is registered. In the top each one passes through an AND clamp, so a
clamped tile shows 0 on every output. Because ``cfg_configured`` is active high, a
clamped tile reads as unconfigured.

Clocks and resets
-----------------

``clk_core`` clocks the tiles, the event path, the sequencer, the configuration router,
the top's registers and the power controller. ``clk_mgmt`` clocks the management
interface. The two are asynchronous and meet only in two Gray-pointer FIFOs (requests
and responses) and in two-flop synchronizers.

Every register is reset synchronously. ``rst_core_n`` and ``rst_mgmt_n`` are
asynchronous and reach only reset synchronizers, whose outputs are the internal
resets. Assertion is seen within two edges of the clock of each domain and release
after two edges.

A reset of ``clk_core`` alone does the following.

* The power controller enters its off state: tile clocks stopped, clamps on, tile
  resets asserted. ``pwr_off_ack`` then follows ``pwr_off_req``. The tiles come back
  only through the power-up sequence below, and so come back unconfigured.
* The MAC in-frame flags are cleared. A frame in progress at the reset sets its flag
  again with its next beat, so this matters only when a MAC pauses inside a frame for
  longer than the power-up sequence takes (about 90 cycles), in which case the tile
  parses the rest of that frame as a frame of its own.
* The top's registers return to their reset values, the event buffers, the merger, the
  sequencer and the trigger outputs are cleared, and the drop counters are cleared.
* The request path is closed before anything behind it is reset. The core reset is
  synchronized into ``clk_mgmt``, where it closes ``mgmt_req_tready`` after the second
  ``clk_mgmt`` edge that follows the fall of ``rst_core_n``, and resets the write side of the request FIFO and the read side of the response FIFO.
  That state is synchronized back into ``clk_core``, and only then are the read side of
  the request FIFO, the write side of the response FIFO and the router's outstanding
  request reset. A request accepted before ``mgmt_req_tready`` fell is in flight when
  the reset starts and gets no response.
* A response already presented on ``mgmt_rsp_*`` (``tvalid`` high) stays presented
  until it is accepted. Only ``rst_mgmt_n`` withdraws it.

A reset of ``clk_mgmt`` alone closes ``mgmt_req_tready`` after the second ``clk_mgmt``
edge that follows the fall of ``rst_mgmt_n`` and drops ``mgmt_rsp_tvalid`` after the third.
It resets both sides of both FIFOs and the router's outstanding request (through a
synchronized copy in ``clk_core``), and leaves the tiles, the top's registers, the
event path and the power controller running. A request in flight gets no response.

``mgmt_req_tready`` is low while either reset is asserted and until both internal
resets and their synchronized copies in the other domain have been released. A request
presented in the first cycle after a reset ends waits with ``tvalid`` high until
``tready`` rises.

Minimum lengths. Each reset input must be held low for at least 64 ns and for at least
68 rising edges of ``clk_core`` and 20 rising edges of ``clk_mgmt``, with both clocks
running. This
covers the synchronizers in both domains (two edges each way), the closing of
``mgmt_req_tready`` and its return path (five ``clk_mgmt`` and four ``clk_core``
edges), and the deepest pipeline of either domain (the event path, 16 cycles). The two
resets may be asserted alone or together, in any order, at any time. The tile's
``rst_n`` needs at least 8 cycles of the tile clock, which covers the tile pipeline and
the one cycle of latency of each clock gate. The power controller holds it for 16.

Tile clock and reset. A tile is reset synchronously, so it needs clock edges during
reset. Every clock gate inside a tile is enabled by its functional enable or by the
reset. The power controller opens the tile clock for 16 cycles with ``rst_n`` low
during power-up.

MAC receive stream
------------------

Each MAC drives one beat per cycle at most and cannot be stalled. A frame is a run of
valid beats ending with a beat that has ``tlast`` set. ``tvalid`` may be low between
beats of a frame and between frames. The stream must follow these rules.

* ``tkeep`` is all ones on every beat but the last of a frame, whose kept bytes are a
  prefix (bits 0 to n-1 set, n from 1 to 16).
* The frame check sequence is not in the stream. A minimum frame (64 bytes on the
  wire) is 60 bytes, four beats, with 12 bytes in the last.
* ``tuser[39:0]`` carries the MAC's timestamp of the beat. Only the last beat's
  timestamp is used.

Integration requirements on the timestamps. All eight MACs stamp from one timebase,
a counter of 40 bits or more that advances by 0 or 1 per ``clk_core`` cycle (a 1 ns
count advances at most once per 941 ps cycle). A frame whose last beat reaches the tile
pins in cycle c must carry a timestamp later than that of every frame whose last beat
reached any tile pin in cycle c - HOLD - 1 or earlier, with HOLD as programmed (default 2).
A 1 ns timebase advances at least once in any two cycles, so with HOLD at 2 the MACs'
stamping points and their paths to the tile pins may differ by at most one cycle. Under
these requirements events leave the merger in timestamp order with ties to the lowest
port, because every tile has the same latency from its pins to its buffer.

Frame parsing
-------------

The tile parses each frame from its first byte. Offsets below are in bytes from the
start of the frame.

* Ethernet II: destination and source address (12 bytes), then the EtherType at 12.
* Up to two VLAN tags: EtherType 0x8100 or 0x88A8 is followed by a 2-byte tag and
  another EtherType. A third tag is not parsed, so the frame is not IPv4.
* IPv4: EtherType 0x0800, version 4 and IHL 5 to 15. The header is 4 times IHL bytes.
  Protocol, total length, fragment offset, source and destination address are read
  from it. Options are skipped.
* TCP (protocol 6) and UDP (protocol 17) when the fragment offset is 0. Source and
  destination port are read from both. TCP also gives the sequence number (bytes 4 to
  7 of its header), the data offset (byte 12, bits 7:4, 5 to 15 words) and the flags
  (byte 13). The UDP header is 8 bytes.

A frame is IPv4 when the EtherType after the tags is 0x0800, the version is 4, IHL is 5
or more and the whole IPv4 header lies inside the frame. Otherwise ``key_valid`` is 0
and the key is 0. An IPv4 frame whose protocol is TCP or UDP (fragment offset 0) is
also a TCP or UDP frame only if its whole TCP or UDP header lies inside the frame;
otherwise it is treated as another IPv4 protocol. A TCP data offset below 5 also makes
the frame another IPv4 protocol.

The flow key has 104 bits, held and compared as four 32-bit words.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Content
   * - 0
     - 31:0
     - IPv4 source address (first byte on the wire in bits 31:24)
   * - 1
     - 31:0
     - IPv4 destination address
   * - 2
     - 31:16, 15:0
     - source port, destination port (0 unless TCP or UDP)
   * - 3
     - 7:0
     - IPv4 protocol; bits 31:8 are always 0

Payload. The payload starts after the TCP or UDP header, after the IPv4 header for
other IPv4 frames, and after the last EtherType for frames that are not IPv4. It runs
to the last kept byte of the frame, so Ethernet padding counts as payload. The TCP
payload length used by the flow tracker is IPv4 total length minus the IPv4 and TCP
header lengths, modulo 2^32.

Key conditions
--------------

Each of the 8 conditions has a 104-bit value, a 104-bit mask, an enable bit and a
require-IPv4 bit. Condition c hits a frame when it is enabled, when ``key_valid`` is 1
or require-IPv4 is 0, and when ``(key ^ value) & mask`` is 0. An all-zero mask with
require-IPv4 clear matches every frame, runts included.

Payload patterns
----------------

Each pattern has a 4-byte value, a 4-byte mask and an enable bit. Byte 0 of a pattern
(bits 7:0) is compared with the first of four consecutive payload bytes in wire order.
Pattern k hits a frame when it is enabled and, at some byte offset i of the frame,
bytes i to i+3 are all payload and all kept and ``(byte ^ value) & mask`` is 0 for each
of the four. The four bytes may lie in two beats. A pattern can hit only frames with at
least four payload bytes.

The enable bit also acts inside a frame. While it is 0, the frame in progress loses every
hit on the pattern. Once it is set again, the frame hits on the pattern only with windows
whose last byte reaches the tile pins in the cycle of the request strobe that sets the bit
or later, and those windows are compared with the value and mask in force then. A rewrite
under the enable rule (Tile registers) therefore gives no hit from old or mixed words.

Flow tracker
------------

The tracker has 16 entries, each with a valid bit, a 32-bit flow hash and the expected
sequence number. Only TCP frames use it. The hash of a key is

``hash = word0 ^ {word1[15:0], word1[31:16]} ^ word2 ^ {word3[7:0], 24'h000000}``

For each TCP frame, in frame order, with ``next = seq + payload_length + SYN + FIN``
(modulo 2^32):

* If a valid entry holds the hash (at most one can), that entry is hit. Let
  ``d = (seq - expected) mod 2^32``. For d = 0 the frame is in order. For d from 1 to
  2^31 - 1 the gap condition hits and ``expected`` becomes ``next``. For d of 2^31 or
  more the retransmission condition hits and ``expected`` is unchanged. For d = 0
  ``expected`` becomes ``next``.
* Otherwise the entry at the allocation pointer is written with the hash and
  ``expected = next`` and made valid, and the pointer advances by one (modulo 16).
  Neither condition hits. The pointer starts at entry 0 after reset.

The event's flow index is the hit or written entry. Frames that are not TCP report flow
index 0 and never hit gap or retransmission. Back-to-back frames of one flow see the
update of the previous frame, however close together they arrive. The tracker is
cleared only by reset.

Counters and the event record
-----------------------------

The conditions are numbered as their bits in the bitmap.

.. list-table::
   :header-rows: 1

   * - Bits
     - Condition
   * - 7:0
     - key conditions 0 to 7
   * - 8+PATTERNS-1:8
     - payload patterns 0 to PATTERNS-1
   * - 8+PATTERNS
     - sequence gap
   * - 9+PATTERNS
     - retransmission

Each condition has a 32-bit counter and a 16-bit threshold. At the end of each frame
every counter whose condition hit is incremented, and it saturates at 0xFFFFFFFF. Bit i
of the frame's bitmap is set when condition i hit and its count after the increment is
at least its threshold. Thresholds 0 and 1 both report every hit. A counter stays
saturated until software writes it or the tile is reset.

A frame with any bitmap bit set gives one event: ``ev_valid`` high for one cycle with
the bitmap, ``tuser[39:0]`` of the frame's last beat and the flow index. A frame whose
bitmap is zero gives no event. Events leave in frame order, a fixed number of cycles
after the frame's last beat (7 at most, the same for every frame and every tile, given
in Port tile design), and a tile can give an event in every cycle (one-beat frames).

Frames are parsed only while ``CTRL.ENABLE`` is 1 and the tile is out of reset. While it
is 0, frames are ignored, counters hold and no event is given. When ``rst_n`` is
released, the tile skips every beat up to and including the next ``tlast`` if
``mac_in_frame`` is 1 with the first beat it sees; otherwise that beat starts a frame.
A frame that starts while ``CTRL.ENABLE`` is 0 is ignored as a whole even if the bit is
set before its last beat, and a frame during which the bit is cleared is dropped.
Between strobes, ``ev_bitmap``, ``ev_timestamp``, ``ev_flow`` and ``cfg_rsp_rdata`` hold
their last values, which have no meaning while the strobe is low.

Tile registers
--------------

Registers are 32 bits wide and addressed by word (``cfg_req_addr``). Bits not listed
read as 0 and ignore writes. An address that is not listed gives ``cfg_rsp_error`` and
changes nothing. Every request gets exactly one response, 2 cycles after the request
strobe (``cfg_rsp_valid`` in the second cycle after ``cfg_req_valid``). The top sends a
new request only after the response to the previous one.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - ``CTRL``
     - RW
     - 0
     - bit 0 ``ENABLE``: parse frames; drives ``cfg_configured``
   * - 0x01
     - ``INFO``
     - RO
     - PATTERNS, EV_BITS
     - bits 7:0 PATTERNS, bits 15:8 EV_BITS
   * - 0x04
     - ``COND_ENABLE``
     - RW
     - 0
     - bits 7:0 enable of key conditions 0 to 7, bits 15:8 their require-IPv4 bits
   * - 0x05
     - ``PAT_ENABLE``
     - RW
     - 0
     - bit k enables pattern k
   * - 0x10 + 8c + w
     - ``COND_VALUE``
     - RW
     - 0
     - word w (0 to 3) of key condition c's value
   * - 0x14 + 8c + w
     - ``COND_MASK``
     - RW
     - 0
     - word w (0 to 3) of key condition c's mask
   * - 0x50 + 2k
     - ``PAT_VALUE``
     - RW
     - 0
     - pattern k's value, byte 0 in bits 7:0
   * - 0x51 + 2k
     - ``PAT_MASK``
     - RW
     - 0
     - pattern k's mask
   * - 0x80 + i
     - ``COUNT``
     - RW
     - 0
     - counter of condition i (i below EV_BITS); a write sets it
   * - 0xA0 + i
     - ``THRESHOLD``
     - RW
     - 0
     - bits 15:0 threshold of condition i

Word 3 of ``COND_VALUE`` and ``COND_MASK`` holds only bits 7:0. A write to ``INFO``
is answered without an error and changes nothing. Software clears a
condition's or pattern's enable bit before it rewrites the value and mask words and sets
it again afterwards, because the words arrive as separate writes many cycles apart.

Management requests and responses
---------------------------------

Each request is one beat. ``mgmt_req_tlast`` is ignored, so a packet of several beats
is a run of requests. Each request gets exactly one response beat, in request order,
always with ``mgmt_rsp_tlast`` set. ``mgmt_rsp_tvalid`` stays high with the same data
until ``mgmt_rsp_tready`` is seen high.

.. list-table:: Request beat
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63
     - ``WRITE``
     - 1 write, 0 read
   * - 62:56
     - ``TAG``
     - returned in the response
   * - 55:52
     - ``TARGET``
     - 0 to 7 tile, 8 top registers, 9 to 15 no target
   * - 51:40
     - reserved
     - ignored
   * - 39:32
     - ``ADDR``
     - register address
   * - 31:0
     - ``WDATA``
     - write data

.. list-table:: Response beat
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63
     - ``WRITE``
     - as in the request
   * - 62:56
     - ``TAG``
     - as in the request
   * - 55:52
     - ``TARGET``
     - as in the request
   * - 51:48
     - ``STATUS``
     - 0 done, 1 address error, 2 tile off, 3 tile timeout, 4 no such target
   * - 47:41
     - reserved
     - 0
   * - 40
     - ``UNCONFIGURED``
     - for a tile target, that tile's bit of ``STATUS.UNCONFIGURED`` when the response is formed (for a write of ``CTRL``, formed from the written ``ENABLE``); 0 for the top and for targets 9 to 15
   * - 39:32
     - ``ADDR``
     - as in the request
   * - 31:0
     - ``RDATA``
     - read data; 0 for writes and for every status but 0

Routing. The router handles one request at a time. A request to a tile while the power
controller is not in its running state gets status 2 at once and is not forwarded. A
forwarded request that gets no tile response within 32 ``clk_core`` cycles gets status
3, and a late response from that tile is then ignored. A tile response with
``cfg_rsp_error`` gives status 1. A top register address that is not listed gives
status 1 and changes nothing.

Top registers
-------------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - ``STATUS``
     - RO
     - see text
     - bits 7:0 ``UNCONFIGURED`` (bit t is the inverse of tile t's clamped ``cfg_configured``), bit 8 ``RUNNING`` (power controller in its running state), bits 11:9 power controller state
   * - 0x01
     - ``HOLD``
     - RW
     - 2
     - bits 3:0 cycles that an event waits in its buffer before it may leave
   * - 0x02
     - ``SEQ_CTRL``
     - RW
     - 0
     - bit 0 ``ENABLE``: merged events enter the sequencer
   * - 0x03
     - ``SEQ_TIMEOUT``
     - RW
     - 0xFFFFFFFF
     - clk_core cycles without a step advance after which the sequencer returns to step 0. An event evaluated up to ``SEQ_TIMEOUT`` cycles after the last advance still sees the step, and 0 acts as 1
   * - 0x08 + p
     - ``DROPS``
     - RW
     - 0
     - events of port p dropped at a full buffer, saturating; a write clears it
   * - 0x20 + 4k
     - ``STEP_COND``
     - RW
     - 0
     - step k: bits EV_BITS-1:0 condition mask
   * - 0x21 + 4k
     - ``STEP_PORT``
     - RW
     - 0
     - step k: bits 7:0 port mask, bit 31 ``ENABLE``
   * - 0x22 + 4k
     - ``STEP_WINDOW``
     - RW
     - 0
     - step k: window from the previous step's match, in timestamp counts

Power controller states in ``STATUS`` bits 11:9: 0 off, 1 waiting for rail good, 2
clocking the tiles in reset, 3 releasing, 4 running, 5 stopping. ``SEQ_TIMEOUT`` is a
32-bit count of cycles, so it always stays below half the wrap period of a 1 ns 40-bit
timebase (about 9 minutes). Bits not listed read as 0 and ignore writes.

Event path
----------

Buffers. Each port has a buffer of 4 records. A record enters it in the cycle after the
tile's ``ev_valid`` is captured at the tile's inner edge. A record that finds the
buffer full is dropped and counted in ``DROPS``. The buffer is full for it only if it
still holds 4 records after the departures of the record's entry cycle. A buffer loads
only while its tile's clock runs, because a stopped tile may hold ``ev_valid`` high. An
event is kept when the tile sets ``ev_valid`` on a clock edge before the edge at which
the clamps close.

Merge. Records leave the buffers in timestamp order, up to two per cycle. Timestamps are
compared modulo 2^40: a is older than b when bit 39 of ``(a - b) mod 2^40`` is set, and
at equal timestamps the lower port counts as older. In each cycle the oldest record at
the head of any buffer leaves if it has waited at least ``HOLD`` cycles in its buffer (a
record that enters its buffer in cycle c may leave in cycle c + HOLD at the earliest). A
second record leaves in the same cycle if it is the oldest of the remaining heads, has
waited ``HOLD`` cycles, and is older than the record behind the first one in its own
buffer (when there is one). Two records of one port never leave in one cycle. The first
record is evaluated by the sequencer before the second.

Sequencer. Steps 0 to N-1 form the sequence, where step N is the first step whose
``ENABLE`` is 0. With step 0 disabled nothing triggers. Step k matches an event when
port mask bit p of the event's port is set, the event's bitmap and the step's condition
mask have a common bit, and, for k above 0, the event lies inside the step's window:
``(event - match) mod 2^40`` is at most ``STEP_WINDOW`` of step k, where ``match`` is
the timestamp of the event that matched step k-1. Each event is evaluated once, at the
current step.

* At step 0 a matching event sets ``trig_vector`` bit 0 and moves to step 1, or
  completes the sequence when N is 1.
* At step k above 0 an event that matches moves to step k+1, or completes the sequence
  when k is N-1. An event whose difference ``(event - match) mod 2^40`` is below 2^39
  and above the window expires the step: the sequencer returns to step 0 and evaluates
  the same event there. Any other event leaves the state unchanged.
* A completed sequence sets ``trig_valid`` with that event's timestamp and returns to
  step 0.
* ``SEQ_TIMEOUT`` cycles at a step above 0 without a step advance return the sequencer
  to step 0. An event evaluated up to ``SEQ_TIMEOUT`` cycles after the last advance still
  sees the step, and 0 acts as 1.

``trig_vector`` bit k is set in the output cycle for each event that matched step k in
that cycle, so two bits can be set when two events advance the sequence in one cycle.
When both events of a cycle complete the sequence, which can happen only with N = 1, one
trigger is given with the older (first) event's timestamp. The outputs are registered, and
``trig_timestamp`` is 0 in every cycle in which ``trig_valid`` is 0.

Writing ``SEQ_CTRL.ENABLE`` to 0 returns the sequencer to step 0 and discards merged
events until it is set again. Step registers may be rewritten while the sequencer is
enabled. A write takes effect for events evaluated from the second cycle after it, and
the sequencer's state is not changed by it, so software normally clears ``ENABLE``
first. A step must not be disabled while ``ENABLE`` is 1.

Latency. From the ``clk_core`` edge that samples a frame's last beat at the tile pins to
the edge that sets ``trig_valid`` for it, at most 16 cycles when the event meets no
other event, with ``HOLD`` at 2.

Power sequence
--------------

``pwr_off_req`` and ``pwr_rail_good`` are synchronized into ``clk_core`` by two flops
each. The power controller starts in its off state after a core reset. The input
synchronizers keep sampling during a core reset, so the controller acts on both inputs
from the first edge after its reset is released.

.. list-table::
   :header-rows: 1

   * - State
     - Tile clocks
     - Clamps
     - Tile ``rst_n``
     - ``pwr_off_ack``
     - Leaves when
   * - off
     - stopped
     - on
     - low
     - follows the synchronized request
     - request low: to waiting
   * - waiting for rail good
     - stopped
     - on
     - low
     - 0
     - rail good high for 64 consecutive cycles: to clocking; request high: to off
   * - clocking in reset
     - running
     - on
     - low
     - 0
     - after 16 cycles: to releasing
   * - releasing
     - stopped, then running
     - on, then off
     - low, then high
     - 0
     - the release steps below are done: to running
   * - running
     - running
     - off
     - high
     - 0
     - request high or rail good low: to stopping
   * - stopping
     - running, then stopped
     - off, then on
     - high, then low
     - 0
     - the stop steps below are done: to off

Stopping. The router stops forwarding requests to the tiles (new ones get status 2)
and waits for an outstanding tile response or its timeout. The controller then stops
the tile clocks, waits 2 cycles, turns the clamps on, waits 2 cycles, asserts ``rst_n``
and enters the off state. A fall of rail good turns the clamps on in the cycle it is
seen, in every state in which they are off, before the clocks stop, because the tile
outputs are no longer valid.

Releasing. With clamps on and ``rst_n`` low, the controller stops the clocks again,
waits 2 cycles, releases ``rst_n``, waits 2 cycles, turns the clamps off, waits 2
cycles and starts the clocks.

Off state and abort. ``pwr_off_ack`` is 1 only in the off state with the synchronized
request high. A request that falls during stopping does not abort it: the stop runs to
the off state, where ``pwr_off_ack`` stays 0 and the full power-up path starts. A fall
of rail good during any state but off and waiting also leads through stopping to off.
So the tiles are always reset with their clocks running before they are released. The
power controller's owner must not raise ``pwr_off_req`` again until ``pwr_off_ack`` is
low, and must keep VDD_PORT on until ``pwr_off_ack`` is high.

Scan
----

In ``scan_mode`` the tile clock gates are enabled, the clamps are off and the tile
resets are released, overriding the power controller, so that chains run through the
tiles. ``scan_en`` selects shift. Functional use holds both at 0.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Management write of a ``COUNT`` register in the cycle a frame increments it
     - the write wins; that frame's increment is lost, and its bitmap bit compares the count before the write plus one (saturating) with the threshold
   * - Read of a ``COUNT`` register while frames count
     - the value in the cycle after the request strobe, in which the tile executes the request (a write executes in the same cycle)
   * - Write of a condition's or pattern's value, mask or enable while frames are parsed
     - a condition's words and enable take effect from the next frame end evaluated at least 2 cycles after the write. A pattern's value and mask apply to the windows compared after the write, and its enable bit as given under Payload patterns, so a frame in progress can see old and new words mixed unless the enable rule is kept
   * - Request to a tile during stopping, off, waiting, clocking or releasing
     - status 2, not forwarded
   * - Request outstanding at a tile when ``pwr_off_req`` rises
     - answered (or timed out) before the clocks stop
   * - Request outstanding when rail good falls
     - clamped at once, so it times out with status 3 unless the response was already seen
   * - Two events of one port in one merge cycle
     - never; the second waits for the next cycle
   * - Equal timestamps on two ports
     - the lower port leaves first
   * - Write of ``DROPS`` in the cycle a drop counts
     - the write wins
   * - A record arrives at a full buffer in the cycle its head leaves
     - the record is kept; a buffer is full only if it still holds 4 records after that cycle's departures
   * - Write of ``STATUS``
     - status 0, and nothing changes
   * - Write of a step register while ``SEQ_CTRL.ENABLE`` is 1
     - used from the second cycle after the write; state unchanged
   * - Two completions of the sequence in one cycle
     - one trigger, with the older event's timestamp
   * - Write of ``HOLD`` while events wait
     - the new value applies from the next cycle to every waiting record
   * - Request in flight when either reset is asserted
     - no response
