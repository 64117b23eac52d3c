#!/usr/bin/env python3
import argparse
import colorsys
import csv
import pathlib
import re
import struct
import zlib

from check_floorplan import read_def
from check_scan import read_definition
from check_spares import kit_lefs

BACKGROUND = (24, 24, 24)
OUTLINE = (150, 150, 150)


class Picture:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = [[BACKGROUND] * width for _ in range(height)]

    def put(self, x, y, colour):
        if 0 <= x < self.width and 0 <= y < self.height:
            self.pixels[self.height - 1 - y][x] = colour

    def box(self, x0, y0, x1, y1, colour):
        for x in range(x0, x1 + 1):
            self.put(x, y0, colour)
            self.put(x, y1, colour)
        for y in range(y0, y1 + 1):
            self.put(x0, y, colour)
            self.put(x1, y, colour)

    def write(self, path):
        raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in self.pixels)

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

        with open(path, "wb") as handle:
            handle.write(b"\x89PNG\r\n\x1a\n")
            handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)))
            handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
            handle.write(chunk(b"IEND", b""))


def heat(fraction):
    # dark blue for no drop through green and yellow to red at the worst point
    fraction = min(max(fraction, 0.0), 1.0)
    red, green, blue = colorsys.hsv_to_rgb((1.0 - fraction) * 0.66, 1.0, 0.35 + 0.65 * fraction)
    return (int(red * 255), int(green * 255), int(blue * 255))


def ir_map(run, rail, out, scale):
    points = []
    with open(pathlib.Path(run, "ir", f"{rail}.voltage.csv")) as source:
        for row in csv.DictReader(source):
            points.append((float(row["X location"]), float(row["Y location"]), float(row["Voltage"])))
    best = max(voltage for _, _, voltage in points) if rail == "VDD" else min(voltage for _, _, voltage in points)
    drops = [(x, y, abs(best - voltage)) for x, y, voltage in points]
    worst = max(drop for _, _, drop in drops) or 1.0
    width = int(max(x for x, _, _ in drops) * scale) + scale + 1
    height = int(max(y for _, y, _ in drops) * scale) + scale + 1

    # the worst point of each square micron, drawn as a block
    deepest = {}
    for x, y, drop in drops:
        key = (int(x), int(y))
        deepest[key] = max(deepest.get(key, 0.0), drop)
    picture = Picture(width, height)
    for (x, y), drop in deepest.items():
        for dx in range(scale):
            for dy in range(scale):
                picture.put(x * scale + dx, y * scale + dy, heat(drop / worst))
    picture.write(out)
    print(f"maps: {out}, {rail} drop up to {worst * 1000:.2f} mV, {width} x {height} px")


def macro_sizes(lefs):
    sizes = {}
    for lef in lefs:
        macro = None
        for line in open(lef):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def scan_map(def_file, chains_file, lefs, out, scale):
    design = read_def(def_file)
    dbu = design["dbu"]
    die = [value / dbu for value in design["die"]]
    picture = Picture(int(die[2] * scale) + 1, int(die[3] * scale) + 1)
    picture.box(0, 0, picture.width - 1, picture.height - 1, OUTLINE)

    # tiles and SRAMs as outlines
    sizes = macro_sizes(lefs)
    for component in design["components"].values():
        size = sizes.get(component["master"])
        if size:
            x0 = int(component["x"] / dbu * scale)
            y0 = int(component["y"] / dbu * scale)
            picture.box(x0, y0, x0 + int(size[0] * scale), y0 + int(size[1] * scale), OUTLINE)

    # the top's flops of each chain in its own colour, lockup latches in white
    chains = read_definition(chains_file)
    for index, chain in sorted(chains.items()):
        red, green, blue = colorsys.hsv_to_rgb(index / len(chains), 0.9, 1.0)
        colour = (int(red * 255), int(green * 255), int(blue * 255))
        for element in chain:
            if element["x"] is None or element["kind"] == "port":
                continue
            x = int(element["x"] * scale)
            y = int(element["y"] * scale)
            if element["kind"] == "lockup":
                for dx in (-1, 0, 1):
                    for dy in (-1, 0, 1):
                        picture.put(x + dx, y + dy, (255, 255, 255))
            else:
                picture.put(x, y, colour)
    picture.write(out)
    print(f"maps: {out}, {len(chains)} chains, {picture.width} x {picture.height} px")


