Global route: congestion at the trellis clusters and the LLR store
==================================================================

Revision B's ECO rounds reroute the base database incrementally, so every global route ahead of detailed routing
should end without overflow: the full route and each incremental update inside the global-route stage (after
repair_design, after repair_timing and after the last recovery). Runs 0 to 15 left some gcell edges one or two tracks
over the reserved capacity, each with free tracks left, and detailed routing cleared them every time with no
violation. The second base (run 10, commit 979146e) cleared the LLR store's corners, and its global route left 12
edges after the full route and 5 after the last update, all of them but one after the full route in the forward
trellis region's densest cluster (x 2,500 to 2,700 um, y 2,100 to 2,300 um), against 10 and 30 in the first base. The
third base (run 14, commit a418a59), which changes only the clock tree, left 21 and 20 in the same cluster.

That cluster is the compare-select network of the trellis (runs 16 to 20 below). Placed with room around its cells,
the full route leaves no edge over capacity, and with three more updates at the end of the stage the last update
before detailed routing leaves none either. ``make grt-overflow`` (``tools/grt_overflow.py``) checks both from the
stage's log. The fourth base (run 21, commit df9a20f) is built so. The fifth and sixth bases, whose traceback RTL
changed, left 4 and 2 single edges after both (runs 22 to 29 below). Every edge over capacity in those runs lay in or
beside a gcell column that a met4 supply strap crosses, and with half as many straps the seventh base leaves none
(run 30 below).

Congestion map
--------------

``doc/congestion.png`` is drawn by ``make congestion-image`` from ``build/flow/grt``. It shows the guides' demand
against the reserved capacity in each 6.9 um gcell (blue low, yellow at about the capacity, red above), the SRAMs in
grey, the three placement regions outlined in white, and in magenta every gcell that the router reported over after
the full route or after an incremental update. The guides overlap within a net, so the picture reads higher than
the router's own usage and serves to locate congestion, not to count it. The committed picture is of the seventh
base (run 30 below, record run at commit 76c05f5): its one magenta gcell is the single edge over capacity after the
timing repair, in the forward trellis region, which the next update cleared. The sixth base's picture (run 29), with
its 2 edges left before detailed routing, is in the history at commit 84f73be, and the fourth base's
picture (run 21), whose last update left none, is in the history at commit b6b1414. A report that the router writes after a route without
overflow repeats an earlier route's markers, so the stage leaves such reports out (``build/flow/grt/overflow.txt``
lists each route). The third base's picture (run 14) is in the history at commit d786e03, the second base's (run 10)
at commit b8a724c and the first base's (run 0) at commit b3b66cc.

Where
-----

