#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "scripts"))
from check_spares import kit_lefs, lef_macros


def moved(text, name):
    pattern = re.compile(r"(- " + re.escape(name) + r" \S+ .*?\+ FIXED \( )(\d+)( \d+ \))")
    result, count = pattern.subn(lambda match: match.group(1) + str(int(match.group(2)) + 54) + match.group(3), text, 1)
    assert count == 1, name
    return result


def resized(text, name):
    pattern = re.compile(r"(- " + re.escape(name) + r" )NAND2x1_ASAP7_75t_R")
    result, count = pattern.subn(r"\1NAND2x2_ASAP7_75t_R", text, 1)
    assert count == 1, name
    return result


def connected_to_chain(text, name, flop):
    # the spare's output joins the net that the flop's QN drives
    flop_pin = f"( {def_name(flop)} QN )"
    assert text.count(flop_pin) == 1, flop
    return text.replace(flop_pin, f"{flop_pin} ( {name} Y )", 1)


def def_name(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def chained(text, flop, spare):
    # the spare flop goes into the chain behind the flop: the flop's QN drives the spare's SI,
    # and the spare's QN drives what the flop's QN drove
    nets_at = text.index("\nNETS")
    head, nets = text[:nets_at], text[nets_at:]
    statements = nets.split(";\n")
    flop_pin = f"( {def_name(flop)} QN )"
    spare_input = f"( {spare} SI ) "
    found = 0
    for index, statement in enumerate(statements):
        if flop_pin in statement:
            statements[index] = statement.replace(flop_pin, f"( {spare} QN )")
            found += 1
        elif spare_input in statement:
            statements[index] = statement.replace(spare_input, "")
    assert found == 1, flop
    nets = ";\n".join(statements)
    nets = nets.replace("\nEND NETS", f"\n    - spare_hop {flop_pin} ( {spare} SI ) + USE SIGNAL ;\nEND NETS", 1)
    return head + nets


def read_used(path):
    rows = [line.split() for line in open(path) if line.strip() and not line.startswith("#")]
    assert rows, path
    return rows


def first_used(rows):
    # a spare that the table connects to a net of the design, not only to its tie net
    for name, pin, net in rows:
        if net != "-" and not net.endswith("_low"):
            return name
    raise SystemExit("the table of used spares connects no spare to a net of the design")


def unlisted(rows, name):
    # every row of the spare is dropped, while the layout keeps its connections
    kept = [row for row in rows if row[0] != name]
    return "# spare pins that the ECO connects: instance pin net\n" + "".join(" ".join(row) + "\n" for row in kept)


def tied(text, name):
    # the spare's pins back on its group's tie net as the spare stage left them: inputs tied, outputs open
    master = re.search(r"\n    - " + re.escape(name) + r" (\S+) ", text).group(1)
    pins = lef_macros(kit_lefs())[master]["pins"]
    group = "_".join(name.split("_")[:2])
    nets_at = text.index("\nNETS")
    head, nets = text[:nets_at], text[nets_at:]
    statements = nets.split(";\n")
    found = 0
    for index, statement in enumerate(statements):
        statement = re.sub(r"\( " + re.escape(name) + r" \S+ \) ?", "", statement)
        if re.match(r"\s*- " + re.escape(group) + r"_low ", statement):
            inputs = "".join(f"( {name} {pin} ) " for pin, direction in pins.items() if direction == "INPUT")
            statement = statement.replace(f"- {group}_low ", f"- {group}_low {inputs}", 1)
            found += 1
        statements[index] = statement
    assert found == 1, group
    return head + ";\n".join(statements)


def first_flop(text):
    # a chained flop of the design, by its QN on a net
    match = re.search(r"\n    - (\S+) SDFH\w+ ", text)
    assert match
    return match.group(1).replace("\\", "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--out", required=True)
    parser.add_argument("--group", required=True, help="the spare group whose cells are spoilt")
    parser.add_argument("--used", help="the table of spares that a metal-only fix connects")
    args = parser.parse_args()
    text = pathlib.Path(args.def_file).read_text()
    gate = f"{args.group}_nand2x1_1"
    flop = f"{args.group}_flop_sdfhx1_0"
    chained_flop = first_flop(text)
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "moved.def").write_text(moved(text, gate))
    (out / "resized.def").write_text(resized(text, gate))
    (out / "connected.def").write_text(connected_to_chain(text, gate, chained_flop))
    (out / "chained.def").write_text(chained(text, chained_flop, flop))
    print(f"bad layouts: {gate} moved, resized and connected, {flop} chained after {chained_flop}, in {out}")
    if args.used:
        rows = read_used(args.used)
        spare = first_used(rows)
        (out / "unlisted.txt").write_text(unlisted(rows, spare))
        (out / "tied.def").write_text(tied(text, spare))
        print(f"bad layouts: {spare} left out of the table and tied again, in {out}")


if __name__ == "__main__":
    main()
