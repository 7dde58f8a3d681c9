Runs
====

Each row is a run that decided something. Figures are at the slow corner (ss, 100 C, 1.60 V) with 5% derates, 0.3 ns
of setup uncertainty and the SRAMs' typical view with 10% derate, so every figure on an SRAM path is an estimate.
Hold is at the fast corner. Area is standard cells without the 13 SRAMs.

.. list-table::
   :header-rows: 1
   :widths: 22 12 9 9 9 10 8 10 11

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cells
     - Record
   * - first synthesis, 32 and 16 lanes
     - synthesis
     - -0.93 / -0.70 (estimate)
     - not read
     - not run
     - not run
     - not run
     - 121,929 / 98,807
     - ``synthesis_counts.rst``
   * - first placement, 32 lanes
     - placement
     - -1.246
     - -36.83
     - not run
     - not run
     - not run
     - 121,929
     - ``placed_timing.rst``
   * - first placement, 16 lanes
     - placement
     - -3.182
     - -194.8
     - not run
     - not run
     - not run
     - 98,807
     - ``placed_timing.rst``
   * - placement after timing changes, 16 lanes
     - placement
     - -0.066
     - -0.069
     - not run
     - not run
     - not run
     - 113,864
     - ``placed_timing.rst``
   * - clock tree and route, gates at unit centres
     - detailed route
     - not kept
     - not kept
     - not kept
     - not kept
     - 0
     - 113,864
     - ``route_clock_tree.rst``
   * - routed base, first hooks
     - GDS
     - +0.482
     - 0
     - +0.050
     - 17 tracks
     - 0
     - 113,864
     - this page
   * - routed base, test controls freed for repair
     - GDS
     - +0.832
     - 0
     - +0.094
     - 2 tracks
     - 0
     - 113,864 synthesized
     - ``route_base.rst``
   * - first whole sign-off, commit 9b66b8a
     - sign-off
     - +0.832
     - 0
     - +0.094
     - 2 tracks
     - 0
     - 113,864
     - ``signoff_runs.rst``
   * - tree cells returned to their regions, commit 1524feb
     - sign-off
     - +0.757
     - 0
     - +0.005
     - not read
     - 0
     - 113,864
     - ``signoff_runs.rst``
   * - tree drivers enlarged, 30% slew margin, commit b5a7a9b
     - sign-off
     - +0.407
     - 0
     - +0.104
     - 10 edges (30 after repair)
     - 0
     - 113,864
     - ``signoff_runs.rst``
   * - slew repair of the routed database, commit 30bf8a4
     - sign-off
     - +0.408
     - 0
     - +0.104
     - 10 edges (30 after repair)
     - 0
     - 113,864
     - ``signoff_runs.rst``, ``route_slew_repair.rst``
   * - fifth whole sign-off, commit 0c132ab, from an empty build folder
     - sign-off, SIGNOFF PASS
     - +0.408
     - 0
     - +0.104
     - 10
     - 0
     - 113,864
     - ``signoff_runs.rst``
   * - flow timing on the sign-off's extraction rules, same layout
     - route check
     - +0.407
     - 0
     - +0.119
     - 10
     - 0
     - 113,864
     - ``timing_correlation.rst``
   * - revision A layout at 9.615 ns, commit 0c132ab
     - sign-off timing
     - +0.023
     - 0
     - +0.104
     - not read
     - not read
     - 113,864
     - ``revb_base_timing.rst``
   * - revision B round 1, 11 cells resized
     - sign-off timing
     - +0.170
     - 0
     - +0.104
     - not read
     - 0
     - 113,864
     - ``revb_round1.rst``
   * - revision B whole sign-off on round 1, commit f8d611b
     - sign-off, FAIL on power and IR (workload at 10 ns)
     - +0.170
     - 0
     - +0.104
     - not read
     - 0
     - 113,864
     - ``signoff_runs.rst``
   * - trial: placement with the rotation tap registered
     - placement
     - +0.229
     - 0
     - not run
     - not run
     - not run
     - 113,792
     - ``placed_timing.rst``
   * - trial: no met3 reserve, density 0.52, rotation tap registered
     - detailed route, route check FAIL (slew 1.396 ns)
     - +0.656
     - 0
     - +0.067
     - 25 edges (3 after repair)
     - 0
     - 113,792
     - ``route_global_congestion.rst``
   * - trial: base flow with the rotation tap registered
     - detailed route, then sign-off timing at 9.615 ns FAIL (shift hold -0.141 ns, one SRAM pin load)
     - +0.553
     - 0
     - +0.071
     - 23 edges (14 after repair)
     - 0
     - 113,792
     - ``route_global_congestion.rst``
   * - trial: slew margin 15% after the tree, same netlist
     - detailed route
     - +0.561
     - 0
     - +0.093
     - 22 edges (12 after repair)
     - 0
     - 113,792
     - ``route_slew_repair.rst``
   * - clock report on revision A's final layout with the sign-off's SPEF
     - analysis, no change
     - +0.407
     - not read
     - +0.119 (register paths, ``func``)
     - not run
     - not run
     - 113,864
     - ``clock_structure.rst``
   * - okara_eq with the release bars, frozen base, files of commit 9e19508
     - sign-off PASS (release)
     - +0.408
     - 0
     - +0.104
     - 10 edges (30 after repair)
     - 0
     - 113,864
     - ``signoff_runs.rst``
   * - okara_eq_b with the release bars on round 1, files of commit 209231b
     - sign-off PASS (release)
     - +0.170
     - 0
     - +0.104
     - not rerouted in full
     - 0
     - 113,864
     - ``signoff_runs.rst``
   * - release run, make signoff from an empty build folder, commit 4fe87dd
     - both levels PASS (release), every project check passes
     - +0.408 / +0.170
     - 0
     - +0.104
     - 10 edges (30 after repair)
     - 0
     - 113,864
     - ``signoff_runs.rst``
   * - second base, frozen outline, reset trees held, routed hold stage (run 5 of the congestion record)
     - route check FAIL (reset recovery -0.382 ns)
     - -0.382
     - -4.925
     - +0.121
     - 27 edges (9 after repair)
     - 0
     - 113,792
     - ``route_global_congestion.rst``
   * - run 5 with the LLR store's channels at 90 um
     - routed hold stage stopped on its own script
     - not read
     - not read
     - not read
     - 16 edges (14 after repair)
     - not read
     - 113,792
     - ``route_global_congestion.rst``
   * - run 6 with a target density of 0.52
     - route check FAIL (slew 0.761 ns)
     - +0.789
     - 0
     - +0.108
     - 17 edges (9 after repair)
     - 0
     - 113,792
     - ``route_global_congestion.rst``
   * - run 7 with three slew repair passes, commit c44c4ae at THREADS=8 (crossing check failed in sign-off)
     - route check pass
     - +0.789
     - 0
     - +0.108
     - 17 edges (9 after repair)
     - 0
     - 113,792
     - ``route_global_congestion.rst``
   * - trial: second base with placement's route target at 90%
     - slew repair left 2 nets at 1.08 ns
     - not read
     - not read
     - not read
     - 12 edges (8 after repair)
     - not read
     - 113,792
     - ``route_global_congestion.rst``
   * - run 8 with the scan stitch fix: second base, make signoff --record at commit 979146e
     - both levels PASS (record), every project check passes
     - +0.338 / +0.136
     - 0
     - +0.125
     - 12 edges (5 after repair)
     - 0
     - 113,792
     - ``signoff_runs.rst``
   * - second base, make signoff --release at commit 7fb93e8 from an empty build folder (Release 2.0)
     - both levels PASS (release), every project check passes
     - +0.338 / +0.136
     - 0
     - +0.125
     - 12 edges (5 after repair)
     - 0
     - 113,792
     - ``signoff_runs.rst``
   * - second base rebuilt on a new machine, sign-off timing against the flow's timer
     - sign-off timing PASS; timing correlation FAIL (2 port hold endpoints 85 ps apart)
     - +0.338
     - 0
     - +0.125
     - 12 edges (5 after repair)
     - not run
     - 113,792
     - ``timing_correlation.rst``
   * - trial: second base with setup repair on failing paths only (run 11)
     - global route
     - -0.168 (global route)
     - not read
     - not read
     - 22 edges (11 after repair)
     - not run
     - 113,792
     - ``route_global_congestion.rst``
   * - trial: second base with partial blockages during global placement (run 12)
     - global route
     - +0.117 (global route)
     - not read
     - +0.106 (global route)
     - 9 edges (28 after repair)
     - not run
     - 113,792
     - ``route_global_congestion.rst``
   * - trial: clock tree with ``-max_skew 0.1`` on the second base
     - route check
     - -1.199
     - not read
     - +0.122
     - not read
     - 0
     - 113,792
     - ``route_clock_tree.rst``
   * - trial: clock tree built with the placement regions taken off (trial 5)
     - route check
     - +0.434
     - 0
     - +0.139
     - 16 edges (6 after repair)
     - 0
     - 113,792
     - ``route_clock_tree.rst``
   * - third base, commit a418a59: trial 5 with the clock roots beside their pins
     - whole sign-off, both levels
     - +0.881 (A), +0.650 at 9.615 ns
     - 0
     - +0.101 (shift, ff)
     - 21 edges (20 after repair)
     - 0
     - 113,792
     - ``signoff_runs.rst``
   * - trial: third base with two empty sites beside each compare-select cell (run 17)
     - route check
     - -1.515 (scan input SCD paths; +0.901 without them)
     - -10.50
     - +0.128
     - 0 edges (0 after repair)
     - 0
     - 113,792
     - ``route_global_congestion.rst``
   * - trial: run 17 with the unit clock gates at the centre of their clock pins' box (trial 7)
     - route check
     - -2.044 (scan input SCD paths; +1.081 without them)
     - not read
     - +0.130
     - 1 edge (2 after repair)
     - 0
     - 113,792
     - ``route_clock_tree.rst``
   * - trial: run 17 with the scan input setup false path (run 19)
     - route check
     - +0.771
     - 0
     - +0.114
     - 0 edges (2 after repair)
     - 0
     - 113,792
     - ``route_global_congestion.rst``
   * - trial: fourth base with a setup repair of the whole design at placement
     - global route
     - +1.702 at placement
     - 0
     - not run
     - 1 edge (1 after repair)
     - not run
     - 113,792
     - ``placed_timing.rst``
   * - fourth base, commit df9a20f: run 19 with three more route updates
     - whole sign-off, both levels
     - +0.809 (A), +0.424 at 9.615 ns
     - 0
     - +0.112 (func and shift, ff)
     - 0 edges (0 after repair)
     - 0
     - 113,792
     - ``signoff_runs.rst``
   * - trial: fourth base's flow with the job buffer copied in the traceback RTL
     - placement
     - -1.243 (backward traceback column select)
     - not read
     - not run
     - not run
     - not run
     - not read
     - ``placed_timing.rst``
   * - fifth base, commit 3600f2a: the traceback's job buffer copy and column pipeline
     - whole sign-off, revision A; revision B's sign-off killed (out of memory)
     - +0.639 at placement, +0.673 (A), +0.412 at 9.615 ns by the round
     - 0
     - +0.113 (func and shift, ff)
     - 4 edges (4 after repair)
     - 0
     - 113,784
     - ``signoff_runs.rst``, ``placed_timing.rst``
   * - trials on the fifth base: spreading at the edges over, stage 0 room, routing without timing weights, capacity
       cuts (runs 23 to 28)
     - global route
     - not read
     - not read
     - not run
     - 2 to 25 edges
     - not run
     - 113,784 (113,792 in runs 27 and 28)
     - ``route_global_congestion.rst``
   * - sixth base, commit ec93dbf: the fifth base with the unit clock gates held where global placement puts them
     - whole sign-off, both levels
     - +1.036 (A), +0.651 at 9.615 ns
     - 0
     - +0.126 (func and shift, ff)
     - 2 edges (2 after repair)
     - 0
     - 113,784
     - ``signoff_runs.rst``, ``route_clock_tree.rst``
   * - trials on the sixth base's tree: met4 straps narrower or half as many (run 30)
     - full global route
     - not read
     - not read
     - not run
     - 7, 4 and 0 edges (no timing weights)
     - not run
     - 113,784
     - ``route_global_congestion.rst``
   * - seventh base, first build, commit 9c6af29: the sixth base's netlist with half as many met4 straps
     - whole sign-off, revision A (FAIL: port skew 0.501 ns); revision B not run
     - +0.467 at placement, +1.028 (A)
     - 0
     - +0.128 (shift, ff)
     - 0 edges (0 after repair)
     - 0
     - 113,784
     - ``signoff_runs.rst``, ``route_global_congestion.rst``
   * - seventh base, commit 76c05f5: the first build with the port registers brought to the clock's mean arrival
     - whole sign-off, both levels
     - +0.467 at placement, +1.057 (A), +0.672 at 9.615 ns
     - 0
     - +0.127 (shift, ff)
     - 0 edges (0 after repair)
     - 0
     - 113,784
     - ``signoff_runs.rst``, ``route_clock_tree.rst``
   * - seventh base, make signoff --release at commit a7bc08f from an empty build folder (Release 3.0)
     - both levels PASS (release), every project check passes
     - +1.057 / +0.672
     - 0
     - +0.127
     - 0 edges (0 after repair)
     - 0
     - 113,784
     - ``signoff_runs.rst``
   * - seventh base hand-off views, the router's extraction (before) and the sign-off's (after), timed from the
       delivered files against the sign-off's timing
     - hand-off timing check FAIL before, PASS after
     - +0.858 before, +1.055 after (sign-off +1.057)
     - 0
     - +0.078 before, +0.130 after (func, ff)
     - not read
     - not run
     - 113,784
     - ``handoff_views.rst``
   * - RTL of commit b653a1a (busy and handshake resets) on the seventh base's flow, trial build
     - route check (pass); ``make grt-overflow`` FAIL
     - +1.094 (route check)
     - 0
     - +0.129 (route check)
     - 1 edge after the full route (0 after repair)
     - 0
     - 113,923
     - ``route_global_congestion.rst``, run 31
   * - the same with single-cut via stacks from the rails to the met4 straps, trial build
     - route check (pass); sign-off ``ir``, ``slack``, ``clocks``, ``electrical``, ``crossings``, ``sdc``,
       ``constrained`` pass
     - +0.962 (route check), +0.963 (sign-off)
     - 0
     - +0.117
     - 0 edges (0 after repair)
     - 0
     - 113,923
     - ``route_global_congestion.rst``, run 31
   * - eighth base, commit 11430e8: make signoff --record from an empty build folder
     - whole sign-off: ``okara_eq`` PASS and every project check of both levels passes; the ``okara_eq_b`` run
       stopped by the out-of-memory guard, then run again alone: PASS; ``make placed-slack`` FAIL (listed)
     - -2.034 at placement, +0.963 (A), +0.578 at 9.615 ns
     - 0
     - +0.117 (func and shift, ff)
     - 0 edges (0 after repair)
     - 0
     - 113,923
     - ``signoff_runs.rst``, ``placed_timing.rst``, ``route_clock_tree.rst``, ``status_and_reset_tests.rst``
   * - ninth base, commit d03b543 (held data mend of commit 74db787): make signoff --record from an empty build
       folder, both sign-off runs at ``-j 6``
     - whole sign-off: ``okara_eq`` and ``okara_eq_b`` PASS, every project check of both levels passes, the reset path
       check included; ``make placed-slack`` passes
     - +0.310 at placement, +1.091 (A), +0.706 at 9.615 ns
     - 0
     - +0.103 (shift, ff)
     - 0 edges (0 after repair)
     - 0
     - 113,962
     - ``signoff_runs.rst``, ``placed_timing.rst``, ``route_clock_tree.rst``, ``status_and_reset_tests.rst``

