================
Mutant survivors
================

``signoff run signoff/okara_eq.toml --only mutants,coverage -j 3`` on the RTL of commit 9b66b8a caught 26 of 30
mutants over all modules and 15 of 20 in control logic, with one more control mutant proved equivalent. The draw is
deterministic. The earlier record did not name mutant 91, the step-done term of the forward engine's trellis idle
flag. Excerpt of its report::

    PASS  mutants      2 of 2 items passed, 772 s
    note: survivor 91 (control): rtl/engine_control.sv:81: u_engine_fwd.u_control.step_done stuck at 0 in '!stepping || step_done', in the logic of u_engine_fwd.u_control.trellis_idle
    note: survivor 100 (control): rtl/trellis.sv:324: 'start_state_high == 3'(ENTRY)' stuck at 0 in 'init && bank == 1'(b) && start_state_high == 3'(ENTRY)', in the logic of u_engine_fwd.u_trellis.g_bank[1].g_state[25].started

Survivors
=========

The mended RTL of commit b653a1a changes the draw, since the held registers of both handshakes now have an
always block of their own. ``make THREADS=4 mutants`` on it (commit b09b8e3) and the sign-off run of the eighth base's
record run (commit 11430e8) name four survivors, 2, 15 and 23 over all modules and 90 in control logic, with 90.0%
over all modules and 95.0% in control logic. Survivor 2 is the step count mutant (3 before), 15 the extra survivor
read (14 before), and 23 and 90 keep their numbers. The status handshake's holding register mutants (1 and 109 before)
are no longer drawn. Excerpt of the record run's report::

    PASS  mutants      2 of 2 items passed, 1535 s
    note: survivor 2 (all): rtl/engine_control.sv:85: u_engine_fwd.u_control.steps[4] stuck at 0 in 'steps <= LAST_STEP', in the logic of u_engine_fwd.u_control.go (Yosys's $le, pin A, bit 4 of 6)
    note: survivor 15 (all): rtl/survivor_store.sv:74: u_engine_fwd.u_traceback.read_buffer stuck at 1 in 'dec_en0 && read_buffer == b', in the logic of u_engine_fwd.u_survivor_store.dec_read0
    note: survivor 23 (all): rtl/clock_gate.sv:8: u_clock_reset.u_gate_ingress.en stuck at 1 at pin GATE of u_clock_reset.u_gate_ingress.u_cell
    note: survivor 90 (control): rtl/config_sync.sv:58: u_ring.u_config_sync.launch stuck at 1 as the condition of 'if (launch) begin', in the logic of u_ring.u_config_sync.hold_rel_cap_q

The RTL of commit 74db787 (ninth base), whose handshakes load their held data only when a request is sent, keeps
the draw's four survivors: the sign-off run of the ninth base's record run (commit d03b543) names 2, 15 and 23 over
all modules and 90 in control logic, with 90 now at ``rtl/config_sync.sv:62``::

    PASS  mutants      2 of 2 items passed, 3239 s
    note: survivor 90 (control): rtl/config_sync.sv:62: u_ring.u_config_sync.launch stuck at 1 as the condition of 'if (launch) begin', in the logic of u_ring.u_config_sync.hold_rel_cap_q

The unit bench ``hold_data_tb`` fails on mutant 90. With ``hold_rel_cap_q`` loaded at every ``ring_clk`` edge in a
copy of the RTL, it failed 59 of its 69 cases, where held data changed at an edge that sent no request. The sign-off's
mutant check runs only the top-level bench, on a flattened netlist in which no bench can name the hold registers, so
90 still counts as a survivor there.

The arguments below were written for the earlier draw's numbers, which the table gives.

The sign-off runs of the second and third bases (the release run at commit 7fb93e8 and the record run at commit
d8e5fb0) name the same six survivors, 1, 3, 14 and 23 over all modules and 90 and 109 in control logic. The draw
numbers the step count mutant 3, where this record gave it as 2.
The traceback RTL of commit 3600f2a (fifth base) changed no survivor: ``make mutants`` at 4 threads on it and the
sign-off runs of the fifth and sixth bases' record runs (commits 822dc6c and ec93dbf) name the same six, with 86.7%
over all modules and 90.0% in control logic.

.. list-table::
   :header-rows: 1
   :widths: 8 30 32 30

   * - Mutant
     - Place
     - Change
     - Outcome
   * - 1
     - ``u_ring.u_status_sync.hold_aborted_q``
     - loads in every core cycle
     - not visible at the ports, see below
   * - 3
     - ``u_engine_fwd.u_control.go``
     - ``steps[4]`` stuck at 0 in ``steps <= LAST_STEP``
     - equivalent, see below
   * - 14
     - ``u_engine_fwd.u_survivor_store.dec_read0``
     - buffer 1 read on port 0 whenever the traceback reads port 0
     - equivalent, see below
   * - 23
     - ``u_clock_reset.u_gate_ingress``
     - enable held at 1
     - equivalent (power only), see below
   * - 90
     - ``u_ring.u_config_sync.hold_rel_cap_q``
     - loads in every ring cycle
     - equivalent at the specified clocks, see below
   * - 91
     - ``u_engine_fwd.u_control.trellis_idle``
     - ``step_done`` stuck at 0
     - caught by ``+test=workload``
   * - 94
     - ``u_engine_fwd.u_trellis``, bank 0, state 8
     - start state compared against point 0 instead of 1
     - caught by ``+test=saturate``
   * - 100
     - ``u_engine_fwd.u_trellis``, bank 1, state 25
     - start state compare stuck at 0
     - caught by ``+test=saturate``
   * - 109
     - ``u_ring.u_status_sync.hold_aborted_q``
     - loads in every core cycle except at the request
     - not visible at the ports, see below

Fixes
=====

Mutant 91 makes the forward engine wait one cycle after each step's ``step_done`` before it starts the next step,
so a step takes 36 cycles at 16 lanes and the burst interval grows by 61 cycles. Every LLR stays correct. The
workload run printed the interval but never judged it, so it now fails above the specification's 2,200 cycles at
16 lanes, and the paced run fails above 2,400 cycles of latency. With mutant 91 the workload run gives::

    FIGURE burst_interval_cycles 2221
    BENCH FAIL workload: burst interval of 2221.0 cycles, over the limit of 2200

Its paced latency is 2,307 cycles, below 2,400. The latency check was seen to fail only on a copy of the bench with
its limit lowered to 2,300, on the same mutant.

Mutants 94 and 100 sit in the start-state compares of the forward trellis. A start compare reacts only to its own
state in its own bank, and the saturate set reached 16 of the 128 pairs of each engine. The set now has 128 bursts
after its three channel bursts, which take each of the 64 forward start states in two bursts in a row, one for each
metric bank, and each backward start state the same way. Mutant 94 fails at burst 4 (forward start state 0 in bank 0,
where it also starts state 8), and mutant 100 at burst 53 (forward state 25 in bank 1, which it never starts).

Arguments for the rest
======================

Holding registers (1, 109, 90). The status handshake loads its holding registers in the core cycle in which the
request toggles, and the ring takes them two to three ring cycles later. With mutant 1 or 109 the abort count goes on
following the core until that edge, so a read of ``BURSTS_ABORTED`` can show an abort up to about 15 core cycles
sooner. Either value is a count that the core held within the crossing time, and the interface specification bounds
only how late a change reaches the ring registers, so no read can be wrong. In the other direction the core loads the
held configuration at its fourth ``core_clk`` edge after the request toggles (its third before commit 74db787), at
most 40 ns later, while the mutant's holding register can first differ at the next ``ring_clk`` edge, 50 ns after the
toggle. The core copy is therefore the same in every cycle, as long as four core periods are shorter than one ring
period. Across a ring reset the mended core half takes no request that the reset made, so the mutant's reloads during
the reset reach no copy either. All three mutants break the
rule that held data stays stable while the other domain samples it, which matters to a flop that goes metastable or to
bits skewed across the capture edge. Zero-delay simulation cannot show this, and the mutant check simulates a
flattened netlist in which no bench can name these registers.

Step count (3). With bit 4 read as 0, a count of 61 compares as 45, so the step count no longer stops ``go`` after the
last step, and every count up to 60 gives the same result as before. ``go`` also needs ``z_ready``. The prefilter
makes one prefiltered sample for each step from 0 to 60, because ``prefilter_step`` stops at 60 and is cleared only
when a burst is taken, and each ``go`` consumes one. ``z_ready`` is therefore 0 from the 61st step until the engine
leaves ``RUN``, and the mutant never raises ``go``.

Extra survivor read (14). With ``read_buffer`` read as 1, buffer 1's decision SRAM also reads on port 0 while the
traceback reads buffer 0. The data goes into buffer 1's read register, which is not selected while ``read_buffer`` is
0, and the traceback uses port 0 data only two cycles after a read that it issued on the selected buffer. A trellis
write on the same port takes priority in that cycle. Only SRAM power changes.

Ingress clock gate (23). The gate is open in every cycle in which an ingress register can change: a beat offered, a
burst open or held, the store and header write pipelines and event pulses, a bank release pulse, and a change of the
core's ``enable``. In any other cycle each ingress register would load the value it already holds. The exceptions are
the burst store's write address and data registers, which may load new values while their write enable stays 0, and
``ready_prev_q``, which is read only together with ``in_valid_q`` and loads in the same edge as it. A free-running
clock therefore changes no port and only raises idle power, which the bench does not measure.

Results
=======

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Run
     - All modules (bar 26)
     - Control logic (bar 14)
     - Mutant check time
   * - RTL of 9b66b8a, cases before
     - 26 of 30
     - 15 of 20
     - 772 s
   * - same RTL, new cases and checks
     - 26 of 30
     - 18 of 20
     - 745 s

Coverage passed its bars in both runs, with 99.4% of lines and 99.1% of branches. In the mutant check's own build the
twelve runs without a mutant took 17.2 s of simulation together, against 9.4 s before, of which the saturate run took
5.4 s against 0.9 s. The bench check (``--only lock,design,bench``) passes all twelve runs, in 13.6 s of simulation.
The gate-level runs were not repeated. Judged by the gate-level logs of the last full sign-off run (19 s for the
saturate run with 19 bursts on the final netlist), the saturate run will take about 130 s on each netlist, close to
the gmsk run's 140 s to 150 s.

The five survivors above stay open. None of them changes an LLR or a register read beyond what the interface
specification allows, and the equivalence arguments are written, not proved.
