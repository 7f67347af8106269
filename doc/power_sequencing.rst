Power sequencing of VDD_PORT
============================

The eight port tiles of amphibole-trig sit on VDD_PORT, which the chip's power
controller switches off at its regulator while the analyzer idles. The top stays on VDD.
Inside the top, the power controller (``power_ctrl``, on ``clk_core``) stops the tile
clocks, turns on the clamps that hold every tile output at 0 and asserts the tile resets
before it grants power-off, and releases them in the reverse order after the rail is
back. The chip's power controller and the block exchange a handshake on three signals.
This note is for the owner of the chip's power controller.

All counts are ``clk_core`` cycles at 1.0625 GHz (941 ps). They were read from the RTL of
``power_ctrl``, apart from the wait for a tile access, which comes from ``cfg_router``.
The states and their exits are specified in *Ports and registers*, section Power
sequence.

=================  =========  ==============================================================
Signal             Direction  Meaning
=================  =========  ==============================================================
``pwr_off_req``    in         Asynchronous. High asks to switch VDD_PORT off, low asks for it
                              back.
``pwr_rail_good``  in         Asynchronous. High only while VDD_PORT is within its limits.
``pwr_off_ack``    out        From a ``clk_core`` register. High when the tiles are stopped,
                              clamped and in reset and the request is still high.
=================  =========  ==============================================================

Both inputs pass a two-flop synchronizer (``sync_bits`` in ``power_ctrl``). The SDC
bounds the path from each input pin to its synchronizer, and from the register to the
``pwr_off_ack`` pin, to one ``clk_core`` period, with no hold requirement, so the chip
must synchronize ``pwr_off_ack`` on its own side. ``clk_core`` must run through the whole
sequence, because every step is counted in its cycles.

Counting
--------

Below, edge 1 is the first rising edge of ``clk_core`` after an input changes. The first
synchronizer flop takes the change at edge 1 and the second at edge 2, and the controller
acts on it at edge 3. From the change to edge n is between n - 1 and n cycles. If the
first flop goes metastable and settles to the old value, every step comes one edge later.

========================================  ======  ===============
Count                                     Cycles  Source
========================================  ======  ===============
synchronizer, input to controller         2       ``power_ctrl``
spacing of the stop and release steps     2       ``power_ctrl``
rail good high before the tiles restart   64      ``power_ctrl``
tile clock edges with ``rst_n`` low       16      ``power_ctrl``
wait for a tile's answer, at most         34      ``cfg_router``
========================================  ======  ===============

The tile itself needs 8 clock edges with ``rst_n`` low (*Ports and registers*, section
Clocks and resets), so the 16 of the power-up leave a margin of 8.

Power-down
----------

The controller leaves its running state at edge 3 after ``pwr_off_req`` rises. From then
on, a management request to a tile is answered by the top with status 2 and not
forwarded. The tile clock enable falls at edge 4, which is the tile's last clock edge,
since the clock gate's latch passes the enable to the following edge. The clamps come on
at edge 6 and the tile resets at edge 8, where the controller enters off and raises
``pwr_off_ack``.

::

   edge after pwr_off_req rises   0    1    2    3    4    5    6    7    8    9
   pwr_off_req at the pin         0    1    1    1    1    1    1    1    1    1
   request, synchronized          0    0    1    1    1    1    1    1    1    1
   state                          run  run  run  stop stop stop stop stop off  off
   tile clock enable              1    1    1    1    0    0    0    0    0    0
   tile clock edge                x    x    x    x    x    .    .    .    .    .
   clamps                         off  off  off  off  off  off  on   on   on   on
   tile rst_n                     1    1    1    1    1    1    1    1    0    0
   pwr_off_ack                    0    0    0    0    0    0    0    0    1    1

Each column shows the values after that edge, and ``x`` marks an edge that the tiles
receive. The request changes between edges 0 and 1.

When the controller leaves running, the router may just have forwarded a request to a
tile. Stopping then waits for the router to finish before it stops the clocks. A tile
answers 2 cycles after the strobe, and the top registers the answer, which adds 4 edges.
A tile that does not answer is timed out 34 cycles after the strobe and the request gets
status 3.

=====================================  ============  ==============
Case                                   Ack at edge   Time after the
                                                     request
=====================================  ============  ==============
no tile access outstanding             8             6.6 to 7.5 ns
tile access answered                   up to 12      up to 11.3 ns
tile access timed out                  up to 42      up to 39.5 ns
=====================================  ============  ==============

VDD_PORT may be switched off once ``pwr_off_ack`` has been seen high with ``pwr_off_req``
still held high. While the controller is off, ``pwr_rail_good`` is ignored, so it may
fall with the rail.

Power-up
--------

