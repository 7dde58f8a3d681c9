Clock structure of the frozen base
==================================

The clock tree of revision A is frozen, so this run only measures it. The clock report (``flow/clock_report.tcl``,
``make clock-report``) was extended to give register clock latency and skew by unit, to two levels of the instance
path with the SRAM clock pins in rows of their own, and to set the latency difference between launch and capture
against the worst setup and hold paths, the unit gate enables and the hold buffers. It was run on a copy of revision
A's signed-off final database at the slow and fast corners, once with the report's own extraction and once with the
sign-off's SPEF of the same layout. The specification's section Clock tree takes its figures from the second.

Commands
--------

::

    make clock-report LAYOUT_DB=base/final.odb THREADS=4

That writes ``build/checks/clocks/clock_slow.rpt`` and ``clock_fast.rpt`` with the report's own extraction. The report
now reads the SPEF it is given as it stands when ``EXTRACTION_RULES`` is not set, and the same session as the make
target (the router, ``-threads 4``, one corner a session) was run three more times with the variables of
``make clock-report`` and these changes::

    CORNER=slow MODE=func  SPEF_FILE=base/signoff/ss_100C_1v60.spef   -> clock_slow_signoff_spef.rpt
    CORNER=fast MODE=func  SPEF_FILE=base/signoff/ff_n40C_1v95.spef   -> clock_fast_signoff_spef.rpt
    CORNER=fast MODE=shift SPEF_FILE=base/signoff/ff_n40C_1v95.spef   -> clock_fast_shift_signoff_spef.rpt

Each session took under 40 s. A run with ``SLOW_LIBS`` holding no SRAM view ended with
``Error: clock_report.tcl, 103 no SRAM clock pins found`` and exit code 1.

The two extractions
-------------------

The report's own extraction gives less latency and less setup slack than the sign-off's SPEF, as the route check
does. The latency differences on the worst paths agree within 30 ps, so the analysis below uses the sign-off's
parasitics throughout.

=============================================  ====================  ====================  ==============
Figure                                         Report's extraction   Sign-off's SPEF       Sign-off
=============================================  ====================  ====================  ==============
mean register latency, ss (ns)                 3.707                 3.791                 not reported
register latency spread, ss (ns)               0.969                 1.019                 0.972 (midway)
worst setup, func, ss (ns)                     +0.126                +0.407                +0.408
worst register hold, func, ff (ns)             +0.109                +0.119                +0.1195
difference on the worst setup path (ns)        -0.296                -0.300                not reported
=============================================  ====================  ====================  ==============

Latency and skew by unit
------------------------

Late arrivals of the rising edge in ns with the 5% late derate, from ``clock_slow_signoff_spef.rpt`` and
``clock_fast_signoff_spef.rpt``. Skew is the maximum less the minimum within the row. SRAM rows are estimates, since
the macros have a typical view only.

