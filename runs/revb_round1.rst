Revision B, ECO round 1
=======================

Revision A's final layout already meets 9.615 ns at sign-off, with +0.023 ns of setup slack at the slow corner
(``runs/revb_base_timing.rst``). That margin is too thin to hold once the base is frozen, because its placement and
tree may still change a little, so the first round repairs setup to 0.15 ns at the slow corner and leaves everything
else as it is. The round is ``eco/round1_setup.tcl``, run by ``make THREADS=4 eco-b`` on the slew-repaired routed
database ``build/flow/eco/eco.odb`` into ``build/eco_b/round1``.

Round
-----

The round reads the sign-off's SPEF of the base for the slow and fast corners (``build/signoff_b_timing/parasitics``),
so that its timer starts where the sign-off stands. Its first figure, +0.022 ns, is within 1 ps of the sign-off's.
Setup repair may only size cells, swap pins and add buffers. Its own cell moves, re-placement and closing steps are
left out, because they can change the clock tree. Hold repair runs only if the setup repair takes hold at either corner
under 0.05 ns, which it did not. Unchanged cells are locked while the changed ones are legalized, and the 28 nets on
changed cells lose their wires and are routed again incrementally. The detailed route ended with no violation, and
neither the global nor the detailed route found an antenna violation, so no antenna repair ran::

    round: base at 9.615 ns
    round: slow setup wns 0.022 tns 0.000 hold wns 0.420
    round: fast setup wns 3.206 tns 0.000 hold wns 0.111
    [INFO RSZ-0051] Resized 11 instances: 11 up, 0 up match, 0 down, 0 VT
    round: slow setup wns 0.165 tns 0.000 hold wns 0.420
    round: wiring removed from 28 nets
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

The repair upsized 11 cells on the two trellis classes, among them four inverters that the placement repair had
inserted (``rebuffer*``) and two gates it had rebuilt (``remap*``). Four of them moved by legalization, since their
larger cells no longer fit where they stood.

Timing
------

``make THREADS=4 eco-b-timing`` ran the sign-off command's timing and electrical checks on the round's layout
(``build/eco_b/round1/signoff_timing``). All 8 checks passed::

    figures: period_ns=9.615 setup_slack_ns=0.17016 hold_slack_ns=0.10407 timed_endpoints=86189 exceptions=9 excepted_endpoints=160 max_delays_ns=9.615

Endpoints under 0.15 ns of setup slack at the slow corner, by class. The base counts come from the round's timer on
the sign-off's SPEF, and the round's from the sign-off run, whose worst path is
``u_engine_fwd.u_trellis.s2_magnitude_i[108]`` at +0.170 ns.

============================================  ============  ============
Class                                         Base          Round 1
============================================  ============  ============
trellis stage S1 to S2 (squared magnitude)    4, +0.022     0
trellis stage S3 (metric difference)          4, +0.026     0
channel table (rotation sum)                  2, +0.143     0
SRAM read, traceback, ports                   0             0
failing endpoints, any class                  0             0
============================================  ============  ============

===============================  ===============  ===============
Sign-off item (ns)               Base             Round 1
===============================  ===============  ===============
setup, func, ss                  +0.023           +0.170
setup, func, tt                  +2.593           +2.593
setup, func, ff                  +3.205           +3.205
hold, func, ss                   +0.541           +0.541
hold, func, tt                   +0.283           +0.283
hold, func, ff                   +0.182           +0.182
hold, shift, ss                  +0.325           +0.325
hold, shift, ff                  +0.104           +0.104
===============================  ===============  ===============

Changes
-------

``make eco-b-changes`` compares the round's DEF with revision A's final DEF and counts as the specification says
(144,529 counted instances)::

    added          0   0.000 %
    removed        0   0.000 %
    resized       11   0.008 %
    moved          4   0.003 %
    added or resized 11 of 144529 (0.008 %), limit 3.0 % = 4335: pass
    moved 4 of 144529 (0.003 %), limit 5.0 % = 7226: pass

The fill is placed again, with 5 fewer filler cells than the base, and is not counted. The script fails when a count
is over its limit (run with ``--added-pct 0.005``, it printed FAIL for the 11 resized cells) and when a DEF has no
components.

``make eco-b-grid`` finds every supply wire and via of the base in the round (75,389 on ``VGND`` and 77,139 on
``VPWR``) and none new. A copy of the round's DEF with one met4 stripe of ``VGND`` moved by 0.48 um made it fail with
one wire missing and one new.

