# Row-stripe memory test, metal-only

# Release 1.1 writes and expects the memory test's background XORed with the lowest word address
# bit. On the release 1.0 layout this is one XOR in front of the pattern register
# u_core.u_mbist.bist_pattern[0], built from the inverter and the mux2 of one spare cluster:
# the mux passes element[0] on even words and its complement on odd ones. No cell is added,
# removed, moved or resized, and detailed placement is not run, so every layer below Metal1 stays
# as it was. Only the nets whose pins change lose their wires and are routed again.

set stage_input $::env(BEAS_ECO_BASE)
source $::env(BEAS_ROOT)/flow/corners.tcl
set out_dir $::env(BEAS_BUILD)
set_routing_layers -signal Metal1-Metal5

# Record every cell as it stands
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
puts "beas_tg: [dict size $before] cells in the release 1.0 layout"

# Find one instance by a name pattern
proc find_register {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "beas_tg: [llength $found] registers match $pattern"
  }
  return [lindex $found 0]
}

# Find the register behind a net through buffers
proc source_register {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      error "beas_tg: [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isSequential]} {
      return $inst
    }
    if {![regexp {^sg13g2_(buf|clkbuf|dlygate)} $master]} {
      error "beas_tg: [$net getName] is driven by $master, not through buffers"
    }
    set net [[$inst findITerm A] getNet]
  }
  error "beas_tg: no register within 8 buffers of [$net getName]"
}

# Find the pattern register and its two sources
set pattern_register [find_register {^u_core\.u_mbist\.bist_pattern\\?\[0\\?\]}]
set pattern_input [$pattern_register findITerm D]
set element_net [$pattern_input getNet]
set element_register [source_register $element_net]
if {![regexp {^u_core\.u_mbist\.element\\?\[0\\?\]} [$element_register getName]]} {
  error "beas_tg: the pattern register takes [$element_net getName] from [$element_register getName], not element\[0\]"
}
set address_register [find_register {^u_core\.u_mbist\.address\\?\[0\\?\]}]
set address_net [[$address_register findITerm Q] getNet]
puts "beas_tg: pattern register [$pattern_register getName] ([[$pattern_register getMaster] getName]) takes [$element_net getName]"
puts "beas_tg: element register [$element_register getName], address register [$address_register getName] on [$address_net getName]"

# Tell whether a spare cell is unused
# A spare is unused while every input sits on its cluster's tie net and its output drives nothing.
proc spare_unused {inst low_net} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne $low_net} {
      return 0
    }
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
      return 0
    }
  }
  return 1
}

# Pick the nearest cluster with an unused inverter and mux2
# Distance is the Manhattan length from the cluster's mux2 to the pattern register and to both
# source registers, which the new wires span.
proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set targets [list [inst_center $pattern_register] [inst_center $element_register] [inst_center $address_register]]
set candidates {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_tie$} [$inst getName] -> index]} {
    continue
  }
  set low_net [$block findNet spare_${index}_low]
  set inverter [$block findInst spare_${index}_inv]
  set mux [$block findInst spare_${index}_mux2]
  if {$low_net eq "NULL" || $inverter eq "NULL" || $mux eq "NULL"} {
    continue
  }
  if {[[$inverter getMaster] getName] ne "sg13g2_inv_2" || [[$mux getMaster] getName] ne "sg13g2_mux2_1"} {
    continue
  }
  if {![spare_unused $inverter $low_net] || ![spare_unused $mux $low_net]} {
    continue
  }
  lassign [inst_center $mux] x y
  set distance 0
  foreach target $targets {
    lassign $target target_x target_y
    incr distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
  }
  lappend candidates [list $distance $index]
}
if {[llength $candidates] == 0} {
  error "beas_tg: no spare cluster has an unused inverter and mux2"
}
set candidates [lsort -integer -index 0 $candidates]
foreach candidate [lrange $candidates 0 2] {
  puts [format "beas_tg: spare cluster %d at %.1f um of new wire span" [lindex $candidate 1] [expr {[lindex $candidate 0] / 1000.0}]]
}
set cluster [lindex $candidates 0 1]
set low_net [$block findNet spare_${cluster}_low]
set inverter [$block findInst spare_${cluster}_inv]
set mux [$block findInst spare_${cluster}_mux2]
puts "beas_tg: using [$inverter getName] and [$mux getName] at [lmap value [$mux getLocation] {expr {$value / 1000.0}}] um"

