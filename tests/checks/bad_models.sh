#!/bin/bash
# Liberty read-back against damaged early models
set -uo pipefail
cd "$(dirname "$0")/../.."

build=$(cd "${1:-build/beas_tg}" && pwd)
signoff_dir=$(cd "${2:-build/signoff/beas_tg}" && pwd)
work=${3:-build/checks/bad_models}
corner=slow
model=$build/views/beas_tg_${corner}_early.lib
for file in "$model" "$build/views/beas_tg_${corner}_late.lib" "$build/logs/views_model_$corner.sdc" \
  "$build/6_final.odb" "$build/views/beas_tg_func.sdc" "$signoff_dir/parasitics/fast_1p32V_m40C.spef"; do
  test -r "$file" || { echo "bad_models: FAIL cannot read $file (run make views first)"; exit 1; }
done
rm -rf "$work"
mkdir -p "$work"
work=$(cd "$work" && pwd)
caught=0
missed=0

# Build a scratch folder of links to the views, with one damaged early model
# $1 names the case, and the Python on stdin turns the model's text into the damaged text.
scratch() {
  local name=$1 folder=$work/$1
  mkdir -p "$folder/views" "$folder/logs"
  ln -s "$build"/views/* "$folder/views/"
  ln -s "$build/logs/views_model_$corner.sdc" "$folder/logs/"
  rm "$folder/views/beas_tg_${corner}_early.lib"
  python3 - "$model" "$folder/views/beas_tg_${corner}_early.lib" "$build/views/beas_tg_${corner}_late.lib"
  if cmp -s "$model" "$folder/views/beas_tg_${corner}_early.lib"; then
    echo "bad_models: MISSED $name (the model was not changed)"
    missed=$((missed + 1))
    return 1
  fi
}

# Read one scratch folder's early model back against the netlist
read_back() {
  env BEAS_BUILD="$work/$1" BEAS_VIEW_STEP=liberty BEAS_VIEW_CORNER=$corner BEAS_VIEW_MODEL=early \
    sta -no_splash -exit flow/views_sta.tcl > "$work/$1.log" 2>&1
}

# Expect one case to fail with its message
# The command defaults to the read-back of the case's early model.
expect_failure() {
  local name=$1 message=$2 command=${3:-read_back}
  if "$command" "$name"; then
    echo "bad_models: MISSED $name (the check passed)"
    missed=$((missed + 1))
  elif grep -q -- "$message" "$work/$name.log"; then
    echo "bad_models: caught $name: $(grep -m1 -- "$message" "$work/$name.log")"
    caught=$((caught + 1))
  else
    echo "bad_models: MISSED $name (failed without '$message')"
    missed=$((missed + 1))
  fi
}

# Read the undamaged model back first
echo "bad_models: reading back $model"
mkdir -p "$work/intact/logs"
ln -s "$build/views" "$work/intact/views"
ln -s "$build/logs/views_model_$corner.sdc" "$work/intact/logs/"
if ! read_back intact; then
  echo "bad_models: FAIL the undamaged model does not read back, see $work/intact.log"
  exit 1
fi

# Delete the arc to ev0_data[5]
scratch deleted_arc <<'EOF' && expect_failure deleted_arc "has no arc from an input to 1 outputs (ev0_data\[5\])"
import re, sys
text = open(sys.argv[1]).read()
damaged = re.sub(r'(    pin\("ev0_data\[5\]"\) \{\n(?:      [^ \n].*\n)*)      timing\(\) \{\n(?:        .*\n)*?      \}\n', r'\1', text)
open(sys.argv[2], "w").write(damaged)
EOF

# Raise the early rise delay of vec_stall by 0.01 ns at every load
scratch raised_delay <<'EOF' && expect_failure raised_delay "over 0.005 ns from the netlist on 1 of its ports (vec_stall)"
import re, sys
text = open(sys.argv[1]).read()
start = text.index('    pin("vec_stall") {')
table = re.compile(r'(cell_rise\([^)]*\) \{\n\s*index_1\("[^"]*"\);\n\s*values\(")([^"]*)')
match = table.search(text, start)
raised = ",".join(f"{float(value) + 0.01:.5f}" for value in match.group(2).split(","))
open(sys.argv[2], "w").write(text[:match.start(2)] + raised + text[match.end(2):])
EOF

# Delete the hold check of vec_data[0]
scratch deleted_check <<'EOF' && expect_failure deleted_check "has no hold check on vec_data\[0\] from bclk"
import re, sys
text = open(sys.argv[1]).read()
start = text.index('    pin("vec_data[0]") {')
group = re.compile(r'      timing\(\) \{\n(?:        .*\n)*?      \}\n')
match = group.search(text, start)
while "hold_rising" not in match.group(0):
    match = group.search(text, match.end())
open(sys.argv[2], "w").write(text[:match.start()] + text[match.end():])
EOF

# Pass the late model off as the early one, as a single-delay model would
scratch late_as_early <<'EOF' && expect_failure late_as_early "over 0.005 ns from the netlist"
import re, sys
text = open(sys.argv[3]).read()
open(sys.argv[2], "w").write(re.sub(r"^library \((\w+)_late\)", r"library (\1_early)", text, count=1))
EOF

# Write the fast models with the slow cells loaded as well
mkdir -p "$work/two_corners/views" "$work/two_corners/logs"
ln -s "$build/6_final.odb" "$work/two_corners/"
ln -s "$build/views/beas_tg_func.sdc" "$work/two_corners/views/"
sed 's|^read_db |read_liberty $kit_lib/sg13g2_stdcell_slow_1p08V_125C.lib\n&|' flow/views.tcl > "$work/views_two_corners.tcl"
write_models() {
  env BEAS_BUILD="$work/$1" SIGNOFF_DIR="$signoff_dir" BEAS_THREADS=2 BEAS_VIEW_STEP=fast \
    openroad -threads 2 -no_init -exit "$work/views_two_corners.tcl" > "$work/$1.log" 2>&1
}
if cmp -s flow/views.tcl "$work/views_two_corners.tcl"; then
  echo "bad_models: MISSED two_corners (the script was not changed)"
  missed=$((missed + 1))
else
  expect_failure two_corners "the fast session holds the libraries" write_models
fi

echo "bad_models: $caught caught, $missed missed"
test "$missed" -eq 0
