======================
OKARA-EQ specification
======================

OKARA-EQ equalizes GSM and EDGE normal bursts received on two antennas. It is
one flat block, ``okara_eq``, in the sky130hd library, and the chip carries two
instances. Each burst is cut at its midamble. A forward engine works through
the right half and a backward engine works time-reversed through the left
half, both at once. Each engine is a 64-state reduced-state sequence estimator
for 8PSK with soft output, and GMSK bursts use the same trellis on two points.
A merge unit scales the reliabilities of both halves and sends the burst's LLRs
in transmission order.

Revision A is signed off with ``core_clk`` at 100 MHz. Revision B runs at
104 MHz and is made from the routed revision A database by timing ECO. Ports,
burst format, register ring and the behaviour seen at the ports are specified
in *OKARA-EQ interface*.


Units
=====

.. list-table::
   :header-rows: 1
   :widths: 24 14 62

   * - Instance
     - Module
     - Function
   * - ``u_ingress``
     - ``ingress``
     - header parsing, sample packing, burst store writes, bank control,
       configuration snapshot
   * - ``u_burst_store``
     - ``burst_store``
     - 4 x 256x32 SRAM, left and right half of bank 0 and bank 1
   * - ``u_engine_fwd``, ``u_engine_bwd``
     - ``engine``
     - prefilter, channel table, trellis, survivor store, traceback with
       reliability update
   * - ``u_merge``
     - ``merge``
     - LLR scaling, LLR store (1 x 256x32 SRAM), egress
   * - ``u_ring``
     - ``ring_node``
     - register ring node and registers, configuration and status crossing
   * - ``u_clock_reset``
     - ``clock_reset``
     - reset synchronizers, unit clock gates, test controls

The ingress writes each header into the header set of the burst's bank and
each sample, one word an antenna, into the burst store. Both engines start as
soon as the samples of their first step are stored. An engine prefilters one
sample a step, runs the trellis step and writes the step's decisions and metric
differences into a survivor buffer. Once the trellis of a half is done, the
engine's traceback reads that buffer back and passes one symbol a position,
with its reliabilities, to the merge. The merge turns reliabilities into LLRs,
packs them into the LLR store and sends the burst once both halves are stored
and the ingress has taken every beat of the burst.

Both engines are the module ``engine``, with parameter ``DIRECTION`` 0 for
forward and 1 for backward. The direction selects the header fields, the order
and offset of the sample reader and the order of the traceback. An engine
contains ``u_prefilter``, ``u_channel_table``, ``u_trellis``,
``u_survivor_store``, ``u_traceback`` and ``u_control``. The number of
branch-metric lanes, ``LANES``, is a parameter of ``okara_eq`` and takes 16 or
32. Kit cells and macros are named only inside the wrappers ``sram_512x32``,
``sram_256x32``, ``clock_gate`` and ``sync_cell``.


Signal processing
=================

Symbols
-------

A burst is a normal burst (3GPP TS 45.002, section 5.2.3) at one sample a
symbol, derotated by the front end. Symbols a(n) and samples r(n) are numbered
from the first tail symbol.

=================  ===================================================
Index              Content
=================  ===================================================
a(0) to a(2)       tail symbols, point 0
a(3) to a(60)      data, left half, decided by the backward engine
a(61) to a(86)     training sequence
a(87) to a(144)    data, right half, decided by the forward engine
a(145) to a(147)   tail symbols, point 0
r(148) to r(155)   guard samples
=================  ===================================================

The header gives each engine the six training symbols next to its edge of the
midamble, t0 to t5. Forward, t0 to t5 are a(86) down to a(81). Backward, they
are a(61) up to a(66).

Point p, from 0 to 7, is exp(j p pi/4). An 8PSK symbol carries three bits, b0
first in transmission, with the Gray mapping of 3GPP TS 45.004, section 3.2.

============  =====  =====  =====  =====  =====  =====  =====  =====
Point         0      1      2      3      4      5      6      7
b0 b1 b2      111    011    010    000    001    101    100    110
============  =====  =====  =====  =====  =====  =====  =====  =====

A GMSK symbol is point 0 (bit 0) or point 4 (bit 1). An LLR is positive for
bit 0 and negative for bit 1.

Fixed-point formats
-------------------

All signed quantities are two's complement. A complex quantity has the stated
format for I and for Q.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Quantity
     - Symbol
     - Format
   * - received sample, antenna a
     - r_a(n)
     - complex, 12 bits signed
   * - prefilter tap, forward and backward
     - p_a(j), q_a(j)
     - complex, 12 bits signed, j = 0 to 7
   * - prefilter accumulator
     - acc
     - complex, 29 bits signed, exact
   * - prefiltered sample
     - z(k)
     - complex, 12 bits signed, sat12(acc >>> 11)
   * - channel tap and rotated tap
     - h_i, hr_i
     - complex, 12 bits signed, i = 0 to 6
   * - table entry
     - T(h, p)
     - complex, exact, 13 bits signed
   * - residual
     - e
     - complex, exact (15 bits signed), then saturated to -128 to 127
   * - branch metric
     - bm
     - 13 bits unsigned, 0 to 8,191
   * - path metric
     - metric
     - 16 bits, modulo 2^16, with a valid flag
   * - difference shift
     - dshift
     - 4 bits unsigned, one a direction and burst
   * - metric difference
     - diff
     - 4 bits unsigned, saturated at 15
   * - reliability
     - rel
     - 4 bits unsigned, 0 to 15
   * - noise scale
     - ns
     - 8 bits unsigned, from the header
   * - LLR scaling shift and reliability cap
     - llr_shift, rel_cap
     - 3 and 4 bits unsigned, from ``CONTROL``
   * - LLR
     -
     - 6 bits signed, -31 to 31

``>>>`` is an arithmetic shift right (floor), and sat12 saturates to -2,048 to
2,047.

Prefilter and sample windows
----------------------------

Each engine computes one prefiltered sample a step. Sample r_a(n) is zero for
n < 0.

