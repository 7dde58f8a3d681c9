==========================================
Ingress status and handshake reset defects
==========================================

Three RTL defects were mended in commit b653a1a. Each has a test in the project's testbench that fails on the RTL
of commit 58e26a8 and passes on the mended RTL. A fourth, in the handshakes' held data, was mended in commit 74db787
and is recorded in the last section, with its own results. The unit testbenches run under ``make unit``, which ``make ci`` runs
after the sign-off's bench.

Busy while a beat is refused
============================

``STATUS.busy`` bit 0 came from the ingress's ``busy``, which took ``in_valid_q``, the port register of
``in_valid``. A beat that was offered and refused therefore read as a held burst. ``busy`` now takes the transferred
beat (``in_valid_q`` with ``ready_prev_q``), and the ingress clock gate's enable takes ``in_valid_q`` on its own.

The ring run offers beat 0 of a burst with ``CONTROL.enable`` at 0 and no burst open, and the backpressure run offers
the next burst's beat 0 with ``out_ready`` held at 0 until only the merge holds bursts. On the old RTL::

    BENCH FAIL ring: STATUS reads 00000001 with CONTROL.enable = 0 and no burst open, expected 00000000
    BENCH FAIL backpressure: STATUS reads 00000009 under back-pressure with no burst open, expected 00000008

``ingress_tb`` checks ``busy`` in the same two cases; on the old RTL it read 1 in 20 of 20 and 35 of 35 offered
cycles. The ingress has no ``LANES`` parameter, so its unit test holds at both lane counts. The top-level bench runs
at the default of 16 lanes only, since the sign-off's bench rules allow no override of the design's parameters.

Configuration held through a ring reset
=======================================

A ring reset cleared the held configuration (``hold_enable_q``, ``hold_llr_shift_q``, ``hold_rel_cap_q``) at once,
and the core half's request and acknowledge through an asynchronous reset of their own, so the core could load the
held registers' reset values in between. ``config_sync_tb`` drives the two handshake resets apart around the core
edge that loads a write in flight (16 cuts, the held registers cleared up to 9.7 ns before that edge and the request
and acknowledge up to 18.95 ns after it) and with no write in flight (19 cuts, the request and acknowledge cleared
0.15 to 45.15 ns after the held registers). The core copy must keep its value or take the write whole. On the old RTL
every write cut loaded ``enable`` 0, ``llr_shift`` 0 and ``rel_cap`` 15, and so did 11 of the 19 idle cuts. The held
registers now have no reset.

Handshake flops cleared against their own clock
===============================================

A reset of one domain cleared the other domain's handshake flops, and the ring's status copies, at any moment against
that domain's clock, so a core reset could clear ``BURSTS_IN`` while the ring node captured a read answer. Each
handshake reset synchronizer now takes only its own domain's reset port asynchronously and the other domain's
synchronized reset as data. ``clock_reset_tb`` checks that the other domain's handshake reset falls at one of the
next two rising edges of its own clock (4 checks failed on the old RTL). ``handshake_reset_tb`` wires
``clock_reset`` to ``ring_node`` and drops each reset alone at 65 offsets, 44 of the core reset across a read of
``BURSTS_IN`` at 0x00A5. It fails where a handshake flop or a status copy changes away from an edge of its own clock,
or where the read answers other than 0x00A5 or 0. On the old RTL it failed at all 65 offsets (130 changes away from a
clock edge).

Results
=======

=====================================  =====================================  ========================
Test                                   RTL of commit 58e26a8                  Mended RTL
=====================================  =====================================  ========================
bench ``+test=ring``                   FAIL, ``STATUS`` 0x1                   PASS
bench ``+test=backpressure +seed=2``   FAIL, ``STATUS`` 0x9                   PASS
``ingress_tb``                         FAIL                                   PASS
``config_sync_tb``                     FAIL, 27 of 35 cuts                    PASS, 35 cuts
``clock_reset_tb``                     FAIL, 4 checks                         PASS
``handshake_reset_tb``                 FAIL, 65 of 65 offsets                 PASS, 65 offsets
``make unit``                          4 of 18 runs fail                      18 of 18 pass
=====================================  =====================================  ========================

Unchecked
=========

Zero-delay simulation cannot show a mixed or metastable capture, so the ``BURSTS_IN`` read passes on the old RTL too,
and only the edge check fails there. The edge property is the mended design's, stated in *OKARA-EQ specification*,
section Resets. The benches name internal registers, so a renamed flop breaks their build, which ``make unit``
reports as a failure. The reads after the refused beat is withdrawn pass on the old RTL as well, since ``busy``
fell with ``in_valid`` there.

Held data across a reset
========================

After commit b653a1a a ring reset alone could still load the core copy of ``CONTROL`` during the reset. With the
ring half in reset, ``launch`` in ``config_sync`` was 1 (``dirty_q`` 1, request 0, acknowledge synchronizer 0), so
the hold registers took ``CONTROL``'s reset value at every ``ring_clk`` edge of the reset. The ring reset clears the
request at once and reaches the core half's reset through ``u_hs_core_sync``, and the two can pass their
synchronizers one core edge apart. The core half then took the cleared request as a request and loaded the hold
registers, with the fall 0.8 ns before a core edge and the next ring edge 19.97 ns after it, 30 ps after that
ring edge had changed them. ``status_sync`` had the same form in the
other direction: ``launch`` was 1 while its core half was in reset.

The mend (commit 74db787) has two parts. Each acknowledge synchronizer comes out of reset at 1 against a request at
0, so nothing is sent while the sending half is in reset. Each receiving half takes a request one stage after its
request synchronizer, so a cleared request that passes its synchronizer one edge before the receiving half's reset
is cleared by that reset before any load. The second part rests on the two reset paths reaching the receiving
synchronizers less than one receiving period apart, which ``make reset-paths`` checks on the layout.

``hold_data_tb`` wires ``clock_reset`` and ``ring_node`` as in the block and gives the ring reset two wire delays,
0.2 ns to the ring node and 1.5 ns to the reset synchronizers (and the other way round, and none). It checks that the
held data of both handshakes change only at an edge that sends a request with the sending half out of reset, and
that from a ring reset with no write in flight until the resend the core half takes no request and the core copy
keeps its value. The ring reset falls at 59 moments, among them the one above, and the core reset at 10.

=============================================  ==============================================================
RTL                                            ``hold_data_tb``
=============================================  ==============================================================
commit 6b44fc5, before the mend                FAIL, 69 of 69 cases: held data changed in reset in all 69
                                               (59 configuration, 10 status); the core half took the cleared
                                               request in 7 ring reset cases and the core copy changed during
                                               the reset in 5
acknowledge synchronizers at 1 alone           FAIL, 7 of 69 cases: the core half took the cleared request
                                               (the copy kept its value, since the hold registers no longer
                                               changed)
commit 74db787, both parts                     PASS, 69 cases
=============================================  ==============================================================

``config_sync_tb``, ``handshake_reset_tb`` (which now also watches the new stage flops) and the other unit
benches pass on the mended RTL: ``make unit`` passes 19 of 19 runs. The sign-off's bench passes (16 of 16 items).

Zero-delay simulation shows neither a capture inside a setup window nor a mixed load of the hold registers when a
reset falls at the edge that sends a request. The bench shows what the mend prevents in such a case: the receiving
half never takes the request that the reset made, so it never loads data that the reset may have disturbed.
