#!/usr/bin/env python3
import argparse
import re
import sys


def lef_view(path):
    # outline and every pin's layer and shapes of a macro abstract
    text = open(path).read()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M)
    if not size:
        sys.exit(f"compare_pins: no SIZE in {path}")
    pins = {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        shapes = re.findall(r"LAYER\s+(\S+)\s*;|RECT\s+([-\d.\s]+);", body)
        pins[name] = tuple((layer, " ".join(rect.split())) for layer, rect in shapes)
    return (float(size.group(1)), float(size.group(2))), pins


def def_view(path):
    # die area and every pin's layer, shape and place of a routed layout
    text = open(path).read()
    die = re.search(r"^DIEAREA\s+(.*?);", text, re.M)
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.M | re.S)
    if not die or not section:
        sys.exit(f"compare_pins: no DIEAREA or PINS in {path}")
    pins = {}
    for entry in section.group(1).split(";\n"):
        name = re.search(r"-\s+(\S+)", entry)
        if not name:
            continue
        shapes = re.findall(r"\+\s+LAYER\s+(\S+)\s+(\([^)]*\)\s*\([^)]*\))|\+\s+(?:PLACED|FIXED)\s+(\([^)]*\)\s*\S+)", entry)
        pins[name.group(1)] = tuple(" ".join(" ".join(part).split()) for part in shapes)
    return " ".join(die.group(1).split()), pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("released")
    parser.add_argument("built")
    args = parser.parse_args()
    reader = lef_view if args.released.endswith(".lef") else def_view
    old_outline, old_pins = reader(args.released)
    new_outline, new_pins = reader(args.built)
    faults = []
    if old_outline != new_outline:
        faults.append(f"outline {old_outline} became {new_outline}")
    for name in sorted(set(old_pins) | set(new_pins)):
        if old_pins.get(name) != new_pins.get(name):
            faults.append(f"pin {name}: {old_pins.get(name)} became {new_pins.get(name)}")
    for fault in faults[:20]:
        print(fault)
    print(f"{args.built}: outline {new_outline}, {len(new_pins)} pins against {len(old_pins)} of {args.released}: "
          f"{len(faults)} differences")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
