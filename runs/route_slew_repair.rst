Slew repair on the routed database
==================================

The third whole sign-off run (commit b5a7a9b) failed its electrical check on two pins of one ``scan_en`` branch at
the slow corner::

    load_slew52191/A                                         0.750000    0.751762   -0.001762 (VIOLATED)
    u_engine_fwd.u_trellis.table_negated[71]$_DFF_P_/SCE     0.750000    0.751524   -0.001524 (VIOLATED)

Cause
-----

The branch (``net45933``) runs 1.39 mm from a ``buf_12`` that the repair at global route added to a buffer and a scan
flop. That repair judged it from the global routes' estimate, 688 ohm and 0.277 pF, and left it under the limit less
its 30% margin. The detailed route put much of the net on met1 and met2, and extraction gave 2,032 ohm and 0.284 pF
(the sign-off's own extraction 2,119 ohm and 0.276 pF). On the five worst long ``scan_en`` nets, the slew from the
sign-off's SPEF, read into the flow's timer with both test inputs free, was 1.40 to 1.55 times the estimate at global
route:

====================  ==============  ========================
Load pin              Estimate (ns)   Sign-off SPEF (ns)      
====================  ==============  ========================
load_slew52191/A      0.513           0.752
load_slew52931/A      0.518           0.723
load_slew52465/A      0.463           0.718
scan_en_buffer_291/A  0.465           0.678
load_slew52887/A      0.458           0.645
====================  ==============  ========================

The flow's own timing of the routed database did not see it, because the functional mode holds ``scan_en`` and
``test_mode`` at 0, which leaves their nets without slew. Read with the sign-off's SPEF and both inputs free, the flow's
timer gave 0.7516 ns on the same pin.

Fix
---

Two repairs at global route were tried first and dropped. A second repair of the ``scan_en`` and ``test_mode`` nets
over 300 um with 45% in hand added 1,288 buffers and still left a data net at 0.750 ns after routing. The same repair on
every net over 300 um added 2,297 buffers and took setup at the slow corner from +0.143 to -1.704 ns, since buffers
went into the reset tree and into setup-critical nets after their timing repair.

``flow/eco_slew.tcl`` now runs as a stage of its own on the routed database (``make eco``). It extracts with the kit's
maximum rules, times the slow corner with both test inputs free, and gives each net whose worst load exceeds the limit
less ``ECO_SLEW_MARGIN`` (10%, so 0.675 ns) a ``buf_8`` halfway between its driver and the centre of its loads.
Only the new buffers are legalized, the changed nets lose their wires and are routed again incrementally, and the
fillers are put back. The route check now also reads the worst slew with the test inputs free and fails above 95% of
the limit (``runs/route_checks.rst``).

On the third run's routed database (the same flow at commit 30bf8a4 rebuilt it exactly) the stage took 21 seconds
on 8 threads::

    eco: 11 nets over 0.675 ns, worst slew 0.7538 ns
    eco: net45933, 0.7538 ns at 2 loads, buffer eco_slew58661 at 2956.5 1541.1
    eco: out_data[12], 0.6951 ns at 1 loads, buffer eco_slew58668 at 3075.6 1588.9
    eco: after the repair, worst slew 0.6728 ns, 0 nets over 0.675 ns

=================================  ===============  ===================
Slow corner, flow's extraction     Routed           After slew repair
=================================  ===============  ===================
Worst slew, test inputs free       0.754 ns         0.673 ns
Nets over 0.675 ns                 11               0
Setup WNS                          +0.126 ns        +0.126 ns
Hold WNS (fast corner)             +0.109 ns        +0.109 ns
Router violations                  0                0
=================================  ===============  ===================

Seven of the eleven nets were ``scan_en`` branches, two were data nets in the backward survivor store and two were
the ``out_data[12]`` and ``out_data[9]`` ports, whose drivers stand 600 um from the east edge. The port nets are held
against repair, so the stage releases them for its own edit and holds both halves again.

``signoff run signoff/okara_eq.toml -j 8 --only slack,electrical`` on the final DEF of that build (7 minutes) passed
both checks, with setup +0.408 ns and hold +0.104 ns, and asked for the pending slew row to be removed, which it was.

Held loads
----------

On the layout of a global-route trial (``runs/route_global_congestion.rst``) one net over the bar fed the port buffer
of ``out_data[5]`` (``load_slew31390``), which the clock tree hook holds. ``insert_buffer`` refuses a held load
cell, so the stage stopped with an error. Releasing every held cell on the net for the edit, as the stage already
does for the net, and holding it again let the trial go on. The first base met no held load and kept its script; the
change is in ``flow/eco_slew.tcl`` since commit 27a2957, with the second base.

Second base
-----------

The second base's slew repair (commit 27a2957) also buffers each SRAM output whose routed load is over its
27.56 fF limit less the margin, with the buffer a tenth of the way from the pin to its loads, and it runs again on
what is left, up to three passes. One trial placement (``runs/route_global_congestion.rst``, run 7) left a net at
0.78 ns after its one buffer; the second pass took it under the bar. On the second base (run 10 there) the first
pass buffered 20 nets, the worst at 0.780 ns, the second found none over the bar, and no SRAM output was over its
bar in either.

Third base
----------

The trial of the third base's clock tree (``runs/route_clock_tree.rst``, trial 5) failed the route check on slew.
One ``scan_en`` net drove a second ``bufbuf_16`` 3 um from its driver and seven scan flops 1.2 mm south of it. Each
pass put its buffer halfway to the centre of all eight loads, so the new buffer drove a wire back north to the load
beside the driver, and three passes left 0.753 ns, 0.744 ns after the hold stage::

    eco: scan_net_1492, 0.7029 ns at 8 loads, buffer eco_slew59268 at 2865.9 977.4
    eco: eco_slew50139, 0.7645 ns at 8 loads, buffer eco_slew59269 at 2863.7 719.1
    eco: eco_slew50140, 0.7511 ns at 8 loads, buffer eco_slew59270 at 2862.3 590.0

Now a load that is nearer the driver than the new buffer stays on the driver, and the buffer goes halfway to the
centre of the loads that it takes, found again up to twice while that set changes. A net whose loads are all far away gets
the buffer where it did before. On the same routed trial one pass took the net under the bar::

    eco: scan_net_1492, 0.7029 ns at 7 loads, buffer eco_slew59268 at 2865.5 902.9
    eco: after the repair, worst slew 0.6677 ns, 0 nets over 0.675 ns, 0 SRAM outputs over 0.02480 pF

The route check then passed with a worst slew of 0.700 ns after the hold stage.

Slew margin after the tree
--------------------------

The repairs after the clock tree keep 30% of every slew and load limit in hand (``LATE_SLEW_MARGIN``), which was set
before the routed slew repair existed, because the global route's estimate of long nets reads slew 1.4 to 1.55 times
low. With the repair after routing, a smaller margin was tried on the netlist with the registered rotation tap
(``runs/placed_timing.rst``, run I, a trial that is not in the frozen base), from the clock tree on, with
everything else equal. Figures are the route
check's, on the database after the slew repair (``make THREADS=4 route-check``).

==========================================  ===============  ===============
Figure                                      Margin 30%       Margin 15%
==========================================  ===============  ===============
setup WNS, slow corner                      +0.553 ns        +0.561 ns
hold WNS, fast corner                       +0.071 ns        +0.093 ns
setup WNS, fast corner                      +3.129 ns        +3.251 ns
nets over 0.675 ns before the slew repair   14               39
worst slew before the slew repair           1.024 ns         0.817 ns
worst slew after it, test inputs free       0.683 ns         0.708 ns
router violations                           0                0
==========================================  ===============  ===============

The smaller margin gained 8 ps of setup, because the worst paths of this layout (trellis S3 and the traceback) are
not on nets that the margin buffers. It left the worst slew 0.708 ns, within 0.005 ns of the route check's bar at 95%
of the limit, and nearly three times the nets for the routed repair. The margin stays at 30%. The setup that the
second run lost to the margin on the trellis paths (0.727 to 0.126 ns) is not seen on this netlist, whose trellis
stages were reworked since.

Left open
---------

The stage repairs slew only. Its margin comes from one layout, and the global route's estimate of long nets stays
optimistic, so a later layout may need more than eleven buffers. The output ports' drivers are far from their pins.
