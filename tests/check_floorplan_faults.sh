#!/bin/bash
# Floorplan check against damaged inputs
set -euo pipefail
cd "$(dirname "$0")/.."

database=$1
work=$2
stitched=${3:-}
mkdir -p "$work"
caught=0
missed=0

# Run the check on one damaged input and expect its failure message
expect_failure() {
  local name=$1 message=$2
  shift 2
  if env "$@" openroad -no_init -exit flow/check_floorplan.tcl > "$work/$name.log" 2>&1; then
    echo "check_floorplan_faults: MISSED $name (the check passed)"
    missed=$((missed + 1))
  elif grep -q -- "$message" "$work/$name.log"; then
    echo "check_floorplan_faults: caught $name"
    caught=$((caught + 1))
  else
    echo "check_floorplan_faults: MISSED $name (failed without '$message')"
    missed=$((missed + 1))
  fi
}

# Damage a copy of the database with a few odb commands
damage() {
  local name=$1 commands=$2
  openroad -no_init -exit > "$work/$name.make.log" 2>&1 <<TCL
read_db $database
set block [ord::get_db_block]
$commands
write_db $work/$name.odb
TCL
}

# Turn a channel 1 SRAM away from the centre line
damage sram_turned '
  set inst [$block findInst u_core.u_tables.u_ch1_format.u_macro]
  $inst setPlacementStatus PLACED
  $inst setOrient MX'
expect_failure sram_turned "does not face the centre line" BEAS_CHECK_DB="$work/sram_turned.odb"

# Swap two event bus pads
damage pads_swapped '
  set first [$block findInst u_pad_ev1_data_0.u_cell]
  set second [$block findInst u_pad_ev1_data_1.u_cell]
  $first setPlacementStatus PLACED
  $second setPlacementStatus PLACED
  set first_place [$first getLocation]
  set second_place [$second getLocation]
  $first setLocation {*}$second_place
  $second setLocation {*}$first_place'
expect_failure pads_swapped "pad cell centre at (1230.000" BEAS_CHECK_DB="$work/pads_swapped.odb"

# Move the spi_miso pad and its bond pad 0.5 um along the north side
damage pad_moved '
  foreach name {u_pad_spi_miso.u_cell IO_BOND_u_pad_spi_miso.u_cell} {
    set inst [$block findInst $name]
    $inst setPlacementStatus PLACED
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + 500}] $y
  }'
expect_failure pad_moved "spi_miso pad cell centre at (790.500" BEAS_CHECK_DB="$work/pad_moved.odb"

# Move a cell into the keep-out of an SRAM
damage keepout '
  set macro [$block findInst u_core.u_tables.u_period.u_macro]
  set box [$macro getBBox]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE" && [string match *nand2* [[$inst getMaster] getName]]} {
      $inst setLocation [expr {[$box xMax] + 480}] [$box yMin]
      break
    }
  }'
expect_failure keepout "inside the keep-out" BEAS_CHECK_DB="$work/keepout.odb"

# Route signals up to TopMetal1
sed 's/MAX_ROUTING_LAYER = Metal5/MAX_ROUTING_LAYER = TopMetal1/' flow/config.mk > "$work/config.mk"
expect_failure top_layer "routing layers" BEAS_CHECK_DB="$database" BEAS_CHECK_CONFIG="$work/config.mk"

# Pack the logic above the 52% start
sed 's/-density 0.52/-density 0.70/' flow/place_global.tcl > "$work/place_global.tcl"
expect_failure density "density target" BEAS_CHECK_DB="$database" BEAS_CHECK_PLACER="$work/place_global.tcl"

# Cut chain 1 in the middle of a stitched database
if [ -n "$stitched" ]; then
  database=$stitched
  damage chain_cut '
    set net [[[$block findInst u_core.u_scan_in_mux_1.u_cell] findITerm X] getNet]
    for {set step 0} {$step < 500} {incr step} {
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
          set next [$iterm getInst]
        }
      }
      set net [[$next findITerm Q] getNet]
    }
    [$next findITerm SCD] disconnect'
  expect_failure chain_cut "does not reach" BEAS_CHECK_DB="$work/chain_cut.odb"
else
  echo "check_floorplan_faults: no stitched database given, so the cut chain case was not run"
fi

echo "check_floorplan_faults: $caught caught, $missed missed"
test "$missed" -eq 0
