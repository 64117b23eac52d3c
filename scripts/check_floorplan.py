#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys
import tomllib

# the specification's floorplan and scan targets
TILE_UTILIZATION = 58.0
TILE_ASPECT = 0.5
TILE_PIN_EDGE = "S"
CHANNEL_MAX = 12.0
TOP_LAYER = {"egt_tile": "M6", "egt_top": "M7"}
PORT_EDGES = [
    (r"^(hit_|cluster_|vertex_|core_clk$|axi_clk$)", "N"),
    (r"^tag_", "S"),
    (r"^bus_in", "W"),
    (r"^bus_out", "E"),
    (r"^(axi_|tck$|tms$|tdi$|tdo$|trst_n$|scan_|core_rst_n$|axi_rst_n$)", "W"),
]
ORIENTATION = {"R0": "N", "MX": "FS", "MY": "FN", "R180": "S"}

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def read_lefs(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif macro and words[:1] == ["SIZE"]:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}}
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["dbu"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                design["die"] = numbers[:4]
            elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section:
                statement += " " + line.strip()
                if statement.rstrip().endswith(";"):
                    parse_statement(design, section, statement)
                    statement = ""
    return design


def parse_statement(design, section, statement):
    words = statement.split()
    if words[0] != "-":
        return
    name = words[1].replace("\\", "")
    if section == "COMPONENTS":
        placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        design["components"][name] = {
            "master": words[2],
            "status": placed.group(1) if placed else "UNPLACED",
            "x": float(placed.group(2)) if placed else None,
            "y": float(placed.group(3)) if placed else None,
            "orient": placed.group(4) if placed else None,
        }
    elif section == "PINS":
        use = re.search(r"\+ USE (\w+)", statement)
        layers = re.findall(r"\+ LAYER (\w+)", statement)
        points = re.findall(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", statement)
        design["pins"][name] = {
            "use": use.group(1) if use else "SIGNAL",
            "layers": layers,
            "points": [(float(x), float(y)) for x, y in points],
        }
    elif section == "NETS":
        # connections only, not the points of routed wires after them
        connections = statement.split(" + ")[0]
        design["nets"][name] = [
            (instance.replace("\\", ""), pin) for instance, pin in re.findall(r"\( (\S+) (\S+) \)", connections)
        ]


def layer_number(name):
    return int(name[1:])


def edge_of(design, x, y):
    left, bottom, right, top = design["die"]
    distances = {"W": x - left, "E": right - x, "S": y - bottom, "N": top - y}
    return min(distances, key=distances.get)


def check_layers(level, settings):
    routing = settings["routing"]["signal_layers"]
    low, high = routing.split("-")
    if layer_number(high) > layer_number(TOP_LAYER[level]):
        fail(f"{level}: signal layers {routing} pass {TOP_LAYER[level]}")
    limits = tomllib.load(open(f"signoff/{level}.limits.toml", "rb"))
    if limits.get("routing", {}).get("top_layer") != TOP_LAYER[level]:
        fail(f"{level}: the limits' top layer is not {TOP_LAYER[level]}")
    return layer_number(low), layer_number(high)


def check_pins(level, design, layers):
    dbu = design["dbu"]
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for layer in pin["layers"]:
            if not layers[0] <= layer_number(layer) <= layers[1]:
                fail(f"{level}: pin {name} on {layer}, outside the signal layers")
        for x, y in pin["points"]:
            edge = edge_of(design, x, y)
            wanted = TILE_PIN_EDGE if level == "egt_tile" else next(
                (side for pattern, side in PORT_EDGES if re.search(pattern, name)), None
            )
            if wanted is None:
                fail(f"{level}: port {name} has no edge in the targets")
            elif edge != wanted:
                fail(f"{level}: pin {name} on the {edge} edge, not {wanted}")
    return dbu


def core_box(design, sizes):
    boxes = [c for c in design["components"].values() if c["master"].startswith("TAPCELL")]
    if not boxes:
        return design["die"]
    width = sizes[boxes[0]["master"]][0] * design["dbu"]
    height = sizes[boxes[0]["master"]][1] * design["dbu"]
    return [
        min(c["x"] for c in boxes),
        min(c["y"] for c in boxes),
        max(c["x"] for c in boxes) + width,
        max(c["y"] for c in boxes) + height,
    ]


def cell_area(design, sizes, spares=True):
    area = 0.0
    for name, component in design["components"].items():
        master = component["master"]
        if master.startswith("TAPCELL") or master not in sizes or (not spares and name.startswith("spare_")):
            continue
        width, height = sizes[master]
        if height > 1.0:
            continue
        area += width * height
    return area


def check_tile(settings, design, sizes):
    dbu = design["dbu"]
    floorplan = settings["floorplan"]
    if floorplan["utilization"] != TILE_UTILIZATION:
        fail(f"egt_tile: utilization set to {floorplan['utilization']}, target {TILE_UTILIZATION}")
    if floorplan["aspect_ratio"] != TILE_ASPECT:
        fail(f"egt_tile: aspect ratio set to {floorplan['aspect_ratio']}, target {TILE_ASPECT}")
    left, bottom, right, top = core_box(design, sizes)
    width = (right - left) / dbu
    height = (top - bottom) / dbu
    row = 0.27
    if abs(height - TILE_ASPECT * width) > 2 * row:
        fail(f"egt_tile: core {width:.2f} x {height:.2f} um is not 2:1")
    utilization = 100.0 * cell_area(design, sizes) / (width * height)
    without = 100.0 * cell_area(design, sizes, spares=False) / (width * height)
    low = TILE_UTILIZATION - floorplan["utilization_tolerance"]
    high = TILE_UTILIZATION + settings["place"].get("utilization_growth", 8.0)
    print(f"egt_tile: core {width:.2f} x {height:.2f} um, placed utilization {utilization:.1f}% "
          f"({without:.1f}% without the spare cells)")
    if not low <= utilization <= high:
        fail(f"egt_tile: placed utilization {utilization:.1f}% outside {low:.1f} to {high:.1f}%")
    clock = design["pins"].get(floorplan["clock_port"])
    middle = (design["die"][0] + design["die"][2]) / 2
    if not clock or abs(clock["points"][0][0] - middle) > 1.0 * dbu:
        fail("egt_tile: the clock pin is not at the middle of the spine edge")


def macro_boxes(design, sizes, predicate):
    dbu = design["dbu"]
    boxes = {}
    for name, component in design["components"].items():
        if not predicate(component["master"]):
            continue
        width, height = sizes[component["master"]]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes[name] = (component["x"], component["y"], component["x"] + width * dbu, component["y"] + height * dbu)
    return boxes


def check_top(settings, design, sizes):
    dbu = design["dbu"]
    floorplan = settings["floorplan"]
    if floorplan["tile_channel"] > CHANNEL_MAX:
        fail(f"egt_top: tile channel set to {floorplan['tile_channel']} um, at most {CHANNEL_MAX}")
    tile = floorplan["tile"]
    srams = (floorplan["lane_sram"], floorplan["table_sram"])
    tiles = macro_boxes(design, sizes, lambda master: master == tile)
    rams = macro_boxes(design, sizes, lambda master: master in srams)
    if len(tiles) != 8 or len(rams) != 12:
        fail(f"egt_top: {len(tiles)} tiles and {len(rams)} SRAMs placed, not 8 and 12")
        return
    for name, component in design["components"].items():
        if component["master"] in (tile,) + srams and component["status"] not in ("FIXED", "FIRM", "COVER"):
            fail(f"egt_top: macro {name} is not fixed")

    rows = {"upper": [], "lower": []}
    for name, box in tiles.items():
        index = int(re.search(r"\d+", name).group())
        row = "upper" if index < 4 else "lower"
        rows[row].append((index % 4, box))
        orient = design["components"][name]["orient"]
        wanted = ORIENTATION[floorplan[f"{row}_orientation"]]
        if orient != wanted:
            fail(f"egt_top: tile {name} is {orient}, not {wanted}")
    if {name for name in ("R0", "MX")} != {floorplan["upper_orientation"], floorplan["lower_orientation"]}:
        fail("egt_top: the tile rows are not R0 above and MX below")
    for row, placed in rows.items():
        placed.sort()
        for (left_column, left), (right_column, right) in zip(placed, placed[1:]):
            channel = (right[0] - left[2]) / dbu
            if not 0 < channel <= CHANNEL_MAX:
                fail(f"egt_top: channel of {channel:.2f} um between columns {left_column} and {right_column} ({row})")
    spine_bottom = max(box[3] for _, box in rows["lower"])
    spine_top = min(box[1] for _, box in rows["upper"])
    print(f"egt_top: spine {spine_bottom / dbu:.2f} to {spine_top / dbu:.2f} um")

    for name, box in rams.items():
        index = int(re.search(r"\d+", name).group())
        column = index % 4
        column_box = dict(rows["upper"])[column]
        if not (spine_bottom <= box[1] and box[3] <= spine_top):
            fail(f"egt_top: SRAM {name} is not in the spine")
        if not (column_box[0] <= box[0] and box[2] <= column_box[2]):
            fail(f"egt_top: SRAM {name} is not in column {column}")
        orient = design["components"][name]["orient"]
        wanted = "N" if design["components"][name]["master"] == floorplan["table_sram"] else "FN"
        if orient != wanted:
            fail(f"egt_top: SRAM {name} is {orient}, not {wanted}")

    halo = floorplan["sram_halo"] * dbu
    keepouts = [(x0 - halo, y0 - halo, x1 + halo, y1 + halo) for x0, y0, x1, y1 in list(rams.values()) + list(tiles.values())]
    inside = 0
    for name, component in design["components"].items():
        master = component["master"]
        if master in (tile,) + srams or master.startswith("TAPCELL") or component["x"] is None:
            continue
        width, height = sizes[master]
        x0, y0 = component["x"], component["y"]
        x1, y1 = x0 + width * dbu, y0 + height * dbu
        for box in keepouts:
            if x0 < box[2] and box[0] < x1 and y0 < box[3] and box[1] < y1:
                inside += 1
                if inside <= 5:
                    fail(f"egt_top: cell {name} inside the keep-out of a macro")
                break
    if inside > 5:
        fail(f"egt_top: {inside} cells inside macro keep-outs in all")


def check_scan(level, settings, design):
    scan = settings["scan"]
    excluded = [re.compile(pattern) for pattern in scan["exclude"]]
    plain = []
    scanned = {}
    spares = 0
    for name, component in design["components"].items():
        master = component["master"]
        if name.startswith("spare_"):
            spares += bool(re.match(r"S?DFF|SDF", master))
            continue
        if master.startswith(scan["flop"]) and not any(pattern.search(name) for pattern in excluded):
            plain.append(name)
        if master.startswith(scan["scan_flop"]):
            scanned[name] = component
    if plain:
        fail(f"{level}: {len(plain)} flops left without scan, such as {plain[0]}")
    print(f"{level}: {len(scanned)} scan flops, {spares} spare flops apart")

    # chains, balance and lockups are held to the targets by check_scan.py


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(TOP_LAYER))
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--settings")
    parser.add_argument("--lef", nargs="*", default=[])
    args = parser.parse_args()

    build = os.environ.get("BUILD", "build")
    def_file = args.def_file or f"{build}/{args.level}/placed.def"
    settings = tomllib.load(open(args.settings or f"flow/{args.level}.cfg", "rb"))
    kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
    lefs = args.lef or (
        glob.glob(f"{kit}/asap7sc7p5t_28_*_1x_220121a.lef")
        + [f"{kit}/fakeram_256x64.lef", f"{kit}/fakeram7_256x32.lef"]
        + glob.glob(f"{build}/egt_tile/views/egt_tile.lef")
    )
    if not os.path.isfile(def_file):
        sys.exit(f"{args.level}: no placed design {def_file}")
    sizes = read_lefs(lefs)
    design = read_def(def_file)

    layers = check_layers(args.level, settings)
    check_pins(args.level, design, layers)
    if args.level == "egt_tile":
        check_tile(settings, design, sizes)
    else:
        check_top(settings, design, sizes)
    check_scan(args.level, settings, design)

    if failures:
        print(f"{args.level}: floorplan check failed, {len(failures)} faults")
        sys.exit(1)
    print(f"{args.level}: floorplan check passed")


if __name__ == "__main__":
    main()
