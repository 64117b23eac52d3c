#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys
import tomllib

from check_floorplan import read_def

KIT_LEFS = "platforms/asap7/lef/asap7sc7p5t_28_{}_1x_220121a.lef"
ORIENTS = {"R0": "N", "MX": "FS", "MY": "FN", "R180": "S"}
PHYSICAL = ("FILLER", "DECAP", "TAPCELL")
REGISTER = re.compile(r"^(S?DFF|SDF|DLL|DHL|ICG)")


def lef_macros(paths):
    # size and signal pins with their direction of each macro
    macros = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"size": None, "pins": {}}
            elif name and words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION":
                macros[name]["pins"][pin] = words[1]
            elif name and pin and words[0] == "USE" and words[1].rstrip(";") in ("POWER", "GROUND"):
                macros[name]["pins"].pop(pin, None)
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return macros


def kit_lefs():
    flow = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    return [os.path.join(flow, KIT_LEFS.format(vt)) for vt in ("R", "L", "SL")]


def read_rows(path):
    rows = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("ROW "):
                words = line.split()
                x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                rows.append((x, y, x + count * step))
            elif line.startswith("COMPONENTS"):
                break
    return rows


def clock_nets(path):
    nets = set()
    section = False
    statement = ""
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS"):
                section = True
                continue
            if section and line.startswith("END NETS"):
                break
            if section:
                statement += line
                if line.rstrip().endswith(";"):
                    if "+ USE CLOCK" in statement:
                        nets.add(statement.split()[1].replace("\\", ""))
                    statement = ""
    return nets


def grid(level, settings, design, rows, tile_size):
    # groups that the spare stage lays out: the region's grid, and the columns up the channels
    spares = settings["spares"]
    dbu = design["dbu"]
    x0 = min(row[0] for row in rows)
    x1 = max(row[2] for row in rows)
    y0 = min(row[1] for row in rows)
    y1 = max(row[1] for row in rows) + round(0.27 * dbu)
    tiles = [(component["x"], component["y"], component["x"] + tile_size[0] * dbu, component["y"] + tile_size[1] * dbu)
             for component in design["components"].values() if component["master"] == settings["floorplan"].get("tile")]
    if spares["region"] == "spine":
        middle = (y0 + y1) / 2
        for tile in tiles:
            if tile[3] < middle:
                y0 = max(y0, tile[3])
            else:
                y1 = min(y1, tile[1])
    columns = max(1, round((x1 - x0) / (spares["pitch"][0] * dbu)))
    lines = max(1, round((y1 - y0) / (spares["pitch"][1] * dbu)))
    groups = columns * lines
    if "channel_pitch" in spares:
        for bottom in sorted({tile[1] for tile in tiles}):
            row = sorted(tile for tile in tiles if tile[1] == bottom)
            groups += (len(row) - 1) * max(1, round((row[0][3] - bottom) / (spares["channel_pitch"] * dbu)))
    return groups + len(spares.get("extra_points", [])) // 2 + ("west_flops" in spares)


def expected_flops(settings, groups):
    spares = settings["spares"]
    return groups * len(spares["flops"]) + len(spares.get("west_flops", []))


def group_of(name):
    return "_".join(name.split("_")[:2])


def read_list(path):
    listed = {}
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        name, master, x, y, orient, group = line.split()
        listed[name] = {"master": master, "x": int(x), "y": int(y), "orient": ORIENTS.get(orient, orient), "group": group}
    if not listed:
        raise SystemExit(f"{path}: no spare listed")
    return listed


def read_used(path):
    # the spares that a metal-only fix connects: instance pin net, "-" for an open pin
    if not os.path.exists(path):
        raise SystemExit(f"{path} is missing")
    used = {}
    for number, line in enumerate(open(path), 1):
        if line.startswith("#") or not line.strip():
            continue
        words = line.replace("\\", "").split()
        if len(words) != 3:
            raise SystemExit(f"{path}:{number}: cannot read '{line.strip()}'")
        name, pin, net = words
        if pin in used.get(name, {}):
            raise SystemExit(f"{path}:{number}: {name}/{pin} is listed twice")
        used.setdefault(name, {})[pin] = net
    if not used:
        raise SystemExit(f"{path}: no used spare listed")
    return used


