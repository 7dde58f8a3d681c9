First whole sign-off run
========================

``signoff run signoff/okara_eq.toml -j 8`` ran in both modes at the three corners on the routed base of
``runs/route_base.rst`` (layout scripts of commit 1b9f587, configuration of commit 9b66b8a). It took 2,789 s on
8 threads, with about 23 GB at its peak. The run was made in a clone outside the project's folder, so the lock
check had no locked copy to compare with (``signoff lock`` passes in the project's folder). Verdict::

    SIGNOFF FAIL okara_eq (not signed off): 26 passed; failed: clocks, record; open: goals;
    not applicable: lock, frozen, rebuilt, levels, faults

Misses
------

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
----------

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
--------------------

- The lock comparison, for the reason above.
- ``frozen``, ``rebuilt``, ``levels`` and ``faults`` have nothing to judge: the design is one level with no frozen
  database, no committed views and no planted faults.
