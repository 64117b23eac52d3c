#!/usr/bin/env python3
"""Wire of the nets that an ECO routed again, inside the spine's lower band.

Reads the net list that the ECO stage writes (a band line with its lower and upper
edge in um, then one net a line) and one or more routed DEFs, and prints for each
DEF the routed length of those nets by layer, in the band and in all.
"""
import argparse
import collections
import re
import sys

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def inside(low, high, band):
    return max(0.0, min(high, band[1]) - max(low, band[0]))


def measure(path, nets, band):
    in_band = collections.Counter()
    total = collections.Counter()
    seen = set()
    units = None
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S)
    if section is None:
        sys.exit(f"{path}: no NETS section")
    for statement in section.group(1).split(";"):
        head = re.match(r"\s*-\s+(\S+)", statement)
        if head is None or head.group(1) not in nets:
            continue
        seen.add(head.group(1))
        for route in re.split(r"\+\s*ROUTED|\bNEW\b", statement)[1:]:
            words = route.split()
            if not words:
                continue
            layer = words[0]
            x = y = None
            for match in POINT.finditer(route):
                nx, ny = match.groups()
                nx = x if nx == "*" else float(nx) / units
                ny = y if ny == "*" else float(ny) / units
                if x is not None:
                    length = abs(nx - x) + abs(ny - y)
                    total[layer] += length
                    if ny == y and band[0] <= y <= band[1]:
                        in_band[layer] += length
                    elif nx == x:
                        in_band[layer] += inside(min(y, ny), max(y, ny), band)
                x, y = nx, ny
    missing = nets - seen
    if missing:
        sys.exit(f"{path}: {len(missing)} nets not found, such as {sorted(missing)[0]}")
    return in_band, total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("nets", help="the ECO stage's list of nets routed again")
    parser.add_argument("defs", nargs="+")
    args = parser.parse_args()

    nets = set()
    band = None
    for line in open(args.nets):
        words = line.split()
        if words and words[0] == "band":
            band = (float(words[1]), float(words[2]))
        elif words and words[0] == "net":
            nets.add(words[1])
    if band is None or not nets:
        sys.exit(f"{args.nets}: no band or no nets")
    for path in args.defs:
        in_band, total = measure(path, nets, band)
        layers = sorted(set(total) | set(in_band))
        print(f"{path}: {len(nets)} nets, band y = {band[0]} to {band[1]} um")
        for layer in layers:
            print(f"  {layer:4s} {in_band[layer]:9.1f} um in the band of {total[layer]:9.1f} um")
        print(f"  all  {sum(in_band.values()):9.1f} um in the band of {sum(total.values()):9.1f} um")


if __name__ == "__main__":
    main()
