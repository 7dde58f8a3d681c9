Placed timing
=============

The layout is the 16-lane design as ``make place THREADS=4`` builds it in ``build/flow``, with synthesis input
digest 42dbc5745a89 and placement input digest 4988447b4010. Timing is that of ``build/flow/place/timing.rpt``,
written by ``flow/placed_timing.tcl``: the slow corner (ss, 100 C, 1.60 V, with the SRAMs' typical view), the
functional constraints with their 5% and 10% derates and 0.3 ns of setup uncertainty, wires estimated from
placement, and ideal clocks. The die is 3,396 um by 2,426 um, and the rows are 55.1% full at the start of placement
and 56.8% after repair.

The first placed timing at 16 lanes, before the changes below, came from the same command on the netlist of the
commit that set ``LANES`` to 16 (synthesis input digest 7185f618c5dc). It is the "before" column throughout.

Summary
-------

====================================  ===========  ===========  ==========  ==========
Path group                            Failing      Failing      WNS (ns)    WNS (ns)
                                      before       after        before      after
====================================  ===========  ===========  ==========  ==========
``core_clk``                          69           2            -0.568      -0.066
reset recovery (``asynchronous``)     209          0            -3.182      4.101
crossings and resets (path delay)     0            0            7.133       6.727
``ring_clk``                          0            0            23.917      23.925
all, TNS                              -194.806 ns  -0.069 ns
====================================  ===========  ===========  ==========  ==========

::

    placed timing, func mode, slow corner
    wns max -0.066
    tns max -0.069

Pipeline stages
---------------

Each row is the worst path into the registers that end the stage. The arrival counts from the clock edge and holds
the clock-to-output time. A stage holds the revision B budget of 7.5 ns of logic when its slack at 10 ns is at least
0.485 ns, so that it meets 9.615 ns with 0.1 ns left for clock OCV. With the 0.48 ns setup of a scan flop without
reset this is an arrival of at most 8.735 ns, which is 7.5 ns of logic and 0.81 ns of clock-to-output, derated by 5%.

=============  =======  =======  =======  =======  ==============================================================
Stage          Arrival  Slack    Arrival  Slack    Worst path after
               before   before   after    after
=============  =======  =======  =======  =======  ==============================================================
trellis S0     9.039    0.166    8.135    1.083    ``u_engine_fwd.u_trellis.group_term_i[0]`` to ``s1_offset_i[69]``
trellis S1     9.682    -0.463   8.677    0.561    ``u_engine_fwd.u_trellis.s1_survivor_q[405]`` to
                                                   ``s2_magnitude_q[59]``
trellis S2     9.329    -0.114   8.203    0.990    ``u_engine_bwd.u_trellis.s2_magnitude_q[43]`` to
                                                   ``s3_candidate[94]``
trellis S3     9.205    -0.185   8.459    0.753    ``u_engine_fwd.u_trellis.gmsk_q`` to ``sv_diff[7]``
prefilter      9.250    -0.040   8.108    1.121    ``u_engine_bwd.u_prefilter.carry_i[0]`` to ``z[9]``
traceback      9.605    -0.383   9.072    0.134    ``u_engine_bwd.u_traceback.tag_slot[2]`` to ``slot_diff[9]``
merge          9.551    -0.568   7.524    1.491    ``out_ready`` to ``u_merge.u_egress.out_data_q[25]``
ingress        6.945    2.077    7.241    1.777    ``in_valid`` to ``u_ingress.in_data_q[35]``
=============  =======  =======  =======  =======  ==============================================================

All four trellis stages now hold the revision B budget, S1 with the least margin (76 ps). Before, every trellis
stage had more than 9 ns of arrival.

Causes and changes
------------------

Reset recovery. The synchronized core reset reached its 1,837 clear and set pins through 186 repair buffers that
global placement had built across the die, about 40 of them in a row on the worst path, so the release arrived at
13.2 ns. ``flow/reset_tree.tcl``,
which the scan hook sources after global placement, takes the repair buffers off every reset net with 64 or more such
pins and builds a tree by location (16 pins to a leaf buffer, 6 loads to a branch buffer, 5 levels for the 1,695
pins that the core reset has after the change to S3 below). The synchronizer and its test multiplexer move to the top of the tree, since the release is timed from the
synchronizer's clock. Without that move the tree alone left -0.008 ns, because the synchronizer sat at the north-east
corner. The recovery slack is now 4.1 ns.

Legalizing. The legalizer moved every cell that was not in a region's group out of the trellis regions, up to 450 um.
These were repair buffers, scan enable buffers and cells of the channel tables and the merge, 1,546 cells by more
than 50 um in one run, and nothing repaired their nets afterwards, so single gates drove 0.15 pF with slews up to 8 ns.
``flow/region_members.tcl`` (before detailed placement) puts every cell that lies in a region into its group, and
``flow/place_repair.tcl`` (after it) repairs slew, load and fanout once more and legalizes the new buffers. Now 303
cells move more than 50 um, nearly all repair buffers that global placement left on top of macros, and no pin
exceeds its slew, load or fanout limit.

Trellis S0. The stage selected table entries behind the negation of the channel table's registers, which lie outside
the trellis region, and at 16 lanes its worst path started at the group counter. The trellis now holds a copy of the
table, each tap's four values with their negatives, loaded one cycle after the channel table and static while a
burst runs. The terms of a(k) and a(k-1) for the next group are summed from the next value of the group counter a
cycle ahead, so S0 subtracts the a(k-2) term from a register and registers an offset for each lane.

Trellis S1. The residual added eight operands and then negated the sum for its magnitude. It now adds six (the
sample, the offset and the terms of h3 to h6) and builds the residual and its negative side by side, so the
saturated magnitude is a choice and not a second carry chain.

Trellis S3. The compare-select chose the rival by the side bit before subtracting. Both gaps are now taken beside the
compares and the side picks one. The survivor outputs other than ``sv_we`` and ``sv_last`` lose their reset, which
the survivor store never observed, so the stage ends at flops with 0.48 ns of setup instead of 0.68 ns.

Synthesis. ``tools/synth.tcl`` synthesizes at a core period of 8.5 ns and leaves out the full and half adder cells.
Against the same netlist text, 8.5 ns instead of 9.0 ns took the placed WNS from -1.021 ns to 0 (runs C and D
below). Leaving out ``fa`` and ``ha`` cells, whose sum output takes 1.1 to 1.2 ns at the slow corner, brought the
synthesis estimate from 1.95 ns to 0.98 ns over the 8.5 ns aim, and the placed S2 slack from 0.239 ns to 0.720 ns
(runs E and F). The ``fah`` cells went too, because the S0 offsets came out as a ripple of them (run F).
``set_keep_hierarchy -all -across`` stays. With ``-min_size 3000``, which flattens the trellis leaves, synthesis
gave the same 98,820 cells and the same estimate, so the leaves were not what was built apart. The trellis
as a whole is, since both engines repeat it.

SRAM read ports. At 16 lanes the read paths had slack before, but the outer burst store of each pair and the outer
survivor memories had a read bus facing the core edge, where the channel has no rows. The wires from 96 ``dout`` pins
to the first buffer were up to 0.113 pF against the limit of 0.028 pF. ``flow/macro_placement.tcl`` now flips the
outer burst stores, so both read ports of a pair face the channel between them, and puts the difference memories in
the outer row of each survivor group (they are read on port 0 alone) and the decision memories, read on both ports,
inside. No ``dout`` pin is over its limit, and the worst read path has 1.375 ns of slack.

Merge. The merge and the egress spread round the LLR store into both trellis regions, because the store and its
channels fill the band between them, and the lane's word assembly missed by up to 1.582 ns (run G). A region west of
the store, in that band, holds them at 50%, and the worst merge path is now the ``out_ready`` port path at 1.491 ns.

Runs behind the figures
-----------------------

Each run is ``make place THREADS=4`` in a folder of its own. Runs C to G used intermediate states of the trellis RTL
and of the synthesis script, which were not committed, so only A, H and J can be rebuilt. Run J is ``make THREADS=8
placed-slack`` at commit c44c4ae; its worst ``core_clk`` endpoint has +0.307 ns (forward channel table,
``scale_difference``).

===  ===============================================================================  ========  ========  =========
Run  Netlist and flow                                                                 Cells     WNS (ns)  TNS (ns)
===  ===============================================================================  ========  ========  =========
A    first placed timing at 16 lanes, synthesis at 10 ns                              98,807    -3.182    -194.806
B    A with the reset trees                                                           98,807    -0.506    -7.873
C    S0 and S1 reworked, synthesis at 9.0 ns, reset trees, legalizing hooks           106,533   -1.021    -16.485
D    C with synthesis at 8.5 ns                                                       109,745   0.000     0.000
E    D with S3 reworked, SRAMs flipped and regrouped                                  108,895   0.000     0.000
F    E without ``fa`` and ``ha`` cells                                                109,777   0.000     0.000
G    F with the group terms a cycle ahead and without ``fah`` cells                   113,864   -1.582    -44.726
H    G with the merge region (the layout above)                                       113,864   -0.066    -0.069
I    H with the rotation tap registered (trial at the time)                           113,792   0.000     0.000
J    I in the frozen outline, LLR store channels 90 um, density 0.52 (second base)     113,792   0.000     0.000
===  ===============================================================================  ========  ========  =========

G and H share one netlist, yet the S3 slack was 0.234 ns in G and 0.753 ns in H. Placement moves a stage by up to
0.5 ns between runs that differ little, which is more than S1's margin.

Report lines::

    reset: _0647_ reaches 1695 pins through 5 levels, in place of 176 buffers; _0913_,
      u_clock_reset.u_core_sync.stage2_q$_DFF_PN0_, u_clock_reset.u_core_sync.stage1_q$_DFF_PN0_ moved to 2292 1223
    regions: 1612 cells joined the group of the region they lie in
    [INFO RSZ-0038] Inserted 47 buffers in 46 nets.
    region merge 2572.8 943.7 2784.6 1461.2 holds 5272 cells of 54818 um2 at 50%
    u_engine_bwd.u_trellis.alive[1][16]$_DFFE_PN0P_/RESET_B (sky130_fd_sc_hd__sdfrtp_1)    9.922    5.821    4.101 (MET)

Electrical
----------

Before, 697 pins exceeded their slew or capacitance limit, 96 of them SRAM ``dout`` pins. After, none does. The worst
slew slack is 0.098 ns and the worst capacitance slack 0.006 ns, on ``u_engine_bwd.u_survivor_store.u_dec0``
``dout0[29]``.

Early sign-off
--------------

``signoff run signoff/okara_eq.toml --early`` on the placed DEF of run H gave SIGNOFF PARTIAL with all five checks
that it runs passed in both modes (lock, exceptions, constrained, sdc and placement, where 138,759 of 138,759 cells
lie on a tap row). ``scripts/check_floorplan.py`` passed with 0 misses, including the orientations and keep-outs of
the flipped macros.

Channel table rotation
----------------------

In run H two ``core_clk`` endpoints failed, ``rotate_sum[12]`` by 66 ps and ``rotate_sum[11]`` by 3 ps, both in the
backward channel table. The path started at the table's tap counter, decoded the tap select, and drove it through five
buffers to the 336 channel registers, which lie over 1,050 um by 675 um (x 2,150 to 3,197 um, y 492 to 1,167 um)
because the header writes them from the west and both trellis copies read them. The select alone arrived at 4.09 ns,
and the 13-bit add after the tap multiplexer took the rest::

    u_engine_bwd.u_channel_table.count[0]$_DFFE_PP0P_/Q    0.835
    load_slew31020/X (sky130_fd_sc_hd__buf_4)              4.085
    u_engine_bwd.u_channel_table._5067_/X (a22o_1)         4.700
    u_engine_bwd.u_channel_table.rotate_sum[12]/D          9.283   required 9.217   slack -0.066

Two placement regions for the tables were tried first. One next to the merge region moved the traceback's path to
the survivor store's addresses to -1.240 ns, and one over the backward table's registers alone took the path out at
placement but left reset recovery into the trellis's ``alive`` registers at -1.129 ns after routing. Neither was
kept.

A trial netlist registers the selected tap (``tap_q``) and starts the rotation from that register, one cycle later.
The write of the last rotated tap moves from count 9 to count 10 of the 13-cycle table sequence, so ``ready`` and
every port are unchanged. The unit testbench ``tb/unit/channel_table_tb`` passes with the change and fails with its
corrupted vectors. Run I is that netlist, placed with the flow of run H. The change went into the RTL at commit
a1c74d2, with the second base (run J below), once the flow had the two fixes that this trial called for.

=====================================  ==========  ==========
Endpoint group at placement            Run H       Run I
=====================================  ==========  ==========
``core_clk`` WNS                       -0.066 ns   +0.229 ns
backward ``rotate_sum``                -0.066 ns   +1.808 ns
forward ``rotate_sum``                 not read    +1.172 ns
``tap_q`` (both tables)                none        +1.967 ns
=====================================  ==========  ==========

The stage table of run I, from the same report::

    trellis_s0 1.061   trellis_s1 0.693   trellis_s2 0.896   trellis_s3 0.229
    prefilter  0.846   traceback  0.478   merge      1.356   ingress    1.719

The worst ``core_clk`` path is now trellis S3 in the forward engine (``sv_diff``), which had 0.753 ns in run H and
0.234 ns in run G, so it is the stage that placement moves most. Routed with the base's flow, the trial layout has
0.553 ns of setup at the slow corner by the route check (``runs/route_slew_repair.rst``).

The sign-off's timing and electrical checks of okara_eq_b on that routed trial layout (``signoff run
signoff/okara_eq_b.toml -D layout=build/flow/final --only timing -j 4``) gave +0.245 ns of setup at 9.615 ns, where
the frozen base has +0.023 ns, but failed two checks that the base passes::

    fail hold/shift/tt_025C_1v80: -0.14076 ns (at least 0), scan_in[2] to
      u_engine_bwd.u_survivor_store.write_diff[12]$_DFFE_PP_/SCD; 2 of 42145 endpoints miss
    fail capacitance/func/ss_100C_1v60: 1 pins over; worst
      u_engine_fwd.u_survivor_store.u_diff1.u_macro/dout0[14] 63.38 fF (at most 27.56)

