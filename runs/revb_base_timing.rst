Revision A layout timed at the revision B period
================================================

The final layout of revision A (``build/flow/final/final.def``, commit 0c132ab) was timed by the sign-off command
against the revision B limits, with ``core_clk`` at 9.615 ns in the functional mode::

    signoff run signoff/okara_eq_b.toml -D layout=build/flow/final --only timing --out build/signoff_b_timing -j 4

The run took 10 minutes and passed every timing check it ran (parasitics, electrical, corners, slack, exceptions,
constrained, clocks, sdc)::

    figures: period_ns=9.615 setup_slack_ns=0.02317 hold_slack_ns=0.10407 timed_endpoints=86189 exceptions=9 excepted_endpoints=160 max_delays_ns=9.615

No endpoint fails. Setup at the slow corner lost 0.385 ns against revision A's sign-off (+0.408 ns at 10 ns), which is
the whole change of period, and hold is unchanged because it does not depend on the period.

===============================  =====================  =====================
Sign-off item                    Worst slack (ns)       Failing endpoints
===============================  =====================  =====================
setup, func, ss                  +0.023                 0 (TNS 0)
setup, func, tt                  +2.593                 0
setup, func, ff                  +3.205                 0
hold, func, ss                   +0.541                 0
hold, func, tt                   +0.283                 0
hold, func, ff                   +0.182                 0
hold, shift, ss                  +0.325                 0
hold, shift, ff                  +0.104                 0
===============================  =====================  =====================

Near-critical paths
-------------------

With no failing set, the paths within 0.15 ns of failing were sorted instead. They come from the ECO session, which
reads the sign-off's SPEF of both corners into the router's timer (``build/eco_b/round1/endpoints_base.rpt``). Its
worst slack at the slow corner, +0.022 ns, is within 1 ps of the sign-off's.

============================================  =========  ===================  ============================
Class                                         Endpoints  Worst slack (ns)     Example endpoint
============================================  =========  ===================  ============================
trellis stage S1 to S2 (squared magnitude)    4          +0.022               ``u_engine_fwd.u_trellis.s2_magnitude_q[62]``
trellis stage S3 (metric difference)          4          +0.026               ``u_engine_bwd.u_trellis.sv_diff[0]``
channel table (rotation sum)                  2          +0.143               ``u_engine_bwd.u_channel_table.rotate_sum[12]``
SRAM read                                     0          \-                   \-
traceback                                     0          \-                   \-
ports                                         0          \-                   \-
============================================  =========  ===================  ============================

The list holds every endpoint of the slow corner under 0.15 ns, so no SRAM read, traceback or port path comes that
close. At the typical corner the worst setup path is a port path (``out_ready`` to ``u_merge.u_egress.out_data_q[47]``,
+2.593 ns).

Unchecked
---------

The run left out every check but timing. The SRAM paths are estimates, since the macros have a typical view only. The
near-critical list stops at 0.15 ns, which is the margin that the first ECO round repairs to.

Second base
-----------

``make signoff`` at commit 979146e runs the same command on the second base's final layout before its ECO round
(``make eco-b-base-timing``, into ``build/signoff_b_timing``). Every timing check it ran passed::

    figures: period_ns=9.615 setup_slack_ns=0.10669 hold_slack_ns=0.12465 timed_endpoints=86419 exceptions=9 excepted_endpoints=164 max_delays_ns=9.615

===============================  =====================  =====================
Sign-off item                    Worst slack (ns)       Failing endpoints
===============================  =====================  =====================
setup, func, ss                  +0.107                 0 (TNS 0)
setup, func, tt                  +2.537                 0
setup, func, ff                  +3.080                 0
hold, func, ss                   +0.474                 0
hold, func, tt                   +0.227                 0
hold, func, ff                   +0.125                 0
recovery, func, ss               +2.702                 0
===============================  =====================  =====================

No endpoint fails at 9.615 ns, so the failing set by class is empty. The worst setup path at the slow corner is a
port path: ``scan_in[5]`` into the scan input of the first flop of chain 5
(``u_engine_bwd.u_trellis.s3_candidate[202]``), whose input delay is 40% of the period in the functional mode. The
ECO session's own timer, on the same SPEF, puts it at +0.130 ns, 23 ps above the sign-off, and lists it as the only
endpoint under 0.15 ns (``build/eco_b/round1/endpoints_base.rpt``):

============================================  =========  ===================  ============================
Class                                         Endpoints  Worst slack (ns)     Example endpoint
============================================  =========  ===================  ============================
ports (scan input in the functional mode)     1          +0.130 (round)       ``u_engine_bwd.u_trellis.s3_candidate[202]/SCD``
trellis stages                                0          \-                   \-
SRAM read                                     0          \-                   \-
traceback                                     0          \-                   \-
channel table                                 0          \-                   \-
============================================  =========  ===================  ============================

