#!/usr/bin/env python3
# Clock gating estimate

import argparse
import hashlib
import json
import math
import re
import shlex
import subprocess
import sys
from collections import Counter, defaultdict
from pathlib import Path

MIN_FLOPS = 30
MIN_IDLE = 0.5
REGISTER_ALLOWANCE = 0.25
MACRO_ALLOWANCE = 0.10
ENABLE_TOLERANCE = 0.02
SUM_TOLERANCE = 1e-9
FLOP_CELL = re.compile(r"(DFF|SDF|ASYNC_DFF)\w*_ASAP7_\w+$")

# Macros and the chip enable of their wrappers
MACROS = [(f"u_front.g_ram[{index}].u_ram.u_macro",
           f"``macro_ce`` of ``u_front.g_ram[{index}].u_ram``: ``read_enable[{index}] | write_enable``, "
           f"or ``bist_ce`` while ``bist_mode``") for index in range(8)]
MACROS += [(f"u_log.{half}.u_macro",
            f"``macro_ce`` of ``u_log.{half}``: ``write_pending || read_request``, or ``bist_ce`` while ``bist_mode``")
           for half in ("u_ram_low", "u_ram_high")]

# Register items: name, RTL register patterns, enable
REGISTER_ITEMS = [
    ("Capture beat", [r"u_front\.u_capture\.write_data"],
     "next state of ``write_enable`` of ``u_front.u_capture`` (``beat_valid & capture_open & track_enable & "
     "~mbist_active``), so the gate opens for the beats that are written"),
] + [
    (f"Lane {lane}", [rf"u_front\.g_lane\[{lane}\]\.u_lane\..*"],
     "next state of the lane's use, which is the read window (``reading`` of ``u_front.u_reader``) delayed by "
     "one to three cycles as it passes the lane's three stages") for lane in range(4)
] + [
    ("Statistics accumulators", [r"u_front\.u_tree\.u_sum_\w+\.total"],
     "``accumulate_valid`` of ``u_front.u_reader``, the accumulators' own load enable"),
    ("Multiplier operands", [r"u_track\.u_mul_array\.operand_[ab]"],
     "``kalman_issue | jones_issue`` of ``u_track.u_mul_array``"),
    ("Multiplier partial products", [r"u_track\.u_mul_array\.partial_(low|high)"],
     "``stage_valid[0]`` of ``u_track.u_mul_array``"),
    ("Multiplier products", [r"u_track\.u_mul_array\.product"],
     "``stage_valid[1]`` of ``u_track.u_mul_array``"),
    ("CORDIC stages", [r"u_track\.u_cordic\.(x|y|quadrant|first_turn|residual_stored|cosine|sine)",
                       r"u_track\.u_cordic\.g_stage\[\d\]\.g_angle\.angle_upper"],
     "``start | (|stage_valid[9:0])`` of ``u_track.u_cordic``, any stage holding a rotation"),
    ("Reciprocal stages", [r"u_track\.u_recip\.(exponent|normal|seed_fraction|divisor|estimate_low|estimate_high|"
                           r"fraction_stage[345]|error|correction_low|correction_high|mantissa)"],
     "``start | (|stage_valid[4:0])`` of ``u_track.u_recip``"),
    ("Kalman statistics input", [r"u_track\.u_kalman\.(gradient_half|stokes_half|noise_shift|lag)"],
     "``stat_valid`` of ``u_track.u_kalman``"),
    ("Kalman normalized statistics", [r"u_track\.u_kalman\.(gradient|stokes|lag_sum)"],
     "``running && step == STEP_NORMALIZE`` of ``u_track.u_kalman``"),
    ("Kalman scale results", [r"u_track\.u_kalman\.(noise|reciprocal_turn|gradient_free)"],
     "``running && step == STEP_SCALE_TAKE``"),
    ("Kalman pseudo-measurements", [r"u_track\.u_kalman\.measured"],
     "``running && step == STEP_MEASURE_TAKE``"),
    ("Kalman innovation variances", [r"u_track\.u_kalman\.total_(angle|phase)"],
     "``running && step == STEP_MEASURE_ISSUE``"),
    ("Kalman gains and scaled variances",
     [r"u_track\.u_kalman\.(cross_term|shift_angle|shift_phase|scaled_angle|scaled_phase|gain_angle|gain_phase)"],
     "``running`` with ``step`` at ``STEP_CROSS_TAKE``, ``STEP_ANGLE_RECIP + 1``, ``STEP_PHASE_RECIP + 1``, "
     "``STEP_ANGLE_GAIN_TAKE`` or ``STEP_ANGLE_GAIN_TAKE + 1``"),
    ("Kalman posterior states", [r"u_track\.u_kalman\.(state|half_delta)"],
     "``running`` with ``step`` at ``STEP_ANGLE_UPDATE_TAKE`` or ``STEP_PHASE_UPDATE_TAKE``"),
    ("Kalman variances", [r"u_track\.u_kalman\.variance_(angle|phase)"],
     "``rst | frame_start``, or ``running`` with ``step`` at ``STEP_ANGLE_UPDATE_TAKE + 1`` or "
     "``STEP_PHASE_UPDATE_TAKE + 1``"),
    ("Kalman phase outputs", [r"u_track\.u_kalman\.(phi|phase_word|phase_change|metric)"],
     "``rst | posterior_valid`` of ``u_track.u_kalman``"),
    ("Jones correction", [r"u_track\.u_jones\.correction"],
     "``taking && take_level == 3`` of ``u_track.u_jones``"),
    ("Jones rotation holds", [r"u_track\.u_jones\.hold_(cosine|sine)"],
     "``running && cordic_valid`` with ``step`` from ``STEP_FIRST_OUTPUT`` to ``STEP_FIRST_OUTPUT + 3``"),
    ("Jones stored rotation", [r"u_track\.u_jones\.(quaternion|factor)"],
     "``rst``, ``taking && take_level != 3``, or ``renorming`` with ``renorm_step`` at ``RENORM_NORM_TAKE`` or "
     "``RENORM_DONE``"),
    ("Core log read", [r"u_core_regs\.(log_data|log_error|log_address_held)"],
     "``log_answer | (log_state == LOG_IDLE && log_pending)`` of ``u_core_regs``"),
    ("AHB log read", [r"u_ahb_regs\.(log_word|log_address)"],
     "``(data_state == DATA_LOG_WAIT && log_request == log_ack) | (accept && haddr[12])`` of ``u_ahb_regs``"),
    ("TAP data register", [r"u_tap\.dr_shift"],
     "``state == CAPTURE_DR || state == SHIFT_DR`` of ``u_tap``"),
]