The shift-mode hold repair runs once, at the clock tree with estimated wires and at the slow and fast corners
(``flow/shift_hold.tcl``), and nothing after it times shift mode. On this layout the path from ``scan_in[2]`` to the
first flop of chain 2, whose clock arrives 1.5 ns after the ring clock that times the input, had +0.15 ns after
that repair and -0.141 ns at the routed typical corner, which the repair does not time. The SRAM read pin drives a wire that placement stretched
to its far load. Both are flow weaknesses that the frozen base escapes by its placement, and both would need a fix
(shift-mode hold repair after routing at all three corners, and a load limit on the SRAM read pins after routing)
before the tap register can go into a later base.

Second base
-----------

The second base (commit 5497258) has the tap register, and the flow now has both fixes: the routed hold stage
(``flow/eco_hold.tcl``) times hold on the routed database in each mode at the typical, fast and slow corners, one a
session on sign-off's extraction, and repairs endpoints under 0.03 ns, and the routed slew repair
(``flow/eco_slew.tcl``) buffers each SRAM output whose routed load is over 90% of its 27.56 fF limit. Its placement
(run J, ``make THREADS=8 placed-slack`` at commit c44c4ae) has no failing endpoint at the slow corner, so the
``placed_setup_slack`` row left ``signoff/pending``. On its routed database the hold stage found every endpoint over
the margin in both modes at the three corners (shift mode: typical +0.203 ns, fast +0.108 ns, slow +0.407 ns), and the
slew repair found no SRAM output over the bar. The route check gave +0.789 ns of setup at the slow corner and +0.108 ns
of hold at the fast one.

