import argparse
import re
import sys

parser = argparse.ArgumentParser(description="judge the routed database's checks, router markers and stage timing")
parser.add_argument("checks", help="log of flow/route_checks.tcl")
parser.add_argument("timing", help="stage timing report of the routed database")
parser.add_argument("drc", help="the router's violation report")
parser.add_argument("pending", help="signoff/pending")
args = parser.parse_args()


def read(path):
    try:
        return open(path).read()
    except OSError as error:
        print(f"route check: cannot read {path}: {error}")
        sys.exit(2)


def between(text, first, last, path):
    match = re.search(rf"^{first}$(.*?)^{last}$", text, re.MULTILINE | re.DOTALL)
    if not match:
        print(f"route check: no '{first}' ... '{last}' section in {path}")
        sys.exit(2)
    return [line for line in match.group(1).splitlines() if line.strip()]


def figure(text, label, path):
    match = re.search(rf"^{label} (\d+)$", text, re.MULTILINE)
    if not match:
        print(f"route check: no '{label}' line in {path}")
        sys.exit(2)
    return int(match.group(1))


checks = read(args.checks)
timing = read(args.timing)
drc = read(args.drc)
pending = {line.split()[0] for line in read(args.pending).splitlines() if line.split()}
faults = []

# constraints and timing set-up
# the database reader echoes each file that it reads
for line in between(checks, "begin constraints", "end constraints", args.checks):
    if line.startswith("read "):
        continue
    faults.append(f"constraint: {line}")
for line in between(checks, "begin timing setup", "end timing setup", args.checks):
    faults.append(f"timing set-up: {line}")

# placement, macros and supplies
if not re.search(r"^placement legal$", checks, re.MULTILINE):
    faults.append("placement is not legal")
faults += [line for line in checks.splitlines() if line.startswith("illegal ")]
macros = figure(checks, "macros", args.checks)
supplies = figure(checks, "unconnected supply pins", args.checks)
if supplies:
    faults.append(f"{supplies} supply pins on no supply net")

# wiring
routed = figure(checks, "routed nets", args.checks)
unrouted = figure(checks, "unrouted nets", args.checks)
if unrouted:
    faults.append(f"{unrouted} unrouted nets")

# The router's report holds one 'violation type' line for each marker, so an empty report is a clean route.
markers = len(re.findall(r"^\s*violation type:", drc, re.MULTILINE))
if drc.strip() and not markers:
    print(f"route check: unreadable router report {args.drc}")
    sys.exit(2)
if markers and "router_violations" not in pending:
    faults.append(f"{markers} router violations")

# slack at each corner
slacks = {}
for corner, body in re.findall(r"^\w+ timing, func mode, (\w+) corner$(.*?)(?=^\w+ timing, func mode|\Z)", timing,
                                re.MULTILINE | re.DOTALL):
    for kind in ("max", "min"):
        match = re.search(rf"^worst slack {kind} (-?\d+\.\d+)$", body, re.MULTILINE)
        if not match:
            print(f"route check: no 'worst slack {kind}' line for the {corner} corner in {args.timing}")
            sys.exit(2)
        slacks[(corner, kind)] = float(match.group(1))
for corner in ("slow", "fast"):
    if (corner, "max") not in slacks:
        print(f"route check: no {corner} corner in {args.timing}")
        sys.exit(2)
# slew at the slow corner with the test controls free
# The own extraction reads a few percent either side of sign-off's on single nets, so 5% of the limit is kept in hand.
slews = {}
for corner, body in re.findall(r"^\w+ timing, func mode, (\w+) corner$(.*?)(?=^\w+ timing, func mode|\Z)", timing,
                                re.MULTILINE | re.DOTALL):
    match = re.search(r"^worst slew slack with test controls free (-?\d+\.\d+) limit (\d+\.\d+)$", body,
                      re.MULTILINE)
    if not match:
        print(f"route check: no 'worst slew slack with test controls free' line for the {corner} corner in "
              f"{args.timing}")
        sys.exit(2)
    slews[corner] = (float(match.group(1)), float(match.group(2)))
slew_slack, slew_limit = slews["slow"]
if slew_slack < 0.05 * slew_limit and "routed_slew" not in pending:
    faults.append(f"worst slew {slew_limit - slew_slack:.3f} ns at the slow corner, above 95% of the "
                  f"{slew_limit:.3f} ns limit")

for (corner, kind), slack in sorted(slacks.items()):
    key = "routed_setup_slack" if kind == "max" else "routed_hold_slack"
    if slack < 0.0 and key not in pending:
        faults.append(f"{'setup' if kind == 'max' else 'hold'} WNS {slack:.3f} ns at the {corner} corner")

print(f"macros {macros}, routed nets {routed}, unrouted {unrouted}, router violations {markers}, "
      f"unconnected supply pins {supplies}")
print("worst slack: " + ", ".join(f"{corner} {kind} {slack:.3f} ns" for (corner, kind), slack in
                                            sorted(slacks.items())))
print(f"worst slew at the slow corner, test controls free: {slew_limit - slew_slack:.3f} ns "
      f"(limit {slew_limit:.3f} ns)")
for fault in faults:
    print(f"route check: {fault}")
if faults:
    sys.exit(1)
print("route check: pass")
