#!/usr/bin/env python3
# Scan chain list faults

import sys
from pathlib import Path


def read_chains(path):
    comments, chains = [], []
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words or line.startswith("#"):
            comments.append(line)
        elif words[0] == "chain":
            chains.append({"header": words, "cells": []})
        else:
            chains[-1]["cells"].append(words)
    return comments, chains


def header(chain):
    words = list(chain["header"])
    words[3] = str(sum(cell[1] == "flop" for cell in chain["cells"]))
    words[5] = str(sum(cell[1] == "lockup" for cell in chain["cells"]))
    for position, cell in enumerate(chain["cells"]):
        cell[0] = str(position)
    return " ".join(words)


def write_chains(path, comments, chains):
    lines = list(comments)
    for chain in chains:
        lines.append(header(chain))
        lines += [" ".join(cell) for cell in chain["cells"]]
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text("\n".join(lines) + "\n")


mode, source, target = sys.argv[1:4]
comments, chains = read_chains(source)
if len(chains) < 2:
    sys.exit(f"chain_list: {len(chains)} chains in {source}")

# Split the last chain in two halves on scan ports of their own
if mode == "split":
    last = chains[-1]
    half = len(last["cells"]) // 2
    index = len(chains)
    extra = {"header": ["chain", str(index), "flops", "0", "lockups", "0", "scan_in", f"scan_in[{index}]",
                        "scan_out", f"scan_out[{index}]", "inverted", last["header"][-1]],
             "cells": last["cells"][half:]}
    last["cells"] = last["cells"][:half]
    chains.append(extra)
    print(f"chain_list: chain {last['header'][1]} split into {len(chains)} chains")

# Move the last eight flops of the first chain to the end of the second
elif mode == "move":
    first, second = chains[0], chains[1]
    flops = [position for position, cell in enumerate(first["cells"]) if cell[1] == "flop"]
    cut = flops[-8]
    second["cells"] += first["cells"][cut:]
    first["cells"] = first["cells"][:cut]
    print(f"chain_list: 8 flops moved from chain {first['header'][1]} to chain {second['header'][1]}")

# Put a spare flop at the end of the first chain
elif mode == "spare":
    first = chains[0]
    first["cells"].append(["0", "flop", "spare_00_flop_0", "clk", "0"])
    print(f"chain_list: spare_00_flop_0 added to the end of chain {first['header'][1]}")

else:
    sys.exit(f"chain_list: unknown mode {mode}")

write_chains(target, comments, chains)