def eco_map(def_file, cells_file, lefs, out, scale, prefix):
    design = read_def(def_file)
    dbu = design["dbu"]
    die = [value / dbu for value in design["die"]]
    picture = Picture(int(die[2] * scale) + 1, int(die[3] * scale) + 1)
    picture.box(0, 0, picture.width - 1, picture.height - 1, OUTLINE)
    sizes = macro_sizes(lefs)
    added = {}
    for line in open(cells_file):
        words = line.split()
        if len(words) == 2:
            added[words[0].replace("\\", "")] = words[1]
    if not added:
        raise SystemExit(f"{cells_file}: no cells")

    # the release's cells dim, tiles and SRAMs as outlines
    for name, component in design["components"].items():
        size = sizes.get(component["master"])
        x0 = int(component["x"] / dbu * scale)
        y0 = int(component["y"] / dbu * scale)
        if size:
            picture.box(x0, y0, x0 + int(size[0] * scale), y0 + int(size[1] * scale), OUTLINE)
        elif name not in added and not component["master"].startswith(("FILLER", "DECAP", "TAPCELL")):
            picture.put(x0, y0, (70, 70, 70))

    # flip-flops red, the delta's logic yellow, repair buffers cyan
    found = 0
    for name, master in added.items():
        component = design["components"].get(name)
        if component is None:
            continue
        found += 1
        if master.startswith("SDF"):
            colour = (255, 60, 60)
        elif name.startswith(prefix):
            colour = (255, 230, 40)
        else:
            colour = (60, 220, 255)
        x = int(component["x"] / dbu * scale)
        y = int(component["y"] / dbu * scale)
        for dx in (-1, 0, 1):
            for dy in (-1, 0, 1):
                picture.put(x + dx, y + dy, colour)
    if found != len(added):
        raise SystemExit(f"{def_file}: {len(added) - found} of the {len(added)} added cells are missing")
    picture.write(out)
    print(f"maps: {out}, {found} added cells, {picture.width} x {picture.height} px")


def read_congestion(path):
    edges = []
    text = open(path).read()
    for entry in text.split("violation type:")[1:]:
        capacity = re.search(r"capacity:(\d+) usage:(\d+)", entry)
        box = re.search(r"bbox = \((\S+), (\S+)\) - \((\S+), (\S+)\)", entry)
        if capacity is None or box is None:
            raise SystemExit(f"{path}: cannot read the entry '{entry.strip()[:60]}'")
        usage = int(capacity.group(2)) - int(capacity.group(1))
        edges.append((entry.split()[0], [float(value) for value in box.groups()], usage))
    return edges


def congestion_map(def_file, report, lefs, out, scale):
    design = read_def(def_file)
    dbu = design["dbu"]
    die = [value / dbu for value in design["die"]]
    picture = Picture(int(die[2] * scale) + 1, int(die[3] * scale) + 1)
    picture.box(0, 0, picture.width - 1, picture.height - 1, OUTLINE)
    sizes = macro_sizes(lefs)

    # standard cells dim, tiles and SRAMs as outlines
    for component in design["components"].values():
        if component["x"] is None:
            continue
        x0 = int(component["x"] / dbu * scale)
        y0 = int(component["y"] / dbu * scale)
        size = sizes.get(component["master"])
        if size:
            picture.box(x0, y0, x0 + int(size[0] * scale), y0 + int(size[1] * scale), OUTLINE)
        elif not component["master"].startswith(("FILLER", "DECAP", "TAPCELL")):
            picture.put(x0, y0, (70, 70, 70))

    # each gcell over its capacity, yellow at one track over, red at three or more. The report
    # sums capacity and usage over the layers, so a gcell with one layer over can sum to less
    edges = read_congestion(report)
    colours = {2: (255, 140, 0), 3: (255, 40, 40)}
    for kind, (x0, y0, x1, y1), over in sorted(edges, key=lambda edge: edge[2]):
        colour = colours.get(min(over, 3), (255, 230, 40))
        for x in range(int(x0 * scale) - 1, int(x1 * scale) + 2):
            for y in range(int(y0 * scale) - 1, int(y1 * scale) + 2):
                picture.put(x, y, colour)
    picture.write(out)
    print(f"maps: {out}, {len(edges)} gcells over capacity, {picture.width} x {picture.height} px")


