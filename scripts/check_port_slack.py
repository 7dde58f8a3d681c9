import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("report")
parser.add_argument("--period", type=float, required=True)
parser.add_argument("--prefix", default="out_")
parser.add_argument("--count", type=int, required=True)
args = parser.parse_args()


def fail(message):
    print(f"port slack: {message}")
    sys.exit(2)


try:
    lines = open(args.report).read().splitlines()
except OSError as error:
    fail(f"cannot read {args.report}: {error}")

title = re.compile(r"^port timing, (\S+) mode, (\S+) corner, (\S+), core_clk period (\S+) ns$")
heading = [index for index, line in enumerate(lines) if title.match(line)]
if len(heading) != 1:
    fail(f"no single title line in {args.report}")
mode, corner, parasitics, period = title.match(lines[heading[0]]).groups()
if mode != "func" or corner != "slow":
    fail(f"timed in {mode} mode at the {corner} corner, not func at slow")
if abs(float(period) - args.period) > 0.0005:
    fail(f"timed at {period} ns, not {args.period} ns")

header = [index for index, line in enumerate(lines) if line.split() == ["port", "direction", "setup", "hold"]]
if len(header) != 1:
    fail("no single port table")

rows = {}
for line in lines[header[0] + 1:]:
    if not line.strip():
        break
    fields = line.split()
    if len(fields) != 4 or fields[1] not in ("input", "output"):
        fail(f"unreadable row '{line}'")
    try:
        setup, hold = float(fields[2]), float(fields[3])
    except ValueError:
        fail(f"unreadable slack in '{line}'")
    rows[fields[0]] = (fields[1], setup, hold)
else:
    fail("port table does not end")

# an unconstrained port shows an infinite or huge slack
checked = {port: row for port, row in rows.items() if port.startswith(args.prefix)}
if len(checked) != args.count:
    fail(f"{len(checked)} {args.prefix}* ports in the table, expected {args.count}")
for port, (direction, setup, hold) in checked.items():
    if abs(setup) > 1e6 or abs(hold) > 1e6:
        fail(f"{port} is not constrained")

status = 0
print(f"port slack at {args.period} ns, slow corner, func mode, wires from {parasitics}")
for group in sorted({port.split("_")[0] + "_" for port in rows}):
    members = {port: row for port, row in rows.items() if port.startswith(group)}
    setup_port = min(members, key=lambda port: members[port][1])
    hold_port = min(members, key=lambda port: members[port][2])
    setup, hold = members[setup_port][1], members[hold_port][2]
    checked_group = group == args.prefix
    verdict = "checked" if checked_group else "information"
    print(f"{group}* setup {setup:.3f} ns at {setup_port}, hold {hold:.3f} ns at {hold_port} ({verdict})")
    if checked_group and min(setup, hold) < 0.0:
        status = 1

print("port slack: " + ("negative" if status else "met"))
sys.exit(status)
