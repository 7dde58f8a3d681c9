Clock tree: gate placement and slew aim
=======================================

The specification places each unit clock gate at its unit's centre, with a trunk from the north pin to the four gates
and the trees built below them, and asks for an egress register latency of about 2.8 ns at the slow corner. The
first tree was built that way. ``flow/clock_gates.tcl`` moved each ``sdlclkp_4`` to the mean position of the
registers and SRAMs that it clocks (a gate inside a trellis region joined the region's group, so that legalizing
left it there), and the tree builder ran with ``-max_skew 0.3`` and its own slew aim.

Cause
-----

After routing that tree had a mean register clock latency of 5.48 ns at the slow corner, and 7,864 register clock
pins were above the 150 ps clock slew limit at the typical corner (worst 229 ps)::

    core registers n 20384 min 4.99 p1 5.14 p50 5.47 p99 6.10 max 6.39 mean 5.48
    typical clock pin slew: 20764 pins, worst 0.228993 at u_engine_fwd.u_trellis.s1_metric[32]$_DFF_P_/CLK, 7864 over 150 ps

Each engine's gate clocks, beside its trellis, the four survivor SRAMs and the burst store SRAMs on the west edge
(port 1 of the burst store runs on the reading engine's clock). From a gate at the trellis centre the branch runs
back west across the die for about 2 mm, and every other branch is balanced against it. The builder's own slew aim
(163 ps at the slow corner by its report) was met in the estimate but not after routing.

Fix
---

Each configuration below was built from the same placed database and routed. Latencies are the mean register clock
latency, with the 5% late derate, from extracted parasitics at the slow corner. Slew is the register clock pin slew at
the typical corner. The builder's results move by a few tenths of a nanosecond with the thread count, so single
differences under 0.3 ns are not meaningful.

==================================  ===============  ============  ============  ==========================
Gates                               Slew aim (ns)    Mean (ns)     Egress (ns)   Typical slew over 150 ps
==================================  ===============  ============  ============  ==========================
at unit centres                     builder's own    5.48          5.31          7,864 pins (229 ps)
at unit centres                     0.25             4.58          3.98          not measured
at unit centres                     0.22             4.12          3.96          4,797 pins (303 ps)
centre of each unit's bounding box  builder's own    4.82          4.55          not measured
beside the ``core_clk`` pin         builder's own    4.24          4.30          not measured
where global placement put them     builder's own    4.37          4.35          not measured
where global placement put them     0.25             3.87          3.77          13 pins (157 ps)
where global placement put them     0.22             3.49          3.39          1,579 pins (208 ps)
where global placement put them     0.18             3.37          3.33          646 pins (200 ps)
where global placement put them     0.15             3.57          3.49          21 pins (155 ps)
where global placement put them     0.14             5.07          4.81          27 pins (154 ps)
==================================  ===============  ============  ============  ==========================

Global placement puts the four gates near the middle of the die (about x 2,180 um, y 1,220 um, the merge gate at
x 2,535 um), between the units and their SRAMs. Every configuration with the gates there came out 0.6 to 1.1 ns below
the same slew aim with the gates at the unit centres. The flow now leaves the gates in place and gives the builder a
slow-corner slew aim of 0.15 ns (``CTS_ARGS`` in ``tools/flow.mk``), the largest that kept the typical clock slew
near the limit.

Result
------

The table compares the first tree with the routed base run (``runs/route_base.rst``). That run also keeps the port
buffers and repairs the slew of the ``scan_en`` and ``test_mode`` nets, which moved the leaves a little against the
0.15 ns row above (39 pins over the slew limit, against 21).

==========================================  ==================  ===================
Slow corner, routed, 5% late derate         Gates at centres    Gates left in place
==========================================  ==================  ===================
mean register latency                       5.48 ns             3.57 ns
register latency, 1st to 99th percentile    5.14 to 6.10 ns     3.33 to 4.14 ns
egress registers                            5.30 to 5.32 ns     3.46 to 3.54 ns
ingress registers                           5.03 to 5.26 ns     3.30 to 3.74 ns
SRAM clock pins                             4.92 to 5.66 ns     3.04 to 3.61 ns
burst store read registers                  5.00 to 5.20 ns     3.22 to 3.43 ns
typical clock pins over 150 ps              7,864 (229 ps)      39 (155 ps)
==========================================  ==================  ===================

Third base: the tree built without the placement regions
--------------------------------------------------------

On the second base the register latency at the slow corner spread over 1.30 ns after routing, 1.05 ns of it inside
the forward trellis, and by the clock report about 560 of the 936 hold buffers were there only because of the spread.
The tree builder's own log showed where it began::

    [INFO CTS-0901]  Latency 3423.2 - 4095.5 ps, skew 672.3 ps, largest slew at a register 314.1 ps, wire 429110 um
    clock tree: 1096 cells returned to the region of their loads

The builder keeps its cells out of every placement region, because they are not in a region's group, so the cells
that drive the trellis registers stood outside the trellis regions, and ``flow/clock_tree.tcl`` then moved 1,096 of
them into the regions after the builder had balanced the tree. Five trials from the second base's placed database
looked for the cause (``make THREADS=8 route-check`` in a separate checkout, the builder's figures from its log):

=====  ==========================================  ==========  =========  ========  ===========  ====================
Trial  Change from the second base                 Builder     Builder    Tree      Hold cells   Routed setup, ss
                                                   latency     skew       wire      at the tree  (route check)
=====  ==========================================  ==========  =========  ========  ===========  ====================
base   none                                        3.42-4.10   672 ps     429 mm    582          +0.336 ns
1      ``-max_skew 0.1`` for the builder           4.00-4.99   996 ps     410 mm    823          -1.199 ns
2      ``-max_skew 0.42``, the builder's hint      3.42-4.10   672 ps     429 mm    not run      not run
3      the router's tree evening step after the    as base     950 to     as base   not read     not run
       cells were moved into the regions                       942 ps
4      regions soft while the tree is built        3.42-4.10   672 ps     429 mm    not run      not run
5      regions taken off while the tree is built   3.55-3.66   115 ps     295 mm    300          +0.434 ns
=====  ==========================================  ==========  =========  ========  ===========  ====================

A tighter skew bound made the builder's tree worse, and a looser one gave the same tree, since the builder found
nothing to gain by skew on purpose. The evening step, given the tree after the cells had been moved, found a skew of
950 ps in the estimate (the moves and the driver sizing after them had added about 280 ps to the builder's 672) and
took out 8 ps. With the regions
made soft the builder still kept its cells out of them. With the regions taken off, the builder placed 1,297 of its
cells inside the regions by itself and only 14 had to be moved. The hold cells column counts the hold buffers of the
repair after the tree. Trials 2 to 4 were stopped once the tree had been read.

``flow/clock_gates.tcl`` now takes the regions off before the tree is built, and ``flow/clock_tree.tcl`` puts them
back, adds each tree cell that stands in a region to its group and moves only those outside every region whose loads
centre in one. Trial 5 failed the route check on slew (0.744 ns, above 95% of the limit) on one ``scan_en`` branch
that the routed slew repair could not mend in three passes; the repair's rule was corrected
(``runs/route_slew_repair.rst``, Third base), and the trial then passed with a worst slew of 0.700 ns.

Without the regions the builder also put the ring clock's root buffer among the ring registers, 650 um from the
``ring_clk`` pin, so that the port drove 718 um of wire with an antenna diode on it (0.56 ns of slew at the slow corner,
and the ring latency up from 1.43 to 1.73 ns). The clock tree hook now moves each clock port's root cell back beside
its pin (trial 6, 76 um from the pin after legalizing, 82 um of port wire). Trial 6 is the third base. The routed
trials, read by the clock report on their routed databases with extracted parasitics:

==============================================  ===============  ===============  ===============
Slow corner, routed, 5% late derate             Second base      Trial 5          Third base
==============================================  ===============  ===============  ===============
``core_clk`` register latency                   3.349-4.649 ns   3.306-4.137 ns   3.302-4.152 ns
forward trellis registers                       3.598-4.649 ns   3.457-3.811 ns   3.453-3.811 ns
backward trellis registers                      3.523-4.349 ns   3.739-4.111 ns   3.735-4.109 ns
``ring_clk`` registers                          1.423-1.433 ns   1.728-1.738 ns   1.445-1.454 ns
worst trellis setup, forward and backward       0.406, 0.622 ns  0.743, 0.862 ns  0.973, 0.994 ns
trellis paths below 1.0 ns                      747              39               4
hold buffers, all stages (fast corner report)   936              468              476
worst register clock pin slew                   0.169 ns         0.165 ns         0.163 ns
``ring_clk`` port slew                          0.102 ns         0.560 ns         0.140 ns
route check setup, ss / hold, ff (ns)           +0.336 / +0.124  +0.434 / +0.139  +0.881 / +0.140
global route overflow, full / last update       12 / 5           16 / 6           21 / 20
==============================================  ===============  ===============  ===============

The spread of the engine branches fell to a third, and the hold buffers to half. Both trials keep the gates at the
second base's origins, since the builder moves each gate to the root of the branch that it builds below it. Moving
the ring root changed every repair after it, and the third base's global route left more edges over the reserved
capacity in the same forward trellis cluster (``runs/route_global_congestion.rst``, run 13), which detailed routing
cleared. The whole sign-off of the third base is in ``runs/signoff_runs.rst``.

Fourth base: the placement with room around the compare-select networks
------------------------------------------------------------------------

The fourth base places the compare-select networks with room (``runs/route_global_congestion.rst``, runs 16 to 21),
and the tree is built as on the third base. On that placement (run 17, 4 threads) the builder put the engine gates
about 300 um and 120 um west of where it had put them on the third base (forward x 1,435 um, y 1,855 um; backward
x 1,673 um, y 568 um), and the core clock's insertion delay rose by 0.7 ns, while the spread fell. Trial 7 placed each
unit gate by script at the centre of the box that its register and SRAM clock pins span, legalized it (outside the
placement regions, about 110 um from the centre for the engine gates) and held it FIRM, which the builder keeps. Both
were routed, slow corner, read by the clock report on the routed database:

==============================================  ==================  ==================
Slow corner, routed, 5% late derate             Run 17 (builder)    Trial 7 (rule)
==============================================  ==================  ==================
``core_clk`` register latency                   4.148-4.672 ns      4.360-5.158 ns
mean register latency                           4.483 ns            4.874 ns
forward trellis registers                       4.255-4.672 ns      4.572-5.049 ns
backward trellis registers                      4.238-4.665 ns      4.673-5.158 ns
``ring_clk`` registers                          1.207-1.245 ns      1.243-1.256 ns
gate clock input, forward / backward engine     1.577 / 1.534 ns    1.200 / 1.497 ns
worst setup, ss, scan inputs aside              +0.901 ns           +1.081 ns
worst setup, ss, at a scan input's first flop   -1.515 ns           -2.044 ns
global route overflow, full / last update       0 / 0               1 / 2
==============================================  ==================  ==================

The rule shortened the trunk to the forward gate but lengthened the branches below the gates, and gave 0.39 ns more
insertion delay and 0.27 ns more spread. Its better setup away from the scan inputs (+0.18 ns) lies within the
0.3 ns by which single routed runs differ, and the longer core tree widened the gap to the ring clock that the scan
inputs' hold has to cover. It was not kept, and the builder still places the gates. The scan input failures of both
came from the constraints and are mended there (``runs/route_global_congestion.rst``, run 17). The fourth base's own
tree, read by the clock report of its record run, is in ``doc/specification.rst`` (Clock tree): register latency
3.465 to 4.159 ns at the slow corner (mean 3.949 ns, spread 0.694 ns), 403 hold buffers, with the builder's gates at
other places again.

Fifth and sixth bases: the gates held where global placement puts them
-----------------------------------------------------------------------

The fifth base (commit 3600f2a) changes only the traceback's RTL, and its placement differs everywhere from the fourth
base's. Global placement again put the four gates together near the middle of the die, within 250 um of each other at
the west end of the box of the core clock's root net (the gates and the 118 registers that the clock reaches ungated,
box x 2,174 to 2,435 um, y 1,136 to 1,318 um): backward x 2,183 um, y 1,140 um, forward x 2,185 um, y 1,175 um,
ingress x 2,170 um, y 1,140 um, merge x 2,415 um, y 1,189 um. Each gate's output net reaches 236 to 9,651 clock pins and
weighs little in placement, while its clock and enable nets are short, so the gates stand where those two pull them.
The tree builder then moved them, as it does on every placement, to the root of the branch that it built below each:
the backward gate to x 1,860 um, y 574 um, among the backward survivor SRAMs, 600 um south.

The sixth base (commit a21e5f1) holds the gates FIRM where global placement put them, which the builder keeps, and
builds the rest of the tree as before. Both trees are on the fifth base's placement; the fifth base is read on its
record build's final database and the sixth on the routed database of a trial of the same flow (``make THREADS=8
route-check`` and ``make clock-report LAYOUT_DB=build/flow/eco/eco.odb``), whose routing the final database keeps:

==============================================  ==================  ==================
Slow corner, routed, 5% late derate             Fifth base          Sixth base
                                                (builder moves      (gates held)
                                                the gates)
==============================================  ==================  ==================
``core_clk`` register latency                   4.346-5.378 ns      3.682-4.446 ns
mean register latency (fast corner spread)      4.856 ns (0.359)    4.174 ns (0.265)
forward trellis registers                       4.571-4.971 ns      3.848-4.114 ns
backward trellis registers                      4.597-5.058 ns      4.168-4.408 ns
ingress port registers, before the mean         0.444 ns            0.249 ns
``ring_clk`` registers                          1.557-1.579 ns      1.274-1.290 ns
gate clock input, forward / backward engine     1.911 / 1.255 ns    0.856 / 0.898 ns
worst slew in the tree                          0.626 ns            0.456 ns
hold buffers, clock tree stage                  413                 244
hold buffers by the clock report, fast corner   666                 449
trellis setup paths within 1.0 ns of failing    608                 5
route check, setup ss / hold ff                 +0.672 / +0.113 ns  +1.035 / +0.126 ns
global route overflow, full / last update       4 / 4               2 / 2
==============================================  ==================  ==================

Held in place, the gates sit between the core clock's root and their branches, so the trunk to each gate stays short
and the builder balances each branch below it from there. The latency of the core registers fell by 0.68 ns on average
and their spread by 0.27 ns, and the trellis stages, whose setup margin the on-chip variation of the clock paths
takes, gained most. The rule is now the flow's: the gates stay where global placement puts them, at the meeting of
their clock and enable nets, and the builder keeps them there (``flow/clock_gates.tcl``). The same hold on the
fourth base's placement was not tried. The sixth base's own tree, read by the clock report of its record run, is in
``doc/specification.rst`` (Clock tree).

Seventh base: port registers at the clock's mean arrival
--------------------------------------------------------

The seventh base keeps the sixth base's netlist and tree flow with half as many met4 straps
(``route_global_congestion.rst``, run 30). Global placement reads the grid, so every cell moved, and the tree came
out otherwise. Its first build (commit 9c6af29) failed the sign-off's port skew at the slow corner by 1 ps
(0.50094 ns against 0.5 ns, at ``u_ingress.in_data_q[7]``; ``signoff_runs.rst``, first record run of the seventh
base). The sign-off measures each port register's clock arrival against the mean over all the clock's registers.
The ingress gate's branch (236 clock pins) and the merge gate's (876) are short against the engines' (9,650 each),
and routing lengthens the engines' branches more than the tree stage's estimate shows: the ingress port registers'
mean stood 0.29 ns before the clock's mean by the tree stage's own estimate and 0.44 ns before it after routing.

``flow/clock_tree.tcl`` now has a step of its own after the tree's driver sizing (commit 76c05f5): it finds the port
registers (those that an input of ``core_clk``'s ports reaches and those that reach an output), sorts them by the
unit gate whose branch reaches them, and while a gate's port registers' mean late arrival at the slow corner lies
more than ``PORT_CLOCK_GAP`` (0.1 ns) before the mean of all the clock's registers, puts a ``clkbuf_2`` ahead of that
gate's clock pin, one a round for up to ``PORT_CLOCK_BUFFERS`` (4) rounds. On the seventh base the ingress gate got
two and the merge gate one. Both builds are read by the clock report of their record runs (final database, sign-off
extraction rules, late arrivals with the 5% derate):

==============================================  ==================  ==================  ==================
Slow corner, routed, 5% late derate             Sixth base          Seventh base,       Seventh base
                                                                    first build         (port step)
==============================================  ==================  ==================  ==================
``core_clk`` register latency                   3.682-4.446 ns      3.479-4.416 ns      3.497-4.432 ns
mean register latency (fast corner spread)      4.174 ns (0.265)    3.991 ns (0.253)    3.998 ns (0.257)
forward trellis registers                       3.848-4.114 ns      4.033-4.416 ns      4.037-4.432 ns
backward trellis registers                      4.168-4.408 ns      3.535-4.062 ns      3.519-4.066 ns
ingress / egress port registers' mean, before   0.249 / 0.044 ns    0.444 / 0.261 ns    0.107 / 0.083 ns
the clock's mean
sign-off port skew, ss                          0.297 ns            0.501 ns (fail)     0.458 ns
gate clock input, ingress / merge               1.642 / 2.466 ns    1.189 / 2.285 ns    1.536 / 2.494 ns
worst slew in the tree                          0.456 ns            0.547 ns            0.546 ns
hold buffers by the clock report, fast corner   449                 727                 781
trellis setup paths within 1.0 ns of failing    5                   66                  113
route check, setup ss / hold ff                 +1.035 / +0.126 ns  +1.027 / +0.139 ns  +1.057 / +0.130 ns
global route overflow, full / last update       2 / 2               0 / 0               0 / 0
==============================================  ==================  ==================  ==================

The step took the ingress port registers from 0.44 to 0.11 ns before the mean and the egress registers from 0.26 to
0.08 ns. The sign-off's worst port register is now ``u_engine_bwd.u_channel_table.scale_index[1]`` (0.458 ns before
the mean at ss, 0.229 ns at tt, 0.144 ns at ff), a port register on the backward engine's branch, which stands 0.12
to 0.23 ns before the mean as a whole; the step moves whole unit branches and does not reach single port registers on
an engine branch, so 42 ps of the 0.5 ns bar are left. On this placement the forward engine's branch is about 0.3 ns
later than the backward one's (on the sixth base the backward one was 0.3 ns later): the forward gate's output
reaches its first buffer with 0.546 ns of slew. The spread of the registers' latency is 0.935 ns, against 0.763 ns on
the sixth base, and the tree stage's hold repair inserted 514 buffers, against 244.

Eighth base: the same tree flow on a new placement
--------------------------------------------------

The eighth base (record run at commit 11430e8) keeps the tree flow and changes the netlist (the RTL of commit
b653a1a) and the power grid's via stacks (``route_global_congestion.rst``, run 31), so every cell moved again. The port
clock step found both gates' port registers within 0.1 ns of the mean after the tree and added no buffer::

    port clocks, round 1: u_clock_reset.u_gate_ingress.u_cell, 58 port registers 0.006 ns before the mean of 3.678 ns
    port clocks, round 1: u_clock_reset.u_gate_merge.u_cell, 104 port registers -0.110 ns before the mean of 3.678 ns
    port clocks: 0 clock buffers ahead of unit gates

By the clock report of the record run (final database, sign-off extraction rules, late arrivals with the 5% derate):

==============================================  ==================  ==================
Slow corner, routed, 5% late derate             Seventh base        Eighth base
==============================================  ==================  ==================
``core_clk`` register latency                   3.497-4.432 ns      3.539-3.960 ns
mean register latency (fast corner spread)      3.998 ns (0.257)    3.835 ns (0.152)
forward trellis registers                       4.037-4.432 ns      3.818-3.953 ns
backward trellis registers                      3.519-4.066 ns      3.609-3.882 ns
ingress / egress port registers' mean, before   0.107 / 0.083 ns    0.147 / -0.065 ns
the clock's mean
sign-off port skew, ss                          0.458 ns            0.265 ns
gate clock input, ingress / merge               1.536 / 2.494 ns    1.441 / 2.216 ns
worst slew in the tree                          0.546 ns            0.317 ns
hold buffers by the clock report, fast corner   781                 405
trellis setup paths within 1.0 ns of failing    113                 54
route check, setup ss / hold ff                 +1.057 / +0.130 ns  +0.962 / +0.117 ns
global route overflow, full / last update       0 / 0               0 / 0
==============================================  ==================  ==================

The register latency spreads over 0.421 ns at the slow corner, against 0.935 ns on the seventh base, and the two
trellises' means stand 0.064 ns apart, the forward one later. The sign-off's worst port register is
``u_ingress.in_data_q[47]``, 0.265 ns before the mean at ss (0.145 ns at tt, 0.104 ns at ff), which leaves 235 ps of
the 0.5 ns bar. The tree stage's hold repair inserted 230 buffers (514 on the seventh base). Nothing in the flow
changed for this: the new placement gave a shorter and better balanced tree, and why was not traced.

Ninth base
----------

The ninth base (RTL of commit 74db787, record run at commit d03b543) runs the same tree steps on its own placement.
By the clock report of its record run:

==============================================  ==================  ==================
Slow corner, routed, 5% late derate             Eighth base         Ninth base
==============================================  ==================  ==================
``core_clk`` register latency                   3.539-3.960 ns      3.506-4.219 ns
mean register latency (fast corner spread)      3.835 ns (0.152)    3.940 ns (0.230)
forward trellis registers                       3.818-3.953 ns      3.623-3.970 ns
backward trellis registers                      3.609-3.882 ns      3.983-4.219 ns
ingress / egress port registers' mean, before   0.147 / -0.065 ns   0.075 / -0.072 ns
the clock's mean
sign-off port skew, ss                          0.265 ns            0.159 ns
gate clock input, ingress / merge               1.441 / 2.216 ns    1.574 / 1.957 ns
hold buffers by the clock report, fast corner   405                 544
route check, setup ss / hold ff                 +0.962 / +0.117 ns  +1.091 / +0.109 ns
global route overflow, full / last update       0 / 0               0 / 0
==============================================  ==================  ==================

The register latency spreads over 0.712 ns at the slow corner, and the two trellises' means stand 0.28 ns apart, the
backward one later, where the eighth base's stood 0.064 ns apart. The sign-off's worst port register is
``u_engine_bwd.u_channel_table.tab_hr[10]``, 0.159 ns after the mean at ss, which leaves 341 ps of the 0.5 ns bar.
Nothing in the tree steps changed; the balance follows the placement, as on the bases before.

Not done
--------

- The gates' positions come from global placement, anew with each placement; the flow holds them there but does not
  compute them. Placed by script at the centre of their clock pins' box (trial 7), they gave a longer tree and more
  spread.
- No step balances the SRAM clock pins on their own. On the third base each read port's clock pin lands between
  0.16 ns before and 0.19 ns after the mean of the registers that capture its read data (0.33 before and 0.46 after
  on the second base).
- The egress registers sit at 4.07 to 4.10 ns, 0.30 ns after the mean register arrival, within the 500 ps that sign-off
  allows port registers in a design with SRAMs.
- The register latency still spreads over 0.85 ns at the slow corner across the whole clock, most of it between the
  two engine branches (forward trellis 3.45 to 3.81 ns, backward 3.74 to 4.11 ns), which the builder does not balance
  against each other more closely.
- The port clock step moves whole unit branches. Port registers on an engine branch keep the branch's latency: on
  the seventh base the backward channel table's ``scale_index[1]`` stood 0.458 ns before the mean at ss, 42 ps inside
  the sign-off's bar. On the eighth base the worst is an ingress port register, 0.265 ns before it.
- The tree's balance follows placement. The seventh base's engine branches stood about 0.3 ns apart at ss with 781
  hold buffers by the clock report at ff, the eighth base's 0.064 ns apart with 405, and the ninth base's 0.28 ns
  apart with 544.
- ``ring_clk`` has its own tree of 26 cells. Its registers stand where placement put them, and the flow does not hold
  them to the north edge.
