#!/usr/bin/env python3
import argparse
import re
import sys

from check_views import groups

# The model is timed from an ideal clock port, so each table is read at zero input slew.
SLEW_VARIABLES = ("input_net_transition", "related_pin_transition")
LOAD_VARIABLE = "total_output_net_capacitance"


def fail(message):
    print(f"check model arcs: FAIL {message}")
    sys.exit(2)


def numbers(text):
    return [float(value) for value in re.findall(r"[-+0-9.eE]+", text)]


def read_templates(text):
    templates = {"scalar": []}
    for name, body in groups(text, "lu_table_template"):
        axes = []
        for position in (1, 2, 3):
            variable = re.search(r"variable_%d\s*:\s*(\w+)" % position, body)
            index = re.search(r'index_%d\s*\(\s*"([^"]*)"' % position, body)
            if variable:
                axes.append([variable.group(1), numbers(index.group(1)) if index else None])
        templates[name] = axes
    return templates


def read_table(timing, kind, templates):
    """Return (axes, values) of one table group of a timing group, or None if it has none."""
    found = list(groups(timing, kind))
    if not found:
        return None
    template, body = found[0]
    if template not in templates:
        fail(f"table {kind} uses unknown template {template}")
    axes = [[variable, index] for variable, index in templates[template]]
    for position, axis in enumerate(axes, 1):
        index = re.search(r'index_%d\s*\(\s*"([^"]*)"' % position, body)
        if index:
            axis[1] = numbers(index.group(1))
        if not axis[1]:
            fail(f"table {kind} has no index_{position}")
    values = re.search(r"values\s*\((.*?)\)\s*;", body, re.S)
    if not values:
        fail(f"table {kind} has no values")
    rows = [numbers(row) for row in re.findall(r'"([^"]*)"', values.group(1))]
    flat = [value for row in rows for value in row]
    size = 1
    for _, index in axes:
        size *= len(index)
    if len(flat) != size:
        fail(f"table {kind} has {len(flat)} values for {size} points")
    return axes, flat


def interpolate(index, values, point):
    """Linear in one axis, extrapolated from the end segments."""
    if len(index) == 1:
        return values[0]
    lower = 0
    while lower < len(index) - 2 and point > index[lower + 1]:
        lower += 1
    fraction = (point - index[lower]) / (index[lower + 1] - index[lower])
    return values[lower] + fraction * (values[lower + 1] - values[lower])


def evaluate(table, load):
    axes, flat = table
    if not axes:
        return flat[0]
    points = []
    for variable, _ in axes:
        if variable in SLEW_VARIABLES:
            points.append(0.0)
        elif variable == LOAD_VARIABLE:
            if load is None:
                fail(f"a table of a clock pin depends on {variable}")
            points.append(load)
        else:
            fail(f"unexpected table variable {variable}")

    # reduce the last axis first, one row at a time
    def reduce(flat, axes, points):
        if len(axes) == 1:
            return interpolate(axes[0][1], flat, points[0])
        width = len(flat) // len(axes[0][1])
        rows = [reduce(flat[start:start + width], axes[1:], points[1:]) for start in range(0, len(flat), width)]
        return interpolate(axes[0][1], rows, points[0])

    return reduce(flat, axes, points)


