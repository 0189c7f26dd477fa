#!/usr/bin/env python3
# Measured idle fraction of each clock gate against the plan

import argparse
import re
import sys
from pathlib import Path

# Gate instances and the estimate items that they carry out
ITEMS = [
    (r"u_front\.u_capture\.u_beat_gate\.u_cell", "Capture beat"),
    (r"u_front\.g_lane\[(\d)\]\.u_lane_gate\.u_cell", "Lane {0}"),
    (r"u_front\.u_tree\.u_accumulator_gate\.u_cell", "Statistics accumulators"),
    (r"u_track\.u_mul_array\.u_operand_gate\.u_cell", "Multiplier operands"),
    (r"u_track\.u_mul_array\.u_partial_gate\.u_cell", "Multiplier partial products"),
    (r"u_track\.u_mul_array\.u_product_gate\.u_cell", "Multiplier products"),
    (r"u_track\.u_cordic\.u_stage_gate\.u_cell", "CORDIC stages"),
    (r"u_track\.u_recip\.u_stage_gate\.u_cell", "Reciprocal stages"),
    (r"u_track\.u_kalman\.u_statistics_gate\.u_cell", "Kalman statistics input"),
    (r"u_track\.u_kalman\.u_normalized_gate\.u_cell", "Kalman normalized statistics"),
    (r"u_track\.u_kalman\.u_scale_gate\.u_cell", "Kalman scale results"),
    (r"u_track\.u_kalman\.u_measurement_gate\.u_cell", "Kalman pseudo-measurements"),
    (r"u_track\.u_kalman\.u_innovation_gate\.u_cell", "Kalman innovation variances"),
    (r"u_track\.u_kalman\.u_gain_gate\.u_cell", "Kalman gains and scaled variances"),
    (r"u_track\.u_kalman\.u_posterior_gate\.u_cell", "Kalman posterior states"),
    (r"u_track\.u_kalman\.u_variance_gate\.u_cell", "Kalman variances"),
    (r"u_track\.u_kalman\.u_phase_gate\.u_cell", "Kalman phase outputs"),
    (r"u_track\.u_jones\.u_correction_gate\.u_cell", "Jones correction"),
    (r"u_track\.u_jones\.u_hold_gate\.u_cell", "Jones rotation holds"),
    (r"u_track\.u_jones\.u_rotation_gate\.u_cell", "Jones stored rotation"),
    (r"u_front\.g_ram\[(\d)\]\.u_ram\.u_clock_gate\.u_cell", "u_front.g_ram[{0}].u_ram.u_macro"),
    (r"u_log\.u_ram_(low|high)\.u_clock_gate\.u_cell", "u_log.u_ram_{0}.u_macro"),
]

# Gates of part one, which the plan left as they were
EXISTING = [
    "u_ahb_regs.u_crossing_gate.u_cell", "u_ahb_regs.u_software_gate.u_cell", "u_ahb_regs.u_status_gate.u_cell",
    "u_core_regs.u_shadow_gate.u_cell", "u_core_regs.u_snapshot_gate.u_cell", "u_front.u_tree.u_stat_gate.u_cell",
    "u_log.u_entry_gate.u_cell", "u_track.u_jones.u_output_gate.u_cell", "u_track.u_kalman.u_history_gate.u_cell",
]


def fail(message):
    print(f"gate_activity: FAIL {message}")
    sys.exit(1)


def plan_idle(estimate):
    # Read the item rows of the estimate's list tables: item first, idle percent fifth
    rows = {}
    cells = None
    for line in estimate.read_text().splitlines():
        start = re.match(r"^   \* - (.*)$", line)
        more = re.match(r"^     - (.*)$", line)
        if start:
            if cells and len(cells) >= 12:
                rows[cells[0].strip("`")] = cells
            cells = [start.group(1).strip()]
        elif more and cells is not None:
            cells.append(more.group(1).strip())
        elif line.strip() == "" or not line.startswith("   "):
            if cells and len(cells) >= 12:
                rows[cells[0].strip("`")] = cells
            cells = None
    idle = {}
    for item, cells in rows.items():
        if item == "Item":
            continue
        try:
            idle[item] = float(cells[4])
        except ValueError:
            fail(f"idle fraction '{cells[4]}' of item '{item}' in {estimate} is not a number")
    if len(idle) < 30:
        fail(f"only {len(idle)} items read from {estimate}")
    return idle


