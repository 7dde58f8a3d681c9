#!/usr/bin/env python3
import argparse
import fnmatch
import glob
import os
import re
import sys
from collections import defaultdict

UTILIZATION = 55.0
UTILIZATION_TOLERANCE = 1.0
ASPECT = 1.4
ASPECT_TOLERANCE = 0.005
# outline frozen with the RTL: die and core width and height in um
FROZEN_DIE = (3396.12, 2425.80)
FROZEN_CORE = (3373.64, 2401.76)
CHANNEL = 60.0
EDGE_REACH = 2 * CHANNEL
ROUTING_GRID = 6.9
TOP_OFFSET = (0.3, 1.3)
ORIENTATIONS = {"N", "S", "FN", "FS"}
CHAINS = 8
MAX_ROUTING_LAYER = "met4"
PIN_SIDES = [
    ("in_*", "west"),
    ("out_*", "east"),
    ("ring_*", "north"),
    ("core_clk", "north"),
    ("*_rst_n", "north"),
    ("scan_*", "south"),
    ("test_mode", "south"),
]
SCAN_FLOP = re.compile(r"__s(e)?df")
LOCKUP = re.compile(r"__dlxtn_")
BUFFER = re.compile(r"__(buf|clkbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_")
CLOCK_STAGES = {"A": ("X", "Y"), "CLK": ("GCLK",)}


class Miss(Exception):
    pass


def read_make_variables(path, variables):
    text = open(path).read().replace("\\\n", " ")
    for line in text.splitlines():
        match = re.match(r"\s*(?:export\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*([:?+]?=)\s*(.*?)\s*(?:#.*)?$", line)
        if not match:
            continue
        name, operator, value = match.groups()
        if operator == "?=" and name in variables:
            continue
        if operator == "+=":
            value = (variables.get(name, "") + " " + value).strip()
        variables[name] = value
    return variables


def expand(value, variables, depth=0):
    if depth > 20:
        raise Miss(f"make variables nest too deep in {value!r}")

    def lookup(match):
        name = match.group(1) or match.group(2)
        if " " in name:
            raise Miss(f"make function $({name}) cannot be read here")
        if name in variables:
            return expand(variables[name], variables, depth + 1)
        if name in os.environ:
            return os.environ[name]
        raise Miss(f"make variable {name} is not set")

    return re.sub(r"\$\(([^)]*)\)|\$\{([^}]*)\}", lookup, value)


def flow_settings(config):
    variables = {"FLOW_HOME": os.environ.get("FLOW_HOME", "/opt/orfs/flow")}
    read_make_variables(config, variables)
    platform = expand(variables.get("PLATFORM", ""), variables)
    variables.setdefault("PLATFORM_DIR", f"$(FLOW_HOME)/platforms/{platform}")
    platform_config = os.path.join(expand(variables["PLATFORM_DIR"], variables), "config.mk")
    if not os.path.exists(platform_config):
        raise Miss(f"no platform configuration at {platform_config}")
    platform_variables = read_make_variables(platform_config, dict(variables))
    read_make_variables(config, platform_variables)
    return platform_variables


def read_lefs(paths):
    masters = {}
    for path in paths:
        if not os.path.exists(path):
            raise Miss(f"LEF {path} is missing")
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": "", "width": 0.0, "height": 0.0}
            elif name and words[:1] == ["CLASS"]:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[:1] == ["SIZE"]:
                masters[name]["width"] = float(words[1])
                masters[name]["height"] = float(words[3])
            elif name and words[:2] == ["END", name]:
                name = None
    return masters


def read_def(path):
    design = {"components": {}, "repair": set(), "pins": {}, "rows": [], "blockages": [], "nets": defaultdict(list),
              "special": defaultdict(list), "stripes": [], "signal_layers": set()}
    section = None
    statement = []
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["dbu"] = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif words[0] == "ROW":
                    design["rows"].append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
                elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and words[1:2] == [section]:
                section = None
                continue
            statement.append(line)
            if words[-1] != ";" and not words[-1].endswith(";"):
                continue
            parse_statement(design, section, " ".join(statement).split())
            statement = []
    if "die" not in design or not design["rows"]:
        raise Miss(f"{path} has no die area or rows")
    return design