# Open an incremental global route
set_global_routing_layer_adjustment Metal1-Metal5 0.3
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -start_incremental

# Lift dont_touch from the two spares and their tie net
# The spares carry it so that repair leaves them alone. It is set again once they are connected.
foreach object [list $inverter $mux $low_net] {
  $object setDoNotTouch 0
}

# Connect the XOR
# The inverter takes element[0], and the mux2 selects element[0] on even words (A0) and its
# complement on odd words (A1) by address[0].
set inverted_net [odb::dbNet_create $block eco_mbist_element_inverted]
set stripe_net [odb::dbNet_create $block eco_mbist_stripe]
foreach {inst pin net} [list \
    $inverter A $element_net \
    $inverter Y $inverted_net \
    $mux A0 $element_net \
    $mux A1 $inverted_net \
    $mux S $address_net \
    $mux X $stripe_net] {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}
$pattern_input disconnect
$pattern_input connect $stripe_net
foreach object [list $inverter $mux $low_net] {
  $object setDoNotTouch 1
}
foreach iterm [concat [$inverter getITerms] [$mux getITerms] [list $pattern_input]] {
  if {[$iterm getSigType] eq "SIGNAL"} {
    puts "beas_tg: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [[$iterm getNet] getName]"
  }
}

# Free the changed nets of their wires
# The tie net and element[0] keep wires that reach pins they no longer own, so they are routed
# again whole, as is address[0], which gains a load.
set changed_nets [list $element_net $address_net $low_net $inverted_net $stripe_net]
foreach net $changed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "beas_tg: [llength $changed_nets] nets to route: [lmap net $changed_nets {$net getName}]"

# Route the changed nets
global_route -end_incremental -congestion_report_file $out_dir/eco_congestion.rpt
detailed_route -output_drc $out_dir/eco_drc.rpt -verbose 1
puts "beas_tg: routed after [expr {[clock seconds] - $stage_start}] s"

# Mend antennas with jumpers only
# A diode would add a cell, so only layer jumps on the routed nets are allowed here.
set antenna_round 0
while {[check_antennas] > 0 && $antenna_round < 3} {
  incr antenna_round
  repair_antennas -jumper_only -iterations 3
  detailed_route -output_drc $out_dir/eco_drc.rpt -verbose 1
  puts "beas_tg: antenna round $antenna_round routed after [expr {[clock seconds] - $stage_start}] s"
}
set antenna_violations [check_antennas -report_file $out_dir/eco_antennas.rpt]

# Check that every cell kept its master and place
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  if {![dict exists $before $name]} {
    puts "beas_tg: cell $name was added"
    incr changed_cells
  } elseif {[dict get $before $name] ne $now} {
    puts "beas_tg: cell $name changed from [dict get $before $name] to $now"
    incr changed_cells
  }
}
if {$changed_cells > 0 || [llength [$block getInsts]] != [dict size $before]} {
  error "beas_tg: $changed_cells cells changed, [llength [$block getInsts]] cells against [dict size $before]"
}
puts "beas_tg: every one of [dict size $before] cells kept its master, place and orientation"

# Stop on any net left without wires
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
    puts "beas_tg: no wires on [$net getName]"
  }
}
if {$unrouted > 0 || $antenna_violations > 0} {
  error "beas_tg: $unrouted nets without wires, $antenna_violations antenna violations"
}
check_placement -verbose
check_power_grid -net VDD -dont_require_terminals
check_power_grid -net VSS -dont_require_terminals

write_db $out_dir/6_final.odb
write_def $out_dir/6_final.def
puts "beas_tg: ECO database written after [expr {[clock seconds] - $stage_start}] s"