::

   forward,  k = 87 up to 147:  acc(k) = sum over a = 0, 1 and j = 0 to 7 of p_a(j) r_a(k + j)
   backward, k = 60 down to 0:  acc(k) = sum over a = 0, 1 and j = 0 to 7 of q_a(j) r_a(k + 6 - j)
   z(k) = sat12(acc(k) >>> 11)

The backward window is not the mirror of the forward one. It is offset by the
channel memory, so that its first step reaches the training symbols a(61) to
a(66) that form the backward start state and history.

.. list-table::
   :header-rows: 1
   :widths: 14 18 24 22 22

   * - Engine
     - Steps k
     - Samples read
     - Stored samples
     - Step k may start once
   * - forward
     - 87 up to 147
     - k to k + 7
     - 87 to 154, right half
     - k + 8 samples received
   * - backward
     - 60 down to 0
     - k - 1 to k + 6
     - 0 to 66, left half
     - k + 7 samples received

"Samples received" counts the sample beats of the burst that the ingress has
taken. The backward engine therefore waits only before its first step (67
samples). Samples 67 to 86 and 155 are never read and are not stored.

Channel table
-------------

The channel table is computed once a burst and direction from the header taps.

::

   hr_i,I = sat12((181 (h_i,I - h_i,Q)) >>> 8)
   hr_i,Q = sat12((181 (h_i,I + h_i,Q)) >>> 8)
   T(h, p) = h j^(p/2)          for even p
   T(h, p) = hr j^((p-1)/2)     for odd p,  with j (x + jy) = -y + jx
   dshift  = min(15, max(0, msb(h_0,I^2 + h_0,Q^2) - 6)),  msb(v) = floor(log2 v), msb(0) = 0

An even point is h rotated by a multiple of 90 degrees and an odd point is
h exp(j pi/4) rotated the same way, both by swap and negation only. The
difference shift dshift scales metric differences to the channel gain, so that
the 4-bit difference does not saturate at usual gains.

Trellis step
------------

The forward state at step k is S(k) = (a(k), a(k-1)), state number
8 a(k) + a(k-1). Each state has a path metric, a valid flag and the history
a(k-2) to a(k-5) of its survivor. The backward engine follows the same rules in
reversed time, with S(k) = (a(k), a(k+1)) and history a(k+2) to a(k+5), and
every k - i below reads k + i for it.

Before the first step only the start state is valid, with metric 0. It is
(t0, t1) with history (t2, t3, t4, t5), which is (a(86), a(85)) and a(84) to
a(81) forward, and (a(61), a(62)) and a(63) to a(66) backward.

At step k, destination (x0, x1) = (a(k), a(k-1)) has the eight predecessors
(x1, x2), x2 = 0 to 7. With the predecessor's history (x3, x4, x5, x6), the
candidate through x2 is:

::

   e        = z(k) - T(h0,x0) - T(h1,x1) - T(h2,x2) - T(h3,x3) - T(h4,x4) - T(h5,x5) - T(h6,x6)
   e_I, e_Q   each saturated to -128 ... 127
   bm       = min(8191, (e_I^2 + e_Q^2) >> 2)
   cand(x2) = (metric(x1, x2) + bm) mod 2^16
   valid    = valid(x1, x2), and in GMSK also x0 = 0 or 4

In GMSK a predecessor with x1 or x2 outside points 0 and 4 is never valid, so
the rule on x0 completes the two-point trellis. Candidate c1 is less than c2
when (c1 - c2) mod 2^16 is at least 2^15. The winner is the valid candidate
with the least value, and a tie goes to the smaller x2. The destination then
takes:

* metric cand(winner), valid 1, and history (x2, x3, x4, x5) of the winning
  predecessor,
* decision dec = x2 of the winner, which is a(k-2) on that survivor,
* competitor xm = x2 - 1 or xp = x2 + 1 (mod 8) in 8PSK, whichever is valid
  with the smaller value, a tie or two invalid neighbours giving xm, with
  side 0 for xm and 1 for xp,
* competitor x2 + 4 (mod 8) with side 0 in GMSK,
* diff = min(15, ((cand(competitor) - cand(winner)) mod 2^16) >> dshift), or 15
  when the competitor is not valid.

A destination with no valid candidate is invalid, with metric 0, history 0,
dec 0, side 0 and diff 15. Every destination of a step uses the metrics of the
previous step only.

Metrics need no normalization. Any state is reached from any other in two
steps, so two valid metrics of one step differ by at most 2 x 8,191 and two
candidates by at most 3 x 8,191 = 24,573, which is below 2^15. The modulo order
is therefore exact between valid candidates. An invalid state or candidate is
excluded by its flag, never by its metric value.

Traceback with reliability update
---------------------------------

An engine numbers its own steps s = 0 to 60, with s = k - 87 forward and
s = 60 - k backward. Position s decides the symbol a(k-2) (backward a(k+2)),
which is a(s + 85) forward and a(62 - s) backward. Positions 2 to 59 decide the
58 data symbols, positions 0 and 1 training symbols and position 60 a tail
symbol.

The entry of state (u, v) at step s is entry u of survivor word 8s + v. The
survivor path starts in state (0, 0) at s = 60, because the tail symbols are
point 0. In state (x0, x1) at step s it reads dec x2, side c and difference D
from the entry of (x0, x1), decides x = x2 at position s, and moves to state
(x1, x2) at step s - 1. It ends after position 2.

The competitor symbol of position s is xc = x + 1 (mod 8) for c = 1 and
x - 1 (mod 8) for c = 0 in 8PSK, and xc = x + 4 (mod 8) in GMSK. The
reliability of each bit of position s starts at D where the bit differs
between x and xc, and at ``rel_cap`` where it does not. A Gray neighbour
differs in exactly one bit, so in 8PSK two of the three bits start at the cap.
The single GMSK bit starts at D.