Two places recurred in every run up to run 5, the first base included. The second (the LLR store's corners) is gone
from runs 6 to 9, which have the store's wider channels.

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
5    4 in the frozen outline, as the second base has it  27    17      82      9     -0.382    +0.121    0.680
6    5 with the LLR store's channels at 90 um            16    14      14      14    not read  not read  not read
7    6 with a target density of 0.52                     17    11      9       9     +0.789    +0.108    0.761
8    7 with three slew repair passes                     17    11      9       9     +0.789    +0.108    0.678
9    8 with placement's route target at 90%              12    13      8       8     not read  not read  1.083
10   8 with the scan stitch fix (second base)            12    9       5       5     +0.336    +0.124    0.687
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

Runs 5 to 9 build the second base: the registered rotation tap, the frozen outline kept by the floorplan whatever
the netlist's area, the reset trees' buffers held, the routed slew repair with SRAM load and up to three passes, and
the routed hold stage. Run 5 has the first base's placement settings. Its die is the frozen one, 0.1 um lower than the
one that the sizing rule gave run 4's identical netlist, and the placement came out different: 9 edges over after the
last update, all of them at the LLR store's west corners, and a setup miss of 0.382 ns on the core reset's recovery,
whose tree the later repairs had taken apart and chained across the die (the held reset buffers of the second base
cure it).

Run 6 widens the LLR store's channels on its west, north and south sides from 60 to 90 um, so that the buses that
turn round its west corners have 30 um more of free rows, and the merge and trellis regions start 30 um further from
the store. No edge at the store's corners was over after any route from then on. The stage stopped in the routed
hold stage's first repair, on a cell that the repair itself had removed, which the stage's script then mended, so its
slacks were not read. Run 7 lowers the target density to 0.52, which the earlier run 2 had
tried: the densest cluster of the forward trellis region kept 9 edges over after the last update, against 14 in
run 6. Its route check failed on one net whose slew was still 0.78 ns after the slew repair's one buffer. Run 8 is
run 7 with the slew repair running again on what is left, up to three passes. It passed the route check, and at
THREADS=8 it gave the same figures as at 6. Its first whole sign-off failed the crossing check: the scan stitch had put
a reset synchronizer's first stage last before a change of clock domain, where the lockup latch took its output. Run
10 is run 8 with the stitch fixed (commit 979146e). The new chains changed the placement after stitching, and with it
the clusters: 12 edges after the full route (10 of them vertical, 11 in the forward cluster) and 5 after the last
update (4 horizontal, all in the forward cluster).
Its setup at the slow corner is +0.336 ns, where run 8 had +0.789 ns, which is the spread between placements that the
timing records describe. The routed hold stage repaired one endpoint on it (shift mode at the typical corner, -0.102 ns
on a scan input, to +0.227 ns after 27 cells and 49 rerouted nets) and every mode and corner then passed its check. Run
10 is the second base.

Two more attempts at the forward cluster were made on run 8's netlist and outline:

* Run 9 asks the placer to aim its route estimate at 90% of the capacity (``-routability_target_rc_metric 0.9``),
  since the repairs after placement add about 3,000 buffers and resize some 12,000 cells, most of them in that
  cluster. The overflow went to 8 edges after the last update, but 77 nets were over the slew bar after routing,
  most of them clock nets of the trellis regions (up to 0.975 ns), and two stayed at 1.08 ns after three passes of
  the slew repair. It was not kept.
* The global route of run 8's clock-tree database with 100 congestion rounds, not 30, in a scratch session: the
  router stopped after round 26 with 11 edges over, as it does with 30, so more rounds do not remove the last edges.

Where the cluster's demand comes from
-------------------------------------

On the second base rebuilt from an empty folder (the same ``final.def`` as run 10), the cell density was measured
in 50 um bins at each stage: standard cells without taps and fill, in the box x 2,500 to 2,750 um, y 2,000 to
2,300 um, against the forward trellis region as a whole.

=======================================  =========  ========  ===============
Stage, second base                       Box mean   Box max   Region mean
=======================================  =========  ========  ===============
placed (``place/placed.odb``)            50.4%      54.9%     50.3%
after the tree and its repair (``cts``)  54.4%      63.3%     51.7%
after global route and its repair        61.7%      74.4%     53.2%
=======================================  =========  ========  ===============

Placement leaves the box no denser than the rest of the region. The repairs after the tree (36,094 cells resized,
29,746 of them up, and 5,768 buffers for 7,358 removed, with the 0.4 ns setup margin) and after global routing (27,059
resized, 2,690 buffers) grow and move the late trellis cells into it. The router's congestion report names mostly
trellis nets and nets that those repairs made (``netNNNNN``). Two more runs were made from the same netlist and
floorplan, each judged at global route (``make THREADS=6 grt`` in a separate checkout; their changes are not kept):

===  =========================================================  ====  ======  ======  ====  ==============
Run  Change from run 10                                         Full  Design  Timing  Last  Slow max (ns)
===  =========================================================  ====  ======  ======  ====  ==============
10   none (second base, rebuilt)                                12    9       5       5     +0.384
11   setup repair after the tree and after global route with    22    14      11      11    -0.168
     ``-few_cells``, which changes only cells of failing paths
12   partial placement blockages at 70% over the box and its    9     40      51      28    +0.117
     mirror in the backward region, for global placement only
13   clock tree built with the placement regions taken off      16    9       6       6     not read
14   13 with the clock ports' root cells beside their pins      21    122     20      20    +0.933
     (third base)
===  =========================================================  ====  ======  ======  ====  ==============

Slow max is the global-route stage's own timing (``build/flow/grt/timing.rpt``, the flow's estimate from global
routes, not the route check). In run 11 the repair after the tree resized one cell, the box kept 50.7% after the tree
and 53.0% after global route (56.5% at most), and yet the full route left 22 edges over, its tightest gcell at
x 2,553 um, y 2,180 um, and setup at global route missed by 0.168 ns. So the cells that the repairs pack into the box
are not what overflows: the trellis wiring there needs more tracks than the gcells hold at the region's density, and
the repairs' larger cells and buffers are what meets setup there. In run 12 the blockages cut the full route's
overflow to 9 edges, but the cells that they pushed out made a new cluster west of the box (tightest gcell at
x 2,305 um, y 2,249 um), and the incremental updates after the repairs left 40, 51 and 28 edges. The detailed placer
treats a partial blockage as a hard one (the first try of run 12 stopped on 3,023 tap cells under it), so the
blockages were taken out after global placement, and the later repairs then had the box to themselves.

