Timing correlation of the routed database with sign-off
=======================================================

The route check timed the routed database (``build/flow/eco/eco.odb``) at +0.126 ns of setup at the slow corner in
``func``, while the sign-off timing of the same layout read +0.408 ns. The revision B rounds repair against the flow's
timer, so the two must agree within 20 ps on the worst 100 endpoints in ``func``, for setup at ss and hold at ff.

Sign-off timing
---------------

The sign-off timing run (``signoff run signoff/okara_eq.toml --only timing --out build/signoff_timing -j 4``, on
the base layout of commit 0c132ab) extracts each corner in OpenROAD from the final DEF, with the kit's max rules for
ss and min rules for ff and these cut resistances:

=====  ==========
Cut    Ohm a cut
=====  ==========
mcon   9.3
via    4.5
via2   3.41
via3   3.41
via4   0.38
=====  ==========

It then times one corner a session with the kit's slow or fast Liberty and the kit's typical SRAM views, sources the
project's constraints after ``set ::clock_tree_built 1`` (case analysis of the mode, the 10% SRAM derate, 0.3 ns and
50 ps of uncertainty), propagates the clocks and reads the SPEF again. CRPR is the timer's default. It reported:

::

    figures: period_ns=10 setup_slack_ns=0.40817 hold_slack_ns=0.10407 ...
    worst max 0.408170   (func, ss_100C_1v60)
    worst min 0.119546   (func, ff_n40C_1v95)

Cause
-----

The same worst endpoint (``u_engine_fwd.u_trellis.s2_magnitude_q[62]$_DFF_P_/D``) leads both lists. Its data path
took 8.869 ns in the flow and 8.583 ns in sign-off, and the capacitance of nearly every net along it was 5 to 10%
higher in the flow. Each candidate was changed alone in the flow's session on the routed database. The results are
in the table below (``build/corr``).

=======================================================  ===============  ==============  ==============
Session                                                  ss setup (ns)    ss hold (ns)    ff hold (ns)
=======================================================  ===============  ==============  ==============
router's extraction, as the route check ran it (e2)      0.126            0.537           0.109
with the sign-off cut resistances (e5)                   0.124            0.537           not run
older extraction engines of the router (v\_\*)           0.253            0.529           not run
context depth 0 (o3)                                     0.793            0.510           not run
sign-off's SPEF, run-time SRAM copies (s_ss, s_ff)       0.407            0.496           0.119
sign-off's SPEF, kit SRAM views (s_ss_kit)               0.407            0.496           not run
sign-off's SPEF, SPEF read again after the SDC           0.407            0.496           not run
sign-off's SPEF, ``scan_en`` and ``test_mode`` free      -15.204          0.496           0.119
OpenROAD extraction of ``eco.def`` as sign-off (or_ss)   0.407            0.496           not run
=======================================================  ===============  ==============  ==============

The gap is the extraction alone. Over all 145,006 nets the router's extraction gives 6% more capacitance than
sign-off's, nearly all of it as ground capacitance on short nets, and 3.5% less resistance:

==================  ==============================
Sign-off net cap    Router / sign-off capacitance
==================  ==============================
under 2 fF          1.34
2 to 5 fF           1.20
5 to 10 fF          1.14
10 to 30 fF         1.09
30 to 100 fF        1.02
over 100 fF         1.00
==================  ==============================

On one net of 0.91 fF (``_0186_``) sign-off has 0.75 fF to ground and 0.17 fF of coupling, the router 1.23 fF and
0.15 fF. The via resistances move the worst setup by 2 ps. The run-time SRAM copies differ from the kit's views only
in the removed 0.04 ns slew limit and change no slack. Reading the SPEF again after the SDC changes nothing. Leaving
the test controls free times the test inputs against 4 ns of input delay and gives -15.2 ns, so the case analysis of
the SDC must stay in force, as it does in the flow. The flow already times one corner a session, as sign-off does.
The remaining 1.5 ps at ss is not explained.

No option of the router's extraction was found that removes the excess. The older engines halve it on short nets but
take capacitance off long ones, and a context depth of 0 takes 20% off long nets.

Fix
---

