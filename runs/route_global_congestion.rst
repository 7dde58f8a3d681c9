Global route: congestion at the trellis clusters and the LLR store
==================================================================

Revision B's ECO rounds reroute the base database incrementally, so every global route ahead of detailed routing
should end without overflow: the full route and each incremental update inside the global-route stage (after
repair_design, after repair_timing and after the last recovery). Every run below left some gcell edges one track
over the reserved capacity, each with free tracks left, and detailed routing cleared them every time with no
violation. The overflow is not zero on any layout that was kept, so this item is open.

Congestion map
--------------

``doc/congestion.png`` is drawn by ``make congestion-image`` from ``build/flow/grt``. It shows the guides' demand
against the reserved capacity in each 6.9 um gcell (blue low, yellow at about the capacity, red above), the SRAMs in
grey, the three placement regions outlined in white, and in magenta every gcell that the router reported over after
the full route or after an incremental update. The guides overlap within a net, so the picture reads higher than
the router's own usage and serves to locate congestion, not to count it. The committed picture is of the frozen base
(run 0 below, commit 0c132ab).

Where
-----

Two places recur in every run, the base included.

* One cluster in each trellis region, near its outer edge (forward x 2,500 to 2,700 um and y 2,100 to 2,300 um,
  backward the mirror image in the south, where the base also overflows in the 60 um strip along the core edge).
  In run 4 the forward box holds cells of 29,307 um2 on 51,300 um2, or 57%,
  against 45% for the region as a whole. Of its cells 1,638 are trellis logic, and 943 buffers and 868 remapped gates
  come from the timing repairs after the tree, which go where the setup-critical trellis paths are. The edges over
  are vertical (met2) and horizontal (met1).
* The west corners of the LLR store (x 2,836 to 2,884 um, y 910 to 1,007 um and 1,400 to 1,476 um). The store's
  port 0 controls and address leave from its west edge and the west end of its bottom edge, and the read bus leaves
  its top edge. Both buses turn west to the merge region through the ends of the 60 um channel beside the store,
  where the trellis regions' channels meet it. Scan, reset and clock branches cross there as well. The edges over
  are horizontal (met1 and met3).

Runs
----

Gcell edges over the reserved capacity after each global route of the stage, from the router's log
(``build/flow/grt/grt.log``). Slacks are the route check's on the database after the slew repair, with the flow's
extraction of the time of the run. Runs 1 and 2 came before the timing correlation of
``runs/timing_correlation.rst`` and read about 0.28 ns low at the slow corner. Run 0 is given with the later extraction.

===  ==================================================  ====  ======  ======  ====  ========  ========  ===========
Run  Netlist and settings                                Full  Design  Timing  Last  Slow max  Fast min  Worst slew
===  ==================================================  ====  ======  ======  ====  ========  ========  ===========
0    base at 0c132ab                                     10    43      37      30    +0.407    +0.119    0.702
1    0 with no met3 reserve                              6     5       5       5     +0.311    +0.145    not read
2    1 with a target density of 0.52                     1     2       6       3     +0.414    +0.127    not read
3    2 on the netlist with the registered rotation tap   25    12      3       3     +0.656    +0.067    1.396
4    0 on the netlist with the registered rotation tap   23    20      14      14    +0.553    +0.071    0.683
===  ==================================================  ====  ======  ======  ====  ========  ========  ===========

The met3 reserve of 10% takes exactly one of its ten tracks in a gcell, and met3 carries no cell pins, so it served
only the detailed router. Without it, what was left in run 1 lay on met1 and met2 at the LLR store corners and in
the forward cluster. The lower density of run 2 then cleared the store's corners on that netlist.

Runs 3 and 4 use a trial netlist with the channel table's rotation tap registered (``runs/placed_timing.rst``),
which is not in the frozen base. Run 3 repeated the settings of run 2 on it. The full route
left 25 edges, 15 of them at the LLR store corners, which run 2 had cleared, and the routed layout failed the route
check: 29 nets were over the slew bar before the slew repair and 14 after it, most of them ``scan_en`` branches and
nets that pass over the LLR store, whose buffers legalizing moved off the store. So the two settings did not carry
over from one placement to the next, and they were not kept. Run 4 has the base's settings on the trial netlist.
The frozen base keeps its settings and its overflow.

Not done
--------

The overflow is not zero. Capping density over the trellis clusters (a partial placement blockage), keeping the
repairs after the tree out of those clusters, and widening the ends of the LLR store's west channel were not tried.
The antenna repair and the slew repair's incremental route print no overflow figure, so their overflow is not
measured. No sign-off was run on the layouts of runs 1 to 3.