Runs 13 and 14 came from the clock tree work of ``runs/route_clock_tree.rst`` (trials 5 and 6), which leaves placement
as it was. Run 14 is the third base (commit a418a59). Its full route left 21 edges, and all but one of the gcells
that the router reported lie in the forward cluster. The incremental update after the design repair left 122, and the
updates after the timing repair and after the last recovery left 20. Each edge is one or two tracks over with free
tracks left, and detailed routing cleared them. The overflow follows the repairs, which change with every change before them, as runs
13 and 14 show for one moved buffer.

So the LLR store's corners were cured at their cause, and the forward trellis cluster is left. It is the part of the
trellis where the add-compare-select stages and the branch-metric tables meet, and its wiring needs more tracks than
the gcells there hold at the density of the rest of the region (runs 11 and 12). A lower density (runs 2 and 7), a
routing target for the placer (run 9), more router rounds, setup repair confined to failing paths (run 11) and partial
placement blockages during global placement (run 12) did not clear it. Runs 11 and 12 were not routed in detail and
no sign-off was run on them. The antenna repair and the slew repair's incremental routes print no overflow figure, so
their overflow is not measured. No sign-off was run on the layouts of runs 1 to 7 and 9; run 8's ran until its
crossing check failed.

Runs 15 to 21: the compare-select network
-----------------------------------------

