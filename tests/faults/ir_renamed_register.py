#!/usr/bin/env python3
# IR drop activity with a renamed register
# deliberate test bug: the copy of the workload activity names u_track.u_cordic.cosine as cosine_renamed, so that its 18 flops find no activity

import sys
from pathlib import Path

SOURCE = Path("build/metrics/ir/workload_activity.txt")
TARGET = Path("build/faults/ir/workload_activity.txt")
REGISTER = "u_track.u_cordic.cosine["

# Read the activity of the last ir-drop run
if not SOURCE.is_file():
    print(f"ir_renamed_register: FAIL no activity table in {SOURCE}, run make ir-drop first")
    sys.exit(1)
lines = SOURCE.read_text().splitlines(keepends=True)

# Rename every bit of the register
renamed = 0
for number, line in enumerate(lines):
    if line.startswith(REGISTER):
        lines[number] = "u_track.u_cordic.cosine_renamed[" + line[len(REGISTER):]
        renamed += 1
if renamed == 0:
    print(f"ir_renamed_register: FAIL {REGISTER[:-1]} is not in {SOURCE}")
    sys.exit(1)

# Write the damaged copy beside the build, never over the source
TARGET.parent.mkdir(parents=True, exist_ok=True)
TARGET.write_text("".join(lines))
print(f"ir_renamed_register: {renamed} bits of {REGISTER[:-1]} renamed in {TARGET}")
