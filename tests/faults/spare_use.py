#!/usr/bin/env python3
"""Spare use table fault: drop one spare's row"""

import os
import sys

if len(sys.argv) != 5 or sys.argv[1] != "drop":
    sys.exit("usage: spare_use.py drop SPARE INPUT OUTPUT")
spare, source, target = sys.argv[2:]
lines = open(source).read().splitlines(keepends=True)
kept = [line for line in lines if line.startswith("#") or line.split()[:1] != [spare]]
if len(kept) == len(lines):
    sys.exit(f"spare_use: {spare} has no row in {source}")
os.makedirs(os.path.dirname(target), exist_ok=True)
open(target, "w").writelines(kept)
print(f"spare_use: {target} without the row of {spare}")
