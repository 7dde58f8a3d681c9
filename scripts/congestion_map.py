#!/usr/bin/env python3
import argparse
import re
import struct
import sys
import zlib

import numpy as np

GCELL = 6.9
PITCH = {"met1": 0.34, "met2": 0.46, "met3": 0.68, "met4": 0.92}
HORIZONTAL = {"met1", "met3"}


def read_def(path):
    die = None
    units = 1000.0
    macros = []
    regions = []
    in_regions = False
    pattern = re.compile(r"^\s*- \S+ (sky130_sram_\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = [value / units for value in numbers]
            elif line.startswith("REGIONS"):
                in_regions = True
            elif line.startswith("END REGIONS"):
                in_regions = False
            elif in_regions and line.strip().startswith("-"):
                numbers = [float(value) / units for value in re.findall(r"-?\d+", line.split(None, 2)[2])]
                regions.append(numbers[:4])
            elif line.startswith("END COMPONENTS"):
                break
            else:
                match = pattern.match(line)
                if match:
                    macros.append((match.group(1), float(match.group(2)) / units, float(match.group(3)) / units,
                                   match.group(4)))
    if die is None:
        sys.exit(f"{path}: no DIEAREA")
    return die, macros, regions


def macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif words[:1] == ["SIZE"] and name:
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_adjustments(path):
    adjustments = {layer: 0.0 for layer in PITCH}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set_global_routing_layer_adjustment\s+(met\d)\s+([0-9.]+)", line)
            if match:
                adjustments[match.group(1)] = float(match.group(2))
    return adjustments


# demand per gcell and layer: every guide box that spans more than one gcell along its layer's direction is a wire
# through each gcell it covers
def read_guides(path, shape, units):
    demand = {layer: np.zeros(shape) for layer in PITCH}
    step = GCELL * units
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) != 5 or words[4] not in PITCH:
                continue
            x0, y0, x1, y1 = (int(value) for value in words[:4])
            column0, column1 = int(x0 // step), int(round(x1 / step))
            row0, row1 = int(y0 // step), int(round(y1 / step))
            along = column1 - column0 if words[4] in HORIZONTAL else row1 - row0
            if along > 1:
                demand[words[4]][row0:row1, column0:column1] += 1
    return demand


def read_overflow(paths):
    boxes = []
    for path in paths:
        with open(path) as handle:
            for line in handle:
                match = re.search(r"bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)", line)
                if match:
                    boxes.append([float(value) for value in match.groups()])
    return boxes


# Guide boxes overlap within a net, so guide demand runs above the router's own usage and the scale goes to twice
# the reserved capacity.
def colour(ratio):
    stops = np.array([[0.0, 20, 20, 60], [0.6, 30, 90, 200], [1.0, 40, 170, 90], [1.4, 230, 220, 40],
                      [2.0, 240, 60, 30]])
    ratio = np.clip(ratio, 0.0, 2.0)
    channels = [np.interp(ratio, stops[:, 0], stops[:, index]) for index in (1, 2, 3)]
    return np.stack(channels, axis=-1).astype(np.uint8)


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--guide", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--adjustments", required=True, help="the global-route hook that sets the layer reserve")
    parser.add_argument("--overflow", nargs="*", default=[], help="congestion reports whose gcells are marked")
    parser.add_argument("--width", type=int, default=600)
    parser.add_argument("--hotspots", type=int, default=0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    die, macros, regions = read_def(args.def_file)
    sizes = macro_sizes(args.lef)
    adjustments = read_adjustments(args.adjustments)
    columns = int(np.ceil(die[2] / GCELL))
    rows = int(np.ceil(die[3] / GCELL))
    demand = read_guides(args.guide, (rows, columns), 1000.0)

    # capacity after the reserve, none over the SRAMs
    blocked = np.zeros((rows, columns), dtype=bool)
    outlines = []
    for master, x, y, orientation in macros:
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        outlines.append((x, y, x + width, y + height))
        blocked[int(y // GCELL):int(np.ceil((y + height) / GCELL)), int(x // GCELL):int(np.ceil((x + width) / GCELL))] = True
    ratio = np.zeros((rows, columns))
    for layer, pitch in PITCH.items():
        capacity = np.floor(GCELL / pitch) * (1.0 - adjustments[layer])
        ratio = np.maximum(ratio, demand[layer] / capacity)
    ratio[blocked] = 0.0

    if args.hotspots:
        order = np.argsort(ratio, axis=None)[::-1][:args.hotspots]
        for index in order:
            row, column = np.unravel_index(index, ratio.shape)
            usage = " ".join(f"{layer} {int(demand[layer][row, column])}" for layer in PITCH)
            print(f"gcell x {column * GCELL:7.1f} y {row * GCELL:7.1f}  {100 * ratio[row, column]:4.0f}%  {usage}")

    # picture, north up
    scale = args.width / die[2]
    height = int(round(die[3] * scale))
    pixel_x = np.minimum((np.arange(args.width) / scale / GCELL).astype(int), columns - 1)
    pixel_y = np.minimum(((height - 1 - np.arange(height)) / scale / GCELL).astype(int), rows - 1)
    image = colour(ratio[np.ix_(pixel_y, pixel_x)])

    def box_pixels(box):
        x0, y0, x1, y1 = box
        return (int(x0 * scale), height - 1 - int(y1 * scale), int(np.ceil(x1 * scale)), height - 1 - int(y0 * scale))

    def outline(box, rgb):
        left, top, right, bottom = box_pixels(box)
        left, top = max(left, 0), max(top, 0)
        right, bottom = min(right, args.width - 1), min(bottom, height - 1)
        image[top, left:right + 1] = rgb
        image[bottom, left:right + 1] = rgb
        image[top:bottom + 1, left] = rgb
        image[top:bottom + 1, right] = rgb

    for box in outlines:
        left, top, right, bottom = box_pixels(box)
        image[max(top, 0):bottom + 1, max(left, 0):right + 1] = (90, 90, 90)
        outline(box, (200, 200, 200))
    for box in regions:
        outline(box, (255, 255, 255))
    for x0, y0, x1, y1 in read_overflow(args.overflow):
        centre_x, centre_y = (x0 + x1) / 2, (y0 + y1) / 2
        reach = 3.0 / scale
        outline((centre_x - reach, centre_y - reach, centre_x + reach, centre_y + reach), (255, 0, 255))
    write_png(args.out, image)
    print(f"{args.out}: {args.width} x {height}, {len(macros)} macros, {len(regions)} regions, "
          f"{int((ratio > 2.0).sum())} gcells at the top of the scale")


if __name__ == "__main__":
    main()
