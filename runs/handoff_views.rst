Hand-off views from the sign-off's extraction
=============================================

The timing models and SPEF of the hand-off describe the block to chip integration, and the integration notes take the
insertion delays and clock-to-output figures from them. They were made by a recipe that the timing correlation had
already found wrong for the route check. Each corner's SPEF came from the router's own extraction of the final
database, which gives about 6% more capacitance than the sign-off's over all nets and 34% more on nets under 2 fF
(``timing_correlation.rst``), and each model was written on that SPEF. The functional constraints were resolved in a
router session at the typical corner without parasitics, so their port budgets counted from
``u_engine_bwd.u_prefilter.carry_i[10]``, a register that lies far from the mean clock arrival once the layout is
extracted. The hand-off check only compared the corners' models with one another.

All runs below are on the seventh base as ``make THREADS=8 gds handoff`` rebuilt it at commit 26eeb67 (final DEF MD5
4504fa16..., as in the record run). The sign-off reference is ``signoff run signoff/okara_eq.toml --only timing -j 4``
on that layout (SIGNOFF PARTIAL with timing, electrical, parasitics, slack, corners, exceptions, constrained, clocks
and sdc passed, setup +1.057 ns, hold +0.127 ns).

Fix
---

``make handoff`` now extracts each corner's SPEF from the revision's final DEF with ``flow/signoff_extraction.tcl``
in OpenROAD, with the kit's max, nom or min rules and the sign-off's cut resistances, and writes each corner's timing
model on that SPEF in a router session of its own. The slow SPEF is the sign-off's own file but for its date line.
The ``func`` and ``shift`` constraints are resolved in OpenROAD with all three corners and their SPEF loaded, where the
sign-off's helper names the register nearest the mean at every corner: ``u_burst_store.u_right0.rdata1[16]`` for
``core_clk`` and ``u_ring.frame_q[4][6]`` for ``ring_clk``. The sign-off takes the nearest at each corner instead
(``metric[1][49][10]`` at ss, ``rdata1[12]`` at tt, ``prefilter_beats[185]`` at ff), which no single file can follow.

``make handoff-timing`` (``REVISION=b`` or ``make handoff-timing-b`` for revision B) runs after the sign-off. For
each corner, ``scripts/compare_spef.py`` compares every net's capacitance and resistance with the sign-off's
``parasitics/CORNER.spef``. ``flow/handoff_timing.tcl`` times the delivered netlist, SPEF and ``okara_eq_func.sdc``
in OpenROAD and fails on any loaded driver without parasitics, and ``scripts/compare_timing.py`` compares the worst
100 setup and hold endpoints with the sign-off's ``timing/func/CORNER/sta.tsv``. A second session times the same
netlist without board drivers, derates or port loads, as the model is written, and ``scripts/check_model_arcs.py``
reads each model's clock-to-output table at zero clock slew and at the port's own net load, and each insertion delay,
and compares them with the arrivals and clock latencies of that session.

==========================  ==========  ==================================================================
Comparison                  Tolerance   Reason
==========================  ==========  ==================================================================
SPEF, each net              0.1%        same extraction; the files are equal but for the date line
endpoint slack              20 ps       the flow's bar; holds the reference register (up to 10.7 ps) and
                                        the antenna diodes that the netlist leaves out (5.0 ps)
clock-to-output arc         40 ps       the router's timer reads ``ring_out_data`` up to 29.7 ps later
insertion delay arc         5 ps        both timers agree within 0.8 ps
==========================  ==========  ==================================================================

Results
-------

Before is the base's own ``build/handoff/a`` from the old recipe, after is the new recipe on the same layout. Slacks
are in ``func``, timed from the delivered files by ``make handoff-timing``.

=========================================  =========================  =========================  =====================
Figure                                     Before                     After                      Sign-off
=========================================  =========================  =========================  =====================
capacitance ss / tt / ff (pF)              1,619.9 / 1,448.9 /        1,530.1 / 1,400.3 /        the same as after
                                           1,282.4                    1,247.0
delivered / sign-off, nets under 2 fF, ss  1.337                      1.000
resistance ss (Mohm)                       15.746                     16.374                     16.374
slow SPEF (bytes)                          248,251,913                205,288,666                205,288,666
worst setup ss / tt / ff (ns)              0.858 / 2.857 / 3.372      1.055 / 2.819 / 3.350      1.057 / 2.819 / 3.350
worst hold ss / tt / ff (ns)               0.490 / 0.190 / 0.078      0.431 / 0.227 / 0.130      0.431 / 0.227 / 0.130
worst 100, ss setup / ff hold (ps)         267.0 / 80.2               2.0 / 10.7
``core_clk`` insertion ss (ns)             3.179 to 4.070             3.230 to 4.193
``core_clk`` insertion tt / ff (ns)        1.767 to 2.169 /           1.821 to 2.261 /
                                           1.188 to 1.433             1.218 to 1.500
``ring_clk`` insertion ss (ns)             1.016 to 1.054             1.049 to 1.085
clock-to-output ss (ns)                    3.059 to 6.529             3.099 to 6.683
largest model arc difference, ss (ps)      29.7, on its own SPEF      29.7
=========================================  =========================  =========================  =====================