The routed database is now extracted by OpenROAD (``flow/signoff_extraction.tcl``) from ``eco.def``, with the
kit's rules and the cut resistances above, into ``build/flow/eco/signoff_slow.spef`` and ``signoff_fast.spef``.
``flow/stage_timing.tcl`` reads such a SPEF when ``PARASITICS`` is ``spef`` (``SPEF_FILE``), and writes the worst 400
endpoints of each side to ``ENDPOINTS_FILE``. The make rules are in ``tools/flow.mk``. The slow SPEF came out
byte-identical in size to sign-off's (216,571,962 bytes), and timed in the same session it gives the same slack.
An ECO stage can time the same way by reading that SPEF, or sign-off's ``parasitics/CORNER.spef`` of the layout that
it starts from.

``scripts/compare_timing.py`` lists the worst 100 endpoints of sign-off and of the flow side by side and fails when
any differs by more than 20 ps, or when an endpoint is missing, a line is not parsed or a file cannot be read.
``make timing-correlation`` runs it for ss setup and ff hold against ``build/signoff_timing``.

Results
-------

================================  ===================  ===================  ==========
Figure (func)                     Route check before   Route check after    Sign-off
================================  ===================  ===================  ==========
slow max (ns)                     0.126                0.407                0.408
slow min (ns)                     0.537                0.496                0.496
fast max (ns)                     3.428                3.398                3.398
fast min (ns)                     0.109                0.119                0.120
worst of 100, ss setup (ps)       364.6                2.2                  
worst of 100, ff hold (ps)        25.3 (2 over 20)     0.3                  
worst slew, test controls free    0.673                0.702                
================================  ===================  ===================  ==========

