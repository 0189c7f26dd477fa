#!/usr/bin/env python3
"""Functional ECO planner"""

import argparse
import hashlib
import re
import sys
from collections import defaultdict

ASSIGN_LINE = re.compile(r"^  assign (.+) = (.+);$")
CELL_LINE = re.compile(r"^  (\S+)\s+(\\\S+|\S+)\s*\($")
PIN_LINE = re.compile(r"^\s*\.(\w+)\((.*)\),?$")
PORT_LINE = re.compile(r"^  (input|output|inout) (?:\[(\d+):(\d+)\] )?(\S+);$")
WIRE_LINE = re.compile(r"^  wire \[(\d+):(\d+)\] (\\\S+|\S+)\s*;$")
COMMUTATIVE = {"$_AND_", "$_OR_", "$_XOR_", "$_NAND_", "$_NOR_", "$_XNOR_"}
OUTPUT_PINS = {"Y", "QN", "Q", "H", "L", "GCLK", "CON", "SN", "rd_out"}


def fail(message):
    print(f"cone_diff: FAIL {message}")
    sys.exit(1)


def bits(expression, widths=None):
    """Split a connection into single-bit net names"""
    expression = expression.strip()
    if expression.startswith("{"):
        result = []
        for part in expression[1:-1].split(","):
            result.extend(bits(part, widths))
        return result
    match = re.fullmatch(r"(\d+)'b([01xz]+)", expression)
    if match:
        return [f"constant:{bit}" for bit in match.group(2).rjust(int(match.group(1)), match.group(2)[0])]
    if re.fullmatch(r"\d+'[hd][0-9a-fA-FxzXZ]+", expression):
        fail(f"constant {expression} in a connection")
    match = re.fullmatch(r"(\\\S+|[\w$.]+)\s*(?:\[(\d+)(?::(\d+))?\])?", expression)
    if not match:
        fail(f"cannot read the connection {expression}")
    name, high, low = match.groups()
    name = name.lstrip("\\").strip()
    if high is None and widths and name in widths:
        high, low = widths[name]
    if high is None:
        return [name]
    if low is None:
        return [f"{name}[{high}]"]
    step = -1 if int(high) >= int(low) else 1
    return [f"{name}[{i}]" for i in range(int(high), int(low) + step, step)]


