#!/usr/bin/env python3
import argparse
import csv
import json
import re
import sys
from collections import defaultdict, deque
from pathlib import Path

TILE = "egt_tile"
TILE_COPIES = 8
SUM_TOLERANCE = 0.001
# the kit's SRAM Liberty: energy on each clock edge, rising and falling, and leakage
SRAM_EDGE_PJ = 1.345
SRAM_LEAKAGE_MW = 0.129
SRAM_SAMPLES = ("g_lane[0].u_lane.u_sram.u_ram", "g_column[0].u_cluster.u_sram.u_ram")
CLASSES = ("clock", "sequential", "combinational", "macro", "internal", "switching", "leakage")

# units by instance name; the first match wins
TOP_UNITS = [
    (r"^clone_\d+_.*_icg$", "clock gate copies"),
    (r"^clkbuf_", "clock tree"),
    (r"^hold\d+$", "hold cells"),
    (r"^spare_", "spares"),
    (r"^scan_lockup_", "scan lockups"),
    (r"^g_lane\[\d+\]\.", "lanes"),
    (r"^g_column\[\d+\]\.u_cluster\.", "cluster ports"),
    (r"^g_column\[\d+\]\.u_tag\.", "tag streams"),
    (r"^u_bus\.", "bus"),
    (r"^u_table\.", "table access"),
    (r"^u_axi\.", "AXI"),
    (r"^u_bist", "BIST"),
    (r"^u_tap\.", "TAP"),
    (r"^(u_flush|u_load|u_core_reset|u_core_reset_axi|u_axi_reset|u_test_mode_core|u_test_mode_axi)\.", "control"),
    (r"^vertex_q\[", "control"),
]
TILE_UNITS = [
    (r"^clkbuf_", "clock tree"),
    (r"^hold\d+$", "hold cells"),
    (r"^spare_", "spares"),
    (r"^u_window\.", "window"),
    (r"^u_compare\.", "compare"),
    (r"^u_seed\.", "seed"),
    (r"^u_merge\.", "merge"),
    (r"^u_weight\.", "weighting"),
    (r"^u_divide\.", "divider"),
    (r"^u_choice\.", "choice"),
    (r"^(u_hit|u_cluster|u_pass_\d+)\.", "input and pass registers"),
    (r"^(stage_valid|hit_valid_q)", "input and pass registers"),
]
PHYSICAL = re.compile(r"^(TAP_|PHY_|FILLER_|tie_)")
# lines that are no unit of their own: a repair or synthesis cell joins the unit it serves
INFRASTRUCTURE = {"clock tree", "clock gate copies", "hold cells", "spares", "scan lockups", "SRAMs",
                  "tiles", "physical"}


class ReportError(Exception):
    pass


def read_directions(lefs):
    outputs = defaultdict(set)
    for lef in lefs:
        macro = None
        pin = None
        for line in Path(lef).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin and words[1].upper().startswith("OUTPUT"):
                outputs[macro].add(pin)
    if not outputs:
        raise ReportError("no output pins in the LEFs")
    return outputs


def clean(name):
    return name.lstrip("\\").strip()


def read_netlist(path, outputs):
    text = Path(path).read_text()
    module = text.split(");", 1)
    if len(module) != 2:
        raise ReportError(f"{path}: no module header")
    body = module[1]
    cells = {}
    drivers = {}
    loads = defaultdict(list)
    statement = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_][\w$.\[\]]*)\s*\((.*?)\);", re.M | re.S)
    pins = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
    for match in statement.finditer(body):
        master, name, connections = match.group(1), clean(match.group(2)), match.group(3)
        if master in ("input", "output", "inout", "wire", "assign", "module", "endmodule"):
            continue
        cells[name] = master
        for pin, net in pins.findall(connections):
            if not net:
                continue
            net = clean(net)
            if pin in outputs.get(master, ()):
                drivers[net] = name
            else:
                loads[net].append(name)
    if not cells:
        raise ReportError(f"{path}: no instances")
    return cells, drivers, loads