The registers in the forward box on the third base's placement are stage 3 of the trellis: 43 of the 256
``s3_candidate`` registers in the larger region around it, 15 of the 16 ``s3_candidate_valid`` registers, and the
path metric registers that they write. Each trellis destination has a compare-select (``rtl/compare_select.sv``)
that compares every pair of its eight 16-bit candidates at once, so that each candidate bit reaches seven comparators,
the gap subtractors and the one-hot select. The logic cone from the stage 3 candidate registers to the next registers
holds 23,632 cells on the placed third base (20,202 before the placer's own buffering), 15,000 of them within six
levels of the registers. On the forward box, 4,800 of the 5,093 cells of that cone lie within those six levels, and
in the router's guides the nets that cross the tightest gcells are trellis gates' nets and repair buffers', on met1
and met2. So the box is the network itself, which the timing-driven placer packs because its paths are the trellis's
longest, and whose wiring needs more tracks than that packing leaves.

``flow/compare_select_room.tcl`` (a hook before global placement) finds the cone from the ``s3_candidate`` registers of
both engines up to the next registers, latches, clock gates or macros, and gives each of its cells empty sites on
both sides (``set_placement_padding -instances``). The placer then spreads the network over more rows, and the rest
of the region fills in around it. Each run below was judged at global route (slow max is the stage's own estimate),
and runs 17 and 19 were routed and checked as well. Runs 15 to 18 were made in separate checkouts from the third
base's netlist; run 19 and later also carry the scan input exception described below, which is a synthesis and
placement input, so they were rebuilt from synthesis. Thread counts differ, and at another thread count the same
settings give another placement, so the counts after the repairs are compared in kind, not edge by edge.

===  ========================================================  =======  ====  ======  ======  ==========  =========
Run  Change from the third base                                Threads  Full  Design  Timing  Last        Slow max
===  ========================================================  =======  ====  ======  ======  ==========  =========
15   placer's route target at 90% (run 9's setting on the      4        13    78      76      25          +0.331
     third base's tree)
16   one empty site each side of every compare-select cell     4        2     3       8       5           +1.009
17   two empty sites each side                                 4        0     2       0       0           +0.700
18   17 with the unit clock gates at the centre of their       6        1     2       2       2           +1.058
     clock pins' box (clock tree trial 7)
19   17 with the scan input exception, rebuilt from            6        0     1       4       2           +0.700
     synthesis
20   19 with three more updates at the end of the stage        6        0     1       4       0           +0.700
21   the fourth base: 20 at commit df9a20f, from an empty      8        0     1       4       0           not read
     build folder
===  ========================================================  =======  ====  ======  ======  ==========  =========

The routability target of run 15, the setting of run 9, left more overflow after the repairs than the third base and
cost 0.6 ns of estimated setup. One site of room (run 16) cleared most of the box, and two sites (run 17) cleared the
full route and every update but the one after the design repair. The tightest gcell after the full route went from
116% of what detailed routing can fill (x 2,580 um, y 2,180 um on the third base) to 113% elsewhere (x 2,194 um,
y 676 um), and the die's share above 100% from 1.8% to 0.6%. What is left after the repairs is one to four single
edges one track over, scattered over both trellis regions and one at the LLR store's north-west corner, and they
differ with the thread count and with any change before them. Each update reroutes the nets that a repair touched
and those around the edges then over capacity, in up to three passes, so the stage now ends with three more updates
that change nothing (``flow/antennas.tcl``): in run 20 the last recovery's 2 edges went to 1, then 0, then 0. The same
updates on run 17's settings at 8 threads (with the old constraints) gave 0, 2, 0 and 0, then 0, 0 and 0. Run 21, the
fourth base, placed exactly as run 20 (the same ``placed.def``) and gave the same counts: 0 after the full route, 1
after the design repair, 4 after the timing repair, 2 after the last recovery, then 1, 0 and 0. Its tightest gcell
after the full route is at x 2,194 um, y 676 um (113%), and 0.7% of the die is above 100%. A full global
route of the whole design after the repairs, tried in their place on that database, left 2 edges, so it was not kept.

Run 17 was routed and failed the route check at -1.515 ns: every failing endpoint was the SCD pin of a chain's first
flop, behind up to 6.3 ns of hold delay from a scan input. In shift mode the scan inputs also count from the ring
clock's mean arrival, whose tree is about 3 ns shorter than the core clock's at the slow corner, so their paths into
core registers need hold delay. In func mode the kit's Liberty puts no condition on the SCD setup check, so the timer
held the same paths to the 10 ns period, and the func-mode repairs after the tree and after global routing undid the
delay that shift needs; the routed hold stage put it back at the typical corner (-1.502 ns before it), where the
slow corner then missed setup. On this placement the core clock's tree came out 0.7 ns longer than on the third base
(``runs/route_clock_tree.rst``), which widened that gap past the period. scan_en is held low in func mode, so a scan
flop ignores SCD there, and the constraints now carry ``set_false_path -setup -from`` the scan inputs in func mode,
with hold still checked; the equivalence proof of the routed netlist with scan_en held low (``make
equivalence-layout``) shows that no register depends on ``scan_in`` then. Run 19, with that exception, passed the route
check with +0.771 ns of setup at the slow corner and +0.114 ns of hold at the fast corner, its worst slew 0.682 ns,
and the routed hold stage found nothing to repair in either mode at any corner (the shift mode's worst hold at the
typical corner was +0.206 ns before it).

Runs 22 to 28: the fifth base
-----------------------------

The fifth base (run 22) is the fourth base's flow on the traceback RTL of commit 3600f2a (``runs/placed_timing.rst``,
fifth base). Its placement differs from the fourth base's everywhere, as any netlist change makes it, and its global
route leaves 4 edges over after the full route and 4 after the last update, each one track over with free tracks. Three
of the full route's edges stand in the backward trellis region (x 2,346 to 2,525 um, y 635 to 649 um) and one in the
forward region (x 2,381 um, y 1,684 um); the tightest gcell is at x 2,512 um, y 635 um (114%), and 0.9% of the die is
above 100%. After the last update three edges stand in the trellis regions and one at the LLR store's north-west
corner (x 2,843 um, y 1,442 um). Detailed routing clears them, and the route check passes.

In a 210 um by 50 um box round the backward edges the cells fill 59% of the area, against 45% for the region; they are
159 ``o22ai_1``, 63 ``a221o_1``, 50 ``a22o_1`` and 46 scan flops among others, 4-input gates with five or six pins on
three to five sites. By the registers that they feed they belong to the stage 0 network (the cone into the
``s1_survivor`` and ``s1_offset`` registers) and the stage 1 network (into ``s2_magnitude``). The nets over the edges
are trellis nets and the repair buffers' nets between trellis gates. The placer does not widen cells for their pin
count.

Each trial below started from run 22 and was judged at global route. Runs 23, 25 and 26 change only the global-route
stage and start from run 22's tree; runs 24, 27 and 28 place again. Slow max is the stage's own estimate at global
route (run 22: +0.619 ns).

===  ==============================================================  =======  ==========  ====  ======  ======  ====
Run  Change from run 22                                              Threads  Trial       Full  Design  Timing  Last
                                                                              routes
===  ==============================================================  =======  ==========  ====  ======  ======  ====
22   none: the fifth base at commit 3600f2a                          8        none        4     7       5       4
23   a trial route before the full route; cells within one gcell     4        4, 6, 7     6     12      7       5
     of each edge over get one empty site each side and are
     legalized again, up to three rounds
24   room for the stage 0 network: one empty site each side of its   8        none        4     9       6       4
     16,070 cells in global placement
25   global routing without timing weights                           8        none        4     23      3       3
     (``-critical_nets_percentage 0``)
26   a trial route before the full route; capacity of the edge's     8        4, 59       --    --      --      --
     layer cut by a further tenth in three by three gcells round
     each edge over
===  ==============================================================  =======  ==========  ====  ======  ======  ====

Spreading the cells at the edges (run 23) moved the overflow and added to it: each round's full route found edges
elsewhere. The stage 0 room (run 24) left 4 edges again, now at x 2,401 to 2,415 um, y 718 to 773 um in the backward
region and x 2,401 um, y 1,670 um in the forward one, in boxes whose cells still fill 57%; its placement met setup
(traceback +0.468 ns, S3 +0.713 ns) and the stage's estimate was +1.054 ns. Routing without timing weights (run 25)
gave the same 4 edges after the full route and 3 after the last update, for 0.18 ns of the stage's setup estimate
(+0.440 ns). Cutting capacity round the edges (run 26) left 59 edges over the cut capacity in the second trial, and the
stage stopped there (no full route, marked --). None was kept.

Two more runs were placed on the fourth base's netlist (the synthesized netlist of commit df9a20f, in a build folder
whose synthesis came from that commit), so they compare with run 21 (0, 1, 4, 2 and last 0):