When the controller sees ``pwr_off_req`` low in its off state, it drops ``pwr_off_ack``
and starts to wait for rail good, at edge 3 after the request falls. It then needs the
synchronized ``pwr_rail_good`` high at 64 consecutive edges. A single low sample restarts
the count, and there is no limit on the wait, so the request may be lowered before the
rail is back. After the count, the tile clocks run for 16 edges with ``rst_n`` low and the
clamps on, so that the synchronously reset tiles are cleared, and then stop. The
controller then releases the tiles in the reverse order of the power-down, 2 cycles
apart: reset, clamps, clocks.

With ``pwr_rail_good`` already high for some time, the sequence runs as follows.

::

   edge after pwr_off_req falls   1    2    3    4-66  67   68-82  83   84   85   86   87   88   89   90
   state                          off  off  wait wait  clk  clk    rel  rel  rel  rel  rel  rel  run  run
   STATUS bits 11:8 (hex)         0    0    2    2     4    4      6    6    6    6    6    6    9    9
   tile clock enable              0    0    0    0     1    1      0    0    0    0    0    0    1    1
   tile clock edge                .    .    .    .     .    x      x    .    .    .    .    .    .    x
   tile rst_n                     0    0    0    0     0    0      0    0    1    1    1    1    1    1
   clamps                         on   on   on   on    on   on     on   on   on   on   off  off  off  off
   pwr_off_ack                    1    1    0    0     0    0      0    0    0    0    0    0    0    0

The tiles see 16 edges with ``rst_n`` low (68 to 83) and their first edge out of reset at
90.

=============================================  ==========================  ===============
Step                                           Edge                        Time
=============================================  ==========================  ===============
``pwr_off_ack`` falls                          3 after the request falls   1.9 to 2.8 ns
tiles running, tile requests forwarded again   89 after the request falls  82.8 to 83.7 ns
the same, when the rail comes good last        88 after rail good rises    81.9 to 82.8 ns
=============================================  ==========================  ===============

VDD_PORT must therefore be within its limits, and ``pwr_rail_good`` high, from the start
of the 64-cycle count until the tiles are off again, which is the next time
``pwr_off_ack`` is high.

Rules for the power controller
------------------------------

* Hold ``pwr_off_req`` high until ``pwr_off_ack`` is high. Lowering it earlier aborts the
  power-down (see below).
* Switch VDD_PORT off only while ``pwr_off_req`` is high and ``pwr_off_ack`` is seen high.
  An acknowledge that follows a withdrawn request is not a grant.
* Do not raise ``pwr_off_req`` again until ``pwr_off_ack`` is low. Otherwise an acknowledge
  still high from the last power-down cannot be told from a new one.
* Raise ``pwr_rail_good`` only when the rail is within its limits, and drop it as soon as
  the rail leaves them. The clamps come on at edge 3 after it falls (2.8 ns, or 3.8 ns with
  a late synchronizer), so the rail monitor must trip at least that long before the tile
  registers can lose their state.
* Hold every level of both inputs for at least 2 cycles (1.9 ns), since a shorter pulse
  may fall between two edges and be missed.
* Keep ``clk_core`` running and ``scan_mode`` low throughout.

Aborts and faults
-----------------

Abort
~~~~~

A request that falls before ``pwr_off_ack`` rises does not shorten the power-down. The
controller finishes stopping, since the tiles may already have lost their clocks, and at
its end takes the synchronized request into ``pwr_off_ack``, which is then low. At the next
edge it leaves off for waiting and brings the tiles back by the full power-up path, running
again 86 edges after it entered waiting if the rail is good. VDD_PORT must stay on
throughout.

A request that falls within 2 cycles of the end of stopping can still be seen high there.
``pwr_off_ack`` then rises for one or two cycles (one more with a late synchronizer)
before the controller sees the request low, drops it and starts the power-up. This is the acknowledge after a withdrawn request
that the rules above tell the power controller to ignore.

Request during the power-up
~~~~~~~~~~~~~~~~~~~~~~~~~~~

While waiting for rail good, a request sends the controller back to off, and
``pwr_off_ack`` rises at edge 3 after it. While the tiles are clocked in reset or being
released, the request is not acted on. The power-up runs to its end, and stopping starts
at the next edge, so ``pwr_off_ack`` rises at most 30 edges (28.2 ns) after the request,
plus the wait for any tile access forwarded in that one running cycle.

Rail fault
~~~~~~~~~~

A fall of ``pwr_rail_good`` turns the clamps on at edge 3 after it in every state in which
they are off, before anything else, because the tile outputs are no longer valid. The
controller then goes through stopping to off, and ``pwr_off_ack`` rises at the end only if
the request is high. With the request low, the controller goes on to waiting, and the
tiles come back by themselves once rail good has been high for 64 consecutive cycles.

