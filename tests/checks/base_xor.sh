#!/bin/bash
# Base-layer XOR check against bad inputs
set -uo pipefail
cd "$(dirname "$0")/../.."

layout=${1:-build/beas_tg/6_final.gds}
work=${2:-build/checks/base_xor}
mkdir -p "$work"
caught=0
missed=0

# Run the check on one pair and expect its verdict
expect() {
  local verdict=$1 name=$2 message=$3
  shift 3
  local start=$SECONDS
  "$PYTHON_EXE" scripts/check_base_xor.py "$@" > "$work/$name.log" 2>&1
  local status=$?
  local line
  line=$(grep -m1 -- "$message" "$work/$name.log")
  if [ "$verdict" = fail ] && [ $status -ne 0 ] && [ -n "$line" ]; then
    echo "base_xor: caught $name in $((SECONDS - start)) s: $line"
    caught=$((caught + 1))
  elif [ "$verdict" = pass ] && [ $status -eq 0 ] && [ -n "$line" ]; then
    echo "base_xor: passed $name in $((SECONDS - start)) s: $line"
    caught=$((caught + 1))
  else
    echo "base_xor: MISSED $name (exit $status, expected $verdict with '$message'): $(tail -1 "$work/$name.log")"
    missed=$((missed + 1))
  fi
}

if [ ! -r "$layout" ]; then
  echo "base_xor: FAIL cannot read $layout"
  exit 1
fi

# Write the damaged copies
# One standard cell near the die centre is moved 3 um to the east, a Metal2 wire is added, a shape
# goes on a layer outside both lists, and the top cell is renamed.
echo "base_xor: writing damaged copies of $layout"
cp "$layout" "$work/same.gds"
"$PYTHON_EXE" - "$layout" "$work" <<'PYTHON' || { echo "base_xor: FAIL cannot write the copies"; exit 1; }
import re
import sys

import klayout.db as db

source, work = sys.argv[1:]
layout = db.Layout()
layout.read(source)
top = layout.cell("beas_tg")
centre = top.bbox().center()
candidates = [instance for instance in top.each_inst()
              if re.fullmatch(r"sg13g2_(?!fill|decap)[a-z0-9]+_\d+", instance.cell.name)]
victim = min(candidates, key=lambda instance: instance.bbox().center().distance(centre))
shift = db.Trans(int(3.0 / layout.dbu), 0)
print(f"base_xor: moving {victim.cell.name} at {victim.bbox().center().to_dtype(layout.dbu)} um by 3 um")
victim.transform(shift)
layout.write(f"{work}/moved.gds")
victim.transform(shift.inverted())

metal = top.shapes(layout.layer(10, 0)).insert(
    db.Box(centre.x, centre.y, centre.x + int(10.0 / layout.dbu), centre.y + int(0.2 / layout.dbu)))
layout.write(f"{work}/metal.gds")
metal.delete()

stray = top.shapes(layout.layer(255, 0)).insert(db.Box(centre.x, centre.y, centre.x + 1000, centre.y + 1000))
layout.write(f"{work}/stray_layer.gds")
stray.delete()

top.name = "beas_tg_old"
layout.write(f"{work}/renamed.gds")
PYTHON

# Judge the pairs
expect pass same "PASS" "$layout" "$work/same.gds"
expect pass metal_only "PASS" "$layout" "$work/metal.gds"
expect fail moved_cell "base layers differ" "$layout" "$work/moved.gds"
expect fail stray_layer "in neither the base nor the upper list" "$layout" "$work/stray_layer.gds"
expect fail renamed_top "has no top cell beas_tg" "$layout" "$work/renamed.gds"
expect fail missing_file "cannot read" "$layout" "$work/no_such_file.gds"

echo "base_xor: $caught as expected, $missed missed"
test "$missed" -eq 0
