Checks of the routed database
=============================

CI now takes the layout through detailed routing and holds the routed database to the requirements' list:
``flow/route_checks.tcl`` reads the route stage's database with the slow Liberty and the constraints, and
``scripts/check_route.py`` judges its log together with the router's violation report and the stage's timing report
(both corners, the kit's extraction rules). The check fails on any warning while the constraints are read (a
constraint that matches nothing, for example), on any finding of the timer's set-up check (unconstrained endpoints,
unclocked registers, loops), on an illegal placement or macro, on a supply pin that is on no supply net, on a signal net
without wires, on a router marker, on negative setup or hold slack, and on a slew above 95% of the limit at the slow
corner with ``scan_en`` and ``test_mode`` free, unless ``signoff/pending`` lists ``router_violations``,
``routed_setup_slack``, ``routed_hold_slack`` or ``routed_slew``. The 5% covers the difference between the flow's
extraction and the sign-off's on single nets. A missing section or an unreadable line stops it with exit 2. Since the
slew repair (``runs/route_slew_repair.rst``) the check reads the database that goes to finishing, after that repair.

First run
---------

On the routed base of ``runs/route_base.rst`` the check failed on 5,184 supply pins with no supply net, the four pins
of each scan lockup latch and ``scan_en`` buffer that the scan stitching adds after the power grid's global connection.
The cells sit on the rails, so the layout was sound, and the final database is connected by the finishing step, but
the route stage's netlist was not. The stitching script now runs the global connection after adding its cells.

From a clean clone at commit 71f6d93 (``make place route route-check THREADS=4``, 5 minutes 55 seconds from
synthesis)::

    macros 13, routed nets 145918, unrouted 0, router violations 0, unconnected supply pins 0
    worst slack: fast max 3.251 ns, fast min 0.100 ns, slow max 0.794 ns, slow min 0.469 ns
    route check: pass

Seen to fail
------------

The checker was run once on a bad input: the final database read with a copy of the constraints that adds a false
path to a port that does not exist and an input delay against a clock that does not exist, with a timing report of
-0.120 ns setup at the slow corner and a router report of one short. It exited 1 with::

    route check: constraint: [WARNING STA-0366] port 'no_such_port' not found.
    route check: constraint: [WARNING STA-0473] set_false_path does nothing: one of its lists is empty.
    route check: constraint: [WARNING STA-0138] there is no clock 'no_such_clock'.
    route check: timing set-up: Warning: There is 1 unconstrained endpoint.
    route check: 1 router violations
    route check: setup WNS -0.120 ns at the slow corner

The slew criterion was seen to fail on the routed database of the third whole sign-off run, whose electrical check
failed on one ``scan_en`` branch. Its stage timing, made with the current ``flow/stage_timing.tcl``, gave::

    worst slew at the slow corner, test controls free: 0.754 ns (limit 0.750 ns)
    route check: worst slew 0.754 ns at the slow corner, above 95% of the 0.750 ns limit

and the checker exited 1. With the slew lines taken out of that report it exited 2 with ``no 'worst slew slack with
test controls free' line for the slow corner``.

Not checked here
----------------

The check times the functional mode only, and judges the flow's own estimate of the stage, not the sign-off's. The
scan shift simulation and the equivalence proof in CI now read the routed netlist.
