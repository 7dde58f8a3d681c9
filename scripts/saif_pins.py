#!/usr/bin/env python3
import argparse
import re
import sys

TOKEN = re.compile(r"\(|\)|(?:\\.|[^\s()\\])+")
STATEMENT_END = re.compile(r";\s*$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*;\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;")


def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


def verilog_name(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def escaped(name):
    return re.sub(r"([^\w$])", r"\\\1", name)


def read_saif(path):
    with open(path) as handle:
        tokens = TOKEN.findall(handle.read())
    stack = [[]]
    for token in tokens:
        if token == "(":
            stack.append([])
        elif token == ")":
            if len(stack) < 2:
                raise ValueError(f"{path}: unbalanced parentheses")
            done = stack.pop()
            stack[-1].append(done)
        else:
            stack[-1].append(token)
    if len(stack) != 1 or len(stack[0]) != 1:
        raise ValueError(f"{path}: unbalanced parentheses")
    return stack[0][0]


def find_scope(tree, path):
    scope = tree
    for name in path:
        match = [item for item in scope if isinstance(item, list) and item[:1] == ["INSTANCE"]
                 and plain(item[1]) == name]
        if len(match) != 1:
            raise ValueError(f"scope {'.'.join(path)} not found in the activity file")
        scope = match[0]
    return scope


def net_entries(scope):
    entries = {}
    for item in scope:
        if isinstance(item, list) and item[:1] == ["NET"]:
            for entry in item[1:]:
                values = {pair[0]: pair[1] for pair in entry[1:] if isinstance(pair, list) and len(pair) == 2}
                entries[plain(entry[0])] = values
    return entries


def read_netlist(path):
    ports = []
    pins = []
    statement = []
    with open(path) as handle:
        for line in handle:
            if line.lstrip().startswith("//"):
                continue
            statement.append(line)
            if not STATEMENT_END.search(line):
                continue
            text = "".join(statement)
            statement = []
            port = PORT.match(text)
            if port:
                name = verilog_name(port.group(4))
                if port.group(2) is None:
                    ports.append(name)
                else:
                    high, low = int(port.group(2)), int(port.group(3))
                    step = 1 if high >= low else -1
                    ports.extend(f"{name}[{bit}]" for bit in range(low, high + step, step))
                continue
            instance = INSTANCE.match(text)
            if not instance or instance.group(1) in ("module", "wire", "assign", "reg"):
                continue
            name = verilog_name(instance.group(2))
            for pin, net in CONNECTION.findall(instance.group(3)):
                if not net:
                    continue
                if net.startswith("{"):
                    bits = [bit.strip() for bit in net[1:-1].split(",")]
                    for index, bit in enumerate(bits):
                        pins.append((name, f"{pin}[{len(bits) - 1 - index}]", verilog_name(bit)))
                else:
                    pins.append((name, pin, verilog_name(net)))
    return ports, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("activity", help="activity of nets, as the simulator wrote it")
    parser.add_argument("--scope", required=True, help="instance path of the design in the activity file")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        tree = read_saif(args.activity)
        header = {item[0]: item[1:] for item in tree if isinstance(item, list) and item[0] != "INSTANCE"}
        path = args.scope.split(".")
        nets = net_entries(find_scope(tree, path))
        ports, pins = read_netlist(args.netlist)
    except (OSError, ValueError) as error:
        print(f"saif_pins: {error}", file=sys.stderr)
        return 2
    if not nets or not pins or "DURATION" not in header:
        print("saif_pins: no nets, pins or duration found", file=sys.stderr)
        return 2

    # The simulator writes one entry a net and the power analysis reads activity by pin, so every pin takes the entry
    # of its net. Ports keep their own entries.
    by_instance = {}
    missing = 0
    for instance, pin, net in pins:
        if net in nets:
            by_instance.setdefault(instance, []).append((pin, nets[net]))
        elif not re.fullmatch(r"\d+'[bh][0-9a-fA-F]+", net):
            missing += 1

    def entry(name, values):
        fields = " ".join(f"({key} {values[key]})" for key in ("T0", "T1", "TX", "TC") if key in values)
        return f"({escaped(name)} {fields})\n"

    with open(args.output, "w") as out:
        out.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DESIGN )\n(DIVIDER / )\n')
        out.write(f"(TIMESCALE {' '.join(header.get('TIMESCALE', ['1', 'ps']))})\n")
        out.write(f"(DURATION {header['DURATION'][0]})\n")
        for name in path:
            out.write(f"(INSTANCE {escaped(name)}\n")
        out.write("(NET\n")
        for port in ports:
            if port in nets:
                out.write(entry(port, nets[port]))
        out.write(")\n")
        for instance in sorted(by_instance):
            out.write(f"(INSTANCE {escaped(instance)}\n(NET\n")
            for pin, values in by_instance[instance]:
                out.write(entry(pin, values))
            out.write(")\n)\n")
        out.write(")\n" * len(path) + ")\n")

    annotated = sum(len(entries) for entries in by_instance.values())
    print(f"pins {len(pins)}, with activity {annotated}, net not in the activity file {missing}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