def is_tie_net(net):
    return net.startswith("spare_") and net.endswith("_low")


def check(level, settings, design, rows, listed, macros, clocks, tile_size, used=None):
    used = used or {}
    faults = []
    dbu = design["dbu"]
    components = design["components"]

    # each spare as the spare stage made it
    for name, spare in listed.items():
        component = components.get(name)
        if component is None:
            faults.append(f"{name} is gone")
            continue
        if component["master"] != spare["master"]:
            faults.append(f"{name} is a {component['master']}, not a {spare['master']}")
        if (component["x"], component["y"], component["orient"]) != (spare["x"], spare["y"], spare["orient"]):
            faults.append(f"{name} stands at {component['x']:.0f} {component['y']:.0f} {component['orient']}, "
                          f"not {spare['x']} {spare['y']} {spare['orient']}")
        if component["status"] != "FIXED":
            faults.append(f"{name} is {component['status']}, not FIXED")
    for name in components:
        if name.startswith("spare_") and name not in listed:
            faults.append(f"{name} is not in the spare list")

    # inputs on the group's tie-low net alone, outputs open but the tie's
    seen = {}
    for net, members in design["nets"].items():
        for instance, pin in members:
            if instance not in listed:
                continue
            group = listed[instance]["group"]
            seen[(instance, pin)] = net
            if net != f"{group}_low" and instance not in used:
                faults.append(f"{instance}/{pin} is on {net}")
        if is_tie_net(net):
            for instance, pin in members:
                if instance == "PIN" or not instance.startswith(net[:-4] + "_"):
                    faults.append(f"{net} reaches {instance}/{pin}")
    for name in used:
        if name not in listed:
            faults.append(f"{name} is in the table of used spares but not in the spare list")
    for name, spare in listed.items():
        pins = macros.get(spare["master"], {}).get("pins")
        if not pins:
            faults.append(f"{name}: no pins known for {spare['master']}")
            continue

        # a used spare: the table's net on every signal pin, and no output on a tie net
        if name in used:
            for pin, direction in pins.items():
                want = used[name].get(pin)
                got = seen.get((name, pin), "-")
                if want is None:
                    faults.append(f"{name}/{pin} is not in the table of used spares")
                elif got != want:
                    faults.append(f"{name}/{pin} is on {'no net' if got == '-' else got}, not {want} as the table lists")
                elif direction != "INPUT" and name != f"{spare['group']}_tie" and is_tie_net(got):
                    faults.append(f"{name}/{pin} drives the tie net {got}")
            for pin in used[name]:
                if pin not in pins:
                    faults.append(f"{name} has no signal pin {pin}, which the table lists")
            continue

        for pin, direction in pins.items():
            tie = name == f"{spare['group']}_tie"
            if direction == "INPUT" or tie:
                if (name, pin) not in seen:
                    faults.append(f"{name}/{pin} is not on {spare['group']}_low")
            elif (name, pin) in seen:
                faults.append(f"{name}/{pin} drives {seen[(name, pin)]}")

    # reach: registers and logic cells, clock tree and physical cells aside
    boxes = {}
    for name, spare in listed.items():
        width, height = macros[spare["master"]]["size"]
        box = (spare["x"] / dbu, spare["y"] / dbu, spare["x"] / dbu + width, spare["y"] / dbu + height)
        old = boxes.get(spare["group"], box)
        boxes[spare["group"]] = (min(old[0], box[0]), min(old[1], box[1]), max(old[2], box[2]), max(old[3], box[3]))
    tree = set()
    for net, members in design["nets"].items():
        if net in clocks:
            for instance, pin in members:
                if instance != "PIN" and not REGISTER.match(components.get(instance, {}).get("master", "")):
                    tree.add(instance)
    reach = settings["spares"]["reach"]
    counted = 0
    worst = (0.0, None)
    beyond = []
    for name, component in components.items():
        master = component["master"]
        if name in listed or name in tree or master.startswith(PHYSICAL) or master not in macros:
            continue
        if macros[master]["size"] is None or max(macros[master]["size"]) > 5.0:
            continue
        width, height = macros[master]["size"]
        x = component["x"] / dbu + width / 2
        y = component["y"] / dbu + height / 2
        nearest = min(math.hypot(max(box[0] - x, 0, x - box[2]), max(box[1] - y, 0, y - box[3]))
                      for box in boxes.values())
        counted += 1
        if nearest > worst[0]:
            worst = (nearest, name)
        if nearest > reach:
            beyond.append(name)
    flops = sum(1 for name in listed if "_flop_" in name)
    print(f"{level}: {len(boxes)} spare groups, {len(listed)} spare cells, {flops} spare flops; "
          f"{counted} registers and logic cells, farthest {worst[0]:.1f} um from a group ({worst[1]}), "
          f"{len(beyond)} beyond {reach} um")
    if used:
        touched = [listed[name]["group"] for name in used if name in listed]
        print(f"{level}: {len(touched)} spare cells used, in {len(set(touched))} of the {len(boxes)} groups; "
              f"every group counts for reach, used or not")
    if beyond:
        faults.append(f"{len(beyond)} cells lie beyond {reach} um of a spare group, such as {beyond[0]}")
    expected = grid(level, settings, design, rows, tile_size)
    if len(boxes) != expected:
        faults.append(f"{len(boxes)} spare groups, not the {expected} that the spare grid gives")
    return [f"{level}: {fault}" for fault in faults]