The competitor path leaves the survivor at step s. It is in state (x1, xc) at
step s - 1, where it decides y1, and in state (xc, y1) at step s - 2, where it
decides y2. For m = 1 and 2, where s - m is a data position (2 to 59), every
bit in which y_m differs from the survivor's symbol at s - m has its
reliability lowered to min(rel, D). Positions 2 to 60 contribute in this way
over a window of W = 2 positions, and positions 0 and 1 contribute nothing.
The traceback runs down from s = 60, so the contributions of s + 1 and s + 2
are known when position s is reached, and its reliabilities are then final.

Each engine passes its 58 data symbols to the merge in traceback order, the
forward engine from a(144) down to a(87) and the backward engine from a(3) up
to a(60). Each comes with its index within the half (j - 87 forward, j - 3
backward for symbol a(j)), its symbol and its three reliabilities. A half must
be traced back in at most 200 cycles. About two cycles a position, with both
ports of the decision and difference SRAMs, meet this.

This update approximates the soft-output Viterbi algorithm (J. Hagenauer and
P. Hoeher, A Viterbi algorithm with soft-decision outputs and its
applications, Proc. IEEE GLOBECOM 1989). It keeps one competitor a state, the
better Gray neighbour in 8PSK and the opposite point in GMSK, follows it for
two positions only, and keeps its metric difference in 4 bits. A bit whose
likely error event is not a Gray neighbour, or is longer than the window, gets
its reliability from later competitors in the window and from ``rel_cap``. The
reference model follows these rules exactly, and the testbench compares LLRs
with the model, not with a full soft-output equalizer.

LLRs
----

The merge turns each reliability into an LLR:

::

   mag = min(31, ((rel x ns) << dshift) >> (10 + llr_shift))
   LLR = mag for bit 0, -mag for bit 1

Here ns is the burst's noise scale, dshift that of the direction that decided
the symbol, and ``llr_shift`` the value that the burst captured at its first
beat. The shift by dshift undoes the scaling of the differences in the trellis.
The order of LLRs on the egress is given in *OKARA-EQ interface*, section
Egress.


Trellis hardware
================

A group is one value of x1 and ``LANES``/8 values of x0. It reads the row of
eight predecessors (x1, 0) to (x1, 7), whose metrics and histories every
destination of the group shares, and writes ``LANES``/8 destinations. A step
takes 512/``LANES`` groups plus 3 cycles, which is 19 cycles at 32 lanes and
35 at 16. Metrics and histories are double-banked. A step reads one bank by
rows and writes the other by destinations, and the banks swap at the step
boundary.

=====  ====================================================================
Stage  Work
=====  ====================================================================
S0     read the predecessor row (metrics and histories), select table
       entries from the trellis's own registered copy of the channel
       table, whose group terms are summed a cycle ahead
S1     per-predecessor term (h2 to h6), per-destination term (h0), group
       term (h1), residuals
S2     squared magnitudes and add to the predecessor metrics
S3     eight-candidate compare-select, metric difference, write of metric,
       history and decision
=====  ====================================================================

No result is bypassed. A group writes at the end of S3, and the next step's
first group enters S0 in the cycle after the last group of the step has left
S3. Each step's 64 metrics and survivors are therefore complete before the next
step starts.

The four stages share about 30 ns of logic. Each stage must hold 7.5 ns at the
slow corner once placed, so that revision B closes at 9.615 ns without new
logic.

=============================================================  ==========
Item                                                           ns
=============================================================  ==========
revision B period                                              9.615
less setup uncertainty                                         0.3
less setup of the scan flop (``sdfxtp``) at ss                 0.48
less clock OCV                                                 0.1
remaining                                                      8.735
divided by the 5% late derate                                  8.32
less clock-to-output of the scan flop at ss                    0.81
logic per stage                                                7.51
=============================================================  ==========

To meet it, the squares and the metric add form one carry-save tree with a
single carry-propagate adder, and the compare-select compares all 28 pairs of
the eight candidates at once and selects one-hot. A three-level tournament
alone takes about 10 ns. Revision A's timing repair keeps a setup margin of
0.4 ns while it is signed off at 10 ns.

The prefilter computes z(k) by a complex multiply-accumulate over the 16
antenna taps, in 16 of the 19 cycles of a step at 32 lanes. Each engine holds an
active and a shadow set of header fields. The shadow set takes the next burst's
header while the current burst runs, and the channel table is computed from it
before the burst starts. Burst type, noise scale, dshift and the configuration
snapshot travel with each survivor buffer into the merge and with each burst in
the LLR store.


Memories
========

.. list-table::
   :header-rows: 1
   :widths: 16 36 8 20 20

   * - Memory
     - Macro
     - Count
     - LEF size (um)
     - Words used
   * - burst store
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - 4
     - 479.78 x 397.5
     - 134 left, 136 right
   * - survivor store
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - 8
     - 683.1 x 416.54
     - 488
   * - LLR store
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - 1
     - 479.78 x 397.5
     - 140

Port 0 (read-write) writes and port 1 (read) reads, except in the traceback,
which reads its buffer on both ports. Each wrapper registers the read data at
the next clock edge, so data addressed in cycle t is valid in cycle t + 2. An
address is never read on port 1 in the cycle in which port 0 writes it.

The macros have a typical Liberty view only. Every slow- and fast-corner
figure on an SRAM path is an estimate and carries a 10% derate. The macros
drive read data after the falling clock edge, which leaves about 3.4 ns at
9.615 ns for the path into the wrapper's register (an estimate).

Burst store
-----------

The store has one left and one right half for each bank, ``u_left0``,
``u_left1``, ``u_right0`` and ``u_right1``. Sample n of antenna a is at word
2n + a of the left half (n = 0 to 66) or at word 2(n - 87) + a of the right
half (n = 87 to 154). A word holds I in bits 11:0 and Q in bits 23:12, and bits
31:24 are zero. The ingress writes port 0 on its clock. The backward engine
reads the left half and the forward engine the right half, on port 1 and on
the reading engine's clock.

Survivor store
--------------