def read_instances(path):
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise ReportError(f"{path}: unread header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise ReportError(f"{path}:{number}: unread line")
            try:
                values = [float(value) * 1000.0 for value in fields[2:]]
            except ValueError as error:
                raise ReportError(f"{path}:{number}: {error}")
            rows[fields[0]] = (fields[1], *values)
    if not rows:
        raise ReportError(f"{path}: no instances")
    return rows


def read_report(path):
    report = json.loads(Path(path).read_text())
    power = report["checks"].get("power")
    if not power or power.get("status") != "pass":
        raise ReportError(f"{path}: no passed power check")
    figures = {name: entry["value"] for name, entry in power["figures"].items()}
    for name in ["power_mw"] + [f"{kind}_power_mw" for kind in CLASSES]:
        if name not in figures:
            raise ReportError(f"{path}: no figure {name}")
    tile_mw = None
    for note in power.get("notes", []):
        match = re.match(r"each egt_tile counts with the ([\d.]+) mW of its own run", note)
        if match:
            tile_mw = float(match.group(1))
    window = None
    for item in power["items"]:
        if item["name"] == "total":
            match = re.match(r"^[\d.]+ m?W on the run (.+)$", item["text"])
            if not match:
                raise ReportError(f"{path}: unread total line {item['text']!r}")
            window = match.group(1)
    if window is None:
        raise ReportError(f"{path}: no total line in the power check")
    for note in power.get("notes", []):
        match = re.match(r"activity is counted from ([\d.]+) to ([\d.]+) ns of the run's ([\d.]+)", note)
        if match:
            window += f", activity counted from {match.group(1)} to {match.group(2)} ns of the run's {match.group(3)} ns"
    return figures, tile_mw, window, report.get("verdict")


def unit_of(name, master, rules):
    if master.startswith("fakeram"):
        return "SRAMs"
    if master == TILE:
        return "tiles"
    if PHYSICAL.match(name):
        return "physical"
    for pattern, unit in rules:
        if re.match(pattern, name):
            return unit
    return None


def attribute(cells, drivers, loads, rules):
    # a cell without a unit of its own joins the nearest unit that it drives, else the
    # nearest unit that drives it; SRAMs count for the unit of their wrapper here
    units = {}
    owners = {}
    for name, master in cells.items():
        unit = unit_of(name, master, rules)
        units[name] = unit
        if unit == "SRAMs":
            owners[name] = unit_of(name, "", rules)
        elif unit is not None and unit not in INFRASTRUCTURE:
            owners[name] = unit
    inputs = defaultdict(list)
    outputs = defaultdict(list)
    for net, driver in drivers.items():
        for load in loads.get(net, ()):
            outputs[driver].append(load)
            inputs[load].append(driver)
    for edges in (inputs, outputs):
        queue = deque(sorted(owners))
        reached = dict(owners)
        while queue:
            name = queue.popleft()
            for neighbour in edges[name]:
                if neighbour in reached or units.get(neighbour) is not None and units[neighbour] != "hold cells":
                    continue
                reached[neighbour] = reached[name]
                queue.append(neighbour)
        for name, owner in reached.items():
            owners.setdefault(name, owner)
    served = {}
    unplaced = []
    for name, unit in units.items():
        if unit is None:
            if name in owners:
                units[name] = owners[name]
                served[name] = True
            else:
                units[name] = "unattributed"
                unplaced.append(name)
    return units, owners, unplaced


def level_table(label, run, outputs, rules, tile_run=None):
    figures, tile_mw, window, verdict = read_report(run / "report.json")
    # sign-off counts a tile at 0 when its report is no whole run, as in the whole-run tops;
    # the tile's own power run then stands in
    tile_added = 0.0
    signoff_mw = figures["power_mw"]
    if tile_mw is None and tile_run is not None:
        tile_mw = tile_run["figures"]["power_mw"]
        tile_added = TILE_COPIES * tile_mw
        figures = dict(figures, power_mw=figures["power_mw"] + tile_added,
                       macro_power_mw=figures["macro_power_mw"] + tile_added)
    rows = read_instances(run / "power" / "instances.tsv")
    cells, drivers, loads = read_netlist(run / "layout" / "final.v", outputs)
    # physical cells are left out of the netlist, and draw nothing
    missing = [name for name in rows if name not in cells and not (PHYSICAL.match(name) and rows[name][4] == 0.0)]
    if missing:
        raise ReportError(f"{label}: {len(missing)} power instances not in the netlist, as {missing[0]}")
    units, owners, unplaced = attribute(cells, drivers, loads, rules)
    by_unit = defaultdict(lambda: [0.0, 0.0, 0.0, 0.0, 0])
    for name, (master, internal, switching, leakage, total) in rows.items():
        unit = units.get(name, "physical")
        if master == TILE:
            if tile_mw is None:
                raise ReportError(f"{label}: the tile's power is not stated in the power check")
            total = tile_mw
        line = by_unit[unit]
        line[0] += internal
        line[1] += switching
        line[2] += leakage
        line[3] += total
        line[4] += 1
    summed = sum(line[3] for line in by_unit.values())
    if abs(summed - figures["power_mw"]) > SUM_TOLERANCE * figures["power_mw"]:
        raise ReportError(f"{label}: units sum to {summed:.3f} mW, sign-off's total is {figures['power_mw']:.3f} mW")
    unplaced_mw = sum(rows[name][4] for name in unplaced if name in rows)
    return {"figures": figures, "signoff_mw": signoff_mw, "tile_mw": tile_mw, "window": window, "verdict": verdict,
            "units": dict(by_unit),
            "rows": rows, "units_of": units, "owners": owners, "unplaced": len(unplaced), "unplaced_mw": unplaced_mw, "sum": summed,
            "tile_added": tile_added, "folder": str(run)}


def main():
    parser = argparse.ArgumentParser(description="power breakdown from sign-off's power figures")
    parser.add_argument("--grade", action="append", required=True,
                        help="GRADE:TILE_RUN:TOP_RUN:TILE_WHOLE:TOP_WHOLE")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    try:
        outputs = read_directions(args.lef)
        tables = {}
        for grade in args.grade:
            fields = grade.split(":")
            if len(fields) != 5:
                raise ReportError(f"--grade {grade}: five fields expected")
            name, tile_run, top_run, tile_whole, top_whole = fields
            for scope, tile_dir, top_dir in (("window", tile_run, top_run), ("whole", tile_whole, top_whole)):
                tile = level_table(f"{name} tile {scope}", Path(tile_dir), outputs, TILE_UNITS)
                top = level_table(f"{name} top {scope}", Path(top_dir), outputs, TOP_UNITS, tile)
                tables[(name, scope)] = (tile, top)
    except (ReportError, OSError, KeyError, ValueError) as error:
        print(f"power report FAIL: {error}")
        return 1
    write_tables(tables, out)
    print(f"power report PASS: {out / 'power_report.rst'} and {out / 'power_units.csv'}")
    return 0


def share(part, whole):
    return f"{100.0 * part / whole:.1f}" if whole else "-"


def write_tables(tables, out):
    grades = sorted({name for name, _ in tables})
    lines = ["Power breakdown written by scripts/power_report.py (make power-report) from sign-off's power",
             "figures and per-instance power of the runs named below.", ""]
    with open(out / "power_units.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["grade", "scope", "level", "unit", "cells", "internal_mw", "switching_mw", "leakage_mw",
                         "total_mw"])
        for (name, scope), (tile, top) in sorted(tables.items()):
            for level, table in (("egt_top", top), ("egt_tile", tile)):
                for unit, line in sorted(table["units"].items(), key=lambda item: -item[1][3]):
                    writer.writerow([name, scope, level, unit, line[4]] + [f"{value:.4f}" for value in line[:4]])
    for name in grades:
        window_tile, window_top = tables[(name, "window")]
        whole_tile, whole_top = tables[(name, "whole")]
        block = window_top["figures"]["power_mw"]
        lines += [f"Grade {name}", "-" * (6 + len(name)), ""]
        for label, table, tile_table in (("Full load", window_top, window_tile), ("Whole run", whole_top, whole_tile)):
            text = (f"{label}: sign-off's power figure of the top, {table['signoff_mw']:.2f} mW (power check of "
                    f"{table['folder']}: {table['window']}); ")
            if table["tile_added"]:
                text += (f"sign-off counts each tile at 0 from a tile report that is no whole sign-off run, so "
                         f"this report's block total, {table['figures']['power_mw']:.2f} mW, adds "
                         f"{TILE_COPIES} x {table['tile_mw']:.2f} mW from the tile's own run of that scope "
                         f"({tile_table['folder']}).")
            else:
                text += (f"this report's block total is sign-off's, {table['figures']['power_mw']:.2f} mW, with "
                         f"each tile counted at {table['tile_mw']:.2f} mW from {tile_table['folder']}.")
            lines += [text, ""]
        lines += ["By level", "", "======================================  ==========  ==========  ========",
                  "level                                   full load   whole run   share",
                  "======================================  ==========  ==========  ========"]
        sram_window = window_top["units"].get("SRAMs", [0] * 5)[3]
        sram_whole = whole_top["units"].get("SRAMs", [0] * 5)[3]
        tiles_window = window_top["units"].get("tiles", [0] * 5)[3]
        tiles_whole = whole_top["units"].get("tiles", [0] * 5)[3]
        top_own_window = block - sram_window - tiles_window
        top_own_whole = whole_top["figures"]["power_mw"] - sram_whole - tiles_whole
        for label, window, whole in (
                ("block (egt_top with its tiles)", block, whole_top["figures"]["power_mw"]),
                ("top's own cells", top_own_window, top_own_whole),
                ("twelve SRAMs", sram_window, sram_whole),
                (f"{TILE_COPIES} tiles", tiles_window, tiles_whole),
                ("one tile", window_tile["figures"]["power_mw"], whole_tile["figures"]["power_mw"])):
            lines.append(f"{label:<38}  {window:>10.3f}  {whole:>10.3f}  {share(window, block):>8}")
        lines += ["======================================  ==========  ==========  ========", ""]
        lines += ["By class (sign-off's figures, mW)", "",
                  "===============  ==========  ==========  ==========  ==========",
                  "class            top full    top whole   tile full   tile whole",
                  "===============  ==========  ==========  ==========  =========="]
        for kind in CLASSES:
            key = f"{kind}_power_mw"
            lines.append(f"{kind:<15}  {window_top['figures'][key]:>10.3f}  {whole_top['figures'][key]:>10.3f}  "
                         f"{window_tile['figures'][key]:>10.3f}  {whole_tile['figures'][key]:>10.3f}")
        lines += ["===============  ==========  ==========  ==========  ==========", ""]
        for level, window, whole in (("egt_top", window_top, whole_top), ("egt_tile", window_tile, whole_tile)):
            total = window["figures"]["power_mw"]
            lines += [f"By unit, {level} (mW)", "",
                      "==========================  ======  ==========  ==========  ==========  ==========  ======",
                      "unit                        cells   internal    switching   full load   whole run   share",
                      "==========================  ======  ==========  ==========  ==========  ==========  ======"]
            for unit, line in sorted(window["units"].items(), key=lambda item: (-item[1][3], item[0])):
                whole_line = whole["units"].get(unit, [0.0] * 5)
                lines.append(f"{unit:<26}  {line[4]:>6}  {line[0]:>10.3f}  {line[1]:>10.3f}  {line[3]:>10.3f}  "
                             f"{whole_line[3]:>10.3f}  {share(line[3], total):>6}")
            lines += ["==========================  ======  ==========  ==========  ==========  ==========  ======",
                      "",
                      f"Units sum to {window['sum']:.3f} mW against sign-off's {total:.3f} mW; "
                      f"{window['unplaced']} cells reach no unit ({window['unplaced_mw']:.4f} mW).", ""]
        lines += srams(window_top, whole_top)
        lines += levers(window_tile, window_top)
    (out / "power_report.rst").write_text("\n".join(lines) + "\n")


