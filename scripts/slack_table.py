#!/usr/bin/env python3
"""Slack of two sign-off runs"""

import argparse
import json
import re
import sys

MODES = ["func", "shift", "capture", "mbist"]
CORNERS = ["SS", "TT", "FF"]
CHECKS = ["setup", "hold", "output_setup", "output_hold", "recovery"]


def slacks(path):
    """Read each timing item of a sign-off report as its slack in ps and its path"""
    report = json.load(open(path))
    items = report.get("checks", {}).get("slack", {}).get("items", [])
    if not items:
        sys.exit(f"slack_table: FAIL {path} has no slack items")
    table = {}
    for item in items:
        match = re.match(r"(-?[\d.e+-]+) ns \(at least [^)]*\), (.*)$", item["text"])
        if not match:
            sys.exit(f"slack_table: FAIL cannot read '{item['text']}' in {path}")
        table[item["name"]] = (float(match.group(1)) * 1000.0, match.group(2))
    return report.get("name", path), report.get("verdict", "?"), table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("output")
    parser.add_argument("--title", required=True)
    parser.add_argument("--before-name")
    parser.add_argument("--after-name")
    args = parser.parse_args()
    before_name, before_verdict, before = slacks(args.before)
    after_name, after_verdict, after = slacks(args.after)
    before_name = args.before_name or before_name
    after_name = args.after_name or after_name

    lines = [args.title, "=" * len(args.title), "",
             f"Written by ``scripts/slack_table.py`` from the sign-off reports of {before_name} ({before_verdict})",
             f"and {after_name} ({after_verdict}). Slack is in ps, the worst of each check in each mode and corner.",
             "", ".. list-table::", "   :header-rows: 1", "   :widths: 10 8 14 10 10 8 40", "",
             "   * - Mode", "     - Corner", "     - Check", "     - Before", "     - After", "     - Change", "     - Worst path after"]
    for mode in MODES:
        for corner in CORNERS:
            for check in CHECKS:
                name = f"{check}/{mode}/{corner}"
                if name not in before or name not in after:
                    sys.exit(f"slack_table: FAIL {name} is missing from a report")
                old, _ = before[name]
                new, path = after[name]
                lines += [f"   * - {mode}", f"     - {corner}", f"     - {check.replace('_', ' ')}",
                          f"     - {old:.1f}", f"     - {new:.1f}", f"     - {new - old:+.1f}", f"     - {path}"]
    open(args.output, "w").write("\n".join(lines) + "\n")
    print(f"slack_table: {len(MODES) * len(CORNERS) * len(CHECKS)} rows written to {args.output}")


if __name__ == "__main__":
    main()