Each engine has two buffers, selected by burst parity, each of one decision
SRAM and one difference SRAM. Step s writes word 8s + x1 of both, and state
(x0, x1) has entry x0 at bits 4 x0 + 3 : 4 x0.

=============  ===================================================
SRAM           Entry (4 bits)
=============  ===================================================
decision       bits 2:0 dec, bit 3 side
difference     diff
=============  ===================================================

A group writes only its own entries through the byte mask, two bytes at 32
lanes and one byte at 16. The trellis writes one buffer while the traceback
reads the other.

LLR store
---------

The LLR store holds two bursts, in slots selected by burst parity at word 0
and word 128. A word holds five LLRs, LLR slot t (0 to 4) at bits
6t + 5 : 6t, and bits 31:30 are zero. Each half is packed from its own first
LLR in transmission order, LLR n of the half at word offset n div 5 and slot
n mod 5. The left half starts at the slot's base word and the right half at
base + 35 (8PSK) or base + 12 (GMSK). The merge writes port 0 and the egress
reads port 1, both on the merge clock.


Burst flow
==========

Every resource that a burst holds is selected by its parity, which toggles
with every burst, aborted ones too. Ingress bank p is burst store pair p,
header set p and configuration snapshot p. The snapshot takes ``llr_shift``
and ``rel_cap`` from the core's copy of ``CONTROL`` when the burst's first
beat is accepted. Bank p takes a new burst only after the previous burst of
parity p has been released by both engines (trellis done) and by the merge
(sent or discarded). Engines and merge take bursts strictly in parity order.

Before each step an engine checks that the samples of the step are stored, and
waits if not, so a pause at the ingress delays a burst and never corrupts it.
It also checks whether the burst was aborted. An aborted burst is abandoned at
the next step, its bank is released and its half is reported to the merge as
done and aborted. The merge discards it. A burst is sent only after both halves
are in the LLR store and the ingress has taken every beat of it, and bursts
leave in arrival order.

Back-pressure runs from the egress to the merge, then to the tracebacks (LLR
slot not free), the trellises (survivor buffer not free), the ingress (bank
not free) and ``in_ready``. Nothing is lost on the way.


Throughput and latency
======================

A sample takes two store writes, so the ingress takes sample beats at most
every other cycle. At its fastest, with header beats at one a cycle, a burst
takes 25 + 2 x 156 = 337 cycles. The backward engine can then start once 67
samples are stored, at about cycle 159 of the burst, and the forward engine
once 95 are stored, at about cycle 215. A slower ingress delays the start and
the last sample alike. The forward engine reads one new sample a step, more
slowly than samples arrive, and never overtakes the ingress. An engine is busy
for 61 steps and about 26 cycles of start and drain a burst, and this sets the
burst interval.

A timeslot lasts 15/26 ms, 57,692 cycles at 100 MHz, so one burst a carrier
and timeslot needs an interval of 1,201 cycles for 48 carriers and 2,403 for
24. Latency runs from the last sample to the last LLR, without contention. The
forward engine finishes last. Its trellis ends 215 + busy - 337 cycles after
the last sample, its traceback takes up to 200 cycles, and the right half
reaches the egress in about 40 more (35 LLR-store words).

==========================================  ===========  ===========
Figure                                      32 lanes     16 lanes
==========================================  ===========  ===========
cycles a step                               19           35
engine busy a burst                         1,185        2,161
burst interval, limit                       1,200        2,200
carriers at 100 MHz                         48           24
forward trellis end after the last sample   1,063        2,039
latency, trellis end + 200 + 40             1,303        2,279
latency, limit                              1,400        2,400
==========================================  ===========  ===========

The testbench reports ``burst_interval_cycles``, the cycles between accepted
bursts in the sustained 8PSK run (test=workload), and ``latency_cycles``, the
worst last-sample-to-last-LLR time in the paced run (test=paced). The paced run
offers bursts one engine time apart, so that none waits for an engine. In a
back-to-back stream each burst waits for the one before it, and that latency
is not the figure limited above. The idle-to-full-load ratio of standard-cell
power comes from the idle run (test=idle) and the sustained run, and must be at
most 15%.


Clocks, resets and modes
========================

Clocks
------

=============  ========================================  ==============
Clock          ``func``                                  ``shift``
=============  ========================================  ==============
``core_clk``   10 ns, 9.615 ns in revision B             50 ns
``ring_clk``   50 ns, asynchronous to ``core_clk``       50 ns
=============  ========================================  ==============

Setup is signed off at ss, 1.60 V, 100 C, and hold at that corner and at the
fast corner. Cells and nets carry 5% OCV derates, early and late, and the SRAM
macros 10%. Clock uncertainty is 0.3 ns for setup and 0.05 ns for hold.

Every input and output of the ingress, egress and ring is registered at the
port, except ``out_ready``, which drives the load enable of the egress
registers directly. Port budgets count from the mean clock arrival at the port
registers.

==================================  =============  ===================
Ports                               Clock          Input and output
                                                   delay
==================================  =============  ===================
``in_*``                            ``core_clk``   3.8 ns
``out_*``                           ``core_clk``   4.8 ns
``ring_*``                          ``ring_clk``   22 ns
every port, in ``shift``            both           20 ns
==================================  =============  ===================

The ingress faces an adjacent front end, while the channel decoder that takes
the egress is across the die. The reset inputs are asynchronous and go only to
the reset synchronizers.

Resets
------

