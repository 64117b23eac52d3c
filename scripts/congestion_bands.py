#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="a global route's congestion report")
    parser.add_argument("--lower-band", type=float, nargs=2, required=True, metavar=("BOTTOM", "TOP"),
                        help="the spine's lower band, um")
    parser.add_argument("--tile", type=float, nargs=4, action="append", default=[], metavar=("X0", "Y0", "X1", "Y1"),
                        help="a tile's outline, um")
    args = parser.parse_args()

    boxes = []
    for line in open(args.report):
        if "bbox" not in line:
            continue
        numbers = re.findall(r"-?\d+\.\d+", line)
        if len(numbers) != 4:
            sys.exit(f"congestion_bands: unreadable line: {line.strip()}")
        boxes.append([float(value) for value in numbers])
    lower = tile = 0
    for x0, y0, x1, y1 in boxes:
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        if args.lower_band[0] <= y < args.lower_band[1]:
            lower += 1
        if any(a <= x < c and b <= y < d for a, b, c, d in args.tile):
            tile += 1
    print(f"{args.report}: {len(boxes)} gcells over capacity, {lower} in the lower band, {tile} in a tile (by gcell centre)")


if __name__ == "__main__":
    main()