The register-to-register paths keep more: by the clock report on the sign-off's SPEF at 10 ns, the worst is
+0.548 ns (forward trellis S3 into ``sv_diff``), about +0.16 ns at 9.615 ns. The first base had +0.023 ns at 9.615 ns
on trellis stage S1 to S2.

Third base
----------

``make signoff`` at commit a418a59 timed the third base's final layout at 9.615 ns the same way
(``make eco-b-base-timing``, into ``build/signoff_b_timing``). All 8 checks that it ran passed::

    figures: period_ns=9.615 setup_slack_ns=0.65031 hold_slack_ns=0.10055 timed_endpoints=86419 exceptions=9 excepted_endpoints=164 max_delays_ns=9.615

===============================  =====================  =====================
Sign-off item                    Worst slack (ns)       Failing endpoints
===============================  =====================  =====================
setup, func, ss                  +0.650                 0 (TNS 0)
setup, func, tt                  +2.573                 0
setup, func, ff                  +3.191                 0
hold, func, ss                   +0.543                 0
hold, func, ff                   +0.140                 0
hold, shift, ff                  +0.101                 0
recovery, func, ss               +1.898                 0
===============================  =====================  =====================

No endpoint fails at 9.615 ns, and none is under the round's 0.15 ns margin, so the failing set by class is empty.
The worst setup path at the slow corner is again a scan input in the functional mode (``scan_in[0]`` into
``u_burst_store.u_left0.rdata1[5]``, +0.650 ns), and the worst register-to-register path is the forward trellis
S1 to S2 stage (``s1_survivor_q[65]`` to ``s2_magnitude_q[9]``, +0.762 ns). The ECO session's own timer read +0.646 ns
at ss and +0.136 ns of hold at ff, 4 ps from the sign-off, after its script was made to read the parasitics before the
constraints (``runs/timing_correlation.rst``, Third base).

Fourth base
-----------

``make signoff`` at commit df9a20f timed the fourth base's final layout at 9.615 ns the same way
(``make eco-b-base-timing``, into ``build/signoff_b_timing``). All 8 checks that it ran passed::

    figures: period_ns=9.615 setup_slack_ns=0.42352 hold_slack_ns=0.11178 timed_endpoints=86407 exceptions=10 excepted_endpoints=168 max_delays_ns=9.615

===============================  =====================  =====================
Sign-off item                    Worst slack (ns)       Failing endpoints
===============================  =====================  =====================
setup, func, ss                  +0.424                 0 (TNS 0)
setup, func, tt                  +2.434                 0
setup, func, ff                  +3.167                 0
hold, func, ss                   +0.502                 0
hold, func, ff                   +0.112                 0
hold, shift, ff                  +0.112                 0
recovery, func, ss               +1.897                 0
===============================  =====================  =====================

No endpoint fails at 9.615 ns, and none is under the round's 0.15 ns margin, so the failing set by class is empty.
The worst setup path at the slow corner is now register to register, trellis stage S0 in the backward engine
(``u_engine_bwd.u_control.step_start`` to ``u_engine_bwd.u_trellis.group_term_i[24]``, +0.424 ns). On the third base
the worst was a scan input into a scan flop's SCD pin (+0.650 ns), a path that the functional constraints no longer
time for setup (one exception more, 10 against 9, over 168 endpoints against 164). The ECO session's own timer read
+0.422 ns at ss and +0.112 ns of hold at ff, 2 ps from the sign-off. The port skew is 0.481 ns, within the 0.5 ns
that sign-off allows port registers in a design with SRAMs: the ingress registers stand 0.45 ns before the mean
register arrival at the slow corner (``doc/specification.rst``, Clock tree).

Sixth base
----------

``make signoff`` at commit ec93dbf timed the sixth base's final layout at 9.615 ns the same way (``make
eco-b-base-timing``, into ``build/signoff_b_timing``). All 8 checks that it ran passed::

    figures: period_ns=9.615 setup_slack_ns=0.65115 hold_slack_ns=0.12616 timed_endpoints=86369 exceptions=10 excepted_endpoints=168 max_delays_ns=9.615

===============================  =====================  =====================
Sign-off item                    Worst slack (ns)       Failing endpoints
===============================  =====================  =====================
setup, func, ss                  +0.651                 0 (TNS 0)
setup, func, tt                  +2.303                 0
setup, func, ff                  +2.948                 0
hold, func, ss                   +0.580                 0
hold, func, ff                   +0.126                 0
hold, shift, ff                  +0.126                 0
recovery, func, ss               +2.115                 0
===============================  =====================  =====================

No endpoint fails at 9.615 ns, and none is under the round's 0.15 ns margin, so the failing set by class is empty.
The worst setup path at the slow corner is the ``out_ready`` port path into the egress registers
(``u_merge.u_egress.out_data_q[19]``, +0.651 ns). The worst register-to-register path into a trellis stage, by the
clock report of revision B's final layout at 9.615 ns (``build/checks_b/clocks/clock_slow.rpt``), is the backward
engine's S1 (``s1_survivor`` to ``s2_magnitude``, +0.539 ns), and 860 trellis paths lie within 1.0 ns of failing
there. The ECO session's own timer read +0.643 ns at ss and +0.126 ns of hold at ff, 8 ps and 0 ps from the sign-off.
The port skew is 0.297 ns: the ingress registers stand 0.25 ns before the mean register arrival at the slow corner
(``doc/specification.rst``, Clock tree).

