#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="a released level's final DEF")
    parser.add_argument("--release", required=True, help="the release that the DEF comes from, such as 1.4")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.layout).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    section = re.search(r"^PINS\s+(\d+)\s*;(.*?)^END PINS", text, re.M | re.S)
    if not units or not section:
        sys.exit(f"pin_table: no UNITS or PINS in {args.layout}")
    scale = float(units.group(1))
    lines = []
    for entry in re.split(r"\n\s*-\s+", section.group(2)):
        name = entry.split()[0] if entry.split() else ""
        if not name or re.search(r"\+ USE (POWER|GROUND)|\+ SPECIAL", entry):
            continue
        shape = re.findall(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        place = re.findall(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        if len(shape) != 1 or len(place) != 1 or place[0][2] != "N":
            sys.exit(f"pin_table: pin {name} is not one shape placed N: {entry.strip()[:200]}")
        layer, x0, y0, x1, y1 = shape[0]
        x, y, _ = place[0]
        box = [(int(x) + int(x0)) / scale, (int(y) + int(y0)) / scale, (int(x) + int(x1)) / scale, (int(y) + int(y1)) / scale]
        lines.append(f"place_pin_box {{{name}}} {layer} {' '.join(f'{value:g}' for value in box)}")
    if not lines:
        sys.exit(f"pin_table: no signal pin in {args.layout}")
    with open(args.out, "w") as out:
        out.write(f"# pins of release {args.release}, written by scripts/pin_table.py from its final DEF\n")
        out.write("\n".join(sorted(lines)) + "\n")
    print(f"pin_table: {len(lines)} pins written to {args.out}")


if __name__ == "__main__":
    main()