Fourth base
-----------

The fourth base (commit df9a20f) places the compare-select networks with two empty sites beside each cell
(``runs/route_global_congestion.rst``, runs 16 to 21). Its placement, timed by ``make placed-slack`` in CI at commit
a9cd29b (the same placement as the record run's), misses by 0.458 ns at the slow corner on 4 endpoints, all in the
forward traceback (TNS -1.749 ns), where the third base's placement had +0.784 ns on that stage. Every other stage
gained: trellis S0 to S3 +1.241, +0.804, +0.746 and +0.877 ns (third base +1.040, +0.510, +1.030 and +0.339),
prefilter +1.065, merge +1.418, ingress +2.413 ns.

The path runs from the traceback's read select (``read_buffer``) through the read multiplexers of the survivor SRAMs
to ``slot_diff``. On the third base its cells stood together west of the forward decision SRAM (select register at
x 2,552 um, y 1,240 um; multiplexers at x 1,317 to 1,349 um, y 1,499 to 1,569 um). On the fourth base the select
register stands at the east edge (x 3,159 um, y 1,518 um, beside the channel table) and two of the multiplexers in the
channel north of the difference SRAMs (x 2,347 um, y 2,369 um), so the path carries about 2 mm of wire and 18 repair
buffers. The traceback as a whole stands where it stood (median x 2,452 um against 2,404 um); these few cells moved.

Two repairs at placement were tried, each at 8 threads on commit a9cd29b (``flow/place_repair.tcl``, setup repair
with a 0.05 ns margin after the design repair):

==========================================  ===============  =======================================
Repair at placement                         Placed WNS       Global route overflow, full to last
==========================================  ===============  =======================================
none (the fourth base)                      -0.458 ns        0, 1, 4, 2, 1, 0, 0
setup repair confined to failing paths      -0.458 ns        not run (stopped at the placed check)
setup repair of the whole design            +1.702 ns        1, 7, 10, 6, 2, 1, 1
==========================================  ===============  =======================================

Confined to the failing paths, the repair changed nothing, since the path is wire-bound. Over the whole design it
resized 60,117 cells, removed 8,712 buffers, added 5,204 and rebuilt 3,189 logic cones, and the global route then left
edges over capacity after the full route and after the last update. Neither was kept. The repairs after the tree
close the path: the fourth base's routed layout meets setup at the slow corner (``runs/signoff_runs.rst``, record run
of the fourth base). The ``placed_setup_slack`` row is back in ``signoff/pending``.

