# Decap, fill, detailed routing and antenna repair

set stage_input 6_2_global_route.odb
source [file dirname [info script]]/corners.tcl

# Fill the rows, decap first
# Every gap of four sites or more takes at least one decap cell. Placed ahead of routing, the
# decap cells keep Metal1 spacing to the signal wires clean.
set fill_masters {sg13g2_fill_2 sg13g2_fill_1}
filler_placement [concat {sg13g2_decap_8 sg13g2_decap_4} $fill_masters]
global_connect
check_placement -verbose
set decap_count 0
set fill_count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_decap_* $master]} {
    incr decap_count
  } elseif {$master in $fill_masters} {
    incr fill_count
  }
}
puts "beas_tg: $decap_count decap cells, $fill_count fill cells"

# Route on Metal1 to Metal5
set_routing_layers -signal Metal1-Metal5
detailed_route -output_drc $::env(BEAS_BUILD)/6_3_route_drc.rpt -verbose 1
puts "beas_tg: detailed route done after [expr {[clock seconds] - $stage_start}] s"

# Repair the antennas that the routes made
# The global-route repair can leave a long net over the ratio once it is routed in detail. The
# fill cells, which carry no shapes but the rails, are taken out so that diodes can go beside the
# gates, the router mends the touched nets, and the fill goes back. The decap cells stay.
set antenna_round 0
while {[check_antennas] > 0 && $antenna_round < 3} {
  incr antenna_round
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $fill_masters} {
      odb::dbInst_destroy $inst
    }
  }
  repair_antennas sg13g2_antennanp -iterations 3
  global_connect
  detailed_route -output_drc $::env(BEAS_BUILD)/6_3_route_drc.rpt -verbose 1
  filler_placement $fill_masters
  global_connect
  puts "beas_tg: antenna round $antenna_round routed after [expr {[clock seconds] - $stage_start}] s"
}
check_placement -verbose

# Check antennas and connections
check_antennas -report_file $::env(BEAS_BUILD)/6_3_antennas.rpt
check_power_grid -net VDD -dont_require_terminals
check_power_grid -net VSS -dont_require_terminals

write_db $::env(BEAS_BUILD)/6_3_route.odb
puts "beas_tg: detailed route stage written after [expr {[clock seconds] - $stage_start}] s"
