==========================================
Ingress status and handshake reset defects
==========================================

Three RTL defects were mended in commit b653a1a. Each has a test in the project's testbench that fails on the RTL
of commit 58e26a8 and passes on the mended RTL. The unit testbenches run under ``make unit``, which ``make ci`` runs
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
