# Final database

set stage_input 6_5_trim.odb
source [file dirname [info script]]/corners.tcl

# Join every new supply pin
# global_connect skips cells marked dont_touch, which left the clock tree stage's delay and
# enable buffers off VDD and VSS, so the mark is lifted around it.
set held_cells {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend held_cells $inst
    $inst setDoNotTouch 0
  }
}
global_connect
foreach inst $held_cells {
  $inst setDoNotTouch 1
}
puts "beas_tg: [llength $held_cells] held cells joined to the supplies"
check_placement -verbose
check_antennas -report_file $::env(BEAS_BUILD)/6_final_antennas.rpt

# Keep the port pins on Metal5
# place_io_terminals draws each signal port pin on the bond pad's top layer, which sign-off counts
# as routing above Metal5. The pad and bond pad carry the same rectangle on Metal5, so the pin is
# drawn there instead.
set top_signal_layer [[ord::get_db_tech] findLayer Metal5]
set moved_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set boxes [$bpin getBoxes]
    if {[llength $boxes] != 1 || [[[lindex $boxes 0] getTechLayer] getRoutingLevel] <= [$top_signal_layer getRoutingLevel]} {
      continue
    }
    set box [lindex $boxes 0]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $top_signal_layer {*}$corners
    $bpin setPlacementStatus $status
    incr moved_pins
  }
}
puts "beas_tg: $moved_pins port pins moved to Metal5"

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
  error "beas_tg: $unrouted nets have no wires"
}

# Count the cells by kind
# Fill, decap and antenna diodes are kept apart from the logic.
set counts [dict create logic 0 clock 0 decap 0 fill 0 diode 0 pad 0 sram 0]
set logic_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
  if {[$master isBlock]} {
    dict incr counts sram
  } elseif {[$master isPad] || [string match sg13g2_Corner $name] || [string match bondpad* $name]} {
    dict incr counts pad
  } elseif {[string match sg13g2_decap_* $name]} {
    dict incr counts decap
  } elseif {[string match sg13g2_fill_* $name]} {
    dict incr counts fill
  } elseif {[string match sg13g2_antennanp $name]} {
    dict incr counts diode
  } else {
    if {[string match clkbuf* [$inst getName]]} {
      dict incr counts clock
    }
    dict incr counts logic
    set logic_area [expr {$logic_area + $area}]
  }
}
puts "beas_tg: cells [dict get $counts logic] (clock buffers [dict get $counts clock]), area [format %.0f $logic_area] um2"
puts "beas_tg: decap [dict get $counts decap], fill [dict get $counts fill], diodes [dict get $counts diode], pad ring [dict get $counts pad], SRAMs [dict get $counts sram]"

write_db $::env(BEAS_BUILD)/6_final.odb
write_def $::env(BEAS_BUILD)/6_final.def
puts "beas_tg: final database written after [expr {[clock seconds] - $stage_start}] s"
