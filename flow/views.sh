#!/bin/bash
# Hand-off views of the closing run
set -euo pipefail

build=$(cd "$1" && pwd)
signoff_dir=$(cd "$2" && pwd)
flow=$(cd "$(dirname "$0")" && pwd)
views=$build/views
logs=$build/logs
export BEAS_BUILD=$build SIGNOFF_DIR=$signoff_dir BEAS_THREADS=${BEAS_THREADS:-4}
report=$signoff_dir/report.json
die_um=2400
pad_count=83
corner_names="slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C"

sha() {
  sha256sum "$1" | awk '{print $1}'
}

# Run one tool session and stop on its errors
# A session fails on its exit status or on any error line in its log.
session() {
  local log=$logs/$1.log
  shift
  if ! "$@" > "$log" 2>&1 || grep -Eq '^(\[ERROR|Error)' "$log"; then
    echo "views: FAIL in $log"
    tail -n 20 "$log"
    exit 1
  fi
  grep -E '^(beas_tg|views_[a-z]+):' "$log" || true
}

# Check that sign-off judged this database and GDS
for file in "$build/6_final.odb" "$build/6_final.gds" "$report"; do
  test -r "$file" || { echo "views: FAIL cannot read $file"; exit 1; }
done
odb_sha=$(sha "$build/6_final.odb")
gds_sha=$(sha "$build/6_final.gds")
read -r verdict judged_odb judged_gds < <(python3 - "$report" <<'EOF'
import json, sys
report = json.load(open(sys.argv[1]))
inputs = {name.rsplit("/", 1)[-1]: digest for name, digest in report["inputs"].items()}
print(report["verdict"], inputs.get("6_final.odb", "none"), inputs.get("6_final.gds", "none"))
EOF
)
echo "views: run $build, sign-off $signoff_dir (verdict $verdict)"
if [ "$odb_sha" != "$judged_odb" ] || [ "$gds_sha" != "$judged_gds" ]; then
  echo "views: FAIL sign-off judged another 6_final.odb or 6_final.gds"
  exit 1
fi

rm -rf "$views"
mkdir -p "$views" "$logs"
manifest=$views/manifest.txt
{
  echo "beas_tg hand-off views"
  echo
  echo "Run folder       $build"
  echo "Sign-off folder  $signoff_dir, verdict SIGNOFF $verdict"
  echo "Database         6_final.odb, sha256 $odb_sha, the one that sign-off judged"
  echo
  printf '%-22s %-64s  %s\n' "View" "sha256" "Built from"
} > "$manifest"

note() {
  printf '%-22s %-64s  %s\n' "$1" "$(sha "$views/$1")" "$2" >> "$manifest"
}

# Copy the GDS that DRC and LVS judged
echo "views: copying the GDS"
cp "$build/6_final.gds" "$views/beas_tg.gds"
note beas_tg.gds "copy of 6_final.gds (sha256 $gds_sha), merged with pads, seal ring and fill, judged by sign-off's DRC and LVS"

# Write the netlists and the abstract
echo "views: writing the netlists and the abstract"
session views_layout env BEAS_VIEW_STEP=layout openroad -threads "$BEAS_THREADS" -no_init -exit "$flow/views.tcl"
read -r instances ports < <(sed -n 's/^beas_tg: 6_final.odb holds \([0-9]*\) instances and \([0-9]*\) ports$/\1 \2/p' "$logs/views_layout.log")
note beas_tg.v "write_verilog of 6_final.odb, without supply pins"
note beas_tg_pg.v "write_verilog -include_pwr_gnd of 6_final.odb, with supply pins"
note beas_tg.lef "write_abstract_lef of 6_final.odb, $ports pins, a TopMetal2 shape at each of the $pad_count bond pads"