Fifth base
----------

The fifth base changes the traceback's RTL (commit 3600f2a) and nothing in the flow. Each figure below is ``make
THREADS=8 placed-slack`` from a build folder that started empty, with the fourth base's flow, on the RTL of commit
3600f2a or, for the trial named, on that RTL without its second change.

Two changes, each for a path that this report showed:

- The job buffer register ``read_buffer`` drove both the survivor store's read select and the parity sent on to the
  merge and the 16 LLR lanes. Placement put it between the two groups of loads, at the east edge. ``job_buffer``, a
  second register loaded in the same cycle with the same value, now drives ``tb_parity`` and ``done_parity``, and
  ``read_buffer`` drives only the store. The assertion ``a_buffer_copies`` holds the two equal.
- The column that picks the survivor and difference entries out of the read words came from ``slot_x0[slot_a]``, a
  multiplexer on ``tag_slot`` over four slot registers. The position that ``tag[2]`` marks was issued two cycles
  before, so its column is the ``next_x0`` of that cycle, and a two-stage pipeline of ``next_x0``
  (``issued_x0_1``, ``issued_x0_2``) now gives it straight from a register. ``slot_x0`` had no other reader and is
  gone. A slot register was written again only four issues later, so the pipeline gives the value that it held
  whenever ``tag[2]`` is set.