.. list-table::
   :header-rows: 1
   :widths: 7 35 8 20 8 20 8

   * - Clock
     - Unit or group
     - Pins
     - ss min / mean / max
     - ss skew
     - ff min / mean / max
     - ff skew
   * - core
     - lockup latches
     - 2
     - 3.631 / 3.670 / 3.710
     - 0.079
     - 1.370 / 1.371 / 1.373
     - 0.003
   * - core
     - all registers
     - 20458
     - 3.364 / 3.791 / 4.383
     - 1.019
     - 1.273 / 1.435 / 1.661
     - 0.388
   * - core
     - all SRAM clock pins
     - 26
     - 3.309 / 3.605 / 3.972
     - 0.663
     - 1.216 / 1.340 / 1.486
     - 0.270
   * - core
     - egress port registers
     - 104
     - 3.792 / 3.832 / 3.947
     - 0.154
     - 1.425 / 1.443 / 1.493
     - 0.068
   * - core
     - ingress port registers
     - 58
     - 3.480 / 3.617 / 3.819
     - 0.339
     - 1.299 / 1.341 / 1.405
     - 0.105
   * - core
     - ``u_burst_store``
     - 4
     - 3.478 / 3.536 / 3.594
     - 0.116
     - 1.308 / 1.340 / 1.372
     - 0.064
   * - core
     - ``u_burst_store.u_left0``
     - 25
     - 3.595 / 3.633 / 3.691
     - 0.096
     - 1.372 / 1.380 / 1.390
     - 0.017
   * - core
     - ``u_burst_store.u_left0`` SRAM pins
     - 2
     - 3.521 / 3.686 / 3.850
     - 0.329
     - 1.320 / 1.376 / 1.432
     - 0.112
   * - core
     - ``u_burst_store.u_left1``
     - 25
     - 3.595 / 3.635 / 3.691
     - 0.096
     - 1.372 / 1.381 / 1.390
     - 0.017
   * - core
     - ``u_burst_store.u_left1`` SRAM pins
     - 2
     - 3.523 / 3.559 / 3.594
     - 0.071
     - 1.321 / 1.321 / 1.321
     - 0.000
   * - core
     - ``u_burst_store.u_right0``
     - 25
     - 3.478 / 3.588 / 3.628
     - 0.151
     - 1.307 / 1.332 / 1.343
     - 0.036
   * - core
     - ``u_burst_store.u_right0`` SRAM pins
     - 2
     - 3.636 / 3.717 / 3.799
     - 0.163
     - 1.332 / 1.378 / 1.423
     - 0.091
   * - core
     - ``u_burst_store.u_right1``
     - 25
     - 3.478 / 3.594 / 3.628
     - 0.150
     - 1.308 / 1.332 / 1.343
     - 0.035
   * - core
     - ``u_burst_store.u_right1`` SRAM pins
     - 2
     - 3.598 / 3.619 / 3.641
     - 0.044
     - 1.307 / 1.321 / 1.334
     - 0.027
   * - core
     - ``u_clock_reset.u_core_sync``
     - 2
     - 3.706 / 3.708 / 3.711
     - 0.005
     - 1.375 / 1.375 / 1.375
     - 0.000
   * - core
     - ``u_clock_reset.u_hs_core_sync``
     - 2
     - 3.714 / 3.714 / 3.714
     - 0.000
     - 1.376 / 1.376 / 1.376
     - 0.000
   * - core
     - ``u_engine_bwd.u_channel_table``
     - 1660
     - 3.429 / 3.647 / 4.208
     - 0.779
     - 1.291 / 1.372 / 1.565
     - 0.274
   * - core
     - ``u_engine_bwd.u_control``
     - 40
     - 3.579 / 3.651 / 3.883
     - 0.304
     - 1.348 / 1.374 / 1.448
     - 0.099
   * - core
     - ``u_engine_bwd.u_prefilter``
     - 402
     - 3.429 / 3.618 / 3.728
     - 0.299
     - 1.291 / 1.369 / 1.402
     - 0.111
   * - core
     - ``u_engine_bwd.u_survivor_store``
     - 267
     - 3.381 / 3.625 / 3.946
     - 0.565
     - 1.273 / 1.368 / 1.503
     - 0.230
   * - core
     - ``u_engine_bwd.u_survivor_store`` SRAM pins
     - 8
     - 3.475 / 3.551 / 3.653
     - 0.178
     - 1.278 / 1.322 / 1.371
     - 0.092
   * - core
     - ``u_engine_bwd.u_traceback``
     - 302
     - 3.502 / 3.688 / 3.830
     - 0.329
     - 1.315 / 1.386 / 1.426
     - 0.111
   * - core
     - ``u_engine_bwd.u_trellis``
     - 6894
     - 3.364 / 3.786 / 4.321
     - 0.958
     - 1.278 / 1.436 / 1.643
     - 0.364
   * - core
     - ``u_engine_fwd.u_channel_table``
     - 1660
     - 3.552 / 3.794 / 4.007
     - 0.455
     - 1.329 / 1.429 / 1.516
     - 0.187
   * - core
     - ``u_engine_fwd.u_control``
     - 40
     - 3.688 / 3.743 / 3.867
     - 0.179
     - 1.377 / 1.409 / 1.474
     - 0.097
   * - core
     - ``u_engine_fwd.u_prefilter``
     - 402
     - 3.428 / 3.679 / 3.808
     - 0.380
     - 1.297 / 1.382 / 1.433
     - 0.136
   * - core
     - ``u_engine_fwd.u_survivor_store``
     - 267
     - 3.441 / 3.661 / 3.884
     - 0.443
     - 1.293 / 1.380 / 1.483
     - 0.190
   * - core
     - ``u_engine_fwd.u_survivor_store`` SRAM pins
     - 8
     - 3.309 / 3.549 / 3.737
     - 0.428
     - 1.216 / 1.322 / 1.414
     - 0.199
   * - core
     - ``u_engine_fwd.u_traceback``
     - 302
     - 3.660 / 3.734 / 3.808
     - 0.148
     - 1.371 / 1.407 / 1.440
     - 0.070
   * - core
     - ``u_engine_fwd.u_trellis``
     - 6894
     - 3.535 / 3.864 / 4.383
     - 0.848
     - 1.341 / 1.467 / 1.661
     - 0.320
   * - core
     - ``u_ingress``
     - 232
     - 3.480 / 3.626 / 3.982
     - 0.502
     - 1.298 / 1.335 / 1.450
     - 0.153
   * - core
     - ``u_merge``
     - 14
     - 3.868 / 3.969 / 3.989
     - 0.120
     - 1.448 / 1.487 / 1.495
     - 0.047
   * - core
     - ``u_merge.u_egress``
     - 263
     - 3.787 / 3.848 / 3.947
     - 0.159
     - 1.422 / 1.449 / 1.493
     - 0.071
   * - core
     - ``u_merge.u_lane_left``
     - 283
     - 3.876 / 3.935 / 3.989
     - 0.113
     - 1.461 / 1.480 / 1.495
     - 0.034
   * - core
     - ``u_merge.u_lane_right``
     - 283
     - 3.812 / 3.901 / 3.989
     - 0.177
     - 1.434 / 1.470 / 1.495
     - 0.061
   * - core
     - ``u_merge.u_llr_store``
     - 31
     - 3.881 / 3.890 / 3.896
     - 0.015
     - 1.463 / 1.468 / 1.470
     - 0.008
   * - core
     - ``u_merge.u_llr_store`` SRAM pins
     - 2
     - 3.795 / 3.883 / 3.972
     - 0.176
     - 1.416 / 1.451 / 1.486
     - 0.070
   * - core
     - ``u_ring.u_config_sync``
     - 11
     - 3.668 / 3.703 / 3.713
     - 0.045
     - 1.364 / 1.374 / 1.376
     - 0.012
   * - core
     - ``u_ring.u_status_sync``
     - 103
     - 3.663 / 3.706 / 3.735
     - 0.072
     - 1.361 / 1.373 / 1.383
     - 0.022
   * - ring
     - lockup latches
     - 2
     - 1.478 / 1.479 / 1.480
     - 0.001
     - 0.576 / 0.577 / 0.577
     - 0.001
   * - ring
     - all registers
     - 228
     - 1.386 / 1.532 / 1.627
     - 0.241
     - 0.541 / 0.598 / 0.636
     - 0.095
   * - ring
     - ring port registers
     - 18
     - 1.584 / 1.593 / 1.621
     - 0.037
     - 0.597 / 0.605 / 0.633
     - 0.037
   * - ring
     - ``u_clock_reset.u_hs_ring_sync``
     - 2
     - 1.574 / 1.576 / 1.577
     - 0.003
     - 0.616 / 0.617 / 0.618
     - 0.002
   * - ring
     - ``u_clock_reset.u_ring_sync``
     - 2
     - 1.465 / 1.465 / 1.465
     - 0.000
     - 0.558 / 0.558 / 0.558
     - 0.000
   * - ring
     - ``u_ring``
     - 131
     - 1.386 / 1.508 / 1.627
     - 0.241
     - 0.541 / 0.588 / 0.636
     - 0.095
   * - ring
     - ``u_ring.u_config_sync``
     - 12
     - 1.565 / 1.567 / 1.578
     - 0.013
     - 0.612 / 0.615 / 0.618
     - 0.006
   * - ring
     - ``u_ring.u_registers``
     - 26
     - 1.480 / 1.559 / 1.579
     - 0.098
     - 0.581 / 0.611 / 0.618
     - 0.038
   * - ring
     - ``u_ring.u_status_sync``
     - 55
     - 1.477 / 1.568 / 1.575
     - 0.098
     - 0.578 / 0.613 / 0.616
     - 0.037

