==========================
Start state and reset runs
==========================

The ingress keeps a ready flag for each of the two burst banks (``ready_q``), which the engines read as
``bank_ready``. A flag rises when header beat 24 of its bank is stored, and an engine takes a burst only after header
beat 0 of it was seen and its bank's flag is 1. With the flags' reset line taken out of ``rtl/ingress.sv`` (line 221,
``ready_q <= '0;``) in a copy of the RTL, a flag can come up at 1 and keeps its value through a core reset. An engine
then takes the next burst of that bank one cycle after header beat 0, before the burst's channel taps and header
fields are stored, and the burst leaves with wrong LLRs.

A run from one fixed start state does not show the fault, and neither does a start from X in the four-state
simulator, where the unknown flag acts as not ready. A resend after a core reset does not show it either when the
resent burst is the one that the reset cut, in the bank that held it, because the early take then finds a stored
header equal to its own.

Tests
=====

``reset_core`` ends with a resend that sends the ring set's second burst first, so each burst lands in the bank that
held the other one (commit 953ac5e). ``make powerup`` runs ``powerup_tb``, which holds the bench, with every
register and memory bit of the block drawn at 0 or 1 before time 0, for draws 1 to 8 and ten of the bench's runs
(commit 52492df). ``make ci`` runs it after the four-state check (commit 1fb9b3e).

A copy of ``powerup_tb`` that also prints the two flags at 0.5 ns shows which draws set them. Draws 3 and 5 leave
both at 0, draw 7 sets bank 1's flag alone, and draws 1, 2, 4, 6 and 8 set bank 0's.

Results
=======

The RTL column is commit 1fb9b3e. The fault column is the same commit with line 221 of ``rtl/ingress.sv`` removed.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Test
     - RTL
     - With the fault
   * - bench, 12 runs, Verilator build of ``tools/run_bench.sh``
     - PASS, 12 of 12
     - ``reset_core`` FAIL: egress burst 1 of set ring, beat 0, LLR 0 differs
   * - bench ``+test=reset_core``, four-state simulator
     - PASS
     - FAIL, the same beat
   * - ``make powerup``, 80 runs
     - PASS, 80 of 80, 8 start states
     - FAIL, 44 of 80
   * - sign-off ``lock``, ``design``, ``bench``
     - PASS (2, 14 and 16 items)
     - not run
   * - sign-off ``gatesim``, synthesized and final netlists of the ninth base (final DEF MD5 9f3e0055)
     - PASS, 24 of 24 items, 570 s
     - not run
   * - sign-off ``mutants``, ``coverage``
     - PASS: 90.0% and 95.0%, survivors 2, 15, 23 and 90; 99.4% of lines and 99.1% of branches
     - not run

On the fault, ``make powerup`` fails ``reset_core`` at all eight draws, ``paced`` at six (1, 2, 4, 6, 7 and 8),
and ``workload``, ``mixed``, ``truncated``, ``backpressure``, ``ring`` and ``reset_ring`` at five (1, 2, 4, 6 and 8).
``paced`` alone fails at draw 7, because it offers each burst only once the engines are idle, so an early take in
bank 1 is not hidden behind the first burst. Excerpt::

    start 2 test=paced                   FAIL    BENCH FAIL paced: mismatch in egress burst 0 of set paced, beat 0 (first differing LLR 0): expected first 1 last 0 data 0f433ad0c334, got first 1 last 0 data 7c00217c07df (core cycle 2570, 25700.0 ns)
    start states: 8 different of 8 seeds
    power-up runs failed: 44

The target was also seen to fail on bad input. A run of ``powerup_tb`` without a drawn start state failed with
``BENCH FAIL power-up: outputs unknown before reset, so no start state was drawn``, and draws ``1 1`` failed with
``start states: 1 different of 2 seeds``.

Unchecked
=========

``idle`` and ``reset_both`` pass on the fault at every draw. ``idle`` sends no burst, and ``reset_both`` cuts its
first burst with both resets and resends that same burst into the bank that held it, as the earlier resends of
``reset_core`` do. The ``gmsk`` and ``saturate`` runs are not made from drawn start states, for their length of about
two minutes each. The draws start the RTL only, and whether they reach the state of the kit's latch primitives inside
the clock gate cells was not checked. The netlists are started from random states by the sign-off's ``gatesim`` check,
which runs every bench run on the synthesized and final netlists from three random starts and from all ones, in ``make
signoff`` and not in CI. It passes with the changed ``reset_core``.
