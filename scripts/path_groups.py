#!/usr/bin/env python3
import argparse
import collections
import pathlib
import re
import sys


def group(pin):
    # register group: the instance path without bit and copy indices, ports by name
    if "/" not in pin:
        return "port " + re.sub(r"\[\d+\]$", "", pin)
    instance = pin.rsplit("/", 1)[0]
    instance = re.sub(r"\$_\w+$", "", instance)
    instance = re.sub(r"\[\d+\]$", "", instance)
    instance = re.sub(r"\[\d+\]", "[*]", instance)
    return instance


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tables", nargs="+", help="sta.tsv of each mode and corner to read")
    parser.add_argument("--check", default="setup", choices=["setup", "hold"])
    parser.add_argument("--below", type=float, default=0.060, help="ns: groups with a path under this slack")
    parser.add_argument("--top", type=int, default=25)
    args = parser.parse_args()

    worst = {}
    count = collections.Counter()
    rows = 0
    for table in args.tables:
        path = pathlib.Path(table)
        if not path.is_file():
            sys.exit(f"path_groups: missing {table}")
        for line in path.read_text().splitlines():
            fields = line.split("\t")
            if fields[0] != "slack" or fields[2] != args.check:
                continue
            if len(fields) < 7:
                sys.exit(f"path_groups: unreadable line in {table}: {line}")
            slack = float(fields[4])
            rows += 1
            key = (group(fields[6]), group(fields[5]))
            if slack < args.below:
                count[key] += 1
            if key not in worst or slack < worst[key][0]:
                worst[key] = (slack, fields[6], fields[5], table)
    if rows == 0:
        sys.exit("path_groups: no slack rows read")
    ranked = sorted(worst.items(), key=lambda item: item[1][0])[: args.top]
    print(f"{'slack ps':>9}  {'paths':>5}  from -> to (worst path)")
    for (start, end), (slack, start_pin, end_pin, table) in ranked:
        print(f"{slack * 1000:9.1f}  {count[(start, end)]:5d}  {start} -> {end}  ({start_pin} -> {end_pin})")


if __name__ == "__main__":
    main()