The spread is largest inside the two trellises (0.85 and 0.96 ns at ss), whose branches are deep and whose tree cells
were returned to the trellis regions after the tree was built. The merge, ring and synchronizer rows spread by less
than 0.25 ns.

Setup
-----

The report takes the worst path to each of the 2,000 worst endpoints of every path group and keeps the register
paths within one clock, 2,416 of them at the slow corner. On 1,939 of those the capture clock arrives before the
launch clock, so the latency spread costs setup far more often than it lends it. Lines of the trellis stage table in
``clock_slow_signoff_spef.rpt``, where ``zero`` is the worst slack with the difference taken out of each path::

    unit                     launch -> capture                     paths   slack     min    mean     max    zero
    u_engine_bwd.u_trellis   s1_survivor -> s2_magnitude              73   0.624  -0.219  -0.032  +0.249   0.582
    u_engine_bwd.u_trellis   s2_magnitude -> s3_candidate              1   0.962  +0.273  +0.273  +0.273   0.688
    u_engine_bwd.u_trellis   s3_candidate -> sv_diff                  32   0.411  -0.752  -0.742  -0.739   1.153
    u_engine_fwd.u_trellis   group -> s1_survivor                      3   0.855  +0.192  +0.192  +0.193   0.662
    u_engine_fwd.u_trellis   s1_survivor -> s2_magnitude              78   0.407  -0.532  -0.359  -0.102   0.707
    u_engine_fwd.u_trellis   s1_survivor_i -> s2_magnitude_i         109   0.531  -0.639  -0.408  -0.242   0.969

