#!/usr/bin/env python3
"""Find the registers that a functional change adds or changes, and write the next-state cones that the layout
must take from the new netlist.

Both netlists are flat gate-level Verilog from the same synthesis script. A register is new when the old netlist
has none of its name, and changed when the registers, ports and macro pins at the edge of its next-state cone
differ. The cones of those registers are written as a Tcl patch for flow/mda_top_eco/eco.tcl, without the buffers
that synthesis put on their nets, since the layout buffers them for their places.
"""

import argparse
import re
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC)")
REGISTER = re.compile(r"^(DFF|SDF)")


def read_directions(paths):
    """pin directions of every cell in the Liberty files"""
    directions = {}
    for path in paths:
        cell = None
        pin = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\")\s]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    directions.setdefault(cell, {})
                    pin = None
                    continue
                match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([^\")\s]+)\"?\s*\)", line)
                if match and cell:
                    pin = match.group(2)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if match and cell and pin:
                    directions[cell].setdefault(pin, match.group(1))
    return directions


def split_bits(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        return [part.strip() for part in expression.strip("{} ").split(",") if part.strip()]
    if expression == "":
        return []
    return [expression]


def unescape(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path, directions):
        self.path = path
        self.cells = {}
        self.ports = {}
        self.driver = {}
        self.loads = defaultdict(list)
        text = open(path).read()
        body = text[text.index(";") + 1:]
        for match in re.finditer(r"^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?([^;\s]+)\s*;", body, re.M):
            direction, _, high, low, name = match.groups()
            name = unescape(name)
            if high is None:
                self.ports[name] = direction
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    self.ports[f"{name}[{bit}]"] = direction
        instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*?)\);", re.M | re.S)
        for match in instance.finditer(body):
            master, name, connections = match.groups()
            if master in ("module", "input", "output", "inout", "wire", "assign", "endmodule"):
                continue
            name = unescape(name)
            pins = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|[^)]*?)\s*\)", connections):
                pins[pin] = [unescape(bit) for bit in split_bits(expression)]
            if master not in directions:
                sys.exit(f"eco cones: no Liberty direction for {master} ({name}) in {path}")
            self.cells[name] = (master, pins)
            for pin, bits in pins.items():
                direction = directions[master].get(pin)
                if direction is None:
                    sys.exit(f"eco cones: {master} has no pin {pin} in Liberty ({name})")
                for index, bit in enumerate(bits):
                    if direction == "output":
                        if bit in self.driver:
                            sys.exit(f"eco cones: net {bit} has two drivers in {path}")
                        self.driver[bit] = (name, pin, index)
                    else:
                        self.loads[bit].append((name, pin, index))
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port, 0)
        self.directions = directions

    def is_register(self, name):
        return bool(REGISTER.match(self.cells[name][0]))

    def source(self, net):
        """the net behind the buffers that synthesis put on a net: the layout buffers the copied cones itself"""
        for _ in range(64):
            driver = self.driver.get(net)
            if driver is None or driver[0] == "port":
                return net
            master, pins = self.cells[driver[0]]
            if not master.startswith("BUF"):
                return net
            net = pins["A"][0]
        return net

    def point(self, net):
        """the edge of a cone that a net reaches: a port, a register or macro pin, or a gate (None)"""
        driver = self.driver.get(net)
        if driver is None:
            if net in ("1'b0", "1'b1", "1'h0", "1'h1"):
                return ("const", net[-1])
            sys.exit(f"eco cones: net {net} has no driver in {self.path}")
        cell, pin, index = driver
        if cell == "port":
            return ("port", pin)
        master = self.cells[cell][0]
        if SEQUENTIAL.match(master):
            return ("reg", canonical(cell), pin)
        if master.startswith("mda_") or master.startswith("fakeregfile"):
            return ("macro", cell, f"{pin}[{index}]" if len(self.cells[cell][1][pin]) > 1 else pin)
        return None

    def cone(self, net):
        """the gates behind a net up to registers, ports and macros, and the edge points"""
        gates = []
        taken = set()
        edge = set()
        seen = set()
        stack = [net]
        while stack:
            current = self.source(stack.pop())
            if current in seen:
                continue
            seen.add(current)
            point = self.point(current)
            if point is not None:
                edge.add(point)
                continue
            cell = self.driver[current][0]
            if cell in taken:
                continue
            taken.add(cell)
            gates.append(cell)
            master, pins = self.cells[cell]
            for pin, bits in pins.items():
                if self.directions[master].get(pin) != "output":
                    stack.extend(bits)
        return gates, edge


def canonical(register):
    """a register's name without the cell kind that synthesis appends"""
    return register.split("$")[0]