``make eco-b-equivalence`` proved the round's netlist equal to the RTL in 51 s, and ``make eco-b-equivalence-base``
equal to the base's layout netlist (written from ``build/flow/eco/eco.odb``) in 4 s, both with ``scan_en`` held at 0
and the scan outputs taken off::

    Verdict: EQUIVALENT (exit 0)

With one ``nand2_1`` of the base's netlist changed to a ``nor2_1`` (``remap37919`` in the forward trellis), the
comparison against the base failed after 37 s (``INCONCLUSIVE (exit 2)``, with a differing register named), and the
script exited 1.

Unchecked
---------

- The whole sign-off of revision B has not run, so frozen, goals, routing, antenna, DRC, LVS, power, IR drop,
  the bench on the netlists and the equivalence checks of the sign-off are open. The frozen figures of the sign-off
  (``cells_added``, ``cells_resized``, ``cells_moved``) are not known yet, and its goals on them are untried. If the
  sign-off counts re-placed filler cells as added, the added-or-resized goal will fail on fill alone.
- The project's own checks other than the ones above (scan shift, power ratio, clock report, port budget at 9.615 ns)
  have not run on the round.
- The router warns, as it did in revision A's global route, that switching neighbours may disturb one net ahead of
  set or reset pins (``RSZ-9971`` on ``net49301``). Neither the sign-off nor the project checks noise.

Later runs
----------

The items above that were unchecked have since run. ``signoff run signoff/okara_eq_b.toml --release`` on this
round gave SIGNOFF PASS with 31 checks passed, frozen and goals among them (``cells_added`` 0, ``cells_resized`` 11,
``cells_moved`` 4, so re-placed fill is not counted as added), and the release run of ``make signoff`` rebuilt the
round exactly and passed it again with every project check, the power ratio (0.91% at 9.615 ns), the clock report
and the ``out_*`` check included (``runs/signoff_runs.rst``, release runs).

Round 1 on the second base
--------------------------

``make signoff`` at commit 979146e ran the same script, ``eco/round1_setup.tcl`` on four threads, on the second base
(``runs/revb_base_timing.rst``, second base). The base had no endpoint under 0 at 9.615 ns and one under the round's
0.15 ns margin, the scan input path into ``u_engine_bwd.u_trellis.s3_candidate[202]``. The round's log::

    round: base at 9.615 ns
    round: slow setup wns 0.130 tns 0.000 hold wns 0.474
    round: after setup repair
    round: slow setup wns 0.160 tns 0.000 hold wns 0.474
    round: 1 cells added or resized
    round: wiring removed from 2 nets

The change report of ``make eco-b-changes`` against the second base's final DEF::

    base: 641859 instances, 147014 counted (taps, fill, decap and antenna diodes left out)
    added          0   0.000 %
    removed        0   0.000 %
    resized        1   0.001 %
    moved          1   0.001 %
    added or resized 1 of 147014 (0.001 %), limit 3.0 % = 4410: pass
    moved 1 of 147014 (0.001 %), limit 5.0 % = 7350: pass

The supply wires are unchanged (75,329 on ``VGND`` and 77,089 on ``VPWR``), the round's netlist was proved equal to the
RTL and to the base's netlist, its chains shift (8 chains, 2,657 shift cycles), its power ratio at 9.615 ns is 1.01%
(1.967 mW idle against 195.440 mW), and ``out_*`` is met (+0.815 ns setup, +0.960 ns hold at ``out_ready``).
``okara_eq_b`` gave SIGNOFF PASS with 30 checks passed, setup +0.136 ns at the slow corner and hold +0.125 ns
(``runs/signoff_runs.rst``, second base).

Round 1 on the third base
-------------------------

``make signoff`` at commit a418a59 ran the same script on the third base, after the script had been made to read the
sign-off's parasitics before the constraints (``runs/timing_correlation.rst``, third base). The base had no endpoint
under the round's 0.15 ns margin at 9.615 ns, and the round changed nothing::

    round: base at 9.615 ns
    round: slow setup wns 0.646 tns 0.000 hold wns 0.545
    round: fast setup wns 3.191 tns 0.000 hold wns 0.136
    round: 0 cells added or resized
    round: wiring removed from 0 nets

