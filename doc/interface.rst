==================
OKARA-EQ interface
==================

``okara_eq`` takes bursts on a 48-bit ingress, sends their LLRs on a 48-bit
egress, and is configured and observed over a byte-wide register ring. The
ingress and egress run on ``core_clk`` and the ring on ``ring_clk``, which is
asynchronous to it. Clock periods, port budgets and reset lengths are given in
*OKARA-EQ specification*.


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 18 7 7 8 8 52

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     - north
     - core clock
   * - ``core_rst_n``
     - in
     - 1
     - async
     - north
     - core reset, active low
   * - ``ring_clk``
     - in
     - 1
     -
     - north
     - ring clock
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - north
     - ring reset, active low
   * - ``in_valid``
     - in
     - 1
     - core
     - west
     - ingress beat valid, registered
   * - ``in_first``
     - in
     - 1
     - core
     - west
     - marks header beat 0 of a burst, registered
   * - ``in_data``
     - in
     - 48
     - core
     - west
     - ingress beat, registered
   * - ``in_ready``
     - out
     - 1
     - core
     - west
     - ingress can take a beat, registered
   * - ``out_valid``
     - out
     - 1
     - core
     - east
     - egress beat valid, registered
   * - ``out_first``
     - out
     - 1
     - core
     - east
     - first beat of a burst, registered
   * - ``out_last``
     - out
     - 1
     - core
     - east
     - last beat of a burst, registered
   * - ``out_data``
     - out
     - 48
     - core
     - east
     - eight LLRs, registered
   * - ``out_ready``
     - in
     - 1
     - core
     - east
     - receiver can take a beat, not registered, drives the load enable of
       the egress registers
   * - ``ring_in_valid``
     - in
     - 1
     - ring
     - north
     - ring byte valid, registered
   * - ``ring_in_data``
     - in
     - 8
     - ring
     - north
     - ring byte, registered
   * - ``ring_out_valid``
     - out
     - 1
     - ring
     - north
     - ring byte valid, registered
   * - ``ring_out_data``
     - out
     - 8
     - ring
     - north
     - ring byte, registered
   * - ``scan_en``
     - in
     - 1
     -
     - south
     - scan enable and clock gate test enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     -
     - south
     - bypasses the reset synchronizers, 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     -
     - south
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     -
     - south
     - scan chain outputs, 0 until the chains are stitched

A registered port has a flop right after the input pin or right before the
output pin. ``in_ready``, ``out_valid`` and ``ring_out_valid`` have a known
value from the assertion of their domain's reset on.


Transfers
=========

A beat is transferred on a rising edge of ``core_clk`` at which valid and
ready are both 1. No other edge transfers anything.

The ingress places no rule on the source beyond this. ``in_valid`` may fall
before a transfer, and ``in_first`` and ``in_data`` may change in any cycle
without a transfer. ``in_ready`` does not depend on the ingress inputs of the
same cycle and may be 0 in any cycle. While samples arrive it is 1 in at most
every other cycle, since each sample takes two store writes, but a source must
not rely on any pattern. Progress is promised only to a source that holds
``in_valid`` at 1 until the beat is transferred.

Once ``out_valid`` is 1 it stays 1, and ``out_first``, ``out_last`` and
``out_data`` hold their values, until the beat is transferred or a core reset
clears it. ``out_valid``
does not wait for ``out_ready``. ``out_ready`` may change in any cycle, and
because it is not registered, a beat is taken exactly at the edges where it is
1 together with ``out_valid``. ``out_ready`` has no effect while ``out_valid``
is 0. ``out_valid`` may be 0 between beats of one burst. ``out_first``,
``out_last`` and ``out_data`` carry no meaning while ``out_valid`` is 0.


Burst format
============

A burst is 181 beats, header beats 0 to 24 followed by sample n (0 to 155) on
beat 25 + n. Beat 0 is marked by ``in_first`` = 1, and every other beat has
``in_first`` = 0. All fields are two's complement unless marked unsigned.