Before is ``build/corr/e2`` and ``e2_ff`` (the route check's own timing), after is ``make THREADS=4 route-check``
and ``make THREADS=4 timing-correlation`` on ``build/flow/eco``. The sign-off column is ``build/signoff_timing``.
The slew figure is now read on the sign-off extraction, 0.048 ns under the limit.

Endpoints at ss, setup::

     sign-off      flow    diff  endpoint (max, worst 100 of each side)
        0.408     0.407   -1.5p  u_engine_fwd.u_trellis.s2_magnitude_q[62]$_DFF_P_/D
        0.412     0.411   -1.2p  u_engine_bwd.u_trellis.sv_diff[0]$_DFF_P_/D
        0.513     0.512   -1.0p  u_engine_fwd.u_trellis.s2_magnitude_q[59]$_DFF_P_/D
        0.527     0.528   +0.3p  u_engine_bwd.u_channel_table.rotate_sum[12]$_DFF_P_/D
        0.666     0.664   -2.2p  u_engine_fwd.u_trellis.s2_magnitude_i[62]$_DFF_P_/D
    compared 100 endpoints, largest difference 2.2 ps, 0 over 20 ps

Endpoints at ff, hold::

     sign-off      flow    diff  endpoint (min, worst 100 of each side)
        0.120     0.119   -0.1p  u_engine_bwd.u_survivor_store.u_dec1.rdata0[20]$_DFFE_PP_/SCD
        0.120     0.119   -0.2p  u_engine_bwd.u_prefilter.carry_q[9]$_DFFE_PP_/SCD
        0.125     0.125   +0.0p  u_ring.in_data_q[0]$_DFF_PP0_/D
        0.148     0.148   +0.3p  u_engine_bwd.u_trellis.s2_magnitude_q[118]$_DFF_P_/SCD
    compared 101 endpoints, largest difference 0.3 ps, 0 over 20 ps

The comparison was seen to fail on the router's own extraction (127 of 127 endpoints over 20 ps at ss, 2 at ff), on
the slow endpoint list shifted by 25 ps (100 over), on a list cut short with an unparsed line, and on a missing file.

Second base
-----------

The comparison was repeated on the second base (commit 979146e), rebuilt on a new machine from an empty build folder
by ``make THREADS=8 gds``. The rebuilt ``build/flow/final/final.def`` has the same MD5 sum (96e48c9e...) as the
earlier builds of the second base. The sign-off timing run was
``signoff run signoff/okara_eq.toml --only timing --out build/signoff_timing -j 4`` (electrical, parasitics, slack
and corners passed, 460 s), and the flow side was ``make THREADS=4 timing-correlation``:

::

     sign-off      flow    diff  endpoint (max, worst 100 of each side)
        0.338     0.336   -1.6p  u_engine_bwd.u_trellis.s3_candidate[202]$_DFF_P_/SCD
        0.367     0.366   -1.2p  u_engine_bwd.u_survivor_store.u_diff1.rdata0[13]$_DFFE_PP_/SCD
        0.501     0.500   -0.8p  u_burst_store.u_left0.rdata1[5]$_DFFE_PP_/SCD
        0.548     0.548   -0.6p  u_engine_fwd.u_trellis.sv_diff[19]$_DFF_P_/D
        0.858     0.855   -3.5p  u_engine_fwd.u_channel_table.tab_hr[25]$_DFFE_PP_/D
    compared 100 endpoints, largest difference 3.5 ps, 0 over 20 ps

     sign-off      flow    diff  endpoint (min, worst 100 of each side)
        0.125     0.124   -0.2p  u_engine_bwd.u_trellis.s1_group[4]$_DFF_P_/SCD
        0.125     0.125   -0.1p  u_engine_bwd.u_trellis.history[0][44][10]$_DFFE_PP_/SCD
        0.134     0.134   -0.2p  u_engine_bwd.u_trellis.s2_metric[58]$_DFF_P_/D
        0.230     0.145  -85.0p  scan_out[5]
    compared 102 endpoints, largest difference 85.0 ps, 2 over 20 ps

Setup at ss agrees within 3.5 ps on all 100 endpoints. Hold at ff agrees within 0.3 ps on every register endpoint,
and fails the bar on two output ports, ``scan_out[5]`` (flow 0.145 ns, sign-off 0.230 ns) and ``scan_out[6]`` (0.134
against 0.219 ns). On the first base these ports were not among the worst 100. The make target fails, and this item
is not met.

The port budgets take the clock arrival at a reference register (``at_mean_arrival`` in the constraints, the register
whose arrival is nearest the mean). The path of ``scan_out[5]`` was timed in three sessions on the fast corner's
sign-off parasitics:

==============================================================  ===========  ===========  ============  =========
Session                                                         Reference    Capture      Pessimism     Slack
                                                                register     arrival      removal       (ns)
==============================================================  ===========  ===========  ============  =========
router's timer, ``eco.odb``, constraints as read                (a)          1.4776       -0.0557       0.145
router's timer, ``eco.odb``, reference set to sign-off's (b)    (b)          1.4776       -0.1005       0.190
OpenROAD's timer, sign-off's ``final.odb`` and SPEF             (b)          1.3368       0             0.230
OpenROAD's timer, the same, reference set to (a)                (a)          not read     not read      0.230
==============================================================  ===========  ===========  ============  =========

(a) is ``u_engine_bwd.u_trellis.metric[1][45][14]$_DFFE_PP_/CLK`` and (b) is
``u_engine_bwd.u_trellis.table_negated[41]$_DFF_P_/CLK``.
The launch side is the same in all of them (1.617 ns at the port). Two causes add up:

* The two registers have the same mean arrival, and the two timers break the tie differently. In the router's timer
  the choice moves the slack by 45 ps, through the common clock path that pessimism removal credits.
* For a hold check at an output port with a reference pin, the router's timer takes the late arrival at the reference
  register (1.4776 ns) and removes the pessimism of the common path, where OpenROAD's timer takes the early arrival
  (1.3368 ns) with no removal. This leaves 40 ps.

The tie was measured in two more sessions on the same databases and parasitics, each printing the register clock
arrivals that the constraints' reference search ranks, at full precision:

=====================================  ===========  ===============  ===============  ===============
Session                                Registers    Mean (ns)        (a) from mean    (b) from mean
=====================================  ===========  ===============  ===============  ===============
router's timer, ``eco.odb``            20,514       1.407216854      1.4 fs           3.1 fs
OpenROAD's timer, sign-off's layout    20,517       1.407172741      not in first 6   0.2 fs
=====================================  ===========  ===============  ===============  ===============

Five registers lie within 50 fs of the mean in each session, so the choice rests on femtoseconds, on the timers'
last digits and on the three lockup latches that only the sign-off's search counts. In OpenROAD's timer the choice
does not move the slack, since it credits no common path to the reference pin. In the router's timer it does, by the
45 ps above. The difference is in the router's timer and in the reference search that the sign-off command supplies
to it, and no project file can remove it without changing the constraints that sign-off reads. On the second base
it was a row of ``signoff/pending`` (``flow:timing_correlation``).

The flow reads these two paths 85 ps more pessimistic than sign-off, so it would add hold delay there before sign-off
needs it; at 0.145 ns they are above the routed hold stage's 0.03 ns margin, and nothing was added. No change was made
to the constraints, since sign-off reads the same file. The scratch scripts of the three sessions are not committed.

Third base
----------

On the third base (commit a418a59, the clock tree built without the placement regions) the comparison used the
record run's own timing (``make timing-correlation CORRELATION_DIR=build/signoff/okara_eq`` after
``make THREADS=8 signoff SIGNOFF_ARGS=--record``)::

     sign-off      flow    diff  endpoint (max, worst 100 of each side)
        0.881     0.881   -0.3p  u_burst_store.u_left0.rdata1[5]$_DFFE_PP_/SCD
        1.008     1.007   -1.3p  u_engine_bwd.u_trellis.table_value[47]$_DFF_P_/SCD
        1.310     1.309   -1.8p  u_engine_bwd.u_trellis.s2_magnitude_q[56]$_DFF_P_/D
    compared 100 endpoints, largest difference 1.8 ps, 0 over 20 ps

     sign-off      flow    diff  endpoint (min, worst 100 of each side)
        0.140     0.140   -0.1p  u_ingress.in_data_q[7]$_DFFE_PP0P_/D
        0.146     0.145   -0.4p  u_ingress.in_data_q[39]$_DFFE_PP0P_/D
    compared 101 endpoints, largest difference 0.4 ps, 0 over 20 ps

