#!/usr/bin/env python3
# Register and macro activity of the workload

import hashlib
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

OUT = Path(os.environ.get("ACTIVITY_DIR", "build/activity"))
DESIGN = Path(os.environ.get("DESIGN", "design.json"))
THREADS = "4"
TOP = "activity_top.bench.dut"
WRAPPER = Path("tests/power/activity_top.sv")
TCL = Path("scripts/register_activity.tcl")

FLOP_TYPES = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe"}
SEQUENTIAL = {"$aldff", "$aldffe", "$dffsr", "$dffsre", "$dlatch", "$adlatch", "$dlatchsr", "$sr", "$ff",
              "$memwr_v2", "$memrd_v2", "$meminit_v2", "$mem"}
GATE_CELL = "ICGx1_ASAP7_75t_R"
MACRO_CELLS = {"fakeram7_256x32", "fakeram_256x64"}

# Data inputs of selecting cells; a value that enters here can be deselected
SELECTED = {"$mux": ("A", "B"), "$pmux": ("A", "B"), "$bmux": ("A",), "$bwmux": ("A", "B"),
            "$demux": ("A",), "$shiftx": ("A",)}

# Output ports: the clock whose rising edge samples them, and the qualifier under which they are taken
PORTS = {
    "cor_valid": ("clk", None),
    "cor_data": ("clk", "cor_valid"),
    "ph_valid": ("clk", None),
    "ph_data": ("clk", "ph_valid"),
    "ahb_hreadyout": ("hclk", None),
    "ahb_hresp": ("hclk", None),
    "ahb_hrdata": ("hclk", "read data phase"),
    "tap_tdo": ("tck", "shift state"),
}
QUALIFIERS = {
    "cor_valid": f"{TOP}.cor_valid",
    "ph_valid": f"{TOP}.ph_valid",
    "read data phase": f"({TOP}.u_ahb_regs.data_state == {TOP}.u_ahb_regs.DATA_READ"
                       f" || {TOP}.u_ahb_regs.data_state == {TOP}.u_ahb_regs.DATA_LOG_DONE)",
    "shift state": f"({TOP}.u_tap.state == {TOP}.u_tap.SHIFT_DR || {TOP}.u_tap.state == {TOP}.u_tap.SHIFT_IR)",
}

# Known cases, as frame cycles of use at 4 lanes
LANE_USE = 64
CAPTURE_USE = 32
TOLERANCE = 2.0


def say(text):
    print(f"register_activity: {text}", flush=True)


def fail(text):
    say(f"FAIL {text}")
    sys.exit(1)


def number(value):
    if isinstance(value, int):
        return value
    if re.fullmatch(r"[01]+", value.strip()):
        return int(value, 2)
    fail(f"unparsed parameter value '{value}'")


def bit_list(name, positions):
    # Write bit positions most significant first, with runs as part-selects
    runs = []
    for position in sorted(positions, reverse=True):
        if runs and runs[-1][1] == position + 1:
            runs[-1][1] = position
        else:
            runs.append([position, position])
    parts = [f"{name}[{high}]" if high == low else f"{name}[{high}:{low}]" for high, low in runs]
    return "{" + ", ".join(parts) + "}"


def sv_path(wire, net):
    hdlname = net.get("attributes", {}).get("hdlname")
    path = ".".join(hdlname.split()) if hdlname else wire
    return None if "$" in path or "\\" in path else path


