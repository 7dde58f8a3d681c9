Whole sign-off runs
===================

First run
---------

``signoff run signoff/okara_eq.toml -j 8`` ran in both modes at the three corners on the routed base of
``runs/route_base.rst`` (layout scripts of commit 1b9f587, configuration of commit 9b66b8a). It took 2,789 s on
8 threads, with about 23 GB at its peak. The run was made in a clone outside the project's folder, so the lock
check had no locked copy to compare with (``signoff lock`` passes in the project's folder). Verdict::

    SIGNOFF FAIL okara_eq (not signed off): 26 passed; failed: clocks, record; open: goals;
    not applicable: lock, frozen, rebuilt, levels, faults

Misses
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Check
     - Figure
     - Cause and action
   * - clocks
     - register clock pin slew 161.8 ps at the typical corner, against 150 ps, 37 of 20,690 pins, in both modes
     - Leaf buffers of the backward engine's tree stood up to 400 um from their registers, see below. Fixed in the
       clock tree step.
   * - record
     - ``runs/signoff.csv`` had no row
     - The next whole run is made with ``--record`` and the file committed.
   * - goals (open)
     - burst interval 2,161 cycles, latency 2,247 cycles
     - Listed in ``signoff/pending``. The locked goals are the 32-lane figures, and the requirements allow 2,200 and
       2,400 cycles at 16 lanes.

Every other check passed. Excerpts of the report::

    PASS  slack        42 of 42 items passed
    setup/func/ss_100C_1v60     0.83162 ns, u_engine_fwd.u_trellis.s1_survivor_q[301] to s2_magnitude_q[109]
    hold/func/ff_n40C_1v95      0.094414 ns, u_engine_fwd.u_traceback.last_x1[0] to u_engine_bwd.u_channel_table.prefilter_beats[256]/SCD
    port_skew/func/ss_100C_1v60/core_clk  0.28638 ns (at most 0.5), 0 of 178 port registers over
    PASS  coverage     lines 99.373 % (1109 of 1116), branches 99.14 % (461 of 465)
    PASS  power        307.6 mW on the run test=workload, mode func, corner tt_025C_1v80 (macros 125.0 mW)
    PASS  ir           VPWR 0.080167 % (at most 3), 1.44 mV
    PASS  drc          0 violations, 236 KLayout rules
    PASS  lvs          0 opens, 0 shorts
    PASS  routing      0 violations, 0 of 146272 signal nets open
    PASS  rtl          61 of 61 outputs, 19649 of 20690 register next states proved; 1041 rest on 20000 random cycles

Setup and hold slack in ns, worst over all paths, including those to and from ports. Every slack is positive, so the
total negative slack is 0 in every mode and corner.

==============  ===========  =========  ===========  =========
Corner          func setup   func hold  shift setup  shift hold
==============  ===========  =========  ===========  =========
ss, 100 C       0.832        0.373      20.768       0.373
tt, 25 C        2.580        0.191      22.580       0.191
ff, -40 C       3.249        0.094      23.249       0.094
==============  ===========  =========  ===========  =========

Clock slew
~~~~~~~~~~

The 37 pins are clocked by a few leaf buffers of the backward engine. One of them, a ``bufinv_16``, stood at
x 3,139 um while its 21 registers lie between x 2,728 and 2,783 um, with 0.10 pF of wire. The trellis regions are
inclusive, and the tree's cells join no region's group, so the legalizer after the builder moved every tree cell whose
registers lie inside a region out of it. The clock tree step now returns each tree cell whose loads centre in a region
to that centre and adds it to the region's group, before the tree's repair and legalization.

Each variant below was built from the same placed database (with ``THREADS=4``) and routed. Pins over the limit
come from an own session at the typical corner with the kit's nominal extraction rules, which gave the same 37 pins
as the sign-off for the base. Setup and hold are from the route stage's report.

============================================  ==============  ===========  ==========  ==========
Tree                                          Pins over       Latency      Setup, ss   Hold, ff
                                              150 ps, tt      tt (ns)      (ns)        (ns)
============================================  ==============  ===========  ==========  ==========
base                                          37              1.57-2.46    0.641       0.100 (a)
buffers every 150 um along the tree           41              3.45-4.96    -0.306      0.092
clock buffers only, ``clkbuf_16`` root        728             2.36-3.42    0.570       0.131
the router's own tree tuning, 0.18 ns aim     21              1.65-2.39    0.829       0.096
largest cells on slow branches, then tuning   21              1.56-2.45    0.675       0.124
tree cells returned to their regions          0               1.57-2.48    0.593       0.087
============================================  ==============  ===========  ==========  ==========

(a) with the flow's own extraction rules; every other figure of the table uses the kit's.

Buffers along the tree deepened it and moved the ingress gate's clock far ahead of the port registers, so the
``in_valid`` path to that gate's enable failed. The tuning step and the resizing left the leaves that stood far from
their registers. The last row is the flow's step from commit a557b12 on. Inner tree nodes still reach 0.49 ns of slew
at the typical corner, under the 0.75 ns limit, and sign-off judges the clock slew at register pins only.

Not done in this run
~~~~~~~~~~~~~~~~~~~~

- The lock comparison, for the reason above.
- ``frozen``, ``rebuilt``, ``levels`` and ``faults`` have nothing to judge: the design is one level with no frozen
  database, no committed views and no planted faults.

Second run
----------

``make signoff SIGNOFF_ARGS=--record THREADS=8`` from a clean clone at commit 1524feb, with the tree cells returned
to their regions, took 54 minutes, the sign-off command 2,953 s of it. The lock check compared the project with its
locked copy and passed. Verdict::

    SIGNOFF FAIL okara_eq (not signed off): 27 passed; failed: electrical; open: goals;
    not applicable: frozen, rebuilt, levels, faults, record
    fail slew/func/ss_100C_1v60: 2 pins over; worst clkbuf_9_14_0__0587_/A 0.9018 ns (at most 0.75),
        clkbuf_8_9_0__0587_/X 0.8996 ns (at most 0.75)

The clock check passed: no register clock pin is over 150 ps at the typical corner. Returning the tree cells to their
regions had lengthened one branch of the backward engine's tree, between a cell outside the trellis region and one
inside it, to 0.90 ns of slew at the slow corner. Every project check after the command passed: route check, scan
shift, four-state check, both equivalence proofs, power ratio (1.674 mW idle against 184.939 mW, 0.91%) and the
``out_*`` check at 9.615 ns (0.613 ns).

The clock tree step now gives each tree cell whose loads see more than 0.25 ns at the slow corner, by the placement
estimate, the largest cell of its kind, in two passes (188 and 38 cells). Routed with it, two data pins that the
repair after the tree had put behind large inverters reached 0.82 and 0.78 ns at the slow corner with the kit's
maximum extraction rules, where the repair's estimate with its 20% slew margin had passed them. The repair after
the tree and at global route now keeps 30% in hand. Both changes were judged on the routed design with the slow
corner's slew read from an own session (``THREADS=4``):

=============================================  ==========================  ==========================  ==========  ========
Layout                                         Pins over 0.75 ns, ss       Register clock pins over    Setup, ss   Hold, ff
                                                                           150 ps, tt                  (ns)        (ns)
=============================================  ==========================  ==========================  ==========  ========
tree cells returned to regions (second run)    2 (tree, 0.87 ns)           0                           0.593       0.087
and the largest cells on slow branches         2 (data, 0.82 ns)           0                           0.727       0.105
and 30% slew margin in the repair              0                           0                           0.126       0.109
=============================================  ==========================  ==========================  ==========  ========

The larger margin costs 0.6 ns of setup slack on the trellis paths (``u_engine_fwd.u_trellis.s2_magnitude_q``),
because the repair buffers more nets on them. It is taken for now, since the design then meets every limit, and it
leaves revision B's margin short (below).

Third run
---------

``make signoff SIGNOFF_ARGS=--record THREADS=8`` from a clean clone at commit b5a7a9b took 54 minutes, the sign-off
command 2,987 s of it. It wrote ``runs/signoff.csv``, which is committed. Verdict::

    SIGNOFF FAIL okara_eq (not signed off): 27 passed; failed: electrical; open: goals;
    not applicable: frozen, rebuilt, levels, faults, record
    fail slew/func/ss_100C_1v60: 2 pins over; worst load_slew52191/A 0.7518 ns (at most 0.75),
        u_engine_fwd.u_trellis.table_negated[71]$_DFF_P_/SCE 0.7515 ns (at most 0.75)

The clock tree's pins are now under both limits (register clock pins at most 99.3 ps at the typical corner). The two
pins over lie on one net of the ``scan_en`` tree, driven by a ``buf_12`` that the repair after the clock tree added
(``load_slew52190``), and are 1.8 ps over. The flow's estimate with its 30% margin put them under the limit. An own
session with the kit's maximum rules seemed to agree, but it held ``scan_en`` at 0 and so timed no slew on that net at
all (``route_slew_repair.rst``). The miss was listed in ``signoff/pending``. Every project check after the command
passed.

Global routing of the third run leaves 10 gcell edges over their adjusted capacity after the full route (at most 2
tracks each), and 30 edges by 31 tracks after its last incremental update for the timing repair. Detailed routing
clears them with no violation.

Fourth run
----------

The routed database now goes through the slew repair of ``route_slew_repair.rst`` before finishing. It buffered the
same 11 nets as on the third run's layout, from a worst slew of 0.754 ns to 0.673 ns by the flow's extraction, and the
layout is otherwise the third run's. ``make signoff SIGNOFF_ARGS=--record THREADS=8`` from a clean clone at commit
30bf8a4 took 58 minutes, the sign-off command about 2,900 s of it. ``runs/signoff.csv`` was written and is committed.
Verdict::

    SIGNOFF OPEN okara_eq (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults,
    record

Every check that judges the layout passes. Only the two goals stay open, as listed in ``signoff/pending``, because
the locked goals are the 32-lane figures. Excerpts of the report::

    PASS  electrical   19 of 19 items passed
    slew/func/ss_100C_1v60      0 pins over
    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    slew/func/tt_025C_1v80      99.301 ps (at most 150), 0 of 20690 pins over
    port_skew/func/ss_100C_1v60/core_clk  0.29667 ns (at most 0.5), 0 of 178 port registers over
    PASS  routing      0 of 145360 signal nets open, 0 violations, 0 shorts
    PASS  drc          ran 236 KLayout rules, 0 markers
    PASS  lvs          compared 640812 instances, 145499 nets and 145 ports; 0 opens, 0 shorts
    PASS  ir           VGND 0.079778 % (at most 3), 1.44 mV
    PASS  power        302.9 mW on the run test=workload, mode func, corner tt_025C_1v80
    PASS  coverage     lines 99.373 % (1109 of 1116), branches 99.14 % (461 of 465)
    PASS  rtl          1042 of 62880 compare points rest on 20000 random cycles
    OPEN  goals        bench_burst_interval_cycles 2161 (at most 1200), bench_latency_cycles 2247 (at most 1400)

Setup and hold slack in ns, worst over all paths. Every slack is positive, so the total negative slack is 0 in every
mode and corner.

==============  ===========  =========  ===========  ==========
Corner          func setup   func hold  shift setup  shift hold
==============  ===========  =========  ===========  ==========
ss, 100 C       0.408        0.496      20.864       0.325
tt, 25 C        2.868        0.232      22.665       0.191
ff, -40 C       3.398        0.120      23.381       0.104
==============  ===========  =========  ===========  ==========

Every project check after the command passed: the route check (worst slew 0.673 ns with the test inputs free, setup
+0.126 ns and hold +0.109 ns by the flow's extraction), the scan shift of the routed netlist (8 chains, 2,650 shift
cycles), the four-state check, both equivalence proofs, the power ratio (1.707 mW idle against 186.604 mW, 0.91%),
the clock report and the ``out_*`` check at 9.615 ns (setup 0.855 ns, hold 0.550 ns).

==========================  ===================  ===================  ===================  ===================
Figure                      First run            Second run           Third run            Fourth run
==========================  ===================  ===================  ===================  ===================
setup, func ss (ns)         0.832                0.757                0.407                0.408
hold, worst (ns)            0.094                0.005                0.104                0.104
clock pins over 150 ps      37                   0                    0                    0
pins over 0.75 ns           0                    2                    2                    0
power, workload (mW)        307.6                301.3                302.9                302.9
idle power ratio            0.87% (own run)      0.91%                0.91%                0.91%
``out_*`` at 9.615 ns       0.811 (own run)      0.613                0.854                0.855
wire length (um)            7,734,601            7,639,972            8,314,775            8,314,904
==========================  ===================  ===================  ===================  ===================

Not done in this run
~~~~~~~~~~~~~~~~~~~~

- The two goals, for the reason above.
- ``frozen``, ``rebuilt``, ``levels`` and ``faults`` have nothing to judge, as in the first run.
- The DRC deck does not check density, by the sign-off's own note.

Fifth run
---------

``make signoff SIGNOFF_ARGS=--record THREADS=8`` ran in the project's folder on a build made from an empty build
folder at commit 0c132ab, which holds the corrected limits: the 16-lane goals for burst interval (at most 2,200
cycles) and latency (at most 2,400 cycles), and the frozen outline as a goal on die area. The layout is the fourth
run's, rebuilt by ``make``, and every figure came out equal to it, so ``runs/signoff.csv`` did not change. The run
took 43 minutes on 8 threads. Verdict::

    SIGNOFF PASS okara_eq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Excerpts of the report::

    PASS  lock         2 of 2 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  goals        4 of 4 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    PASS  routing      6 of 6 items passed
    figures: setup_slack_ns=0.40817 hold_slack_ns=0.104073 power_mw=302.89 ir_drop_pct=0.0798
             clock_skew_ns=0.972 port_skew_ns=0.297 clock_slew_ps=99.3 utilisation_pct=57.6

Every project check after the command passed, with the fourth run's figures: the route check (setup +0.126 ns and
hold +0.109 ns by the flow's extraction, worst slew 0.673 ns), the scan shift (8 chains, 2,650 shift cycles), the
four-state check, both equivalence proofs, the power ratio (0.91%), the clock report and the ``out_*`` check at
9.615 ns. This run signs off revision A. The ``placed_setup_slack`` row stays in ``signoff/pending``, since it is the
project's own check of the placed database and the sign-off command does not judge it.

Revision B, first run
---------------------

``signoff run signoff/okara_eq_b.toml -j 8 --record`` ran at commit f8d611b on ECO round 1
(``runs/revb_round1.rst``), built by ``make eco-b`` from the base of the fifth run. It took 52 minutes on 8 threads.
Verdict::

    SIGNOFF FAIL okara_eq_b (not signed off): 28 passed; failed: power, ir; not applicable: rebuilt, levels, faults,
    record

The power check failed on its period item, and IR drop failed with it because it is judged at that power::

    FAIL  power        3 of 4 items passed
            fail period/core_clk: the workload test=workload runs core_clk at 10 ns, and the mode func signs it off at
            9.615 ns; pass the bench that period in power.workload

The testbench takes its core period from ``+period_ns``, so the configuration now names the workload as
``test=workload +period_ns=9.615``. ``power`` and ``ir`` were then run on their own with ``--record``
(``signoff run signoff/okara_eq_b.toml --only power,ir --record``). Both passed: 312.2 mW on the
workload at 9.615 ns and 0.081% (1.46 mV) of static drop on ``VPWR``. A whole run with the corrected configuration has not been made.

Every other check passed, among them ``frozen`` (6 of 6), ``goals`` (both ECO goals, 0.0076% added or resized and
0.0028% moved, and the three goals of revision A), ``slack``, ``clocks``, ``electrical``, ``equiv``, ``rtl``,
``routing``, ``antenna``, ``drc`` and ``lvs``.

==============  ===========  =========  ===========  ==========
Corner          func setup   func hold  shift setup  shift hold
==============  ===========  =========  ===========  ==========
ss, 100 C       0.170        0.496      20.864       0.325
tt, 25 C        2.593        0.232      22.665       0.191
ff, -40 C       3.205        0.120      23.381       0.104
==============  ===========  =========  ===========  ==========

The project's checks that ran on the round are the change count, the supply-wire check, both equivalence proofs and
the scan shift of its netlist (8 chains, 2,650 shift cycles). The power ratio, the clock report and the port check
did not run on it.

Release runs on the frozen base
-------------------------------

``signoff run signoff/okara_eq.toml --release -j 6`` ran on the layout of the fifth run (rebuilt from an empty build
folder at commit 0c132ab) with the files of commit 9e19508, whose changes since 0c132ab touch neither the design nor
the flow. It took 57 minutes, most of it in DRC. The release bars add the comparison with ``runs/signoff.csv`` and
leave out the extra benches, and the row in ``signoff/pending`` did not stop it::

    PASS  record       18 of 18 items passed
    PASS  goals        4 of 4 items passed
    PASS  drc          3 of 3 items passed, 3386 s
    SIGNOFF PASS okara_eq: 30 passed; not applicable: frozen, rebuilt, levels, faults

``signoff run signoff/okara_eq_b.toml --release -j 6`` then ran on ECO round 1 of the same build with the files of
commit 209231b, which adds the whole sign-off of both revisions to ``make signoff``. It took 56 minutes. It is the
first whole run of revision B with the workload at 9.615 ns::

    PASS  frozen       6 of 6 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        6 of 6 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS okara_eq_b: 31 passed; not applicable: rebuilt, levels, faults

==================================  ======================  ==============================
Figure                              okara_eq, 10 ns         okara_eq_b, 9.615 ns
==================================  ======================  ==============================
setup, func ss / tt / ff (ns)       +0.408 / 2.868 / 3.398  +0.170 / 2.593 / 3.205
hold, func ss / tt / ff (ns)        +0.496 / 0.232 / 0.120  +0.496 / 0.232 / 0.120
hold, shift ss / tt / ff (ns)       +0.325 / 0.191 / 0.104  +0.325 / 0.191 / 0.104
power on the workload (mW)          302.9                   312.2
static IR drop                      0.080% (1.44 mV)        0.081% (1.46 mV)
clock skew, port skew (ns)          0.972, 0.297            0.972, 0.297
clock pin slew at tt (ps)           99.3                    99.3
mutants caught, all and control     86.7%, 90.0%            86.7%, 90.0%
lines and branches covered          99.4%, 99.1%            99.4%, 99.1%
instances resized, moved, added     base                    11, 4, 0
share of 144,529 counted instances  base                    0.0076% resized, 0.0028% moved
==================================  ======================  ==============================

Both runs were made on databases that the build of that day had made, the round in a clone, and not by one
``make signoff`` from an empty folder, which follows below.

Release run
-----------

``make THREADS=8 signoff SIGNOFF_ARGS=--release`` ran at commit 4fe87dd in a checkout with no local change, from an
empty build folder. It rebuilt revision A to GDS and its views, signed off ``okara_eq`` with the release bars, ran
revision A's own checks, ran ECO round 1 on four threads, built revision B's views, signed off ``okara_eq_b`` with the
release bars and ran revision B's own checks. It took 129 minutes in all, of which the flow to GDS took about
6 minutes. The rebuilt base equals the frozen one (the same MD5 sum of ``build/flow/eco/eco.def`` and
``build/flow/final/final.def`` as the fifth run's build), and the rebuilt round equals the round of the runs above
(the same sum of ``build/eco_b/round1/final.def``), so every figure repeats theirs.

Verdicts::

    SIGNOFF PASS okara_eq: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS okara_eq_b: 31 passed; not applicable: rebuilt, levels, faults

Project checks of revision A: route check pass (setup +0.407 ns, hold +0.119 ns at the fast corner, by the
sign-off's extraction rules), scan shift pass (8 chains, 2,650 shift cycles), four-state check pass (4,722 core and
944 ring samples), both equivalence proofs pass, power ratio 0.91% (1.707 mW idle against 186.604 mW), clock report
written, ``out_*`` at 9.615 ns met (+0.855 ns setup, +0.550 ns hold at ``out_ready``).

Project checks of revision B: change count pass (0 added, 11 resized, 4 moved, 0 removed of
144,529 counted instances, and 20 new fill cells, which are not counted), supply wires unchanged (75,389 on ``VGND``
and 77,139 on ``VPWR``), the round's netlist proved equal to the RTL and to revision A's layout netlist, scan shift
pass (8 chains, 2,650 shift cycles), power ratio 0.91% at 9.615 ns (1.757 mW idle against 194.062 mW), clock report
written, ``out_*`` met (+0.855 ns setup, +0.550 ns hold at ``out_ready``). The ``make`` target ended with status 0.

This run is Release 1.0.

Second base
-----------

``make THREADS=8 signoff SIGNOFF_ARGS=--record`` ran at commit 979146e in a checkout with no local change, on the
build folder of the earlier runs at commits c44c4ae (``make THREADS=8 placed-slack route-check``) and 5497258; its
placement and every stage after it were rebuilt, since the scan stitch had changed. It rebuilt the second base to GDS and its views, signed off
``okara_eq``, ran revision A's own checks, ran ECO round 1 on the new base, built revision B's views, signed off
``okara_eq_b`` and ran revision B's own checks, and renewed ``runs/signoff.csv``. The record bars replace the
comparison with the old ``runs/signoff.csv``, so the ``record`` check is not applicable in this run.

An earlier record run at commit 5497258 was stopped after its crossing check failed: the scan stitch had put
``u_clock_reset.u_hs_ring_sync.stage1_q`` last before a change of clock domain, where lockup latch ``scan_lockup_3``
took its output. Every other check of that run that had ended passed. Commit 979146e moves such a stage ahead in its
run, and ``signoff run signoff/okara_eq.toml --only crossings,structure,equiv`` on the rebuilt layout passed before the
record run started.

Revision A::

    PASS  crossings    5 of 5 items passed
    PASS  slack        42 of 42 items passed
    PASS  drc          3 of 3 items passed, 3236 s
    SIGNOFF PASS okara_eq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Project checks of revision A: route check pass (setup +0.336 ns at the slow corner, hold +0.124 ns at the fast one, by
the sign-off's extraction rules), scan shift pass (8 chains of 2,592 or 2,593 flops, 2,657 shift cycles), four-state
check pass (4,722 core and 944 ring samples), both equivalence proofs pass, power ratio 1.02% (1.908 mW idle against
187.933 mW), clock report written, ``out_*`` at 9.615 ns met (+0.815 ns setup, +0.960 ns hold at ``out_ready``).

Revision B, on ECO round 1 of the second base (1 cell resized, 1 moved)::

    PASS  frozen       6 of 6 items passed
    PASS  drc          3 of 3 items passed, 3128 s
    PASS  goals        6 of 6 items passed
    SIGNOFF PASS okara_eq_b: 30 passed; not applicable: rebuilt, levels, faults, record

Project checks of revision B: change count pass (0 added, 1 resized, 1 moved, 0 removed of 147,014 counted
instances), supply wires unchanged (75,329 on ``VGND`` and 77,089 on ``VPWR``), the round's netlist proved equal to
the RTL and to revision A's layout netlist, scan shift pass (8 chains, 2,657 shift cycles), power ratio 1.01% at
9.615 ns (1.967 mW idle against 195.440 mW), clock report written, ``out_*`` met (+0.815 ns setup, +0.960 ns hold at
``out_ready``). No check failed, and the run took 139 minutes.

==================================  ======================  ==============================
Figure                              okara_eq, 10 ns         okara_eq_b, 9.615 ns
==================================  ======================  ==============================
setup, func ss / tt / ff (ns)       +0.338 / 2.729 / 3.272  +0.136 / 2.537 / 3.080
hold, func ss / tt / ff (ns)        +0.474 / 0.227 / 0.125  +0.474 / 0.227 / 0.125
hold, shift ss / tt / ff (ns)       +0.474 / 0.227 / 0.125  +0.474 / 0.227 / 0.125
power on the workload (mW)          304.0                   313.4
static IR drop                      0.080% (1.44 mV)        0.081% (1.46 mV)
clock skew, port skew (ns)          1.250, 0.291            1.250, 0.291
clock pin slew at tt (ps)           104.3                   104.3
mutants caught, all and control     86.7%, 90.0%            86.7%, 90.0%
lines and branches covered          99.4%, 99.1%            99.4%, 99.1%
utilization after routing           57.9%                   57.9%
instances resized, moved, added     base                    1, 1, 0
share of 147,014 counted instances  base                    0.0007% resized, 0.0007% moved
==================================  ======================  ==============================

The worst setup path of revision A at the slow corner is a port path, ``scan_in[5]`` into the scan input of the first
flop of chain 5, whose input delay is 40% of the period in the functional mode; the worst register-to-register path
has +0.548 ns by the clock report. The sign-off's clock skew is 1.250 ns, against 0.972 ns on the first base, since
the second base's forward trellis registers reach 4.738 ns at the slow corner (``doc/specification.rst``, Insertion
delay); no limit applies to it. The release bars were run on the second base afterwards (below).

Release run of the second base
------------------------------

``make THREADS=8 signoff SIGNOFF_ARGS=--release`` ran at commit 7fb93e8 in a fresh clone with no local change, on a
new machine, from an empty build folder. The commits since 979146e change comments, records and documents; the
rebuilt ``build/flow/final/final.def`` has the MD5 sum 96e48c9e... of the earlier builds of the second base. The run
rebuilt revision A to GDS and its views, signed off ``okara_eq`` with the release bars, ran revision A's own checks,
ran ECO round 1, built revision B's views, signed off ``okara_eq_b`` with the release bars and ran revision B's own
checks. It took 2 h 13 min (``/usr/bin/time``), with a peak resident size of 27.4 GB, and ended with status 0.

Verdicts::

    PASS  drc          3 of 3 items passed, 3032 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS okara_eq: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  frozen       6 of 6 items passed, 724 s
    PASS  drc          3 of 3 items passed, 2948 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS okara_eq_b: 31 passed; not applicable: rebuilt, levels, faults

Figures of revision A: setup +0.338 ns, hold +0.125 ns, power 304.02 mW, burst interval 2,161 cycles, latency
2,247 cycles; of revision B at 9.615 ns: setup +0.136 ns, hold +0.125 ns, power 313.42 mW. Project checks of revision
A: route check pass (slow max +0.336 ns, fast min +0.124 ns, worst slew 0.687 ns with the test controls free), scan
shift pass (8 chains, 2,657 shift cycles), four-state check pass (4,722 core and 944 ring samples), both equivalence
proofs pass, power ratio 1.02% (1.908 mW against 187.933 mW), ``out_*`` at 9.615 ns met (+0.815 ns setup, +0.960 ns
hold). Project checks of revision B: change count pass (0 added, 1 resized, 1 moved, 0 removed of 147,014 counted
instances), supply wires unchanged (75,329 on ``VGND``, 77,089 on ``VPWR``), both equivalence proofs pass, scan shift
pass, power ratio 1.01% (1.967 mW against 195.440 mW), ``out_*`` met. Every figure equals the record run's. The
hand-off views' clock-to-output spans 2.944 to 6.278 ns in the slow view and 1.066 to 2.241 ns in the fast one, each
corner written in a session of its own (``build/handoff/a/views_check.txt``). This run is Release 2.0.

Record run of the third base
----------------------------

The third base changes the clock tree only (``route_clock_tree.rst``, third base). A first record run at commit
d8e5fb0, with the regions taken off but the ring clock's root left where the builder put it, gave SIGNOFF PASS on
``okara_eq`` (29 passed, setup +0.435 ns, hold +0.139 ns) and passed revision A's own checks. It was stopped during
revision B, because its ECO round read the worst port path 138 ps below sign-off and resized one cell for it
(``timing_correlation.rst``, third base), and because its ring clock root stood 650 um from the pin. Both were
mended (commits 4b5bbe8 and a418a59), and that layout is not kept.

``make THREADS=8 signoff SIGNOFF_ARGS=--record`` then ran at commit a418a59 in a fresh clone from an empty build
folder. It rebuilt revision A (``final.def`` MD5 249a7791..., the same as the routed trial 6 before it), signed off
``okara_eq``, ran revision A's own checks, ran ECO round 1, built revision B's views, signed off ``okara_eq_b`` and ran
revision B's own checks. It took 2 h 4 min (``/usr/bin/time``), with a peak resident size of 27.4 GB, and ended with
status 0. CI (``.ci/run`` with an empty home folder) ran on the same commit beside it and passed in 21 min 31 s.

Verdicts::

    PASS  drc          3 of 3 items passed, 2527 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS okara_eq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS  frozen       6 of 6 items passed, 689 s
    PASS  drc          3 of 3 items passed, 3146 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS okara_eq_b: 30 passed; not applicable: rebuilt, levels, faults, record

Setup and hold slack in ns, worst over all paths:

==============================  =====================  =====================
Item                            Revision A, 10 ns      Revision B, 9.615 ns
==============================  =====================  =====================
setup, func, ss / tt / ff       +0.881 / +2.840 /      +0.650 / +2.573 /
                                +3.383                 +3.191
hold, func, ff                  +0.140                 +0.140
hold, shift, ff                 +0.101                 +0.101
power on the workload, tt       299.83 mW              309.06 mW
static IR drop                  0.080% (1.436 mV)      0.081% (1.463 mV)
port skew                       0.322 ns               0.322 ns
clock pin slew, tt              97.0 ps                97.0 ps
==============================  =====================  =====================

Project checks of revision A: route check pass (slow max +0.881 ns, fast min +0.140 ns, worst slew 0.677 ns with the
test controls free), scan shift pass (8 chains, 2,657 shift cycles), four-state check pass (4,722 core and 944 ring
samples), both equivalence proofs pass, power ratio 1.08% (1.980 mW against 183.703 mW), ``out_*`` at 9.615 ns met
(+0.802 ns setup, +0.885 ns hold). Project checks of revision B: change count pass (nothing added, resized, moved or
removed of 142,812 counted instances), supply wires unchanged (75,329 on ``VGND``, 77,089 on ``VPWR``), both
equivalence proofs pass, scan shift pass, power ratio 1.07% (2.042 mW against 191.040 mW), ``out_*`` met. The
hand-off views' clock-to-output spans 2.906 to 6.476 ns in the slow view and 1.054 to 2.330 ns in the fast one, each
corner written in a session of its own (``build/handoff/a/views_check.txt``), and revision B's views give the same
figures. ``make timing-correlation CORRELATION_DIR=build/signoff/okara_eq`` on the same build passed (1.8 ps and 0.4
ps). The worst hold is now in shift mode at ff (+0.101 ns, against +0.125 ns on the second base); the routed hold
stage keeps 0.03 ns.

Not run on the third base: a release run, and a rebuild on another machine.

Record run of the fourth base
-----------------------------

The fourth base places the trellis compare-select networks with room, ends the global-route stage with three more
updates and takes the scan inputs' setup checks out of the functional constraints (``route_global_congestion.rst``,
runs 16 to 21). ``make THREADS=8 signoff SIGNOFF_ARGS=--record`` ran at commit df9a20f in a fresh clone from an empty
build folder. It rebuilt revision A (``final.def`` MD5 f448a197..., ``eco.def`` MD5 e6f2059b...; the synthesized
netlist is byte for byte the third base's), ran revision A's own checks, ran ECO round 1, built revision B's views,
signed off ``okara_eq_b`` and ran revision B's own checks. It took 1 h 56 min (``/usr/bin/time``), with a peak
resident size of 27.3 GB, and ended with status 2, because its sign-off run of ``okara_eq`` had been killed by the
kernel's out-of-memory guard 23 minutes in, after 24 of its checks had passed: CI and two placement trials were running
beside it. ``signoff run signoff/okara_eq.toml -j 8 --record`` then ran alone on the same build folder (47 min, peak
24.1 GB) and gave SIGNOFF PASS. Every project check of both revisions passed in the make run.

Verdicts::

    PASS  drc          3 of 3 items passed, 2780 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS okara_eq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS  frozen       6 of 6 items passed, 813 s
    PASS  drc          3 of 3 items passed, 3258 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS okara_eq_b: 30 passed; not applicable: rebuilt, levels, faults, record

Setup and hold slack in ns, worst over all paths:

==============================  =====================  =====================
Item                            Revision A, 10 ns      Revision B, 9.615 ns
==============================  =====================  =====================
setup, func, ss / tt / ff       +0.809 / +2.819 /      +0.424 / +2.434 /
                                +3.376                 +3.167
hold, func, ff                  +0.112                 +0.112
hold, shift, ff                 +0.112                 +0.112
power on the workload, tt       298.24 mW              307.41 mW
static IR drop                  0.080% (1.436 mV)      0.081% (1.463 mV)
port skew                       0.481 ns               0.481 ns
clock pin slew, tt              97.5 ps                97.5 ps
==============================  =====================  =====================

Project checks of revision A: global route overflow pass (0 after the full route and after the last update), route
check pass (slow max +0.807 ns, fast min +0.112 ns, worst slew 0.675 ns with the test controls free), scan shift pass
(8 chains, 2,657 shift cycles), four-state check pass (4,722 core and 944 ring samples), both equivalence proofs pass,
power ratio 0.97% (1.763 mW against 182.053 mW), ``out_*`` at 9.615 ns met (+0.583 ns setup, +1.128 ns hold).
Project checks of revision B: change count pass (nothing added, resized, moved or removed of 143,258 counted
instances), supply wires unchanged (75,329 on ``VGND``, 77,089 on ``VPWR``), both equivalence proofs pass, scan
shift pass, power ratio 0.96% (1.817 mW against 189.331 mW), ``out_*`` met. The hand-off views' clock-to-output spans
2.655 to 6.655 ns in the slow view and 0.957 to 2.350 ns in the fast one, each corner written in a session of its own
(``build/handoff/a/views_check.txt``), and revision B's views give the same figures. The flow's route check and the
sign-off agree within 2.4 ps of setup at ss and 0.3 ps of hold at ff on the worst 100 endpoints of each side
(``timing_correlation.rst``, fourth base). Against the third base, setup at ss fell from +0.881 to +0.809 ns and the
worst hold rose from +0.101 to +0.112 ns; the port skew rose from 0.322 to 0.481 ns.

The layout and congestion pictures (``doc/layout.png``, ``doc/congestion.png``) were drawn from this build by the
commands of ``make layout-image`` and ``make congestion-image``, run directly, so that make did not touch the build
while the sign-off ran.

Not run on the fourth base: a release run, and a rebuild on another machine.

Record run of the fifth base
----------------------------

The fifth base changes the traceback's RTL (``placed_timing.rst``, fifth base) and nothing in the flow. ``make
THREADS=8 signoff SIGNOFF_ARGS=--record`` ran at commit 822dc6c in a fresh clone from an empty build folder. It
placed exactly as the fifth base's trial (``placed.def`` MD5 841384a6...), rebuilt revision A (``eco.def`` MD5
81c6a268..., ``final.def`` MD5 2dfc6660...) and gave SIGNOFF PASS on ``okara_eq`` (29 passed; not applicable: frozen,
rebuilt, levels, faults, record). Every project check of revision A passed; the global route overflow check printed
its 4 edges and passed on the ``flow:global_route`` row. ECO round 1 found no endpoint under its margin at 9.615 ns
(worst +0.412 ns by its own timer) and changed nothing. The sign-off run of ``okara_eq_b`` was killed by the kernel's
out-of-memory guard after 25 of its 30 checks had passed (routing, lvs, rtl, drc and goals had not ended), while a
clock tree trial and its clock report ran beside it; revision B's own checks then all passed (nothing of 144,034
counted instances changed, supply wires unchanged, both equivalence proofs, scan shift, power ratio 1.13%, ``out_*``
met). The run took 1 h 43 min with a peak resident size of 26.5 GB and ended with status 2. Its sign-off of revision
B was not run again, because the sixth base, below, replaced the fifth, and its ``runs/signoff.csv`` was not committed.

Revision A of the fifth base, by that run: setup at ss, tt and ff +0.673, +2.341 and +3.043 ns (worst path from the
forward difference SRAM's read pin ``dout0[11]`` to its read register), hold +0.113 ns at ff in both modes, 302.1 mW,
static IR drop 0.080% (1.44 mV), port skew 0.454 ns, clock pin slew 92.0 ps at tt, power ratio 1.14% (2.126 mW idle,
186.063 mW sustained), ``out_*`` at 9.615 ns +0.640 ns setup and +1.040 ns hold. Its clock tree, with the gates where
the builder moved them, spread the register latency over 1.032 ns at ss (``route_clock_tree.rst``, fifth and sixth
bases).

Record run of the sixth base
----------------------------

The sixth base is the fifth base with the unit clock gates held where global placement puts them while the tree is
built (``route_clock_tree.rst``, fifth and sixth bases). ``make THREADS=8 signoff SIGNOFF_ARGS=--record`` ran at
commit ec93dbf in a fresh clone from an empty build folder, with no other large job on the machine. It placed as the fifth
base (``placed.def`` MD5 841384a6...), rebuilt revision A (``eco.def`` MD5 7154b929..., the trial's;
``final.def`` MD5 7cd000e2...), ran revision A's own checks, ran ECO round 1, built revision B's views, signed off
``okara_eq_b`` and ran revision B's own checks. It took 2 h 0 min (``/usr/bin/time``), with a peak resident size of
27.2 GB, and ended with status 0.

Verdicts::

    PASS  drc          3 of 3 items passed, 2778 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS okara_eq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS  frozen       6 of 6 items passed, 662 s
    PASS  drc          3 of 3 items passed, 2702 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS okara_eq_b: 30 passed; not applicable: rebuilt, levels, faults, record

Setup and hold slack in ns, worst over all paths:

==============================  =====================  =====================
Item                            Revision A, 10 ns      Revision B, 9.615 ns
==============================  =====================  =====================
setup, func, ss / tt / ff       +1.036 / +2.495 /      +0.651 / +2.303 /
                                +3.141                 +2.948
hold, func, ff                  +0.126                 +0.126
hold, shift, ff                 +0.126                 +0.126
power on the workload, tt       299.85 mW              309.1 mW
static IR drop                  0.080% (1.436 mV)      0.081% (1.46 mV)
port skew                       0.297 ns               0.297 ns
clock pin slew, tt              99.6 ps                99.6 ps
==============================  =====================  =====================

The worst setup path at the slow corner is the ``out_ready`` port path into the egress registers in both revisions;
at the typical and fast corners it is a forward difference SRAM's read into its read register. Project checks of
revision A: global route overflow listed (2 edges after the full route and after the last update, the row
``flow:global_route``), route check pass (slow max +1.035 ns, fast min +0.126 ns, worst slew 0.659 ns with the test
controls free), scan shift pass (8 chains, 2,656 shift cycles), four-state check pass (4,722 core and 944 ring
samples), both equivalence proofs pass, power ratio 0.88% (1.613 mW against 183.754 mW), ``out_*`` at 9.615 ns met
(+0.668 ns setup, +1.070 ns hold). Project checks of revision B: change count pass (nothing added, resized, moved or
removed of 142,544 counted instances), supply wires unchanged (75,329 on ``VGND``, 77,089 on ``VPWR``), both
equivalence proofs pass, scan shift pass, power ratio 0.87% (1.661 mW against 191.101 mW), ``out_*`` met. The
hand-off views' clock-to-output spans 2.650 to 6.444 ns in the slow view and 0.959 to 2.221 ns in the fast one, each
corner written in a session of its own (``build/handoff/a/views_check.txt``), and revision B's views give the same
figures. The flow's route check and the sign-off agree within 2.5 ps of setup at ss and 0.3 ps of hold at ff on the
worst 100 endpoints of each side (``timing_correlation.rst``, sixth base). Against the fourth base, setup at ss rose
from +0.809 to +1.036 ns (revision B from +0.424 to +0.651 ns), the worst hold from +0.112 to +0.126 ns, and the port
skew fell from 0.481 to 0.297 ns.

The layout and congestion pictures (``doc/layout.png``, ``doc/congestion.png``) were drawn from this build by the
commands of ``make layout-image`` and ``make congestion-image``, run directly, so that make did not touch the build
while the sign-off ran.

Not run on the sixth base: a release run (``signoff/pending`` holds ``flow:global_route``), and a rebuild on another
machine.

