# Spares, repair and legal placement

set stage_input 5_1_global.odb
source [file dirname [info script]]/open.tcl

# Bar the cells that the platform keeps out of repair, and the pads
set_dont_use [get_lib_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_IOPad*}]

# Plan the spare clusters on a grid
# A 9 by 9 grid over the core puts every point within 134 um of a cluster. Points on an SRAM
# are dropped, and any flop left farther than 140 um gets a cluster of its own, which leaves
# 10 um for legalization.
set core [$block getCoreArea]
set pitch_x [expr {[$core dx] / 9.0}]
set pitch_y [expr {[$core dy] / 9.0}]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - 10000}] [expr {[$box yMin] - 10000}] \
      [expr {[$box xMax] + 10000}] [expr {[$box yMax] + 10000}]]
  }
}
set sites {}
for {set column 0} {$column < 9} {incr column} {
  for {set row 0} {$row < 9} {incr row} {
    set x [expr {round([$core xMin] + ($column + 0.5) * $pitch_x)}]
    set y [expr {round([$core yMin] + ($row + 0.5) * $pitch_y)}]
    set on_macro 0
    foreach box $macro_boxes {
      lassign $box x0 y0 x1 y1
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
        set on_macro 1
      }
    }
    if {!$on_macro} {
      lappend sites [list $x $y]
    }
  }
}
foreach flop [all_registers -edge_triggered] {
  set inst [sta::sta_to_db_inst $flop]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest 1e12
  foreach site $sites {
    lassign $site sx sy
    set distance [expr {hypot($x - $sx, $y - $sy)}]
    if {$distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest > 140000} {
    lappend sites [list $x $y]
  }
}

# Create the clusters with their inputs tied low
# Gates keep dont_touch so that repair leaves them alone. Flops stay free, because a
# dont_touch flop stops the clock tree builder.
set spare_cells {sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_inv_2 sg13g2_buf_4 sg13g2_mux2_1 sg13g2_sdfrbp_1}
set db [ord::get_db]
set index 0
foreach site $sites {
  lassign $site x y
  set tie [odb::dbInst_create $block [$db findMaster sg13g2_tielo] spare_${index}_tie]
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  set low [odb::dbNet_create $block spare_${index}_low]
  [$tie findITerm L_LO] connect $low
  set offset 0
  foreach cell $spare_cells {
    set name spare_${index}_[lindex [split $cell _] 1]
    set inst [odb::dbInst_create $block [$db findMaster $cell] $name]
    incr offset 4800
    $inst setLocation [expr {$x + $offset}] $y
    $inst setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $low
      }
    }
  }
  incr index
}
set spares [get_cells spare_*]
global_connect
set_dont_touch [get_cells spare_* -filter "ref_name != sg13g2_sdfrbp_1"]
set_dont_touch [get_nets spare_*_low]
puts "beas_tg: [llength $sites] spare clusters, [llength $spares] spare cells"

# Buffer each SRAM data input at its pin
# The TABLE_DATA registers drive the write data of all seven SRAMs across the west half. Each data
# pin gets a buffer of its own beside it, kept out of repair, so that the shared nets end at
# standard cells and no later repair or reroute can leave a long wire at the macro's 0.6 ns slew
# limit (run 11 ended with 1.92 ns on such a pin).
set sram_buffer_index 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![string match {A_DIN*} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set box [$iterm getBBox]
    set macro_box [$inst getBBox]
    if {[$box yMin] + [$box yMax] > [$macro_box yMin] + [$macro_box yMax]} {
      set y [expr {[$macro_box yMax] / 1000.0 + 2.0}]
    } else {
      set y [expr {[$macro_box yMin] / 1000.0 - 2.0}]
    }
    set pin [get_pins [string map {\[ \\\[ \] \\\]} [$inst getName]/[[$iterm getMTerm] getName]]]
    insert_buffer -load_pins $pin -buffer_cell sg13g2_buf_2 \
      -location [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] $y] \
      -buffer_name sram_data_buffer_$sram_buffer_index -net_name sram_data_$sram_buffer_index
    incr sram_buffer_index
  }
}
set_dont_touch [get_cells sram_data_buffer_*]
set_dont_touch [get_nets sram_data_*]
puts "beas_tg: $sram_buffer_index SRAM data pins buffered"

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design

# Legalize, then repair setup on the legal placement
detailed_placement
repair_timing -setup -setup_margin 0.0 -max_passes 10
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_power_grid -net VDD -dont_require_terminals
check_power_grid -net VSS -dont_require_terminals

# Check the spare spacing on the legal placement
set spare_points {}
foreach inst [$block getInsts] {
  if {[string match spare_*_tie [$inst getName]]} {
    set box [$inst getBBox]
    lappend spare_points [list [$box xMin] [$box yMin]]
  }
}
set farthest 0
foreach flop [all_registers -edge_triggered] {
  set inst [sta::sta_to_db_inst $flop]
  if {[string match spare_* [$inst getName]] || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set nearest 1e12
  foreach point $spare_points {
    lassign $point sx sy
    set distance [expr {hypot([$box xMin] - $sx, [$box yMin] - $sy)}]
    if {$distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest > $farthest} {
    set farthest $nearest
  }
}
puts "beas_tg: farthest flop from a spare cluster [format %.1f [expr {$farthest / 1000.0}]] um"
if {$farthest > 150000} {
  puts "beas_tg: WARNING spare clusters leave a flop over 150 um away"
}

write_db $::env(BEAS_BUILD)/5_place.odb
write_def $::env(BEAS_BUILD)/5_place.def

# Report slow-corner timing with 5% OCV
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05
set_clock_uncertainty -setup 0.22 [all_clocks]
estimate_parasitics -placement
set report $::env(BEAS_BUILD)/5_place_timing.rpt
file delete -force $report
report_design_area > $report
report_worst_slack -max >> $report
report_tns >> $report
report_check_types -max_slew -max_capacitance -max_fanout >> $report
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -format full_clock_expanded >> $report
report_design_area
report_worst_slack -max
report_tns

# Report register and SRAM endpoints apart from the ports
# The event bus outputs are timed against their forwarded clocks, whose own flop and pad delay
# counts only once clocks are propagated, so before the tree they read about 3.5 ns pessimistic.
set register_slack 1e9
set register_end ""
foreach path [find_timing_paths -path_delay max -to [all_registers -data_pins] -group_path_count 1] {
  if {[get_property $path slack] < $register_slack} {
    set register_slack [get_property $path slack]
    set register_end [get_full_name [get_property $path endpoint]]
  }
}
set register_line "beas_tg: worst register slack [format %.3f $register_slack] ns at $register_end"
puts $register_line
set report_channel [open $report a]
puts $report_channel $register_line
close $report_channel
puts "beas_tg: placement written after [expr {[clock seconds] - $stage_start}] s"