===  ==============================================================  =======  ====  ======  ======  ====  ===========
Run  Change from run 21                                              Threads  Full  Design  Timing  Last  Placed WNS
===  ==============================================================  =======  ====  ======  ======  ====  ===========
27   room for the stage 0 network, two sites each side               8        1     1       4       1     -0.297 ns
28   room for the stage 0 and stage 1 networks, one site each side   8        24    47      29      25    -0.259 ns
===  ==============================================================  =======  ====  ======  ======  ====  ===========

Room for more of the trellis than the compare-select network made the route worse on that netlist, and each missed
setup at placement in the backward channel table (``addend_q``), which the wider trellis pushed away.

The sixth base (run 29, commit a21e5f1) keeps the fifth base's placement and holds the unit clock gates where
global placement put them while the tree is built (``runs/route_clock_tree.rst``, fifth and sixth bases). Its global
route, at 8 threads, left 2 edges after the full route (x 2,491 um, y 635 and 642 um, vertical), 12 after the design
repair, 4 after the timing repair, 3 after the last recovery, and 2, 2 and 2 after the added updates (x 2,429 um,
y 628 um and x 2,567 um, y 642 um), all in the backward trellis region's stage 0 and 1 clusters; 1.1% of the die is
above 100%.

The fifth base was kept with its 4 edges, and the sixth with its 2: the RTL change closes a setup miss at placement
and lifts the traceback's placed slack above revision B's budget, and the edges are single tracks that detailed
routing clears. ``signoff/pending`` lists them as
``flow:global_route``, and ``make grt-overflow`` prints the miss and passes while the row stands (it fails on a stale
row, and without the row on this log).