class Netlist:
    """A flat mapped netlist: cells with pin connections, and ports"""

    def __init__(self, path):
        self.path = path
        self.cells = {}
        self.ports = {}
        self.widths = {}
        cell = None
        for line in open(path):
            line = line.rstrip("\n")
            match = WIRE_LINE.match(line)
            if match:
                self.widths[match.group(3).lstrip("\\")] = (match.group(1), match.group(2))
                continue
            match = PORT_LINE.match(line)
            if match:
                direction, high, low, name = match.groups()
                if high is not None:
                    self.widths[name] = (high, low)
                if high is None:
                    self.ports[name] = direction
                else:
                    for i in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        self.ports[f"{name}[{i}]"] = direction
                continue
            match = ASSIGN_LINE.match(line)
            if match:
                targets, sources = bits(match.group(1), self.widths), bits(match.group(2), self.widths)
                if len(targets) != len(sources):
                    fail(f"{path}: cannot read {line.strip()}")
                for target, source in zip(targets, sources):
                    self.cells[f"assign:{target}"] = {"master": "$_BUF_", "pins": {"A": source, "Y": target}}
                continue
            match = CELL_LINE.match(line)
            if match:
                master, name = match.groups()
                cell = name.lstrip("\\")
                self.cells[cell] = {"master": master, "pins": {}}
                continue
            if cell is not None:
                match = PIN_LINE.match(line)
                if match:
                    pin, expression = match.groups()
                    net = bits(expression, self.widths)
                    if len(net) == 1:
                        self.cells[cell]["pins"][pin] = net[0]
                    else:
                        for position, bit in enumerate(net):
                            self.cells[cell]["pins"][f"{pin}[{len(net) - 1 - position}]"] = bit
                elif line.strip() == ");":
                    cell = None
        if not self.cells:
            fail(f"no cells read from {path}")
        self.driver = {}
        self.loads = defaultdict(list)
        for name, cell in self.cells.items():
            for pin, net in cell["pins"].items():
                if is_output(cell["master"], pin):
                    if net in self.driver:
                        fail(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def kind(self, name):
        master = self.cells[name]["master"]
        if "DFF" in master or "SDF" in master:
            return "register"
        if master.startswith("ICG") or master.startswith("DLL") or master.startswith("DHL"):
            return "register"
        if master.startswith("fakeram"):
            return "macro"
        if master.startswith("TIE"):
            return "tie"
        return "gate"


def is_output(master, pin):
    if master.startswith("fakeram"):
        return pin.startswith("rd_out")
    return pin in OUTPUT_PINS


def is_clock(master, pin):
    return pin in ("CLK", "C") or (master.startswith("fakeram") and pin == "clk")


def register_base(name):
    """The register's name without the cell type that synthesis appends"""
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


class Cones:
    """Structural signatures of every net, from the boundaries: registers, macros, ports and ties"""

    def __init__(self, netlist, names=None, kept=()):
        self.netlist = netlist
        self.names = names if names is not None else {}
        self.kept = set(kept)
        self.memo = {}

    def boundary(self, net):
        netlist = self.netlist
        if net.startswith("constant:"):
            return f"tie:{net[9:]}"
        if net in self.kept:
            return f"net:{net}"
        if net in netlist.ports and netlist.ports[net] == "input":
            return f"port:{net}"
        if net not in netlist.driver:
            return f"undriven:{net}"
        cell, pin = netlist.driver[net]
        kind = netlist.kind(cell)
        if kind == "register":
            return f"register:{self.names.get(register_base(cell), '?')}:{pin}"
        if kind == "macro":
            return f"macro:{cell}:{pin}"
        if kind == "tie":
            return "tie:1" if netlist.cells[cell]["master"].startswith("TIEHI") else "tie:0"
        return None

    def signature(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            boundary = self.boundary(current)
            if boundary is not None:
                self.memo[current] = boundary
                stack.pop()
                continue
            cell, out_pin = self.netlist.driver[current]
            pins = self.netlist.cells[cell]["pins"]
            inputs = sorted((pin, source) for pin, source in pins.items() if not is_output(self.netlist.cells[cell]["master"], pin))
            waiting = [source for _, source in inputs if source not in self.memo]
            if waiting:
                stack.extend(waiting)
                continue
            master = self.netlist.cells[cell]["master"]
            if master == "$_BUF_":
                self.memo[current] = self.memo[inputs[0][1]]
                stack.pop()
                continue
            if master.lstrip("\\") in COMMUTATIVE:
                terms = sorted(self.memo[source] for _, source in inputs)
            else:
                terms = [f"{pin}={self.memo[source]}" for pin, source in inputs]
            text = master + "." + out_pin + "(" + ",".join(terms) + ")"
            self.memo[current] = "g:" + hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return self.memo[net]

    def cone(self, net):
        """The gates that drive a net, up to the boundaries"""
        gates = []
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen or self.boundary(current) is not None:
                continue
            seen.add(current)
            cell, _ = self.netlist.driver[current]
            gates.append(cell)
            for pin, source in self.netlist.cells[cell]["pins"].items():
                if not is_output(self.netlist.cells[cell]["master"], pin):
                    stack.append(source)
        return gates


def endpoints(netlist):
    """Every register and macro input, and every output port, with the net that reaches it"""
    result = {}
    for name, cell in netlist.cells.items():
        kind = netlist.kind(name)
        if kind not in ("register", "macro"):
            continue
        key = register_base(name) if kind == "register" else name
        for pin, net in cell["pins"].items():
            if not is_output(cell["master"], pin):
                result[(key, pin)] = net
    for port, direction in netlist.ports.items():
        if direction == "output":
            result[("port", port)] = port
    return result


def output_reach(netlist, registers, bases, names):
    """The matched endpoints that each register's output reaches through gates"""
    table = defaultdict(list)
    for base in bases:
        cell = netlist.cells[registers[base]]
        reached = set()
        seen = set()
        stack = [net for pin, net in cell["pins"].items() if is_output(cell["master"], pin)]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in netlist.ports and netlist.ports[net] == "output":
                reached.add(f"port:{net}")
            for load, pin in netlist.loads.get(net, []):
                kind = netlist.kind(load)
                if kind == "gate":
                    stack.extend(source for out, source in netlist.cells[load]["pins"].items() if is_output(netlist.cells[load]["master"], out))
                elif kind == "register":
                    name = names.get(register_base(load))
                    if name is not None:
                        reached.add(f"register:{name}:{pin}")
                else:
                    reached.add(f"{kind}:{load}:{pin}")
        table[cell["master"] + ":" + ",".join(sorted(reached))].append(base)
    return table


def match_registers(old, new):
    """Map each register of the patched netlist to the released one of the same function"""
    old_registers = {register_base(name): name for name in old.cells if old.kind(name) == "register"}
    new_registers = {register_base(name): name for name in new.cells if new.kind(name) == "register"}
    if len(old_registers) != sum(1 for name in old.cells if old.kind(name) == "register"):
        fail(f"two registers of {old.path} share a name")
    if sorted(old.ports) != sorted(new.ports):
        fail("the ports differ")
    new_names = {base: base for base in new_registers if base in old_registers}

    # Match the registers that synthesis named otherwise, such as one of a merged pair
    # Each round compares the unmatched registers by the cones of their inputs, then by what their outputs reach, and takes the unique pairs.
    def input_signatures(netlist, cones, registers, bases):
        table = defaultdict(list)
        for base in bases:
            cell = netlist.cells[registers[base]]
            text = ",".join(f"{pin}={cones.signature(net)}" for pin, net in sorted(cell["pins"].items()) if not is_output(cell["master"], pin))
            table[cell["master"] + ":" + text].append(base)
        return table

    while True:
        old_left = sorted(set(old_registers) - set(new_names.values()))
        new_left = sorted(set(new_registers) - set(new_names))
        if not old_left and not new_left:
            break
        old_known = {base: base for base in old_registers if base not in old_left}
        matched = 0
        for tables in ((input_signatures(old, Cones(old, old_known), old_registers, old_left),
                        input_signatures(new, Cones(new, new_names), new_registers, new_left)),
                       (output_reach(old, old_registers, old_left, old_known),
                        output_reach(new, new_registers, new_left, new_names))):
            old_table, new_table = tables
            for signature, bases in new_table.items():
                if len(bases) == 1 and len(old_table.get(signature, [])) == 1 and bases[0] not in new_names:
                    new_names[bases[0]] = old_table[signature][0]
                    print(f"cone_diff: register {bases[0]} matches released {old_table[signature][0]}")
                    matched += 1
            if matched:
                break
        if not matched:
            fail(f"{len(new_left)} registers of {new.path} match no released one: {new_left[:10]}")
    return old_registers, new_registers, new_names


def compare(args):
    """List the registers and output ports whose function the patch changed"""
    print(f"cone_diff: reading {args.released}")
    old = Netlist(args.released)
    print(f"cone_diff: reading {args.patched}")
    new = Netlist(args.patched)
    old_registers, new_registers, new_names = match_registers(old, new)
    old_cones = Cones(old, {base: base for base in old_registers})
    new_cones = Cones(new, new_names)

    # Compare each register's type and input cones, and each output port's cone
    def register_text(netlist, cones, name):
        cell = netlist.cells[name]
        inputs = ",".join(f"{pin}={cones.signature(net)}" for pin, net in sorted(cell["pins"].items()) if not is_output(cell["master"], pin))
        return cell["master"] + ":" + inputs

    changed = []
    for base in sorted(new_registers):
        released = new_names[base]
        if register_text(old, old_cones, old_registers[released]) != register_text(new, new_cones, new_registers[base]):
            changed.append(f"register {released}")
    for port in sorted(new.ports):
        if new.ports[port] == "output" and old_cones.signature(port) != new_cones.signature(port):
            changed.append(f"port {port}")
    with open(args.output, "w") as handle:
        handle.write("\n".join(changed) + "\n")
    print(f"cone_diff: {len(new_registers)} registers and {sum(1 for d in new.ports.values() if d == 'output')} output ports compared, {len(changed)} changed")
    for line in changed:
        print(f"cone_diff: changed {line}")
    if not changed:
        fail("no register or output port changed")


def plan(args):
    """Plan the copy of the changed cones from the patched mapped netlist into the released database"""
    print(f"cone_diff: reading {args.released}")
    old = Netlist(args.released)
    print(f"cone_diff: reading {args.patched}")
    new = Netlist(args.patched)
    old_registers, new_registers, new_names = match_registers(old, new)
    released_names = {released: base for base, released in new_names.items()}
    # Stop each cone at the nets that synthesis keeps by name, since the test modes hold them by case analysis
    for net in args.keep:
        if net not in new.driver or net not in old.driver:
            fail(f"kept net {net} is not in both netlists")
    new_cones = Cones(new, new_names, args.keep)

    # Take every input of each changed register, clocks aside, and each changed output port
    ends = []
    for line in open(args.changed):
        kind, name = line.split()
        if kind == "register":
            if name not in released_names:
                fail(f"changed register {name} is not in {args.patched}")
            cell = new.cells[new_registers[released_names[name]]]
            for pin, net in sorted(cell["pins"].items()):
                if not is_output(cell["master"], pin) and not is_clock(cell["master"], pin):
                    ends.append(("pin", old_registers[name], pin, net))
        elif kind == "port":
            ends.append(("port", name, "-", name))
        else:
            fail(f"cannot read {line.strip()} in {args.changed}")
    if not ends:
        fail(f"{args.changed} lists nothing")

    # Collect the gates of the changed cones
    gates = []
    seen = set()
    for _, _, _, net in ends:
        for gate in new_cones.cone(net):
            if gate not in seen:
                seen.add(gate)
                gates.append(gate)
    copies = {gate: f"{args.prefix}_{index}" for index, gate in enumerate(gates)}
    nets = {}

    def reference(net):
        boundary = new_cones.boundary(net)
        if boundary is None:
            if net not in nets:
                nets[net] = f"{args.prefix}_net_{len(nets)}"
            return f"new {nets[net]}"
        kind, _, rest = boundary.partition(":")
        if kind == "register":
            base, pin = rest.rsplit(":", 1)
            return f"pin {old_registers[base]} {pin}"
        if kind == "macro":
            cell, pin = rest.rsplit(":", 1)
            if cell not in old.cells:
                fail(f"macro {cell} is not in {args.released}")
            return f"pin {cell} {pin}"
        if kind in ("port", "tie", "net"):
            return f"{kind} {rest}"
        fail(f"{net} has no driver")

    # Write the cells, their connections, then the endpoints to move onto the copies
    lines = [f"cell {copies[gate]} {new.cells[gate]['master']}" for gate in gates]
    for gate in gates:
        for pin, net in sorted(new.cells[gate]["pins"].items()):
            lines.append(f"connect {copies[gate]} {pin} {reference(net)}")
    for kind, name, pin, net in ends:
        lines.append(f"endpoint {kind} {name} {pin} {reference(net)}")
    with open(args.plan, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    masters = defaultdict(int)
    for gate in gates:
        masters[new.cells[gate]["master"]] += 1
    print(f"cone_diff: {len(ends)} endpoints, {len(gates)} gates and {len(nets)} nets to copy, plan in {args.plan}")
    for master in sorted(masters):
        print(f"cone_diff: {masters[master]:5d} {master}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("compare", help="list the changed registers and output ports from two generic netlists")
    command.add_argument("released")
    command.add_argument("patched")
    command.add_argument("output")
    command.set_defaults(run=compare)
    command = commands.add_parser("plan", help="plan the copy of the changed cones from two mapped netlists")
    command.add_argument("released")
    command.add_argument("patched")
    command.add_argument("changed")
    command.add_argument("plan")
    command.add_argument("--prefix", default="eco")
    command.add_argument("--keep", nargs="*", default=[], help="nets that synthesis keeps by name")
    command.set_defaults(run=plan)
    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