Routed base: partial sign-off
-----------------------------

``signoff run signoff/okara_eq.toml -j 8 --only slack,electrical,routing,placement,macros,grid`` on the first routed
base (commit d66ceb2's scripts) gave SIGNOFF FAIL on one check. Excerpt of its report::

    placement   pass   check_placement: clean, taps within reach
    macros      pass   0 overlaps, 0 off grid
    grid        pass   every supply pin on its net
    routing     pass   0 of 146175 signal nets open, 0 violations
    slack       pass   setup func ss +0.482, hold func ff +0.077, hold shift ff +0.050
    electrical  fail   slew/func/ss_100C_1v60: 4 pins over; worst load_slew49334/A 1.028 ns (at most 0.75)
    figures     utilisation_pct 57.8, wire_length_um 7,996,257, router_violations 0

With ``scan_en`` and ``test_mode`` left free for the repair after the tree (``flow/clock_tree.tcl``), the same
command passed all six checks (SIGNOFF PARTIAL), with setup +0.832 ns and hold +0.094 ns; ``route_base.rst`` has
the run. Not run on either: the whole sign-off (function at gate level, equivalence, crossings, power, IR drop, DRC, LVS).

Mutants
-------

``make mutants`` (``--only mutants,coverage``) at commit 9b66b8a's RTL, with the saturate set's start-state sweep and
the bench's limit checks on burst interval and latency: 26 of 30 mutants caught over all modules (bar 26) and 18 of
20 in control logic (bar 14), against 26 and 15 before them. Coverage passes its 90% bars. ``mutant_survivors.rst``
has both runs and the written arguments for the six survivors that remain (mutants 1, 3, 14, 23, 90 and 109): the status and configuration holding
registers, the step counter's upper bit in a compare that the prefilter already bounds, an extra port-0 read on the
survivor buffer that is not traced back, and the ingress clock gate's enable held at 1. None of them changes an LLR
or a register read beyond what the specification allows.
