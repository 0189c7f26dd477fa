#!/usr/bin/env python3
# Workload power split

import argparse
import gzip
import hashlib
import itertools
import json
import math
import os
import re
import shlex
import shutil
import subprocess
import sys
import time
import tomllib
from collections import Counter, defaultdict, deque
from pathlib import Path

TCL = Path(__file__).resolve().with_name("power_split.tcl")
CLASS_SUM_TOLERANCE = 0.001
HAND_CHECK_TOLERANCE = 0.01
SPEC_SRAM_MW = 1.5

UNITS = [
    ("u_front.u_capture", r"u_front\.u_capture\."),
    ("u_front.u_reader", r"u_front\.u_reader\."),
    ("u_front window RAMs", r"u_front\.g_ram\[\d+\]\."),
    ("u_front lanes", r"u_front\.g_lane\[\d+\]\."),
    ("u_front.u_tree", r"u_front\.u_tree\."),
    ("u_front, other", r"u_front\."),
    ("u_track.u_kalman", r"u_track\.u_kalman\."),
    ("u_track.u_mul_array", r"u_track\.u_mul_array\."),
    ("u_track.u_recip", r"u_track\.u_recip\."),
    ("u_track.u_cordic", r"u_track\.u_cordic\."),
    ("u_track.u_jones", r"u_track\.u_jones\."),
    ("u_track, other", r"u_track\."),
    ("u_log", r"u_log\."),
    ("u_core_regs", r"u_core_regs\."),
    ("u_ahb_regs", r"u_ahb_regs\."),
    ("u_mbist", r"u_mbist\."),
    ("u_tap", r"u_tap\."),
    ("synchronizers", r"u_\w+_sync\."),
    ("scan lockup latches", r"scan_lockup_"),
    ("spares", r"spare_\d+_"),
]
CLOCK_TREE_UNIT = "clock tree"
NO_REGISTER_UNIT = "logic reaching no register"
UNPRICED_UNIT = "decap, tap and fill (unpriced)"

CLASSES = [
    ("sram", "SRAM macros (Liberty model)"),
    ("sram_adder", "SRAM macros (power.macro_mw adder)"),
    ("clock_tree", "Clock tree buffers and inverters"),
    ("icg", "Clock gates (ICG)"),
    ("flop", "Flops"),
    ("lockup", "Lockup latches"),
    ("latch", "Other latches"),
    ("logic", "Combinational logic"),
    ("hold", "Hold buffers"),
    ("spare", "Spares"),
    ("tie", "Tie cells"),
    ("decap", "Decap (no Liberty)"),
    ("tap", "Tap (no Liberty)"),
    ("fill", "Fill (no Liberty)"),
]
UNPRICED = {"decap": r"DECAP", "tap": r"TAPCELL", "fill": r"FILLER"}
SEQUENTIAL = {"flop", "latch", "icg", "macro"}


def say(text):
    print(f"power_split: {text}", flush=True)


def fail(text):
    print(f"power_split: FAIL {text}", flush=True)
    sys.exit(1)


def need_file(path, what):
    path = Path(path)
    if not path.is_file():
        fail(f"missing {what}: {path}")
    return path


def read_text(path):
    if str(path).endswith(".gz"):
        with gzip.open(path, "rt") as file:
            return file.read()
    return Path(path).read_text()


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def milliwatts(watts):
    return watts * 1e3


# Sign-off report

def read_report(run):
    path = need_file(run / "report.json", "sign-off report")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        fail(f"{path} is not JSON: {error}")
    power = report.get("checks", {}).get("power")
    if not power:
        fail(f"{path} has no checks.power section")
    figures = report.get("figures", {})
    names = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
             "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "workload_ns"]
    for name in names:
        if not isinstance(figures.get(name), (int, float)):
            fail(f"{path} has no figure {name}")
    if power.get("status") != "pass":
        fail(f"{path}: the power check's status is {power.get('status')!r}, not pass")
    return report, figures, power


def read_power_script(run):
    path = need_file(run / "power" / "power.tcl", "power script")
    text = path.read_text()
    values = {}
    for name in ["libs", "odb", "spef", "annotate"]:
        match = re.search(rf'^set ::so::{name} (.*)$', text, re.M)
        if not match:
            fail(f"{path} does not set ::so::{name}")
        values[name] = re.findall(r'"([^"]*)"', match.group(1))
    if not values["libs"] or len(values["odb"]) != 1 or len(values["spef"]) != 1 or len(values["annotate"]) != 1:
        fail(f"{path}: cannot read the Liberty list, database, SPEF or annotation")
    if "source ports.sdc" not in text or "sta::instance_power" not in text:
        fail(f"{path} does not source ports.sdc and price each instance as expected")
    inputs = {
        "libs": [need_file(lib, "Liberty file named by power.tcl") for lib in values["libs"]],
        "odb": need_file(values["odb"][0], "database named by power.tcl"),
        "spef": need_file(values["spef"][0], "SPEF named by power.tcl"),
        "activity": need_file(values["annotate"][0], "activity annotation named by power.tcl"),
        "ports": need_file(run / "power" / "ports.sdc", "port loads of the power run"),
    }
    log = need_file(run / "power" / "power.log", "power log")
    if "SCRIPT FINISHED" not in log.read_text():
        fail(f"{log} does not say SCRIPT FINISHED")
    command = need_file(run / "power" / "power.log.cmd", "power rerun command").read_text().strip()
    for name in ["macro0.lib", "macro1.lib"]:
        need_file(run / "power" / name, "SRAM Liberty model of the power run")
    return inputs, command


def read_limits(path):
    path = need_file(path, "sign-off limits")
    try:
        limits = tomllib.loads(path.read_text())
    except tomllib.TOMLDecodeError as error:
        fail(f"{path} is not TOML: {error}")
    adder = limits.get("power", {}).get("macro_mw", {})
    return {cell: float(value) for cell, value in adder.items()}


# Liberty

LIBERTY_TOKEN = re.compile(r'\s+|\\\r?\n|/\*.*?\*/|//[^\n]*|("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"\\]+)', re.S)
UNIT_SCALE = {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15,
              "f": 1e-15, "ff": 1e-15, "pf": 1e-12, "nf": 1e-9, "uf": 1e-6,
              "v": 1.0, "mv": 1e-3, "uw": 1e-6, "nw": 1e-9, "pw": 1e-12, "mw": 1e-3, "w": 1.0}


def liberty_tokens(text, start, path):
    position = start
    tokens = []
    depth = 0
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            fail(f"{path}: cannot read Liberty text at line {text.count(chr(10), 0, position) + 1}")
        position = match.end()
        if match.group(1) is not None:
            tokens.append(match.group(1)[1:-1])
        elif match.group(2) is not None:
            symbol = match.group(2)
            tokens.append((symbol,))
            if symbol == "{":
                depth += 1
            elif symbol == "}":
                depth -= 1
                if depth == 0:
                    return tokens
        elif match.group(3) is not None:
            tokens.append(match.group(3))
    fail(f"{path}: unterminated group")


def liberty_group(tokens, index, path):
    """Read one group; tokens[index] is its type"""
    kind = tokens[index]
    if tokens[index + 1] != ("(",):
        fail(f"{path}: group {kind} without arguments")
    index += 2
    arguments = []
    while tokens[index] != (")",):
        if tokens[index] != (",",):
            arguments.append(tokens[index])
        index += 1
    index += 1
    if tokens[index] != ("{",):
        fail(f"{path}: group {kind} without a body")
    index += 1
    group = {"type": kind, "args": arguments, "attrs": {}, "complex": {}, "groups": []}
    while tokens[index] != ("}",):
        name = tokens[index]
        if isinstance(name, tuple):
            if name == (";",):
                index += 1
                continue
            fail(f"{path}: unexpected '{name[0]}' in group {kind} {arguments}")
        following = tokens[index + 1]
        if following == (":",):
            index += 2
            value = []
            while tokens[index] not in ((";",), ("}",)):
                # End a value without its semicolon where the next attribute starts
                if value and tokens[index + 1] in ((":",), ("(",)):
                    break
                value.append(tokens[index] if isinstance(tokens[index], str) else tokens[index][0])
                index += 1
            if tokens[index] == (";",):
                index += 1
            group["attrs"][name] = " ".join(value)
        elif following == ("(",):
            close = index + 2
            while tokens[close] != (")",):
                close += 1
            if tokens[close + 1] == ("{",):
                child, index = liberty_group(tokens, index, path)
                group["groups"].append(child)
            else:
                group["complex"][name] = [token for token in tokens[index + 2:close] if token != (",",)]
                index = close + 1
                if tokens[index] == (";",):
                    index += 1
        else:
            fail(f"{path}: cannot read '{name}' in group {kind} {arguments}")
    return group, index + 1