def say(text):
    print(f"gating_estimate: {text}", flush=True)


def fail(text):
    print(f"gating_estimate: FAIL {text}", flush=True)
    sys.exit(1)


def need_file(path, what):
    path = Path(path)
    if not path.is_file():
        fail(f"missing {what}: {path}")
    return path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def source_state():
    here = Path(__file__).resolve()
    try:
        commit = subprocess.run(["git", "-C", str(here.parent), "rev-parse", "HEAD"], capture_output=True,
                                text=True, check=True).stdout.strip()
        changed = subprocess.run(["git", "-C", str(here.parent), "status", "--porcelain", "--", here.name],
                                 capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "outside git"
    return f"commit {commit}" + (" with local changes" if changed else "")


def read_table(path, what, header):
    """Read a tab-separated table that starts with its generator line and header"""
    path = need_file(path, what)
    lines = path.read_text().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    if len(lines) < 3 or not lines[0].startswith("# "):
        fail(f"{path}: no generator line and header")
    if lines[1] != "\t".join(header):
        fail(f"{path}: unexpected header '{lines[1][:80]}'")
    rows = []
    for number, line in enumerate(lines[2:], start=3):
        fields = line.split("\t")
        if len(fields) != len(header):
            fail(f"{path}: unparsed line {number}: {line[:80]}")
        rows.append((number, dict(zip(header, fields))))
    return lines[0][2:], rows


def number(text, path, line, optional=False):
    if optional and text == "-":
        return None
    try:
        value = float(text)
    except ValueError:
        fail(f"{path}: unparsed line {line}: '{text}' is not a number")
    if not math.isfinite(value):
        fail(f"{path}: line {line} has a figure that is not finite")
    return value


# Inputs

def read_report(run):
    path = need_file(run / "report.json", "sign-off report")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        fail(f"{path} is not JSON: {error}")
    figures = report.get("figures", {})
    for name in ("power_mw", "clock_power_mw", "workload_ns"):
        if not isinstance(figures.get(name), (int, float)):
            fail(f"{path} has no figure {name}")
    if report.get("checks", {}).get("power", {}).get("status") != "pass":
        fail(f"{path}: the power check did not pass")
    return report, figures


def read_instances(path):
    path = need_file(path, "instance power table")
    rows = {}
    with open(path) as file:
        header = file.readline().rstrip("\n")
        if header != "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w":
            fail(f"{path}: unexpected header '{header}'")
        for line_number, line in enumerate(file, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}: unparsed line {line_number}: {line.strip()[:80]}")
            rows[fields[0]] = (fields[1], number(fields[5], path, line_number))
    return rows


def read_classes(path, instances):
    header = ["instance", "cell", "class", "unit", "internal_w", "switching_w", "leakage_w", "total_w", "clock_pin_w",
              "clock_driver", "clock_density", "output_density", "enable_duty", "fed_registers"]
    generator, rows = read_table(path, "class table of the power split", header)
    table = {}
    for line, row in rows:
        name = row["instance"]
        if name in table:
            fail(f"{path}: {name} appears twice")
        entry = {"cell": row["cell"], "class": row["class"], "unit": row["unit"], "driver": row["clock_driver"]}
        for key in ("internal_w", "switching_w", "leakage_w", "total_w"):
            entry[key[:-2]] = number(row[key], path, line)
        for key in ("clock_pin_w", "clock_density", "output_density", "enable_duty"):
            entry[key] = number(row[key], path, line, optional=True)
        entry["fed"] = [] if row["fed_registers"] == "-" else row["fed_registers"].split(";")
        table[name] = entry
    if set(table) != set(instances):
        missing = sorted(set(instances) ^ set(table))[:3]
        fail(f"{path} and the run's instances.tsv hold different instances, first {', '.join(missing)}")
    for name, (cell, total) in instances.items():
        entry = table[name]
        if entry["cell"] != cell or abs(entry["total"] - total) > 1e-6 * max(abs(total), 1e-15):
            fail(f"{path}: {name} is not priced as in the run's instances.tsv")
    return generator, table


def read_sinks(path, classes):
    path = need_file(path, "sink table of the power split")
    seen = set()
    for line_number, line in enumerate(path.read_text().splitlines(), start=1):
        fields = line.split("\t")
        if len(fields) != 6 or fields[0] not in ("annotated", "clock_only"):
            fail(f"{path}: unparsed line {line_number}")
        if fields[0] != "clock_only":
            continue
        name = fields[1]
        internal = number(fields[2], path, line_number)
        entry = classes.get(name)
        if entry is None or entry["clock_pin_w"] is None:
            fail(f"{path}: line {line_number}: {name} is no sink of the class table")
        if abs(entry["clock_pin_w"] - internal) > 1e-9 * max(internal, 1e-15):
            fail(f"{path}: line {line_number}: the clock-pin power of {name} differs from the class table's")
        seen.add(name)
    sinks = {name for name, entry in classes.items() if entry["clock_pin_w"] is not None}
    if seen != sinks:
        fail(f"{path} covers {len(seen)} sinks, the class table {len(sinks)}")
    return sinks


def read_netlist_flops(path):
    path = need_file(path, "netlist")
    flops = set()
    pattern = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    with open(path) as file:
        for line in file:
            match = pattern.match(line)
            if match and FLOP_CELL.match(match.group(1)):
                flops.add(match.group(2).lstrip("\\"))
    if not flops:
        fail(f"no flops found in {path}")
    return flops


def read_activity(path):
    header = ["group", "clock", "gate", "flops", "rtl_bits", "cycles", "loads", "changes", "change_edges", "uses",
              "load_cycles", "use_cycles", "flop_names"]
    generator, rows = read_table(path, "register activity table", header)
    groups = {}
    for line, row in rows:
        try:
            entry = {"clock": row["clock"], "gate": row["gate"], "flops": int(row["flops"]),
                     "cycles": int(row["cycles"]), "loads": int(row["loads"]), "uses": int(row["uses"]),
                     "load_cycles": int(row["load_cycles"], 16), "use_cycles": int(row["use_cycles"], 16)}
        except ValueError:
            fail(f"{path}: unparsed line {line}")
        entry["names"] = [] if row["flop_names"] == "-" else row["flop_names"].split(";")
        if len(entry["names"]) != entry["flops"]:
            fail(f"{path}: line {line} counts {entry['flops']} flops and names {len(entry['names'])}")
        if entry["cycles"] <= 0 or entry["load_cycles"].bit_count() != entry["loads"] \
                or entry["use_cycles"].bit_count() != entry["uses"] \
                or max(entry["load_cycles"], entry["use_cycles"]).bit_length() > entry["cycles"]:
            fail(f"{path}: line {line}: the cycle sets do not match the counts")
        groups[row["group"]] = entry
    return generator, groups


def read_macros(path):
    header = ["macro", "run", "cycles", "reads", "writes", "mbist"]
    generator, rows = read_table(path, "macro activity table", header)
    macros = {}
    for line, row in rows:
        if row["run"] != "workload":
            continue
        try:
            cycles, reads, writes, tests = (int(row[key]) for key in ("cycles", "reads", "writes", "mbist"))
        except ValueError:
            fail(f"{path}: unparsed line {line}")
        if cycles <= 0 or reads + writes + tests > cycles:
            fail(f"{path}: line {line}: more enabled cycles than cycles")
        macros[row["macro"]] = (cycles, reads + writes + tests)
    return generator, macros


# Clock network

def clock_root(name, classes):
    """Follow the clock drivers up to the port; return the port and whether a clock gate lies on the way"""
    gated = False
    seen = set()
    current = classes[name]["driver"]
    while not current.startswith("port "):
        if current in seen or current not in classes:
            fail(f"the clock of {name} does not lead to a port (stopped at {current})")
        seen.add(current)
        if classes[current]["class"] == "icg":
            gated = True
        current = classes[current]["driver"]
    return current[5:], gated


def measure_costs(classes, sinks):
    """Price a new gate, its balancing buffer and its hold buffers from the cells of the power run"""
    children = defaultdict(list)
    for name, entry in classes.items():
        if entry["driver"] != "-" and (name in sinks or entry["class"] == "clock_tree"):
            children[entry["driver"]].append(name)

    def sinks_below(name):
        found = 0
        stack = list(children[name])
        while stack:
            current = stack.pop()
            if current in sinks:
                found += 1
            else:
                stack += children[current]
        return found

    # Gates
    gates = sorted(name for name, entry in classes.items() if entry["class"] == "icg")
    if not gates:
        fail("the class table holds no clock gate to price a new one from")
    clock_energy = gate_energy = root_energy = 0.0
    clock_edges = gate_edges = root_edges = 0.0
    gate_rows = []
    for name in gates:
        entry = classes[name]
        if entry["clock_density"] is None or entry["output_density"] is None:
            fail(f"the class table has no clock or output density for the gate {name}")
        roots = [child for child in children[name] if classes[child]["class"] == "clock_tree"]
        below = sum(sinks_below(root) for root in roots) + sum(1 for child in children[name] if child in sinks)
        root_power = sum(classes[root]["total"] for root in roots)
        output_power = entry["total"] - entry["clock_pin_w"] - entry["leakage"]
        clock_energy += entry["clock_pin_w"]
        clock_edges += entry["clock_density"]
        gate_energy += output_power
        gate_edges += entry["output_density"]
        root_energy += root_power
        root_edges += entry["output_density"] * below
        gate_rows.append((name, entry, root_power, below))
    if clock_edges <= 0 or gate_edges <= 0 or root_edges <= 0:
        fail("the clock gates of the power run never toggle, so a new gate can't be priced")
    leakage = sum(classes[name]["leakage"] for name in gates) / len(gates)

    # Delay buffers
    delays = sorted(name for name, entry in classes.items()
                    if entry["class"] == "clock_tree" and re.fullmatch(r"delaybuf_\d+_\w+", name))
    if not delays:
        fail("the class table holds no delaybuf_* cell to price a balancing buffer from")
    for name in delays:
        if not classes[name]["clock_density"]:
            fail(f"the class table has no clock density for {name}")
    delay_energy = (sum(classes[name]["total"] for name in delays)
                    / sum(classes[name]["clock_density"] for name in delays))

    # Hold buffers
    holds = [name for name, entry in classes.items() if entry["class"] == "hold"]
    if not holds:
        fail("the class table holds no hold buffer")
    gated_flops = set()
    free_flops = set()
    for name in sinks:
        if classes[name]["class"] == "flop":
            (gated_flops if clock_root(name, classes)[1] else free_flops).add(name)
    if not gated_flops:
        fail("no flop sits behind a clock gate, so the hold buffer rate can't be measured")
    feeding_gated = sum(1 for name in holds if any(load in gated_flops for load in classes[name]["fed"]))
    feeding_free = sum(1 for name in holds if any(load in free_flops for load in classes[name]["fed"]))
    hold_power = sum(classes[name]["total"] for name in holds) / len(holds)
    return {
        "gates": gate_rows, "clock_energy": clock_energy / clock_edges, "gate_energy": gate_energy / gate_edges,
        "root_energy": root_energy / root_edges, "leakage": leakage,
        "delays": delays, "delay_energy": delay_energy,
        "holds": len(holds), "hold_power": hold_power, "gated_flops": len(gated_flops), "free_flops": len(free_flops),
        "hold_rate": feeding_gated / len(gated_flops), "free_hold_rate": feeding_free / len(free_flops),
        "hold_reach": {name: classes[name]["fed"] for name in holds},
    }


def leaf_shares(classes, sinks):
    """Split each leaf buffer's power evenly over the sinks it drives"""
    counts = Counter()
    for name in sinks:
        driver = classes[name]["driver"]
        if driver in classes and classes[driver]["class"] == "clock_tree":
            counts[driver] += 1
    share = {}
    for name in sinks:
        driver = classes[name]["driver"]
        share[name] = classes[driver]["total"] / counts[driver] if counts.get(driver) else 0.0
    leaf_power = sum(classes[name]["total"] for name in counts)
    if abs(sum(share.values()) - leaf_power) > SUM_TOLERANCE * leaf_power:
        fail(f"the leaf shares add up to {sum(share.values()):.6e} W, the leaf buffers to {leaf_power:.6e} W")
    return share, counts, leaf_power


# Items

def price(item, classes, costs, share, density):
    """Fill in an item's gross saving, its costs and its net saving, in W"""
    idle = item["idle"]
    item["clock_pin"] = sum(classes[name]["clock_pin_w"] for name in item["sinks"])
    item["leaf"] = sum(share[name] for name in item["sinks"])
    item["gross"] = (item["clock_pin"] + item["leaf"]) * idle
    item["icg"] = (costs["clock_energy"] * density + costs["leakage"]
                   + (costs["gate_energy"] + costs["root_energy"] * len(item["sinks"])) * density * (1 - idle))
    item["balancing"] = costs["delay_energy"] * density
    if item["kind"] == "macro":
        reach = sum(1 for loads in costs["hold_reach"].values() if item["sinks"][0] in loads)
        item["hold_count"] = reach
    else:
        item["hold_count"] = costs["hold_rate"] * len(item["sinks"])
    item["hold"] = item["hold_count"] * costs["hold_power"]
    item["net"] = item["gross"] - item["icg"] - item["balancing"] - item["hold"]
    return item


def build_items(groups, classes, sinks, netlist_flops, macros):
    items = []
    owner = {}

    def claim(item, name):
        if name in owner:
            fail(f"{name} is claimed by both '{owner[name]}' and '{item}'")
        owner[name] = item

    # Macros
    for name, enable in MACROS:
        if name not in classes or classes[name]["class"] != "sram":
            fail(f"macro {name} is no SRAM of the class table")
        if name not in macros:
            fail(f"the macro activity table has no workload row for {name}")
        cycles, enabled = macros[name]
        duty = classes[name]["enable_duty"]
        if duty is None or abs(duty - enabled / cycles) > ENABLE_TOLERANCE:
            fail(f"{name}: chip enable in {enabled / cycles:.4f} of the RTL run's cycles, but the power run "
                 f"annotates a ce_in duty of {duty}")
        claim(name, name)
        items.append({"name": name, "kind": "macro", "enable": enable, "sinks": [name], "groups": [],
                      "idle": 1 - enabled / cycles, "rule": "chip enable", "cell": classes[name]["cell"],
                      "duty": duty})

    # Registers
    for label, patterns, enable in REGISTER_ITEMS:
        members = []
        for pattern in patterns:
            matched = [name for name in groups if re.fullmatch(pattern, name) and groups[name]["flops"] > 0]
            if not matched:
                fail(f"item '{label}': pattern {pattern} matches no register with flops in the netlist")
            members += [name for name in matched if name not in members]
        clocks = {groups[name]["clock"] for name in members}
        if len(clocks) != 1:
            fail(f"item '{label}' spans the clocks {', '.join(sorted(clocks))}")
        open_cycles = 0
        rules = set()
        flops = []
        for name in members:
            group = groups[name]
            if group["gate"] != "none":
                fail(f"item '{label}' takes {name}, which sits behind {group['gate']} today")
            if group["loads"] == group["cycles"]:
                open_cycles |= group["use_cycles"]
                rules.add("use")
            else:
                open_cycles |= group["load_cycles"]
                rules.add("load")
            for flop in group["names"]:
                if flop not in netlist_flops:
                    fail(f"item '{label}': flop {flop} of {name} is not in the netlist")
                if flop not in sinks or classes[flop]["class"] != "flop":
                    fail(f"item '{label}': flop {flop} is no flop sink of the class table")
                port, gated = clock_root(flop, classes)
                if gated or port != next(iter(clocks)).split()[0]:
                    fail(f"item '{label}': flop {flop} is clocked from {port}{' through a gate' if gated else ''}")
                claim(label, flop)
                flops.append(flop)
        cycles = groups[members[0]]["cycles"]
        items.append({"name": label, "kind": "registers", "enable": enable, "sinks": flops, "groups": members,
                      "clock": next(iter(clocks)), "idle": 1 - open_cycles.bit_count() / cycles,
                      "rule": " and ".join(sorted(rules))})
    return items, owner


# Report

def list_table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    lines.append("")
    return lines


def mw(watts, digits=4):
    return f"{watts * 1e3:.{digits}f}"


def uw(watts, digits=3):
    return f"{watts * 1e6:.{digits}f}"


def main():
    parser = argparse.ArgumentParser(description="Estimate the workload power that new clock gates would save")
    parser.add_argument("run", type=Path, help="output folder of the sign-off power run")
    parser.add_argument("--netlist", type=Path, required=True, help="final netlist that the run priced")
    parser.add_argument("--split", type=Path, required=True,
                        help="work folder of scripts/power_split.py on that run (classes.tsv, sinks.tsv)")
    parser.add_argument("--activity", type=Path, required=True,
                        help="output folder of scripts/register_activity.py (register_activity.tsv, "
                             "macro_activity.tsv)")
    parser.add_argument("--out", type=Path, required=True, help="RST report to write")
    arguments = parser.parse_args()
    run = arguments.run.resolve()
    say(f"run folder {run}")
    if not run.is_dir():
        fail(f"missing run folder {run}")

    # Read the power run and its split
    report, figures = read_report(run)
    instances = read_instances(run / "power" / "instances.tsv")
    say(f"instances.tsv: {len(instances)} instances, power_mw {figures['power_mw']:.3f}")
    split_generator, classes = read_classes(arguments.split / "classes.tsv", instances)
    sinks = read_sinks(arguments.split / "sinks.tsv", classes)
    say(f"class table: {len(classes)} instances, {len(sinks)} sinks with their clock-pin power")
    netlist_flops = read_netlist_flops(arguments.netlist)
    table_flops = {name for name, entry in classes.items() if FLOP_CELL.match(entry["cell"])}
    if netlist_flops != table_flops:
        fail(f"{arguments.netlist} holds {len(netlist_flops)} flops, the class table {len(table_flops)}; "
             f"first difference {sorted(netlist_flops ^ table_flops)[0]}")
    say(f"netlist: {len(netlist_flops)} flops, the same as the class table's")

    # Read the activity
    activity_generator, groups = read_activity(arguments.activity / "register_activity.tsv")
    macro_generator, macros = read_macros(arguments.activity / "macro_activity.tsv")
    for name, group in groups.items():
        for flop in group["names"]:
            if flop not in netlist_flops:
                fail(f"register_activity.tsv names flop {flop} of {name}, which the netlist does not hold")
    say(f"activity: {len(groups)} register groups, {len(macros)} macros")

    # Measure the costs
    costs = measure_costs(classes, sinks)
    share, leaf_counts, leaf_power = leaf_shares(classes, sinks)
    say(f"new gate: {costs['clock_energy'] * 1e15:.3f} fJ per clock edge, {costs['gate_energy'] * 1e15:.3f} fJ per "
        f"gated edge, {costs['root_energy'] * 1e15:.4f} fJ per gated edge and sink for its output buffer")
    say(f"balancing: {costs['delay_energy'] * 1e15:.3f} fJ per clock edge from {len(costs['delays'])} delay buffers")
    say(f"hold: {costs['hold_rate']:.3f} buffers per gated flop at {uw(costs['hold_power'])} uW each")
    say(f"leaf buffers: {len(leaf_counts)} drive all {len(sinks)} sinks, {mw(leaf_power, 3)} mW")

    # Price the items
    items, owner = build_items(groups, classes, sinks, netlist_flops, macros)
    for item in items:
        density = sum(classes[name]["clock_density"] for name in item["sinks"]) / len(item["sinks"])
        price(item, classes, costs, share, density)
        say(f"{item['name']}: {len(item['sinks'])} sinks, idle {100 * item['idle']:.1f}%, "
            f"net {mw(item['net'])} mW")
    kept = [item for item in items if item["net"] > 0]
    dropped = [item for item in items if item["net"] <= 0]

    # Add up
    totals = {}
    for kind in ("registers", "macro"):
        chosen = [item for item in kept if item["kind"] == kind]
        totals[kind] = {key: sum(item[key] for item in chosen) for key in
                        ("clock_pin", "leaf", "gross", "icg", "balancing", "hold", "net")}
        totals[kind]["count"] = len(chosen)
        totals[kind]["sinks"] = sum(len(item["sinks"]) for item in chosen)
    net = totals["registers"]["net"] + totals["macro"]["net"]
    by_parts = sum(totals[kind]["gross"] - totals[kind]["icg"] - totals[kind]["balancing"] - totals[kind]["hold"]
                   for kind in totals)
    by_rows = sum(item["net"] for item in kept)
    if abs(net - by_parts) > SUM_TOLERANCE * abs(net) or abs(net - by_rows) > SUM_TOLERANCE * abs(net):
        fail(f"the totals do not add up: {net:.9e} W by kind, {by_parts:.9e} W by parts, {by_rows:.9e} W by row")
    acted_on = sum(classes[name]["clock_pin_w"] + share[name] for item in kept for name in item["sinks"])
    gross = totals["registers"]["gross"] + totals["macro"]["gross"]
    if not gross <= acted_on <= figures["power_mw"] * 1e-3:
        fail(f"the gross saving {gross:.6e} W, the clock power it acts on {acted_on:.6e} W and power_mw "
             f"{figures['power_mw']} mW are out of order")
    allowed = (totals["registers"]["net"] * (1 - REGISTER_ALLOWANCE) + totals["macro"]["net"] * (1 - MACRO_ALLOWANCE))
    say(f"total net saving {mw(net, 3)} mW, {mw(allowed, 3)} mW with the allowance")

    # Screen the groups outside the items
    screened = defaultdict(list)
    for name, group in groups.items():
        if group["flops"] == 0 or any(flop in owner for flop in group["names"]):
            continue
        use = group["uses"] if group["loads"] == group["cycles"] else group["loads"]
        idle = 1 - use / group["cycles"]
        if group["gate"] != "none":
            reason = "already gated"
        elif idle < MIN_IDLE:
            reason = f"too little idle (under {100 * MIN_IDLE:.0f}%)"
        elif group["flops"] < MIN_FLOPS:
            reason = f"too few flops (under {MIN_FLOPS})"
        else:
            fail(f"register {name} ({group['flops']} flops, idle {100 * idle:.1f}%) is neither in an item nor "
                 f"screened out")
        screened[reason].append((name, group, idle))
    for item in dropped:
        screened["saves less than its gate costs"].append((item["name"], item, item["idle"]))

    inputs = [
        ("Sign-off report", run / "report.json", f"``{report.get('name', '?')}``, power check passed"),
        ("Instance power table", run / "power" / "instances.tsv", "sign-off's OpenSTA run"),
        ("Netlist", arguments.netlist, "read for its flop names"),
        ("Class table", arguments.split / "classes.tsv", split_generator),
        ("Clock-pin power", arguments.split / "sinks.tsv", "OpenSTA rerun of scripts/power_split.py"),
        ("Register activity", arguments.activity / "register_activity.tsv", activity_generator),
        ("Macro activity", arguments.activity / "macro_activity.tsv", macro_generator),
    ]
    write_report(arguments, report, figures, items, kept, dropped, totals, net, allowed, costs, classes, sinks,
                 leaf_counts, leaf_power, share, screened, groups, inputs)
    say(f"wrote {arguments.out}")


def write_report(arguments, report, figures, items, kept, dropped, totals, net, allowed, costs, classes, sinks,
                 leaf_counts, leaf_power, share, screened, groups, inputs):
    name = report.get("name", "?")
    title = f"Clock gating estimate of {name}"
    command = "python3 scripts/gating_estimate.py " + " ".join(shlex.quote(argument) for argument in sys.argv[1:])
    free_flops = [flop for flop in sinks
                  if classes[flop]["class"] == "flop" and clock_root(flop, classes) == ("clk", False)]
    if not free_flops:
        fail("no free-running flop on clk")
    clk_density = sum(classes[flop]["clock_density"] for flop in free_flops) / len(free_flops)
    per_flop = sum(classes[flop]["clock_pin_w"] + share[flop] for flop in free_flops) / len(free_flops)

    def fixed_cost(density):
        return (costs["clock_energy"] + costs["delay_energy"]) * density + costs["leakage"]

    fixed = fixed_cost(clk_density)
    text = [title, "=" * len(title), ""]

    text += [
        f"New clock gates on the free-running registers and in front of the SRAM macros would cut the workload "
        f"power of {name}. This estimate prices each candidate gate from the sign-off power run in "
        f"``{arguments.run}`` ({figures['power_mw']:.3f} mW over {figures['workload_ns']:.1f} ns of the workload at "
        f"the typical corner) and from the register activity of the same workload on the RTL. Every figure of the "
        f"SRAM macros, and every total that includes them, is an estimate, because the SRAM model is abstract and "
        f"typical-only and its clock energy does not depend on the chip enable.", "",
        "You can regenerate it from the repository with::", "", f"    {command}", "",
    ]

    # Rules
    text += ["Rules", "-----", "",
             "Each item is one new gate. Each of the ten SRAM macros gets a gate enabled by the chip enable of its "
             "wrapper, the MBIST chip enable included. Register items group RTL registers on a free-running clock "
             "that share one enable. The enable is the load condition that the RTL already computes for the "
             "edge, so a load is never lost. For registers that load on every edge, the enable is the next state "
             "of the condition under which the loaded value is used, and the item says so. Registers behind one "
             "of the nine existing gates are left as they are.", "",
             "The idle fraction of an item is the fraction of clock edges in the window of the RTL run at which "
             "its gate could stay shut. For registers with a load enable it is one minus the fraction of edges "
             "at which any register of the item loads. For registers that load on every edge it is one minus the "
             "fraction of edges whose loaded value is used. The use rule over-counts use, which makes this "
             "conservative. For a macro it is one minus the fraction of cycles with the chip enable high.", "",
             "The gross saving of an item is the clock-pin internal power of its sinks plus their share of the "
             "clock tree's leaf buffers, times the idle fraction. The share of a leaf buffer (a tree cell that "
             "drives sinks directly) is its total power split evenly over the sinks it drives. The gated leaf "
             "buffers are saved only if clock tree synthesis places them below the gate, as it does for the "
             "nine gates today. The buffers between the root and the leaves are neither saved nor charged, and "
             "only clock power is counted, although a gated register that loads on every edge also stops "
             "toggling its output in idle cycles.", "",
             "Three costs are taken off the gross saving:", "",
             "* ICG: the new ICGx1 cell and the buffer it drives, priced from the nine gates of the power run "
             "(table below). The clock pin of the cell toggles on every edge. Its gated side, and the buffer "
             "below it, toggle only on the open edges, and the buffer's energy grows with the number of sinks "
             "below it.",
             "* Balancing: one delay buffer per new gate, on a clock that runs on every edge, priced at the mean "
             "energy per clock edge of the delaybuf cells of the power run's tree, because the gated branch "
             "carries the ICG delay that the free branches must match.",
             "* Hold: the new skew may need hold buffers. A register item is charged the number of hold buffers "
             "per flop that feed the flops behind today's gates, all counted as new buffers at the mean power of "
             "the power run's hold buffers. This over-counts, because the free flops already carry most of "
             "these. A macro item is charged again the hold buffers that feed the macro today.", "",
             f"An item that saves less than its costs is not counted. The total with allowance keeps "
             f"{100 * (1 - REGISTER_ALLOWANCE):.0f}% of the register savings, because they rest on structural "
             f"assumptions (leaf buffers below the gate, one delay buffer per gate, the hold buffer rate), and "
             f"{100 * (1 - MACRO_ALLOWANCE):.0f}% of the macro savings, because they rest on the clock energy "
             f"per edge of the SRAM model, which is charged whatever the chip enable does, and on the measured "
             f"chip-enable fraction. The macro figures remain estimates either way. The fixed amount that "
             f"sign-off adds to each SRAM instance (``power.macro_mw``) is left as it is.", ""]

    # Measured costs
    text += ["Measured costs", "--------------", "",
             f"The costs are taken from the cells of the power run. Energies are per transition of the clock "
             f"(two per cycle), so the same figures price a gate on ``clk``, ``hclk`` or ``tck``.", ""]
    cost_rows = [
        ["ICG clock pin", f"{costs['clock_energy'] * 1e15:.4f} fJ per clock transition",
         f"clock-pin power over clock-pin toggle rate, summed over the {len(costs['gates'])} ICGx1 cells"],
        ["ICG gated side", f"{costs['gate_energy'] * 1e15:.4f} fJ per gated transition",
         "their power less clock pin and leakage, over their GCLK toggle rate"],
        ["ICG leakage", f"{uw(costs['leakage'], 4)} uW", "mean of the same cells"],
        ["Buffer below the gate", f"{costs['root_energy'] * 1e15:.5f} fJ per gated transition and sink",
         "the buffer that each gate drives today, over its toggle rate times the sinks below it"],
        ["Delay buffer", f"{costs['delay_energy'] * 1e15:.4f} fJ per clock transition",
         f"{len(costs['delays'])} cells: {', '.join('``' + cell + '``' for cell in costs['delays'])}"],
        ["Hold buffers per gated flop", f"{costs['hold_rate']:.3f}",
         f"hold buffers that feed, directly or through other hold buffers, one of the {costs['gated_flops']} "
         f"flops behind today's gates (free flops: {costs['free_hold_rate']:.3f} over {costs['free_flops']})"],
        ["Hold buffer power", f"{uw(costs['hold_power'], 4)} uW", f"mean of the {costs['holds']} hold buffers"],
        ["Leaf buffers", f"{len(leaf_counts)} cells, {mw(leaf_power, 3)} mW",
         f"tree cells that drive the {len(sinks)} sinks directly"],
    ]
    text += list_table(["Cost", "Figure", "Measured from"], cost_rows, [20, 25, 55])
    gate_rows = []
    for gate, entry, root_power, below in costs["gates"]:
        gate_rows.append([f"``{gate}``", uw(entry["total"], 4), uw(entry["clock_pin_w"], 4),
                          f"{entry['output_density'] / entry['clock_density']:.4f}", uw(root_power, 4), str(below)])
    text += ["The nine gates of the power run:", ""]
    text += list_table(["Gate", "Total uW", "Clock pin uW", "Open fraction", "Buffer below uW", "Sinks below"],
                       gate_rows)
    text += [f"At the mean of {uw(per_flop)} uW of clock-pin and leaf power per free-running flop on ``clk``, "
             f"a gate's fixed cost of {uw(fixed)} uW (clock pin, leakage and delay buffer) is paid back by about "
             f"{fixed / per_flop:.0f} flops that are always idle.", ""]

    # Item tables
    header = ["Item", "Flops or macro", "Enable", "Gate today", "Idle %", "Clock-pin mW", "Leaf share mW",
              "Gross saving mW", "ICG mW", "Balancing mW", "Hold mW", "Net saving mW"]

    def row(item):
        what = item["cell"] if item["kind"] == "macro" else f"{len(item['sinks'])} flops ({item['clock']})"
        enable = item["enable"] + (" (use rule)" if "use" in item["rule"] else "")
        return [f"``{item['name']}``" if item["kind"] == "macro" else item["name"], what, enable, "none",
                f"{100 * item['idle']:.1f}", mw(item["clock_pin"]), mw(item["leaf"]), mw(item["gross"]),
                mw(item["icg"]), mw(item["balancing"]), mw(item["hold"]), mw(item["net"])]

    widths = [14, 8, 30, 4, 5, 6, 6, 6, 5, 6, 5, 6]
    macro_items = [item for item in items if item["kind"] == "macro"]
    register_items = [item for item in items if item["kind"] == "registers"]
    text += ["SRAM macros (estimates)", "-----------------------", "",
             "The idle fraction comes from the chip-enable count of the RTL run. It agrees with the ``ce_in`` duty "
             f"that the power run annotates within {ENABLE_TOLERANCE}, which the script checks. Every figure of "
             "this table is an estimate.", ""]
    text += list_table(header, [row(item) for item in macro_items], widths)
    text += ["Register items", "--------------", "",
             "Flops are counted in the netlist. Items marked as use rule hold registers that load on every edge.",
             ""]
    text += list_table(header, [row(item) for item in register_items], widths)
    member_rows = []
    for item in register_items:
        parts = []
        for group_name in item["groups"]:
            group = groups[group_name]
            parts.append(f"``{group_name}`` {group['flops']}")
        member_rows.append([item["name"], ", ".join(parts)])
    text += ["The registers of each item, with their flops:", ""]
    text += list_table(["Item", "Registers"], member_rows, [20, 80])

    # Totals
    text += ["Totals", "------", ""]
    total_rows = []
    for kind, label, allowance in (("registers", "Register items", REGISTER_ALLOWANCE),
                                   ("macro", "SRAM macros (estimate)", MACRO_ALLOWANCE)):
        part = totals[kind]
        total_rows.append([label, str(part["count"]), mw(part["gross"], 3),
                           mw(part["icg"] + part["balancing"] + part["hold"], 3), mw(part["net"], 3),
                           f"{100 * allowance:.0f}%", mw(part["net"] * (1 - allowance), 3)])
    costs_total = sum(totals[kind][key] for kind in totals for key in ("icg", "balancing", "hold"))
    total_rows.append(["All items (estimate)", str(len(kept)),
                       mw(totals["registers"]["gross"] + totals["macro"]["gross"], 3), mw(costs_total, 3),
                       mw(net, 3), "", mw(allowed, 3)])
    text += list_table(["Items", "Gates", "Gross mW", "Costs mW", "Net mW", "Allowance", "Net with allowance mW"],
                       total_rows)
    text += [f"The net saving of the counted items is {mw(net, 3)} mW, {100 * net / (figures['power_mw'] * 1e-3):.1f}% "
             f"of sign-off's power_mw of {figures['power_mw']:.3f} mW, and {mw(allowed, 3)} mW with the allowance "
             f"(estimates, because they include the SRAM macros). The register items alone save "
             f"{mw(totals['registers']['net'], 3)} mW, {mw(totals['registers']['net'] * (1 - REGISTER_ALLOWANCE), 3)} "
             f"mW with the allowance. The script adds the totals by item and by cost and fails if the two differ.",
             ""]

    # Ungated
    text += ["Groups left ungated", "-------------------", "",
             f"Register groups outside the items were screened out by these rules, in this order: a group behind "
             f"an existing gate stays there, a group idle less than {100 * MIN_IDLE:.0f}% of its edges pays for "
             f"no gate, and a group of fewer than {MIN_FLOPS} flops whose enable no item shares saves too little. "
             f"The idle fraction here follows the rules above, group by group.", ""]
    small = f"too few flops (under {MIN_FLOPS})"
    bound = 0.0
    for group_name, group, idle in screened.get(small, []):
        density = sum(classes[flop]["clock_density"] for flop in group["names"]) / len(group["names"])
        clock = sum(classes[flop]["clock_pin_w"] + share[flop] for flop in group["names"])
        bound += max(0.0, clock * idle - fixed_cost(density))
    if screened.get(small):
        text += [f"With a gate each, the groups of fewer than {MIN_FLOPS} flops could save at most "
                 f"{mw(bound, 3)} mW together, counting only each gate's clock pin, leakage and delay buffer "
                 f"against them.", ""]
    ungated_rows = []
    order = ["already gated", f"too little idle (under {100 * MIN_IDLE:.0f}%)", f"too few flops (under {MIN_FLOPS})",
             "saves less than its gate costs"]
    for reason in order:
        entries = screened.get(reason, [])
        if not entries:
            continue
        if reason == "saves less than its gate costs":
            examples = ", ".join(f"{item['name']} ({mw(item['net'])} mW)" for _, item, _ in entries)
            flops = sum(len(item["sinks"]) for _, item, _ in entries)
        else:
            entries.sort(key=lambda entry: -entry[1]["flops"])
            examples = ", ".join(f"``{group_name}`` {group['flops']}" for group_name, group, _ in entries[:6])
            if len(entries) > 6:
                examples += ", ..."
            flops = sum(group["flops"] for _, group, _ in entries)
        ungated_rows.append([reason, str(len(entries)), str(flops), examples])
    text += list_table(["Reason", "Groups", "Flops", "Largest"], ungated_rows, [20, 8, 8, 64])

    # Inputs and limits
    text += ["Inputs", "------", ""]
    input_rows = [[label, f"``{path}``", sha256(path)[:12], generator] for label, path, generator in inputs]
    input_rows.append(["This script", "``scripts/gating_estimate.py``", sha256(Path(__file__))[:12], source_state()])
    text += list_table(["Input", "File", "SHA-256", "Source"], input_rows, [14, 40, 12, 34])
    window = max(group["cycles"] for group in groups.values() if group["clock"] == "clk")
    text += [
        "What was not measured", "---------------------", "",
        "No gate was inserted and no clock tree was rebuilt, so the leaf buffer placement, the balancing buffers "
        "and the hold buffers are assumptions priced from today's cells, not results. The logic that forms each "
        "new enable is not priced, which for the use-rule items includes a few flag flops that delay the read "
        "window or the write condition. The idle fractions come from the RTL run of the workload, whose window "
        f"of {window} core clock cycles (the edges after every reset is released) is close to but not the same "
        f"as the power run's {figures['workload_ns']:.1f} ns ({figures['workload_ns'] * clk_density / 2e9:.0f} "
        "cycles). The activity run elaborates the repository's RTL, and the "
        "script only checks that its flop names are those of the netlist. Glitch power is left out, as in "
        "sign-off's figures. The SRAM figures rest on the abstract, typical-only model and are estimates. No "
        "other corner or mode was priced.", "",
        "The script fails on a missing input, an unparsed line, a class table that does not price the run's "
        "instances as ``instances.tsv`` does, an item whose register patterns match no flop of the netlist or "
        "take a flop behind an existing gate, a flop claimed by two items, a chip-enable fraction that "
        "disagrees with the annotated duty, leaf shares or totals that do not add up, and a free group of the "
        "activity table that neither an item nor a screening rule accounts for.", ""]
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text("\n".join(text))


if __name__ == "__main__":
    main()