================  ====================================================
Beat              Content
================  ====================================================
0                 burst type, noise scale, training symbols
1 to 8            forward prefilter, tap j = beat - 1
9 to 12           forward channel
13 to 20          backward prefilter, tap j = beat - 13
21 to 24          backward channel
25 to 180         samples 0 to 155
================  ====================================================

Header beat 0:

================  ====================================================
Bits              Field
================  ====================================================
0                 burst type, 0 GMSK, 1 8PSK
8:1               noise scale, unsigned
26:9              forward training, bits 9 + 3i + 2 : 9 + 3i hold
                  a(86 - i), i = 0 to 5
44:27             backward training, bits 27 + 3i + 2 : 27 + 3i hold
                  a(61 + i), i = 0 to 5
47:45             zero, ignored
================  ====================================================

A training symbol is a point number from 0 to 7. In GMSK bursts it is 0 or 4.

Prefilter and channel beats:

================  ====================================================
Beat              Layout
================  ====================================================
1 to 8, 13 to 20  antenna 0 tap in bits 23:0, antenna 1 tap in 47:24
9 + m, 21 + m     channel tap 2m in bits 23:0, tap 2m + 1 in 47:24,
                  m = 0 to 3, the second slot of beat 12 and 24 ignored
================  ====================================================

Each tap is a complex value with I in the lower and Q in the upper 12 bits of
its 24-bit slot.

Sample beat:

================  ====================================================
Bits              Field
================  ====================================================
11:0              antenna 0, I
23:12             antenna 0, Q
35:24             antenna 1, I
47:36             antenna 1, Q
================  ====================================================

Samples arrive derotated, and the symbol and sample numbering is that of
*OKARA-EQ specification*, section Symbols.


Egress
======

An 8PSK burst gives 348 LLRs in 44 beats, and a GMSK burst 116 LLRs in 15
beats. The LLRs go in transmission order. Data symbol d (0 to 115) is a(d + 3)
for d below 58 and a(d + 29) from 58 on. In 8PSK, LLR 3d + b belongs to bit b
(b0, b1, b2) of data symbol d, and in GMSK LLR d belongs to its one bit.

================  ====================================================
Field             Content
================  ====================================================
``out_data``      LLR 8b + i of beat b in bits 6i + 5 : 6i, i = 0 to 7,
                  each 6 bits signed, -31 to 31
``out_first``     1 on beat 0
``out_last``      1 on the final beat (43 in 8PSK, 14 in GMSK)
================  ====================================================

Fields past the last LLR of a burst are zero. Bursts leave in the order of
their ``in_first`` beats, and an aborted burst is never sent. A burst is sent
only after the ingress has taken every beat of it.


Register ring
=============

Frames
------

Bytes travel one a ``ring_clk`` cycle, counted at the pins. A cycle carries a
byte when ``ring_in_valid`` is 1 at the rising edge that ends it, and a cycle
with ``ring_in_valid`` at 0 is idle. A frame is seven bytes back to back,
followed by at least one idle cycle.

======  ==================================================
Byte    Content
======  ==================================================
0       command
1       node address
2       register address
3       data bits 31:24
4       data bits 23:16
5       data bits 15:8
6       data bits 7:0
======  ==================================================

The node's address is 0x10. It answers a frame that carries its address and command 0x01 (read) or 0x02
(write) by setting bit 7 of the command (0x81 or 0x82). A read answer carries
the register value in bytes 3 to 6. A write stores bytes 3 to 6 and echoes
them unchanged. Bytes 1 and 2 are echoed unchanged. Every other frame,
answers included, is forwarded unchanged.

The node stores a whole frame and sends it after the idle cycle that ends it.
If the bytes of a frame arrive in cycles c to c + 6 and cycle c + 7 is idle,
the node sends seven bytes in cycles c + 9 to c + 15, and ``ring_out_valid``
is 0 in cycle c + 16. Frames leave in the order they arrived, each followed by
at least one idle cycle.