Setup at ss and hold at ff agree within 1.8 ps and 0.4 ps on the worst 100 endpoints of each side, and the make
target passes. The difference at the ``scan_out`` ports is still there but no longer among the worst 100: the flow
reads the hold of ``scan_out[7]`` at 0.170 ns and sign-off at 0.283 ns, with
``u_engine_fwd.u_channel_table.channel[309]`` as sign-off's reference register. The row ``flow:timing_correlation``
left ``signoff/pending``, since nothing fails under it, and the port difference is listed in the README.

Revision B's ECO round times the base at 9.615 ns in a session of its own, with the sign-off's parasitics of the base
at ss and ff. Its script read the constraints before the parasitics, so the port budgets chose their reference
register on unannotated wires, and on the first trial of the third base (commit d8e5fb0) it read the worst endpoint,
the scan input path into ``u_engine_bwd.u_trellis.table_value[47]``, at +0.066 ns where sign-off read +0.204 ns.
With the parasitics read first (commit 4b5bbe8) the same session read +0.199 ns at ss and +0.134 ns of hold at ff,
against sign-off's +0.204 and +0.139 ns. On the second base the same order had read the worst port path 23 ps above
sign-off (``runs/revb_base_timing.rst``).

Fourth base
-----------

On the fourth base (commit df9a20f) the same comparison ran with ``scripts/compare_timing.py`` on the record build,
between the route check's endpoints (``build/flow/eco/endpoints_*.tsv``) and the sign-off run of ``okara_eq``
(``build/signoff/okara_eq``), as ``make timing-correlation CORRELATION_DIR=build/signoff/okara_eq`` does::

     sign-off      flow    diff  endpoint (max, worst 100 of each side)
        0.809     0.807   -1.8p  u_engine_bwd.u_trellis.group_term_i[24]$_DFF_P_/D
    compared 101 endpoints, largest difference 2.4 ps, 0 over 20 ps

     sign-off      flow    diff  endpoint (min, worst 100 of each side)
        0.112     0.112   +0.0p  u_engine_fwd.u_control.job_rel_cap[2]$_DFFE_PP0P_/SCD
    compared 100 endpoints, largest difference 0.3 ps, 0 over 20 ps

Setup at ss and hold at ff agree within 2.4 ps and 0.3 ps. The scan inputs no longer lead the setup side, since
the functional constraints take their setup checks out. Revision B's round read +0.422 ns of setup at ss and
+0.112 ns of hold at ff at 9.615 ns, against sign-off's +0.424 and +0.112 ns (``runs/revb_base_timing.rst``, fourth
base).

Sixth base
----------

On the sixth base (record run at commit ec93dbf) the same comparison, by ``scripts/compare_timing.py`` on the
record build's route check endpoints and its sign-off run of ``okara_eq``::

     sign-off      flow    diff  endpoint (max, worst 100 of each side)
        1.036     1.035   -1.3p  u_merge.u_egress.out_data_q[19]$_DFFE_PP0P_/D
    compared 100 endpoints, largest difference 2.5 ps, 0 over 20 ps

     sign-off      flow    diff  endpoint (min, worst 100 of each side)
        0.126     0.126   -0.1p  u_engine_fwd.u_channel_table.channel[70]$_DFFE_PP_/SCD
    compared 100 endpoints, largest difference 0.3 ps, 0 over 20 ps

