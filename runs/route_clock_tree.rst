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

Not done
--------

- The gates are not at their units' centres, and the trunk is the builder's own, for the reasons above.
- The rows "where global placement put them" name where the builder starts from. The builder then moves the gates:
  on the second base, rebuilt from an empty folder, all four stand near x 2,250 um, y 1,140 um in
  ``build/flow/place/placed.odb`` and at the origins of the specification's table (Clock tree, Unit clock gates) in
  ``build/flow/cts/cts.odb``.
- The egress registers sit at 3.46 to 3.54 ns, not at 2.8 ns. A branch that short would put them about 0.7 ns before
  the mean arrival, beyond the 300 ps that sign-off allows port registers. The whole tree would have to come down to
  reach it.
- The tree is balanced by the builder alone, without a step of its own for the SRAMs. Their clock pins (3.04 to
  3.61 ns) land within 0.15 ns of the mean of their read registers (3.21 to 3.60 ns).
- Skew is not within the 0.3 ns bound. The builder reports 762 ps of skew in its estimate, and the register
  latencies span 0.8 ns between the 1st and 99th percentile, most of it on the trellis stage registers that the
  builder and the repair skewed on purpose.
- 39 register clock pins remain above 150 ps at the typical corner (worst 155 ps), so sign-off's clocks check
  will fail on clock slew. It was not run here. The tree builder's result moves with every change of the repair
  after it, and no setting tried held every pin below the limit.
- ``ring_clk`` has its own tree of 41 buffers (latency 1.43 to 1.45 ns in the estimate, 17 ps skew). Its registers
  stand where placement put them, and the flow does not hold them to the north edge.