The first change alone (a trial netlist, not committed) moved the miss to the backward traceback: -1.243 ns from
``tag_slot[3]`` through the slot multiplexer and the column select to ``slot_diff[6]``, whose select reached
multiplexers at both difference SRAMs' read pins, 1.1 mm apart, at 2.7 ns and then crossed the survivor group four
times. With both changes the placement meets setup at the slow corner, and every stage holds the revision B budget
of 0.485 ns:

=============  ===================  ===========================  =============================================
Stage          Fourth base slack    Fifth base slack (arrival)   Worst path, fifth base
=============  ===================  ===========================  =============================================
trellis S0     +1.241               +1.360 (7.855)               ``u_engine_bwd.u_trellis.group_term_i[0]`` to
                                                                 ``s1_offset_i[41]``
trellis S1     +0.804               +0.981 (8.194)               ``u_engine_bwd.u_trellis.s1_survivor_q[104]``
                                                                 to ``s2_magnitude_q[22]``
trellis S2     +0.746               +0.985 (8.237)               ``u_engine_fwd.u_trellis.s2_metric[96]`` to
                                                                 ``s3_candidate[239]``
trellis S3     +0.877               +0.746 (8.474)               ``u_engine_bwd.u_trellis.gmsk_q`` to
                                                                 ``sv_diff[14]``
