#!/usr/bin/env python3
"""Part-one reference copy of the RTL"""

import argparse
import re
import subprocess
import sys
from pathlib import Path

# Both copies share the cell and macro models of tb/models, which keep their names
SHARED_CELLS = {"ICGx1_ASAP7_75t_R", "fakeram7_256x32", "fakeram_256x64"}
MODULE = re.compile(r"^\s*module\s+(\w+)", re.MULTILINE)


def fail(text):
    print(f"RENAME FAIL: {text}")
    sys.exit(1)


def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"git {' '.join(arguments)}: {result.stderr.strip()}")
    return result.stdout


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--commit", default="e2fc087")
    parser.add_argument("--prefix", default="p1_")
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()

    # Read the sources at the commit
    commit = git("rev-parse", "--verify", f"{arguments.commit}^{{commit}}").strip()
    paths = [path for path in git("ls-tree", "--name-only", commit, "rtl/").split() if path.endswith(".sv")]
    if not paths:
        fail(f"no rtl/*.sv at {commit}")
    sources = {path: git("show", f"{commit}:{path}") for path in paths}

    # Collect the module names
    modules = []
    for path, text in sources.items():
        names = MODULE.findall(text)
        if len(names) != 1:
            fail(f"{path} defines {len(names)} modules, expected 1")
        modules += names
    for name in modules:
        if name in SHARED_CELLS:
            fail(f"{name} is a shared cell model and must not be defined in rtl/")
        if name != "mesquite" and not name.startswith("mq_"):
            fail(f"module {name} is neither mesquite nor mq_*")
    if "mesquite" not in modules:
        fail("no module mesquite")

    # Prefix every use of every module name, longest first
    pattern = re.compile(r"\b(" + "|".join(sorted(modules, key=len, reverse=True)) + r")\b")
    arguments.out.mkdir(parents=True, exist_ok=True)
    for stale in arguments.out.glob("*.sv"):
        stale.unlink()
    written = []
    for path, text in sources.items():
        renamed = pattern.sub(lambda match: arguments.prefix + match.group(1), text)
        if MODULE.findall(renamed)[0] != arguments.prefix + MODULE.findall(text)[0]:
            fail(f"{path}: module header not renamed")
        target = arguments.out / (arguments.prefix + Path(path).name)
        target.write_text(renamed)
        written.append(target)

    # Check that no name of the copy meets the current rtl/
    current = set()
    for path in Path("rtl").glob("*.sv"):
        current.update(MODULE.findall(path.read_text()))
    clash = current & {arguments.prefix + name for name in modules}
    if clash:
        fail(f"prefixed names also exist in rtl/: {', '.join(sorted(clash))}")

    (arguments.out / "files.f").write_text("".join(f"{path.resolve()}\n" for path in sorted(written)))
    print(f"rename: {len(written)} files, {len(modules)} modules from rtl/ at {commit[:10]}, prefix {arguments.prefix}, into {arguments.out}")


if __name__ == "__main__":
    main()