def tile_size_of(build, level):
    if level != "egt_top":
        return (0.0, 0.0)
    lef = f"{build}/egt_tile/views/egt_tile.lef"
    size = lef_macros([lef]).get("egt_tile", {}).get("size")
    if size is None:
        raise SystemExit(f"{lef}: no size for egt_tile")
    return size


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["egt_tile", "egt_top"])
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--list", help="the spare stage's list")
    parser.add_argument("--used", help="the table of spares that a metal-only fix connects")
    parser.add_argument("--write", help="the hand-off list of spare cells, in um")
    args = parser.parse_args()

    build = os.environ.get("BUILD", "build")
    settings = tomllib.load(open(f"flow/{args.level}.cfg", "rb"))
    def_file = args.def_file or f"{build}/{args.level}/final.def"
    listed = read_list(args.list or f"{build}/{args.level}/spares.txt")
    used = read_used(args.used) if args.used else {}
    design = read_def(def_file)
    faults = check(args.level, settings, design, read_rows(def_file), listed, lef_macros(kit_lefs()), clock_nets(def_file),
                   tile_size_of(build, args.level), used)
    if args.write and not faults:
        dbu = design["dbu"]
        with open(args.write, "w") as handle:
            handle.write(f"# spare cells of {args.level} from {def_file}: group name master x y (um, lower left) orientation use\n")
            if used:
                handle.write(f"# use: used for the {len(used)} cells that {args.used} connects, free for the tied ones\n")
            else:
                handle.write("# use: free for every cell, since none is connected\n")
            for name, spare in sorted(listed.items(), key=lambda item: (item[1]["group"], item[0])):
                handle.write(f"{spare['group']} {name} {spare['master']} {spare['x'] / dbu:.3f} {spare['y'] / dbu:.3f} "
                             f"{spare['orient']} {'used' if name in used else 'free'}\n")
        print(f"{args.level}: wrote {args.write}")
    for fault in faults[:20]:
        print(f"FAIL {fault}")
    if faults:
        print(f"{args.level}: spare check failed, {len(faults)} faults")
        sys.exit(1)
    print(f"{args.level}: spare check passed")


if __name__ == "__main__":
    main()