def srams(window, whole):
    match = re.search(r"period_ns=([\d.]+)", window["window"] or "")
    if not match:
        raise ReportError("the power check names no workload period")
    liberty = 2.0 * SRAM_EDGE_PJ / float(match.group(1)) + SRAM_LEAKAGE_MW
    lines = [f"SRAMs by sign-off's per-instance power (mW; Liberty alone: 2 x {SRAM_EDGE_PJ} pJ a cycle "
             f"and {SRAM_LEAKAGE_MW} mW, {liberty:.3f} mW)", "",
             "==================================  ===============  ==========  ==========  ==========  ==========",
             "instance                            macro            internal    leakage     full load   whole run",
             "==================================  ===============  ==========  ==========  ==========  =========="]
    for name in SRAM_SAMPLES:
        if name not in window["rows"] or name not in whole["rows"]:
            raise ReportError(f"no power for {name}")
        row = window["rows"][name]
        lines.append(f"{name:<34}  {row[0]:<15}  {row[1]:>10.3f}  {row[3]:>10.3f}  {row[4]:>10.3f}  "
                     f"{whole['rows'][name][4]:>10.3f}")
        if row[4] < liberty - 0.001:
            lines.append(f"{'  below the Liberty figure':<34}")
    lines += ["==================================  ===============  ==========  ==========  ==========  ==========",
              ""]
    return lines


