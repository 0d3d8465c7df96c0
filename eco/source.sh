#!/bin/bash
# Patched copy of the release 1.0 sources
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
out=${1:-$root/build/eco/src}
shift || true
stage=$(mktemp -d)
trap 'rm -rf "$stage"' EXIT

# Copy the frozen sources
cp -r "$root/rtl" "$root/tb" "$root/model" "$root/design.json" "$stage/"

# Apply the patches in name order, or only those named after the folder
if [ $# -gt 0 ]; then
  patches=$(for name in "$@"; do echo "$root/eco/patches/$name"; done | sort)
  for patch in $patches; do
    test -f "$patch" || { echo "eco-source: FAIL no patch $(basename "$patch") in eco/patches"; exit 1; }
  done
else
  patches=$(ls "$root"/eco/patches/*.patch 2>/dev/null || true)
fi
test -n "$patches" || { echo "eco-source: FAIL no patch in eco/patches"; exit 1; }
for patch in $patches; do
  echo "eco-source: applying $(basename "$patch")"
  patch --quiet --batch --forward -p1 -d "$stage" < "$patch" || { echo "eco-source: FAIL $(basename "$patch") does not apply"; exit 1; }
done
if find "$stage" -name '*.rej' -o -name '*.orig' | grep -q .; then
  echo "eco-source: FAIL a patch left a reject or backup file"
  exit 1
fi

# Point the design description at the copy, relative to the project root
relative=$(realpath -m -s --relative-to="$root" "$out")
python3 - "$stage/design.json" "$relative" <<'PYTHON'
import json, sys
path, prefix = sys.argv[1], sys.argv[2]
design = json.load(open(path))
design["files"] = [f"{prefix}/{name}" for name in design["files"]]
design["bench"]["files"] = [f"{prefix}/{name}" for name in design["bench"]["files"]]
design["model"] = f"{prefix}/{design['model']}"
json.dump(design, open(path, "w"), indent=2)
open(path, "a").write("\n")
PYTHON

# Replace only what changed, so that content stamps and dates stay put
mkdir -p "$out"
rsync -rc --delete "$stage/" "$out/"
echo "eco-source: $(echo "$patches" | wc -l) patches applied into $relative"