Of the 425 trellis paths under 1.0 ns, 80 have the capture clock later than the launch clock. The difference helps
these stages:

=============================================================  ============  =================  ==================
Stage, slow corner                                             Worst slack   Difference         Worst at zero
=============================================================  ============  =================  ==================
backward S1 to S2, ``s1_survivor`` to ``s2_magnitude``         +0.624        -0.219 to +0.249   +0.582
backward S1 to S2, ``s1_survivor_i`` to ``s2_magnitude_i``     +0.736        -0.136 to +0.118   +0.643
backward S2 to S3, ``s2_magnitude`` to ``s3_candidate``        +0.962        +0.273             +0.688
backward ``group_term`` to ``s1_offset``                       +0.954        +0.188             +0.766
forward ``group`` to ``s1_survivor``                           +0.855        +0.192             +0.662
=============================================================  ============  =================  ==================

None of them is a limiting stage. The backward S1 to S2 stage gains 0.04 ns on its worst path and would limit the
design at +0.582 ns with every difference removed. The difference costs these:

=============================================================  ============  =================  ==================
Stage or unit, slow corner                                     Worst slack   Difference         Worst at zero
=============================================================  ============  =================  ==================
forward S1 to S2, ``s1_survivor`` to ``s2_magnitude``          +0.407        -0.532 to -0.102   +0.707
backward S3, ``s3_candidate`` to ``sv_diff``                   +0.411        -0.752 to -0.739   +1.153
backward channel table, ``parity`` to ``rotate_sum``           +0.528        -0.364             +0.891
forward S1 to S2, ``s1_survivor_i`` to ``s2_magnitude_i``      +0.531        -0.639 to -0.242   +0.969
forward S1 to S2, ``s1_sample`` to ``s2_magnitude``            +0.675        -0.322 to -0.234   +0.994
forward S3, ``s3_candidate`` to ``sv_diff``                    +0.705        -0.276 to -0.061   +0.766
=============================================================  ============  =================  ==================

The two limiting paths of both revisions are in this table. On the forward S1 to S2 path the clock takes 0.44 ns:
0.30 ns of latency difference and 0.14 ns of derate on the unshared clock path (the sign-off's report of the path
shows the launch clock at 4.176 ns late, the capture clock at 3.507 ns early and 0.225 ns of reconvergence
pessimism).