Each domain has an active-low reset, ``core_rst_n`` and ``ring_rst_n``. A reset
is asserted asynchronously and released through a two-stage synchronizer in
its own domain. With ``test_mode`` at 1 the synchronizers are bypassed and each
reset comes straight from its port. The request, acknowledge and synchronizer
flops of the configuration and status handshakes, and the ring's copies of the
status, are cleared by either reset in both domains, so a reset of one domain
alone clears both halves of any transfer in flight. A domain's own reset clears
its half at once. The other domain's reset, once past that domain's own
synchronizer, reaches it through a second two-stage synchronizer on its own
clock, so the clear lands just after a clock edge of its own and never while a
register of its domain captures a cleared flop. The held
data of both handshakes have no reset and are loaded only at an edge that
sends a request. No request is sent while the sending half is in reset, since
its acknowledge synchronizer comes out of reset at 1 against a request at 0.
The receiving half takes a request one stage after its request synchronizer. A
reset clears the sending half's request at once, and the receiving half's own
reset follows through the synchronizers above at most one edge after the
cleared request has passed the request synchronizer, so it clears that stage
before the receiving copy can load. Across a reset of the sending domain alone
the receiving copy therefore keeps its value until the resend, or takes a
request that was sent before the reset, whole. This holds while the two paths
from a reset port to the receiving half's request and reset synchronizers
differ by less than one period of the receiving clock. When either reset
ends, the ring domain sends the whole configuration to the core again, so the
two copies cannot be left apart. While a domain is in reset its ports accept
nothing. What each reset clears, and what is seen at the ports, is given in
*OKARA-EQ interface*, section Resets.

Each reset must be held low for at least 100 ns, two ``ring_clk`` periods.
Either reset clears the handshake, whose ring half runs on ``ring_clk``, the
slower clock. Held that long, a reset spans at least two rising edges of
``ring_clk`` (and of the shift clock) and ten of ``core_clk``, so every
synchronizer and handshake flop of both domains holds its reset value at a
clock edge of its own domain before it is released. Shorter resets are not
supported.

Modes
-----

The modes are ``func`` and ``shift``. In ``func``, ``scan_en`` and
``test_mode`` are 0. In ``shift`` both are 1, and both clocks run from the
tester at 20 MHz. No other mode is constrained.

In ``shift`` the scan inputs count from both clocks' mean arrival, so a chain
that starts on a ``core_clk`` register needs hold delay for the distance
between the two trees (about 3 ns at ss). In ``func`` a scan input reaches
only SCD pins, which every scan flop ignores while ``scan_en`` is 0, and the
kit's Liberty puts no condition on the SCD setup check, so the constraints
take the scan inputs' setup checks out of ``func`` with a false path and keep
their hold checks. The equivalence proof of the routed netlist with
``scan_en`` held at 0 shows that no register depends on ``scan_in`` then.

Clock gating
------------

Clock gating has two levels. Each unit on ``core_clk`` (ingress, forward
engine, backward engine, merge) has a root gate in ``u_clock_reset``, and
synthesis infers register-level gates below it. Every gate is
``sky130_fd_sc_hd__sdlclkp`` behind the ``clock_gate`` wrapper, with its test
enable on ``scan_en``, so every gate is open in ``shift``.

==========  ================================================================
Unit gate   Enabled while
==========  ================================================================
ingress     ``in_valid`` or its port register is 1, the ingress is busy, or a
            release pulse arrives
engine      the engine is busy, header beats are written, or its next burst is
            pending
merge       the merge is busy, or either engine presents a symbol or a done
            pulse
==========  ================================================================

A unit on a gated clock keeps its own enable high in the cycle after it raises
a one-cycle pulse, so that the pulse flop can clear. SRAM clocks hang below
their unit's gate. The burst store's port 0 runs on the ingress clock and its
port 1 on the reading engine's clock. With no burst in flight only the clock
root, the ungated control and the ring domain toggle, which serves the idle
limit.

Scan
----

Full scan uses mux-D flops in 8 chains, balanced to within one flop and
stitched by location after the first global placement. A lockup latch is
placed where a chain passes from one clock to another. The chains run from
``scan_in[i]`` to ``scan_out[i]``. In the RTL ``scan_in`` is unused and
``scan_out`` is tied to 0, and the stitching connects both. ``scan_en`` selects
the scan input of every flop and opens every clock gate, so it is given its own
buffer tree. The SRAMs are not in the chains.


Floorplan
=========

::

                          north: clocks, resets, ring
       +--------------------------------------------------------------+
       | [BR0] | [FM0][FM1]                                           |
       | [BR1] | [FD0][FD1]     forward trellis                       |
  west |       |                                           [LLR]      | east
       | [BL1] | [BD0][BD1]     backward trellis           merge      |
       | [BL0] | [BM0][BM1]                                           |
       +--------------------------------------------------------------+
                                 south: test

``BR`` and ``BL`` are the right and left burst store halves of bank 0 and 1.
``FD`` and ``FM`` are the forward engine's decision and difference SRAMs of
buffer 0 and 1, and ``BD`` and ``BM`` the backward engine's. ``LLR`` is the
LLR store. Pins are placed on the sides given in the port table of
*OKARA-EQ interface*.

The four burst store halves form a column on the west edge beside the ingress
pins, right halves north and left halves south. Each engine's four survivor
SRAMs sit in a 2 x 2 group on its outer edge, the forward group north and the
backward group south, with the difference SRAMs in the outer row and buffer 0
in the west column. Each trellis is placed in a region east of its SRAMs at
no more than 45% local density, because every state metric fans out to eight
successors below met4. The LLR store and the merge sit at the east edge by the
egress pins.

Macros are placed in R0, MX, MY or R180 only, on the row grid. Both SRAM
macros have pins on all four sides, with the port 0 buses on the bottom edge,
the port 1 buses on the top edge and controls on the left and right. Each
macro is oriented with the edge of the bus it uses most toward that logic, and
the south half of the floorplan mirrors the north half about the horizontal
centre line. Every macro has a channel of 60 um on every side, and the LLR
store 90 um on its west, north and south sides, because its read bus, its
port 0 bus and the egress, scan, reset and clock nets between the merge and
the east edge all turn round its west corners, where global routing
overflowed with 60 um. A channel between a macro and the core edge carries
routing only, under a placement blockage, because rows shorter than 14 um get
no tap cells. Elsewhere a channel is a soft blockage, which keeps the placer
out and lets repair buffers in. Cells are placed at a target density of 0.52.