class Design:
    def __init__(self, path, design):
        data = json.loads(path.read_text())
        self.top = design["top"]
        module = data["modules"][self.top]
        self.netnames = module["netnames"]
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.clocks = {clock["port"]: clock["period_ns"] for clock in design["clocks"]}

        # Map every bit to its driver and its names
        self.driver = {}
        for name, port in self.ports.items():
            if port["direction"] == "input":
                for bit in port["bits"]:
                    self.driver[bit] = ("input", name)
        for name, cell in self.cells.items():
            directions = cell.get("port_directions")
            if directions is None:
                fail(f"cell {name} of type {cell['type']} has no port directions")
            for pin, bits in cell["connections"].items():
                if directions[pin] == "output":
                    for bit in bits:
                        if isinstance(bit, int):
                            self.driver[bit] = ("cell", name)
        self.names = {}
        for wire, net in self.netnames.items():
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    self.names.setdefault(bit, []).append((wire, index))

        self.find_registers()
        self.find_sinks()
        self.trace_cones()

    def clock_of(self, bit, what):
        kind, name = self.driver.get(bit, (None, None))
        if kind == "input":
            return name, None
        if kind == "cell" and self.cells[name]["type"] == GATE_CELL:
            root = self.driver.get(self.cells[name]["connections"]["CLK"][0], (None, None))
            if root[0] == "input":
                return root[1], name
        fail(f"the clock of {what} comes from neither a clock port nor a clock gate")

    def find_registers(self):
        self.groups = {}
        self.signatures = {}
        slices = {}
        for name, cell in sorted(self.cells.items()):
            kind = cell["type"]
            if kind in SEQUENTIAL or (kind.startswith("$_") and ("DFF" in kind or "DLATCH" in kind)):
                fail(f"sequential cell {name} of type {kind} is not handled")
            if kind not in FLOP_TYPES:
                continue

            # Name the register as synthesis does
            if not name.endswith(kind):
                fail(f"unparsed flop name {name}")
            wires = set()
            for part in name[:-len(kind)].split("$\\"):
                if part not in self.netnames:
                    part = re.sub(r"\[\d+(:\d+)?\]$", "", part)
                wires.add(part)
            wire = wires.pop()
            if wires or wire not in self.netnames:
                fail(f"flop {name} drives no single register of that name")
            net = self.netnames[wire]
            q = cell["connections"]["Q"]
            positions = [net["bits"].index(bit) if bit in net["bits"] else None for bit in q]
            if None in positions:
                fail(f"flop {name} drives bits outside {wire}")

            parameters = cell["parameters"]
            polarity = number(parameters["CLK_POLARITY"])
            port, gate = self.clock_of(cell["connections"]["CLK"][0], name)
            domain = port if polarity else f"{port} falling"
            source = cell.get("attributes", {}).get("src", "")
            group = self.groups.setdefault(wire, {
                "name": wire, "path": sv_path(wire, net), "width": len(net["bits"]), "positions": [],
                "domain": domain, "gate": gate, "unit": Path(source.split(":")[0]).stem, "slices": [],
            })
            if (group["domain"], group["gate"]) != (domain, gate):
                fail(f"register {wire} is split over two clocks")
            group["positions"] += positions

            # Collect the load condition
            controls = []
            for pin in ("EN", "SRST", "ARST"):
                if pin in cell["connections"]:
                    controls.append((pin, cell["connections"][pin][0], number(parameters[f"{pin}_POLARITY"])))
            key = (wire, kind == "$sdffce", tuple(controls))
            entry = slices.setdefault(key, {"group": wire, "kind": kind, "controls": controls, "d": [], "q": []})
            entry["d"] += cell["connections"]["D"]
            entry["q"] += q

            # Note each bit's inputs, for flops that synthesis merges
            resets = "".join(str(parameters.get(f"{pin}_VALUE", "")) for pin in ("SRST", "ARST"))
            for index, bit in enumerate(cell["connections"]["D"]):
                value = resets[::-1][index] if resets else ""
                signature = (kind, str(bit), cell["connections"]["CLK"][0], polarity, tuple(controls), value)
                self.signatures.setdefault(signature, set()).add(wire)
                group.setdefault("signatures", []).append(signature)

        # Number the slices domain by domain
        order = {"clk": 0, "hclk": 1, "tck": 2, "tck falling": 3}
        for group in self.groups.values():
            if group["domain"] not in order:
                fail(f"register {group['name']} runs on the unknown clock {group['domain']}")
        self.slices = sorted(slices.values(), key=lambda s: (order[self.groups[s["group"]]["domain"]], s["group"],
                                                           str(s["controls"])))
        self.slice_of_bit = {}
        for index, entry in enumerate(self.slices):
            entry["id"] = index
            self.groups[entry["group"]]["slices"].append(index)
            for bit in entry["q"]:
                self.slice_of_bit[bit] = index
        self.domains = sorted({g["domain"] for g in self.groups.values()}, key=lambda d: order[d])
        self.gates = sorted(name for name, cell in self.cells.items() if cell["type"] == GATE_CELL)
        self.macros = sorted(name for name, cell in self.cells.items() if cell["type"] in MACRO_CELLS)
        for name, cell in self.cells.items():
            if not cell["type"].startswith("$") and cell["type"] != GATE_CELL and cell["type"] not in MACRO_CELLS:
                fail(f"black box {name} of type {cell['type']} is not handled")

    def find_sinks(self):
        # Ports, then each macro's address and data, with their qualifiers
        self.sinks = []
        for name, port in self.ports.items():
            if port["direction"] != "output":
                continue
            if name not in PORTS:
                if any(isinstance(bit, int) for bit in port["bits"]):
                    fail(f"output port {name} has no entry in the port table")
                continue
            clock, qualifier = PORTS[name]
            self.sinks.append({"name": name, "kind": "port", "domain": clock, "bits": port["bits"],
                               "qualifier": qualifier})
        for name in self.macros:
            connections = self.cells[name]["connections"]
            clock, gate = self.clock_of(connections["clk"][0], name)
            if gate:
                fail(f"macro {name} runs on a gated clock")
            self.sinks.append({"name": f"{name} address", "kind": "macro", "domain": clock,
                               "bits": connections["addr_in"] + connections["we_in"],
                               "qualifier": ("ce", connections["ce_in"][0])})
            self.sinks.append({"name": f"{name} data", "kind": "macro", "domain": clock,
                               "bits": connections["wd_in"],
                               "qualifier": ("write", connections["ce_in"][0], connections["we_in"][0])})

    def cone(self, bits):
        # Return the slices behind some bits, all and those not behind a multiplexer data input
        every = plain = 0
        for bit in bits:
            if not isinstance(bit, int):
                continue
            kind, name = self.driver.get(bit, (None, None))
            if bit in self.slice_of_bit:
                mask = 1 << self.slice_of_bit[bit]
                every |= mask
                plain |= mask
            elif kind == "cell" and name in self.comb:
                every |= self.comb[name][0]
                plain |= self.comb[name][1]
        return every, plain

    def trace_cones(self):
        # Walk the logic, inputs first
        self.comb = {}
        logic = {name for name, cell in self.cells.items()
                 if cell["type"].startswith("$") and cell["type"] not in FLOP_TYPES}
        for name in logic:
            cell = self.cells[name]
            if cell["type"] == "$mem_v2" and (number(cell["parameters"]["WR_PORTS"]) != 0
                                              or "1" in str(cell["parameters"]["RD_CLK_ENABLE"])):
                fail(f"memory {name} is not a read-only table")
        visiting = set()
        for start in sorted(logic):
            stack = [(start, False)]
            while stack:
                name, ready = stack.pop()
                if name in self.comb:
                    continue
                cell = self.cells[name]
                inputs = {pin: bits for pin, bits in cell["connections"].items()
                          if cell["port_directions"][pin] == "input"}
                if ready:
                    every = plain = 0
                    for pin, bits in inputs.items():
                        pin_every, pin_plain = self.cone(bits)
                        every |= pin_every
                        if pin not in SELECTED.get(cell["type"], ()):
                            plain |= pin_plain
                    self.comb[name] = (every, plain)
                    visiting.discard(name)
                    continue
                if name in visiting:
                    fail(f"combinational loop through {name}")
                visiting.add(name)
                stack.append((name, True))
                for bits in inputs.values():
                    for bit in bits:
                        if isinstance(bit, int) and bit not in self.slice_of_bit:
                            kind, driver = self.driver.get(bit, (None, None))
                            if kind == "cell" and driver in logic and driver not in self.comb:
                                if driver in visiting:
                                    fail(f"combinational loop through {driver}")
                                stack.append((driver, False))

        # Cones of slices and sinks
        for entry in self.slices:
            entry["every"], entry["plain"] = self.cone(entry["d"])
            entry["control"] = self.cone([bit for _, bit, _ in entry["controls"]])[0]
        for sink in self.sinks:
            sink["every"], sink["plain"] = self.cone(sink["bits"])

        # Clock gate and macro enables, which decide in every cycle of their clock
        self.control = {domain: 0 for domain in self.domains}
        for name in self.gates:
            connections = self.cells[name]["connections"]
            port, _ = self.clock_of(connections["GCLK"][0], name)
            self.control[port] |= self.cone(connections["ENA"] + connections["SE"])[0]
        for name in self.macros:
            connections = self.cells[name]["connections"]
            port, _ = self.clock_of(connections["clk"][0], name)
            self.control[port] |= self.cone(connections["ce_in"])[0]
        for sink in self.sinks:
            if sink["domain"] not in self.control:
                fail(f"sink {sink['name']} is sampled by {sink['domain']}, a clock without registers")

    def control_bits(self):
        # List the enables the monitor samples
        bits = []
        for entry in self.slices:
            bits += [bit for _, bit, _ in entry["controls"]]
        for name in self.gates:
            bits += self.cells[name]["connections"]["ENA"] + self.cells[name]["connections"]["SE"]
        for name in self.macros:
            bits += self.cells[name]["connections"]["ce_in"] + self.cells[name]["connections"]["we_in"]
        return list(dict.fromkeys(bits))