def clock_root(netlist, net):
    for _ in range(64):
        driver = netlist.driver.get(net)
        if driver is None:
            break
        cell, pin, _ = driver
        if cell == "port":
            return pin
        master, pins = netlist.cells[cell]
        if not re.match(r"^(BUF|INV|HB)", master):
            sys.exit(f"eco cones: clock of a new register comes through {master} {cell}, which the ECO does not join")
        net = pins["A"][0]
    sys.exit(f"eco cones: clock net {net} does not reach a port")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="netlist the layout was built from")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--patch", required=True, help="Tcl patch to write")
    parser.add_argument("--report", required=True)
    parser.add_argument("--prefix", default="eco", help="start of the new cells' and nets' names")
    args = parser.parse_args()

    directions = read_directions(args.liberty)
    old = Netlist(args.old, directions)
    new = Netlist(args.new, directions)

    old_registers = {canonical(name): name for name in old.cells if old.is_register(name)}
    new_registers = {canonical(name): name for name in new.cells if new.is_register(name)}
    removed = sorted(set(old_registers) - set(new_registers))
    if removed:
        sys.exit(f"eco cones: {len(removed)} registers removed by the change, which the ECO does not handle: "
                 + " ".join(removed[:10]))

    added = []
    changed = []
    for key in sorted(new_registers):
        new_name = new_registers[key]
        new_d = new.cells[new_name][1]["D"][0]
        if key not in old_registers:
            added.append(key)
            continue
        old_name = old_registers[key]
        _, new_edge = new.cone(new_d)
        _, old_edge = old.cone(old.cells[old_name][1]["D"][0])
        if new_edge != old_edge:
            changed.append(key)

    # cones of the new and changed registers, gates shared between them taken once
    gates = []
    taken = set()
    edge = set()
    for key in added + changed:
        cone_gates, cone_edge = new.cone(new.cells[new_registers[key]][1]["D"][0])
        edge |= cone_edge
        for gate in cone_gates:
            if gate not in taken:
                taken.add(gate)
                gates.append(gate)
    for point in edge:
        if point[0] == "reg" and point[1] not in old_registers and point[1] not in added:
            sys.exit(f"eco cones: cone edge {point} is neither an old nor a new register")

    def reference(net):
        net = new.source(net)
        point = new.point(net)
        if point is None:
            return f"net {args.prefix}_net{net}"
        if point[0] == "reg" and point[1] in added:
            return f"net {args.prefix}_net{net}"
        if point[0] == "reg":
            return f"reg {{{old_registers[point[1]]}}} {point[2]}"
        if point[0] == "port":
            return f"port {{{point[1]}}}"
        if point[0] == "macro":
            return f"macro {point[1]} {{{point[2]}}}"
        return f"const {point[1]}"

    lines = [f"# written by scripts/eco_cones.py from {args.new} against {args.old}"]
    lines.append(f"# {len(added)} new registers, {len(changed)} changed registers, {len(gates)} gates")
    for gate in gates:
        master, pins = new.cells[gate]
        lines.append(f"eco_cell {{{args.prefix}{gate}}} {master}")
        for pin, bits in sorted(pins.items()):
            lines.append(f"eco_pin {{{args.prefix}{gate}}} {pin} {reference(bits[0])}")
    for key in added:
        name = new_registers[key]
        master, pins = new.cells[name]
        lines.append(f"eco_cell {{{name}}} {master}")
        for pin, bits in sorted(pins.items()):
            direction = directions[master][pin]
            if pin == "CLK":
                lines.append(f"eco_pin {{{name}}} CLK clock {clock_root(new, bits[0])}")
            elif direction == "output":
                lines.append(f"eco_pin {{{name}}} {pin} net {args.prefix}_net{bits[0]}")
            else:
                lines.append(f"eco_pin {{{name}}} {pin} {reference(bits[0])}")
    for key in changed:
        name = old_registers[key]
        d_net = new.cells[new_registers[key]][1]["D"][0]
        lines.append(f"eco_next_state {{{name}}} {reference(d_net)}")
    with open(args.patch, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    with open(args.report, "w") as handle:
        handle.write(f"new registers      {len(added)}\n")
        handle.write(f"changed registers  {len(changed)}\n")
        handle.write(f"cone gates         {len(gates)}\n")
        kinds = defaultdict(int)
        for point in edge:
            kinds[point[0]] += 1
        handle.write("cone edge          " + ", ".join(f"{kinds[k]} {k}" for k in sorted(kinds)) + "\n")
        for key in added:
            handle.write(f"new      {key}\n")
        for key in changed:
            handle.write(f"changed  {key}\n")
    print(f"eco cones: {len(added)} new registers, {len(changed)} changed, {len(gates)} gates in their cones")


if __name__ == "__main__":
    main()