Each trellis destination's compare-select compares all pairs of its eight
candidates at once, so every candidate bit reaches seven comparators. Global
placement gives each cell of that network (the logic from the stage 3
candidate registers to the next registers, 20,202 cells in both engines) two
empty sites on each side, because packed at the region's density its met1
and met2 wiring needed more tracks than its gcells hold. The global route has
then no gcell edge over the reserved capacity after the full route and after
the last update before detailed routing (``make grt-overflow``).

Sizes and margins
-----------------

The outline is a 1.4:1 rectangle with standard cells, taps and macros at 55%
of the core at placement. It is set from the first synthesis and frozen at RTL
freeze. The figures below ignore the core margin.

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - Item
     - Derivation
   * - 512x32 macro area
     - 683.1 um x 416.54 um = 0.2845 mm2, 8 of them 2.276 mm2
   * - 256x32 macro area
     - 479.78 um x 397.5 um = 0.1907 mm2, 5 of them 0.954 mm2
   * - macros
     - 3.23 mm2
   * - standard cells after scan (estimate)
     - 1.1 mm2
   * - core at 55%
     - (1.1 + 3.23) / 0.55 = 7.87 mm2
   * - outline at 1.4:1
     - sqrt(7.87 x 1.4) = 3.32 mm by 2.37 mm, rounded up to 3.33 mm by
       2.38 mm (7.93 mm2, 54.6% utilization)
   * - survivor columns, north to south
     - 4 x 416.54 + 4 x 60 = 1,906 um, leaving 474 um between the two groups
   * - burst store column, north to south
     - 4 x 397.5 + 4 x 60 = 1,830 um, leaving 550 um between the two pairs
   * - west edge to the east side of the survivor groups
     - 60 + 479.78 + 60 + 2 x 683.1 + 2 x 60 = 2,086 um, leaving 1,244 um
       to the east edge
   * - east part less the LLR store with its channels
     - 1.244 x 2.38 - 0.600 x 0.518 = 2.65 mm2 for both trellis regions and
       the merge
   * - trellis region at 45% (estimate)
     - 40,000 cells at about 11 um2 a cell (1.0 mm2 for 90,000 cells) give
       0.44 mm2, which needs 0.98 mm2

The planned size is about 90,000 cells at 32 lanes. The estimate by unit is
40,000 cells for each trellis with its all-pairs compare-select, 10,000 for
the rest of each engine and 7,600 for ingress, merge, ring node and clock
control, about 107,600 in all. It is above the plan and the first synthesis
corrects it. ``LANES`` may be lowered to 16 if the design does not fit.

Frozen outline
~~~~~~~~~~~~~~

The outline is frozen with the RTL at ``LANES`` = 16. The floorplan step
counts 1.151 mm2 of standard cells with every flop at its scan size and
3.230 mm2 of macros, and taps take 1.64% of the rows, so the core for 55% is
(1.151 + 3.230 x 0.9836) / (0.55 - 0.0164) = 8.111 mm2. A 1.4:1 die with a
core four rows inside it gives the outline below. A later netlist must keep it,
and the floorplan check fails on any other size. The floorplan step therefore
sets this die whatever a later netlist's area, reports the utilization that
the netlist gives in it, and stops above 57%; the netlist with the registered
rotation tap has 55.00%, where the sizing rule alone would have given a die
0.1 um taller.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Frozen value
   * - die
     - 3,396.12 um by 2,425.80 um, 8,238,308 um2
   * - core
     - 3,373.64 um by 2,401.76 um, 8,102,674 um2
   * - utilization at the start of placement
     - 55.1% of the core (cells, taps and macros)

Power grid
----------

Signals route on met1 to met4. The grid has met1 rails along the rows, met4
vertical straps and met5 horizontal straps. The met4 straps are 1.6 um wide,
a ``VPWR`` and ``VGND`` pair every 110.4 um, each with a stack of single vias
down to every rail it crosses. A strap and its stacks take signal tracks from
the 6.9 um gcell column that they cross. The trellis's densest cells
overflowed global routing in those columns with a pair every 55.2 um, and again
with stacks as wide as the strap, so the straps stand no closer than the drop
budget needs and each stack is one cut wide
(``runs/route_global_congestion.rst``, runs 30 and 31). The met5 straps cross every SRAM
and connect down to its met4 supply pins. The block's supply pins are its met5
straps, where the chip grid lands. Static IR drop is at most 3% of the supply
on each rail, analysed with the activity of the sustained run and 6 mW for
each 512x32 and 4 mW for each 256x32 (68 mW of macro power, an estimate). The
3% is this block's share, since the chip grid's own drop adds to it.

Clock tree
==========

``core_clk`` and ``ring_clk`` enter on met2 pins near the middle of the north
edge, at x = 2,106 um and x = 2,122 um. Each clock has a tree of its own, and
no cell is shared between them. The figures in this section are late
arrivals of the rising clock edge with the 5% late derate, from the project's
clock report (``make clock-report``, ``flow/clock_report.tcl``) on the ninth
base's final layout (record run at commit d03b543), extracted with the
sign-off's rules.
*Clock structure of the frozen base* describes the first base. Figures on
an SRAM clock pin or an SRAM path are estimates, because the macros have a
typical view only.

Root and trunk
--------------

The root of ``core_clk`` is an ``inv_16`` at the pin. The trunk, the buffers
and inverters that the tree builder made from the pin to the unit gates and
the ungated sinks, takes the clock south to the middle of the die. The port
clock step can put ``clkbuf_2`` cells ahead of the ingress and merge gates (see
Insertion delay). On the ninth base it put two ahead of the ingress gate, and
on the eighth base none. The ungated sinks, about 120 pins, are the reset and
handshake synchronizers of ``u_clock_reset`` and the core half of the ring
node's synchronizers, and the trunk delays them to the latency of the gated
registers.

``ring_clk`` has a tree of its own from its pin, with no gate. It reaches
the 229 ring-domain registers at 1.441 to 1.468 ns at the slow corner, about
2.5 ns ahead of ``core_clk``. The tree builder places each clock's root where
it balances the tree best, which for ``ring_clk`` was among the ring
registers, 650 um from the pin. The flow moves every clock port's root cell
back beside its pin after the tree, so that the port drives a short wire.