def main():
    parser = argparse.ArgumentParser(description="Compare each clock gate's measured idle fraction with the plan")
    parser.add_argument("classes", type=Path, help="classes.tsv written by scripts/power_split.py")
    parser.add_argument("estimate", type=Path, help="the gating estimate report with the planned idle fractions")
    parser.add_argument("--out", type=Path, required=True, help="RST table to write")
    arguments = parser.parse_args()
    for path in (arguments.classes, arguments.estimate):
        if not path.is_file():
            fail(f"missing input {path}")
    idle = plan_idle(arguments.estimate)

    # Read the gates of the power run
    gates = {}
    header = None
    for line in arguments.classes.read_text().splitlines():
        if line.startswith("#"):
            continue
        fields = line.split("\t")
        if header is None:
            header = fields
            continue
        if len(fields) != len(header):
            fail(f"unparsed line in {arguments.classes}: {line[:80]}")
        entry = dict(zip(header, fields))
        if entry["class"] == "icg":
            gates[entry["instance"]] = entry
    if not gates:
        fail(f"no clock gate in {arguments.classes}")

    # Match each gate to its item and work out its idle fraction from its two toggle densities
    rows = []
    used = set()
    for name in sorted(gates):
        entry = gates[name]
        try:
            clock = float(entry["clock_density"])
            output = float(entry["output_density"])
        except ValueError:
            fail(f"gate {name} has no toggle densities")
        if clock <= 0:
            fail(f"the clock of gate {name} never toggles in the power run")
        measured = 100.0 * (1.0 - output / clock)
        item = None
        for pattern, label in ITEMS:
            found = re.fullmatch(pattern, name)
            if found:
                item = label.format(*found.groups())
        if item is None:
            if name not in EXISTING:
                fail(f"gate {name} is neither a planned item nor one of part one's gates")
            rows.append((name, "part one", None, measured))
            continue
        if item not in idle:
            fail(f"item '{item}' of gate {name} is not in {arguments.estimate}")
        if item in used:
            fail(f"two gates carry item '{item}'")
        used.add(item)
        rows.append((name, item, idle[item], measured))
    missing = [pattern for pattern, label in ITEMS if not any(re.fullmatch(pattern, name) for name in gates)]
    if missing:
        fail(f"no gate for {', '.join(missing)}")

    # Write the table
    title = "Clock gate idle fractions"
    lines = [title, "=" * len(title), "",
             f"Written by ``scripts/gate_activity.py`` from ``{arguments.classes}`` and ``{arguments.estimate}``.",
             "A gate's measured idle fraction is one less the toggle density of its output over that of its clock",
             "in sign-off's workload power run. Part one's gates have no planned figure.", "",
             ".. list-table::", "   :header-rows: 1", "", "   * - Gate", "     - Item", "     - Planned idle %",
             "     - Measured idle %", "     - Difference (points)"]
    for name, item, planned, measured in rows:
        lines += [f"   * - ``{name}``", f"     - {item}", f"     - {'' if planned is None else f'{planned:.1f}'}",
                  f"     - {measured:.1f}", f"     - {'' if planned is None else f'{measured - planned:+.1f}'}"]
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text("\n".join(lines) + "\n")
    planned_rows = [row for row in rows if row[2] is not None]
    worst = min(planned_rows, key=lambda row: row[3] - row[2])
    print(f"gate_activity: {len(rows)} gates, {len(planned_rows)} planned; largest shortfall {worst[3] - worst[2]:+.1f} points "
          f"at {worst[0]} ({worst[1]}); table in {arguments.out}")


if __name__ == "__main__":
    main()