The change report of ``make eco-b-changes`` against the third base's final DEF::

    base: 637677 instances, 142812 counted (taps, fill, decap and antenna diodes left out)
    added or resized 0 of 142812 (0.000 %), limit 3.0 % = 4284: pass
    moved 0 of 142812 (0.000 %), limit 5.0 % = 7140: pass

Revision B is therefore revision A's layout with its own constraints at 9.615 ns and its own views. Its supply wires,
both equivalence proofs, scan shift, power ratio (1.07% at 9.615 ns) and ``out_*`` check passed, and ``okara_eq_b``
gave SIGNOFF PASS with 30 checks passed, setup +0.650 ns at the slow corner and hold +0.101 ns
(``runs/signoff_runs.rst``, record run of the third base).

Round 1 on the fourth base
--------------------------

``make signoff`` at commit df9a20f ran the same script on the fourth base. The base had no endpoint under the round's
0.15 ns margin at 9.615 ns, and the round changed nothing::

    round: base at 9.615 ns
    round: slow setup wns 0.422 tns 0.000 hold wns 0.501
    round: fast setup wns 3.170 tns 0.000 hold wns 0.112
    round: worst slew slack 0.0752, capacitance slack 0.0106
    round: 0 cells added or resized
    round: wiring removed from 0 nets

The change report of ``make eco-b-changes`` against the fourth base's final DEF::

    base: 640049 instances, 143258 counted (taps, fill, decap and antenna diodes left out)
    added or resized 0 of 143258 (0.000 %), limit 3.0 % = 4297: pass
    moved 0 of 143258 (0.000 %), limit 5.0 % = 7162: pass

Its supply wires (75,329 on ``VGND``, 77,089 on ``VPWR``, none missing or new), both equivalence proofs, scan shift
(8 chains, 2,657 shift cycles), power ratio (0.96% at 9.615 ns) and ``out_*`` check (+0.583 ns setup, +1.128 ns hold
at ``out_ready``) passed, and ``okara_eq_b`` gave SIGNOFF PASS with 30 checks passed, setup +0.424 ns at the slow
corner and hold +0.112 ns (``runs/signoff_runs.rst``, record run of the fourth base).

Round 1 on the sixth base
-------------------------

``make signoff`` at commit ec93dbf ran the same script on the sixth base. The base had no endpoint under the round's
0.15 ns margin at 9.615 ns, and the round changed nothing::

    round: base at 9.615 ns
    round: slow setup wns 0.643 tns 0.000 hold wns 0.550
    round: fast setup wns 2.948 tns 0.000 hold wns 0.126
    round: worst slew slack 0.1128, capacitance slack 0.0113
    round: 0 cells added or resized
    round: wiring removed from 0 nets

The change report of ``make eco-b-changes`` against the sixth base's final DEF::

    base: 637671 instances, 142544 counted (taps, fill, decap and antenna diodes left out)
    added or resized 0 of 142544 (0.000 %), limit 3.0 % = 4276: pass
    moved 0 of 142544 (0.000 %), limit 5.0 % = 7127: pass

Its supply wires (75,329 on ``VGND``, 77,089 on ``VPWR``, none missing or new), both equivalence proofs, scan shift
(8 chains, 2,656 shift cycles), power ratio (0.87% at 9.615 ns) and ``out_*`` check (+0.668 ns setup at
``out_ready``, +1.070 ns hold) passed, and ``okara_eq_b`` gave SIGNOFF PASS with 30 checks passed, setup +0.651 ns
at the slow corner and hold +0.126 ns (``runs/signoff_runs.rst``, record run of the sixth base). The sign-off's
``eco_added_resized_pct`` and ``eco_moved_pct`` goals of that run still divided by the first base's count, 144,529;
with nothing changed both were 0 either way, and ``signoff/okara_eq_b.toml`` now divides by the sixth base's 142,544.

Round 1 on the seventh base
---------------------------

``make signoff`` at commit 76c05f5 ran the same script on the seventh base. The base had no endpoint under the
round's 0.15 ns margin at 9.615 ns, and the round changed nothing::

    round: base at 9.615 ns
    round: slow setup wns 0.670 tns 0.000 hold wns 0.430
    round: fast setup wns 3.157 tns 0.000 hold wns 0.130
    round: worst slew slack 0.1019, capacitance slack 0.0081
    round: 0 cells added or resized
    round: wiring removed from 0 nets