A fall while the tiles are running, with no tile access outstanding:

::

   edge after pwr_rail_good falls  1    2    3    4    5    6    7    8    9
   state                           run  run  stop stop stop stop stop off  wait
   tile clock enable               1    1    1    0    0    0    0    0    0
   clamps                          off  off  on   on   on   on   on   on   on
   tile rst_n                      1    1    1    1    1    1    1    0    0
   pwr_off_ack                     0    0    0    0    0    0    0    0    0

================================  ===========================================================
State when rail good falls        What follows
================================  ===========================================================
running                           clamps at edge 3, clocks stopped at 4, ``rst_n`` at 8, then
                                  waiting. A
                                  tile access outstanding gets no answer through the clamps,
                                  so it times out with status 3 and the clocks stop up to 34
                                  edges later.
stopping                          clamps at edge 3 if they are still off. Stopping goes on as
                                  before, and ``pwr_off_ack`` rises at its end if the request
                                  is high.
releasing                         clamps at edge 3 if they are already off, then stopping
                                  with the clocks already stopped, ``rst_n`` asserted again at
                                  edge 8, then off and waiting.
clocking in reset                 clamps are still on. Clocks stop at edge 4, then off and
                                  waiting.
waiting                           the count of 64 starts again.
off                               ignored.
================================  ===========================================================

Reset and scan
~~~~~~~~~~~~~~

The controller's reset state is off, with the tile clocks stopped, the clamps on and the
tile resets asserted. ``pwr_off_ack`` is low during a reset of ``clk_core`` and follows the
synchronized request after it. The input synchronizers keep sampling during a core reset,
so the controller acts on both inputs from the first edge after its reset is released. With the request low, the tiles come up by the power-up
path above. A reset of ``clk_core`` alone therefore takes running tiles through off and
leaves them unconfigured, but never opens the clamps onto an unpowered tile.

``scan_mode`` overrides the controller. It opens the tile clock gates and the clamps and
releases the tile resets, so VDD_PORT must be on during test.

What software sees
------------------

The top register ``STATUS`` (address 0x00) shows the controller's state in bits 11:9 (0
off, 1 waiting, 2 clocking, 3 releasing, 4 running, 5 stopping), ``RUNNING`` in bit 8 and
one ``UNCONFIGURED`` bit per tile in bits 7:0. A tile behind its clamps always reads as
unconfigured.

==========================  ==========  =====================================================
State                       ``STATUS``  Tile requests
==========================  ==========  =====================================================
off                         0x0FF       status 2, ``UNCONFIGURED`` bit set, not forwarded
waiting for rail good       0x2FF       the same
clocking in reset           0x4FF       the same
releasing                   0x6FF       the same
running, after power-up     0x9FF       forwarded, every response with ``UNCONFIGURED`` set
                                        until software sets the tile's ``CTRL.ENABLE``
stopping                    0xAxx       status 2 for new requests, an outstanding one
                                        answered or timed out (status 3)
==========================  ==========  =====================================================

After every power-up the tiles are unconfigured. Their registers, counters and flow
trackers are at their reset values. Software waits for ``RUNNING``, then writes each
tile's conditions, patterns and thresholds with their enable bits last, and sets
``CTRL.ENABLE``. The top's own registers are on VDD and keep their values, and so does the
sequencer's state, so software that wants a clean start clears and sets
``SEQ_CTRL.ENABLE``. Events of frames still inside a tile when its clock stops are lost,
and frames that arrive while the tiles are off give no events. An event is kept when the
tile sets ``ev_valid`` on a clock edge before the edge at which the clamps close.

For example, a read of tile 2's ``CTRL`` during the off state gets status 2 with bit 40 set
and read data 0, and the same read after power-up gets status 0, bit 40 set and data 0.

What was run
------------

The sequence is covered by the top bench's ``power`` run on the RTL, by the netlist power
run (``make power-netlist``, which sees the clock stop, clamps, resets and acknowledge at
the cells) on the synthesized netlists and on the routed ECO netlist of run r11, and by the
four-state run with every tile output unknown (``make fourstate-tile-x``), which takes the
controller through off, waiting and a rail fault during clocking in reset. Their results
and what they leave out are in *Verification*. The edge counts in this note were read from
the RTL and checked in a short simulation of ``power_ctrl`` alone, which is not kept.

Not run on a netlist: an abort. Not run at all: a request raised while the tiles are
clocked in reset or released, a fall of rail good during stopping or releasing, and a tile
access outstanding at a rail fault, whose status 3 the top bench accepts but never forces.
The timing of the rail monitor against the real collapse of VDD_PORT is outside the block
and is not checked.
