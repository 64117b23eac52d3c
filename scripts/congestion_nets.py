#!/usr/bin/env python3
"""Nets over the gcells that a global route left over capacity, from a folder that
scripts/global_route.tcl wrote: by driver, by the cell that starts them ahead of
their buffers, by layer in the hot gcells, and across vertical cuts of the spine."""
import argparse
import collections
import functools
import pathlib
import re
import sys

BOX = re.compile(r"bbox = \((\S+), (\S+)\) - \((\S+), (\S+)\)")
BUFFERS = ("BUF", "HB")


def read_report(path):
    hot = []
    for entry in path.read_text().split("violation type:")[1:]:
        usage = re.search(r"capacity:(\d+) usage:(\d+)", entry)
        box = BOX.search(entry)
        if usage is None or box is None:
            sys.exit(f"{path}: cannot read the entry '{entry.strip()[:60]}'")
        nets = {name.replace("\\", "") for name in re.findall(r"net:(\S+)", entry)}
        hot.append(([float(value) for value in box.groups()], int(usage.group(2)) - int(usage.group(1)), nets))
    return hot


def read_nets(path):
    nets = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if words[:1] != ["NET"]:
            sys.exit(f"{path}: cannot read '{line[:60]}'")
        nets[words[1].replace("\\", "")] = [pin.replace("\\", "").split("|") for pin in words[3:]]
    return nets


def read_guides(path):
    lines = path.read_text().splitlines()
    guides = {}
    index = 0
    while index < len(lines):
        name = lines[index].strip()
        if lines[index + 1].strip() != "(":
            sys.exit(f"{path}: no guide list after {name}")
        index += 2
        boxes = []
        while lines[index].strip() != ")":
            x0, y0, x1, y1, layer = lines[index].split()
            boxes.append((int(x0), int(y0), int(x1), int(y1), layer))
            index += 1
        guides[name.replace("\\", "")] = boxes
        index += 1
    return guides


class Design:
    def __init__(self, nets):
        self.nets = nets
        self.output = {}
        self.input = {}
        for net, pins in nets.items():
            for name, master, _, _, direction in pins:
                if master == "port":
                    continue
                instance, pin = name.rsplit("/", 1)
                if direction == "OUTPUT":
                    self.output[instance] = net
                elif pin == "A" and master.startswith(BUFFERS):
                    self.input[instance] = net

    def driver(self, net):
        pins = self.nets[net]
        for pin in pins:
            if pin[4] == "OUTPUT" and pin[1] != "port":
                return pin
        for pin in pins:
            if pin[1] == "port" and pin[4] == "INPUT":
                return pin
        return None

    def buffer(self, pin):
        instance = pin[0].rsplit("/", 1)[0]
        return pin[1].startswith(BUFFERS) and not instance.startswith("clk") and instance in self.input

    def kind(self, net):
        pin = self.driver(net)
        if pin is None:
            return "undriven"
        name, master = pin[0], pin[1]
        if master == "port":
            return "port"
        if master == "egt_tile":
            return "tile pin"
        if master.startswith("fakeram"):
            return "SRAM"
        if name.startswith(("clk", "clone_")) or master.startswith("ICG"):
            return "clock tree"
        if "lockup" in name:
            return "lockup latch"
        if self.buffer(pin):
            return "buffer"
        return "register or logic"

    @functools.lru_cache(maxsize=None)
    def origin(self, net):
        """what drives the net ahead of its chain of buffers"""
        for _ in range(1000):
            pin = self.driver(net)
            if pin is None or not self.buffer(pin):
                break
            net = self.input[pin[0].rsplit("/", 1)[0]]
        pin = self.driver(net)
        if pin is None:
            return "undriven"
        if pin[1] == "port":
            return "port " + re.sub(r"\[\d+\]$", "", pin[0].split("/", 1)[1])
        if pin[1].startswith("fakeram"):
            return "SRAM read data"
        if pin[1] == "egt_tile":
            return "tile pin"
        if pin[0].startswith(("clk", "clone_")) or pin[1].startswith("ICG"):
            return "clock"
        if pin[0].startswith("u_bus."):
            return "pass-through bus"
        if "lockup" in pin[0]:
            return "lockup latch"
        if self.reaches(net, "u_bus.east_q"):
            return "pass-through bus"
        return "logic"

    def reaches(self, net, prefix):
        for _ in range(1000):
            following = None
            for pin in self.nets[net]:
                if pin[4] != "INPUT" or pin[1] == "port":
                    continue
                if pin[0].startswith(prefix):
                    return True
                instance = pin[0].rsplit("/", 1)[0]
                if self.buffer(pin) and instance in self.output:
                    following = self.output[instance]
            if following is None:
                return False
            net = following
        return False


