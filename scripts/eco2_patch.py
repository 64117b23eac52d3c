#!/usr/bin/env python3
import argparse
import re
import sys

import eco_cones

# release 1.4: STATUS.FLUSH_ACTIVE and IDCODE version 2, built from spare gates on the
# released top's netlist

CHANGED = ["u_axi.rdata_q[2]", "u_tap.dr_q[28]", "u_tap.dr_q[29]"]


def bit(name):
    return f"v('{name}/Q')"


def all_low(names):
    return " & ".join(f"~{bit(name)}" for name in names)


# the AXI domain's reset as the reset synchronizer's bypass select drives it, high in operation
AXI_RESET = "n('u_axi_reset.u_bypass_select/Y')"

# functions of the released netlist that the new gates read, over register values
FUNCTIONS = {
    "register_decode": f"{bit('u_axi.read_state_q[0]')} & ~{bit('u_axi.read_state_q[1]')} & "
                       + all_low([f"u_axi.read_address_q[{index}]" for index in range(4, 18)]),
    "axi_reset_released": AXI_RESET,
    "index_bit3_low": f"~{bit('u_axi.read_address_q[3]')}",
    "index_bit2": bit("u_axi.read_address_q[2]"),
    "none_pending_low": all_low([f"u_flush.pending_q[{index}]" for index in range(4)]),
    "none_pending_high": all_low([f"u_flush.pending_q[{index}]" for index in range(4, 8)]),
    "capture_dr": f"~{bit('u_tap.state_q[3]')} & ~{bit('u_tap.state_q[2]')} & {bit('u_tap.state_q[1]')} & {bit('u_tap.state_q[0]')}",
    "idcode_selected": f"{bit('u_tap.ir_q[0]')} & " + all_low([f"u_tap.ir_q[{index}]" for index in range(1, 4)]),
}

# new gates: name, cell kind, input pins with their nets, output pin and net, and the
# register that the gate stands next to where it lies on that register's input path.
# A gate without one stands between its inputs' drivers and the gates already placed
# that read it, as a repeater does.
# "D:REGISTER" is the net on that register's D pin in the released netlist, and
# "OR:REGISTER" the net on the single-literal input of the OR gate that forms the
# register's next state, where a new term joins off the OR's slower inputs
GATES = [
    ("eco2_status_select_a", "NAND2", {"A": "register_decode", "B": "axi_reset_released"}, ("Y", "eco2_status_select_a_n")),
    ("eco2_status_select_b", "NAND2", {"A": "index_bit3_low", "B": "index_bit2"}, ("Y", "eco2_status_select_b_n")),
    ("eco2_status_select", "NOR2", {"A": "eco2_status_select_a_n", "B": "eco2_status_select_b_n"}, ("Y", "eco2_status_select")),
    ("eco2_flush_active", "NAND2", {"A": "none_pending_low", "B": "none_pending_high"}, ("Y", "eco2_flush_active")),
    ("eco2_read_data2", "AOI22", {"A1": "eco2_status_select_far", "A2": "eco2_flush_active",
                                  "B1": "OR:u_axi.rdata_q[2]", "B2": "OR:u_axi.rdata_q[2]"}, ("Y", "eco2_read_data2_n"),
     "OR:u_axi.rdata_q[2]"),
    ("eco2_read_data2_out", "INV", {"A": "eco2_read_data2_n"}, ("Y", "eco2_read_data2"), "OR:u_axi.rdata_q[2]"),
    ("eco2_status_select_repeater", "BUF", {"A": "eco2_status_select"}, ("Y", "eco2_status_select_far")),
    ("eco2_idcode_capture", "NAND2", {"A": "capture_dr", "B": "idcode_selected"}, ("Y", "eco2_idcode_capture_n")),
    ("eco2_idcode_bit28", "NAND2", {"A": "D:u_tap.dr_q[28]", "B": "eco2_idcode_capture_n"}, ("Y", "eco2_idcode_bit28_n"),
     "D:u_tap.dr_q[28]"),
    ("eco2_idcode_bit28_out", "INV", {"A": "eco2_idcode_bit28_n"}, ("Y", "eco2_idcode_bit28"), "D:u_tap.dr_q[28]"),
    ("eco2_idcode_bit29", "AOI22", {"A1": "capture_dr", "A2": "idcode_selected",
                                    "B1": "D:u_tap.dr_q[29]", "B2": "D:u_tap.dr_q[29]"}, ("Y", "eco2_idcode_bit29_n"),
     "D:u_tap.dr_q[29]"),
    ("eco2_idcode_bit29_out", "INV", {"A": "eco2_idcode_bit29_n"}, ("Y", "eco2_idcode_bit29"), "D:u_tap.dr_q[29]"),
]

# pins that the new gates' outputs take over
REWIRED = {
    "OR:u_axi.rdata_q[2]": "eco2_read_data2",
    "D:u_tap.dr_q[28]": "eco2_idcode_bit28",
    "D:u_tap.dr_q[29]": "eco2_idcode_bit29",
}

MASTERS = {
    "NAND2": "NAND2x1_ASAP7_75t_R",
    "NOR2": "NOR2x1_ASAP7_75t_R",
    "INV": "INVx1_ASAP7_75t_R",
    "AOI22": "AOI22x1_ASAP7_75t_R",
    "BUF": "BUFx24_ASAP7_75t_R",
}
SINGLE_INPUT = re.compile(r"^(BUF|HB|INV)")


def register_cell(netlist, register):
    for name in netlist.cells:
        if re.sub(r"\$_\w+$", "", name) == register:
            return name
    raise SystemExit(f"patch: register {register} is not in {netlist.path}")