The node restarts its byte count in every idle cycle. A frame of fewer or more
than seven bytes is dropped, neither answered nor forwarded, and it sets
``STATUS.frame_error`` and increments ``FRAME_ERRORS`` once. After a ring reset
the node ignores its input until it has seen one idle cycle.

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 24 8 16 16 36

   * - Name
     - Addr
     - Access
     - Reset
     - Fields
   * - ``ID``
     - 0x00
     - R
     - 0x0EA0_0001
     - constant
   * - ``CONTROL``
     - 0x01
     - RW
     - 0x0000_0F01
     - 0 ``enable``, 6:4 ``llr_shift``, 11:8 ``rel_cap``
   * - ``STATUS``
     - 0x02
     - R, bit 8 W1C
     - 0
     - 3:0 ``busy``, 8 ``frame_error``
   * - ``BURSTS_IN``
     - 0x03
     - R
     - 0
     - 15:0 count
   * - ``BURSTS_OUT``
     - 0x04
     - R
     - 0
     - 15:0 count
   * - ``BURSTS_ABORTED``
     - 0x05
     - R
     - 0
     - 15:0 count
   * - ``FRAME_ERRORS``
     - 0x06
     - R
     - 0
     - 15:0 count

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Field
     - Meaning
   * - ``CONTROL.enable``
     - 1 lets the ingress open new bursts
   * - ``CONTROL.llr_shift``
     - extra right shift of LLR magnitudes, 0 to 7
   * - ``CONTROL.rel_cap``
     - starting reliability of the bits in which a symbol and its competitor
       agree, 0 to 15
   * - ``STATUS.busy``
     - bit 0 ingress, bit 1 forward engine, bit 2 backward engine, bit 3
       merge, each 1 while the unit holds a burst. An engine holds a burst
       from the end of its header (or its abort), or from the end of its
       previous burst's traceback if that is later, until its own traceback
       ends, waits for samples included.
   * - ``STATUS.frame_error``
     - sticky, set by a dropped frame, cleared by writing 1
   * - ``BURSTS_IN``
     - bursts whose last beat (beat 180) was transferred
   * - ``BURSTS_OUT``
     - bursts whose ``out_last`` beat was transferred
   * - ``BURSTS_ABORTED``
     - bursts aborted by an early ``in_first``
   * - ``FRAME_ERRORS``
     - frames dropped for their length

Bits not listed read 0 and ignore writes. Writes to read-only registers and to
unmapped addresses are answered and change nothing, and unmapped addresses
read 0. Counters are 16 bits and wrap. ``busy`` and the three burst counters
live in the core domain and reach the ring registers through the status
handshake. ``FRAME_ERRORS`` and ``frame_error`` live in the ring domain.

A read answer carries the register's value from some cycle between the
request's register address byte and its first answer byte. Which cycle is not
specified. Frames are processed one after another, so a ``frame_error`` clear
and a frame error never fall in one cycle, and the later one in frame order
wins.


Behaviour at the ports
======================

Configuration and status crossing
---------------------------------

``CONTROL`` is held in the ring domain, and the core uses its own copy, loaded
by a request and acknowledge handshake with held data. A ``CONTROL`` write
reaches the core copy at most 10 ``ring_clk`` cycles after the idle cycle that
ends the write frame. The three fields always change together in the core.

``busy`` and the three burst counters cross the other way, continuously. A
burst counter shows a transfer that it counts (beat 180, an ``out_last`` beat
or an aborting ``in_first`` beat) within 10 ``ring_clk`` cycles after that
transfer. A testbench that compares the counters with its own counts reads them after the
traffic has been idle for at least that long.

Ingress
-------

Bursts and configuration. A burst takes ``llr_shift`` and ``rel_cap`` from
the core copy of ``CONTROL`` in the cycle its ``in_first`` beat is
transferred, and keeps them to its last LLR. A write that changes them while a
burst is in flight does not affect that burst. A write that reaches the core
within the crossing time above of an ``in_first`` beat may apply to that
burst or to the next one, but never in part.

``CONTROL.enable``. No burst opens while the core copy of ``enable`` is 0,
and ``in_ready`` is then 0 whenever no burst is open. An open burst completes
whatever ``enable`` is. A beat with ``in_first`` = 1 that is transferred during
an open burst while ``enable`` is 0 aborts that burst and is held, with
``in_ready`` at 0, until ``enable`` is 1 again. It then opens the new burst
with the configuration taken when it was transferred.