Setup at ss and hold at ff agree within 2.5 ps and 0.3 ps. On the fifth base the route check's endpoints of a build with the same
``eco.def`` as its record build, against that build's sign-off run, gave 2.3 ps and 0.3 ps (worst setup endpoint
``u_engine_fwd.u_survivor_store.u_diff1.rdata0[11]``, +0.673 ns by sign-off).

Not checked
-----------

- The effect of CRPR alone and of several corners in one session was not measured. Both the flow and sign-off time
  one corner a session with the timer's default CRPR, and the slacks agree.
- The shift mode and the typical corner were not compared.
- The routed slew repair (``flow/eco_slew.tcl``) still chooses its nets on the router's extraction. It was not moved
  to the new SPEF, so the slew margin of the late stages was not revisited.
- The 1.5 ps left at ss was not traced.

Seventh base
------------

On the seventh base (record run at commit 76c05f5) the same comparison, by ``make timing-correlation
CORRELATION_DIR=build/signoff/okara_eq`` on the record build::

     sign-off      flow    diff  endpoint (max, worst 100 of each side)
        1.057     1.057   -0.6p  u_clock_reset.u_gate_ingress.u_cell/GATE
        1.159     1.156   -2.1p  u_merge.u_egress.skid_data_q[10]$_DFFE_PP0P_/D
    compared 101 endpoints, largest difference 2.1 ps, 0 over 20 ps

     sign-off      flow    diff  endpoint (min, worst 100 of each side)
        0.130     0.130   -0.1p  u_engine_bwd.u_channel_table.prefilter_beats[242]$_DFFE_PP_/SCD
    compared 100 endpoints, largest difference 0.2 ps, 0 over 20 ps

Setup at ss and hold at ff agree within 2.1 ps and 0.2 ps. Revision B's round read +0.670 ns of setup at ss at
9.615 ns, against sign-off's +0.672 ns (``revb_base_timing.rst``, seventh base).

Eighth base
-----------

On the eighth base (record run at commit 11430e8) the same comparison, by ``make timing-correlation
CORRELATION_DIR=build/signoff/okara_eq`` on the record build::

     sign-off      flow    diff  endpoint (max, worst 100 of each side)
        0.963     0.962   -0.7p  u_clock_reset.u_gate_ingress.u_cell/GATE
        1.138     1.136   -2.1p  u_engine_fwd.u_trellis.group_term_q[25]$_DFF_P_/D
    compared 100 endpoints, largest difference 2.1 ps, 0 over 20 ps

     sign-off      flow    diff  endpoint (min, worst 100 of each side)
        0.117     0.117   -0.2p  u_engine_bwd.u_prefilter.first[1]$_DFF_P_/SCD
    compared 100 endpoints, largest difference 1.4 ps, 0 over 20 ps

Setup at ss and hold at ff agree within 2.1 ps and 1.4 ps. The hand-off views, timed from the delivered netlist,
SPEF and constraints, agree with sign-off within 3.5 ps at ss and 4.9 ps at ff (``handoff_views.rst``).

Ninth base
----------

On the ninth base (record run at commit d03b543) the same comparison, by the two ``scripts/compare_timing.py`` commands
of ``make timing-correlation`` run directly on the record build with the sign-off's own timing
(``build/signoff/okara_eq``)::

     sign-off      flow    diff  endpoint (max, worst 100 of each side)
        1.091     1.091   +0.2p  u_merge.u_egress.out_data_q[28]$_DFFE_PP0P_/D
        1.094     1.092   -2.8p  u_ingress.cfg_llr_shift_q[2]$_DFFE_PP0P_/D
        1.439     1.420  -18.7p  u_ingress.in_data_q[45]$_DFFE_PP0P_/D
    compared 101 endpoints, largest difference 18.7 ps, 0 over 20 ps

     sign-off      flow    diff  endpoint (min, worst 100 of each side)
        0.109     0.109   -0.1p  u_engine_bwd.u_control.stepping$_DFFE_PP0P_/SCD
    compared 101 endpoints, largest difference 0.6 ps, 0 over 20 ps

Setup at ss and hold at ff agree within 18.7 ps and 0.6 ps. Every setup endpoint but one agrees within 5 ps. The
exception is the ingress port register ``in_data_q[45]``, on a path from its input port, which the flow reads 18.7 ps
tighter than sign-off; why its input path differs was not traced.
