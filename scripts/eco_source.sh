#!/bin/bash
# Make the patched copy of a revision: copy the sources, apply eco/NAME/*.patch in name order,
# and write build/NAME/design.json, whose paths count from the project's root as the sign-off command reads them.
# Files are rewritten only where their content changed, so that the stages built from them stay up to date.
set -euo pipefail
name=${1:?usage: scripts/eco_source.sh NAME}
out=build/$name
patches=(eco/$name/*.patch)
[ -f "${patches[0]}" ] || { echo "eco_source: no patch in eco/$name" >&2; exit 1; }

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
mkdir -p "$work/src"
cp -r design.json rtl tb model tests flow constraints "$work/src/"
for file in "${patches[@]}"; do
  patch -p1 --no-backup-if-mismatch --forward -s -d "$work/src" < "$file" || {
    echo "eco_source: $file does not apply" >&2; exit 1; }
done
find "$work/src" -name '*.rej' -o -name '*.orig' | grep -q . && { echo "eco_source: rejected hunks" >&2; exit 1; }

# Point the design list at the copy, keeping the specification and the flow settings of the project
python3 - "$work/src/design.json" "$work/design.json" "$out/src" <<'PY'
import json, sys
source, target, prefix = sys.argv[1:]
design = json.load(open(source))
design["files"] = [f"{prefix}/{path}" for path in design["files"]]
bench = design["bench"]
for key in ("files", "inc", "data"):
    bench[key] = [f"{prefix}/{path}" for path in bench[key]]
design["model"] = f"{prefix}/{design['model']}"
open(target, "w").write(json.dumps(design, indent=2) + "\n")
PY

mkdir -p "$out/src"
rsync -rc --delete "$work/src/" "$out/src/"
cmp -s "$work/design.json" "$out/design.json" || cp "$work/design.json" "$out/design.json"
echo "eco_source: $out/src patched with ${patches[*]}"