def read_model(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    templates = read_templates(text)
    outputs = []
    clocks = []
    for pin, body in groups(text, "pin"):
        for _, timing in groups(body, "timing"):
            kind = re.search(r"timing_type\s*:\s*(\w+)", timing)
            related = re.search(r'related_pin\s*:\s*"?([^";]+)"?\s*;', timing)
            sense = re.search(r"timing_sense\s*:\s*(\w+)", timing)
            kind = kind.group(1) if kind else ""
            # early times stand in the groups with an sdf_cond
            side = "early" if "sdf_cond" in timing else "late"
            if kind in ("rising_edge", "falling_edge"):
                if not related:
                    fail(f"{pin}: {kind} arc without related_pin")
                for transition in ("rise", "fall"):
                    table = read_table(timing, "cell_" + transition, templates)
                    if table:
                        edge = "rise" if kind == "rising_edge" else "fall"
                        outputs.append((pin, related.group(1), edge, side, transition, table))
            elif kind in ("min_clock_tree_path", "max_clock_tree_path"):
                if sense and sense.group(1) != "positive_unate":
                    continue
                side = "early" if kind.startswith("min") else "late"
                for transition in ("rise", "fall"):
                    table = read_table(timing, "cell_" + transition, templates)
                    if table:
                        clocks.append((pin, side, transition, table))
    return outputs, clocks


def read_timing(path):
    edges = {}
    ports = {}
    outputs = {}
    clocks = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        try:
            if fields[0] == "edge" and len(fields) == 5:
                edges[fields[1]] = {"rise": float(fields[3]), "fall": float(fields[4])}
                for port in fields[2].split():
                    ports[port] = fields[1]
            elif fields[0] == "output" and len(fields) == 9:
                port, load, clock, edge = fields[1], float(fields[2]), fields[3], fields[4]
                early_rise, late_rise, early_fall, late_fall = (float(value) for value in fields[5:])
                outputs[(port, clock, edge)] = (load, {("early", "rise"): early_rise, ("late", "rise"): late_rise,
                                                       ("early", "fall"): early_fall, ("late", "fall"): late_fall})
            elif fields[0] == "clock" and len(fields) == 5:
                clocks[(fields[1], fields[2])] = {"early": float(fields[3]), "late": float(fields[4])}
            else:
                raise ValueError
        except ValueError:
            fail(f"{path}:{number}: unparsed line '{line}'")
    if not outputs or not clocks or not ports:
        fail(f"{path}: no output arrivals, clock latencies or clock ports")
    return edges, ports, outputs, clocks


parser = argparse.ArgumentParser(description="compare a timing model's clock-to-output and insertion delay arcs with "
                                 "the netlist timed on the same parasitics")
parser.add_argument("model", help="Liberty timing model")
parser.add_argument("timing", help="output arrivals and clock latencies of flow/handoff_timing.tcl")
parser.add_argument("--tolerance", type=float, default=0.040, help="clock-to-output, ns")
parser.add_argument("--insertion-tolerance", type=float, default=0.005, help="clock tree paths, ns")
args = parser.parse_args()

model_outputs, model_clocks = read_model(args.model)
edges, clock_ports, outputs, clocks = read_timing(args.timing)
if not model_outputs or not model_clocks:
    fail(f"{args.model}: no clock-to-output or no clock tree path arc")
faults = 0
groups_seen = {}

# clock-to-output, at the output net's own load
covered = set()
for port, related, edge, side, transition, table in model_outputs:
    clock = clock_ports.get(related, related)
    measured = outputs.get((port, clock, edge))
    if measured is None:
        print(f"FAIL {port}: {side} {transition} arc from {related} {edge} has no arrival in the netlist timing")
        faults += 1
        continue
    covered.add((port, clock, edge, side, transition))
    load, arrivals = measured
    ours = evaluate(table, load)
    theirs = arrivals[(side, transition)] - edges[clock][edge]
    group = re.sub(r"\[\d+\]$", "[*]", port)
    key = ("clock-to-output", group, clock, side)
    worst = groups_seen.get(key)
    if worst is None or abs(ours - theirs) > abs(worst[0] - worst[1]):
        groups_seen[key] = (ours, theirs, port + " " + transition)
    if abs(ours - theirs) > args.tolerance:
        print(f"FAIL {port} {side} {transition} from {clock} {edge}: model {ours:.4f} ns, netlist {theirs:.4f} ns")
        faults += 1
for (port, clock, edge), (load, arrivals) in sorted(outputs.items()):
    for side, transition in arrivals:
        if (port, clock, edge, side, transition) not in covered:
            print(f"FAIL {port}: arrival from {clock} {edge} ({side} {transition}) has no arc in the model")
            faults += 1

# insertion delay
covered = set()
for pin, side, transition, table in model_clocks:
    clock = clock_ports.get(pin, pin)
    measured = clocks.get((clock, transition))
    if measured is None:
        print(f"FAIL {clock}: {side} {transition} clock tree path has no latency in the netlist timing")
        faults += 1
        continue
    covered.add((clock, side, transition))
    ours = evaluate(table, None)
    theirs = measured[side]
    groups_seen[("insertion", clock, transition, side)] = (ours, theirs, clock + " " + transition)
    if abs(ours - theirs) > args.insertion_tolerance:
        print(f"FAIL {clock} {side} {transition} insertion: model {ours:.4f} ns, netlist {theirs:.4f} ns")
        faults += 1
for (clock, transition), sides in sorted(clocks.items()):
    for side in sides:
        if (clock, side, transition) not in covered:
            print(f"FAIL {clock}: {side} {transition} latency has no clock tree path in the model")
            faults += 1

print(f"{'arc':<40} {'model':>8} {'netlist':>8} {'diff':>8}  worst of")
for key, (ours, theirs, name) in sorted(groups_seen.items()):
    print(f"{' '.join(key):<40} {ours:8.4f} {theirs:8.4f} {(ours - theirs) * 1000:+7.1f}p  {name}")
verdict = "FAIL" if faults else "PASS"
print(f"{args.model}: {len(model_outputs)} clock-to-output and {len(model_clocks)} insertion tables, {faults} over "
      f"{args.tolerance * 1000:g} and {args.insertion_tolerance * 1000:g} ps or unmatched: {verdict}")
sys.exit(1 if faults else 0)