The change report of ``make eco-b-changes`` against the seventh base's final DEF::

    base: 642940 instances, 144857 counted (taps, fill, decap and antenna diodes left out)
    added or resized 0 of 144857 (0.000 %), limit 3.0 % = 4345: pass
    moved 0 of 144857 (0.000 %), limit 5.0 % = 7242: pass

Its supply wires (42,095 on ``VGND``, 39,954 on ``VPWR``, none missing or new), both equivalence proofs, scan shift
(8 chains, 2,656 shift cycles), power ratio (0.87% at 9.615 ns) and ``out_*`` check (+0.789 ns setup at
``out_ready``, +0.976 ns hold) passed, and ``okara_eq_b`` gave SIGNOFF PASS with 30 checks passed, setup +0.672 ns
at the slow corner and hold +0.127 ns (``runs/signoff_runs.rst``, record run of the seventh base). The sign-off's
``eco_added_resized_pct`` and ``eco_moved_pct`` goals of that run divided by the sixth base's count, 142,544; with
nothing changed both were 0 either way, and ``signoff/okara_eq_b.toml`` now divides by the seventh base's 144,857.
The seventh base has 2,313 more counted instances than the sixth; where they come from was not broken down.

Round 1 on the eighth base
--------------------------

``make signoff`` at commit 11430e8 ran the same script on the eighth base. The base had no endpoint under the
round's 0.15 ns margin at 9.615 ns, and the round changed nothing::

    round: base at 9.615 ns
    round: slow setup wns 0.578 tns 0.000 hold wns 0.531
    round: fast setup wns 2.973 tns 0.000 hold wns 0.117
    round: worst slew slack 0.0926, capacitance slack 0.0083
    round: 0 cells added or resized
    round: wiring removed from 0 nets

The change report of ``make eco-b-changes`` against the eighth base's final DEF::

    base: 639983 instances, 144189 counted (taps, fill, decap and antenna diodes left out)
    added or resized 0 of 144189 (0.000 %), limit 3.0 % = 4325: pass
    moved 0 of 144189 (0.000 %), limit 5.0 % = 7209: pass

Its supply wires (34,140 on ``VGND``, 32,408 on ``VPWR``, none missing or new; fewer than on the seventh base, since
each via stack down to the rails is one cut wide), both equivalence proofs, scan shift (8 chains, 2,656 shift
cycles), power ratio (0.83% at 9.615 ns), ``out_*`` check (+0.807 ns setup at ``out_ready``, +0.803 ns hold) and
hand-off timing check passed (``runs/signoff_runs.rst``, record run of the eighth base). The sign-off's
``eco_added_resized_pct`` and ``eco_moved_pct`` goals of that run divided by the seventh base's count, 144,857; with
nothing changed both were 0 either way, and ``signoff/okara_eq_b.toml`` now divides by the eighth base's 144,189.

Round 1 on the ninth base
-------------------------

``make signoff`` at commit d03b543 ran the same script on the ninth base. The base had no endpoint under the round's
0.15 ns margin at 9.615 ns, and the round changed nothing::

    round: base at 9.615 ns
    round: slow setup wns 0.707 tns 0.000 hold wns 0.454
    round: fast setup wns 3.217 tns 0.000 hold wns 0.109
    round: worst slew slack 0.1030, capacitance slack 0.0102
    round: 0 cells added or resized
    round: wiring removed from 0 nets

The change report of ``make eco-b-changes`` against the ninth base's final DEF::

    base: 637246 instances, 143224 counted (taps, fill, decap and antenna diodes left out)
    added or resized 0 of 143224 (0.000 %), limit 3.0 % = 4296: pass
    moved 0 of 143224 (0.000 %), limit 5.0 % = 7161: pass

Its supply wires (34,140 on ``VGND``, 32,408 on ``VPWR``, none missing or new), both equivalence proofs, scan shift
(8 chains, 2,656 shift cycles), power ratio (0.84% at 9.615 ns), ``out_*`` check (+0.703 ns setup at ``out_ready``,
+0.874 ns hold), reset path check and hand-off timing check passed (``runs/signoff_runs.rst``, record run of the ninth
base). The sign-off's ECO goals of that run divided by the eighth base's count, 144,189; with nothing changed both
were 0 either way, and ``signoff/okara_eq_b.toml`` now divides by the ninth base's 143,224.