Seventh base
------------

``make signoff`` at commit 76c05f5 timed the seventh base's final layout at 9.615 ns the same way (``make
eco-b-base-timing``, into ``build/signoff_b_timing``). All 8 checks that it ran passed::

    figures: period_ns=9.615 setup_slack_ns=0.67227 hold_slack_ns=0.12744 timed_endpoints=86369 exceptions=10 excepted_endpoints=168 max_delays_ns=9.615

===============================  =====================  =====================
Sign-off item                    Worst slack (ns)       Failing endpoints
===============================  =====================  =====================
setup, func, ss                  +0.672                 0 (TNS 0)
setup, func, tt                  +2.529                 0
setup, func, ff                  +3.157                 0
hold, func, ss                   +0.431                 0
hold, func, ff                   +0.130                 0
hold, shift, ff                  +0.127                 0
recovery, func, ss               +2.332                 0
===============================  =====================  =====================

No endpoint fails at 9.615 ns, and none is under the round's 0.15 ns margin, so the failing set by class is empty.
The worst setup path at the slow corner is ``in_valid`` into the ingress gate's enable (+0.672 ns). The worst
register-to-register path into a trellis stage, by the clock report of revision B's final layout at 9.615 ns
(``build/checks_b/clocks/clock_slow.rpt``), is the forward engine's S3 from ``gmsk`` to ``sv_diff`` (+0.473 ns), and
1,852 trellis paths lie within 1.0 ns of failing there. The ECO session's own timer read +0.670 ns at ss and
+0.130 ns of hold at ff, 2 ps and 0 ps from the sign-off. The port skew is 0.458 ns, at the backward channel table's
``scale_index[1]`` (``doc/specification.rst``, Clock tree).

Eighth base
-----------

``make signoff`` at commit 11430e8 timed the eighth base's final layout at 9.615 ns the same way (``make
eco-b-base-timing``, into ``build/signoff_b_timing``). All 8 checks that it ran passed::

    figures: period_ns=9.615 setup_slack_ns=0.57784 hold_slack_ns=0.11679 timed_endpoints=86313 exceptions=10 excepted_endpoints=172 max_delays_ns=9.615

===============================  =====================  =====================
Sign-off item                    Worst slack (ns)       Failing endpoints
===============================  =====================  =====================
setup, func, ss                  +0.578                 0 (TNS 0)
setup, func, tt                  +2.329                 0
setup, func, ff                  +2.973                 0
hold, func, ss                   +0.530                 0
hold, func, ff                   +0.117                 0
hold, shift, ff                  +0.117                 0
recovery, func, ss               +2.424                 0
===============================  =====================  =====================

No endpoint fails at 9.615 ns, and none is under the round's 0.15 ns margin, so the failing set by class is empty. The
worst setup path at the slow corner is ``in_valid`` into the ingress gate's enable (+0.578 ns). The worst
register-to-register path into a trellis stage, by the clock report of revision B's final layout at 9.615 ns
(``build/checks_b/clocks/clock_slow.rpt``), is the forward engine's S3 from ``gmsk`` to ``sv_diff`` (+0.378 ns), and
1,926 trellis paths lie within 1.0 ns of failing there. The ECO session's own timer read +0.578 ns at ss and +0.117 ns
of hold at ff, as the sign-off did. The port skew is 0.265 ns, at ``u_ingress.in_data_q[47]``
(``doc/specification.rst``, Clock tree).

Ninth base
----------

``make signoff`` at commit d03b543 timed the ninth base's final layout at 9.615 ns the same way. All 8 checks that it
ran passed::

    figures: period_ns=9.615 setup_slack_ns=0.70614 hold_slack_ns=0.10285 timed_endpoints=86323 exceptions=10 excepted_endpoints=172 max_delays_ns=9.615

===============================  =====================  =====================
Sign-off item                    Worst slack (ns)       Failing endpoints
===============================  =====================  =====================
setup, func, ss                  +0.706                 0 (TNS 0)
setup, func, tt                  +2.495                 0
setup, func, ff                  +3.218                 0
hold, func, ss                   +0.453                 0
hold, func, ff                   +0.109                 0
hold, shift, ff                  +0.103                 0
recovery, func, ss               +1.371                 0
===============================  =====================  =====================

No endpoint fails at 9.615 ns, and none is under the round's 0.15 ns margin. The worst setup path at the slow corner
runs from ``out_ready`` into the egress data register ``out_data_q[28]`` (+0.706 ns). The ECO session's own timer read
+0.707 ns at ss and +0.109 ns of hold at ff.