Unit clock gates
----------------

Global placement puts the four unit gates (see Clock gating) together near
the middle of the die, at the west end of the box of the core clock's root
net, where their short clock and enable nets pull them; each gate's output
net, with 236 to 9,651 clock pins, weighs little there. The flow holds the
gates FIRM at those places while the tree is built (``flow/clock_gates.tcl``),
so that the builder builds each branch from its gate instead of moving the
gate to the root of the branch. Left to move them, the builder put them
anew on each placement: on the fifth base it took the backward gate 600 um
south among the survivor SRAMs, and the registers' latency spread over
1.03 ns at the slow corner, against 0.76 ns with the gates held on the same
placement (*Clock tree: gate placement and slew aim*, fifth and sixth
bases). Placed by
script at the centre of the box that their clock pins span, the gates gave
0.39 ns more insertion delay than the builder's choice on a trial, and from
the units' centres each engine's branch had to run back about 2 mm to the
burst store SRAMs on the west edge, with 0.6 to 1.1 ns more insertion delay
(a trial on the first base).

==========  ===============  ==================  ======  ==============  ==============
Gate        Cell             Origin (um)         Sinks   CLK, GCLK ss    CLK, GCLK ff
==========  ===============  ==================  ======  ==============  ==============
forward     ``sdlclkp_4``    2,198, 1,167        9,650   0.731, 1.146    0.274, 0.411
backward    ``sdlclkp_4``    2,197, 1,156        9,650   0.756, 1.291    0.285, 0.455
ingress     ``sdlclkp_4``    2,197, 1,148        236     1.574, 1.952    0.579, 0.696
merge       ``sdlclkp_4``    2,427, 1,191        876     1.957, 2.678    0.717, 0.958
==========  ===============  ==================  ======  ==============  ==============

Sinks counts the register and SRAM clock pins below each gate. Because the
gates sit near the root, their enables are captured 2.0 to 3.2 ns at the slow
corner before the registers that launch them. That is the price of gating high
in the tree for the idle limit. In the sign-off's timing at the slow corner the
gates' own setup checks keep 1.56 to 2.13 ns of slack, the least from
``in_valid`` to the ingress gate. The worst setup slack of revision A, 1.09 ns,
is on the path from ``out_ready`` to the egress data registers.

Branches
--------

Below each gate the flow's tree builder builds the branch with sink
clustering, a skew aim of 0.3 ns and a slew aim of 0.15 ns at the slow corner.
The builder keeps its cells out of placement regions, so the flow takes the
trellis and merge regions off while the tree is built and puts them back
after it. Each branch cell that stands in a region then joins the region's
group, and a cell outside every region whose loads centre in one is moved to
that centre. The branches are built mostly of inverters, and the drivers of
long branches are enlarged after the tree.

SRAM clock pins hang below their unit's gate. Port 0 of the burst store runs on
the ingress branch and port 1 on the reading engine's branch, the survivor
SRAMs on their engine's branch and the LLR store on the merge branch. No step
of the flow balances the SRAM clock pins on their own. On the ninth base each
read port's clock pin lands between 0.235 ns before and 0.262 ns after the mean
of the registers that capture its read data (0.24 ns before and 0.12 ns after
on the eighth base, 0.32 ns before and 0.10 ns after on the seventh, 0.23 ns
before and 0.13 ns after on the sixth).

The ingress port registers hang on the ingress branch and the ring port
registers on ``ring_clk``. The egress registers hang on the merge branch with
the rest of the merge, not on a branch of their own. Their load enable is a
data-path multiplexer rather than an inferred clock gate, which would put
``out_ready`` into a gate's enable and add latency.

Insertion delay
---------------

=============================  ======  =====================  =====================
Sinks                          Pins    ss, min to max (ns)    ff, min to max (ns)
=============================  ======  =====================  =====================
``core_clk`` registers         20,505  3.506 to 4.219         1.320 to 1.550
forward trellis registers      6,894   3.623 to 3.970         1.329 to 1.463
backward trellis registers     6,894   3.983 to 4.219         1.467 to 1.550
SRAM clock pins                26      3.374 to 4.223         1.278 to 1.547
ingress port registers         58      3.860 to 3.878         1.409 to 1.433
egress port registers          104     3.986 to 4.038         1.412 to 1.436
``ring_clk`` registers         229     1.441 to 1.468         0.559 to 0.580
ring port registers            18      1.444 to 1.455         0.574 to 0.579
=============================  ======  =====================  =====================

The mean ``core_clk`` register latency is 3.940 ns at the slow corner and
1.451 ns at the fast corner. The spread between registers is 0.712 ns and
0.230 ns. Inside each trellis it is 0.35 ns (forward) and 0.24 ns (backward)
at the slow corner, and the two engine branches' trellis registers are
0.28 ns apart on average, the backward one later. On the eighth base the
spread was 0.421 ns with the forward branch 0.06 ns later, on the seventh
0.935 ns with the forward branch 0.30 ns later, on the sixth 0.763 ns with
the backward branch 0.29 ns later, on the fifth, with the gates moved by the
builder, 1.032 ns, on the fourth 0.694 ns, on the third 0.850 ns, and on the
second base, built with the regions in place, 1.300 ns. The worst slew in the
tree is 0.523 ns at the slow corner, on the merge gate's output net, and
0.165 ns at a register clock pin.

The ingress and merge gates' branches are short against the engines', and
routing lengthens the engines' branches more than the tree stage's estimate
shows. After the tree is built, the flow puts a ``clkbuf_2`` ahead of a unit
gate's clock pin, one a round for up to four rounds, while the mean late
arrival of that gate's port registers lies more than 0.1 ns before the mean of
all the core clock's registers at the slow corner (``flow/clock_tree.tcl``,
port registers at the clock's mean arrival). On the seventh base the ingress
gate got two and the merge gate one, which took the ingress port registers'
mean from 0.44 to 0.11 ns before the clock's mean at the slow corner. On the
eighth base the step's estimate put them 0.006 ns before it, so it added
none, and after routing they stood 0.15 ns before it. On the ninth base the
step found 10 of the 58 ingress port registers, and its estimate put them
0.317 ns before the mean. The ingress gate got two, after which the estimate
put them 0.025 ns after it, and the merge gate got none. After routing the 58
stand 0.075 ns before the mean (*Clock tree: gate placement and slew aim*,
seventh to ninth bases).

