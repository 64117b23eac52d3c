#!/usr/bin/env python3
import argparse
import collections
import csv
import json
import pathlib
import re

from check_scan import read_definition

ROWS = 5


def slacks(run, mode, corner, kinds):
    # sign-off's endpoint table: check, value in ns, endpoint pin, startpoint pin
    rows = []
    with open(pathlib.Path(run, "timing", mode, corner, "sta.tsv")) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack" and fields[2] in kinds:
                rows.append((float(fields[4]) * 1000, fields[5], fields[6]))
    return sorted(rows)


def clocks(run, mode, corner):
    found = {}
    with open(pathlib.Path(run, "timing", mode, corner, "sta.tsv")) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "sink":
                found[instance(fields[2])] = fields[1]
    return found


def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def header(handle, title, run, label):
    report = json.load(open(pathlib.Path(run, "report.json")))
    level = report["name"]
    def_hash = report["inputs"].get(f"build/{level}/final.def", "")[:12]
    handle.write(f"{title}\n")
    handle.write(f"{label}: sign-off of {level}, {report['verdict']}, final.def sha256 {def_hash}\n\n")
    return report


def table(handle, rows, columns):
    widths = [max(len(str(row[index])) for row in rows + [columns]) for index in range(len(columns))]
    for row in [columns] + rows:
        handle.write("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip() + "\n")
    handle.write("\n")


def lockup_joins(chains):
    joins = {}
    for chain in chains.values():
        for element in chain:
            if element["kind"] == "lockup":
                joins[element["name"]] = element.get("join") or "-"
    return joins


def top_hold(run, label, chains_file, out):
    joins = lockup_joins(read_definition(chains_file))
    with open(out, "w") as handle:
        header(handle, "Hold at chain joins and clock crossings, FF corner", run, label)
        for mode in ("shift", "func"):
            rows = slacks(run, mode, "FF", {"hold"})
            clock_of = clocks(run, mode, "FF")

            def where(end, start):
                end_cell = instance(end)
                start_cell = instance(start)
                if end_cell in joins:
                    return f"lockup {joins[end_cell]}"
                if start_cell in joins:
                    return f"after lockup {joins[start_cell]}"
                start_clock = clock_of.get(start_cell)
                end_clock = clock_of.get(end_cell)
                if start_clock and end_clock and start_clock != end_clock:
                    return f"crossing {start_clock}>{end_clock}"
                return "-"

            handle.write(f"{mode}: worst hold paths\n")
            table(handle, [(f"{slack:.1f}", start, end, where(end, start)) for slack, end, start in rows[:ROWS]],
                  ("slack ps", "startpoint", "endpoint", "join or crossing"))

            handle.write(f"{mode}: worst hold path on each kind of join and crossing\n")
            worst = collections.OrderedDict()
            for slack, end, start in rows:
                kind = where(end, start)
                if kind != "-" and kind not in worst:
                    worst[kind] = (f"{slack:.1f}", start, end, kind)
            table(handle, sorted(worst.values(), key=lambda row: float(row[0])),
                  ("slack ps", "startpoint", "endpoint", "join or crossing"))


def top_bus(run, label, out):
    rows = slacks(run, "func", "SS", {"setup"})
    outputs = slacks(run, "func", "SS", {"output setup"})
    stages = [
        ("bus_in to the west stage", [row for row in rows if "u_bus.west_q" in row[1] and row[1].endswith("/D")]),
        ("west stage to the east stage", [row for row in rows if "u_bus.east_q" in row[1] and row[1].endswith("/D")]),
        ("east stage to bus_out", [row for row in outputs if row[1].startswith("bus_out")]),
    ]
    with open(out, "w") as handle:
        header(handle, "Pass-through bus stages, setup at SS in func", run, label)
        for title, chosen in stages:
            handle.write(f"{title}: {len(chosen)} endpoints\n")
            table(handle, [(f"{slack:.1f}", start, end) for slack, end, start in chosen[:ROWS]],
                  ("slack ps", "startpoint", "endpoint"))


def tile_paths(run, label, out):
    rows = slacks(run, "func", "SS", {"setup"})
    holds = slacks(run, "func", "FF", {"hold"})
    groups = collections.Counter(re.sub(r"\[\d+\]", "[*]", instance(end)).split("$")[0] for _, end, _ in rows[:200])
    with open(out, "w") as handle:
        report = header(handle, "Tile paths, setup at SS and hold at FF in func", run, label)
        handle.write("worst setup paths\n")
        table(handle, [(f"{slack:.1f}", start, end) for slack, end, start in rows[:2 * ROWS]],
              ("slack ps", "startpoint", "endpoint"))
        handle.write("registers among the 200 worst setup endpoints\n")
        table(handle, [(count, name) for name, count in groups.most_common(ROWS)], ("endpoints", "register"))
        handle.write("worst hold paths\n")
        table(handle, [(f"{slack:.1f}", start, end) for slack, end, start in holds[:ROWS]],
              ("slack ps", "startpoint", "endpoint"))
        figures = report["figures"]
        handle.write(f"cells {figures.get('placed_cells')}, utilization {figures.get('utilisation_pct', 0):.1f}%\n")


def ir_map(run, label, out, bins_x=12, bins_y=6):
    with open(out, "w") as handle:
        report = header(handle, "Static IR drop at the workload's power", run, label)
        figures = report["figures"]
        handle.write(f"power {figures.get('power_mw', 0):.2f} mW, worst drop {figures.get('ir_drop_pct', 0):.2f}% "
                     f"({figures.get('ir_drop_mv', 0):.2f} mV)\n\n")
        for rail in ("VDD", "VSS"):
            points = []
            with open(pathlib.Path(run, "ir", f"{rail}.voltage.csv")) as source:
                for row in csv.DictReader(source):
                    points.append((float(row["X location"]), float(row["Y location"]), float(row["Voltage"]),
                                   row["Instance"]))
            if not points:
                continue
            nominal = max(point[2] for point in points) if rail == "VDD" else min(point[2] for point in points)
            left = min(point[0] for point in points)
            bottom = min(point[1] for point in points)
            width = (max(point[0] for point in points) - left) / bins_x or 1
            height = (max(point[1] for point in points) - bottom) / bins_y or 1
            worst = {}
            for x, y, voltage, _ in points:
                key = (min(int((x - left) / width), bins_x - 1), min(int((y - bottom) / height), bins_y - 1))
                drop = abs(nominal - voltage) * 1000
                worst[key] = max(worst.get(key, 0.0), drop)
            deepest = max(points, key=lambda point: abs(nominal - point[2]))
            handle.write(f"{rail}: deepest {abs(nominal - deepest[2]) * 1000:.2f} mV below the best point, at "
                         f"{deepest[3]} ({deepest[0]:.1f}, {deepest[1]:.1f}) um\n")
            handle.write(f"{rail}: worst drop in mV, {bins_x} x {bins_y} regions, north row first\n")
            for row in reversed(range(bins_y)):
                handle.write("  " + " ".join(f"{worst.get((column, row), 0.0):5.2f}" for column in range(bins_x)) + "\n")
            handle.write("\n")


def congestion(report_file, label, run, run_label, out):
    edges = []
    text = pathlib.Path(report_file).read_text()
    for match in re.finditer(r"violation type: (\w+) congestion.*?capacity:(\d+) usage:(\d+) congestion:(\d+).*?"
                             r"bbox = \(([\d.]+), ([\d.]+)\)", text, re.S):
        direction, capacity, usage, over, x, y = match.groups()
        edges.append((direction, int(capacity), int(usage), int(over), float(x), float(y)))
    with open(out, "w") as handle:
        handle.write("Global route congestion of the top after repair on global routes\n")
        handle.write(f"{label}: {report_file}\n\n")
        handle.write(f"{len(edges)} gcell edges over their adjusted capacity (15% of tracks kept free)\n")
        if edges:
            handle.write(f"largest overuse {max(over for _, _, _, over, _, _ in edges)} tracks\n\n")
            regions = collections.Counter((direction, round(x / 25) * 25, round(y / 25) * 25)
                                          for direction, _, _, _, x, y in edges)
            table(handle, [(direction.lower(), f"{x}", f"{y}", count) for (direction, x, y), count in regions.most_common()],
                  ("direction", "x um", "y um", "edges"))

        # routed wire of the signed-off layout by layer
        figures = json.load(open(pathlib.Path(run, "report.json")))["figures"]
        total = figures.get("wire_length_um") or 1
        layers = sorted((key for key in figures if re.fullmatch(r"wire_length_M\d+_um", key)),
                        key=lambda key: int(re.search(r"\d+", key).group()))
        handle.write(f"{run_label}: routed wire by layer\n")
        table(handle, [(key.split("_")[2], f"{figures[key]:.0f}", f"{100 * figures[key] / total:.1f}")
                       for key in layers if figures[key]], ("layer", "um", "%"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile-run", default="build/signoff/egt_tile")
    parser.add_argument("--top-run", default="build/signoff/egt_top")
    parser.add_argument("--tile-label", default="run")
    parser.add_argument("--top-label", default="run")
    parser.add_argument("--route-label", default="route stage")
    parser.add_argument("--chains", default="build/egt_top/final_scan_chains.txt")
    parser.add_argument("--congestion", default="build/egt_top/reports/route_congestion.rpt")
    parser.add_argument("--out", default="runs/reports")
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    written = [out / name for name in ("egt_top_hold.txt", "egt_top_bus.txt", "egt_top_congestion.txt",
                                       "egt_tile_paths.txt", "egt_tile_ir.txt", "egt_top_ir.txt")]
    top_hold(args.top_run, args.top_label, args.chains, written[0])
    top_bus(args.top_run, args.top_label, written[1])
    congestion(args.congestion, args.route_label, args.top_run, args.top_label, written[2])
    tile_paths(args.tile_run, args.tile_label, written[3])
    ir_map(args.tile_run, args.tile_label, written[4])
    ir_map(args.top_run, args.top_label, written[5])
    for name in written:
        print(f"report excerpts: {name}")

if __name__ == "__main__":
    main()