prefilter      +1.065               +1.045 (8.160)               ``u_engine_fwd.u_prefilter.sample[21]`` to
                                                                 ``iq_high[17]``
traceback      -0.458               +0.639 (8.592)               ``u_engine_bwd.u_traceback.tag_slot[13]`` to
                                                                 ``queue[94]``
merge          +1.418               +1.349 (7.669)               ``out_ready`` to
                                                                 ``u_merge.u_egress.out_data_q[5]``
ingress        +2.413               +2.358 (6.662)               ``in_valid`` to
                                                                 ``u_ingress.cfg_rel_cap_q[2]``
=============  ===================  ===========================  =============================================

::

    placed timing, func mode, slow corner
    wns max 0.000
    tns max 0.000

The synthesized netlist has 113,784 cells (fourth base 113,792). The testbench (``make bench``: 16 of 16 items,
burst interval 2,161 cycles and latency 2,247, as before) and the traceback's unit testbench in both directions pass
on the new RTL, and the unit testbench fails on its corrupted vectors. The mutant check (``make mutants``, 4 threads)
passed with the same six survivors as before (``runs/mutant_survivors.rst``). ``placed_setup_slack`` left
``signoff/pending``.

The sixth base keeps this placement (the record run of commit ec93dbf placed the same ``placed.def``, MD5
841384a6...) and changes only how the clock tree is built after it.

Seventh base
------------

The seventh base keeps the sixth base's netlist and changes only the power grid: half as many met4 straps, for the
global route overflow (``runs/route_global_congestion.rst``, run 30). Global placement's routability mode reads the
grid, so every cell moved. ``make THREADS=8 placed-slack`` in a trial build folder at commit 9c6af29's flow, seeded
with the sixth base's synthesized netlist:

=============  ===================  ===========================  =============================================
Stage          Sixth base slack     Seventh base slack           Worst path, seventh base
                                    (arrival)
=============  ===================  ===========================  =============================================
trellis S0     +1.360               +1.301 (7.920)               ``u_engine_bwd.u_trellis.group_term_i[0]`` to
                                                                 ``s1_offset_i[41]``
trellis S1     +0.981               +0.994 (8.223)               ``u_engine_bwd.u_trellis.s1_survivor_q[66]`` to
                                                                 ``s2_magnitude_q[8]``
trellis S2     +0.985               +1.053 (8.169)               ``u_engine_fwd.u_trellis.s2_metric[96]`` to
                                                                 ``s3_candidate[239]``
trellis S3     +0.746               +0.639 (8.588)               ``u_engine_bwd.u_trellis.gmsk_q`` to
                                                                 ``sv_diff[22]``
prefilter      +1.045               +1.094 (8.118)               ``u_engine_fwd.u_prefilter.sample[14]`` to
                                                                 ``iq_low[18]``
traceback      +0.639               +0.467 (8.741)               ``u_engine_bwd.u_traceback.tag_slot[13]`` to
                                                                 ``queue[90]``
merge          +1.349               +1.389 (7.630)               ``out_ready`` to
                                                                 ``u_merge.u_egress.out_data_q[5]``
ingress        +2.358               +2.217 (6.803)               ``in_valid`` to
                                                                 ``u_ingress.cfg_rel_cap_q[1]``
=============  ===================  ===========================  =============================================

Placement meets setup at the slow corner (``placed slack: met``). The backward traceback's path from ``tag_slot`` to
the queue is 18 ps under revision B's budget of 0.485 ns at placement; the repairs after the tree and after global
routing take it up, and the routed figures are in ``runs/signoff_runs.rst`` (record run of the seventh base).

Eighth base
-----------

