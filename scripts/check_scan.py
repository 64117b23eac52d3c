#!/usr/bin/env python3
import argparse
import os
import re
import sys
import tomllib

from check_floorplan import read_def
from check_spares import expected_flops, grid, read_rows, tile_size_of

# the specification's scan targets
CHAIN_BALANCE = 0.05
# a chain of the top starts and ends on a flop this close to its west-edge pin, in um
END_DISTANCE = 20.0
# left out of every chain: first synchronizer stages, both stages of the test-mode
# synchronizers, the TAP and the reset synchronizers
EXCLUDED = [r"\.stage1_q", r"^u_test_mode_(core|axi)\.", r"^u_tap\.", r"^u_\w*reset\w*\."]
LOCKUP = "scan_lockup"
SCAN_FLOP = "SDFH"
LATCH = "DLL"
FLOP = re.compile(r"DFF|^SDF")
OUTPUTS = {"Q", "QN", "Y", "GCLK"}
# repair may put the kit's clock inverters on a data net too
INVERTERS = ("INV", "CKINV")
COLUMNS = ["kind", "name", "master", "clock", "edge", "polarity", "x", "y", "join"]


def connectivity(design):
    pins = {}
    for net, members in design["nets"].items():
        for member in members:
            pins[member] = net
    return pins


def driver(design, net):
    for instance, pin in design["nets"].get(net, []):
        if instance == "PIN" or pin in OUTPUTS:
            return instance, pin
    return None


def clock_of(design, pins, instance, pin="CLK"):
    inverted = 0
    net = pins.get((instance, pin))
    while net is not None:
        source = driver(design, net)
        if source is None:
            return None, inverted
        cell, output = source
        if cell == "PIN":
            return output, inverted
        master = design["components"][cell]["master"]
        if master.startswith(INVERTERS):
            inverted ^= 1
        net = pins.get((cell, "CLK" if master.startswith("ICG") else "A"))
    return None, inverted


def scan_sinks(design, pins, net, tiles):
    # loads that carry the scan data on, through buffers and inverters
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inverted = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in design["nets"].get(net, []):
            if instance == "PIN":
                if pin.startswith("scan_out"):
                    found.append((instance, pin, inverted))
                continue
            master = design["components"][instance]["master"]
            if master in tiles and pin.startswith("scan_in"):
                found.append((instance, pin, inverted))
            elif master.startswith(SCAN_FLOP) and pin == "SI":
                found.append((instance, pin, inverted))
            elif master.startswith(LATCH) and pin == "D":
                found.append((instance, pin, inverted))
            elif pin == "A" and master.startswith(("BUF", "HB") + INVERTERS):
                next_net = pins.get((instance, "Y"))
                if next_net:
                    pending.append((next_net, inverted ^ master.startswith(INVERTERS)))
    return found


def trace(design, tiles, prefix="", clock_map=None):
    # chains from each scan input port to its scan output port
    pins = connectivity(design)
    dbu = design["dbu"]
    chains = {}
    ports = sorted(
        (name for name in design["pins"] if name.startswith("scan_in")),
        key=lambda name: int(re.search(r"\d+", name).group()),
    )
    for port in ports:
        point = design["pins"][port]["points"][0]
        chain = [{"kind": "port", "name": port, "master": "-", "clock": "-", "edge": "-", "polarity": 0,
                  "x": point[0] / dbu, "y": point[1] / dbu}]
        net = pins.get(("PIN", port))
        polarity = 0
        while True:
            sinks = scan_sinks(design, pins, net, tiles)
            if len(sinks) != 1:
                names = ", ".join(f"{instance}/{pin}" for instance, pin, _ in sinks) or "nothing"
                raise SystemExit(f"{port}: after {chain[-1]['name']} the chain reaches {names}")
            instance, pin, inverted = sinks[0]
            polarity ^= inverted
            if instance == "PIN":
                point = design["pins"][pin]["points"][0]
                chain.append({"kind": "port", "name": pin, "master": "-", "clock": "-", "edge": "-",
                              "polarity": polarity, "x": point[0] / dbu, "y": point[1] / dbu})
                break
            component = design["components"][instance]
            master = component["master"]
            if master in tiles:
                segment = tiles[master]["segments"][pin]
                root, _ = clock_of(design, pins, instance, tiles[master]["clock"])
                for element in segment["cells"]:
                    inner = dict(element)
                    inner["name"] = f"{instance}/{element['name']}"
                    inner["clock"] = root
                    inner["polarity"] = polarity ^ element["polarity"]
                    inner["x"] = inner["y"] = None
                    chain.append(inner)
                polarity ^= segment["polarity"]
                net = pins.get((instance, segment["output"]))
                continue
            root, clock_inverted = clock_of(design, pins, instance)
            if clock_map:
                root = clock_map.get(root, root)
            is_latch = master.startswith(LATCH)
            edge = ("low", "high")[clock_inverted] if is_latch else ("rise", "fall")[clock_inverted]
            chain.append({"kind": "lockup" if is_latch else "flop", "name": prefix + instance, "master": master,
                          "clock": root, "edge": edge, "polarity": polarity,
                          "x": component["x"] / dbu, "y": component["y"] / dbu})
            output = "Q" if is_latch else "QN"
            polarity ^= output == "QN"
            net = pins.get((instance, output))
        chains[int(re.search(r"\d+", port).group())] = chain
    return chains


