#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

from power_report import (TILE_UNITS, TOP_UNITS, ReportError, attribute, clean, read_directions, read_instances,
                          unit_of)

LEVELS = {"egt_top": TOP_UNITS, "egt_tile": TILE_UNITS}
REGISTER = ("DFF", "SDF")

# synthesis names a flop after its RTL bit and appends the cell it inferred, e.g. $_SDFFE_PP0P_
SUFFIX = re.compile(r"\$_([A-Z]+)_([A-Z0-9]+)_$")
BIT = re.compile(r"(\[\d+\])+$")
COPY = re.compile(r"\[\d+\]")
CLONE = re.compile(r"^clone_\d+_(.+)$")


def register_of(name):
    if name.startswith("spare_"):
        return "spare flops"
    return COPY.sub("[*]", BIT.sub("", SUFFIX.sub("", name)))


def kind_of(name):
    match = SUFFIX.search(name)
    if not match:
        return "-"
    cell, polarity = match.groups()
    words = []
    if polarity.startswith("N"):
        words.append("falling")
    if cell.startswith("SDFF"):
        words.append("sync reset")
    elif len(polarity) >= 3:
        words.append("async reset")
    if cell.endswith("E"):
        words.append("enable")
    return ", ".join(words) or "plain"


def read_pins(path, outputs):
    text = Path(path).read_text()
    header = re.match(r"\s*module\s+(\w+)", text)
    if not header:
        raise ReportError(f"{path}: no module header")
    body = text.split(");", 1)[1]
    statement = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_][\w$.\[\]]*)\s*\((.*?)\);", re.M | re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
    cells = {}
    pins = {}
    drivers = {}
    loads = defaultdict(list)
    for match in statement.finditer(body):
        master, name = match.group(1), clean(match.group(2))
        if master in ("input", "output", "inout", "wire", "assign"):
            continue
        cells[name] = master
        pins[name] = {}
        for pin, net in connection.findall(match.group(3)):
            if not net:
                continue
            net = clean(net)
            pins[name][pin] = net
            if pin in outputs.get(master, ()):
                drivers[net] = name
            else:
                loads[net].append(name)
    if not cells:
        raise ReportError(f"{path}: no instances")
    return header.group(1), cells, pins, drivers, loads


def gate_names(cells):
    # clock tree copies of a gate carry its name flattened
    flat = {}
    for name, master in cells.items():
        if master.startswith("ICG") and not CLONE.match(name):
            flat[re.sub(r"[\[\].]", "_", name)] = name
    return flat


def clock_of(flop, cells, pins, drivers, flat):
    # walk up the clock pin through tree cells to the nearest gate and to the root
    net = pins[flop].get("CLK")
    if net is None:
        raise ReportError(f"{flop}: no CLK pin in the netlist")
    gate = None
    for _ in range(64):
        driver = drivers.get(net)
        if driver is None:
            return gate, net
        master = cells[driver]
        if master.startswith("ICG"):
            if gate is None:
                clone = CLONE.match(driver)
                gate = flat.get(clone.group(1), driver) if clone else driver
                gate = re.sub(r"\.u_icg$", "", gate)
            net = pins[driver].get("CLK")
        elif master.startswith(("BUF", "INV", "HB")):
            net = pins[driver].get("A")
        elif master.startswith("TIE"):
            return gate, "tied"
        else:
            return gate, f"{driver} ({master.split('_')[0]})"
        if net is None:
            raise ReportError(f"{driver}: clock input not connected")
    raise ReportError(f"{flop}: clock path deeper than 64 cells")


def indices(names):
    bits = set()
    for name in names:
        match = re.search(r"\[(\d+)\]$", SUFFIX.sub("", name))
        if match:
            bits.add(int(match.group(1)))
    if not bits:
        return "-"
    ranges = []
    for bit in sorted(bits):
        if ranges and bit == ranges[-1][1] + 1:
            ranges[-1][1] = bit
        else:
            ranges.append([bit, bit])
    return ",".join(str(low) if low == high else f"{low}-{high}" for low, high in ranges)