The unit gates' enables are captured near the root, so their paths carry the largest differences of all, without
being critical::

    gate                                   setup    diff    hold    diff  setup launch
    u_clock_reset.u_gate_bwd.u_cell        1.747  -3.111   4.120  -2.781  u_engine_bwd.u_control.parity$_DFFE_PP0P_
    u_clock_reset.u_gate_fwd.u_cell        2.102  -3.011   3.945  -2.785  u_engine_fwd.u_traceback.done_valid$_DFF_PP0_
    u_clock_reset.u_gate_ingress.u_cell    1.561       -   3.461       -  port
    u_clock_reset.u_gate_merge.u_cell      1.582  -1.741   2.845  -1.533  u_merge.u_lane_right.s1_done_q$_DFFE_PP0P_

Hold
----

At the fast corner 1,643 of the 2,449 worst register hold paths have the capture clock later than the launch clock.
The worst of them are the design's worst hold paths, at +0.119 ns with +0.036 and +0.064 ns of difference. The report
charges each of the 856 hold buffers to the worst hold path through it and asks how much of their delay that path
needs for the repair's 0.15 ns margin, with the difference and without it. Totals at the fast corner, functional
mode::

    capture                         buffers    delay  no need   forced    other   needed  at zero    ports
    u_engine_bwd.u_trellis              187   15.210       19      138       27    8.164    0.332        3
    u_engine_fwd.u_trellis              329   39.687       77      200       52   16.069    0.646        0
    u_merge.u_lane_left                  51    6.383        2       49        0    1.789    0.000        0
    all                                 856   94.512      172      477      134   31.659    2.275       73

=========================================================  =========
Hold buffers, fast corner, sign-off's SPEF                 Buffers
=========================================================  =========
on port paths, or on no timed path in ``func``             73
not needed for the margin on the routed layout             172
needed only because of the latency difference (forced)     477
needed without the difference as well                      134
=========================================================  =========

The paths of the last two rows need 31.7 ns of hold buffer delay for the margin, and 2.3 ns with the difference taken
out. The buffers of the second row meet the margin without their delay on the routed layout. The repair placed them
against the estimates before routing, which this run does not recheck. The shift mode at the fast corner gives the
same register figures and 24 more buffers on port paths, where the scan inputs count from ``ring_clk``. At the slow corner 772 of the buffers are not needed for the margin.

Gain if removed
---------------

The tree stays as it is in the frozen base and in revision B, whose rounds may not change its topology, so the
costly differences are only identified here. If a later revision built the core tree with no spread between
registers, and every other delay stayed as it is, the figures would move as below. The right column is an
ideal that no tree reaches, so these are upper bounds.

==================================================  ====================  =======================
Slow corner setup, fast corner hold                 Revision A layout     With no latency spread
==================================================  ====================  =======================
worst setup at 10 ns                                +0.407 ns             +0.582 ns
worst setup at 9.615 ns                             +0.023 ns (sign-off)  about +0.20 ns
forward trellis worst setup                         +0.407 ns             +0.662 ns
backward trellis worst setup                        +0.411 ns             +0.582 ns
hold delay needed for the 0.15 ns margin            31.7 ns               2.3 ns
hold buffers on register paths that need them       611                   134
==================================================  ====================  =======================

The gate enables would keep their differences, because the gates stand near the root by design.

Not done
--------

- The tree is not changed, and no experiment with another tree was made. Every gain above is an estimate.
- The difference of a path is taken from late arrivals at both ends. The derate and reconvergence pessimism of each
  path are not split out, except on the worst path above, which was read from the sign-off's report.
- Only the worst path to each of the 2,000 worst endpoints of each path group is analysed. Paths between the two
  clocks, from ports and into reset pins carry no difference and are left out. In shift mode both clocks come from one
  tester clock, and the 2.3 ns between the two trees is not charged to the hold buffers it forces.
- The typical corner and the slow corner in shift mode were not run.
- Figures on SRAM clock pins and SRAM paths are estimates, since the macros have a typical view only.
- The report's new error exits (no trellis path among the worst endpoints, no hold buffer, no path to a gate enable)
  were not seen to fail. The bad-input run above fails on an existing exit.
- The make target was run with ``LAYOUT_DB`` on a copy of the final database, not from a rebuilt layout.