def join_pin(netlist, place):
    # the instance and pin behind a "D:" or "OR:" name
    kind, register = place.split(":", 1)
    cell = register_cell(netlist, register)
    if kind == "D":
        return cell, "D"
    net = netlist.cells[cell][1]["D"]
    while True:
        driver, output = netlist.driver[net]
        master, pins = netlist.cells[driver]
        if SINGLE_INPUT.match(master) and not master.startswith("INV"):
            net = pins["A"]
            continue
        function = netlist.functions[master][output].replace(" ", "")
        for term in function.split("+"):
            literal = term.strip("()")
            if re.fullmatch(r"[A-Za-z]\w*", literal):
                return driver, literal
        raise SystemExit(f"patch: {driver} ({master}, {function}) ahead of {register} has no single-literal OR input")


def find_net(netlist, name, expression, values, mask):
    # nets of the released netlist with the wanted function: logic outputs first, since a
    # repair buffer's net is often a long wire towards another cone
    def pin_net(reference):
        cell, pin = reference.rsplit("/", 1)
        value, _ = netlist.evaluate(netlist.cells[cell][1][pin], values, mask, netlist.memo)
        return value
    target = eval(expression, {}, {"v": values, "n": pin_net}) & mask
    found = []
    for net, (cell, pin) in netlist.driver.items():
        value, _ = netlist.evaluate(net, values, mask, netlist.memo)
        if value == target:
            master = netlist.cells[cell][0]
            kind = 2 if master.startswith(("HB", "BUF")) else 0
            if eco_cones.SEQUENTIAL.match(master):
                kind = 1
            found.append((kind, len(netlist.sinks.get(net, ())), net, master))
    if not found:
        raise SystemExit(f"patch: no net of the released netlist computes {name}")
    found.sort()
    return found[0], len(found)


def main():
    parser = argparse.ArgumentParser(description="the ECO's spare gates and the nets they join")
    parser.add_argument("released", help="the released top's final netlist")
    parser.add_argument("patched", help="the patched RTL's synthesized netlist")
    parser.add_argument("--plan", required=True, help="Tcl plan for the ECO stage")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    functions = eco_cones.read_functions()
    hold = {"port scan_en": False}
    released = eco_cones.Netlist(args.released, functions, hold)
    patched = eco_cones.Netlist(args.patched, functions, hold)
    released.path, patched.path = args.released, args.patched
    released.sinks = {}
    for cell, (master, pins) in released.cells.items():
        for pin, net in pins.items():
            if released.driver.get(net, (None, None))[0] != cell:
                released.sinks.setdefault(net, []).append((cell, pin))
    report = []

    # the registers whose next state the patch changes, and no other
    scope = r"^(u_axi|u_tap|u_flush)\."
    changed, missing, count = eco_cones.compare(released, patched, scope, 1)
    differing = sorted(register for register, patterns, _ in changed if patterns)
    report.append(f"registers compared: {count}; next state differs: {' '.join(differing)}")
    if missing or differing != sorted(CHANGED):
        print("\n".join(report))
        raise SystemExit(f"patch: the changed registers are {differing} (missing {missing}), not {CHANGED}")

    mask = (1 << eco_cones.PATTERNS) - 1
    values = eco_cones.patterns(7)
    released.memo = {}

    # existing nets by function, and the pins where the new terms join
    nets = {}
    for name, expression in FUNCTIONS.items():
        (kind, sinks, net, master), candidates = find_net(released, name, expression, values, mask)
        nets[name] = net
        report.append(f"net {name}: {net} (driven by {master}, {sinks} sinks; {candidates} nets match)")
    joins = {}
    for place in REWIRED:
        cell, pin = join_pin(released, place)
        joins[place] = (cell, pin)
        nets[place] = released.cells[cell][1][pin]
        report.append(f"join {place}: {cell}/{pin} on {nets[place]}")

    # the gates and the new connections put into the released netlist, then every register
    # of the changed units compared with the patched netlist
    for name, kind, inputs, (pin, out), *_ in GATES:
        pins = {input_pin: nets.get(source, source) for input_pin, source in inputs.items()}
        pins[pin] = out
        released.cells[name] = (MASTERS[kind], pins)
        released.driver[out] = (name, pin)
    for place, out in REWIRED.items():
        cell, pin = joins[place]
        released.cells[cell][1][pin] = out
    changed, missing, count = eco_cones.compare(released, patched, scope, 3)
    for seed in (5, 11):
        more, _, _ = eco_cones.compare(released, patched, scope, seed)
        changed += more
    differing = sorted({register for register, patterns, _ in changed if patterns})
    report.append(f"with the spare gates: {count} registers compared with the patched netlist over three "
                  f"pattern sets, next state differs: {' '.join(differing) or 'none'}")
    if differing or missing:
        print("\n".join(report))
        raise SystemExit("patch: the spare gates do not give the patched next state")

    with open(args.plan, "w") as plan:
        plan.write("# generated by scripts/eco2_patch.py from the released and the patched netlist\n")
        plan.write("set eco_gates {\n")
        for name, kind, inputs, (pin, out), *near in GATES:
            pins = " ".join(f"{input_pin} {{{nets.get(source, source)}}}" for input_pin, source in inputs.items())
            place = f"{{{joins[near[0]][0]}}}" if near else "{}"
            plan.write(f"  {{{name} {kind} {{{pins}}} {pin} {out} {place}}}\n")
        plan.write("}\n")
        plan.write("set eco_rewired {\n")
        for place, out in REWIRED.items():
            cell, pin = joins[place]
            plan.write(f"  {{{{{cell}}} {pin} {out}}}\n")
        plan.write("}\n")
    with open(args.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))
    print(f"patch: {len(GATES)} spare gates, {len(REWIRED)} pins rewired, plan {args.plan}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