The eighth base is the mended RTL of commit b653a1a with single-cut via stacks in the power grid
(``runs/route_global_congestion.rst``, run 31). ``make THREADS=4 placed-slack`` on the record run's build folder
(commit 11430e8, ``placed.def`` MD5 86fece28...) failed::

    placed setup WNS at the slow corner: -2.034 ns
    placed slack: negative and not listed in signoff/pending

Every failing endpoint is an upper ``scale_difference`` bit of the forward channel table (TNS -7.649 ns), on a path
from ``rotate_difference[5]`` through 28 small gates and four slew buffers, 11.152 ns of arrival against 9.119 ns
required. The table's RTL did not change, but synthesis of the new netlist gave the forward table 5,103 cells where
the seventh base had 4,917, and a chain of ``o21ai`` and ``nand2`` cells where the seventh base's netlist had
``maj3`` carries and +1.707 ns on the same path at placement. The backward table kept its size (4,925 cells). The
placement step repairs only slew and load, and the timing repairs after the tree close the path: sign-off reads
+1.204 ns on ``scale_difference[19]`` at ss. ``signoff/pending`` lists the miss as ``placed_setup_slack``. The stage
figures, by the same report:

=============  ===================  ===================
Stage          Seventh base slack   Eighth base slack
=============  ===================  ===================
trellis S0     +1.301               +1.305
trellis S1     +0.994               +0.865
trellis S2     +1.053               +0.734
trellis S3     +0.639               +0.749
prefilter      +1.094               +0.878
traceback      +0.467               +0.758
merge          +1.389               +0.999
ingress        +2.217               +1.854
=============  ===================  ===================

The traceback now stands 0.273 ns over revision B's 0.485 ns stage budget; trellis S2 has the least margin, 0.249 ns.

Ninth base
----------

The ninth base is the RTL of commit 74db787, whose handshakes load their held data only when a request is sent
(``runs/status_and_reset_tests.rst``), on the eighth base's flow. Synthesis gave 113,962 cells (the eighth base's
netlist had 113,923), and the forward channel table 4,999 cells, where the eighth base had 5,103. The placed timing
report of the record run's build (commit d03b543, ``placed.def`` MD5 577ac310...), from ``flow/placed_timing.tcl``
on four threads as ``make placed-slack`` runs it, passes::

    placed setup WNS at the slow corner: 0.000 ns
    placed slack: met

The worst placed path is ``u_engine_bwd.u_channel_table.rotate_sum[12]`` at +0.310 ns. The eighth base's miss on the
forward table's difference path is gone, and ``signoff/pending`` no longer lists it. The stage figures, by the same
report:

=============  ===================  ===================
Stage          Eighth base slack    Ninth base slack
=============  ===================  ===================
trellis S0     +1.305               +1.357
trellis S1     +0.865               +0.950
trellis S2     +0.734               +0.894
trellis S3     +0.749               +0.878
prefilter      +0.878               +1.084
traceback      +0.758               +0.625
merge          +0.999               +1.236
ingress        +1.854               +2.048
=============  ===================  ===================

Each stage holds revision B's 0.485 ns budget; the traceback has the least margin over it, 0.140 ns.

Still open
----------

- Placement moves a stage by up to 0.5 ns between runs that differ little. On the fifth base the least margin over
  the revision B budget is S3's, 0.261 ns; on the seventh base the traceback was 18 ps under that budget at
  placement, and on the eighth base S2 has the least margin, 0.249 ns.
- Synthesis results move with any change to the netlist: on the eighth base the forward channel table's difference
  path missed at placement by 2.034 ns, and on the ninth base, with 104 fewer cells in that table, it does not.
- Synthesis still misses its 8.5 ns aim by 0.74 ns by its own estimate, on the path from ``gmsk_q`` to ``sv_diff``.
- The clock tree stage legalizes cells again. Unless it runs ``flow/region_members.tcl`` first, it moves cells out of
  the regions as described above.

Unchecked
---------

Hold, the fast corner, the shift mode's timing and clock latencies are not judged at placement, since clocks are
ideal and no tree is built. The SRAM address and mask pins are held to the design's 0.75 ns slew limit in place of the
kit's 0.04 ns.

Run times
---------

On 4 threads: synthesis 61 s (16 lanes) and 100 s (32 lanes), placement with its hooks about 90 s, and the placed timing
report 3 s.
