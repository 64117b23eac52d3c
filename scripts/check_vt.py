#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

SLVT_LIMIT_PCT = 35.0
TILE = "egt_tile"
TILE_COPIES = 8
CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
SPARE = "spare_"


def masters_in_verilog(text):
    # instance lines of a flat netlist: master, then the instance name and its pins
    for match in re.finditer(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", text, re.M):
        yield match.group(1), match.group(2).lstrip("\\")


def masters_in_def(text):
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise ValueError("no COMPONENTS section")
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)", section.group(1), re.M):
        yield match.group(2), match.group(1).lstrip("\\")


def count(path, spares):
    # cells by threshold voltage, with the spare cells or without them
    with open(path) as handle:
        text = handle.read()
    instances = masters_in_def(text) if path.endswith(".def") else masters_in_verilog(text)
    by_vt = Counter()
    tiles = 0
    for master, name in instances:
        if master == TILE:
            tiles += 1
            continue
        vt = CELL.search(master)
        if not vt or master.startswith(PHYSICAL):
            continue
        if not spares and name.startswith(SPARE):
            continue
        by_vt[vt.group(1)] += 1
    return by_vt, tiles


def line(name, by_vt):
    cells = sum(by_vt.values())
    share = 100.0 * by_vt["SL"] / cells if cells else float("nan")
    print(f"vt: {name:<8} cells {cells:>7}  SLVT {by_vt['SL']:>7}  LVT {by_vt['L']:>7}  RVT {by_vt['R']:>7}  SLVT share {share:5.1f}%")
    return cells, share


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells, per level and over the block")
    parser.add_argument("--tile", required=True, help="the tile's final netlist or DEF")
    parser.add_argument("--top", required=True, help="the top's final netlist or DEF")
    args = parser.parse_args()

    failures = []
    for spares, label in ((True, "with spares"), (False, "without spares")):
        try:
            tile, _ = count(args.tile, spares)
            top, tiles = count(args.top, spares)
        except (OSError, ValueError) as error:
            print(f"vt FAIL: {error}")
            return 1
        if args.top.endswith(".v") and tiles != TILE_COPIES:
            failures.append(f"the top netlist instantiates {tiles} tiles, not {TILE_COPIES}")

        block = Counter()
        for vt, number in tile.items():
            block[vt] += TILE_COPIES * number
        block.update(top)

        print(f"vt: {label}")
        for name, by_vt in (("tile", tile), ("top", top), ("block", block)):
            cells, share = line(name, by_vt)
            if cells == 0:
                failures.append(f"{name}: no standard cell found")
            elif share > SLVT_LIMIT_PCT:
                failures.append(f"{name} {label}: SLVT share {share:.1f}% above {SLVT_LIMIT_PCT:.0f}%")

    for failure in failures:
        print(f"vt FAIL: {failure}")
    if failures:
        return 1
    print(f"vt PASS: SLVT at most {SLVT_LIMIT_PCT:.0f}% at every level")
    return 0


if __name__ == "__main__":
    sys.exit(main())