def spare_map(def_file, lefs, out, scale):
    design = read_def(def_file)
    dbu = design["dbu"]
    die = [value / dbu for value in design["die"]]
    picture = Picture(int(die[2] * scale) + 1, int(die[3] * scale) + 1)
    picture.box(0, 0, picture.width - 1, picture.height - 1, OUTLINE)
    sizes = macro_sizes(lefs)

    # the design's cells dim, macros as outlines, then each spare cell over them
    spares = []
    for name, component in design["components"].items():
        master = component["master"]
        x0 = int(component["x"] / dbu * scale)
        y0 = int(component["y"] / dbu * scale)
        if name.startswith("spare_"):
            spares.append((name, master, x0, y0))
        elif master in sizes and max(sizes[master]) > 5.0:
            picture.box(x0, y0, x0 + int(sizes[master][0] * scale), y0 + int(sizes[master][1] * scale), OUTLINE)
        elif not master.startswith(("FILLER", "DECAP", "TAPCELL")):
            picture.put(x0, y0, (70, 70, 70))

    # each group as a yellow mark a few pixels wide, its flops red inside it
    groups = {}
    for name, master, x0, y0 in spares:
        group = "_".join(name.split("_")[:2])
        width = max(1, int(sizes[master][0] * scale)) if master in sizes else 1
        box = groups.get(group, (x0, y0, x0 + width, y0 + 1))
        groups[group] = (min(box[0], x0), min(box[1], y0), max(box[2], x0 + width), max(box[3], y0 + 1))
    for x0, y0, x1, y1 in groups.values():
        middle_x, middle_y = (x0 + x1) // 2, (y0 + y1) // 2
        half = max(3, (x1 - x0) // 2 + 1)
        for x in range(middle_x - half, middle_x + half + 1):
            for y in range(middle_y - half, middle_y + half + 1):
                picture.put(x, y, (255, 230, 40))
    for name, master, x0, y0 in spares:
        if "_flop_" in name:
            for dx in (-1, 0, 1):
                picture.put(x0 + dx, y0, (255, 40, 40))
    if not spares:
        raise SystemExit(f"{def_file}: no spare cells")
    picture.write(out)
    print(f"maps: {out}, {len(groups)} spare groups, {len(spares)} spare cells, {picture.width} x {picture.height} px")


def net_wires(def_file, names):
    # routed segments of the named nets, in database units
    wires = {name: [] for name in names}
    current = None
    inside = False
    with open(def_file) as handle:
        for line in handle:
            if line.startswith("NETS"):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            words = line.split()
            if words and words[0] == "-":
                current = words[1].replace("\\", "")
                current = current if current in wires else None
                continue
            if current is None or ("ROUTED" not in words and "NEW" not in words):
                continue
            points = []
            last = [0, 0]
            for found in re.finditer(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", line):
                point = [last[index] if value == "*" else int(value) for index, value in enumerate(found.groups())]
                points.append(point)
                last = point
            wires[current].extend(zip(points, points[1:]))
    return wires


def eco_spare_map(def_file, used_file, out, scale, margin):
    design = read_def(def_file)
    dbu = design["dbu"]
    used = {}
    for line in open(used_file):
        if line.strip() and not line.startswith("#"):
            instance, pin, net = line.split()
            used.setdefault(instance, []).append(net)
    new_nets = sorted({net for nets in used.values() for net in nets if net != "-" and not net.endswith("_low")})
    if not used:
        raise SystemExit(f"{used_file}: no used spare")

    # a window round the used spares
    places = [(design["components"][name]["x"] / dbu, design["components"][name]["y"] / dbu) for name in used]
    x_low = min(x for x, _ in places) - margin
    y_low = min(y for _, y in places) - margin
    x_high = max(x for x, _ in places) + margin
    y_high = max(y for _, y in places) + margin
    picture = Picture(int((x_high - x_low) * scale) + 1, int((y_high - y_low) * scale) + 1)
    picture.box(0, 0, picture.width - 1, picture.height - 1, OUTLINE)

    def pixel(x, y):
        return int((x / dbu - x_low) * scale), int((y / dbu - y_low) * scale)

    for name, component in design["components"].items():
        if component["master"].startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        x0, y0 = pixel(component["x"], component["y"])
        if name in used:
            continue
        colour = (255, 230, 40) if name.startswith("spare_") else (70, 70, 70)
        for dx in range(2):
            for dy in range(2):
                picture.put(x0 + dx, y0 + dy, colour)

    # the wires of every net that a used spare joins, then the used spares over them
    wires = net_wires(def_file, new_nets)
    segments = 0
    for net, pieces in wires.items():
        for start, end in pieces:
            x0, y0 = pixel(*start)
            x1, y1 = pixel(*end)
            steps = max(abs(x1 - x0), abs(y1 - y0), 1)
            for step in range(steps + 1):
                picture.put(x0 + (x1 - x0) * step // steps, y0 + (y1 - y0) * step // steps, (230, 60, 230))
            segments += 1
    for name in used:
        x0, y0 = pixel(design["components"][name]["x"], design["components"][name]["y"])
        for dx in range(-3, 4):
            for dy in range(-3, 4):
                picture.put(x0 + dx, y0 + dy, (60, 220, 255))
    picture.write(out)
    print(f"maps: {out}, {len(used)} used spares, {len(new_nets)} nets with {segments} wire segments, "
          f"window {x_low:.0f} {y_low:.0f} {x_high:.0f} {y_high:.0f} um, {picture.width} x {picture.height} px")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile-run", default="build/signoff/egt_tile")
    parser.add_argument("--top-def", default="build/egt_top/final.def")
    parser.add_argument("--chains", default="build/egt_top/final_scan_chains.txt")
    parser.add_argument("--lef", action="append", default=[], help="abstracts of the tile and the SRAMs")
    parser.add_argument("--out", default="doc")
    parser.add_argument("--eco-def", help="an ECO's final DEF: draw only its added cells")
    parser.add_argument("--spares", nargs=2, metavar=("LEVEL", "DEF"), action="append", default=[],
                        help="draw a level's spare cells over its layout")
    parser.add_argument("--eco-cells", help="the ECO stage's list of added cells")
    parser.add_argument("--eco-name", default="egt_top_eco1", help="the ECO's layout, which names the picture")
    parser.add_argument("--eco-prefix", default="eco1_", help="name prefix of the ECO's own logic cells")
    parser.add_argument("--eco-spares", nargs=3, metavar=("NAME", "DEF", "USED"),
                        help="a metal-only ECO: its used spares and the wires of their nets")
    parser.add_argument("--congestion", help="a global route's congestion report: draw its gcells over --def")
    parser.add_argument("--def", dest="def_file", help="the placed DEF under the congestion map")
    parser.add_argument("--congestion-png", default="egt_top_congestion.png")
    args = parser.parse_args()
    if args.eco_spares:
        name, def_file, used_file = args.eco_spares
        eco_spare_map(def_file, used_file, pathlib.Path(args.out, f"{name}_spares.png"), 4, 30.0)
        return
    if args.congestion:
        congestion_map(args.def_file, args.congestion, args.lef, pathlib.Path(args.out, args.congestion_png), 2)
        return
    if args.spares:
        for level, def_file in args.spares:
            spare_map(def_file, args.lef + kit_lefs(), pathlib.Path(args.out, f"{level}_spares.png"), 6 if level == "egt_tile" else 2)
        return
    if args.eco_def:
        eco_map(args.eco_def, args.eco_cells, args.lef, pathlib.Path(args.out, f"{args.eco_name}_cells.png"), 2,
                args.eco_prefix)
        return
    ir_map(args.tile_run, "VDD", pathlib.Path(args.out, "egt_tile_ir.png"), 3)
    scan_map(args.top_def, args.chains, args.lef, pathlib.Path(args.out, "egt_top_scan.png"), 2)


if __name__ == "__main__":
    main()
