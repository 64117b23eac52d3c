#!/usr/bin/env python3
import argparse
import gzip
import os
import random
import re
import sys

PATTERNS = 8192
KIT_LIBS = "platforms/asap7/lib/NLDM"
SEQUENTIAL = re.compile(r"^(S?DFF|SDF|DLL|DHL|ICG|ASYNC|DFFASR)")
CELL = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*;\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*?)\s*\)")


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_functions():
    # output pin functions of every combinational kit cell, typical corner
    folder = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), KIT_LIBS)
    functions = {}
    for entry in sorted(os.listdir(folder)):
        if "_TT_" not in entry or not entry.endswith(".lib.gz"):
            continue
        cell = pin = None
        with gzip.open(os.path.join(folder, entry), "rt") as handle:
            for line in handle:
                found = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    functions.setdefault(cell, {})
                    continue
                found = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r'\s*function\s*:\s*"(.*)"\s*;', line)
                if found and cell and pin:
                    functions[cell][pin] = found.group(1)
    return functions


def python_expression(function):
    text = function.replace("!", " ~").replace("*", " & ").replace("+", " | ").replace("^", " ^ ")
    text = re.sub(r"\b([A-Za-z_]\w*)\b", r"p['\1']", text)
    return text


def read_netlist(path):
    # cells with their pin connections, and the assigns, of a flat structural netlist
    text = open(path).read()
    body = text[text.index(";", text.index("module")) + 1:]
    cells = {}
    assigns = []
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("input", "output", "wire", "inout", "endmodule", "//")):
            continue
        if statement.startswith("assign"):
            left, right = statement[len("assign"):].split("=", 1)
            assigns.append((clean(left), clean(right)))
            continue
        found = CELL.match(statement + ";")
        if not found:
            continue
        master, name, pins = found.groups()
        cells[clean(name)] = (master, {pin: clean(net) for pin, net in PIN.findall(pins + " ")})
    return cells, assigns


class Netlist:
    def __init__(self, path, functions, hold):
        self.cells, assigns = read_netlist(path)
        self.functions = functions
        self.driver = {}
        self.alias = {}
        for left, right in assigns:
            self.alias[left] = right
        for name, (master, pins) in self.cells.items():
            outputs = functions.get(master)
            for pin, net in pins.items():
                if outputs and pin in outputs and not SEQUENTIAL.match(master):
                    self.driver[net] = (name, pin)
                elif SEQUENTIAL.match(master) and pin in ("Q", "QN"):
                    self.driver[net] = (name, pin)
        self.hold = hold

    def registers(self, pattern):
        return sorted(name for name, (master, pins) in self.cells.items()
                      if SEQUENTIAL.match(master) and not master.startswith("ICG") and "D" in pins
                      and re.search(pattern, name))

    def source_name(self, net):
        # a cone input named so that both netlists agree: a register's output or a port
        net = self.alias.get(net, net)
        if net in self.driver:
            name, pin = self.driver[net]
            master = self.cells[name][0]
            if SEQUENTIAL.match(master):
                register = re.sub(r"\$_\w+$", "", name)
                return f"{register}/{'Q' if pin == 'QN' else pin}", pin == "QN"
            return None, False
        return f"port {net}", False

    def evaluate(self, net, values, mask, memo):
        # value over the patterns and the cone's inputs
        net = self.alias.get(net, net)
        if net in memo:
            return memo[net]
        if net in ("1'b0", "1'h0"):
            return 0, frozenset()
        if net in ("1'b1", "1'h1"):
            return mask, frozenset()
        source, inverted = self.source_name(net)
        if source is not None:
            if source in self.hold:
                value, inputs = (mask if self.hold[source] else 0), frozenset()
            else:
                value, inputs = values(source), frozenset([source])
            memo[net] = (value ^ mask if inverted else value, inputs)
            return memo[net]
        name, pin = self.driver[net]
        master, pins = self.cells[name]
        function = self.functions[master][pin].strip()
        if function in ("0", "1"):
            memo[net] = (mask if function == "1" else 0, frozenset())
            return memo[net]
        arguments = {}
        inputs = frozenset()
        for other in set(re.findall(r"[A-Za-z_]\w*", function)):
            arguments[other], more = self.evaluate(pins[other], values, mask, memo)
            inputs |= more
        memo[net] = (eval(python_expression(function), {}, {"p": arguments}) & mask, inputs)
        return memo[net]

    def next_state(self, register, values, mask, memo):
        # the value the register holds after the edge, in functional mode (scan enable low)
        master, pins = self.cells[register]
        return self.evaluate(pins["D"], values, mask, memo)


def patterns(seed):
    # random cone inputs; the bits of one bus share a bias in each pattern, so that
    # wide decodes of an address or a state are met as often as single bits
    cache = {}
    biases = {}

    def values(source):
        if source not in cache:
            bus = re.sub(r"\[\d+\]", "", source)
            if bus not in biases:
                local = random.Random(f"{seed}:bias:{bus}")
                biases[bus] = [local.choice((0.02, 0.1, 0.5, 0.9, 0.98)) for _ in range(PATTERNS)]
            local = random.Random(f"{seed}:{source}")
            word = 0
            for index, bias in enumerate(biases[bus]):
                if local.random() < bias:
                    word |= 1 << index
            cache[source] = word
        return cache[source]
    return values


def compare(old, new, pattern, seed):
    # registers whose next state differs between the two netlists, by random simulation
    mask = (1 << PATTERNS) - 1
    values = patterns(seed)
    old_registers = {re.sub(r"\$_\w+$", "", name): name for name in old.registers(pattern)}
    new_registers = {re.sub(r"\$_\w+$", "", name): name for name in new.registers(pattern)}
    changed = []
    missing = sorted(set(old_registers) ^ set(new_registers))
    old_memo, new_memo = {}, {}
    for register in sorted(set(old_registers) & set(new_registers)):
        before, old_sources = old.next_state(old_registers[register], values, mask, old_memo)
        after, new_sources = new.next_state(new_registers[register], values, mask, new_memo)
        if before != after or old_sources != new_sources:
            changed.append((register, bin(before ^ after).count("1"), sorted(old_sources ^ new_sources)))
    return changed, missing, len(old_registers)


def main():
    parser = argparse.ArgumentParser(description="next-state functions of two netlists compared register by register")
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--registers", default=".", help="regular expression on register names")
    parser.add_argument("--hold", action="append", default=[], help="SOURCE=0|1 held constant, such as 'port scan_en=0'")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--expect", action="append", default=[], help="a register that must differ; any other must not")
    args = parser.parse_args()
    functions = read_functions()
    hold = {}
    for item in args.hold:
        source, value = item.rsplit("=", 1)
        hold[source] = value == "1"
    old = Netlist(args.old, functions, hold)
    new = Netlist(args.new, functions, hold)
    changed, missing, count = compare(old, new, args.registers, args.seed)
    print(f"cones: {count} registers compared over {PATTERNS} random patterns")
    for register, patterns_differ, sources in changed:
        extra = f", inputs only in one: {' '.join(sources)}" if sources else ""
        print(f"changed: {register} differs in {patterns_differ} patterns{extra}")
    for register in missing:
        print(f"missing: {register} is in one netlist only")
    if args.expect:
        found = {register for register, _, _ in changed}
        wrong = (found ^ set(args.expect)) | set(missing)
        if wrong:
            print(f"cones FAIL: {len(wrong)} registers other than expected: {' '.join(sorted(wrong))}")
            return 1
        print("cones PASS: exactly the expected registers differ")
    return 0


if __name__ == "__main__":
    sys.exit(main())