def write_if_changed(path, text):
    # Keep the time stamp of an unchanged file, so that the bench is not rebuilt for nothing
    if not path.exists() or path.read_text() != text:
        path.write_text(text)


def elaborate():
    OUT.mkdir(parents=True, exist_ok=True)
    say("elaborating the RTL with Yosys")
    with open(OUT / "elaboration.log", "w") as log:
        result = subprocess.run(["yosys", "-q", "-c", str(TCL)], env=dict(os.environ, ACTIVITY_DIR=str(OUT)),
                                stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not (OUT / "rtl.json").exists():
        fail(f"elaboration failed, see {OUT}/elaboration.log")


def write_cones(design):
    # Copy the cells behind every enable into a module of their own
    wanted = design.control_bits()
    cells = set()
    stack = [bit for bit in wanted if isinstance(bit, int)]
    seen = set()
    while stack:
        bit = stack.pop()
        if bit in seen or bit in design.slice_of_bit:
            continue
        seen.add(bit)
        kind, name = design.driver.get(bit, (None, None))
        if kind == "cell" and name in design.comb and name not in cells:
            cells.add(name)
            cell = design.cells[name]
            for pin, bits in cell["connections"].items():
                if cell["port_directions"][pin] == "input":
                    stack += [b for b in bits if isinstance(b, int)]
    driven = set()
    for name in cells:
        cell = design.cells[name]
        for pin, bits in cell["connections"].items():
            if cell["port_directions"][pin] == "output":
                driven.update(b for b in bits if isinstance(b, int))
    leaves = set(b for b in wanted if isinstance(b, int) and b not in driven)
    for name in cells:
        cell = design.cells[name]
        for pin, bits in cell["connections"].items():
            if cell["port_directions"][pin] == "input":
                leaves.update(b for b in bits if isinstance(b, int) and b not in driven)

    # Name each leaf by a signal the bench can reach
    wires = {}
    for bit in sorted(leaves):
        choice = None
        if bit in design.slice_of_bit:
            group = design.groups[design.slices[design.slice_of_bit[bit]]["group"]]
            wire = group["name"]
            if group["path"]:
                choice = (wire, design.netnames[wire]["bits"].index(bit))
        else:
            named = [(len(wire), wire, index) for wire, index in design.names.get(bit, [])
                     if sv_path(wire, design.netnames[wire])]
            if named:
                _, wire, index = min(named)
                choice = (wire, index)
        if choice is None:
            fail(f"an enable depends on bit {bit}, which no reachable signal holds")
        wires.setdefault(choice[0], []).append((choice[1], bit))

    ports = {}
    inputs = []
    for index, (wire, bits) in enumerate(sorted(wires.items())):
        bits.sort()
        ports[f"in_{index}"] = {"direction": "input", "bits": [bit for _, bit in bits]}
        inputs.append((f"in_{index}", wire, [position for position, _ in bits]))
    ports["ctl"] = {"direction": "output", "bits": wanted}
    module = {"attributes": {}, "ports": ports, "cells": {name: design.cells[name] for name in sorted(cells)},
              "netnames": {}}
    (OUT / "cones.json").write_text(json.dumps({"creator": "register_activity", "modules": {"activity_cones": module}}))
    with open(OUT / "cones.log", "w") as log:
        result = subprocess.run(["yosys", "-q", "-p", f"read_json {OUT}/cones.json; hierarchy -top activity_cones; "
                                 f"opt_clean; write_verilog -noattr {OUT}/activity_cones.raw.v"],
                                stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail(f"writing the enable logic failed, see {OUT}/cones.log")
    text = (OUT / "activity_cones.raw.v").read_text()
    write_if_changed(OUT / "activity_cones.v", "// Generated by scripts/register_activity.py from the elaborated RTL, "
                     "do not edit\n" + text)
    say(f"enable logic of {len(cells)} cells and {len(leaves)} leaf bits written to {OUT}/activity_cones.v")
    return {bit: index for index, bit in enumerate(wanted)}, inputs


def write_monitor(design, control, inputs):
    def ctl(bit):
        if not isinstance(bit, int):
            return "1'b1" if bit == "1" else "1'b0"
        return f"control[{control[bit]}]"

    def active(bit, polarity):
        return ctl(bit) if polarity else f"!{ctl(bit)}"

    lines = ["// Generated by scripts/register_activity.py from the elaborated RTL, do not edit",
             "", "`timescale 1ns/1ps", "", "module activity_monitor (", "  input logic window", ");", ""]

    # Leaves of the enable logic
    lines.append("  // Leaves of the enable logic")
    connections = []
    checks = []
    for port, wire, indices in inputs:
        net = design.netnames[wire]
        path = sv_path(wire, net)
        width = len(net["bits"])
        leaf = f"leaf_{port[3:]}"
        lines.append(f"  wire [{width - 1}:0] {leaf} = {{>>{{{TOP}.{path}}}}};")
        checks.append((f"{TOP}.{path}", width))
        connections.append(f".{port}({bit_list(leaf, indices)})")
    lines.append(f"  wire [{len(control) - 1}:0] control;")
    lines.append("")
    lines.append(f"  activity_cones u_cones ({', '.join(connections + ['.ctl(control)'])});")
    lines.append("")

    # Register values
    lines.append("  // Registers")
    names = sorted(design.groups)
    for index, name in enumerate(names):
        group = design.groups[name]
        if group["path"]:
            lines.append(f"  wire [{group['width'] - 1}:0] register_{index} = {{>>{{{TOP}.{group['path']}}}}};")
            checks.append((f"{TOP}.{group['path']}", group["width"]))
    lines.append("")

    # Trace file
    layout = {"domains": []}
    lines += ["  integer trace = 0;", "  string trace_name;", "",
              "  initial begin", "    $timeformat(-12, 0, \"\", 0);"]
    for path, width in checks:
        lines.append(f"    if ($bits({path}) != {width}) $fatal(1, \"activity: {path} is not {width} bits\");")
    lines += ["    if ($value$plusargs(\"activity_trace=%s\", trace_name)) begin",
              "      trace = $fopen(trace_name, \"w\");",
              "      if (trace == 0)",
              "        $fatal(1, \"activity: can't open %s\", trace_name);",
              "      $fwrite(trace, \"layout %s\\n\", LAYOUT);",
              "    end", "  end", "", "  final begin", "    if (trace != 0)", "      $fclose(trace);", "  end", ""]

    for domain in design.domains:
        port = domain.split()[0]
        falling = domain.endswith("falling")
        label = domain.replace(" ", "_")
        slices = [entry for entry in design.slices if design.groups[entry["group"]]["domain"] == domain]
        groups = [name for name in names if design.groups[name]["domain"] == domain]
        gates = sorted({design.groups[name]["gate"] for name in groups if design.groups[name]["gate"]})
        sinks = [sink for sink in design.sinks if sink["domain"] == domain]

        # Load condition of each slice
        loads = []
        for entry in slices:
            group = design.groups[entry["group"]]
            # A flop without an enable loads in every cycle, and a reset under the enable adds nothing
            terms = [active(bit, polarity) for pin, bit, polarity in entry["controls"]
                     if not (entry["kind"] == "$sdffce" and pin == "SRST")]
            has_enable = any(pin == "EN" for pin, _, _ in entry["controls"])
            condition = " || ".join(terms) if has_enable else "1'b1"
            if group["gate"]:
                connections_ = design.cells[group["gate"]]["connections"]
                condition = f"({ctl(connections_['ENA'][0])} || {ctl(connections_['SE'][0])}) && ({condition})"
            loads.append(condition)

        # Qualifiers: open gates, then sinks
        qualifiers = []
        for gate in gates:
            connections_ = design.cells[gate]["connections"]
            qualifiers.append(f"{ctl(connections_['ENA'][0])} || {ctl(connections_['SE'][0])}")
        for sink in sinks:
            qualifier = sink["qualifier"]
            if qualifier is None:
                qualifiers.append("1'b1")
            elif isinstance(qualifier, tuple) and qualifier[0] == "ce":
                qualifiers.append(ctl(qualifier[1]))
            elif isinstance(qualifier, tuple):
                qualifiers.append(f"{ctl(qualifier[1])} && {ctl(qualifier[2])}")
            else:
                qualifiers.append(QUALIFIERS[qualifier])

        period = design.clocks[port]
        opposite, edge = ("posedge", "negedge") if falling else ("negedge", "posedge")
        lines.append(f"  // Sample {domain} a quarter period ahead of its edge, write at the edge")
        lines.append(f"  logic [{len(loads) - 1}:0] {label}_load;")
        lines.append(f"  logic [{len(groups) - 1}:0] {label}_change;")
        lines.append(f"  logic [{max(len(qualifiers), 1) - 1}:0] {label}_qualifier = '0;")
        lines.append(f"  logic {label}_sampled = 1'b0;")
        for name in groups:
            index = names.index(name)
            lines.append(f"  logic [{len(design.groups[name]['positions']) - 1}:0] {label}_last_{index};")
        lines.append("")
        lines.append(f"  always @({opposite} {TOP}.{port}) begin")
        lines.append(f"    #({period / 4.0});")
        for bit, condition in enumerate(loads):
            lines.append(f"    {label}_load[{bit}] = {condition};")
        for bit, condition in enumerate(qualifiers):
            lines.append(f"    {label}_qualifier[{bit}] = {condition};")
        for bit, name in enumerate(groups):
            index = names.index(name)
            group = design.groups[name]
            if not group["path"]:
                lines.append(f"    {label}_change[{bit}] = 1'b0;")
                continue
            value = bit_list(f"register_{index}", group["positions"])
            lines.append(f"    {label}_change[{bit}] = {value} != {label}_last_{index};")
            lines.append(f"    {label}_last_{index} = {value};")
        lines.append(f"    {label}_sampled = 1'b1;")
        lines.append("  end")
        lines.append("")
        lines.append(f"  always @({edge} {TOP}.{port}) begin")
        lines.append(f"    if (trace != 0 && window && {label}_sampled)")
        lines.append(f"      $fwrite(trace, \"{label} %0t %h %h %h\\n\", $realtime, {label}_load, {label}_change, "
                     f"{label}_qualifier);")
        lines.append("  end")
        lines.append("")
        layout["domains"].append({"name": domain, "label": label, "slices": [e["id"] for e in slices],
                                  "groups": groups, "gates": gates, "sinks": [s["name"] for s in sinks],
                                  "qualifiers": len(qualifiers)})
    lines.append("endmodule")

    digest = hashlib.sha1(json.dumps(layout, sort_keys=True).encode()).hexdigest()[:16]
    layout["digest"] = digest
    text = "\n".join(lines) + "\n"
    text = text.replace("  integer trace = 0;", f"  localparam string LAYOUT = \"{digest}\";\n  integer trace = 0;", 1)
    write_if_changed(OUT / "activity_monitor.sv", text)
    (OUT / "layout.json").write_text(json.dumps(layout, indent=1))
    say(f"monitor of {len(design.groups)} registers in {len(design.slices)} load classes written to "
        f"{OUT}/activity_monitor.sv")
    return layout


def build_bench(design_list):
    models = Path(design_list["bench"]["files"][0]).parent / "models"
    sources = (design_list["files"] + [str(p) for p in sorted(models.glob("*.sv"))] + design_list["bench"]["files"]
               + [str(WRAPPER), str(OUT / "activity_monitor.sv"), str(OUT / "activity_cones.v")])
    binary = OUT / "obj" / "bench"
    newest = max(Path(f).stat().st_mtime for f in sources + [str(DESIGN)])
    if binary.exists() and binary.stat().st_mtime > newest:
        say(f"bench up to date in {binary}")
        return binary

    # Compile without C++ optimization, because the bench's test sequence is one coroutine of some 100,000
    # lines that takes minutes to optimize, and the runs are short
    say(f"building the bench under {WRAPPER} with Verilator, {THREADS} jobs")
    command = ["verilator", "--binary", "--timing", "-j", THREADS, "--build-jobs", THREADS,
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0",
               "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT",
               "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "--top-module", "activity_top",
               "--Mdir", str(OUT / "obj"), "-o", "bench"] + sources
    started = time.time()
    with open(OUT / "build.log", "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            fail(f"bench build failed, see {OUT}/build.log")
    say(f"bench built in {time.time() - started:.0f} s")
    return binary


def run_bench(binary, test, period, trace):
    macros = OUT / f"{test}_macros.txt"
    for path in (macros, OUT / f"{test}.trace"):
        if path.exists():
            path.unlink()
    arguments = [str(binary), f"+test={test}", f"+period_ns={period}", "+verilator+quiet",
                 f"+activity_macros={macros}"]
    if trace:
        arguments.append(f"+activity_trace={OUT / f'{test}.trace'}")
    say(f"running +test={test}")
    started = time.time()
    try:
        result = subprocess.run(arguments, capture_output=True, text=True, timeout=1800)
    except subprocess.TimeoutExpired:
        fail(f"the {test} run timed out")
    (OUT / f"{test}.log").write_text(result.stdout + result.stderr)

    # Require a pass as the bench's last line; Verilator's own $finish note may follow it
    lines = [line for line in result.stdout.splitlines() if line.strip()]
    while lines and re.fullmatch(r"- \S+:\d+: Verilog \$finish", lines[-1]):
        lines.pop()
    if result.returncode != 0 or not lines or lines[-1] != "BENCH PASS":
        fail(f"the {test} run did not end in BENCH PASS (last line '{lines[-1] if lines else ''}'), "
             f"see {OUT}/{test}.log")
    say(f"{test} passed in {time.time() - started:.0f} s")
    return macros


def read_macros(path, design):
    if not path.exists():
        fail(f"no macro counts in {path}")
    counts = {}
    for line_number, line in enumerate(path.read_text().splitlines(), 1):
        match = re.fullmatch(r"macro (\S+) (\d+) (\d+) (\d+) (\d+)", line)
        if not match:
            fail(f"unparsed line {line_number} of {path}: '{line}'")
        counts[match.group(1)] = tuple(int(match.group(i)) for i in range(2, 6))
    if sorted(counts) != design.macros:
        fail(f"macro counts in {path} name {sorted(counts)}, the RTL has {design.macros}")
    return counts


def read_trace(path, layout, design):
    # Parse every line against the layout the monitor was built with
    if not path.exists():
        fail(f"no trace in {path}")
    domains = {entry["label"]: entry for entry in layout["domains"]}
    widths = {label: [len(entry["slices"]), len(entry["groups"]), max(entry["qualifiers"], 1)]
              for label, entry in domains.items()}
    edges = {label: [] for label in domains}
    with open(path) as handle:
        first = handle.readline().strip()
        if first != f"layout {layout['digest']}":
            fail(f"trace {path} starts with '{first}', expected the layout {layout['digest']}")
        for line_number, line in enumerate(handle, 2):
            fields = line.split()
            if len(fields) != 5 or fields[0] not in domains or not fields[1].isdigit():
                fail(f"unparsed line {line_number} of {path}: '{line.strip()}'")
            values = []
            for text, width in zip(fields[2:], widths[fields[0]]):
                if len(text) != (width + 3) // 4 or not re.fullmatch(r"[0-9a-f]+", text):
                    fail(f"unparsed line {line_number} of {path}: '{line.strip()}'")
                values.append(int(text, 16))
            edges[fields[0]].append((int(fields[1]), *values))
    for label, entries in edges.items():
        if len(entries) < 2:
            fail(f"the trace holds {len(entries)} edges of {domains[label]['name']}")
    return edges


def measure(design, layout, edges, watched=()):
    # Place each domain's slices in the global numbering
    results = {name: {"cycles": 0, "loads": 0, "changes": 0, "used": 0, "change_edges": 0, "load_times": [],
                      "use_times": [], "load_bits": 0, "use_bits": 0} for name in design.groups}
    events = []
    offsets = {}
    for entry in layout["domains"]:
        label = entry["label"]
        offset = entry["slices"][0] if entry["slices"] else 0
        if entry["slices"] != list(range(offset, offset + len(entry["slices"]))):
            fail(f"slices of {entry['name']} are not numbered in one run")
        offsets[label] = offset
        for index, edge in enumerate(edges[label]):
            events.append((edge[0], label, index))
    events.sort()
    times = [event[0] for event in events]
    if len(set(times)) != len(times):
        fail("edges of two clocks fall at the same time")

    group_masks = {}
    for name, group in design.groups.items():
        mask = 0
        for index in group["slices"]:
            mask |= 1 << index
        group_masks[name] = mask

    # Loads and changes, with a check that nothing changes without a load
    silent = {}
    for entry in layout["domains"]:
        label = entry["label"]
        rows = edges[label]
        offset = offsets[label]
        for position, (moment, load, change, _) in enumerate(rows):
            load <<= offset
            for bit, name in enumerate(entry["groups"]):
                result = results[name]
                result["cycles"] += 1
                if load & group_masks[name]:
                    result["loads"] += 1
                    result["load_bits"] |= 1 << position
                    if name in watched:
                        result["load_times"].append(moment)
                if position + 1 < len(rows):
                    result["change_edges"] += 1
                    if rows[position + 1][2] >> bit & 1:
                        result["changes"] += 1
                        if not load & group_masks[name]:
                            silent.setdefault(name, moment)
    if silent:
        name, moment = sorted(silent.items(), key=lambda item: item[1])[0]
        fail(f"{len(silent)} registers change in a cycle without a load, first {name} at {moment} ps")

    # Sinks, gates and controls of each domain
    sink_index = {sink["name"]: sink for sink in design.sinks}
    domain_info = {}
    for entry in layout["domains"]:
        label = entry["label"]
        domain_slices = 0
        for index in entry["slices"]:
            domain_slices |= 1 << index
        gates = []
        for gate in entry["gates"]:
            mask = 0
            for index in entry["slices"]:
                if design.groups[design.slices[index]["group"]]["gate"] == gate:
                    mask |= 1 << index
            gates.append(mask)
        controlled = 0
        for index in entry["slices"]:
            if design.slices[index]["control"]:
                controlled |= 1 << index
        domain_info[label] = {
            "slices": domain_slices, "control": design.control[entry["name"]], "gates": gates,
            "free": domain_slices & ~sum(gates), "controlled": controlled,
            "sinks": [sink_index[name]["every"] for name in entry["sinks"]],
            "groups": [(name, group_masks[name]) for name in entry["groups"]],
            "data": {index: design.slices[index]["every"] for index in entry["slices"]},
            "enables": {index: design.slices[index]["control"] for index in entry["slices"]},
            "offset": offsets[label],
        }

    # Go back in time: a loaded value is live when a later load takes it into a live value or a sink takes it
    live = 0
    pending = 0
    for moment, label, index in reversed(events):
        info = domain_info[label]
        _, load, _, qualifier = edges[label][index]
        load <<= info["offset"]

        # Close the cycle that starts at this edge
        if pending & info["slices"]:
            for name, mask in info["groups"]:
                if pending & mask:
                    results[name]["used"] += 1
                    results[name]["use_bits"] |= 1 << index
                    if name in watched:
                        results[name]["use_times"].append(moment)
            pending &= ~info["slices"]

        # Take the values held before this edge: into the data of live loads, into the enables of registers
        # whose next value is live, into sinks, and into clock gate and macro enables
        taken = info["control"]
        clocked = info["free"]
        gate_count = len(info["gates"])
        for bit, mask in enumerate(info["gates"]):
            if qualifier >> bit & 1:
                clocked |= mask
        for bit, mask in enumerate(info["sinks"]):
            if qualifier >> (gate_count + bit) & 1:
                taken |= mask
        deciding = live & clocked & info["controlled"]
        while deciding:
            low = deciding & -deciding
            taken |= info["enables"][low.bit_length() - 1]
            deciding ^= low
        consumers = load & live
        live &= ~load
        while consumers:
            low = consumers & -consumers
            taken |= info["data"][low.bit_length() - 1]
            consumers ^= low
        live |= taken
        pending |= taken
    return results


def structural_liveness(design):
    # Registers from which some path of data or enables reaches a port or a macro
    reach = 0
    for sink in design.sinks:
        reach |= sink["every"]
    for mask in design.control.values():
        reach |= mask
    while True:
        grown = reach
        for entry in design.slices:
            if reach >> entry["id"] & 1:
                grown |= entry["every"] | entry["control"]
        if grown == reach:
            return reach
        reach = grown


def netlist_flops(path):
    # Count the flops of each register in the netlist, spares apart
    counts = {}
    names = {}
    spares = 0
    total = 0
    pattern = re.compile(r"^\s*((?:DFF|SDF|ASYNC_DFF)\w*_ASAP7_\w+)\s+(\S+)\s*\(")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if not match:
                continue
            total += 1
            name = match.group(2)
            if name.startswith("spare"):
                spares += 1
                continue
            parsed = re.fullmatch(r"\\?(.+?)(\[\d+\])?\$_[A-Z0-9_]+_", name)
            if not parsed:
                fail(f"unparsed flop name {name} in {path}")
            key = re.sub(r"(\[\d+\])+$", "", parsed.group(1))
            counts[key] = counts.get(key, 0) + 1
            names.setdefault(key, []).append(name.lstrip("\\"))
    if total == 0:
        fail(f"no flops found in {path}")
    return counts, spares, total, names


def percent(value, total):
    return 100.0 * value / total if total else 0.0


def table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(w) for w in widths)}")
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        for cell in row[1:]:
            lines.append(f"     - {cell}")
    lines.append("")
    return lines


def main():
    design_list = json.loads(DESIGN.read_text())
    period = design_list["clocks"][0]["period_ns"]
    default_netlist = Path("build/flow/final/final.v")
    if not default_netlist.exists():
        default_netlist = Path("build/flow/synth/synth.v")
    netlist = Path(os.environ.get("ACTIVITY_NETLIST", str(default_netlist)))
    if not netlist.exists():
        fail(f"no netlist at {netlist}")

    # Elaborate and find the registers, sinks and cones
    elaborate()
    design = Design(OUT / "rtl.json", design_list)
    say(f"{len(design.groups)} register groups, {sum(len(g['positions']) for g in design.groups.values())} bits "
        f"in the RTL, {len(design.gates)} clock gates, {len(design.macros)} macros, {len(design.sinks)} sinks")

    # Check against the netlist before the run, so that a mismatch stops early
    say(f"reading the flops of {netlist}")
    counts, spares, total, flop_names = netlist_flops(netlist)
    reach = structural_liveness(design)
    unmatched = sorted(set(counts) - set(design.groups))
    if unmatched:
        fail(f"{len(unmatched)} registers of the netlist have no match in the RTL, first {unmatched[0]}")
    removed = {}
    for name, group in design.groups.items():
        if name in counts:
            continue
        twins = set()
        for signature in group["signatures"]:
            twins |= {other for other in design.signatures[signature] if other in counts}
        if not group["path"]:
            removed[name] = "a temporary of a procedural block, written before it is read"
        elif twins and all(design.signatures[s] & set(counts) for s in group["signatures"]):
            removed[name] = f"merged with the equal flops of ``{', '.join(sorted(twins))}``"
        elif not any(reach >> index & 1 for index in group["slices"]):
            removed[name] = "reaches no port or macro"
        else:
            fail(f"register {name} of the RTL has no flop in the netlist and no reason to be removed")
    matched = sum(counts.values())
    if matched != total - spares:
        fail(f"{matched} matched flops, but the netlist holds {total - spares} besides its spares")
    say(f"netlist: {total} flops, {spares} spares, {matched} matched to {len(counts)} RTL registers, "
        f"{len(removed)} RTL registers removed by synthesis")

    # Required registers
    lanes = [name for name in design.groups if re.match(r"u_front\.g_lane\[\d+\]\.u_lane\.", name)]
    capture = "u_front.u_capture.write_data"
    stat_register = "u_front.u_tree.window_a"
    for name in (capture, stat_register):
        if name not in design.groups:
            fail(f"missing register {name}")
    if not lanes:
        fail("missing register: no lane registers under u_front.g_lane")

    # Build the monitor and the bench, then run
    control, inputs = write_cones(design)
    layout = write_monitor(design, control, inputs)
    binary = build_bench(design_list)
    workload_macros = run_bench(binary, "workload", period, True)
    mbist_macros = run_bench(binary, "mbist", period, False)
    say("reading the trace")
    edges = read_trace(OUT / "workload.trace", layout, design)
    workload_counts = read_macros(workload_macros, design)
    mbist_counts = read_macros(mbist_macros, design)
    # Compare the trace's chip enables with the macro counters, which sample at the same points
    for entry in layout["domains"]:
        for name in design.macros:
            sink = f"{name} address"
            if sink not in entry["sinks"]:
                continue
            bit = len(entry["gates"]) + entry["sinks"].index(sink)
            traced = sum(row[3] >> bit & 1 for row in edges[entry["label"]])
            counted = sum(workload_counts[name][1:])
            if abs(traced - counted) > 1:
                fail(f"macro {name} is enabled in {traced} traced cycles but {counted} counted ones")
    say("the trace and the macro counters agree")

    say("measuring loads, changes and uses")
    results = measure(design, layout, edges, set(lanes) | {capture, stat_register})

    # Check the known cases in the steady frames, between the second and the last but one load of the
    # statistics register, which keeps the start-up and the frame whose correction the run doesn't wait for out
    boundaries = results[stat_register]["load_times"]
    if len(boundaries) < 4:
        fail(f"the statistics register loads {len(boundaries)} times, too few frames to judge the known cases")
    start, end = boundaries[1], boundaries[-2]
    frames = len(boundaries) - 3
    live_lanes = [name for name in lanes if any(reach >> i & 1 for i in design.groups[name]["slices"])]
    dead_lanes = [name for name in lanes if name not in live_lanes]
    checks = []
    for name, expected in [(n, LANE_USE) for n in live_lanes] + [(capture, CAPTURE_USE)]:
        result = results[name]
        per_frame = sum(start <= moment < end for moment in result["use_times"]) / frames
        good = result["loads"] == result["cycles"] and abs(per_frame - expected) <= TOLERANCE
        checks.append((name, expected, per_frame, result["loads"] == result["cycles"], good))
    wrong = [c for c in checks if not c[4]]
    if wrong:
        name, expected, per_frame, every, _ = wrong[0]
        fail(f"known case {name}: used {per_frame:.1f} cycles a frame, expected {expected}, "
             f"loads in every cycle {every}")
    say(f"known cases hold: {len(live_lanes)} lane registers and {capture} over {frames} frames")

    write_report(design, design_list, results, counts, spares, total, removed, reach, edges, layout,
                 workload_counts, mbist_counts, checks, (len(boundaries), frames, start, end), dead_lanes,
                 netlist)
    say(f"report written to {OUT}/register_activity.rst")
    write_tables(design, results, counts, flop_names, workload_counts, mbist_counts, netlist)
    say(f"tables written to {OUT}/register_activity.tsv and {OUT}/macro_activity.tsv")


def source_state():
    # Name the commit of the script, and whether the script or its inputs differ from it
    files = [str(Path(__file__)), str(TCL), str(WRAPPER)]
    try:
        commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True,
                                check=True).stdout.strip()
        changed = subprocess.run(["git", "status", "--porcelain", "--"] + files, capture_output=True, text=True,
                                 check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "outside git"
    return f"commit {commit}" + (" with local changes" if changed else "")


def write_tables(design, results, counts, flop_names, workload_counts, mbist_counts, netlist):
    # Bit i of a cycle set stands for edge i of the group's clock in the window
    state = source_state()
    lines = [f"# scripts/register_activity.py, {state}, netlist {netlist}",
             "group\tclock\tgate\tflops\trtl_bits\tcycles\tloads\tchanges\tchange_edges\tuses\t"
             "load_cycles\tuse_cycles\tflop_names"]
    for name in sorted(design.groups):
        group = design.groups[name]
        result = results[name]
        gate = group["gate"].rsplit(".", 1)[0] if group["gate"] else "none"
        lines.append("\t".join([
            name, group["domain"], gate, str(counts.get(name, 0)), str(len(group["positions"])),
            str(result["cycles"]), str(result["loads"]), str(result["changes"]), str(result["change_edges"]),
            str(result["used"]), format(result["load_bits"], "x"), format(result["use_bits"], "x"),
            ";".join(sorted(flop_names.get(name, []))) or "-"]))
    (OUT / "register_activity.tsv").write_text("\n".join(lines) + "\n")

    lines = [f"# scripts/register_activity.py, {state}",
             "macro\trun\tcycles\treads\twrites\tmbist"]
    for run, run_counts in (("workload", workload_counts), ("mbist", mbist_counts)):
        for name, values in sorted(run_counts.items()):
            lines.append("\t".join([name, run] + [str(value) for value in values]))
    (OUT / "macro_activity.tsv").write_text("\n".join(lines) + "\n")


def write_report(design, design_list, results, counts, spares, total, removed, reach, edges, layout,
                 workload_counts, mbist_counts, checks, frame_span, dead_lanes, netlist):
    loads, frames, start, end = frame_span
    # Notes that the rule can't resolve by itself
    masks = {name: sum(1 << i for i in group["slices"]) for name, group in design.groups.items()}
    consumers_through_mux = {name: set() for name in design.groups}
    feeds_itself = set()
    controls = set()
    control_mask = 0
    for mask in design.control.values():
        control_mask |= mask
    for entry in design.slices:
        owner = entry["group"]
        selected = entry["every"] & ~entry["plain"]
        control_mask |= entry["control"]
        for name, mask in masks.items():
            if selected & mask and name != owner:
                consumers_through_mux[name].add(owner)
        if entry["every"] >> entry["id"] & 1:
            feeds_itself.add(owner)
    for sink in design.sinks:
        selected = sink["every"] & ~sink["plain"]
        for name, mask in masks.items():
            if selected & mask:
                consumers_through_mux[name].add(sink["name"])
    for name, mask in masks.items():
        if control_mask & mask:
            controls.add(name)

    rows = []
    for name, group in design.groups.items():
        result = results[name]
        cycles = result["cycles"]
        notes = []
        if name in removed:
            notes.append(f"removed by synthesis: {removed[name]}")
        if len({str(design.slices[i]["controls"]) for i in group["slices"]}) > 1:
            notes.append(f"{len(group['slices'])} load conditions")
        if name in feeds_itself:
            notes.append("feeds itself, a clear is not seen")
        count = len(consumers_through_mux[name])
        if count:
            notes.append(f"reaches {count} consumer{'s' if count > 1 else ''} through a multiplexer")
        if name in controls:
            notes.append("drives an enable or reset")
        gate = group["gate"].rsplit(".", 1)[0] if group["gate"] else "none"
        use = percent(result["used"], cycles)
        rows.append((counts.get(name, 0), len(group["positions"]), name, group, gate, result, use, notes))
    rows.sort(key=lambda row: (-row[0], -row[1], row[2]))

    # Totals per unit
    units = {}
    for flops, bits, name, group, gate, result, use, notes in rows:
        unit = units.setdefault(group["unit"], [0, 0, 0.0, 0.0, 0.0, 0])
        unit[0] += flops
        unit[1] += bits
        unit[2] += flops * percent(result["loads"], result["cycles"])
        unit[3] += flops * use
        unit[4] += flops * (100.0 - use) if gate == "none" else 0.0
        unit[5] += flops if gate != "none" else 0

    cycles = {entry["name"]: len(edges[entry["label"]]) for entry in layout["domains"]}
    first = {entry["name"]: edges[entry["label"]][0][0] for entry in layout["domains"]}
    last = {entry["name"]: edges[entry["label"]][-1][0] for entry in layout["domains"]}
    gated_flops = sum(row[0] for row in rows if row[4] != "none")
    matched = sum(counts.values())

    lines = ["================================", "Register and macro activity",
             "================================", "",
             f"Generated by ``scripts/register_activity.py`` from the bench run ``+test=workload "
             f"+period_ns={design_list['clocks'][0]['period_ns']}`` and ``+test=mbist`` under the wrapper "
             f"``tests/power/activity_top.sv``, and from the netlist ``{netlist}``.", "",
             "The table of register groups comes from the RTL elaborated by Yosys (read_slang, proc, flatten, "
             "opt_dff), which gives each flop its clock, clock gate, enable and reset. A monitor generated from "
             "that elaboration samples, a quarter period ahead of each active edge, the load condition of every "
             "flop and the value of every register, and writes one line per edge.", "",
             "Definitions", "-----------", "",
             "A register group is one RTL register, a vector or an array counting as one group. Its flops are "
             "counted in the netlist, where flops are named after the register, and its bits in the RTL.", "",
             "The load fraction is the fraction of cycles of the group's root clock in which any of its flops "
             "loads: its clock gate is open and its enable or reset is active, or the flop has neither. The "
             "change fraction is the fraction of edges after which its value differs from the value before. A "
             "change without a load stops the run.", "",
             "The use fraction is the fraction of cycles in which the value held is used. The value held in a "
             "cycle is used when one of these samples it at the end of the cycle:", "",
             "* a register whose data input depends on it and which loads a value that is itself used later,",
             "* the enable or reset of a register whose value after the edge is used later, whether or not it "
             "loads, because the enable decided between the new and the old value (for a gated register only "
             "while its gate is open),",
             "* a clock gate enable or a macro chip enable, in every cycle,",
             "* an output port whose qualifier is high: ``cor_data`` with ``cor_valid``, ``ph_data`` with "
             "``ph_valid``, ``ahb_hrdata`` in a read data phase of the slave (``DATA_READ`` or "
             "``DATA_LOG_DONE``), ``tap_tdo`` in Shift-DR or Shift-IR, and ``cor_valid``, ``ph_valid``, "
             "``ahb_hreadyout`` and ``ahb_hresp`` in every cycle,",
             "* a macro's address and write enable while its chip enable is high, and its write data in a "
             "write.", "",
             "A value still held when the run ends counts as unused.", "",
             "The rule is applied backwards in time over the edges of all three clocks, so a value that "
             "crosses to another clock is used when the other side takes it. Dependence is structural, "
             "through the combinational cone, so the rule can't see a multiplexer that deselects the value, "
             "a clear that drops an accumulator, or an enable term that only matters while another is high. "
             "The notes flag the groups where this can count a use that does not happen. The idle fraction "
             "is one minus the use fraction.", "",
             "Measurement window", "------------------", "",
             "The window opens at the first core clock edge after the core reset (``core_reset``), "
             "``hresetn`` and ``trst_n`` are all released, and ends with the bench's ``$finish``.", ""]
    lines += table(["Clock", "Cycles", "First edge (ns)", "Last edge (ns)"],
                   [[f"``{d}``", f"{cycles[d]:,}", f"{first[d] / 1000:.3f}", f"{last[d] / 1000:.3f}"]
                    for d in design.domains])
    lines += [f"The statistics register loads {loads} times in the window, once per frame. The fractions "
              "below are taken over the whole window, start-up included.", ""]

    lines += ["Register groups", "---------------", "",
              f"The RTL holds {len(design.groups)} groups of "
              f"{sum(len(g['positions']) for g in design.groups.values()):,} bits. The netlist holds {total:,} "
              f"flops, of which {spares} are spares, and the other {matched:,} all match a group. "
              f"{gated_flops:,} of them sit behind the nine clock gates today. Load, change and use are "
              f"percentages of the cycles of the group's clock.", ""]
    body = []
    for flops, bits, name, group, gate, result, use, notes in rows:
        body.append([f"``{name}``", group["domain"], gate, str(flops), str(bits),
                     f"{percent(result['loads'], result['cycles']):.1f}",
                     f"{percent(result['changes'], result['change_edges']):.1f}", f"{use:.1f}",
                     f"{100.0 - use:.1f}", "; ".join(notes)])
    lines += table(["Register", "Clock", "Gate today", "Flops", "RTL bits", "Load %", "Change %", "Use %",
                    "Idle %", "Note"], body, [30, 6, 14, 5, 5, 5, 5, 5, 5, 20])

    lines += ["Totals per unit", "---------------", "",
              "Units are the RTL modules. Load and use are weighted by flops. Idle free-running flops are the "
              "flops on a free clock times their idle fraction, summed, so they give the average number of "
              "flops that a gate on the use condition could hold still.", ""]
    unit_rows = []
    for unit, (flops, bits, load, use, idle, gated) in sorted(units.items(), key=lambda item: -item[1][0]):
        unit_rows.append([f"``{unit}``", f"{flops:,}", f"{bits:,}", f"{gated:,}",
                          f"{load / flops:.1f}" if flops else "-", f"{use / flops:.1f}" if flops else "-",
                          f"{idle / 100.0:,.0f}"])
    lines += table(["Unit", "Flops", "RTL bits", "Gated flops", "Load %", "Use %", "Idle free-running flops"],
                   unit_rows)

    lines += ["Known cases", "-----------", "",
              f"Used cycles per frame of 160 cycles, counted over the {frames} steady frames between the second "
              f"and the last but one load of the statistics register ({start / 1000:.3f} ns to "
              f"{end / 1000:.3f} ns). The start-up and the last frame are left out, because the run ends "
              "before the last frame's correction reaches the port, so the rule finds its values unused.", ""]
    known = []
    for name, expected, per_frame, every, good in checks:
        known.append([f"``{name}``", "yes" if every else "no", f"{per_frame:.1f}", str(expected)])
    lines += table(["Register", "Loads every cycle", "Used cycles a frame", "Expected"], known)
    if dead_lanes:
        lines += [f"The lane registers {', '.join(f'``{n}``' for n in sorted(dead_lanes))} load in every cycle "
                  "but reach no port or macro, so their use is 0 and synthesis removes them.", ""]

    lines += ["Macros", "------", "",
              "The chip enable of each macro, as a percentage of the core clock cycles of the window. A read "
              "is an enabled cycle without write enable, and MBIST counts every enabled cycle while the "
              "wrapper hands the port to MBIST.", ""]
    for label, counts_ in (("+test=workload", workload_counts), ("+test=mbist", mbist_counts)):
        body = []
        for name, (cycles_, reads, writes, tests) in sorted(counts_.items()):
            body.append([f"``{name}``", f"{percent(reads, cycles_):.2f}", f"{percent(writes, cycles_):.2f}",
                         f"{percent(tests, cycles_):.2f}", f"{percent(reads + writes + tests, cycles_):.2f}"])
        first_cycles = next(iter(counts_.values()))[0]
        lines += [f"Run ``{label}``, {first_cycles:,} core clock cycles:", ""]
        lines += table(["Macro", "Reads %", "Writes %", "MBIST %", "Enable high %"], body)

    lines += ["Differences to the netlist", "--------------------------", "",
              "Groups of the RTL without a flop in the netlist:", ""]
    lines += table(["Register", "RTL bits", "Reason"],
                   [[f"``{name}``", str(len(design.groups[name]["positions"])), reason]
                    for name, reason in sorted(removed.items())])
    lines += ["Groups whose flop count differs from their RTL bits:", ""]
    lines += table(["Register", "RTL bits", "Flops", "Reason"],
                   [[f"``{row[2]}``", str(row[1]), str(row[0]),
                     "state machine re-encoded by synthesis" if row[0] > row[1]
                     else "bits constant, equal to another flop or unread"] for row in rows
                    if row[0] != row[1] and row[2] not in removed])
    (OUT / "register_activity.rst").write_text("\n".join(lines))


main()
