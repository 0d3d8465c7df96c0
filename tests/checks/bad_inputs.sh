#!/bin/bash
# Own target checks against bad inputs
set -uo pipefail
cd "$(dirname "$0")/../.."

placed=${1:-build/beas_tg/5_place.odb}
work=${2:-build/checks/bad_inputs}
ring_gds=${3:-build/checks/ring_drc/placed/5_place.gds}
mkdir -p "$work"
caught=0
missed=0

# Run one check on a bad input and expect its failure message
expect_failure() {
  local name=$1 message=$2
  shift 2
  if "$@" > "$work/$name.log" 2>&1; then
    echo "bad_inputs: MISSED $name (the check passed)"
    tail -n 5 "$work/$name.log" | sed "s/^/bad_inputs:   $name: /"
    missed=$((missed + 1))
  elif grep -q -- "$message" "$work/$name.log"; then
    echo "bad_inputs: caught $name: $(grep -m1 -- "$message" "$work/$name.log")"
    caught=$((caught + 1))
  else
    echo "bad_inputs: MISSED $name (failed without '$message')"
    tail -n 5 "$work/$name.log" | sed "s/^/bad_inputs:   $name: /"
    missed=$((missed + 1))
  fi
}

# Expect lines in a check's output
expect_lines() {
  local file=$1 pattern
  shift
  for pattern in "$@"; do
    if grep -q -- "$pattern" "$file"; then
      echo "bad_inputs: found in $(basename "$file"): $(grep -m1 -- "$pattern" "$file")"
    else
      echo "bad_inputs: MISSED $(basename "$file") (no line '$pattern')"
      missed=$((missed + 1))
    fi
  done
}

# Judge board-clock insertion with ideal clocks
expect_failure bclk_ideal "port registers outside the window" \
  env BEAS_CHECK_DB="$placed" BEAS_CLOCK_TREE=0 openroad -no_init -exit scripts/check_bclk_insertion.tcl

# Judge a hand-made current file with one hot Metal1 rail
expect_failure current_hot "above 70% of the LEF limit" \
  python3 scripts/check_current_density.py --current-dir tests/cases/current_density_hot \
  --odb "$placed" --work "$work/current_hot"

# Judge a folder without current files
expect_failure current_missing "cannot read" \
  python3 scripts/check_current_density.py --current-dir "$work/no_such_folder" \
  --odb "$placed" --work "$work/current_missing"

# Port slack figures from a sign-off folder without timing tables, with an unreadable slack, and
# with no path of a port group
expect_failure port_slack_missing "no timing table" python3 scripts/port_slack.py "$work/no_such_signoff"
for corner in slow_1p08V_125C fast_1p32V_m40C; do
  mkdir -p "$work/port_slack_bad/timing/func/$corner" "$work/port_slack_empty/timing/func/$corner"
  printf 'slack\tmax\toutput setup\t1\t0.1x\tvec_stall\tu_core.q/Q\n' > "$work/port_slack_bad/timing/func/$corner/sta.tsv"
  printf 'slack\tmax\tsetup\t0\t1.0\tu_core.d/D\tu_core.q/Q\n' > "$work/port_slack_empty/timing/func/$corner/sta.tsv"
done
expect_failure port_slack_unparsed "is not a number" python3 scripts/port_slack.py "$work/port_slack_bad"
expect_failure port_slack_no_path "no setup path of vec_data" python3 scripts/port_slack.py "$work/port_slack_empty"

# Untie one spare input and remove the spares of the south-east quarter
openroad -no_init -exit > "$work/spares_damage.log" 2>&1 <<TCL
read_db $placed
set block [ord::get_db_block]
set core [\$block getCoreArea]
set middle_x [expr {([\$core xMin] + [\$core xMax]) / 2}]
set middle_y [expr {([\$core yMin] + [\$core yMax]) / 2}]
foreach net [\$block getNets] {
  if {[string match spare_* [\$net getName]]} { \$net setDoNotTouch 0 }
}
foreach inst [\$block getInsts] {
  if {[string match spare_* [\$inst getName]]} { \$inst setDoNotTouch 0 }
}
foreach inst [\$block getInsts] {
  if {![string match spare_* [\$inst getName]]} continue
  lassign [\$inst getLocation] x y
  if {\$x > \$middle_x && \$y < \$middle_y} {
    odb::dbInst_destroy \$inst
  }
}
foreach inst [\$block getInsts] {
  if {[string match spare_*_nand2 [\$inst getName]]} {
    [\$inst findITerm A] disconnect
    break
  }
}
write_db $work/spares_damaged.odb
TCL
grep -q ERROR "$work/spares_damage.log" && { cat "$work/spares_damage.log"; exit 1; }
expect_failure spares_untied "is not tied off" \
  env BEAS_CHECK_DB="$work/spares_damaged.odb" openroad -no_init -exit scripts/check_spares.tcl
expect_failure spares_far "flops farther than" \
  env BEAS_CHECK_DB="$work/spares_damaged.odb" openroad -no_init -exit scripts/check_spares.tcl