Pauses. ``in_valid`` may be 0 for any number of cycles within a burst. The
engines wait for the samples they need, and a pause only delays the burst.
There is no time-out, and a burst stays open until its 181st beat or an
``in_first`` beat is transferred.

Truncated bursts. A beat with ``in_first`` = 1 that is transferred before the
open burst has all 181 beats aborts the open burst and opens a new one with
that beat as its beat 0. Nothing of the aborted burst reaches the egress, and
``BURSTS_ABORTED`` counts it. ``in_ready`` may stay 0 for a while after the
aborting beat, until the ingress has a free bank for the new burst.

Beats outside a burst. A beat with ``in_first`` = 0 that is transferred while
no burst is open is dropped and counted nowhere.

Egress and back-pressure
------------------------

While ``out_ready`` is 0 the egress holds its beat, and the stall passes back
through the merge, the tracebacks, the trellises and the ingress to
``in_ready``. The block keeps every burst that it has accepted, ``in_ready``
falls once the ingress has no free bank, and after ``out_ready`` returns the
bursts leave complete and in order. No beat is lost or sent twice, whatever
pattern ``out_ready`` follows.

Resets
------

While ``core_rst_n`` is 0, ``in_ready`` and ``out_valid`` are 0. While
``ring_rst_n`` is 0, ``ring_out_valid`` is 0, the ring input is ignored and
nothing is forwarded. Each reset is held for at least its minimum length.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - Lost
     - Kept
   * - core alone
     - every burst in flight, including one partly sent on the egress, the
       core copy of ``CONTROL``, ``busy`` and the three burst counters
     - ``CONTROL``, ``FRAME_ERRORS`` and ``frame_error`` in the ring, ring
       traffic
   * - ring alone
     - every frame in the node or passing it, ``CONTROL`` (back to its reset
       value), ``FRAME_ERRORS``, ``frame_error`` and the ring's copies of the
       status
     - every burst, the core copy of ``CONTROL`` until the resend arrives,
       ``busy`` and the burst counters in the core
   * - both
     - everything above
     - nothing

Core reset alone. A burst cut on the egress is never completed, so the
receiver sees a burst without ``out_last``. The receiver must discard any
burst whose ``out_last`` it has not seen when a beat with ``out_first`` = 1
arrives. Reads of ``busy`` and the burst counters return 0 from the assertion
of the reset until new events. A ``CONTROL`` write during the reset is
stored and answered as usual and reaches the core with the resend.

Ring reset alone. Ingress and egress go on. A frame that the node was sending
when the reset came is cut short, and the next node drops it as a short frame.
When the reset ends the ring resends ``CONTROL`` with its reset value. A burst
whose ``in_first`` beat is transferred before ``ring_rst_n`` falls keeps the
old configuration, one whose ``in_first`` beat comes more than 10
``ring_clk`` cycles after ``ring_rst_n`` rises takes the reset value, and one
in between may take either. The ring's copies of the status are 0 after the
reset and show the core's values within 10 ``ring_clk`` cycles.

Both resets. Every burst and frame is lost, and every register returns to its
reset value. The two resets may be released in either order.

First access after a reset. After a core reset, ``in_ready`` stays 0 until the
configuration resend has reached the core, so the first burst always runs with
the ring's ``CONTROL``. With the ring out of reset and ``enable`` at 1,
``in_ready`` rises within 10 ``ring_clk`` cycles after ``core_rst_n`` rises. A
beat that the source offers from the first cycle after the reset is not taken
before then. Once taken, it opens a burst if its ``in_first`` is 1 and is
dropped otherwise. ``out_valid`` stays 0 until a new burst is complete. After a
ring reset the node answers a frame in whole or ignores it in whole, without a
frame error. Every whole frame that follows an idle cycle in or after the
fourth ``ring_clk`` cycle after ``ring_rst_n`` rises is answered. An earlier
frame may be ignored, whole. After both resets both rules apply, and
``in_ready`` waits for the resend that follows the later release. With the
ring's ``enable`` at 1, it rises within 10 ``ring_clk`` cycles after the later
release.
