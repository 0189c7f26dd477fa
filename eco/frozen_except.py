#!/usr/bin/env python3
"""Frozen check exceptions"""

import sys

# Print the [frozen] except list for the cells that the cone step swept
names = [line.strip() for line in open(sys.argv[1]) if line.strip()]
if not names:
    sys.exit("frozen_except: no swept cell listed")
print(f"# {len(names)} swept cells, written by eco/frozen_except.py from the cone step's swept.txt")
print("except = [")
for start in range(0, len(names), 8):
    print("  " + ", ".join(f'"{name}"' for name in names[start:start + 8]) + ",")
print("]")
