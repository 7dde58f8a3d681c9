import argparse
import sys

parser = argparse.ArgumentParser(description="compare the flow's endpoint slacks with the sign-off timing of one mode and corner")
parser.add_argument("flow", help="endpoint list of flow/stage_timing.tcl (side, slack in ns, endpoint)")
parser.add_argument("signoff", help="sta.tsv of the sign-off timing at the same mode and corner")
parser.add_argument("--side", choices=["max", "min"], required=True)
parser.add_argument("--count", type=int, default=100)
parser.add_argument("--tolerance", type=float, default=0.020, help="ns")
parser.add_argument("--show", type=int, default=10, help="rows to print")
parser.add_argument("--label", default="flow", help="heading of the first file's column")
args = parser.parse_args()


def fail(message):
    print(f"compare timing: {message}")
    sys.exit(2)


def worst_by_endpoint(rows):
    slacks = {}
    for slack, endpoint in rows:
        if endpoint not in slacks or slack < slacks[endpoint]:
            slacks[endpoint] = slack
    return slacks


def read_flow(path):
    rows = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if len(fields) != 3 or fields[0] not in ("max", "min"):
            fail(f"{path}:{number}: unparsed line '{line}'")
        if fields[0] == args.side:
            rows.append((float(fields[1]), fields[2]))
    return rows


def read_signoff(path):
    rows = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for line in lines:
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) < 6:
            fail(f"{path}: unparsed slack line '{line}'")
        if fields[1] == args.side:
            rows.append((float(fields[4]), fields[5]))
    return rows


flow_rows = read_flow(args.flow)
signoff_rows = read_signoff(args.signoff)
if len(flow_rows) < args.count or len(signoff_rows) < args.count:
    fail(f"too few endpoints: flow {len(flow_rows)}, sign-off {len(signoff_rows)}, need {args.count}")
flow = worst_by_endpoint(flow_rows)
signoff = worst_by_endpoint(signoff_rows)

# the worst endpoints of either side, each looked up in the other
flow_floor = max(flow.values())
chosen = sorted(signoff, key=signoff.get)[:args.count]
chosen += [name for name in sorted(flow, key=flow.get)[:args.count] if name not in chosen]
table = []
faults = 0
for name in chosen:
    theirs = signoff.get(name)
    ours = flow.get(name)
    if ours is None and theirs is not None and theirs < flow_floor - args.tolerance:
        ours_text = "missing"
        faults += 1
        table.append((theirs, name, None, theirs))
        continue
    if ours is None:
        ours = flow_floor
        ours_text = f">{flow_floor:.3f}"
    if theirs is None:
        fail(f"{name}: no sign-off slack")
    difference = ours - theirs
    if abs(difference) > args.tolerance:
        faults += 1
    table.append((theirs, name, ours, difference))

table.sort()
print(f"{'sign-off':>9} {args.label:>9} {'diff':>7}  endpoint ({args.side}, worst {args.count} of each side)")
worst = max(table, key=lambda row: abs(row[3]) if row[2] is not None else float("inf"))
for theirs, name, ours, difference in table[:args.show] + ([worst] if worst not in table[:args.show] else []):
    ours_text = "missing" if ours is None else f"{ours:9.3f}"
    print(f"{theirs:9.3f} {ours_text:>9} {difference * 1000:+6.1f}p  {name}")
print(f"compared {len(table)} endpoints, largest difference "
      f"{max(abs(row[3]) for row in table if row[2] is not None) * 1000:.1f} ps, {faults} over {args.tolerance * 1000:.0f} ps")
sys.exit(1 if faults else 0)
