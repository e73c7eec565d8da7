#!/usr/bin/env python3
# ============================================================================
# swap_gate.py
# Change one observable gate of a netlist
# ============================================================================

# The gate is taken where the input egr_tready meets the egr_tvalid register
# in front of that register, so the change shows at egr_tvalid on the next
# cycle. In the placed netlist it forms the take condition (egr_tready or not
# egr_tvalid), and its dual keeps egr_tvalid high after a taken beat and raises
# it on an idle cycle with egr_tready low. A gate chosen by its place in the
# text can sit in logic that reaches no port, and then there is no difference
# for the checker to find.

import argparse
import re
import sys
from collections import deque

# Two-input gates and their duals of the same size
SWAPS = {}
for size in ("x2", "x4", "x6"):
    SWAPS[f"AND2{size}"] = f"OR2{size}"
    SWAPS[f"OR2{size}"] = f"AND2{size}"
for size in ("xp33", "xp67", "x1", "x1p5", "x2"):
    SWAPS[f"NAND2{size}"] = f"NOR2{size}"
    SWAPS[f"NOR2{size}"] = f"NAND2{size}"
# The kit has no NOR2 of this size, so the next larger one stands in
SWAPS["NAND2xp5"] = "NOR2xp67"

OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK"}
CELL = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)


def base(cell_type):
    return cell_type.split("_ASAP7")[0]


def is_wire(cell_type):
    return re.match(r"(BUF|HB\d|INV|CKINV)", base(cell_type)) is not None


def is_register(cell_type):
    return re.match(r"(SDF|DFF|DHL|DLL|ASYNC)", base(cell_type)) is not None


def is_inverter(cell_type):
    return re.match(r"(INV|CKINV)", base(cell_type)) is not None


class Netlist:
    def __init__(self, text):
        self.cells = {}
        self.driver = {}
        self.loads = {}
        for match in CELL.finditer(text):
            cell_type, name, body = match[1], match[2], match[3]
            if cell_type in ("module", "input", "output", "inout", "wire", "assign"):
                continue
            pins = dict(PIN.findall(body))
            self.cells[name] = (cell_type, pins, match.start(1))
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def type_of(self, name):
        return self.cells[name][0]

    def pin(self, name, pin):
        return self.cells[name][1][pin]

    def back_through_wires(self, net):
        """Cells passed from a net back through buffers and inverters."""
        path = []
        while net in self.driver:
            name, pin = self.driver[net]
            path.append((name, pin))
            if not is_wire(self.type_of(name)):
                break
            net = self.pin(name, "A")
        return path

    def cone(self, net):
        """Combinational cells in front of a net, each with its load."""
        parent = {}
        queue = deque([(net, None)])
        while queue:
            net, load = queue.popleft()
            if net not in self.driver:
                continue
            name, pin = self.driver[net]
            cell_type, pins, _ = self.cells[name]
            if name in parent or is_register(cell_type) or pin not in ("Y", "CON", "SN"):
                continue
            parent[name] = load
            for input_pin, input_net in pins.items():
                if input_pin not in OUTPUT_PINS:
                    queue.append((input_net, name))
        return parent


def describe(netlist, name):
    return f"{name} ({base(netlist.type_of(name))})"


def main():
    parser = argparse.ArgumentParser(description="Swap one two-input gate for its dual where the change reaches a port.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--port", default="egr_tvalid", help="output port driven by a register")
    parser.add_argument("--input", default="egr_tready", help="input port that meets that register")
    arguments = parser.parse_args()

    text = open(arguments.netlist).read()
    netlist = Netlist(text)

    def fail(message):
        sys.exit(f"swap_gate.py: {message} in {arguments.netlist}")

    # Register behind the output port
    to_port = netlist.back_through_wires(arguments.port)
    if not to_port or not is_register(netlist.type_of(to_port[-1][0])):
        fail(f"no register drives {arguments.port} through buffers and inverters")
    register, register_pin = to_port[-1]
    register_pins = netlist.cells[register][1]
    if "D" not in register_pins:
        fail(f"register {register} has no D pin")
    cone = netlist.cone(register_pins["D"])

    # Gates reached from the input port through buffers and inverters
    reached = {}
    queue = deque([(arguments.input, [])])
    seen = set()
    while queue:
        net, path = queue.popleft()
        for name, pin in sorted(netlist.loads.get(net, [])):
            if name in seen:
                continue
            seen.add(name)
            cell_type = netlist.type_of(name)
            if is_wire(cell_type):
                queue.append((netlist.pin(name, "Y"), path + [name]))
            elif base(cell_type) in SWAPS and name in cone:
                reached[name] = (pin, path)

    # The other input of the gate comes from the same register
    choices = []
    for name, (pin, input_path) in reached.items():
        other = "B" if pin == "A" else "A"
        back = netlist.back_through_wires(netlist.pin(name, other))
        if back and back[-1][0] == register:
            depth, load = 0, name
            while cone[load] is not None:
                depth, load = depth + 1, cone[load]
            choices.append((depth, name, pin, input_path, other, back))
    if not choices:
        fail(f"no two-input gate joins {arguments.input} and the {arguments.port} register in front of it")
    depth, gate, pin, input_path, other, back = min(choices)

    # Swap the cell type in the text
    gate_type = netlist.type_of(gate)
    start = netlist.cells[gate][2]
    swapped = SWAPS[base(gate_type)] + gate_type[len(base(gate_type)):]
    if text[start:start + len(gate_type)] != gate_type:
        fail(f"instance {gate} not found at its place")
    open(arguments.output, "w").write(text[:start] + swapped + text[start + len(gate_type):])

    # Report
    to_d = []
    load = cone[gate]
    while load is not None:
        to_d.append(describe(netlist, load))
        load = cone[load]
    print(f"swap_gate.py: {gate} {gate_type} swapped for {swapped}")
    print(f"  pin {pin}:  {' -> '.join([arguments.input] + [describe(netlist, n) for n in input_path])} -> {gate}.{pin}")
    print(f"  pin {other}:  {register}.{back[-1][1]} -> "
          f"{' -> '.join([describe(netlist, n) for n, _ in reversed(back[:-1])] + [gate + '.' + other])}")
    print(f"  output: {' -> '.join([gate] + to_d + [register + '.D'])}")
    print(f"  port:   {register}.{register_pin} -> "
          f"{' -> '.join([describe(netlist, n) for n, _ in reversed(to_port[:-1])] + [arguments.port])}")


if __name__ == "__main__":
    main()