def main():
    parser = argparse.ArgumentParser(description="registers whose output holds in sign-off's power window")
    parser.add_argument("run", help="sign-off run folder with power/instances.tsv and layout/final.v")
    parser.add_argument("--whole", required=True, help="whole-run power folder of the same layout")
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()
    run = Path(args.run)
    try:
        outputs = read_directions(args.lef)
        rows = read_instances(run / "power" / "instances.tsv")
        whole = read_instances(Path(args.whole) / "power" / "instances.tsv")
        module, cells, pins, drivers, loads = read_pins(run / "layout" / "final.v", outputs)
        if module not in LEVELS:
            raise ReportError(f"{run}: unknown level {module}")
        rules = LEVELS[module]
        units, _, _ = attribute(cells, drivers, loads, rules)
        flat = gate_names(cells)
        table = tabulate(rows, whole, cells, pins, drivers, units, rules, flat)
        gates = gate_table(rows, cells, flat)
    except (ReportError, OSError, KeyError, ValueError, IndexError) as error:
        print(f"holding registers FAIL: {error}")
        return 1
    write(module, run, args.whole, table, gates)
    return 0


def tabulate(rows, whole, cells, pins, drivers, units, rules, flat):
    width = Counter(register_of(name) for name, row in rows.items() if row[0].startswith(REGISTER))
    groups = defaultdict(list)
    for name, row in rows.items():
        if not row[0].startswith(REGISTER) or row[2] != 0.0:
            continue
        if name not in cells:
            raise ReportError(f"{name}: in the power table but not in the netlist")
        if name not in whole:
            raise ReportError(f"{name}: not in the whole run's power table")
        groups[register_of(name)].append(name)
    if not groups:
        raise ReportError("no register holds in the window")
    table = []
    for register, names in groups.items():
        clocks = Counter()
        for name in names:
            gate, root = clock_of(name, cells, pins, drivers, flat)
            clocks[COPY.sub("[*]", gate) if gate else root] += 1
        unit = units.get(names[0]) or unit_of(names[0], cells[names[0]], rules) or "-"
        table.append({
            "register": register,
            "unit": unit,
            "kind": "/".join(sorted({kind_of(name) for name in names})),
            "clock": "/".join(clock for clock, _ in clocks.most_common()),
            "bits": len(names),
            "width": width[register],
            "internal": sum(rows[name][1] for name in names) * 1000.0,
            "whole": sum(whole[name][2] for name in names) * 1000.0,
            "toggled": sum(1 for name in names if whole[name][2] > 0.0),
            "indices": indices(names),
        })
    table.sort(key=lambda line: (-line["internal"], line["register"]))
    return table


def gate_table(rows, cells, flat):
    gates = defaultdict(list)
    for name, row in rows.items():
        if not row[0].startswith("ICG"):
            continue
        clone = CLONE.match(name)
        original = flat.get(clone.group(1), name) if clone else name
        label = COPY.sub("[*]", re.sub(r"\.u_icg$", "", original)) + (" (tree copies)" if clone else "")
        gates[label].append(row)
    return sorted(gates.items())


def write(module, run, whole, table, gates):
    print(f"Registers of {module} whose output holds in the power window of {run}, "
          f"with their switching over the whole run of {whole} (uW)")
    print()
    columns = ("register", "unit", "bits", "of", "internal", "whole_sw", "toggled", "kind", "clock", "indices")
    print("\t".join(columns))
    for line in table:
        print("\t".join((line["register"], line["unit"], str(line["bits"]), str(line["width"]),
                         f"{line['internal']:.3f}", f"{line['whole']:.3f}", str(line["toggled"]), line["kind"],
                         line["clock"], line["indices"])))
    bits = sum(line["bits"] for line in table)
    internal = sum(line["internal"] for line in table)
    print(f"total\t-\t{bits}\t-\t{internal:.3f}\t{sum(line['whole'] for line in table):.3f}\t"
          f"{sum(line['toggled'] for line in table)}\t-\t-\t-")
    print()
    by_unit = defaultdict(lambda: [0, 0.0])
    for line in table:
        by_unit[line["unit"]][0] += line["bits"]
        by_unit[line["unit"]][1] += line["internal"]
    print("unit\tbits\tinternal")
    for unit, (count, power) in sorted(by_unit.items(), key=lambda item: -item[1][1]):
        print(f"{unit}\t{count}\t{power:.3f}")
    print()
    print("Clock gates in the window (uW per gate)")
    print("gate\tcount\tinternal\tswitching\ttotal\tclosed")
    for label, members in gates:
        count = len(members)
        closed = sum(1 for row in members if row[2] == 0.0)
        print(f"{label}\t{count}\t{sum(row[1] for row in members) * 1000.0 / count:.3f}\t"
              f"{sum(row[2] for row in members) * 1000.0 / count:.3f}\t"
              f"{sum(row[4] for row in members) * 1000.0 / count:.3f}\t{closed}")
    print()
    print(f"holding registers: {bits} flops in {len(table)} registers, {internal:.1f} uW internal")


if __name__ == "__main__":
    sys.exit(main())
