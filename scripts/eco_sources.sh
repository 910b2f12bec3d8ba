#!/bin/bash
# Patched sources of the counter-clear ECO
set -euo pipefail
out=$1
shift
src=$out/src

# Copy the release sources
rm -rf "$src"
mkdir -p "$src"
cp -r rtl tb model design.json "$src/"

# Apply each patch in name order
for patch in "$@"; do
  echo "eco_sources: applying $patch"
  patch -p1 --no-backup-if-mismatch --forward --batch -d "$src" < "$patch" > "$out/$(basename "$patch").log" 2>&1 \
    || { cat "$out/$(basename "$patch").log"; echo "eco_sources: $patch does not apply"; exit 1; }
done

# Point the design description at the patched copy
python3 - "$src" "$out/design.json" <<'PYTHON'
import json
import sys

src, target = sys.argv[1], sys.argv[2]
with open(f"{src}/design.json") as handle:
    design = json.load(handle)
design["files"] = [f"{src}/{name}" for name in design["files"]]
design["bench"]["files"] = [f"{src}/{name}" for name in design["bench"]["files"]]
design["bench"]["inc"] = [f"{src}/{name}" for name in design["bench"]["inc"]]
design["model"] = f"{src}/{design['model']}"
with open(target, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
print(f"eco_sources: {target} names {len(design['files'])} RTL files and "
      f"{len(design['bench']['plusargs'])} bench runs")
PYTHON
