Morioka-IRT interface
=====================

Morioka-IRT is seen from outside through its four RMII ports, the register
ring, the IRT cycle pins and the test pins. This document gives everything
that a board, a controller or a testbench can observe, and the rules that
decide the outcome wherever two requests meet on one address or resource.
All sizes are in bytes unless a unit is given, and bit 0 is the least
significant bit.

The chip comes in two speed grades of one die, 166.67 MHz and 133.33 MHz,
and also runs at 125 MHz. Its function is the same at every core clock
from 125 MHz to 166.67 MHz once ``TIME_INC``, ``CYCLE_LENGTH`` and
``BYTE_TIME`` are set for the clock (Byte time, and "Morioka-IRT
integration notes", Core clock configuration). Timing is signed off at
166.67 MHz (6.0 ns), and a slower clock only adds setup slack.

Pins
----

.. list-table::
   :header-rows: 1

   * - Pin
     - Direction
     - Clock
     - Function
   * - ``clk_core``
     - in
     -
     - core clock, 166.67 MHz (6.0 ns) or 133.33 MHz (7.5 ns) by grade, or
       125 MHz (8.0 ns); the test clock in test mode
   * - ``clk_rmii``
     - in
     -
     - RMII reference clock, 50 MHz, shared by the four ports
   * - ``clk_ring``
     - in
     -
     - register ring clock, 10 MHz
   * - ``rst_n``
     - in
     - asynchronous
     - chip reset, active low
   * - ``portN_rxd[1:0]``, ``portN_crs_dv``, ``portN_rx_er``
     - in
     - ``clk_rmii`` rising
     - RMII receive, N = 1 to 4
   * - ``portN_txd[1:0]``, ``portN_tx_en``
     - out
     - ``clk_rmii`` rising
     - RMII transmit, N = 1 to 4
   * - ``ring_in``, ``ring_frame``
     - in
     - ``clk_ring`` rising
     - ring command bits and command strobe
   * - ``ring_out``
     - out
     - ``clk_ring`` rising
     - ring response bits
   * - ``cycle_start_in``
     - in
     - asynchronous
     - IRT cycle start pulse, at least four core cycles wide
   * - ``sync_out``
     - out
     - ``clk_core``
     - high for ten core cycles at each IRT cycle start (eight in
       release 2.0 and earlier)
   * - ``test_mode``
     - in
     - static
     - 1 selects the scan modes
   * - ``scan_en``
     - in
     - static in each mode
     - 1 shifts the scan chains (with ``test_mode`` = 1)
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - group clock
     - scan chain ends; chains 2g and 2g+1 shift in group g

Ports 1 and 2 are the ring ports, and port 4 faces the local controller's
MAC. In this document a port mask has bit N-1 for port N.

Pad order
---------

The chip has 73 pads in one ring: the 55 signal pins, five ``VDD`` and five
``VSS`` pads for the core, and four ``IOVDD`` and four ``IOVSS`` pads for the
pad cells' own supply. A corner cell closes the ring at each corner, and each
pad has a 70 um bond pad outside its cell, towards the die edge. Pad 1 is the
first pad south of the north-west corner, and the numbers run
counter-clockwise, as is usual for a package: down the west side, east along
the south side, up the east side and west along the north side. Every signal
pad is supplied from ``IOVDD`` and ``IOVSS`` and meets the core on ``VDD``.
The routed chip must keep the order and sides of this table.

.. image:: morioka_irt_pads.png

The picture is drawn by ``make pad-picture`` from the routed layout of the
freeze run (run record "RTL freeze and the frozen outline"), with each
pad's number in its bond pad.

.. list-table::
   :header-rows: 1

   * - Pad
     - Name
     - Side
   * - 1
     - ``port1_txd[1]``
     - west
   * - 2
     - ``port1_txd[0]``
     - west
   * - 3
     - ``port1_tx_en``
     - west
   * - 4
     - ``port1_rx_er``
     - west
   * - 5
     - ``port1_crs_dv``
     - west
   * - 6
     - ``port1_rxd[1]``
     - west
   * - 7
     - ``port1_rxd[0]``
     - west
   * - 8
     - ``IOVDD``
     - west
   * - 9
     - ``VDD``
     - west
   * - 10
     - ``VSS``
     - west
   * - 11
     - ``IOVSS``
     - west
   * - 12
     - ``port2_rxd[0]``
     - west
   * - 13
     - ``port2_rxd[1]``
     - west
   * - 14
     - ``port2_crs_dv``
     - west
   * - 15
     - ``port2_rx_er``
     - west
   * - 16
     - ``port2_tx_en``
     - west
   * - 17
     - ``port2_txd[0]``
     - west
   * - 18
     - ``port2_txd[1]``
     - west
   * - 19
     - ``scan_in[0]``
     - south
   * - 20
     - ``scan_out[0]``
     - south
   * - 21
     - ``scan_in[2]``
     - south
   * - 22
     - ``scan_out[2]``
     - south
   * - 23
     - ``scan_in[4]``
     - south
   * - 24
     - ``scan_out[4]``
     - south
   * - 25
     - ``scan_in[6]``
     - south
   * - 26
     - ``scan_out[6]``
     - south
   * - 27
     - ``IOVDD``
     - south
   * - 28
     - ``VDD``
     - south
   * - 29
     - ``VSS``
     - south
   * - 30
     - ``IOVSS``
     - south
   * - 31
     - ``scan_in[1]``
     - south
   * - 32
     - ``scan_out[1]``
     - south
   * - 33
     - ``scan_in[3]``
     - south
   * - 34
     - ``scan_out[3]``
     - south
   * - 35
     - ``scan_in[5]``
     - south
   * - 36
     - ``scan_out[5]``
     - south
   * - 37
     - ``scan_in[7]``
     - south
   * - 38
     - ``scan_out[7]``
     - south
   * - 39
     - ``port4_txd[1]``
     - east
   * - 40
     - ``port4_txd[0]``
     - east
   * - 41
     - ``port4_tx_en``
     - east
   * - 42
     - ``port4_rx_er``
     - east
   * - 43
     - ``port4_crs_dv``
     - east
   * - 44
     - ``port4_rxd[1]``
     - east
   * - 45
     - ``port4_rxd[0]``
     - east
   * - 46
     - ``IOVSS``
     - east
   * - 47
     - ``VSS``
     - east
   * - 48
     - ``VDD``
     - east
   * - 49
     - ``IOVDD``
     - east
   * - 50
     - ``port3_rxd[0]``
     - east
   * - 51
     - ``port3_rxd[1]``
     - east
   * - 52
     - ``port3_crs_dv``
     - east
   * - 53
     - ``port3_rx_er``
     - east
   * - 54
     - ``port3_tx_en``
     - east
   * - 55
     - ``port3_txd[0]``
     - east
   * - 56
     - ``port3_txd[1]``
     - east
   * - 57
     - ``sync_out``
     - north
   * - 58
     - ``cycle_start_in``
     - north
   * - 59
     - ``VDD``
     - north
   * - 60
     - ``VSS``
     - north
   * - 61
     - ``rst_n``
     - north
   * - 62
     - ``clk_rmii``
     - north
   * - 63
     - ``clk_ring``
     - north
   * - 64
     - ``IOVSS``
     - north
   * - 65
     - ``clk_core``
     - north
   * - 66
     - ``IOVDD``
     - north
   * - 67
     - ``ring_out``
     - north
   * - 68
     - ``ring_frame``
     - north
   * - 69
     - ``ring_in``
     - north
   * - 70
     - ``VSS``
     - north
   * - 71
     - ``VDD``
     - north
   * - 72
     - ``scan_en``
     - north
   * - 73
     - ``test_mode``
     - north

RMII ports
----------

Each port follows the RMII specification at 100 Mb/s full duplex. On
receive, ``crs_dv`` high and the dibits are sampled on each rising edge of
``clk_rmii``; the first byte after the preamble and the start-of-frame
delimiter (SFD, 0xD5) is destination address byte 0. Dibits are sent least
significant first, as the RMII specification gives. Once the PHY has lost
carrier while it still holds data, it drives ``crs_dv`` low on the first
dibit of each nibble and high on the second, so a frame ends when
``crs_dv`` is sampled low on the first dibit of a byte and again on the
dibit after it. On transmit, ``tx_en`` rises with the first preamble
dibit; every frame is sent as seven bytes of 0x55, the SFD, the frame and
a frame check sequence (FCS) that the port computes afresh. ``tx_en``
stays low for at least 12 byte times between frames, and for exactly 12
when the port has its next frame waiting, so a port sends as fast as one
port receives.

The received FCS is checked and removed. A frame is bad if it ends with a
wrong FCS, if it is shorter than 64 bytes or longer than 1,536 bytes (FCS
included in both), or if ``rx_er`` is high at any sample from the last
dibit of its SFD to its end. ``rx_er`` in the preamble is ignored. A frame
whose last byte is incomplete (a dribble nibble, ending after half a
byte) is bad and counted in ``PORTN_RX_ERRORS``. A bad frame that has
already started on an egress port is ended there with the inverted FCS,
so that the next station discards it, and a bad frame that has not
started is dropped. Bytes after byte 1,536 are not forwarded. A carrier
without an SFD (a false carrier, or a preamble that stops) is no frame
and moves no counter.

Frame classes and forwarding
----------------------------

The EtherType is bytes 12 and 13, or bytes 16 and 17 behind a VLAN tag
(0x8100 at bytes 12 and 13). An IRT frame has EtherType 0x8892 and its
16-bit frame ID in the two bytes that follow the EtherType (bytes 14 and
15, or 18 and 19). The frame ID is looked up in the frame-ID table at
index ``frame_id[7:0]``; the entry matches when it is valid and its stored
frame ID equals the whole frame ID.

.. list-table::
   :header-rows: 1

   * - Frame
     - Egress ports
     - When it is sent
   * - IRT, matching entry
     - entry's egress mask, less the receive port and ports in reset
     - cut-through, when the entry's window opens on each egress port
   * - IRT, matching entry, redundant, second copy in one IRT cycle
     - none (discarded and counted)
     -
   * - IRT, matching entry, redundant, copy of an IRT cycle older than the
       entry's
     - none (discarded)
     -
   * - IRT without a matching entry, and every other EtherType (non-IRT)
     - ``DEFAULT_EGRESS`` field of the receive port, less the receive port
       and ports in reset
     - stored whole, then in arrival order per egress port, outside windows

A frame is sent unchanged, apart from the residence time of sync frames and
a new FCS. Frames with an empty egress set are discarded.

Sync frames
~~~~~~~~~~~

An entry whose class is sync marks a sync frame. The four bytes that
follow its frame ID hold a big-endian delay in nanoseconds. On each egress
port the port adds the frame's residence time, ``TX_STAMP - RX_STAMP`` of
that frame modulo 2\ :sup:`32`, to this field, and sends the new FCS. Both
stamps are the low 32 bits of the nanosecond time base, and both are kept
in the port's stamp registers for the last frame.

The stamps are not taken at the pins. The receive stamp is taken when the
frame's first byte has been assembled and has crossed into the core, about
140 ns after the chip samples the last dibit of the SFD (at 7.5 ns). The
transmit stamp is taken when the frame's first word enters the port's
transmit FIFO, ahead of the crossing to the wire and of the preamble and
SFD. Take the SFD at each pin as the ``clk_rmii`` edge at which its last
dibit is sampled, by the chip on receive and by the PHY on transmit. From
6.0 to 8.0 ns, the residence added is then about 835 to 860 ns shorter
than the time from the SFD at the receive pins to the SFD at the transmit
pins. A planner must add this for each hop, or take the line delays with
stamps at the same points.

Planned redundancy
~~~~~~~~~~~~~~~~~~

A redundant entry's frame is expected twice in each IRT cycle, once on
each ring port. A copy belongs to the IRT cycle in which its SFD arrived,
even when it is decided after the next cycle has started. The copy of a
cycle that is decided first is its first copy. It writes the cycle into
the entry (``last_cycle``, ``last_valid``, ``forwarded``) and is
forwarded. A second copy of the same cycle waits while the first is still
being received, and is discarded and counted in ``STAT_DUPLICATES`` once
the first has ended good. If the first copy ends bad or is aborted by a
port reset, ``forwarded`` is cleared and the waiting or a later copy of
that cycle is forwarded in its place. A waiting copy that itself ends bad
before the first copy ends is dropped and counted in ``PORTN_RX_ERRORS``,
not in ``STAT_DUPLICATES``. A copy of a cycle older than the entry's
``last_cycle`` is discarded without being counted. Decisions are taken one
at a time, so two copies never both see the old entry. The full rules are
in "Morioka-IRT specification", Redundant copies.

A first copy whose egress set is empty, because its entry names only its
receive port or only ports in reset, still writes the entry as above and
is then discarded. The other copy of that cycle is therefore discarded as
a second copy and counted, unless the empty first copy ends bad.

A planned-redundant frame from port 4 with egress mask 0011 is the
controller's frame sent on both ring ports; it is one frame and one
thread, and its buffer is freed after both copies are sent.

Windows
~~~~~~~

The schedule plans transmit windows on each port inside the IRT cycle. An
IRT frame waits until the window named by its entry is open on an egress
port, and its first word then enters that port's transmit FIFO within 9
core cycles of the cycle timer reaching the window start, when the frame
was decided before the window opened and the port was idle. A frame for
a window at timer 0 is staged before the wrap, and a frame for a window
right behind a short one is staged before the short one opens. A frame
for a window behind a run of short ones is staged before its window
starts when the scan of the phase tables reaches the window in time (see
the staging rule below).
A window is open while ``start <= timer < end``. A frame whose window opens while its
lookup is still running is sent as soon as the decision returns, since
the decision tests the open level. The shortest window offset after the
SFD for which the 9-cycle bound holds, for a window in the port's slots
or one that the scan reaches in time, is 1.8 us (2.1 us behind a VLAN
tag) at 7.5 ns: the frame ID is complete 16 byte times (1.28 us) after
the SFD, and the lookup and the first-word read take at most 64 core
cycles (0.48 us) with all four ports deciding together. Rounded up to
100 ns in the same way, it is 1.7 us (2.1 us) at 6.0 ns and 1.8 us
(2.2 us) at 8.0 ns.

The planner gives each IRT frame a window in which it starts on each
egress port no later than 6.7 us after the frame's own end on the wire,
counting the frames ahead of it in that window. This is the longest
window offset. A frame keeps its thread and buffer chunks from its SFD
until its last copy has been sent, so at this offset each receive port
can hold one frame in reception and one waiting for its window, and each
egress port one frame being sent: 12 frames and up to 196 chunks, which
the chip's 12 threads and 256 chunks hold when the non-IRT frames give
theirs back (see `Non-IRT frames`_).

Each port has a staging register for the first word of the one frame
that is to leave next. A first word waits there only while its window is
the port's open window, one of the next two, or the port's target, and
only while no frame for an earlier one of these waits. Otherwise it goes
back to its frame, which waits again for a later occurrence of its window
or for the time-out, so a window that has closed, was cut off by an early
cycle start or has no length never holds up the port's other windows.

The target is the earliest window of the port, in the current cycle or
the next, for which a frame waits and which is neither open nor one of
the next two. A scan of the phase tables finds it and it is offered for
staging once it starts within 64 core cycles. A port's walk places every
entry of the port that it passes, and the port's third coming window is
offered only once its first is open, so in each table the scan starts at
the port's third coming window, or where the port's walk stands when the
port has fewer in hand, and with several ports asking at the lowest of
these entries. It skips the entries between a port's third coming window
and its walk, which are other ports', moves on whenever the asking ports'
walks pass it, reads the current cycle's table and then the next cycle's,
one entry at most every other core cycle and only in cycles that the
walks leave the read port free, and starts again whenever another frame
begins to wait. It therefore finds a window within 2 (k + 4) such cycles
of the frame's decision, where k is the number of entries, of any port,
in the table from the port's fourth coming window up to the target. The
walks read each entry once in each IRT cycle and take every read only
while they follow a run of short windows.

A frame for a window behind a run of short windows is staged before its
window starts when the scan reaches the window in time. With 120 windows
of other ports earlier in the table and three windows of 1 or 2 cycles
ahead on the port, or with 39 or 84 windows of 2 cycles of other ports
between the port's first three short windows and its next three, a frame
whose SFD is 1.8 us (2.5 us with 84) ahead of its window has its first
word in the transmit FIFO 1 cycle after the window start. The bound does
not hold from the shortest offset for every legal table. Where the scan
has many entries to read after the decision, the frame misses its window
and leaves in it one IRT cycle later. With the port's six windows of 1
cycle ahead of 39 windows of 2 cycles of other ports, so that k is 42, a
frame whose SFD is 1.8 us ahead of its window does so.

A frame that has waited for its window, or at the head of an egress queue,
for two whole IRT cycles is dropped on that port and counted in
``STAT_TIMEOUT_DROPS``, one count for each port on which it is dropped.
This also ends a wait for a window that a table swap has removed. The
drop comes at the cycle start that ends the second whole cycle, even when
the frame's window opens at that cycle start: a staged first word whose
frame has reached its time-out never moves, so no byte of it leaves.

Non-IRT frames
~~~~~~~~~~~~~~

A non-IRT frame is stored whole, then joins the queue of each of its
egress ports. Each port sends its queue in arrival order. A frame never
starts while a window of its port is open. Outside the port's windows it
starts only when its preamble, frame, FCS and inter-frame gap end before
the port's next window start in the current IRT cycle, or before the
cycle's end when no later window of that port remains; the windows of
other ports play no part. The time needed is taken as ``BYTE_TIME`` core
cycles per byte over 24 more bytes than the stored frame (preamble, SFD,
FCS and gap), and 32 cycles more for the staging read. A stored frame of
B bytes therefore starts only while the port's next window start is at
least ``BYTE_TIME`` (B + 24) + 32 core cycles away. While the port still
sends the frame before it, the frame may be staged and the rule asks for
``BYTE_TIME`` (B + 45) + 32, since up to 21 byte times of that frame, its
FCS and its gap are still to come.

Byte time
^^^^^^^^^

The chip counts the gap rule in core cycles and cannot know its own clock,
so the byte time of the wire (80 ns at 100 Mb/s) is set in ``BYTE_TIME``.
It must be at least the byte time in core cycles rounded up,
ceil(80 ns / period), and the planning side writes it together with
``TIME_INC`` and ``CYCLE_LENGTH``:

.. list-table::
   :header-rows: 1

   * - Core clock
     - Period
     - ``BYTE_TIME``
   * - 125 MHz
     - 8.0 ns
     - 10
   * - 133.33 MHz
     - 7.5 ns
     - 11 (reset value)
   * - 166.67 MHz
     - 6.0 ns
     - 14

The valid range is 10 to 15, which serves core periods from 8.0 ns down to
5.34 ns. Every value from 0 to 15 is accepted and used as written, and the
rule never overflows for any stored length. A value below
ceil(80 ns / period) lets a frame start that ends on the wire after the
next window start, so the IRT frame of that window leaves late. At 6.0 ns
with 11, for example, a stored frame of 1,500 bytes is given
11 x 1,524 x 6.0 ns = 100.6 us for its 121.9 us on the wire, and can run
up to 21 us into the window. A value above it only holds frames longer
than needed: at 8.0 ns with 11, about a tenth of every gap stays idle.

At 8.0 ns, 10 cycles are exactly one byte time, so the byte count has no
margin for a core clock that runs fast against an RMII reference that runs
slow. The 32 cycles of the rule cover it. In the chip testbench at the
rule's boundary, the staging read and the crossing to the wire took
181 ns, and a frame that started with the fewest cycles to spare ended,
with its gap, 99 ns before the window. With
each clock 100 ppm off in the worse direction, the longest stored frame
(1,536 bytes) needs 25 ns more on the wire than 10 cycles a byte allow.

A write to ``BYTE_TIME`` is used by every queue-head test from the fourth
core cycle after the core executes it, which is before its answer leaves
on ``ring_out``. Each test uses the old or the new value, never a mix. A
write during traffic changes no frame that has started. A head that waits
is tested again in every cycle, so a smaller value can let it start at
once, and a larger value holds a head that the old value would have let
start. To have every frame judged by one value, write ``BYTE_TIME`` before
the ports are taken out of reset.

Non-IRT frames hold at most ``THREADS - 8`` threads and 64 buffer chunks
together. A non-IRT frame that finds its share full at its EtherType, or
that would need a 65th chunk, is dropped and counted in
``STAT_NONIRT_DROPS``. IRT frames at the longest window offset can need
every thread and up to 196 chunks, so when an arriving frame finds no
free thread, or a frame being received finds no free chunk, a stored
non-IRT frame that no port is sending is dropped and counted in
``STAT_NONIRT_DROPS`` to make room. A frame of any class that still finds
no thread by the end of its first eight bytes, or no chunk, is dropped
and counted there too.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Affects
     - Outcome
   * - ``rst_n`` low
     - everything
     - All state is cleared. After the release the core clears the tables
       and links the free list (about 260 core cycles), and the ring
       answers busy until then.
   * - ``CONTROL.port_reset[N-1]``
     - both sides of port N
     - The port ignores received frames and keeps ``tx_en`` low. A frame
       being received on it is aborted and its buffer freed, the port is
       removed from every waiting frame's egress set, and a frame being
       sent on it is cut. ``PORTN_RX_FRAMES``, ``PORTN_TX_FRAMES`` and
       ``PORTN_RX_ERRORS`` keep their counts, and ``PORTN_RX_STAMP`` and
       ``PORTN_TX_STAMP`` are cleared.
   * - ``CONTROL.engine_reset``
     - engine and buffer free list
     - Every thread is freed and the free list is linked again. The
       tables are kept, but the lookup forgets which first copies are
       being received. Each port that is sending ends its frame with the
       inverted FCS, and no port takes a frame until the relink ends.

A port takes frames only while it is ready: the core is out of reset and
has cleared its tables, no BIST runs, the engine is not in reset or
relinking, and the port itself is not in reset. A frame is taken whole or
not at all, and each reset leaves the port as follows:

- After ``rst_n`` or a port reset, a port takes no frame whose ``crs_dv``
  was already high when its RMII side left reset.
- After an engine reset, and once the core has cleared its tables, a
  frame is taken whole when its SFD comes once the port is ready, even if
  its preamble began before. The port reads its ready level through a
  synchronizer when the first byte after the SFD is complete, so a frame
  whose SFD came up to about 60 ns before the port became ready may be
  taken as well. An earlier frame is skipped whole.

IRT cycle
---------

The cycle timer counts core cycles from 0 to ``CYCLE_LENGTH - 1`` and
starts a new IRT cycle when it wraps. At each cycle start the IRT cycle
number advances by one, ``sync_out`` pulses, and the phase tables swap if
a swap is armed. A write to ``CYCLE_LENGTH`` takes effect at once: the
running cycle ends when the timer reaches the new length, or at once if
the timer has already passed it.

``sync_out`` rises on the core clock edge that starts the cycle and is
driven from a register, so it never glitches. It stays high for ten core
cycles (60 ns at 6.0 ns, 75 ns at 7.5 ns, 80 ns at 8.0 ns). A cycle start while the pulse
is high restarts its count, so the pulse ends ten cycles after the later
start and the two pulses merge into one. Pulses of two cycle starts stay
apart when the starts are at least eleven core cycles apart, and the
output is then low for ``CYCLE_LENGTH - 10`` cycles between them. With
``CYCLE_LENGTH`` of 10 or less the output stays high. Both lengths lie far
below the 1,000 counts that a configuration may use.

``cycle_start_in`` is synchronized and its rising edge is compared with the
timer. A pulse that comes while ``timer >= CYCLE_LENGTH - CYCLE_TOLERANCE``
is early: it starts the new cycle at once, with everything that a wrap
does. A pulse that comes while ``0 < timer <= CYCLE_TOLERANCE`` is late: the
cycle that has just begun is lengthened by ``timer`` counts, and the timer
is not moved back, so no window opens twice and the cycle number moves
once. A pulse at ``timer = 0`` changes nothing. A pulse that is both early and late, which can happen only when
``CYCLE_TOLERANCE`` is at least half of ``CYCLE_LENGTH``, is taken as late,
also at ``timer = CYCLE_LENGTH - 1``, where the timer's own wrap then waits
for the lengthened end. A
cycle cannot be longer than 2\ :sup:`18` counts, so ``CYCLE_LENGTH`` plus
``CYCLE_TOLERANCE`` must stay below 262,144. Every other pulse is ignored
and counted in ``STAT_CYCLE_START_IGNORED``. The realignment happens 3 to 4
core cycles after the pin's rising edge.
A second late pulse in the same cycle replaces the first one's
lengthening, so the cycle lasts ``CYCLE_LENGTH`` plus the later pulse's
``timer`` value, and neither pulse is counted.

Register ring
-------------

The ring is a serial link clocked by ``clk_ring``. A command is 48 bits
sent most significant bit first on ``ring_in`` while ``ring_frame`` is
high, one bit per rising edge:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 47
     - 1 for a write, 0 for a read
   * - 46:32
     - register address
   * - 31:0
     - write data (any value for a read)

The response to a command is sent on ``ring_out`` during the next command,
also most significant bit first. While ``ring_frame`` is low, ``ring_out``
holds bit 47 of the pending response; after each rising edge at which
``ring_frame`` is high it moves to the next bit, so the master samples bit
47 - k at the same edge k at which the chip samples command bit 47 - k.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 47:46
     - status: 0 done, 1 busy (not executed), 2 error (not executed), 3
       framing error
   * - 45:32
     - bits 13:0 of the command's address
   * - 31:0
     - the register's value for a read that was done, and otherwise bits
       31:0 of the command as sent (for a write, its data)

``ring_frame`` must stay high for exactly 48 edges; a command of another
length is not executed and answers with status 3. Between commands
``ring_frame`` must stay low for at least 8 edges, which covers the
crossing into the core and the longest register access. A command that
ends while the previous one is still executing is not executed and answers
busy. While the core is in reset, clearing its tables or running BIST,
every command answers busy and is not executed. An address with no
register, a write to an RO register, a table command that Table entries
refuses, and a BIST start while a port or the engine is out of reset,
answer with status 2 and change nothing.

Registers
---------

Registers are 32 bits wide. Unused bits read 0 and are ignored on write.
The access column takes these values:

RO
    A read returns the register's value. A write answers status 2 and
    changes nothing.
RW
    A read returns what was written.
WC
    A read returns a count, which saturates at its maximum, or a longest
    figure. A write of any value clears the register and answers done.
WS
    A write with bit 0 set starts the register's action, and a write of 0
    changes nothing. A read returns the state of the action, not what was
    written.
WO
    A read answers done with data 0. A write is a command (Table
    entries).

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x49525401
     - constant
   * - 0x0001
     - ``STATUS``
     - RO
     -
     - [0] ready, [1] clearing, [2] BIST running, [3] BIST done, [4] BIST
       failed, [5] swap armed, [6] engine in reset or relinking, [11:8]
       ports in reset
   * - 0x0002
     - ``CONTROL``
     - RW
     - 0
     - [3:0] port reset (bit N-1 holds port N in reset), [4] engine reset
   * - 0x0003
     - ``CYCLE_LENGTH``
     - RW
     - 133333
     - [17:0] IRT cycle length in core cycles, at least 1,000
   * - 0x0004
     - ``CYCLE_TOLERANCE``
     - RW
     - 16
     - [15:0] realignment window of ``cycle_start_in``, in core cycles
   * - 0x0005
     - ``SWAP``
     - WS
     - 0
     - [0] write 1 to arm a swap of the phase tables at the next cycle
       start, which cannot be withdrawn; reads 1 until the swap is done
   * - 0x0006
     - ``DEFAULT_EGRESS``
     - RW
     - 0
     - [4N-1:4N-4] egress mask of non-IRT frames received on port N
   * - 0x0007
     - ``CYCLE_NUMBER``
     - RO
     - 0
     - [15:0] IRT cycle number
   * - 0x0008
     - ``CYCLE_TIMER``
     - RO
     - 0
     - [17:0] cycle timer
   * - 0x0009
     - ``BIST``
     - WS
     - 0
     - write [0] = 1 to start; reads [0] running, [1] done, [2] failed
   * - 0x000A
     - ``BIST_RESULT``
     - RO
     - 0
     - [11:0] one bit per failing SRAM: [0] frame-ID table, [1] phase
       table 0, [2] phase table 1, [3] descriptors, [11:4] banks 0 to 7
   * - 0x000B
     - ``TIME_INC``
     - RW
     - 1920
     - [15:0] time base increment per core cycle, in 1/256 ns
   * - 0x000C
     - ``TIME_LO``
     - RO
     -
     - time base [31:0] in ns; a read also latches [63:32] for
       ``TIME_HI``
   * - 0x000D
     - ``TIME_HI``
     - RO
     -
     - time base [63:32] as latched
   * - 0x000E
     - ``TIME_SET_LO``
     - RW
     - 0
     - [31:0] of the time to load
   * - 0x000F
     - ``TIME_SET_HI``
     - RW
     - 0
     - a write loads ``{TIME_SET_HI, TIME_SET_LO}`` into the time base
   * - 0x0010
     - ``TABLE_ADDR``
     - RW
     - 0
     - [7:0] entry index, [9:8] table: 0 frame-ID, 1 phase shadow, 2
       phase active (read only), 3 descriptors (read only)
   * - 0x0011
     - ``TABLE_DATA_LO``
     - RW
     - 0
     - entry bits [31:0]
   * - 0x0012
     - ``TABLE_DATA_HI``
     - RW
     - 0
     - entry bits [63:32]
   * - 0x0013
     - ``TABLE_CMD``
     - WO
     -
     - 1 writes the entry from the data registers, 2 reads it into them
       (Table entries)
   * - 0x0014
     - ``BYTE_TIME``
     - RW
     - 11
     - [3:0] core cycles per byte on the wire, for the non-IRT gap rule
       (see byte time); valid range 10 to 15
   * - 0x0020
     - ``STAT_DECISION_GAP``
     - WC
     - 0
     - longest gap in core cycles between two decisions while another
       request waited (figure ``decision_cycles``)
   * - 0x0021
     - ``STAT_WINDOW_LATENCY``
     - WC
     - 0
     - longest time in core cycles from a window start to the first word
       of an IRT frame in the transmit FIFO, over frames whose first word
       was staged or being staged when the window opened on an idle port
       (figure ``window_latency_cycles``)
   * - 0x0022
     - ``STAT_DECISIONS``
     - WC
     - 0
     - answers of the lookup (see below)
   * - 0x0023
     - ``STAT_DUPLICATES``
     - WC
     - 0
     - redundant copies discarded as second copies of their IRT cycle
       (Planned redundancy)
   * - 0x0024
     - ``STAT_NONIRT_DROPS``
     - WC
     - 0
     - non-IRT frames dropped for want of share or chunks, or given up
       for an arriving frame, and frames of any class dropped for want of
       a thread or chunk (Non-IRT frames)
   * - 0x0025
     - ``STAT_TIMEOUT_DROPS``
     - WC
     - 0
     - one count for each port on which a frame is dropped after waiting
       two IRT cycles
   * - 0x0026
     - ``STAT_CYCLE_START_IGNORED``
     - WC
     - 0
     - ``cycle_start_in`` pulses outside the tolerance
   * - 0x0027
     - ``STAT_FREE_CHUNKS``
     - RO
     - 256
     - chunks on the free list now
   * - 0x0028
     - ``STAT_FREE_THREADS``
     - RO
     - ``THREADS``
     - threads free now
   * - 0x0030 + N-1
     - ``PORTN_RX_FRAMES``
     - WC
     - 0
     - frames received on port N (good and bad)
   * - 0x0034 + N-1
     - ``PORTN_TX_FRAMES``
     - WC
     - 0
     - frames started on port N (see below)
   * - 0x0038 + N-1
     - ``PORTN_RX_ERRORS``
     - WC
     - 0
     - bad frames received on port N
   * - 0x0040 + 2(N-1)
     - ``PORTN_RX_STAMP``
     - RO
     - 0
     - receive stamp of the last frame on port N, ns [31:0]
   * - 0x0041 + 2(N-1)
     - ``PORTN_TX_STAMP``
     - RO
     - 0
     - transmit stamp of the last frame on port N, ns [31:0]

The window latency counts from the core cycle in which the cycle timer
equals the window start (cycle 0) to the cycle in which the first word is
written into the transmit FIFO. Only frames whose first word was staged,
or on its way to the staging register, when the window opened with the
transmitter idle are counted. The decision gap counts the core cycles
from one decision's completion to the next's, for each decision whose
request was already waiting when the previous one completed. A request
waits from the time its frame ID is complete until the lookup accepts
it, and a waiting decision completes at most 8 cycles after the one
before it, even when a ring access and a frame end wait too.

``STAT_DECISIONS`` counts every answer of the lookup. That is one for
each frame with EtherType 0x8892, good or bad, which asks once its frame
ID is in, and one more each time a held redundant copy asks again. A
decision lost to an engine reset is not counted, and neither is a frame
that is dropped before it asks, such as a runt that ends with its frame
ID or soon after.

``PORTN_TX_FRAMES`` counts a frame when its first word enters the port's
transmit FIFO, so a frame that a port reset cuts before its preamble
leaves is counted as well.

Table entries
-------------

Tables are read and written through ``TABLE_ADDR``, ``TABLE_DATA_LO``,
``TABLE_DATA_HI`` and ``TABLE_CMD``. A ``TABLE_CMD`` write of 1 writes the
entry that ``TABLE_ADDR`` names from the data registers, and a write of 2
reads it into them. A write of 1 while ``TABLE_ADDR`` names table 2 or 3,
which are read only, and a write of any value other than 1 and 2, answer
status 2 and change nothing. A ring write to the frame-ID table waits for
a decision in progress, and for one more decision if a request was
waiting when that one completed, and then writes the whole entry,
hardware fields included; a decision that starts after it reads the new
entry.
Writes to the phase tables go to the shadow table. While a swap is armed, a
phase table write answers busy and is not executed, so a table is never
written as it becomes active.

Frame-ID entry (64 bits):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63
     - ``valid``
   * - 62:47
     - ``frame_id``
   * - 46:43
     - ``egress`` port mask
   * - 42:35
     - ``window`` ID
   * - 34:33
     - ``class``: 0 IRT, 1 sync, 2 and 3 as IRT
   * - 32
     - ``redundant``
   * - 31:16
     - ``last_cycle``, the newest IRT cycle decided for this frame ID
       (written by the hardware)
   * - 15
     - ``last_valid``, ``last_cycle`` holds such a cycle (written by the
       hardware)
   * - 14
     - ``forwarded``, a copy of ``last_cycle`` was decided as first copy
       and has not ended bad (written by the hardware)
   * - 13:0
     - reserved, written as 0

Phase entry (48 bits, ``TABLE_DATA_HI`` [15:0] holds bits 47:32):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 47
     - ``valid``; the walk of a table stops at the first invalid entry
   * - 46:45
     - ``port`` (0 for port 1 to 3 for port 4)
   * - 44:37
     - ``window`` ID
   * - 36:19
     - ``start`` in core cycles from the cycle start
   * - 18:1
     - ``end`` (the window is open while ``start <= timer < end``)
   * - 0
     - reserved

Entries must be sorted by ``start``, and the windows of one port must not
overlap. Several entries can share a window ID, one for each port, so that
a frame with several egress ports has a window on each.

Descriptor entry (32 bits, read only):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:24
     - next chunk
   * - 23:17
     - bytes in this chunk, 1 to 64
   * - 16
     - last chunk of its frame
   * - 15:0
     - reserved

Memory BIST
-----------

BIST runs March C- on all twelve SRAMs at once through their BIST ports,
with solid and checkerboard backgrounds. It starts by a write of 1 to
``BIST`` while every port and the engine are held in reset by ``CONTROL``.
It takes 5,130 core cycles (March C- twice, once per background), then the core clears the tables and
links the free list again, and the ring answers busy throughout. The
result then stands in ``BIST`` and ``BIST_RESULT``, and the tables must be
loaded again.

BIST on the tester
~~~~~~~~~~~~~~~~~~

The tester starts BIST and reads its result through the ring pins alone.
The chip stays in functional mode, with ``test_mode``, ``scan_en`` and the
other inputs held low and the three clocks at their functional periods.
The first command starts 8 rising edges of ``clk_ring`` after ``rst_n``
rises, and each command is framed as the register ring asks. The gap is
the number of rising edges of ``clk_ring`` with ``ring_frame`` low ahead of
the command. What ``ring_out`` carries during a command is the answer to
the command before it, so the last command only brings out the result.

.. list-table::
   :header-rows: 1

   * - Step
     - Command
     - Gap
     - Word on ``ring_in``
     - Answer on ``ring_out``
   * - 1
     - read ``STATUS``
     - 8
     - 0x000100000000
     -
   * - 2
     - write ``CONTROL`` 0x1F
     - 8
     - 0x80020000001F
     - 0x000100000001 (ready)
   * - 3
     - write ``BIST`` 0x1
     - 8
     - 0x800900000001
     - 0x00020000001F
   * - 4
     - read ``BIST``
     - 450
     - 0x000900000000
     - 0x000900000001
   * - 5
     - read ``BIST_RESULT``
     - 8
     - 0x000A00000000
     - 0x000900000002 (done, passed)
   * - 6
     - read ``ID``
     - 8
     - 0x000000000000
     - 0x000A00000000 (no SRAM failed)

The gap ahead of step 4 covers BIST and the table clear after it, about
5,400 core cycles or 40.5 us at 7.5 ns. Step 4 then ends 498 edges after
step 3, where 408 would do, so 9 us are left to spare. With a slower
``clk_core`` the gap must grow in proportion. A failed run answers
0x000900000006 at step 5, and each set bit of the data at step 6 names a
failing SRAM as ``BIST_RESULT`` gives. A busy answer (0x400900000000) at
step 5 means that BIST had not ended. After the run the ports and the
engine stay in reset and the tables are empty.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - ring write and a decision on one frame-ID entry
     - the decision in progress finishes first; the write follows; the
       next decision reads the written entry
   * - two copies of a redundant frame
     - decisions are serialized; the first decided is the first copy, and
       the other is discarded, or held while the first is in flight (see
       planned redundancy)
   * - ring write to the shadow phase table at a swap
     - refused with status busy while the swap is armed
   * - abort of a frame and a transmit of its chunks
     - the abort stops the transmit on every port, which ends with the
       inverted FCS; the chunks are freed after that
   * - BIST and traffic
     - BIST starts only with every port and the engine in reset, so no
       frame is in flight; the tables must be reloaded after it
   * - two frames for one window on one port
     - sent in the order of their decisions, each when the port is idle
   * - non-IRT frames for one port
     - sent in arrival order
   * - ring write to ``DEFAULT_EGRESS`` and a non-IRT frame of that port
     - the frame takes the old or the new value, never a mix, as the write
       executes before or after the frame is classed. A frame of another
       EtherType is classed once its bytes 14 and 15 (18 and 19 behind a
       VLAN tag) are in, and an IRT frame without a matching entry when
       its decision returns.
   * - ring write to ``BYTE_TIME`` and a queue-head test
     - tests from the fourth core cycle after the write use the new value,
       earlier ones the old; frames already started are not affected
   * - engine reset during a ring table access
     - the access completes; the tables are kept
