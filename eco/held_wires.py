#!/usr/bin/env python3
"""Held wires of a metal-only ECO"""

import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: held_wires.py BEFORE.def AFTER.def CHANGED.txt")
before_path, after_path, changed_path = sys.argv[1:]
changed = {name.replace("\\", "") for name in open(changed_path).read().split()}


def entries(path):
    """Every net of the NETS section by its name, with its pins and wiring as written"""
    text = open(path).read()
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        sys.exit(f"held_wires: FAIL no NETS section in {path}")
    return {match.group(1).replace("\\", ""): match.group(0) for match in re.finditer(r"\n    - (\S+) .*?;", text[start:end], re.S)}


# Compare every net outside the change, pins and wires alike
before = entries(before_path)
after = entries(after_path)
missing = sorted(name for name in changed if name not in before or name not in after)
if missing:
    sys.exit(f"held_wires: FAIL changed nets missing from a DEF: {' '.join(missing[:10])}")
moved = sorted(name for name in before if name not in changed and before[name] != after.get(name))
added = sorted(name for name in after if name not in before)
print(f"held_wires: {len(before) - len(changed)} held nets compared, {len(moved)} changed, {len(added)} new nets")
if moved or added:
    sys.exit(f"held_wires: FAIL wires moved on {' '.join((moved + added)[:10])}")
print("held_wires: PASS every net outside the change keeps its pins and wires")