# Copy the parasitics as sign-off extracted them
# The kit has one extraction rule file. Sign-off extracts once and writes each corner's SPEF with
# its own *C_UNIT, so the files must differ in that line alone.
echo "views: copying the parasitics"
slow_spef=$signoff_dir/parasitics/slow_1p08V_125C.spef
for pair in $corner_names; do
  corner=${pair%%:*}
  spef=$signoff_dir/parasitics/${pair#*:}.spef
  if ! cmp -s <(sed '1,/^\*C_UNIT/d' "$spef") <(sed '1,/^\*C_UNIT/d' "$slow_spef"); then
    echo "views: FAIL $spef differs from the slow SPEF beyond its header"
    exit 1
  fi
  unit=$(sed -n 's/^\*C_UNIT //p' "$spef")
  cp "$spef" "$views/beas_tg_$corner.spef"
  note "beas_tg_$corner.spef" "copy of sign-off's parasitics/${pair#*:}.spef, the one extraction of the kit's single rule file with *C_UNIT $unit, the only line in which the corners differ"
done

# Copy the constraints as sign-off read them
# Sign-off writes the same SDC at every corner of a mode, in ns and fF, with no line that names the
# units. The copy gives every capacitance in pF, the unit of the Liberty views, and declares its
# units after current_design, so that any reader takes the loads as written.
echo "views: copying the constraints"
for mode in func shift mbist; do
  copies=$(sha256sum "$signoff_dir"/timing/$mode/*/effective.sdc | awk '{print $1}' | sort -u | wc -l)
  if [ "$copies" != 1 ]; then
    echo "views: FAIL sign-off's $mode SDC differs between corners"
    exit 1
  fi
  converted=$(awk -v copy="$views/beas_tg_$mode.sdc" '
    /^set_(load|max_capacitance|min_capacitance) / {
      for (field = 2; field <= NF; field++) {
        if ($field ~ /^[0-9.]+$/) {
          $field = sprintf("%.6f", $field / 1000)
          converted++
          break
        }
      }
    }
    { print > copy }
    /^current_design / { print "set_units -time ns -capacitance pF" > copy }
    END { print converted + 0 }
  ' "$signoff_dir/timing/$mode/slow_1p08V_125C/effective.sdc")
  commands=$(grep -Ec '^set_(load|max_capacitance|min_capacitance) ' "$views/beas_tg_$mode.sdc" || true)
  if [ "$converted" != "$commands" ] || [ "$commands" = 0 ] || ! grep -q '^set_units ' "$views/beas_tg_$mode.sdc"; then
    echo "views: FAIL converted $converted of $commands capacitance values in the $mode SDC"
    exit 1
  fi
  echo "views: beas_tg_$mode.sdc gives its $converted capacitances in pF"
  note "beas_tg_$mode.sdc" "sign-off's timing/$mode/*/effective.sdc with its $converted capacitances converted from fF to pF and a set_units line for ns and pF"
done

# Write a late and an early timing model at each corner, each corner in a session of its own
for pair in $corner_names; do
  corner=${pair%%:*}
  echo "views: writing the $corner timing models"
  session "views_$corner" env BEAS_VIEW_STEP="$corner" openroad -threads "$BEAS_THREADS" -no_init -exit "$flow/views.tcl"
  for model in late early; do
    note "beas_tg_${corner}_$model.lib" "write_timing_model of 6_final.odb at ${pair#*:}, with beas_tg_$corner.spef and the func SDC less the clock pads' driving cells, its output arcs (the 40 event outputs' from tclk) timed with $model delays in the same session"
  done
done

# Read the abstract and the netlists back in OpenROAD
echo "views: reading back in OpenROAD"
export BEAS_VIEW_DIE=$die_um BEAS_VIEW_PADS=$pad_count BEAS_VIEW_PORTS=$ports BEAS_VIEW_INSTANCES=$instances
for step in lef netlist netlist_pg; do
  session "views_read_$step" env BEAS_VIEW_STEP=$step openroad -no_init -exit "$flow/views_read.tcl"
done

# Read each timing model against the netlist of its corner, then time the netlist in each mode at slow
echo "views: reading back in OpenSTA"
for corner in slow typ fast; do
  for model in late early; do
    session "views_read_liberty_${corner}_$model" env BEAS_VIEW_STEP=liberty BEAS_VIEW_CORNER=$corner \
      BEAS_VIEW_MODEL=$model sta -no_splash -exit "$flow/views_sta.tcl"
  done
done
for mode in func shift mbist; do
  figure=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"][sys.argv[2]])' \
    "$report" "setup_slack_${mode}_slow_1p08V_125C_ns")
  session "views_read_$mode" env BEAS_VIEW_STEP=$mode BEAS_VIEW_SIGNOFF_SLACK="$figure" \
    sta -no_splash -exit "$flow/views_sta.tcl"

  # Check the SDC's unit line against the libraries
  # OpenSTA only warns when a set_units line differs from the library units.
  if grep -q 'does not match library scale' "$logs/views_read_$mode.log"; then
    echo "views: FAIL beas_tg_$mode.sdc declares units other than the libraries'"
    exit 1
  fi
done

# Read the GDS back in KLayout
echo "views: reading back in KLayout"
session views_read_gds "$PYTHON_EXE" "$flow/views_gds.py" "$views/beas_tg.gds" "$die_um" "$pad_count"

# Record the read-back in the manifest
{
  echo
  echo "Read back"
  for step in lef netlist netlist_pg liberty_{slow,typ,fast}_{late,early} func shift mbist gds; do
    sed -n 's/^views_[a-z]*: /  /p' "$logs/views_read_$step.log"
  done
} >> "$manifest"

cat "$manifest"
echo "views: PASS, $(find "$views" -type f ! -name manifest.txt | wc -l) views in $views"