Run 30: the met4 strap columns
------------------------------

The congestion reports of the fifth and sixth bases and those of the fourth base still on the machine (full route
and every update of the stage) name 19 vertical edges over capacity, counted once a base. The reported capacity of 17
of them is 14 tracks, and each of those 17 lies in a gcell column that a met4 strap crosses (columns starting at
x 2,159.7, 2,352.9, 2,380.5, 2,408.1, 2,490.9, 2,518.5, 2,546.1, 2,628.9 and 2,656.5 um, each 4.14 um west of a
strap's centre line); the other 2, with 19 and 20 tracks, lie elsewhere. The 17
horizontal edges over capacity each lie in a strap's column or in the column beside it. The grid had a VPWR and a
VGND strap in each 55.2 um, that is one in every fourth 6.9 um gcell column, each 1.6 um wide, with a via stack down
to every met1 rail. The strap takes met4 tracks, and the stack's met2 and met3 pads take met2 and met3 tracks at every
row, so a strap column keeps 14 vertical tracks for global routing where the others keep 19 or 20. The trellis's
densest clusters overflow where they meet such a column.

Three global routes of the sixth base's tree database (``build/flow/cts/cts.odb`` of the record run at commit ec93dbf)
were made in a trial script, with the grid built again by the same commands at other settings and the stage's layer
adjustments, full route only, 4 threads and no timing weights (so the counts compare with each other, not with the
stage's):

==================================================  ===========  ==============  ==============  ==============
Grid                                                Edges over   met2 capacity   met3 capacity   met4 capacity
==================================================  ===========  ==============  ==============  ==============
straps 1.6 um wide, a pair every 55.2 um (sixth     7            1,153,726       831,357         730,763
base)
straps 1.2 um wide, a pair every 55.2 um            4            1,153,726       831,357         730,763
straps 1.6 um wide, a pair every 110.4 um           0            1,196,990       884,594         753,224
==================================================  ===========  ==============  ==============  ==============

Narrower straps left the capacity as it was, since the stack still covers the same tracks; half as many straps gave
3.7% more met2 capacity, 6.4% more met3 and 3.1% more met4, and no edge over. The static drop budget is 3% a rail,
and the sixth base dropped 0.080% with the denser grid, so ``flow/pdn.tcl`` now sets a pair every 110.4 um
(commit 9c6af29). Global placement's routability mode reads the grid, so the placement changed; it is the seventh
base.

The seventh base, built at 8 threads from the sixth base's synthesized netlist in a trial build folder, met setup at
placement (worst +0.467 ns, in the backward traceback; ``runs/placed_timing.rst``, seventh base). Its global route
left 0 edges after the full route, 0 after the design repair, 1 after the timing repair, 0 after the last recovery
and 0, 0 and 0 after the added updates; the stage's setup estimate was +0.917 ns (sixth base +0.906 ns), and
met1 to met4 carried 1,152,282 tracks of demand after the full route against 1,217,429 on the sixth base. The route
check passed with +1.027 ns of setup at the slow corner, +0.139 ns of hold at the fast corner and a worst slew of
0.634 ns. ``make grt-overflow`` passes with no row, and failed on this build while ``signoff/pending`` still held the
row (a stale row). The row ``flow:global_route`` left ``signoff/pending``.

The record run of the seventh base at commit 76c05f5, whose flow also brings the port registers to the clock's mean
arrival after the tree (``runs/route_clock_tree.rst``, seventh base), placed the same ``placed.def`` and left 0 edges
after the full route, 0 after the design repair, 1 after the timing repair (a horizontal edge at x 2,436 um,
y 1,925 um, in the forward trellis region and in a strap's gcell column) and 0 after the last recovery and each added
update. Detailed routing, the route check and both sign-offs passed (``runs/signoff_runs.rst``, record run of the
seventh base).

Run 31: single-cut via stacks
-----------------------------

The mended RTL of commit b653a1a changes the netlist, so every cell moved. Built at 8 threads with the seventh base's
flow, its global route left 1 edge after the full route and after the design repair, and 0 after the timing repair
and every later update. The edge is vertical, on met2, at x 2,325.3 to 2,332.2 um, y 607.2 to 614.1 um, in the
backward trellis region and in a strap's gcell column, with a capacity of 14 tracks::

    [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
    violation type: Vertical congestion
        comment: capacity:14 usage:14 congestion:1

``make grt-overflow`` failed on it. Detailed routing and the route check passed (+1.094 ns of setup at the slow
corner, +0.129 ns of hold at the fast corner).

Each via stack from a met1 rail up to a met4 strap had five via1 cuts and four via2 and via3 cuts across the 1.6 um
strap, so its met2 and met3 pads were as wide as the strap at every row. ``flow/pdn.tcl`` now builds each stack one
cut wide (``add_pdn_connect -max_columns 1``). On the same netlist:

=====================================  ==================  ==================
Figure                                 Stacks of 4 to 5    Stacks of 1 cut
=====================================  ==================  ==================
met2 capacity (tracks)                 1,196,990           1,221,394
met3 capacity (tracks)                 884,594             912,500
met4 capacity (tracks)                 753,224             753,224
edges over, full route                 1                   0
edges over, design repair              1                   0
edges over, last update                0                   0
tightest area, share of die over 100%  114%, 0.4%          114%, 0.5%
stage setup estimate at global route   +1.002 ns           +0.803 ns
route check, setup ss / hold ff        +1.094 / +0.129 ns  +0.962 / +0.117 ns
=====================================  ==================  ==================

Global placement reads the grid, so the placement changed again (``placed.def`` MD5 86fece28...). On the second
layout the sign-off's ``ir``, ``slack``, ``clocks``, ``electrical``, ``crossings``, ``sdc`` and ``constrained`` checks
passed, with a static drop of 0.080% and a port skew of 0.265 ns. This is the eighth base (commit 4c35acb).