def tile_segments(design):
    # each segment of a tile, from its scan input pin to its scan output pin
    segments = {}
    for chain in trace(design, {}).values():
        cells = chain[1:-1]
        segments[chain[0]["name"]] = {
            "cells": cells,
            "output": chain[-1]["name"],
            "polarity": chain[-1]["polarity"],
        }
    return segments


def side(element):
    return "tile" if partition(element) else "top"


def mark_joins(chain):
    # each lockup gets the join it sits on, from the flops on either side
    body = chain[1:-1]
    for position, element in enumerate(body):
        element.setdefault("join", None)
        if element["kind"] != "lockup":
            continue
        before = next((item for item in reversed(body[:position]) if item["kind"] == "flop"), None)
        after = next((item for item in body[position + 1:] if item["kind"] == "flop"), None)
        if before is None or after is None:
            element["join"] = "open"
            continue
        joins = []
        if partition(before) != partition(after):
            joins.append(f"{side(before)}>{side(after)}")
        if before["clock"] != after["clock"]:
            joins.append(f"{before['clock']}>{after['clock']}")
        element["join"] = ",".join(joins) or "none"


def write_definition(path, level, sources, chains):
    with open(path, "w") as handle:
        handle.write(f"# scan chains of {level}, traced from {' and '.join(sources)}\n")
        handle.write("# each chain shifts from its first line to its last; length counts its flops\n")
        handle.write("# polarity: 1 where the element holds the complement of the bit shifted in\n")
        handle.write("# join: on a lockup latch, the sides and clocks of the join it sits on\n")
        handle.write("# " + " ".join(COLUMNS) + "\n")
        for index, chain in sorted(chains.items()):
            mark_joins(chain)
            flops = sum(element["kind"] == "flop" for element in chain)
            lockups = sum(element["kind"] == "lockup" for element in chain)
            handle.write(f"chain {index} in {chain[0]['name']} out {chain[-1]['name']} length {flops} lockups {lockups}\n")
            for element in chain:
                values = []
                for column in COLUMNS:
                    value = element.get(column)
                    if value is None:
                        value = "-"
                    elif isinstance(value, float):
                        value = f"{value:.3f}"
                    values.append(str(value))
                handle.write("  " + " ".join(values) + "\n")
            handle.write("end\n")


def read_definition(path):
    chains = {}
    chain = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "chain":
                chain = chains.setdefault(int(words[1]), [])
            elif words[0] == "end":
                chain = None
            else:
                element = dict(zip(COLUMNS, words))
                element["polarity"] = int(element["polarity"])
                for column in ("x", "y"):
                    element[column] = None if element[column] == "-" else float(element[column])
                chain.append(element)
    return chains


def partition(element):
    return element["name"].split("/")[0] if "/" in element["name"] else ""


