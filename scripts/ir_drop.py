#!/usr/bin/env python3
# Mesquite IR drop run

import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

BUILD = Path(os.environ.get("IR_DIR", "build/metrics/ir"))
BENCH = Path(os.environ.get("IR_BENCH", "build/metrics/bench"))
# Judge the drop against the nominal 0.7 V, not the 0.63 V of the slow corner, because that corner's 10% supply allowance is what the drop is taken from.
LIMIT_PCT = min(float(os.environ.get("IR_LIMIT_PCT", "3")), 3.0)
SUPPLY_V = 0.7
CLOCK_PS = 1250.0
THREADS = "3"


def say(text):
    print(f"ir_drop: {text}", flush=True)


def fail(text):
    say(f"FAIL {text}")
    sys.exit(1)


def build_bench():
    design_list = Path(os.environ.get("DESIGN", "design.json"))
    design = json.loads(design_list.read_text())
    models = Path(design["bench"]["files"][0]).parent / "models"
    sources = design["files"] + sorted(str(p) for p in models.glob("*.sv")) + design["bench"]["files"]
    binary = BENCH / "obj" / "bench"
    top = BENCH / "metrics_top.sv"

    # Reuse the bench while no source is newer
    newest = max(Path(f).stat().st_mtime for f in sources + [str(design_list)])
    if binary.exists() and binary.stat().st_mtime > newest and top.exists():
        say(f"bench up to date in {binary}")
        return binary

    # Wrap the bench in a top of its own, so that the run writes SAIF without an edit to the bench
    BENCH.mkdir(parents=True, exist_ok=True)
    top.write_text(
        "module metrics_top;\n"
        "  mesquite_tb bench ();\n"
        "  initial begin\n"
        f'    $dumpfile("{BENCH}/workload.saif");\n'
        "    $dumpvars(0, bench.dut);\n"
        "  end\n"
        "endmodule\n")

    # Build it with SAIF tracing
    # Verilator's optimizations stay off, because Verilator 5.046 stops in V3Localize with an internal error on this bench with SAIF tracing.
    say("building the bench with SAIF output")
    command = ["verilator", "--binary", "--timing", "--trace-saif", "-O0", "-j", THREADS, "--build-jobs", THREADS,
               "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT",
               "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "--top-module", "metrics_top",
               "--Mdir", str(BENCH / "obj"), "-o", "bench"] + sources + [str(top)]
    with open(BENCH / "build.log", "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            fail(f"bench build failed, see {BENCH}/build.log")
    return binary


def run_workload(binary):
    saif = BENCH / "workload.saif"
    if saif.exists():
        saif.unlink()

    # Run the workload and require a pass
    say("running +test=workload")
    try:
        result = subprocess.run([str(binary), "+test=workload", f"+period_ns={CLOCK_PS / 1000}"],
                                capture_output=True, text=True, timeout=600)
    except subprocess.TimeoutExpired:
        fail("the workload run timed out")
    (BENCH / "workload.log").write_text(result.stdout + result.stderr)
    lines = result.stdout.strip().splitlines()
    if result.returncode != 0 or "BENCH PASS" not in lines or any("BENCH FAIL" in line for line in lines):
        fail(f"the workload run did not pass, see {BENCH}/workload.log")
    if not saif.exists():
        fail("the workload run wrote no SAIF")
    return saif


def saif_activity(saif, table):
    # Parse the scopes, keeping the signals below the design's instance
    tokens = re.findall(r"\(|\)|[^\s()]+", saif.read_text())
    frames = []
    header = {}
    signals = []
    i = 0
    while i < len(tokens):
        token = tokens[i]
        if token == "(":
            keyword = tokens[i + 1]
            if keyword == "INSTANCE":
                frames.append(["instance", tokens[i + 2].replace("\\", "")])
                i += 3
                continue
            if frames and frames[-1][0] == "net":
                frames.append(["signal", keyword.replace("\\", ""), {}])
            elif frames and frames[-1][0] == "signal":
                frames.append(["count", keyword, tokens[i + 2]])
                i += 1
            elif keyword == "NET":
                frames.append(["net"])
            else:
                frames.append(["other", keyword, tokens[i + 2]])
            i += 2
            continue
        if token == ")":
            frame = frames.pop()
            if frame[0] == "count":
                frames[-1][2][frame[1]] = float(frame[2])
            elif frame[0] == "signal":
                scopes = [f[1] for f in frames if f[0] == "instance"]
                if scopes[:3] == ["metrics_top", "bench", "dut"]:
                    signals.append((".".join(scopes[3:] + [frame[1]]), frame[2]))
            elif frame[0] == "other":
                header[frame[1]] = frame[2]
        i += 1

    # Scale toggles to the core clock
    scale = {"1ps": 1.0, "1ns": 1000.0, "1fs": 1e-3}[header["TIMESCALE"]]
    cycles = float(header["DURATION"]) * scale / CLOCK_PS
    with open(table, "w") as out:
        out.write(f"# register toggles_per_clock_cycle duty, from {saif} over {cycles:.0f} cycles\n")
        for path, counts in signals:
            total = counts.get("T0", 0.0) + counts.get("T1", 0.0)
            duty = counts.get("T1", 0.0) / total if total else 0.5
            out.write(f"{path} {counts.get('TC', 0.0) / cycles:.6g} {duty:.4f}\n")
    say(f"workload activity of {len(signals)} signals over {cycles:.0f} clock cycles written to {table}")
    return table


def run_case(case, environment):
    # Start one case in OpenROAD on a thread of its own
    log = open(BUILD / f"{case}.log", "w")
    env = dict(os.environ, IR_CASE=case, IR_DIR=str(BUILD), **environment)
    return subprocess.Popen(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", "scripts/ir_drop.tcl"],
                            env=env, stdout=log, stderr=subprocess.STDOUT)


def main():
    database = os.environ.get("ODB", "")
    if not database or not Path(database).is_file():
        fail(f"no database in ODB ('{database}')")
    BUILD.mkdir(parents=True, exist_ok=True)

    # Get the tracking activity from the workload, from a table written before, or as an estimate when asked
    environment = {}
    table = os.environ.get("IR_ACTIVITY", "")
    if os.environ.get("WORKLOAD", "run") == "estimate":
        say("tracking case from the default activity, an ESTIMATE")
    elif table:
        if not Path(table).is_file():
            fail(f"no activity table in IR_ACTIVITY ('{table}')")
        say(f"tracking case from the activity table {table}, without a new workload run")
        environment["WORKLOAD_ACTIVITY"] = table
    else:
        saif = run_workload(build_bench())
        environment["WORKLOAD_ACTIVITY"] = str(saif_activity(saif, BUILD / "workload_activity.txt"))

    # Solve both cases side by side
    say(f"solving the tracking and capture cases on {database}, logs in {BUILD}")
    jobs = {case: run_case(case, environment) for case in ("tracking", "capture")}

    # Stop the other case once one fails
    codes = {}
    failed = None
    while len(codes) < len(jobs):
        for case, job in jobs.items():
            if case in codes or job.poll() is None:
                continue
            codes[case] = job.returncode
            if job.returncode != 0 and failed is None:
                failed = case
                for other in jobs:
                    if other not in codes:
                        jobs[other].terminate()
        time.sleep(1)

    # Collect each case's figures
    results = {}
    for case in sorted(jobs, key=lambda case: case != failed):
        lines = (BUILD / f"{case}.log").read_text().splitlines()
        for line in lines:
            if line.startswith("ir_drop: ") and "RESULT" not in line:
                print(line, flush=True)
        if codes[case] != 0:
            fail(f"the {case} case failed, see {BUILD}/{case}.log")
        for line in lines:
            fields = line.split()
            if len(fields) == 7 and fields[1] == "RESULT" and fields[2] == case:
                results[(case, fields[3])] = (float(fields[4]), float(fields[6]))
    if len(results) != 4:
        fail(f"expected a drop for each case and rail, got {sorted(results)}")

    # Judge the case of higher power
    design_case = max(("tracking", "capture"), key=lambda case: results[(case, "VDD")][0])
    failures = 0
    for net in ("VDD", "VSS"):
        for case in ("tracking", "capture"):
            milliwatts, drop = results[(case, net)]
            percent = 100 * drop / SUPPLY_V
            if case == design_case:
                verdict = "PASS" if percent <= LIMIT_PCT else "FAIL"
                failures += verdict == "FAIL"
                say(f"{verdict} {net} worst drop {1e3 * drop:.1f} mV, {percent:.2f}% of {SUPPLY_V} V "
                    f"(limit {LIMIT_PCT}%), design case {case} at {milliwatts:.1f} mW")
            else:
                say(f"note {net} {case} case at {milliwatts:.1f} mW drops {1e3 * drop:.1f} mV, {percent:.2f}%")
    if failures:
        fail(f"{failures} rails over the limit")
    say("all rails within the limit")


main()
