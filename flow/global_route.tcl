# Global routing and antenna repair

set stage_input 6_1_cts.odb
source [file dirname [info script]]/corners.tcl
read_repair_constraints

# Guard the SRAM pins against antenna charge
# The SRAM abstracts carry no antenna values, so check_antennas passes nets that break the
# rule in the layout. Each SRAM input and each gate that an SRAM drives gets a diode beside it.
# Inputs tied to a tie cell are left out, because the tie cell's own diffusion joins them on
# Metal1.
set db [ord::get_db]
set diode_master [$db findMaster sg13g2_antennanp]
set guarded_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set tied 0
      foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
          set tied 1
        }
      }
      if {!$tied} {
        lappend guarded_pins $iterm
      }
    } elseif {[$iterm isOutputSignal]} {
      foreach other [$net getITerms] {
        if {[$other isInputSignal]} {
          lappend guarded_pins $other
        }
      }
    }
  }
}
set index 0
foreach iterm $guarded_pins {
  set diode [odb::dbInst_create $block $diode_master sram_diode_$index]
  [$diode findITerm A] connect [$iterm getNet]
  set box [$iterm getBBox]
  $diode setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $diode setPlacementStatus PLACED
  incr index
}
global_connect
detailed_placement
check_placement -verbose
puts "beas_tg: $index SRAM antenna diodes placed"

# Route globally on Metal1 to Metal5
# Metal2 carries most pin access, so it keeps the largest reserve.
set_routing_layers -signal Metal1-Metal5
set_global_routing_layer_adjustment Metal1-Metal5 0.3
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
pin_access
global_route -congestion_iterations 30 -verbose \
  -congestion_report_file $::env(BEAS_BUILD)/6_2_congestion.rpt
puts "beas_tg: global route done after [expr {[clock seconds] - $stage_start}] s"

# Time on the global routes
estimate_parasitics -global_routing
report_corners global_route

# Repair slew and capacitance on the routes
# The margins cover the detours around the SRAMs that extraction sees and the global routes
# partly miss. An SRAM output that kept the 25% margin here (48 fF at most) read 73 fF once
# extracted, against its 64 fF limit, so capacitance keeps a 40% margin. The case analysis
# constants are lifted, as in the clock tree stage, so that the memory test and test mode nets
# are repaired too.
lift_repair_constants
repair_design -slew_margin 20 -cap_margin 40
read_repair_constraints
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(BEAS_BUILD)/6_2_congestion_design.rpt

# Repair setup and hold on the routes
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -max_passes 20 -skip_buffer_removal

# Delay the clock of registers that repair could not mend
# A register that still misses setup, and whose own output keeps over 1 ns, gets a chain of
# sg13g2_buf_2 (about 0.13 ns each at slow) ahead of its clock pin. This is useful skew, not an
# exception, and hold repair below covers the later capture.
foreach path [find_timing_paths -path_delay max -slack_max 0.0 -group_path_count 50 -endpoint_path_count 1] {
  set end_pin [get_property $path endpoint]
  set slack [get_property $path slack]
  if {[get_property $end_pin is_port]} {
    continue
  }
  set inst [get_cells -of_objects $end_pin]
  if {![string match sg13g2_sdf* [get_property $inst ref_name]]} {
    continue
  }
  set output_slack [get_property [get_pins -of_objects $inst -filter "direction == output"] slack_max]
  if {$output_slack < 1.0} {
    continue
  }
  set clock_pin [get_pins -of_objects $inst -filter "is_clock"]
  set box [[sta::sta_to_db_inst $inst] getBBox]
  set location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
  set count [expr {int(ceil((0.1 - $slack) / 0.13))}]
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $clock_pin -location $location \
      -buffer_name clkbuf_skew -net_name clknet_skew
  }
  puts [format "beas_tg: %d clock buffers ahead of %s at %.3f ns" $count [get_full_name $inst] $slack]
}
estimate_parasitics -global_routing
repair_timing -hold -hold_margin 0.05 -setup_margin 0.0 -max_buffer_percent 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(BEAS_BUILD)/6_2_congestion_timing.rpt
estimate_parasitics -global_routing
report_corners repaired

# Repair what timing repair left over the limits
lift_repair_constants
repair_design -slew_margin 20 -cap_margin 40
read_repair_constraints
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(BEAS_BUILD)/6_2_congestion_final.rpt

# Repair antennas
# A margin of 30% left 15 nets over the ratio once they were routed in detail (worst 308 against
# 200 on Metal4), so the repair aims at half the limit.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 50
check_placement -verbose
global_connect
check_antennas -report_file $::env(BEAS_BUILD)/6_2_antennas.rpt

# Report the routed estimate
estimate_parasitics -global_routing
report_corners global_route_final
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_db $::env(BEAS_BUILD)/6_2_global_route.odb
write_guides $::env(BEAS_BUILD)/6_2_global_route.guide
puts "beas_tg: global route stage written after [expr {[clock seconds] - $stage_start}] s"