def check(level, settings, chains, scan_flops=None, added=None, spares=None, metal_only=None):
    faults = []
    scan = settings["scan"]
    lengths = {index: sum(element["kind"] == "flop" for element in chain) for index, chain in chains.items()}
    if not lengths:
        return [f"{level}: no scan chains"]
    mean = sum(lengths.values()) / len(lengths)
    longest = max(lengths.values())
    lockups = sum(element["kind"] == "lockup" for chain in chains.values() for element in chain)
    print(f"{level}: {len(chains)} chains, {min(lengths.values())} to {longest} flops, mean {mean:.1f}, "
          f"{lockups} lockup latches")
    if len(chains) != scan["segments"]:
        faults.append(f"{len(chains)} chains, not {scan['segments']}")
    if longest > (1 + CHAIN_BALANCE) * mean:
        faults.append(f"longest chain {longest} flops, over {CHAIN_BALANCE:.0%} above the mean {mean:.1f}")

    excluded = [re.compile(pattern) for pattern in EXCLUDED]
    chained = set()
    for index, chain in chains.items():
        if chain[0]["kind"] != "port" or chain[-1]["kind"] != "port":
            faults.append(f"chain {index} does not run from a port to a port")
            continue
        body = chain[1:-1]
        for element in body:
            name = element["name"].split("/")[-1]
            if any(pattern.search(name) for pattern in excluded):
                faults.append(f"chain {index} holds {element['name']}, which stays out of scan")
            if name.startswith("spare_"):
                faults.append(f"chain {index} holds the spare {element['name']}")
            if element["kind"] == "flop":
                chained.add(element["name"])
                if not element["master"].startswith(SCAN_FLOP):
                    faults.append(f"chain {index} holds {element['name']}, a {element['master']}")
            elif not element["name"].split("/")[-1].startswith(LOCKUP) or not element["master"].startswith(LATCH):
                faults.append(f"chain {index}: {element['name']} is not a lockup latch")

        # a lockup on every join between partitions or clocks, clocked by the side that launches
        previous = None
        latch = None
        for element in body:
            if element["kind"] == "lockup":
                latch = element
                continue
            if previous is not None:
                join = partition(previous) != partition(element) or previous["clock"] != element["clock"]
                if join and latch is None:
                    faults.append(f"chain {index}: no lockup between {previous['name']} and {element['name']}")
                if latch is not None and (latch["clock"] != previous["clock"] or latch["edge"] != "low"):
                    faults.append(f"chain {index}: lockup {latch['name']} is not open on the low phase of {previous['clock']}")
            previous = element
            latch = None

        if level == "egt_top":
            for port, flop in ((chain[0], body[0]), (chain[-1], body[-1])):
                if flop["kind"] != "flop" or partition(flop) or flop["x"] is None:
                    faults.append(f"chain {index}: {port['name']} meets {flop['name']}, not a top flop")
                    continue
                distance = abs(flop["x"] - port["x"]) + abs(flop["y"] - port["y"])
                if distance > END_DISTANCE:
                    faults.append(f"chain {index}: {flop['name']} lies {distance:.1f} um from {port['name']}")
    if spares is not None:
        found, expected = spares
        print(f"{level}: {found} spare flops outside the chains, {expected} on the spare grid")
        if found != expected:
            faults.append(f"{found} spare flops, not the {expected} that the spare grid gives")
    if scan_flops is not None:
        missing = sorted(set(scan_flops) - chained)
        if missing:
            faults.append(f"{len(missing)} scan flops in no chain, such as {missing[0]}")
    if added is not None:
        unchained = sorted(name for name in added if name not in chained)
        print(f"{level}: {len(added)} flops added to the start layout, {len(added) - len(unchained)} of them in chains")
        if metal_only and added:
            faults.append(f"{len(added)} flops added by a metal-only fix, such as {sorted(added)[0]}")
        elif not metal_only and not added:
            faults.append("no flop added to the start layout")
        if metal_only == "differ":
            faults.append("a metal-only fix changed the chains of the start layout")
        for name in unchained:
            faults.append(f"added flop {name} ({added[name]}) is in no chain")
    return [f"{level}: {fault}" for fault in faults]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["egt_tile", "egt_top"])
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--tile-def")
    parser.add_argument("--definition", help="check a written definition instead of a layout")
    parser.add_argument("--write", help="write the definition traced from the layout")
    parser.add_argument("--start", help="the layout that an ECO started from: every flop added since must be chained")
    parser.add_argument("--metal-only", action="store_true",
                        help="with --start: a metal-only fix adds no flop and leaves every chain as the start's")
    args = parser.parse_args()
    if args.start and args.definition:
        parser.error("--start needs a layout, not a definition")

    build = os.environ.get("BUILD", "build")
    settings = tomllib.load(open(f"flow/{args.level}.cfg", "rb"))
    scan_flops = None
    added = None
    spares = None
    metal_only = None
    if args.definition:
        chains = read_definition(args.definition)
    else:
        def_file = args.def_file or f"{build}/{args.level}/placed.def"
        design = read_def(def_file)
        scan_flops = [name for name, component in design["components"].items()
                      if component["master"].startswith(SCAN_FLOP) and not name.startswith("spare_")]
        # spare flops stand apart from the chains, one set in each group of the grid
        found = sum(1 for name, component in design["components"].items()
                    if name.startswith("spare_") and FLOP.search(component["master"]))
        groups = grid(args.level, settings, design, read_rows(def_file), tile_size_of(build, args.level))
        spares = (found, expected_flops(settings, groups))
        tiles = {}
        if args.level == "egt_top":
            tile_def = args.tile_def or f"{build}/egt_tile/placed.def"
            tile_design = read_def(tile_def)
            tile_settings = tomllib.load(open("flow/egt_tile.cfg", "rb"))
            segments = tile_segments(tile_design)
            tiles["egt_tile"] = {
                "clock": tile_settings["floorplan"]["clock_port"],
                "segments": segments,
            }
            for name, component in design["components"].items():
                if component["master"] in tiles:
                    scan_flops += [f"{name}/{element['name']}" for segment in segments.values()
                                   for element in segment["cells"] if element["kind"] == "flop"]
        chains = trace(design, tiles)
        if args.start:
            start = read_def(args.start)["components"]
            added = {name: component["master"] for name, component in design["components"].items()
                     if name not in start and FLOP.search(component["master"])}
            if args.metal_only:
                same = trace(read_def(args.start), tiles) == chains
                print(f"{args.level}: chains {'the same as' if same else 'differ from'} those of {args.start}")
                metal_only = "same" if same else "differ"
        if args.write:
            sources = [def_file] + ([tile_def] if args.level == "egt_top" else [])
            write_definition(args.write, args.level, sources, chains)
            print(f"{args.level}: wrote {args.write}")

    faults = check(args.level, settings, chains, scan_flops, added, spares, metal_only)
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        print(f"{args.level}: scan check failed, {len(faults)} faults")
        sys.exit(1)
    print(f"{args.level}: scan check passed")


if __name__ == "__main__":
    main()