# Take a spare inverter and mux into use as an ECO would
# The inverter's input moves from its tie net onto a flop's data net, and its output drives the
# mux's A1 input, so both cells must drop out of the spare count and be named with their nets.
BEAS_CHECK_DB="$placed" BEAS_USED_DB="$work/spares_used.odb" openroad -no_init -exit > "$work/spares_use.log" 2>&1 <<'TCL'
read_db $::env(BEAS_CHECK_DB)
set block [ord::get_db_block]
set signal NULL
foreach inst [$block getInsts] {
  set data [$inst findITerm D]
  if {[[$inst getMaster] isSequential] && ![string match spare_* [$inst getName]] && $data ne "NULL"
      && [$data getNet] ne "NULL" && [regexp {^[A-Za-z0-9_]+$} [[$data getNet] getName]]} {
    set signal [$data getNet]
    break
  }
}
set inverter [$block findInst spare_0_inv]
set mux [$block findInst spare_0_mux2]
$inverter setDoNotTouch 0
$mux setDoNotTouch 0
[$block findNet spare_0_low] setDoNotTouch 0
[$inverter findITerm A] disconnect
[$inverter findITerm A] connect $signal
set link [odb::dbNet_create $block eco_test_n]
[$inverter findITerm Y] connect $link
[$mux findITerm A1] disconnect
[$mux findITerm A1] connect $link
puts "spares_use: spare_0_inv/A on [$signal getName], spare_0_inv/Y drives spare_0_mux2/A1 on eco_test_n"
write_db $::env(BEAS_USED_DB)
TCL
grep -q ERROR "$work/spares_use.log" && { cat "$work/spares_use.log"; exit 1; }
signal=$(sed -n 's|^spares_use: spare_0_inv/A on \([^,]*\),.*|\1|p' "$work/spares_use.log")
BEAS_CHECK_DB="$placed" openroad -no_init -exit scripts/check_spares.tcl > "$work/spares_clean.log" 2>&1
spares=$(sed -n 's/^check_spares: \([0-9]*\) spare gates and flops.*/\1/p' "$work/spares_clean.log")
echo "bad_inputs: spare_0_inv/A moved onto $signal, $spares spares before"

# Judge the used cells with and without them named as planned
expect_failure spares_in_use "is in use, but BEAS_SPARES_IN_USE does not name it" \
  env BEAS_CHECK_DB="$work/spares_used.odb" openroad -no_init -exit scripts/check_spares.tcl
expect_lines "$work/spares_in_use.log" "check_spares: $((spares - 2)) spare gates and flops" \
  "in use spare_0_inv: A on $signal, Y drives eco_test_n" "in use spare_0_mux2: A1 on eco_test_n"
expect_failure spares_unplanned "is not a spare cell in use" \
  env BEAS_CHECK_DB="$work/spares_used.odb" BEAS_SPARES_IN_USE="spare_0_inv spare_0_mux2 spare_1_inv" \
  openroad -no_init -exit scripts/check_spares.tcl
if env BEAS_CHECK_DB="$work/spares_used.odb" BEAS_SPARES_IN_USE="spare_0_inv spare_0_mux2" \
    openroad -no_init -exit scripts/check_spares.tcl > "$work/spares_planned.log" 2>&1; then
  echo "bad_inputs: passed spares_planned: $(grep -m1 'spare gates and flops' "$work/spares_planned.log")"
else
  echo "bad_inputs: MISSED spares_planned (the check failed): $(grep -m1 FAIL "$work/spares_planned.log")"
  missed=$((missed + 1))
fi

# Map the used cells
BEAS_SPARE_DB="$work/spares_used.odb" BEAS_SPARE_MAP="$work/spares_used.rst" \
  openroad -no_init -exit scripts/spare_map.tcl > "$work/spares_map.log" 2>&1
expect_lines "$work/spares_used.rst" "clusters with $((spares - 2)) unused gates and flops" \
  "^spare_0_inv  *inv_2  *A on $signal  *Y on eco_test_n" \
  "^spare_0_mux2  *mux2_1  *A0 tied, A1 on eco_test_n, S tied  *none"

# Judge decap on the placed database, which has none yet
expect_failure decap_placed "gaps hold no decap" \
  env BEAS_CHECK_DB="$placed" openroad -no_init -exit scripts/check_decap.tcl

# Simulate a copy whose forwarded-clock divider has no reset
rm -rf "$work/xsim_rtl"
cp -r rtl "$work/xsim_rtl"
sed -i "0,/divider <= 1'b0;/s//divider <= divider;/" "$work/xsim_rtl/tg_event_out.sv"
if diff -q rtl/tg_event_out.sv "$work/xsim_rtl/tg_event_out.sv" > /dev/null; then
  echo "bad_inputs: MISSED xsim_no_reset (the copy was not changed)"
  missed=$((missed + 1))
else
  expect_failure xsim_no_reset "UNKNOWN ev0_clk" scripts/xsim/run.sh "$work/xsim_rtl" "$work/xsim"
fi

# Move the first north IOVDD pad against its signal neighbour and run the ring DRC
if klayout -b -r tests/checks/ring_abut.py -rd input="$ring_gds" -rd output="$work/ring_abut.gds" > "$work/ring_abut_make.log" 2>&1; then
  echo "bad_inputs: $(grep -m1 '^ring_abut:' "$work/ring_abut_make.log")"
  expect_failure ring_abut "Cnt.b:" scripts/check_ring_drc.sh "$work/ring_abut.gds" "$work/ring_abut"
else
  echo "bad_inputs: MISSED ring_abut (the damaged ring was not made: $(tail -n 1 "$work/ring_abut_make.log"))"
  missed=$((missed + 1))
fi

# Move the core ring's inner south loop to 2 um from the outer one and check the wide-line spacing
if klayout -b -r tests/checks/ring_gap.py -rd input="$ring_gds" -rd output="$work/ring_gap.gds" > "$work/ring_gap_make.log" 2>&1; then
  echo "bad_inputs: $(grep -m1 '^ring_gap:' "$work/ring_gap_make.log")"
  expect_failure ring_gap "TM2.bR:" "${PYTHON_EXE:-python3}" scripts/check_wide_spacing.py "$work/ring_gap.gds"
else
  echo "bad_inputs: MISSED ring_gap (the damaged ring was not made: $(tail -n 1 "$work/ring_gap_make.log"))"
  missed=$((missed + 1))
fi

echo "bad_inputs: $caught caught, $missed missed"
test "$missed" -eq 0