def parse_statement(design, section, words):
    if section == "COMPONENTS":
        name, master = words[1], words[2]
        place = words.index("(") if "(" in words else None
        location = (int(words[place + 1]), int(words[place + 2]), words[place + 4]) if place else None
        source = words[words.index("SOURCE") + 1] if "SOURCE" in words else "NETLIST"
        design["components"][name] = (master, location)
        if source == "TIMING":
            design["repair"].add(name)
    elif section == "PINS":
        name = words[1]
        layers = [words[index + 1] for index, word in enumerate(words) if word == "LAYER"]
        status = [index for index, word in enumerate(words) if word in ("PLACED", "FIXED", "COVER")]
        location = (int(words[status[0] + 2]), int(words[status[0] + 3])) if status else None
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        design["pins"][name] = (location, layers, use)
    elif section == "BLOCKAGES" and words[1] == "PLACEMENT":
        numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
        design["blockages"].append((tuple(numbers[:4]), "SOFT" in words))
    elif section in ("NETS", "SPECIALNETS"):
        name = words[1]
        text = " ".join(words)
        for component, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text.split("+")[0]):
            design["nets" if section == "NETS" else "special"][name].append((component, pin))
        if section == "NETS":
            design["signal_layers"].update(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", text))
        else:
            for layer, shape, x0, y0, x1, y1 in re.findall(
                    r"(?:ROUTED|NEW)\s+(\w+)\s+\d+\s+\+\s+SHAPE\s+(\w+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+"
                    r"\(\s*(\*|-?\d+)\s+(\*|-?\d+)\s*\)", text):
                x1 = x0 if x1 == "*" else x1
                y1 = y0 if y1 == "*" else y1
                design["stripes"].append((name, layer, shape, int(x0), int(y0), int(x1), int(y1)))


def inside(outer, inner, slack=0.01):
    return (outer[0] <= inner[0] + slack and outer[1] <= inner[1] + slack
            and outer[2] >= inner[2] - slack and outer[3] >= inner[3] - slack)


def check_floorplan(design, masters, settings, report):
    dbu = design["dbu"]
    die = [value / dbu for value in design["die"]]
    row_height = min(abs(b[1] - a[1]) for a, b in zip(design["rows"], design["rows"][1:]) if b[1] != a[1]) / dbu
    site = design["rows"][0][3] / dbu
    core = (min(row[0] for row in design["rows"]) / dbu, min(row[1] for row in design["rows"]) / dbu,
            max(row[0] + row[2] * row[3] for row in design["rows"]) / dbu,
            max(row[1] for row in design["rows"]) / dbu + row_height)

    # outline
    aspect = (die[2] - die[0]) / (die[3] - die[1])
    report(abs(aspect / ASPECT - 1.0) <= ASPECT_TOLERANCE,
           f"die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um is {aspect:.4f}:1, target {ASPECT}:1")

    die_size = (die[2] - die[0], die[3] - die[1])
    core_size = (core[2] - core[0], core[3] - core[1])
    report(all(abs(size - frozen) < 0.005 for size, frozen in zip(die_size + core_size, FROZEN_DIE + FROZEN_CORE)),
           f"die {die_size[0]:.2f} x {die_size[1]:.2f} um and core {core_size[0]:.2f} x {core_size[1]:.2f} um, "
           f"frozen at {FROZEN_DIE[0]:.2f} x {FROZEN_DIE[1]:.2f} and {FROZEN_CORE[0]:.2f} x {FROZEN_CORE[1]:.2f}")

    # starting utilization: cells of the scan netlist, taps and macros, without the placer's timing repair
    unknown = sorted({master for master, _ in design["components"].values() if master not in masters})
    if unknown:
        raise Miss(f"no LEF for {', '.join(unknown[:5])}")
    area = repair = 0.0
    for name, (master, _) in design["components"].items():
        cell = masters[master]
        if "SPACER" in cell["class"] or "decap" in master or "__fill" in master:
            continue
        if name in design["repair"]:
            repair += cell["width"] * cell["height"]
        else:
            area += cell["width"] * cell["height"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100.0 * area / core_area
    report(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
           f"utilization {utilization:.1f}% of a {core_area / 1e6:.3f} mm2 core at the start of placement, "
           f"{100.0 * (area + repair) / core_area:.1f}% with timing repair, target {UTILIZATION} +- {UTILIZATION_TOLERANCE}")

    # macros: orientation, grid, channels and keep-outs
    macros = {}
    for name, (master, location) in design["components"].items():
        if masters[master]["class"].startswith("BLOCK"):
            if location is None:
                report(False, f"macro {name} is not placed")
                continue
            x, y, orientation = location[0] / dbu, location[1] / dbu, location[2]
            width, height = masters[master]["width"], masters[master]["height"]
            macros[name] = (x, y, x + width, y + height)
            on_grid = (abs((x - core[0]) / site - round((x - core[0]) / site)) < 1e-6
                       and abs((y - core[1]) / row_height - round((y - core[1]) / row_height)) < 1e-6)
            offset = (y + height) % ROUTING_GRID
            report(orientation in ORIENTATIONS and on_grid and TOP_OFFSET[0] <= offset <= TOP_OFFSET[1],
                   f"macro {name} at ({x:.2f}, {y:.2f}) {orientation}, "
                   f"{'on' if on_grid else 'off'} the row grid, top {offset:.2f} um above the {ROUTING_GRID} um grid")
    report(len(macros) == 13, f"{len(macros)} macros, 13 expected")
    hard = [tuple(value / dbu for value in box) for box, soft in design["blockages"] if not soft]
    every = [tuple(value / dbu for value in box) for box, soft in design["blockages"]]
    for name, box in sorted(macros.items()):
        gaps = [box[0] - core[0], core[2] - box[2], box[1] - core[1], core[3] - box[3]]
        for other, other_box in macros.items():
            if other == name:
                continue
            overlap_y = min(box[3], other_box[3]) - max(box[1], other_box[1])
            overlap_x = min(box[2], other_box[2]) - max(box[0], other_box[0])
            if overlap_y > 0 and other_box[0] >= box[2]:
                gaps.append(other_box[0] - box[2])
            if overlap_x > 0 and other_box[1] >= box[3]:
                gaps.append(other_box[1] - box[3])
            if overlap_x > 0 and overlap_y > 0:
                gaps.append(-1.0)
        sides = {
            "west": (max(core[0], box[0] - CHANNEL), box[1], box[0], box[3]),
            "east": (box[2], box[1], min(core[2], box[2] + CHANNEL), box[3]),
            "south": (box[0], max(core[1], box[1] - CHANNEL), box[2], box[1]),
            "north": (box[0], box[3], box[2], min(core[3], box[3] + CHANNEL)),
        }
        edges = {"west": gaps[0], "east": gaps[1], "south": gaps[2], "north": gaps[3]}
        kept = all(any(inside(blockage, strip) for blockage in (hard if edges[side] <= EDGE_REACH else every))
                   for side, strip in sides.items())
        report(min(gaps) >= CHANNEL - 0.01 and kept,
               f"macro {name} has channels of {min(gaps):.1f} um or more, "
               f"{'with' if kept else 'without'} keep-outs on every side")

    # pin sides
    wrong = 0
    for name, (location, layers, use) in sorted(design["pins"].items()):
        if use in ("POWER", "GROUND"):
            report(set(layers) == {"met5"}, f"supply pin {name} on {', '.join(sorted(set(layers)))}, met5 expected")
            continue
        wanted = next((side for pattern, side in PIN_SIDES if fnmatch.fnmatchcase(name, pattern)), None)
        if location is None or wanted is None:
            report(False, f"pin {name} is {'not placed' if location is None else 'on no rule'}")
            wrong += 1
            continue
        x, y = location[0] / dbu, location[1] / dbu
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        side = min(distances, key=distances.get)
        if side != wanted:
            report(False, f"pin {name} at ({x:.2f}, {y:.2f}) is on the {side} edge, {wanted} expected")
            wrong += 1
    report(wrong == 0, f"{len(design['pins']) - wrong} of {len(design['pins'])} pins on their edges")

    # routing layers and the power grid
    report(settings.get("MAX_ROUTING_LAYER") == MAX_ROUTING_LAYER,
           f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, {MAX_ROUTING_LAYER} expected")
    above = sorted(layer for layer in design["signal_layers"] if layer in ("met5",))
    report(not above, f"signal wires on {', '.join(above) or 'no layer'} above {MAX_ROUTING_LAYER}")
    for net in ("VPWR", "VGND"):
        stripes = [stripe for stripe in design["stripes"] if stripe[0] == net]
        vertical = [s for s in stripes if s[1] == "met4" and s[2] == "STRIPE" and s[3] == s[5] and s[4] != s[6]]
        horizontal = [s for s in stripes if s[1] == "met5" and s[2] == "STRIPE" and s[4] == s[6] and s[3] != s[5]]
        stray = [s for s in stripes if s not in vertical and s not in horizontal
                 and not (s[1] == "met1" and s[2] == "FOLLOWPIN") and s[2] != "DRCFILL"]
        report(vertical and horizontal and not stray,
               f"{net}: {len(vertical)} met4 straps up, {len(horizontal)} met5 straps across, {len(stray)} other wires")
        supply = "vccd1" if net == "VPWR" else "vssd1"
        joined = {component for component, pin in design["special"].get(net, []) if pin == supply}
        missing = [name for name in macros if "*" not in joined and name not in joined]
        report(not missing, f"{net} reaches the {supply} pins of {len(macros) - len(missing)} of {len(macros)} macros")


def check_scan(design, masters, report):
    nets = design["nets"]
    net_of = {}
    for net, connections in nets.items():
        for connection in connections:
            net_of[connection] = net
    kind = {name: master for name, (master, _) in design["components"].items()}

    def following(net, pin, pattern):
        return [component for reached in forward(net, through_buffers) for component, name in nets.get(reached, [])
                if name == pin and component != "PIN" and pattern.search(kind.get(component, ""))]

    def forward(start, through):
        reached, pending = {start}, [start]
        while pending:
            net = pending.pop()
            for component, pin in nets.get(net, []):
                outputs = through(component, pin)
                for output in outputs:
                    next_net = net_of.get((component, output))
                    if next_net and next_net not in reached:
                        reached.add(next_net)
                        pending.append(next_net)
        return reached

    def through_buffers(component, pin):
        return ("X",) if pin == "A" and BUFFER.search(kind.get(component, "")) else ()

    def through_clock(component, pin):
        master = kind.get(component, "")
        if re.search(r"__(clk)?(buf|inv|dlygate|clkdlybuf\w*)_|__s?dlclkp_", master):
            return CLOCK_STAGES.get(pin, ())
        return ()

    domains = {}
    for clock in ("core_clk", "ring_clk"):
        for net in forward(net_of.get(("PIN", clock)), through_clock):
            domains[net] = clock

    def domain(flop):
        return domains.get(net_of.get((flop, "CLK")) or net_of.get((flop, "CLK_N")), "unknown")

    flops = {name for name, master in kind.items() if SCAN_FLOP.search(master)}
    chained = set()
    lengths = []
    for chain in range(CHAINS):
        net = net_of.get(("PIN", f"scan_in[{chain}]"))
        length, lockups, previous, crossed, fault = 0, 0, None, False, ""
        while net and not fault:
            flop = following(net, "SCD", SCAN_FLOP)
            latch = following(net, "D", LOCKUP)
            if len(flop) + len(latch) > 1:
                fault = f"forks at net {net}"
            elif flop:
                if previous and domain(previous) != domain(flop[0]) and not crossed:
                    fault = f"changes clock from {previous} to {flop[0]} without a lockup latch"
                if flop[0] in chained:
                    fault = f"meets {flop[0]} twice"
                chained.add(flop[0])
                previous, crossed, length = flop[0], False, length + 1
                net = net_of.get((flop[0], "Q"))
            elif latch:
                crossed, lockups = True, lockups + 1
                net = net_of.get((latch[0], "Q"))
            else:
                break
        ends = [pin for net_reached in forward(net, through_buffers) if net_reached
                for component, pin in nets[net_reached] if component == "PIN" and pin.startswith("scan_out")]
        if not fault and ends != [f"scan_out[{chain}]"]:
            fault = f"ends at {', '.join(ends) or 'no port'}"
        report(not fault and length > 0,
               f"chain {chain}: {length} flops, {lockups} lockup latches" + (f", {fault}" if fault else ""))
        lengths.append(length)
    report(max(lengths) - min(lengths) <= 1, f"chain lengths {min(lengths)} to {max(lengths)}, balanced within one")
    report(chained == flops, f"{len(chained)} of {len(flops)} scan flops are on a chain")
    unknown = sorted(flop for flop in flops if domain(flop) == "unknown")
    report(not unknown, f"{len(unknown)} scan flops on no known clock" + (f", such as {unknown[0]}" if unknown else ""))

    enable = forward(net_of.get(("PIN", "scan_en")), through_buffers)
    loose = [flop for flop in flops if net_of.get((flop, "SCE")) not in enable]
    fanout = max(sum(1 for component, _ in nets[net] if component != "PIN") - 1 for net in enable)
    report(not loose and len(enable) > 1,
           f"scan_en reaches {len(flops) - len(loose)} of {len(flops)} scan flops through "
           f"{len(enable) - 1} buffered nets, largest fanout {fanout}")


def main():
    parser = argparse.ArgumentParser(description="Holds a placed DEF and the flow settings to the floorplan and scan targets.")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--lef", action="append", default=[], help="LEF files beyond those that the configuration names")
    arguments = parser.parse_args()

    misses = []

    def report(passed, text):
        print(("pass  " if passed else "MISS  ") + text)
        if not passed:
            misses.append(text)

    try:
        if not os.path.exists(arguments.config):
            raise Miss(f"configuration {arguments.config} is missing")
        settings = flow_settings(arguments.config)
        lefs = [expand(settings[name], settings) for name in ("TECH_LEF", "SC_LEF") if name in settings]
        lefs += expand(settings.get("ADDITIONAL_LEFS", ""), settings).split()
        lefs += arguments.lef
        lefs = [path for pattern in lefs for path in (glob.glob(pattern) or [pattern])]
        resolved = {name: expand(value, settings) for name, value in settings.items()
                    if name in ("MAX_ROUTING_LAYER",)}
        design = read_def(arguments.def_file)
        masters = read_lefs(lefs)
        check_floorplan(design, masters, resolved, report)
        check_scan(design, masters, report)
    except (Miss, OSError, ValueError, IndexError, KeyError) as error:
        print(f"MISS  the check could not run: {error}")
        return 2
    print(f"{len(misses)} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
