# Timing and antenna ECO on the routed database

set stage_input 6_3_route.odb
source [file dirname [info script]]/corners.tcl
read_repair_constraints

# Extract the routed wires in a session of their own
# Extraction reorders the wires of the database it runs on, and the detailed router then stops on
# them (DRT-1010, non-orthogonal wire). The make rule runs this script once with BEAS_ECO_EXTRACT
# set, to write the SPEF only, and once more for the ECO.
set spef $::env(BEAS_BUILD)/6_3_route.spef
if {[info exists ::env(BEAS_ECO_EXTRACT)]} {
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
  write_spef $spef
  puts "beas_tg: wrote $spef after [expr {[clock seconds] - $stage_start}] s"
  exit
}

# Annotate the extracted wires at both corners
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
report_corners extracted

# Pass a clean routed database through
# The ECO runs only where the extracted wires show a setup or hold miss, an electrical limit broken
# or an antenna rule broken, because each ECO round reroutes the design's first passes again.
set setup_worst [sta::worst_slack -max]
set hold_worst [sta::worst_slack -min]
# The output pads' own limits lie below the board load and are left out, as sign-off does.
set electrical_report $::env(BEAS_BUILD)/6_4_eco_electrical.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $electrical_report
set electrical_count 0
set channel [open $electrical_report]
while {[gets $channel line] >= 0} {
  if {[string match *VIOLATED* $line] && ![string match u_pad_* [string trim $line]]} {
    incr electrical_count
  }
}
close $channel
set antenna_count [check_antennas]
puts [format "beas_tg: extracted setup %.3f ns, hold %.3f ns, %d electrical and %d antenna violations" \
  $setup_worst $hold_worst $electrical_count $antenna_count]
if {$setup_worst >= 0.0 && $hold_worst >= 0.0 && $electrical_count == 0 && $antenna_count == 0} {
  write_db $::env(BEAS_BUILD)/6_4_eco.odb
  puts "beas_tg: no ECO needed, routed database written unchanged after [expr {[clock seconds] - $stage_start}] s"
  exit
}

# Find the nets that break the antenna rules
# check_antennas names the nets only in its report, so the report is read back.
set report $::env(BEAS_BUILD)/6_4_eco_antennas_before.rpt
check_antennas -report_file $report
set violating {}
set net_name ""
set channel [open $report]
while {[gets $channel line] >= 0} {
  if {[regexp {^Net:\s+(\S+)} $line -> name]} {
    set net_name $name
  } elseif {[string match *VIOLATED* $line] && $net_name ne "" && [lsearch -exact $violating $net_name] < 0} {
    lappend violating $net_name
  }
}
close $channel
puts "beas_tg: [llength $violating] nets break the antenna rules"

# Record every cell's master, place and orientation
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Repair the residue on the extracted wires
# Sign-off's slow corner takes the extraction rules' capacitance times 1.12, which this session
# does not, so setup keeps 0.25 ns and slew and capacitance 30% in hand.
lift_repair_constants
repair_design -slew_margin 30 -cap_margin 30
read_repair_constraints
repair_timing -setup -setup_margin 0.25 -repair_tns 100 -max_passes 10 -skip_buffer_removal -skip_pin_swap
repair_timing -hold -hold_margin 0.05 -setup_margin 0.0 -max_buffer_percent 2
report_corners repaired

# Repair hold in shift
# Shift puts the bclk and SPI flops on tclk through their muxes, so the first stages of the bclk
# synchronizers and the SPI send register take data from tclk flops with the bclk and SPI root
# delays inside their hold time. The shift constraints are read for this repair alone.
set ::clock_tree_built 1
read_sdc [file dirname $::env(BEAS_SDC)]/beas_tg_shift.sdc
report_corners shift
repair_timing -hold -hold_margin 0.15 -setup_margin 0.0 -max_buffer_percent 2
report_corners shift_repaired
read_repair_constraints
report_corners repaired

# Clear room beside the new and resized cells and the antenna gates
# The rows are full of decap and fill that the routes were drawn around, so only the cells within
# 10 um of each new or resized cell, or of an input on a net that breaks the antenna rules, on its
# row and the rows on either side, are taken out. filler_placement puts the gaps back afterwards.
set windows {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    continue
  }
  set box [$inst getBBox]
  lappend windows [list [expr {[$box xMin] - 10000}] [expr {[$box yMin] - 3780}] \
    [expr {[$box xMax] + 10000}] [expr {[$box yMax] + 3780}]]
}
foreach name $violating {
  set net [$block findNet $name]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      lappend windows [list [expr {[$box xMin] - 10000}] [expr {[$box yMin] - 3780}] \
        [expr {[$box xMax] + 10000}] [expr {[$box yMax] + 3780}]]
    }
  }
}
set removed 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_decap_* $master] && ![string match sg13g2_fill_* $master]} {
    continue
  }
  set box [$inst getBBox]
  foreach window $windows {
    lassign $window x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      odb::dbInst_destroy $inst
      incr removed
      break
    }
  }
}
puts "beas_tg: $removed decap and fill cells taken out in [llength $windows] windows"

# Legalize only the new and resized cells
# Cells that the ECO did not touch are held FIRM, because the legalizer otherwise moves and flips
# routed neighbours whose old wires then short to the new ones.
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
puts "beas_tg: [llength $held] cells held in place"
check_placement -verbose

# Free the nets of every new, resized or moved cell of their wires
set changed_cells 0
set freed_nets 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_decap_* $master] || [string match sg13g2_fill_* $master]} {
    continue
  }
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list $master {*}[$inst getLocation] [$inst getOrient]]} {
    continue
  }
  incr changed_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr freed_nets
    }
  }
}
puts "beas_tg: $changed_cells cells new, resized or moved, $freed_nets nets freed of their wires"

# Route the changes and add diodes
# In a fresh session global_route -end_incremental routes nothing and leaves the changed nets
# without guides, which the detailed router then skips without a marker. The whole design is
# routed globally again instead, and the detailed router keeps the wires that are still whole.
set_routing_layers -signal Metal1-Metal5
set_global_routing_layer_adjustment Metal1-Metal5 0.3
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -congestion_iterations 30 -congestion_report_file $::env(BEAS_BUILD)/6_4_eco_congestion.rpt
repair_antennas sg13g2_antennanp -iterations 3
filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
detailed_route -output_drc $::env(BEAS_BUILD)/6_4_eco_drc.rpt -verbose 1
check_antennas -report_file $::env(BEAS_BUILD)/6_4_eco_antennas.rpt

# Stop on any net left without wires
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
if {$unrouted > 0} {
  error "beas_tg: $unrouted nets have no wires after the ECO route"
}
check_power_grid -net VDD -dont_require_terminals
check_power_grid -net VSS -dont_require_terminals

write_db $::env(BEAS_BUILD)/6_4_eco.odb
puts "beas_tg: ECO stage written after [expr {[clock seconds] - $stage_start}] s"