def levers(tile, top):
    # the lines that release 2.1's levers act on, at full load
    lines = ["Lever lines (full load, mW)", "",
             "==================================================  ==========  ==========",
             "line                                                top         one tile",
             "==================================================  ==========  =========="]

    def total(table, predicate, column=4):
        return sum(row[column] for name, row in table["rows"].items() if predicate(table, name, row))

    def hold(table, name, row):
        return re.match(r"^hold\d+$", name) is not None

    def upsized(table, name, row):
        match = re.search(r"x(\d+)", row[0].split("_")[0])
        return (match is not None and int(match.group(1)) >= 4 and not name.startswith("clkbuf_")
                and not row[0].startswith(("DFF", "SDF", "ICG", "fakeram", TILE)))

    entries = [
        ("clock class (sign-off)", None),
        ("clock tree buffers", lambda table, name, row: name.startswith("clkbuf_")),
        ("clock gate copies", lambda table, name, row: re.match(r"^clone_\d+_.*_icg$", name) is not None),
        ("registers whose output holds, clocked",
         lambda table, name, row: row[0].startswith(("DFF", "SDF")) and row[2] == 0.0),
        ("hold cells", hold),
        ("hold cells that serve the bus", lambda table, name, row: hold(table, name, row)
         and table["owners"].get(name) == "bus"),
        ("SLVT cells' leakage", None),
        ("logic cells of drive 4 or more", upsized),
        ("repair buffers", lambda table, name, row: re.match(r"^(load_slew|rebuffer|max_length|remap)\d+$", name)
         is not None),
        ("bus: registers", lambda table, name, row: name.startswith("u_bus.")),
        ("bus: repeaters and repair cells", lambda table, name, row: table["units_of"].get(name) == "bus"
         and not name.startswith("u_bus.")),
        ("SRAMs", lambda table, name, row: row[0].startswith("fakeram")),
    ]
    for label, predicate in entries:
        if label == "clock class (sign-off)":
            values = (top["figures"]["clock_power_mw"], tile["figures"]["clock_power_mw"])
        elif label == "SLVT cells' leakage":
            values = tuple(total(table, lambda table, name, row: row[0].endswith("_ASAP7_75t_SL"), 3)
                           for table in (top, tile))
        else:
            values = (total(top, predicate), total(tile, predicate))
        lines.append(f"{label:<50}  {values[0]:>10.3f}  {values[1]:>10.3f}")
    lines += ["==================================================  ==========  ==========", ""]
    return lines


if __name__ == "__main__":
    sys.exit(main())