Skew budget
-----------

The constraints give skew no allowance of its own. The clocks are propagated,
so every difference between the launch and the capture clock arrival is
timed as it is. The 0.3 ns setup and 0.05 ns hold uncertainty cover jitter and
margin. The 5% derates (10% on the SRAMs) add the spread of early and late
delay on the parts of the two clock paths that are not shared, and the common
part is given back as reconvergence pessimism.

The trellis stage budget (see Trellis hardware) allows 0.1 ns of clock OCV
and no latency difference. On the ninth base's worst register-to-register
setup path by the clock report (``u_engine_bwd.u_trellis.s1_survivor_q`` to
``s2_magnitude_q``, +1.110 ns) the capture clock arrives 0.011 ns before the
launch clock, and the derates take their share of the clock paths that the two
do not share. Both come out of the 0.4 ns setup margin that revision A's
timing repair keeps.

Port budgets count from the mean clock arrival at the port registers (see
Clocks), so the latency of the port branches uses none of the 3.8, 4.8 and
22 ns budgets. Only a port register's distance from that mean does, and the
sign-off's clocks check bounds it at 0.5 ns in a design with SRAMs. On the
ninth base the egress registers' mean stands 0.072 ns after the clock's mean
and the ingress registers' 0.075 ns before it (0.07 ns after and 0.15 ns
before on the eighth base, and the ingress registers' 0.11 ns before on the
seventh). The sign-off's worst port register is the backward channel table's
``tab_hr[10]``, 0.159 ns after the mean at the slow corner (on the eighth base
``u_ingress.in_data_q[47]``, 0.265 ns before it, and on the seventh the
backward channel table's ``scale_index[1]``, 0.458 ns).

Hold is checked with 0.05 ns of uncertainty, and a path whose capture clock
arrives after its launch clock gives up that difference in full. The timing
repair after the tree inserts hold delay to a margin of 0.15 ns.

Skew on purpose
---------------

No skew is used on purpose. The flow sets no clock latency on a pin and has no
useful-skew step, and the builder's skew aim of 0.3 ns bounds what it may
spend on data paths. The builder reports that it found nothing to gain by skew
on purpose. On the ninth base no trellis path lies within 1.0 ns of failing
at the slow corner, and the worst keeps 1.110 ns. Of those that lay within it,
the latency difference helped 8 of 54 on the eighth base and 18 of 113 on the
seventh, worked against all 5 on the sixth, and helped 146 of 541 on the
fourth. At the fast corner the spread is, by the clock report's estimate, what
forces 223 of the 544 hold buffers (119 of 405 on the eighth base, 364 of 781
on the seventh, 153 of 449 on the sixth, 107 of 403 on the fourth, 246 of 476
on the third, 527 of 936 on the second). *Clock structure of the
frozen base* has the analysis by unit and stage for the first base.

The clock tree topology is frozen with revision A's layout, and revision B
must meet every target on the same tree, the ``out_*`` budget at 9.615 ns
included. Revision A's flow therefore checks ``out_*`` timing at 9.615 ns
after the tree is built, so that a miss is found while the tree can still
change.

Reset trees
-----------

Each reset synchronizer output that reaches 64 or more clear and set pins gets
a tree of its own after global placement (``flow/reset_tree.tcl``): the pins
are split by location into clusters of at most 16, each with a ``buf_4`` at
its middle, and the clusters into groups of at most 6 under a ``buf_8``, level
by level, with the synchronizer moved to the top. The core reset reaches 1,697
pins through 5 levels. The tree's buffers are held once built, because the
later repairs otherwise take them out and chain the net anew: on one placement
the core reset then crossed the die three times through 40 repeaters and
missed recovery by 0.38 ns. The repairs may still buffer the tree's nets.

Hold on the routed layout
-------------------------

After routing, hold is timed in each mode at the typical, fast and slow
corners, one corner and mode a session as the sign-off times them, on
parasitics extracted with the sign-off's rules, and endpoints under 0.03 ns
get delay (``flow/eco_hold.tcl``). The repair at the tree times shift mode at
the slow and fast corners only, with estimated wires, and with both corners in
one session the scan inputs' budgets take one corner's ring-clock latency for
both; a trial layout missed shift hold at the typical corner by 0.141 ns.


Revision B
==========

Revision B runs ``core_clk`` at 9.615 ns, with every other target and every
I/O delay unchanged in ns. It is made by ECO rounds on the routed revision A
database. Each round is a script that only resizes cells, adds buffers and
moves cells, within 3% of instances added or resized and 5% moved. SRAMs,
pins, outline, grid, clock gates and clock tree topology stay as they are, the
logic stays equivalent to the frozen netlist, and each round is proved
equivalent and signed off. The 7.5 ns stage budget and the 0.4 ns margin of
revision A's repair are what make the 4% reachable without new logic.

The limits count the instances of revision A's final layout less its taps,
fill cells, decap cells and antenna diodes, because those carry no logic and
the fill is placed again in every round. Clock tree cells, clock gates and the
13 SRAMs are counted, since each is an instance of the netlist. An instance is
added if its name is new, resized if its cell changed, and moved if its place
or orientation changed. The ninth base holds 143,224 counted instances, so a
round may add or resize at most 4,296 and move at most 7,161 (both rounded
down). The eighth base held 144,189, the seventh 144,857, the sixth 142,544,
the fourth 143,258, the third 142,812, the second 147,014 and the first
144,529. The same count stands in the revision B sign-off goals on the frozen
figures.