def region(y, edges):
    names = ("lower band", "SRAM rows", "upper band")
    for name, low, high in zip(names, edges, edges[1:]):
        if low <= y < high:
            return name
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=pathlib.Path, help="the output of scripts/global_route.tcl")
    parser.add_argument("--spine", type=float, nargs=4, required=True,
                        metavar=("BOTTOM", "SRAM_BOTTOM", "SRAM_TOP", "TOP"), help="edges of the spine's bands, um")
    parser.add_argument("--cut", type=float, action="append", default=[], help="x of a vertical cut, um")
    parser.add_argument("--dbu", type=float, default=1000.0)
    args = parser.parse_args()
    hot = read_report(args.folder / "congestion.rpt")
    design = Design(read_nets(args.folder / "nets.txt"))
    guides = read_guides(args.folder / "guides.txt")

    print(f"{len(hot)} gcells over capacity by {sum(over for _, over, _ in hot)} tracks")
    clusters = []
    for box, over, nets in sorted(hot, key=lambda entry: entry[0][0]):
        if clusters and box[0] - clusters[-1][-1][0][2] < 6.0:
            clusters[-1].append((box, over, nets))
        else:
            clusters.append([(box, over, nets)])
    for cluster in clusters:
        boxes = [box for box, _, _ in cluster]
        print(f"  x {min(b[0] for b in boxes):.1f} to {max(b[2] for b in boxes):.1f}, "
              f"y {min(b[1] for b in boxes):.1f} to {max(b[3] for b in boxes):.1f} um: "
              f"{len(cluster)} gcells, {sum(over for _, over, _ in cluster)} tracks")

    names = set().union(*(nets for _, _, nets in hot)) if hot else set()
    missing = names - design.nets.keys()
    if missing:
        sys.exit(f"{args.folder}: {len(missing)} nets of the report not in nets.txt, such as {sorted(missing)[0]}")
    kinds = collections.Counter(design.kind(name) for name in names)
    origins = collections.Counter(design.origin(name) for name in names)
    print(f"{len(names)} nets cross them")
    print("  driven by: " + ", ".join(f"{kind} {count}" for kind, count in kinds.most_common()))
    print("  started by: " + ", ".join(f"{kind} {count}" for kind, count in origins.most_common()))

    # horizontal guides that span a hot gcell, by layer
    layers = collections.Counter()
    for box, _, nets in hot:
        x0, y0, x1, y1 = (round(value * args.dbu) for value in box)
        for name in nets:
            for gx0, gy0, gx1, gy1, layer in guides.get(name, []):
                if gx1 - gx0 > gy1 - gy0 and gx0 <= x0 and gx1 >= x1 and gy0 <= y0 and gy1 >= y1:
                    layers[layer] += 1
    print("  horizontal guides in the hot gcells: " + ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items())))

    # horizontal guides across each cut, by band and by what starts the net
    for cut in args.cut:
        crossing = collections.defaultdict(collections.Counter)
        x = cut * args.dbu
        for name, boxes in guides.items():
            if name not in design.nets:
                continue
            for gx0, gy0, gx1, gy1, layer in boxes:
                if gx1 - gx0 > gy1 - gy0 and gx0 < x < gx1:
                    place = region((gy0 + gy1) / 2 / args.dbu, args.spine)
                    if place:
                        crossing[place][design.origin(name)] += 1
        print(f"cut at x = {cut} um")
        for place in ("lower band", "SRAM rows", "upper band"):
            counts = crossing[place]
            print(f"  {place}: {sum(counts.values())}: " + ", ".join(f"{kind} {count}" for kind, count in counts.most_common(6)))


if __name__ == "__main__":
    main()