def unit_scale(text, path, what):
    match = re.match(r'"?\s*([\d.]+)\s*([A-Za-z]+)\s*"?$', text.strip())
    if not match or match.group(2).lower() not in UNIT_SCALE:
        fail(f"{path}: cannot read the {what} unit '{text}'")
    return float(match.group(1)) * UNIT_SCALE[match.group(2).lower()]


def read_liberty(paths, wanted):
    """Read the wanted cells of each library: kind, pins and the library's units"""
    cells = {}
    for path in paths:
        text = read_text(path)
        first = re.search(r'^\s*cell\s*\(', text, re.M)
        header = text[:first.start()] if first else text
        time_unit = re.search(r'time_unit\s*:\s*("[^"]*"|\S+)\s*;', header)
        voltage_unit = re.search(r'voltage_unit\s*:\s*("[^"]*"|\S+)\s*;', header)
        capacitance_unit = re.search(r'capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*"?(\w+)"?\s*\)', header)
        if not (time_unit and voltage_unit and capacitance_unit):
            fail(f"{path}: cannot read the library units")
        units = {
            "time": unit_scale(time_unit.group(1), path, "time"),
            "voltage": unit_scale(voltage_unit.group(1), path, "voltage"),
            "capacitance": unit_scale(capacitance_unit.group(1) + capacitance_unit.group(2), path, "capacitance"),
        }
        units["energy"] = units["capacitance"] * units["voltage"] ** 2
        bus_types = {}
        for match in re.finditer(r'^\s*type\s*\(\s*"?(\w+)"?\s*\)\s*\{([^}]*)\}', header, re.M):
            fields = dict(re.findall(r'(\w+)\s*:\s*(\w+)\s*;', match.group(2)))
            if "bit_from" in fields and "bit_to" in fields:
                bus_types[match.group(1)] = (int(fields["bit_from"]), int(fields["bit_to"]))
        for match in re.finditer(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', text, re.M):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            tokens = liberty_tokens(text, match.start(), path)
            group, _ = liberty_group(tokens, 0, path)
            cells[name] = liberty_cell(group, units, bus_types, path)
    return cells


def liberty_cell(group, units, bus_types, path):
    pins = {}
    buses = {}
    for child in group["groups"]:
        if child["type"] == "pin":
            for name in child["args"]:
                pins[name] = child
        elif child["type"] == "bus":
            bus_type = child["attrs"].get("bus_type")
            if bus_type not in bus_types:
                fail(f"{path}: bus {child['args']} of {group['args'][0]} has no known bus_type")
            buses[child["args"][0]] = (child, bus_types[bus_type])
    kinds = {child["type"] for child in group["groups"]}
    signal = {name: pin for name, pin in pins.items() if pin["attrs"].get("direction") in ("input", "output", "inout")}
    inputs = [name for name, pin in signal.items() if pin["attrs"]["direction"] == "input"]
    outputs = [name for name, pin in signal.items() if pin["attrs"]["direction"] == "output"]
    clocks = [name for name, pin in signal.items() if pin["attrs"].get("clock") == "true"]
    for name, (bus, _) in buses.items():
        if bus["attrs"].get("clock") == "true":
            clocks.append(name)
    if "memory" in kinds:
        kind = "macro"
    elif "clock_gating_integrated_cell" in group["attrs"]:
        kind = "icg"
    elif "ff" in kinds or "ff_bank" in kinds:
        kind = "flop"
    elif "latch" in kinds or "latch_bank" in kinds:
        kind = "latch"
    elif not inputs and len(outputs) == 1 and signal[outputs[0]]["attrs"].get("function", "").strip() in ("0", "1"):
        kind = "tie"
    elif len(inputs) == 1 and len(outputs) == 1:
        function = signal[outputs[0]]["attrs"].get("function", "").replace(" ", "").strip("()")
        if function == inputs[0]:
            kind = "buffer"
        elif function in (f"!{inputs[0]}", f"{inputs[0]}'", f"!({inputs[0]})"):
            kind = "inverter"
        else:
            kind = "logic"
    else:
        kind = "logic"
    if kind in SEQUENTIAL and len(clocks) != 1:
        fail(f"{path}: {group['args'][0]} is a {kind} with clock pins {clocks}, not exactly one")
    return {"kind": kind, "pins": pins, "buses": buses, "units": units,
            "clock": clocks[0] if kind in SEQUENTIAL else None,
            "outputs": outputs + [name for name, (bus, _) in buses.items() if bus["attrs"].get("direction") == "output"]}


def pin_direction(cell, pin):
    if pin in cell["pins"]:
        return cell["pins"][pin]["attrs"].get("direction")
    base = pin.split("[")[0]
    if base in cell["buses"]:
        return cell["buses"][base][0]["attrs"].get("direction")
    return None


# Netlist

VERILOG_TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)|([()\[\]{},;.:=#])", re.S)


def read_netlist(path):
    text = path.read_text()
    tokens = []
    position = 0
    for match in VERILOG_TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        if match.lastindex:
            tokens.append((match.lastindex, match.group(match.lastindex), match.start()))
    if position != len(text):
        fail(f"{path}: unparsed text at line {text.count(chr(10), 0, position) + 1}")

    def line(index):
        return text.count("\n", 0, tokens[min(index, len(tokens) - 1)][2]) + 1

    def expect(index, value):
        if index >= len(tokens) or tokens[index][1] != value:
            fail(f"{path}: unparsed line {line(index)}: expected '{value}'")
        return index + 1

    def name_at(index):
        kind, value, _ = tokens[index]
        if kind == 1:
            return value[1:], index + 1
        if kind == 2:
            return value, index + 1
        fail(f"{path}: unparsed line {line(index)}: expected a name, found '{value}'")

    def net_at(index):
        if tokens[index][0] == 3:
            return "'" + tokens[index][1], index + 1
        name, index = name_at(index)
        if tokens[index][1] == "[" and tokens[index + 1][0] == 3 and tokens[index + 2][1] == "]":
            name = f"{name}[{tokens[index + 1][1]}]"
            index += 3
        return name, index

    index = expect(0, "module")
    module, index = name_at(index)
    index = expect(index, "(")
    while tokens[index][1] != ")":
        index += 1
    index = expect(index + 1, ";")
    ports = {}
    vectors = {}
    instances = {}
    order = []
    while True:
        if index >= len(tokens):
            fail(f"{path}: no endmodule")
        word = tokens[index][1]
        if word == "endmodule":
            break
        if word in ("input", "output", "inout", "wire"):
            index += 1
            span = None
            if tokens[index][1] == "[":
                span = (int(tokens[index + 1][1]), int(tokens[index + 3][1]))
                index = expect(index + 2, ":")
                index = expect(index + 1, "]")
            while True:
                name, index = name_at(index)
                if span:
                    vectors[name] = span
                if word != "wire":
                    if span:
                        step = -1 if span[0] >= span[1] else 1
                        for bit in range(span[0], span[1] + step, step):
                            ports[f"{name}[{bit}]"] = word
                    else:
                        ports[name] = word
                if tokens[index][1] == ",":
                    index += 1
                    continue
                index = expect(index, ";")
                break
            continue
        if tokens[index][0] not in (1, 2):
            fail(f"{path}: unparsed line {line(index)}")
        cell, index = name_at(index)
        name, index = name_at(index)
        index = expect(index, "(")
        connections = {}
        while tokens[index][1] != ")":
            index = expect(index, ".")
            pin, index = name_at(index)
            index = expect(index, "(")
            nets = []
            if tokens[index][1] == "{":
                index += 1
                while tokens[index][1] != "}":
                    net, index = net_at(index)
                    nets.append(net)
                    if tokens[index][1] == ",":
                        index += 1
                index += 1
                connections[pin] = ("bus", nets)
            elif tokens[index][1] != ")":
                net, index = net_at(index)
                if net in vectors:
                    fail(f"{path}: line {line(index)}: {name}.{pin} takes the whole vector {net}")
                connections[pin] = ("bit", [net])
            index = expect(index, ")")
            if tokens[index][1] == ",":
                index += 1
        index = expect(index + 1, ";")
        if name in instances:
            fail(f"{path}: instance {name} appears twice")
        instances[name] = {"cell": cell, "connections": connections}
        order.append(name)
    say(f"netlist {path}: module {module}, {len(instances)} instances, {len(ports)} port bits")
    return module, ports, instances, order


def connect(instances, cells, ports, path):
    """Give each instance pin its net and direction; index each net's driver and loads"""
    drivers = {}
    loads = defaultdict(list)
    for name, direction in ports.items():
        if direction == "input":
            drivers[name] = ("port", name)
        else:
            loads[name].append(("port", name))
    for name, instance in instances.items():
        cell = cells.get(instance["cell"])
        if cell is None:
            fail(f"{path}: {name} is a {instance['cell']}, which no Liberty file of the power run describes")
        pins = {}
        for pin, (shape, nets) in instance["connections"].items():
            if shape == "bus":
                if pin not in cell["buses"]:
                    fail(f"{path}: {name} connects a list to {pin}, which is no bus of {instance['cell']}")
                first, last = cell["buses"][pin][1]
                step = -1 if first >= last else 1
                bits = list(range(first, last + step, step))
                if len(bits) != len(nets):
                    fail(f"{path}: {name}.{pin} has {len(nets)} nets for {len(bits)} bits")
                for bit, net in zip(bits, nets):
                    pins[f"{pin}[{bit}]"] = net
            else:
                pins[pin] = nets[0]
        instance["pins"] = pins
        for pin, net in pins.items():
            direction = pin_direction(cell, pin)
            if direction is None:
                fail(f"{path}: {name} connects {pin}, which {instance['cell']} does not have")
            if net.startswith("'"):
                continue
            if direction == "output":
                if net in drivers:
                    fail(f"{path}: net {net} has two drivers, {drivers[net]} and {name}.{pin}")
                drivers[net] = (name, pin)
            elif direction == "input":
                loads[net].append((name, pin))
            else:
                fail(f"{path}: {name}.{pin} is {direction}, which the split does not handle")
    return drivers, loads


# Sign-off tables

def read_instances(path):
    path = need_file(path, "instance power table")
    rows = {}
    with open(path) as file:
        header = file.readline().rstrip("\n")
        if header != "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w":
            fail(f"{path}: unexpected header '{header}'")
        for number, line in enumerate(file, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}: unparsed line {number}: {line.strip()[:80]}")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                fail(f"{path}: unparsed line {number}: {line.strip()[:80]}")
            if not all(math.isfinite(value) for value in values):
                fail(f"{path}: line {number} has a figure that is not finite")
            if abs(sum(values[:3]) - values[3]) > 1e-6 * max(abs(values[3]), 1e-12):
                fail(f"{path}: line {number}: total is not the sum of its parts")
            if fields[0] in rows:
                fail(f"{path}: {fields[0]} appears twice")
            rows[fields[0]] = {"cell": fields[1], "internal": values[0], "switching": values[1],
                               "leakage": values[2], "total": values[3]}
    if not rows:
        fail(f"{path} has no instances")
    return rows


def read_components(path):
    """Read every placed instance of the layout's DEF, fill, decap and tap cells included"""
    path = need_file(path, "layout DEF of the power run")
    components = {}
    expected = None
    with open(path) as file:
        for number, line in enumerate(file, start=1):
            if expected is None:
                match = re.match(r"COMPONENTS (\d+) ;", line)
                if match:
                    expected = int(match.group(1))
                continue
            if line.startswith("END COMPONENTS"):
                break
            match = re.match(r"\s*- (\S+) (\S+) ", line)
            if not match:
                fail(f"{path}: unparsed line {number}: {line.strip()[:80]}")
            components[re.sub(r"\\(.)", r"\1", match.group(1))] = match.group(2)
    if expected is None or len(components) != expected:
        fail(f"{path}: COMPONENTS says {expected}, the section holds {len(components)}")
    return components


def read_clocks(path):
    path = need_file(path, "clock groups of the power run")
    roots = []
    group = set()
    finished = False
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        fields = line.split()
        if line.startswith("GROUP "):
            if len(fields) != 3 or fields[1] not in ("clock", "sequential"):
                fail(f"{path}: unparsed line {number}: {line[:80]}")
            if fields[1] == "clock":
                group.add(fields[2])
        elif line.startswith("CLOCK "):
            if len(fields) != 4:
                fail(f"{path}: unparsed line {number}: {line[:80]}")
            roots.append((fields[1], float(fields[2]), int(fields[3])))
        elif line == "SCRIPT FINISHED":
            finished = True
    if not finished or not roots:
        fail(f"{path} does not end with SCRIPT FINISHED after its CLOCK lines")
    return roots, group


def read_activity(path, names):
    """Pick the annotated density and duty of the named pins"""
    found = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(path) as file:
        for number, line in enumerate(file, start=1):
            if not line.startswith('set "::so::activity('):
                continue
            match = pattern.match(line.rstrip("\n"))
            if not match:
                fail(f"{path}: unparsed line {number}: {line.strip()[:80]}")
            name = re.sub(r"\\(.)", r"\1", match.group(1))
            if name in names:
                found[name] = (float(match.group(2)), float(match.group(3)))
    return found


# Clock network

def trace_clocks(roots, instances, cells, drivers, loads):
    nets = set()
    tree = set()
    sinks = {}
    data_loads = []
    queue = deque(root for root, _, _ in roots)
    for root in queue:
        if root not in drivers:
            fail(f"clock source {root} drives no net of the netlist")
    while queue:
        net = queue.popleft()
        if net in nets:
            continue
        nets.add(net)
        for name, pin in loads.get(net, []):
            if name == "port":
                data_loads.append(f"port {pin}")
                continue
            instance = instances[name]
            cell = cells[instance["cell"]]
            if cell["kind"] in ("buffer", "inverter"):
                tree.add(name)
                output = instance["pins"].get(cell["outputs"][0])
                if output:
                    queue.append(output)
            elif cell["kind"] in SEQUENTIAL and pin == cell["clock"]:
                sinks[name] = pin
                if cell["kind"] == "icg":
                    output = instance["pins"].get(cell["outputs"][0])
                    if output:
                        queue.append(output)
            else:
                data_loads.append(f"{name}.{pin}")
    return nets, tree, sinks, data_loads


# Classes and units

def classify(name, instance, cell, tree):
    if cell is None:
        for kind, pattern in UNPRICED.items():
            if re.match(pattern, instance["cell"]):
                return kind
        fail(f"{name} is a {instance['cell']}, which has no Liberty and is no decap, tap or fill cell")
    kind = cell["kind"]
    if kind == "macro":
        return "sram"
    if re.match(r"spare_\d+_", name):
        return "spare"
    if kind == "icg":
        return "icg"
    if name in tree:
        return "clock_tree"
    if kind == "flop":
        return "flop"
    if kind == "latch":
        return "lockup" if name.startswith("scan_lockup_") else "latch"
    if kind == "tie":
        return "tie"
    if re.fullmatch(r"hold\d+", name):
        return "hold"
    return "logic"


def unit_of_name(name):
    for label, pattern in UNITS:
        if re.match(pattern, name):
            return label
    return None


def unit_of_clock(net):
    # Name the unit of a gated clock net (clknet_4_15__leaf_u_track.u_kalman.statistics_clock)
    for label, pattern in UNITS:
        if re.search(pattern, net):
            return label
    return None


def assign_units(instances, cells, classes, drivers, loads):
    unit_names = [label for label, _ in UNITS]
    units = {}
    registers = {}
    for name, instance in instances.items():
        cell = cells[instance["cell"]]
        if classes[name] == "spare":
            units[name] = "spares"
        elif classes[name] == "clock_tree":
            units[name] = CLOCK_TREE_UNIT
        elif cell["kind"] in SEQUENTIAL:
            unit = unit_of_name(name)
            if unit is None and cell.get("clock"):
                unit = unit_of_clock(instance["pins"].get(cell["clock"], ""))
            if unit is None:
                fail(f"register {name} matches no unit")
            units[name] = unit
        if cell["kind"] in SEQUENTIAL:
            registers[name] = len(registers)
    masks = {unit: 0 for unit in unit_names}
    for name, bit in registers.items():
        masks[units[name]] |= 1 << bit

    # Link the logic cells
    logic = [name for name in instances if name not in units]
    is_logic = set(logic)
    successors = defaultdict(set)
    predecessors = defaultdict(set)
    reach = {}
    source = {}
    for name in logic:
        instance = instances[name]
        cell = cells[instance["cell"]]
        reach[name] = 0
        source[name] = 0
        for pin, net in instance["pins"].items():
            if net.startswith("'"):
                continue
            direction = pin_direction(cell, pin)
            if direction == "output":
                for load, load_pin in loads.get(net, []):
                    if load in is_logic:
                        successors[name].add(load)
                        predecessors[load].add(name)
                    elif load in registers and load_pin != cells[instances[load]["cell"]]["clock"]:
                        reach[name] |= 1 << registers[load]
            else:
                driver = drivers.get(net, ("", ""))[0]
                if driver in registers:
                    source[name] |= 1 << registers[driver]

    # Order them from inputs to outputs
    pending = {name: len(predecessors[name]) for name in logic}
    queue = deque(name for name in logic if pending[name] == 0)
    order = []
    while queue:
        name = queue.popleft()
        order.append(name)
        for successor in successors[name]:
            pending[successor] -= 1
            if pending[successor] == 0:
                queue.append(successor)
    if len(order) != len(logic):
        looped = sorted(name for name in logic if pending[name] > 0)[:3]
        fail(f"combinational loop through {', '.join(looped)}")

    # Gather the registers each cell reaches and is reached from
    for name in reversed(order):
        for successor in successors[name]:
            reach[name] |= reach[successor]
    for name in order:
        for predecessor in predecessors[name]:
            source[name] |= source[predecessor]

    # Vote by registers reached, then by registers feeding the cell, then by table order
    methods = Counter()
    for name in logic:
        outward = {unit: (reach[name] & masks[unit]).bit_count() for unit in unit_names}
        inward = {unit: (source[name] & masks[unit]).bit_count() for unit in unit_names}
        best = max(outward.values())
        if best > 0:
            tied = [unit for unit in unit_names if outward[unit] == best]
            if len(tied) == 1:
                units[name] = tied[0]
                methods["fan-out majority"] += 1
                continue
            second = max(inward[unit] for unit in tied)
            tied = [unit for unit in tied if inward[unit] == second]
            units[name] = tied[0]
            methods["fan-out tie, broken by fan-in" if len(tied) == 1 else "fan-out tie, broken by table order"] += 1
            continue
        best = max(inward.values())
        if best > 0:
            units[name] = next(unit for unit in unit_names if inward[unit] == best)
            methods["no register reached, fan-in majority"] += 1
        else:
            units[name] = NO_REGISTER_UNIT
            methods["no register on either side"] += 1
    return units, methods


# Liberty power tables for the hand check

def table_value(table, value, path):
    axis = [float(item) for item in ",".join(table["complex"].get("index_1", [])).split(",") if item.strip()]
    values = [float(item) for item in ",".join(table["complex"].get("values", [])).split(",") if item.strip()]
    if "index_2" in table["complex"]:
        fail(f"{path}: the hand check reads one-dimensional power tables only")
    if not axis:
        if len(values) != 1:
            fail(f"{path}: scalar power table with {len(values)} values")
        return values[0]
    if len(axis) != len(values):
        fail(f"{path}: power table with {len(axis)} indices and {len(values)} values")
    if len(axis) == 1:
        return values[0]
    if value <= axis[0]:
        low = 0
    elif value >= axis[-1]:
        low = len(axis) - 2
    else:
        low = max(i for i in range(len(axis) - 1) if axis[i] <= value)
    fraction = (value - axis[low]) / (axis[low + 1] - axis[low])
    return values[low] + fraction * (values[low + 1] - values[low])


def when_probability(expression, duties):
    """Probability of a Liberty condition, with each pin high for its duty and the pins independent"""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()]", expression)
    names = sorted({token for token in tokens if re.match(r"[A-Za-z_]", token)})
    for name in names:
        if name not in duties:
            fail(f"the hand check needs the duty of pin {name}")

    def parse(index, values):
        def primary(i):
            if tokens[i] == "!":
                value, i = primary(i + 1)
                return not value, i
            if tokens[i] == "(":
                value, i = alternatives(i + 1)
                return value, i + 1
            token = tokens[i]
            value = values[token] if token in values else token == "1"
            i += 1
            while i < len(tokens) and tokens[i] == "'":
                value = not value
                i += 1
            return value, i

        def product(i):
            value, i = primary(i)
            while i < len(tokens) and tokens[i] not in ("+", "|", "^", ")"):
                if tokens[i] in ("*", "&"):
                    i += 1
                other, i = primary(i)
                value = value and other
            return value, i

        def exclusive(i):
            value, i = product(i)
            while i < len(tokens) and tokens[i] == "^":
                other, i = product(i + 1)
                value = value != other
            return value, i

        def alternatives(i):
            value, i = exclusive(i)
            while i < len(tokens) and tokens[i] in ("+", "|"):
                other, i = exclusive(i + 1)
                value = value or other
            return value, i

        return alternatives(index)[0]

    probability = 0.0
    for assignment in itertools.product([False, True], repeat=len(names)):
        values = dict(zip(names, assignment))
        if parse(0, values):
            weight = 1.0
            for name, high in values.items():
                weight *= duties[name] if high else 1.0 - duties[name]
            probability += weight
    return probability


def hand_check(name, instance, cell, probe, activity):
    """Price the clock pin from its Liberty tables at the annotated slew, duty and density"""
    pin = cell["clock"]
    units = cell["units"]
    if pin not in probe:
        fail(f"the OpenSTA run gave no slew for {name}.{pin}")
    slews = probe[pin]["slews"]
    density = activity[f"{name}.{pin}"][0]
    duties = {other: activity[f"{name}.{other}"][1] for other in instance["pins"] if f"{name}.{other}" in activity}
    lines = []
    total = 0.0
    for group in cell["pins"][pin]["groups"]:
        if group["type"] != "internal_power":
            continue
        energies = []
        for edge, slew in zip(("rise_power", "fall_power"), slews):
            table = next((child for child in group["groups"] if child["type"] == edge), None)
            energies.append(table_value(table, slew * 1e-9 / units["time"], name) if table else 0.0)
        energy = sum(energies) / 2
        condition = group["attrs"].get("when", "").strip()
        duty = when_probability(condition, duties) if condition else 1.0
        power = energy * units["energy"] * duty * density
        total += power
        lines.append((condition or "(none)", group["attrs"].get("related_pg_pin", "-"), energies, duty, power))
    return total, density, duties, slews, lines


# OpenSTA rerun

def run_clock_pins(inputs, sinks, probes, work, timeout):
    work.mkdir(parents=True, exist_ok=True)
    for name in ("power.tcl", "ports.sdc", "power.log.cmd"):
        shutil.copy(inputs["run"] / "power" / name, work / name)
    (work / "sinks.txt").write_text("".join(f"{name}\t{pin}\n" for name, pin in sorted(sinks.items())))
    (work / "probes.txt").write_text("".join(f"{name}\n" for name in probes))
    for stale in ("sinks.tsv", "probes.tsv"):
        (work / stale).unlink(missing_ok=True)
    environment = dict(os.environ)
    environment.update({
        "POWER_SPLIT_LIBS": " ".join(f"{{{lib}}}" for lib in inputs["libs"]),
        "POWER_SPLIT_ODB": str(inputs["odb"]),
        "POWER_SPLIT_SPEF": str(inputs["spef"]),
        "POWER_SPLIT_PORTS": str(work / "ports.sdc"),
        "POWER_SPLIT_ACTIVITY": str(inputs["activity"]),
        "POWER_SPLIT_SINKS": str(work / "sinks.txt"),
        "POWER_SPLIT_PROBES": str(work / "probes.txt"),
        "POWER_SPLIT_DIR": str(work),
    })
    command = ["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit", str(TCL)]
    (work / "clock_pins.log.cmd").write_text(f"cd {work} && " + " ".join(command) + "\n")
    say(f"running OpenSTA for the clock-pin power of {len(sinks)} sinks, log in {work / 'clock_pins.log'}")
    started = time.time()
    with open(work / "clock_pins.log", "w") as log:
        try:
            result = subprocess.run(command, cwd=work, env=environment, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=timeout)
        except FileNotFoundError:
            fail("openroad is not on the PATH")
        except subprocess.TimeoutExpired:
            fail(f"OpenSTA did not finish within {timeout} s, see {work / 'clock_pins.log'}")
    text = (work / "clock_pins.log").read_text()
    finished = re.search(r"^power_split: finished unlisted=(\d+)$", text, re.M)
    if result.returncode != 0 or not finished:
        reason = next((line for line in text.splitlines() if "FAIL" in line or "Error" in line), "no finish line")
        fail(f"OpenSTA run did not finish (exit {result.returncode}): {reason}")
    say(f"OpenSTA finished in {time.time() - started:.0f} s")

    power = {"annotated": {}, "clock_only": {}}
    path = need_file(work / "sinks.tsv", "sink power of the OpenSTA run")
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        fields = line.split("\t")
        if len(fields) != 6 or fields[0] not in power:
            fail(f"{path}: unparsed line {number}")
        power[fields[0]][fields[1]] = [float(value) for value in fields[2:]]
    for phase in power:
        if set(power[phase]) != set(sinks):
            fail(f"{path}: the {phase} figures do not cover every sink")
    probe = defaultdict(dict)
    path = need_file(work / "probes.tsv", "check pins of the OpenSTA run")
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{path}: unparsed line {number}")
        probe[fields[0]][fields[1]] = {"slews": (float(fields[2]), float(fields[3]))}
    return power, probe, int(finished.group(1))


# Class table

def source_state():
    """Name the commit of this script, and say whether it differs from it"""
    here = Path(__file__).resolve()
    try:
        commit = subprocess.run(["git", "-C", str(here.parent), "rev-parse", "HEAD"], capture_output=True,
                                text=True, check=True).stdout.strip()
        changed = subprocess.run(["git", "-C", str(here.parent), "status", "--porcelain", "--", here.name, TCL.name],
                                 capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "outside git"
    return f"commit {commit}" + (" with local changes" if changed else "")


def write_classes(path, rows, instances, cells, classes, units, clock_pin, all_sinks, tree, drivers, loads,
                  activity):
    def input_net(name):
        instance = instances[name]
        cell = cells[instance["cell"]]
        if name in all_sinks:
            return instance["pins"].get(all_sinks[name]), all_sinks[name]
        pin = next(pin for pin in instance["pins"] if pin_direction(cell, pin) == "input")
        return instance["pins"][pin], pin

    def output_pin(name):
        return cells[instances[name]["cell"]]["outputs"][0]

    def density(key):
        return f"{activity[key][0]:.6g}" if key in activity else "-"

    # Follow each hold buffer through further hold buffers to the registers it feeds
    fed = {}
    for name in rows:
        if classes[name] != "hold":
            continue
        found = set()
        queue = [name]
        seen = {name}
        while queue:
            current = queue.pop()
            net = instances[current]["pins"].get(output_pin(current))
            for load, pin in loads.get(net, []):
                if load == "port":
                    continue
                if classes.get(load) == "hold":
                    if load not in seen:
                        seen.add(load)
                        queue.append(load)
                elif load in all_sinks and pin != all_sinks[load]:
                    found.add(load)
        fed[name] = ";".join(sorted(found)) or "-"

    lines = [f"# scripts/power_split.py, {source_state()}",
             "instance\tcell\tclass\tunit\tinternal_w\tswitching_w\tleakage_w\ttotal_w\tclock_pin_w\t"
             "clock_driver\tclock_density\toutput_density\tenable_duty\tfed_registers"]
    for name, row in rows.items():
        driver = clock_density = output_density = duty = "-"
        if name in all_sinks or name in tree:
            net, pin = input_net(name)
            source = drivers.get(net)
            driver = "-" if source is None else (f"port {source[1]}" if source[0] == "port" else source[0])
            clock_density = density(f"{name}.{pin}")
            if classes[name] in ("icg", "clock_tree"):
                output_density = density(f"{name}.{output_pin(name)}")
            if classes[name] == "icg":
                duty = f"{activity[f'{name}.ENA'][1]:.6g}" if f"{name}.ENA" in activity else "-"
            if classes[name] == "sram":
                duty = f"{activity[f'{name}.ce_in'][1]:.6g}" if f"{name}.ce_in" in activity else "-"
        fields = [name, row["cell"], classes[name], units.get(name, UNPRICED_UNIT)]
        fields += [repr(row[key]) for key in ("internal", "switching", "leakage", "total")]
        fields += [repr(clock_pin[name]) if name in clock_pin else "-", driver, clock_density, output_density, duty,
                   fed.get(name, "-")]
        lines.append("\t".join(fields))
    path.write_text("\n".join(lines) + "\n")


# Report

def table(headers, rows, align=None):
    cells = [[str(item) for item in row] for row in rows]
    widths = [max(len(headers[i]), *(len(row[i]) for row in cells)) for i in range(len(headers))]
    align = align or ["l"] + ["r"] * (len(headers) - 1)
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(item.rjust(width) if side == "r" else item.ljust(width)
                         for item, width, side in zip(row, widths, align)).rstrip()
    return "\n".join([rule, line(headers), rule] + [line(row) for row in cells] + [rule]) + "\n"


def figure(value, digits=3):
    return f"{value:.{digits}f}"


def literal(text):
    return f"``{text}``"


def main():
    parser = argparse.ArgumentParser(description="Split a sign-off workload power run by class and by unit")
    parser.add_argument("run", type=Path, help="output folder of signoff run --only power")
    parser.add_argument("netlist", type=Path, help="final netlist of the layout that the run priced")
    parser.add_argument("--odb", type=Path, help="final database, checked against the one the run read")
    parser.add_argument("--limits", type=Path, required=True, help="sign-off limits with [power] macro_mw")
    parser.add_argument("--out", type=Path, required=True, help="RST report to write")
    parser.add_argument("--work", type=Path, help="work folder for the OpenSTA run (default: beside the report)")
    parser.add_argument("--check-flop", help="flop for the clock-pin hand check")
    parser.add_argument("--check-sram", help="SRAM for the clock-pin hand check")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds allowed for the OpenSTA run")
    arguments = parser.parse_args()
    run = arguments.run.resolve()
    work = (arguments.work or arguments.out.with_name(arguments.out.stem + "_work")).resolve()
    say(f"run folder {run}")
    say(f"netlist {arguments.netlist}")
    say(f"limits {arguments.limits}")
    if not run.is_dir():
        fail(f"missing run folder {run}")

    # Read the sign-off run
    report, figures, power_check = read_report(run)
    inputs, rerun_command = read_power_script(run)
    inputs["run"] = run
    say(f"power_mw {figures['power_mw']:.3f}, workload {figures['workload_ns']:.1f} ns")
    rows = read_instances(run / "power" / "instances.tsv")
    say(f"instances.tsv: {len(rows)} instances")
    roots, signoff_clock_group = read_clocks(run / "power" / "clocks.log")
    components = read_components(inputs["odb"].with_suffix(".def"))
    for name, row in rows.items():
        if components.get(name) != row["cell"]:
            fail(f"{name} ({row['cell']}) of instances.tsv is not in the layout as {components.get(name)}")
    if len(components) != len(rows):
        missing = sorted(set(components) - set(rows))
        fail(f"instances.tsv holds {len(rows)} instances, the layout {len(components)}; "
             f"missing {', '.join(missing[:3])}")
    say(f"instances.tsv holds every one of the layout's {len(components)} instances")
    adder_per_cell = read_limits(arguments.limits)
    netlist_path = need_file(arguments.netlist, "netlist")
    database_note = "not given"
    if arguments.odb:
        digest = sha256(need_file(arguments.odb, "database"))
        if digest != sha256(inputs["odb"]):
            fail(f"{arguments.odb} is not the database that the power run read ({inputs['odb']})")
        if digest not in report.get("inputs", {}).values():
            fail(f"{arguments.odb} is not among the inputs that report.json records")
        database_note = f"{arguments.odb}, identical to the run's {inputs['odb'].name} (SHA-256 {digest[:12]})"
        say(f"database {arguments.odb} is the one the run read")

    # Read the netlist and the cells it uses
    module, ports, instances, order = read_netlist(netlist_path)
    if module != report.get("top"):
        fail(f"netlist module {module} is not the run's top {report.get('top')}")
    used = {row["cell"] for row in rows.values()} | {instance["cell"] for instance in instances.values()}
    cells = read_liberty(inputs["libs"], used)
    say(f"Liberty: {len(cells)} of {len(used)} cell types described")
    for name, row in rows.items():
        if name not in instances:
            if row["cell"] in cells:
                fail(f"{name} ({row['cell']}) is in instances.tsv but not in the netlist")
            if row["total"] != 0.0:
                fail(f"{name} ({row['cell']}) has no Liberty but a power of {row['total']} W")
    for name, instance in instances.items():
        if name not in rows:
            fail(f"{name} ({instance['cell']}) is in the netlist but not in instances.tsv")
        if rows[name]["cell"] != instance["cell"]:
            fail(f"{name} is a {instance['cell']} in the netlist and a {rows[name]['cell']} in instances.tsv")
    for name, instance in list(instances.items()):
        if instance["cell"] not in cells:
            if not any(re.match(pattern, instance["cell"]) for pattern in UNPRICED.values()):
                fail(f"{name} is a {instance['cell']}, which has no Liberty and is no decap, tap or fill cell")
            del instances[name]
    drivers, loads = connect(instances, cells, ports, netlist_path)
    say("instances.tsv and the netlist hold the same priced instances")

    # Trace the clock network
    nets, tree, sinks, data_loads = trace_clocks(roots, instances, cells, drivers, loads)
    all_sinks = {name: cells[instance["cell"]]["clock"] for name, instance in instances.items()
                 if cells[instance["cell"]]["kind"] in SEQUENTIAL}
    unclocked = sorted(set(all_sinks) - set(sinks))
    say(f"clock network: {len(nets)} nets, {len(tree)} buffers and inverters, {len(sinks)} of {len(all_sinks)} sinks")

    # Class every instance
    classes = {}
    for name, row in rows.items():
        instance = instances.get(name, {"cell": row["cell"]})
        classes[name] = classify(name, instance, cells.get(row["cell"]), tree)
    adder = {name: adder_per_cell.get(rows[name]["cell"], 0.0) for name in rows if classes[name] == "sram"}

    # Add up the classes
    power_mw = figures["power_mw"]
    sums = {key: defaultdict(float) for key, _ in CLASSES}
    counts = Counter()
    for name, row in rows.items():
        kind = classes[name]
        counts[kind] += 1
        for key in ("internal", "switching", "leakage", "total"):
            sums[kind][key] += row[key]
    sums["sram_adder"]["total"] = sum(adder.values()) * 1e-3
    counts["sram_adder"] = len(adder)
    total_mw = milliwatts(sum(sums[key]["total"] for key, _ in CLASSES))
    off = total_mw / power_mw - 1
    say(f"classes add up to {total_mw:.3f} mW against power_mw {power_mw:.3f} ({off * 100:+.4f}%)")
    if abs(off) > CLASS_SUM_TOLERANCE:
        fail(f"the classes add up to {total_mw:.3f} mW, {off * 100:+.3f}% off sign-off's {power_mw:.3f} mW")
    for key in ("internal", "switching", "leakage"):
        part = milliwatts(sum(sums[kind][key] for kind, _ in CLASSES))
        signoff = figures[f"{key}_power_mw"]
        if abs(part / signoff - 1) > CLASS_SUM_TOLERANCE:
            fail(f"{key} power adds up to {part:.3f} mW against sign-off's {signoff:.3f} mW")
    macro_extra = figures["macro_power_mw"] - milliwatts(sum(rows[name]["total"] for name in adder))
    if abs(macro_extra - sum(adder.values())) > CLASS_SUM_TOLERANCE * figures["macro_power_mw"]:
        fail(f"sign-off's macro_power_mw exceeds the SRAMs' Liberty power by {macro_extra:.3f} mW, "
             f"but {arguments.limits} adds {sum(adder.values()):.3f} mW")

    # Find the clock-pin power
    check_flop = arguments.check_flop or next(name for name in order if classes[name] == "flop")
    check_sram = arguments.check_sram or next(name for name in order if classes[name] == "sram")
    for name, kind in ((check_flop, "flop"), (check_sram, "sram")):
        if classes.get(name) != kind:
            fail(f"hand-check instance {name} is not a {kind} of the netlist")
    clock_power, probe, unlisted = run_clock_pins(inputs, all_sinks, [check_flop, check_sram], work, arguments.timeout)
    for name in all_sinks:
        annotated = clock_power["annotated"][name]
        expected = [rows[name][key] for key in ("internal", "switching", "leakage", "total")]
        if any(abs(a - b) > 1e-6 * max(abs(b), 1e-9) for a, b in zip(annotated, expected)):
            fail(f"the OpenSTA rerun prices {name} at {annotated[3]:.6e} W, sign-off at {expected[3]:.6e} W")
        internal, switching, leakage, _ = clock_power["clock_only"][name]
        if internal > annotated[0] * (1 + 1e-6) + 1e-15 or switching != 0.0:
            fail(f"{name}: clock-pin internal power {internal:.4e} W is not part of its internal power")
    say("the rerun reproduces sign-off's figures for every sink")
    clock_pin = {name: clock_power["clock_only"][name][0] for name in all_sinks}

    for name, watts in clock_pin.items():
        sums[classes[name]]["clock_pin"] += watts

    # Check the clock pin by hand
    wanted = {f"{name}.{pin}" for name in (check_flop, check_sram) for pin in instances[name]["pins"]}
    wanted |= {f"{name}.ce_in" for name in rows if classes[name] == "sram"}
    for name in set(all_sinks) | tree:
        wanted |= {f"{name}.{pin}" for pin in instances[name]["pins"]}
    activity = read_activity(inputs["activity"], wanted)
    checks = {}
    for name in (check_flop, check_sram):
        cell = cells[instances[name]["cell"]]
        if f"{name}.{cell['clock']}" not in activity:
            fail(f"the annotation has no activity for {name}.{cell['clock']}")
        by_hand = hand_check(name, instances[name], cell, probe[name], activity)
        difference = by_hand[0] / clock_pin[name] - 1 if clock_pin[name] else math.inf
        if abs(difference) > HAND_CHECK_TOLERANCE:
            fail(f"hand check of {name}: {by_hand[0]:.4e} W from Liberty, {clock_pin[name]:.4e} W from OpenSTA")
        checks[name] = by_hand + (difference,)
        say(f"hand check {name}: {by_hand[0] * 1e6:.3f} uW by hand, {clock_pin[name] * 1e6:.3f} uW from OpenSTA")

    # Attribute the cells to units
    priced = {name: instance for name, instance in instances.items()}
    units, methods = assign_units(priced, cells, classes, drivers, loads)
    unit_power = defaultdict(float)
    unit_cells = Counter()
    unit_flops = Counter()
    for name in priced:
        unit_power[units[name]] += rows[name]["total"] + adder.get(name, 0.0) * 1e-3
        unit_cells[units[name]] += 1
        if classes[name] == "flop" or (classes[name] == "spare" and cells[instances[name]["cell"]]["kind"] == "flop"):
            unit_flops[units[name]] += 1
    unpriced = [name for name in rows if name not in instances]
    unit_cells[UNPRICED_UNIT] = len(unpriced)
    unit_sum = milliwatts(sum(unit_power.values()))
    if abs(unit_sum / power_mw - 1) > CLASS_SUM_TOLERANCE:
        fail(f"the units add up to {unit_sum:.3f} mW against power_mw {power_mw:.3f}")
    say(f"units add up to {unit_sum:.3f} mW")
    write_classes(work / "classes.tsv", rows, instances, cells, classes, units, clock_pin, all_sinks, tree, drivers,
                  loads, activity)
    say(f"class table of {len(rows)} instances written to {work / 'classes.tsv'}")

    # Compare with sign-off's own groups
    signoff_clock = {name for name in signoff_clock_group}
    split_clock = {name for name in rows if classes[name] in ("clock_tree", "icg")}
    only_signoff = sorted(signoff_clock - split_clock)
    only_split = sorted(split_clock - signoff_clock)

    write_report(arguments, run, report, figures, power_check, rerun_command, inputs, database_note, rows,
                 instances, cells, classes, sums, counts, adder, adder_per_cell, clock_pin, checks, check_flop,
                 check_sram, units, methods, unit_power, unit_cells, unit_flops, tree, sinks, all_sinks,
                 unclocked, data_loads, only_signoff, only_split, roots, nets, work, unlisted, total_mw, activity)
    say(f"wrote {arguments.out}")


def write_report(arguments, run, report, figures, power_check, rerun_command, inputs, database_note, rows,
                 instances, cells, classes, sums, counts, adder, adder_per_cell, clock_pin, checks, check_flop,
                 check_sram, units, methods, unit_power, unit_cells, unit_flops, tree, sinks, all_sinks,
                 unclocked, data_loads, only_signoff, only_split, roots, nets, work, unlisted, total_mw, activity):
    power_mw = figures["power_mw"]
    name = report.get("name", "?")
    share = lambda watts: f"{100 * milliwatts(watts) / power_mw:.2f}"
    text = []
    title = f"Workload power split of {name}"
    text.append(f"{title}\n{'=' * len(title)}\n")
    text.append(
        f"This report is generated by ``scripts/power_split.py`` from the sign-off power run in "
        f"``{run}``, which simulated the workload on the final netlist of {report.get('top')}, annotated "
        f"every pin and priced each instance with OpenSTA at the typical corner in mode func with extracted "
        f"parasitics. The netlist read here is ``{arguments.netlist}`` and the SRAM adder comes from "
        f"``{arguments.limits}``. Database: {database_note}.\n")
    text.append(f"You can regenerate it from the repository with::\n\n    python3 {shlex.join(sys.argv)}\n")
    text.append(
        "Every figure that includes the SRAM macros is an estimate, because the SRAM models are abstract and "
        "typical-only and their clock energy does not depend on the chip enable.\n")

    # Sign-off figures
    text.append("Sign-off figures\n----------------\n")
    text.append(f"The power check of ``report.json`` passed ({power_check.get('seconds', '?')} s, sign-off "
                f"{report.get('version', '?')}, verdict {report.get('verdict', '?')} of a partial run). "
                f"These are its figures as read.\n")
    figure_rows = []
    for key in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
                "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "pad_power_mw"):
        if key in figures:
            figure_rows.append([key, figure(figures[key])])
    figure_rows.append(["workload_ns", figure(figures["workload_ns"], 1)])
    if "workload_energy_nj" in figures:
        figure_rows.append(["workload_energy_nj", figure(figures["workload_energy_nj"], 1)])
    text.append(table(["Figure", "Value"], figure_rows))
    text.append("\nThe check's items and notes:\n")
    for item in power_check.get("items", []):
        text.append(f"* {item.get('name')}: {item.get('text')}")
    for note in power_check.get("notes", []):
        text.append(f"* note: {note}")
    text.append(f"\nThe instance table was priced by ``{rerun_command}``.\n")

    # Classes
    text.append("Split by class\n--------------\n")
    adder_text = ", ".join(f"{value} mW per {cell}" for cell, value in sorted(adder_per_cell.items())) or "none"
    text.append(
        f"Each instance of ``power/instances.tsv`` is given one class. Sign-off's ``power_mw`` also holds the "
        f"configured SRAM adder (``power.macro_mw``: {adder_text}), which is added to each SRAM instance on "
        f"top of its Liberty power, so the adder is a row of its own. The clock tree row holds every buffer and "
        f"inverter whose input is on a net traced from a clock source ({', '.join(root for root, _, _ in roots)}) "
        f"through buffers, inverters and clock gates. That includes cells outside the tree builder's naming "
        f"that drive SRAM clock pins or delay the clocks. Spare cells count as spares, whether or not an ECO put "
        f"them to use, and their tie cells with them. Hold buffers are found by the names that repair_timing "
        f"gives them (hold and a number). Decap, tap and fill cells have no Liberty in this kit, so nothing "
        f"prices them and their rows are 0 mW.\n")
    class_rows = []
    for key, label in CLASSES:
        if counts[key] == 0 and key in ("latch",):
            continue
        part = sums[key]
        has_clock = key in ("sram", "icg", "flop", "lockup", "latch", "spare")
        if key == "sram_adder":
            class_rows.append([label, counts[key], "", "", "", "", figure(milliwatts(part["total"])),
                               share(part["total"])])
            continue
        if key in UNPRICED:
            class_rows.append([label, counts[key], "0", "", "0", "0", "0 (unpriced)", "0"])
            continue
        class_rows.append([label, counts[key], figure(milliwatts(part["internal"])),
                           figure(milliwatts(part["clock_pin"])) if has_clock else "",
                           figure(milliwatts(part["switching"])), figure(milliwatts(part["leakage"])),
                           figure(milliwatts(part["total"])), share(part["total"])])
    class_rows.append(["Sum of the classes", sum(counts.values()) - counts["sram_adder"],
                       figure(milliwatts(sum(sums[key]["internal"] for key, _ in CLASSES))),
                       figure(milliwatts(sum(sums[key]["clock_pin"] for key, _ in CLASSES))),
                       figure(milliwatts(sum(sums[key]["switching"] for key, _ in CLASSES))),
                       figure(milliwatts(sum(sums[key]["leakage"] for key, _ in CLASSES))),
                       figure(total_mw), f"{100 * total_mw / power_mw:.2f}"])
    class_rows.append(["Sign-off power_mw", "", figure(figures["internal_power_mw"]), "",
                       figure(figures["switching_power_mw"]), figure(figures["leakage_power_mw"]),
                       figure(power_mw), "100.00"])
    text.append(table(["Class", "Cells", "Internal mW", "of which clock pin", "Switching mW", "Leakage mW",
                       "Total mW", "% of power_mw"], class_rows))
    text.append(
        f"\nThe classes add up to {total_mw:.3f} mW, {abs(100 * (total_mw / power_mw - 1)):.4f}% off sign-off's "
        f"power_mw, and the script fails beyond {100 * CLASS_SUM_TOLERANCE:.1f}%. The clock-pin column is "
        f"part of the internal column. Every figure in the SRAM rows, and every total that includes them, is "
        f"an estimate.\n")

    # Compare with sign-off groups
    group_rows = []
    group_sets = [
        ("clock_power_mw", ("clock_tree", "icg"), None),
        ("sequential_power_mw", ("flop", "lockup", "latch"), "spare flops"),
        ("macro_power_mw", ("sram", "sram_adder"), None),
    ]
    spare_flops = sum(rows[name]["total"] for name in rows
                      if classes[name] == "spare" and cells[rows[name]["cell"]]["kind"] == "flop")
    for key, kinds, extra in group_sets:
        value = sum(sums[kind]["total"] for kind in kinds) + (spare_flops if extra else 0.0)
        label = " + ".join(dict(CLASSES)[kind] for kind in kinds) + (f" + {extra}" if extra else "")
        group_rows.append([key, figure(figures[key]), label, figure(milliwatts(value))])
    rest = sum(sums[kind]["total"] for kind in ("logic", "hold", "tie", "spare")) - spare_flops
    group_rows.append(["combinational_power_mw", figure(figures["combinational_power_mw"]),
                       "logic + hold buffers + ties + spares other than flops", figure(milliwatts(rest))])
    text.append("Sign-off's own groups, rebuilt from the classes, for comparison:\n")
    text.append(table(["Sign-off figure", "mW", "Classes", "mW"], group_rows, ["l", "r", "l", "r"]))
    if not only_signoff and not only_split:
        text.append(f"\nThe clock tree and clock gate rows hold exactly the {len(tree) + counts['icg']} "
                    f"instances that sign-off's clock group names (``power/clocks.log``).\n")
    else:
        text.append(f"\nSign-off's clock group and the clock tree and gate rows differ: only in sign-off's "
                    f"{', '.join(only_signoff[:10]) or 'none'}; only here {', '.join(only_split[:10]) or 'none'}.\n")
    named = defaultdict(list)
    for name in tree:
        named["clkbuf_*" if name.startswith("clkbuf_") else re.sub(r"\d+", "N", name)].append(name)
    text.append("Clock tree cells by name: " + ", ".join(
        f"{literal(members[0] if len(members) == 1 else pattern)} {len(members)}"
        for pattern, members in sorted(named.items())) + ".")
    if data_loads:
        text.append(f" The clock nets also reach {len(data_loads)} pins that are neither a tree cell's nor a "
                    f"clock pin: {', '.join(literal(pin) for pin in sorted(data_loads)[:8])}.")
    if unclocked:
        text.append(f" {len(unclocked)} sequential cells are not reached from a clock source: "
                    f"{', '.join(literal(pin) for pin in unclocked[:8])}.")
    text.append("\n")

    # SRAMs
    text.append("SRAM macros (estimates)\n-----------------------\n")
    text.append(
        f"The SRAM Liberty models (``power/macro0.lib`` and ``power/macro1.lib`` of the run) charge a fixed "
        f"energy on each clock edge, whatever the chip enable does, a small energy per toggle of the other "
        f"inputs and a fixed leakage. The specification assumes {SPEC_SRAM_MW} mW for each active SRAM, and "
        f"sign-off adds the configured amount to each instance on top of the model. The chip-enable column is "
        f"the annotated duty of ``ce_in``. All figures in this table are estimates.\n")
    sram_rows = []
    for name in sorted(adder):
        row = rows[name]
        enable = activity.get(f"{name}.ce_in")
        sram_rows.append([literal(name), row["cell"], f"{enable[1]:.3f}" if enable else "?",
                          figure(milliwatts(clock_pin[name])),
                          figure(milliwatts(row["internal"] - clock_pin[name]), 4),
                          figure(milliwatts(row["switching"]), 4), figure(milliwatts(row["leakage"])),
                          figure(milliwatts(row["total"])), figure(adder[name], 2), figure(SPEC_SRAM_MW, 2)])
    sram_rows.append(["Sum", "", "", figure(milliwatts(sum(clock_pin[name] for name in adder))),
                      figure(milliwatts(sum(rows[name]["internal"] - clock_pin[name] for name in adder)), 4),
                      figure(milliwatts(sum(rows[name]["switching"] for name in adder)), 4),
                      figure(milliwatts(sum(rows[name]["leakage"] for name in adder))),
                      figure(milliwatts(sum(rows[name]["total"] for name in adder))),
                      figure(sum(adder.values()), 2), figure(SPEC_SRAM_MW * len(adder), 2)])
    text.append(table(["Instance", "Cell", "CE duty", "Clock pin mW", "Other internal mW", "Switching mW", "Leakage mW",
                       "Liberty total mW", "Adder mW", "Spec. mW"], sram_rows))
    liberty_sram = milliwatts(sum(rows[name]["total"] for name in adder))
    text.append(
        f"\nThe models give {liberty_sram:.3f} mW for the {len(adder)} SRAMs "
        f"({liberty_sram / max(len(adder), 1):.3f} mW each), against the specification's "
        f"{SPEC_SRAM_MW * len(adder):.1f} mW. Sign-off's power_mw counts both, "
        f"{liberty_sram + sum(adder.values()):.3f} mW, so each SRAM stands at "
        f"{(liberty_sram + sum(adder.values())) / max(len(adder), 1):.3f} mW in it.\n")

    # Clock pins
    text.append("Clock-pin internal power\n------------------------\n")
    text.append(
        f"The clock-pin share is the internal power that a sink's clock pin costs by its own toggling, apart "
        f"from output and data toggling. It is found by rerunning sign-off's own OpenSTA inputs (the Liberty "
        f"files, database, SPEF, port loads and ``activity.tcl`` that ``power/power.tcl`` names) from a copy "
        f"in ``{work}`` with ``openroad -no_splash -no_init -threads 1 -exit scripts/power_split.tcl``. The "
        f"rerun first prices every flop, latch, clock gate and SRAM as annotated and must match "
        f"``instances.tsv`` within 1 ppm, which it did for all {len(all_sinks)}. It then sets the toggle "
        f"density of every pin to zero except the clock pins of those {len(all_sinks)} sinks, keeping each "
        f"pin's annotated duty, because the conditions of the clock pins' power tables are weighted by the "
        f"other pins' states. What internal power the sinks keep is then the clock pins' own. "
        + ("Every stopped pin had an annotated duty.\n" if unlisted == 0 else
           f"{unlisted} stopped pins had no annotated duty and kept OpenSTA's own.\n"))
    for name in (check_flop, check_sram):
        total, density, duties, slews, lines = checks[name][:5]
        difference = checks[name][5]
        cell = cells[instances[name]["cell"]]
        pin = cell["clock"]
        heading = f"Hand check of {name}"
        text.append(f"{heading}\n{'~' * len(heading)}\n")
        named = {pin_name for condition, *_ in lines for pin_name in re.findall(r"[A-Za-z_][\w\[\]]*", condition)}
        duty_text = ", ".join(f"{pin_name} {duty:.4g}" for pin_name, duty in sorted(duties.items()) if pin_name in named)
        duty_text = f"The annotated duties of the pins in its conditions are {duty_text}." if duty_text else \
            "Its power groups have no condition."
        text.append(
            f"{literal(name)} is a {literal(instances[name]['cell'])}. Its ``{pin}`` pin toggles at "
            f"{density:.5g} transitions per second (annotated), with a rise slew of {slews[0] * 1e3:.2f} ps and "
            f"a fall slew of {slews[1] * 1e3:.2f} ps (the rerun's timing). {duty_text} "
            f"Each internal_power group of the pin gives the mean of its rise and fall energy at those slews, "
            f"weighted by the probability of its condition with the pins taken as independent, times the "
            f"density. The energy unit is {cell['units']['energy']:.0e} J (the library's capacitance unit "
            f"times its voltage unit squared).\n")
        group_rows = [[literal(condition), related, f"{energies[0]:.4g}", f"{energies[1]:.4g}",
                       f"{duty:.4f}", f"{power * 1e6:.4f}"] for condition, related, energies, duty, power in lines]
        text.append(table(["Condition", "Supply", "Rise energy", "Fall energy", "Probability", "uW"],
                          group_rows, ["l", "l", "r", "r", "r", "r"]))
        estimate = " (estimate)" if classes[name] == "sram" else ""
        text.append(
            f"\nBy hand the clock pin costs {total * 1e6:.4f} uW{estimate}; the rerun gives "
            f"{clock_pin[name] * 1e6:.4f} uW ({100 * difference:+.3f}%), out of {rows[name]['internal'] * 1e6:.4f} uW "
            f"of internal power in ``instances.tsv``. The script fails if the two differ by more than "
            f"{100 * HAND_CHECK_TOLERANCE:.0f}%.\n")

    # Units
    text.append("Split by unit\n-------------\n")
    text.append(
        "The netlist is flat, so each cell is given a unit by a rule. A flop, latch, clock gate or SRAM belongs "
        "to the unit that its hierarchical name begins with (table below, first match), and a register that "
        "synthesis left unnamed to the unit named in its gated clock net. Every other cell, "
        "hold buffers and ties included, goes to the unit of the registers that its output reaches through "
        "combinational cells, counted as distinct flops, latches, clock gates and SRAMs whose non-clock inputs "
        "it reaches. A tie between units is broken by the registers that feed the cell through combinational "
        "cells, and then by the order of the table. A cell that reaches no register (one that only drives "
        "outputs) goes to the unit that feeds it. Clock tree cells go to the clock tree row, not to the units "
        "of their sinks, and spare cells to the spares row. The SRAM adder goes with its SRAM.\n")
    method_rows = [[method, count] for method, count in methods.most_common()]
    text.append(table(["How the logic cells were placed", "Cells"], method_rows))
    text.append("")
    unit_rows = []
    unit_order = [label for label, _ in UNITS] + [CLOCK_TREE_UNIT, NO_REGISTER_UNIT, UNPRICED_UNIT]
    for unit in unit_order:
        if unit_cells[unit] == 0:
            continue
        pattern = dict(UNITS).get(unit)
        watts = unit_power.get(unit, 0.0)
        estimate = " (estimate)" if any(units.get(name) == unit for name in adder) else ""
        unit_rows.append([unit + estimate, unit_cells[unit], unit_flops[unit],
                          figure(milliwatts(watts)), f"{100 * milliwatts(watts) / power_mw:.2f}"])
    unit_rows.append(["Sum", sum(unit_cells.values()), sum(unit_flops.values()),
                      figure(milliwatts(sum(unit_power.values()))),
                      f"{100 * milliwatts(sum(unit_power.values())) / power_mw:.2f}"])
    text.append(table(["Unit", "Cells", "Flops", "mW", "%"], unit_rows))
    lonely = sorted(name for name, unit in units.items() if unit == NO_REGISTER_UNIT)
    if lonely:
        text.append(f"\nThe cells that reach no register and are fed by none: "
                    f"{', '.join(literal(name) + ' (' + rows[name]['cell'] + ')' for name in lonely[:10])}.")
    text.append(
        "\nName patterns: " + ", ".join(f"{label} {literal(pattern)}" for label, pattern in UNITS) + ". "
        "Units marked as estimates hold SRAMs. Flops count flip-flops only, spare flops in the spares row.\n")

    # Top instances
    text.append("Top instances\n-------------\n")
    ranked = sorted(rows, key=lambda item: rows[item]["total"], reverse=True)
    standard = [item for item in ranked if classes[item] != "sram"]
    for heading, names in (("All instances, by Liberty power (SRAMs without the adder, estimates)", ranked[:10]),
                           ("Standard cells", standard[:10])):
        text.append(f"{heading}:\n")
        top_rows = [[literal(item), rows[item]["cell"], dict(CLASSES)[classes[item]], units.get(item, ""),
                     figure(milliwatts(rows[item]["total"]), 4)] for item in names]
        text.append(table(["Instance", "Cell", "Class", "Unit", "mW"], top_rows, ["l", "l", "l", "l", "r"]))
        text.append("")

    # Checks
    text.append("Checks\n------\n")
    text.append(
        f"The script fails on a missing file or report section, an unparsed line of the netlist, the instance "
        f"table or the clock groups, an instance priced by sign-off but missing from the netlist or the "
        f"reverse (cells without Liberty apart), an instance table that does not hold exactly the components "
        f"of the layout's DEF (``{inputs['odb'].with_suffix('.def')}``), classes or units that add up to more than "
        f"{100 * CLASS_SUM_TOLERANCE:.1f}% off power_mw, an OpenSTA rerun that does not finish or does not "
        f"reproduce sign-off's figures, and a hand check more than {100 * HAND_CHECK_TOLERANCE:.0f}% off. "
        f"Glitch power is not in sign-off's figures, because the workload ran without cell delays. The split "
        f"was not compared with any other power tool.\n")
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text("\n".join(text))


if __name__ == "__main__":
    main()