The sign-off's extraction gives less capacitance but more resistance, mostly in the cuts, so the clock trees come out
slower. The insertion delays that the integration notes give will rise by 22 to 123 ps when they are next renewed.
With the new SPEF but the constraints as resolved before, the same check read port endpoints 281 ps from the
sign-off's at ss (hold of ``u_ingress.in_data_q[17]``), 138 ps at tt and 72 ps at ff, and the ingress clock gate's
setup endpoint, the block's worst at sign-off, fell out of its worst 400.

The check was seen to fail on the old recipe's views (every SPEF, 290,275 net values at ss; both sides at every
corner, ss setup 131 of 131 endpoints over 20 ps), on the old recipe's models against the new SPEF (73, 174 and 70
arcs over, ``core_clk`` insertion 123 ps short at ss), on an empty views folder (every part reports its missing
file), and on an unparsed line or a truncated file given to each of its scripts. The old models pass against their
own SPEF, so the SPEF comparison is the part that catches them.

``make handoff`` took 12 minutes on 4 threads, of which the two constraint sessions took 4 minutes each, against 1
minute on 8 threads for the old recipe. ``make handoff-timing`` took 7 minutes on 4 threads. ``make handoff
REVISION=b`` ran on the same layout at 9.615 ns, which is revision B's layout on the seventh base since round 1
changed nothing.

Eighth base
-----------

The record run of the eighth base (commit 11430e8) built both revisions' views by this recipe and ran ``make
handoff-timing`` and ``make handoff-timing-b`` after each sign-off run. Revision A::

    capacitance 1614.732 pF delivered, 1614.732 pF sign-off, ratio 1.0000
    compared 144662 and 144662 nets, 0 over 0.1% or missing: PASS
    compared 100 endpoints, largest difference 3.5 ps, 0 over 20 ps
    build/handoff/a/okara_eq_slow.lib: 276 clock-to-output and 8 insertion tables, 0 over 40 and 5 ps or unmatched: PASS
    handoff timing, revision a: PASS

==============================  ===============  ===============  ===============
Largest difference (ps)         ss               tt               ff
==============================  ===============  ===============  ===============
setup, worst 100                3.5              1.7              4.9
hold, worst 100                 3.1              0.6              2.1
==============================  ===============  ===============  ===============

Revision B, whose layout equals revision A's since round 1 changed nothing, gave the same SPEF comparison and
largest differences of 3.5 and 3.1 ps at ss, 0.7 and 0.6 ps at tt and 2.3 and 2.1 ps at ff (setup and hold) against
the sign-off of ``okara_eq_b`` at 9.615 ns, with every model arc within its tolerance (``handoff timing, revision b:
PASS``). That sign-off run was stopped by the out-of-memory guard after the checks that wrote its parasitics and
timing, and was then run again alone (``signoff_runs.rst``, record run of the eighth base). ``make THREADS=8
handoff-timing-b`` then ran again on the second run's files and passed with the same figures. Both views give the same ``views_check.txt``: ``core_clk``
insertion 3.285 to 3.751 ns at ss, clock-to-output 2.635 to 6.571 ns at ss and 0.958 to 2.393 ns at ff.

Ninth base
----------

The record run of the ninth base (commit d03b543) built both revisions' views by the same recipe and ran ``make
handoff-timing`` and ``make handoff-timing-b`` after each sign-off run. Revision A::

    capacitance 1611.736 pF delivered, 1611.736 pF sign-off, ratio 1.0000
    compared 143705 and 143705 nets, 0 over 0.1% or missing: PASS
    compared 100 endpoints, largest difference 5.3 ps, 0 over 20 ps
    build/handoff/a/okara_eq_slow.lib: 276 clock-to-output and 8 insertion tables, 0 over 40 and 5 ps or unmatched: PASS
    handoff timing, revision a: PASS

==============================  ===============  ===============  ===============
Largest difference (ps)         ss               tt               ff
==============================  ===============  ===============  ===============
setup, worst 100                5.3              5.1              1.8
hold, worst 100                 0.0              0.0              0.0
==============================  ===============  ===============  ===============

Revision B, whose layout equals revision A's since round 1 changed nothing, gave the same SPEF comparison and the
same largest differences (5.3, 5.1 and 1.8 ps of setup at ss, tt and ff, 0.0 ps of hold) against the sign-off of
``okara_eq_b`` at 9.615 ns, with every model arc within its tolerance (``handoff timing, revision b: PASS``). Both
views give the same ``views_check.txt``: ``core_clk`` insertion 3.014 to 3.804 ns at ss, clock-to-output 2.975 to
6.197 ns at ss and 1.098 to 2.257 ns at ff.

Not checked
-----------

- The ``shift`` mode's constraints, which the check does not time.
- The antenna diodes stay out of ``okara_eq.v``, which is the netlist proved equal to the RTL, so a timer of the
  delivered netlist warns of the diode pins not found (324 diodes on the ninth base) and leaves out their
  capacitance.
- The resolved constraints repeat each SRAM derate once for each corner's library, which changes nothing.
