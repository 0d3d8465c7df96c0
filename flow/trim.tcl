# Sizing round on the ECO's routed database

# The ECO repairs on the extracted wires of the first detailed route, but the nets that it adds or
# reroutes are timed on estimates until the next extraction. Run 12 came out of the ECO with one
# setup miss of 0.047 ns (a read data bit of u_ch0_offset_a behind four wire buffers), three nets
# whose small drivers gave 2.7 to 3.4 ns of slew over long wires, and the board-clock tree 0.012 ns
# under its window. This stage extracts the ECO's result and mends such residue with as little
# change as it can: a delay buffer at the board-clock root, a buffer beside each driver whose net
# breaks the slew limit, and larger sizes of the cells on paths that miss setup. Sizing keeps the
# extracted wires of every net valid, so each size is judged on sign-off's basis before it is kept.

set stage_input 6_4_eco.odb
source [file dirname [info script]]/corners.tcl
set step [expr {[info exists ::env(BEAS_TRIM_STEP)] ? $::env(BEAS_TRIM_STEP) : "trim"}]
set spef $::env(BEAS_BUILD)/6_4_eco.spef
set setup_target 0.05
set bclk_window_low 1.1
set bclk_margin 0.03

# Extract the ECO's wires in a session of their own
# Extraction reorders the wires of the database it runs on, and the detailed router then stops on
# them (DRT-1010), so the trim session reads the SPEF that this step writes.
if {$step eq "extract"} {
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
  write_spef $spef
  puts "beas_tg: wrote $spef after [expr {[clock seconds] - $stage_start}] s"
  exit
}
foreach corner {slow fast} {
  read_signoff_spef $spef $corner $corner
}

# Measure the board-clock insertion at the west port registers
# As the project's insertion check does: from the bclk pad's output to each register's clock pin
# at slow, with the tree propagated and without the constraints' derates, which reading the
# constraints once more puts back below.
read_repair_constraints
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set pad_arrival [get_property [get_pins u_pad_bclk.u_cell/p2c] arrival_max_rise]
set bclk_low 1e9
foreach pin [get_pins u_core.u_vector_rx.*/D] {
  set ends [find_timing_paths -path_delay max -corner slow -to $pin -group_path_count 1]
  if {[llength $ends] != 1 || [get_full_name [[lindex $ends 0] target_clk]] ne "bclk"} {
    error "beas_tg: no bclk path into [get_full_name $pin]"
  }
  set bclk_low [expr {min($bclk_low, [[lindex $ends 0] target_clk_delay] * 1e9 - $pad_arrival)}]
}
read_repair_constraints
set bclk_buffers [expr {$bclk_low >= $bclk_window_low + $bclk_margin ? 0 : int(ceil(($bclk_window_low + $bclk_margin - $bclk_low) / 0.1))}]
puts [format "beas_tg: bclk tree insertion at least %.3f ns at slow, %d delay buffers to add" $bclk_low $bclk_buffers]
report_corners extracted

# List the standard-cell nets over their slew or capacitance limit
# The output pads' own limits lie below the board load and are left out, as sign-off does.
set electrical_report $::env(BEAS_BUILD)/6_5_trim_electrical.rpt
report_check_types -max_slew -max_capacitance -violators > $electrical_report
set slow_drivers {}
set channel [open $electrical_report]
while {[gets $channel line] >= 0} {
  if {![regexp {^(\S+)\s.*VIOLATED} [string trim $line] -> pin_name] || [string match u_pad_* $pin_name]} {
    continue
  }
  set pin [get_pins [string map {\[ \\\[ \] \\\]} $pin_name]]
  set net [get_nets -of_objects $pin]
  foreach driver [get_pins -of_objects $net -filter "direction == output"] {
    set driver_name [get_full_name $driver]
    if {[lsearch -exact $slow_drivers $driver_name] < 0} {
      lappend slow_drivers $driver_name
    }
  }
}
close $channel
puts "beas_tg: [llength $slow_drivers] drivers of nets over their slew or capacitance limit"

# Add the drivers of SRAM inputs within 3% of the SRAMs' slew limit
# Sign-off's extraction read A_DIN[8] of u_ch0_offset_b 3 ps over the 0.5952 ns limit in run 22,
# where this stage's own extraction had it just under.
set sram_slew_limit [expr {0.97 * 0.5952}]
set sram_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] -filter "direction == input"]
foreach pin $sram_pins {
  if {[get_property $pin slew_max] <= $sram_slew_limit} {
    continue
  }
  foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    set driver_name [get_full_name $driver]
    if {[lsearch -exact $slow_drivers $driver_name] < 0} {
      lappend slow_drivers $driver_name
      puts [format "beas_tg: %s at %.3f ns, its driver %s buffered" [get_full_name $pin] [get_property $pin slew_max] $driver_name]
    }
  }
}

# List the gates that break an antenna rule
# Diodes did not hold on u_core.u_scan_in_mux_0.scan in run 22: each round of detailed route put a
# long Metal2 run back at the flop's D pin. Such a gate gets an sg13g2_buf_8 beside it below, whose
# input gate is 3.2 times a flop's D, so the same wire has a third of the ratio.
set antenna_report $::env(BEAS_BUILD)/6_5_trim_antennas_in.rpt
check_antennas -report_file $antenna_report
set antenna_pins {}
set antenna_pin ""
set channel [open $antenna_report]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*Pin:\s+(\S+)\s+\((\S+)\)} $line -> pin_name master]} {
    set antenna_pin [expr {[string match sg13g2_antenna* $master] ? "" : [string map {\\ {}} $pin_name]}]
  } elseif {[string match *VIOLATED* $line] && $antenna_pin ne "" && [lsearch -exact $antenna_pins $antenna_pin] < 0} {
    lappend antenna_pins $antenna_pin
  }
}
close $channel
puts "beas_tg: [llength $antenna_pins] gates over an antenna ratio: $antenna_pins"

# Pass a clean database through
set setup_worst [sta::worst_slack -max -corner slow]
if {$setup_worst >= $setup_target && $bclk_buffers == 0 && [llength $slow_drivers] == 0 && [llength $antenna_pins] == 0} {
  write_db $::env(BEAS_BUILD)/6_5_trim.odb
  puts "beas_tg: no trim needed, ECO database written unchanged after [expr {[clock seconds] - $stage_start}] s"
  exit
}

# Open an incremental global route, as the ECO does
set_routing_layers -signal Metal1-Metal5
set_global_routing_layer_adjustment Metal1-Metal5 0.3
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -start_incremental
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set hold_before [sta::worst_slack -min]

# Delay the board clock at its root
# The clock tree stage puts sg13g2_buf_2 cells after the bclk mux until its estimate reaches its
# target; one more of the same, about 0.1 ns at slow, goes in here for each 0.1 ns that the
# extracted tree lacks. The whole bclk domain moves together, so its own paths keep their skew.
set mux_box [[$block findInst u_core.u_clock_reset.u_bclk_mux.u_cell] getBBox]
for {set index 0} {$index < $bclk_buffers} {incr index} {
  set root_net [get_nets -of_objects [get_pins u_core.u_clock_reset.u_bclk_mux.u_cell/X]]
  insert_buffer -net $root_net -buffer_cell sg13g2_buf_2 \
    -location [list [expr {[$mux_box xMin] / 1000.0}] [expr {[$mux_box yMin] / 1000.0}]] \
    -buffer_name clkbuf_bclk_trim_$index -net_name clknet_bclk_trim_$index
}

# Buffer each driver whose net is over its limit
# A buffer beside the driver takes the long wire, so that the driver sees one short stub.
set index 0
foreach driver_name $slow_drivers {
  set driver [get_pins [string map {\[ \\\[ \] \\\]} $driver_name]]
  set loads [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"]
  set box [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getBBox]
  insert_buffer -load_pins $loads -buffer_cell sg13g2_buf_4 \
    -location [list [expr {[$box xMax] / 1000.0}] [expr {[$box yMin] / 1000.0}]] \
    -buffer_name slew_buffer_$index -net_name slew_net_$index
  puts "beas_tg: $driver_name drives [llength $loads] loads through slew_buffer_$index"
  incr index
}

# Buffer each gate over an antenna ratio
set index 0
foreach pin_name $antenna_pins {
  set pin [get_pins [string map {\[ \\\[ \] \\\]} $pin_name]]
  set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
  insert_buffer -load_pins $pin -buffer_cell sg13g2_buf_8 \
    -location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]] \
    -buffer_name antenna_buffer_$index -net_name antenna_net_$index
  puts "beas_tg: $pin_name takes its wire through antenna_buffer_$index"
  incr index
}

# Size up the cells on the paths that miss the setup target
# Each combinational cell on the worst path to an endpoint is tried one size up, and the size that
# gains the endpoint most is kept, until the endpoint reaches the target or no size gains it. Only
# the cell's pins change, so the extracted wires stay valid for every net.
proc larger_master {inst} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $master -> base size]} {
    return ""
  }
  if {[regexp {^sg13g2_(s?df|dll|dlh|sdl|lgcp|slgcp|sighold|antenna|decap|fill|tie|dlygate)} $master]} {
    return ""
  }
  foreach larger [list [expr {$size * 2}] [expr {$size * 4}]] {
    if {[llength [get_lib_cells -quiet */${base}_$larger]] > 0} {
      return ${base}_$larger
    }
  }
  return ""
}
proc endpoint_slack {endpoint} {
  set ends [find_timing_paths -path_delay max -corner slow -to $endpoint -group_path_count 1]
  return [expr {[llength $ends] ? [get_property [lindex $ends 0] slack] : 1e9}]
}
set resized 0
set ends [find_timing_paths -path_delay max -corner slow -sort_by_slack -group_path_count 100 \
  -endpoint_path_count 1 -slack_max $setup_target]
set endpoints [lmap end $ends {get_property $end endpoint}]
puts "beas_tg: [llength $endpoints] endpoints under the setup target of $setup_target ns"
foreach endpoint $endpoints {
  set start_slack [endpoint_slack $endpoint]
  for {set round 0} {$round < 8} {incr round} {
    set slack [endpoint_slack $endpoint]
    if {$slack >= $setup_target} {
      break
    }
    # Collect the cells of the data path, from the endpoint back to the launching register
    set path [[lindex [find_timing_paths -path_delay max -corner slow -to $endpoint -group_path_count 1] 0] path]
    set cells {}
    foreach pin [lrange [$path pins] 1 end] {
      if {[get_property $pin is_port]} {
        break
      }
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {[[$inst getMaster] isBlock] || [[$inst getMaster] isPad]
          || [regexp {^sg13g2_(s?df|dll|dlh|sdl)} [[$inst getMaster] getName]]} {
        break
      }
      if {[get_property $pin direction] eq "output" && ![$inst isDoNotTouch] && [larger_master $inst] ne ""} {
        lappend cells $inst
      }
    }
    set best ""
    set best_slack $slack
    foreach inst $cells {
      set old [[$inst getMaster] getName]
      replace_cell [$inst getName] [larger_master $inst]
      set trial [endpoint_slack $endpoint]
      replace_cell [$inst getName] $old
      if {$trial > $best_slack + 0.002} {
        set best $inst
        set best_slack $trial
      }
    }
    if {$best eq ""} {
      break
    }
    replace_cell [$best getName] [larger_master $best]
    incr resized
  }
  puts [format "beas_tg: %s from %.3f to %.3f ns" [get_full_name $endpoint] $start_slack [endpoint_slack $endpoint]]
}
puts "beas_tg: $resized cells sized up"
report_corners trimmed
set hold_after [sta::worst_slack -min]
if {$hold_after < min(0.0, $hold_before)} {
  error [format "beas_tg: sizing left hold at %.3f ns, from %.3f ns" $hold_after $hold_before]
}

# Clear room beside the new and resized cells
# As in the ECO, only decap and fill within 10 um of each changed cell, on its row and the rows on
# either side, are taken out, and the cells that this stage did not change are held in place.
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
set removed 0
set removed_decap {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_decap_* $master] && ![string match sg13g2_fill_* $master]} {
    continue
  }
  set box [$inst getBBox]
  foreach window $windows {
    lassign $window x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      if {[string match sg13g2_decap_* $master]} {
        lappend removed_decap [list [$inst getName] $master {*}[$inst getLocation] [$inst getOrient]]
      }
      odb::dbInst_destroy $inst
      incr removed
      break
    }
  }
}
puts "beas_tg: $removed decap and fill cells taken out in [llength $windows] windows"
proc hold_cells {before} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
  return $held
}
proc release_cells {held} {
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}
set held [hold_cells $before]
detailed_placement
release_cells $held
check_placement -verbose

# Put the removed decap back where its place is still free, then fill decap first
set row_cells [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax]]
}
set restored 0
foreach record $removed_decap {
  lassign $record name master x y orient
  set master_object [[ord::get_db] findMaster $master]
  set x_end [expr {$x + [$master_object getWidth]}]
  set free 1
  if {[dict exists $row_cells $y]} {
    foreach span [dict get $row_cells $y] {
      lassign $span x0 x1
      if {$x0 < $x_end && $x1 > $x} {
        set free 0
        break
      }
    }
  }
  if {!$free} {
    continue
  }
  set inst [odb::dbInst_create $block $master_object $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  dict lappend row_cells $y [list $x $x_end]
  incr restored
}
puts "beas_tg: [llength $removed_decap] decap cells taken out, $restored put back in place"
set held [hold_cells $before]
detailed_placement
release_cells $held
set cells_before_fill [dict create]
foreach inst [$block getInsts] {
  dict set cells_before_fill [$inst getName] 1
}
filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

# Free the nets whose Metal1 wires run inside a new decap cell
set new_decap {}
foreach inst [$block getInsts] {
  if {![dict exists $cells_before_fill [$inst getName]] && [string match sg13g2_decap_* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend new_decap [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set metal1 [[ord::get_db_tech] findLayer Metal1]
set crossed_nets {}
set path_iterator [odb::dbWirePathItr]
set wire_path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[llength $new_decap] == 0 || [$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set crossed 0
  $path_iterator begin [$net getWire]
  while {!$crossed && [$path_iterator getNextPath $wire_path]} {
    while {!$crossed && [$path_iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia] || [$shape getTechLayer] ne $metal1} {
        continue
      }
      foreach box $new_decap {
        lassign $box x0 y0 x1 y1
        if {[$shape xMin] < $x1 && [$shape xMax] > $x0 && [$shape yMin] < $y1 && [$shape yMax] > $y0} {
          set crossed 1
          break
        }
      }
    }
  }
  if {$crossed} {
    lappend crossed_nets $net
  }
}
foreach net $crossed_nets {
  odb::dbWire_destroy [$net getWire]
}
puts "beas_tg: [llength $new_decap] new decap cells, [llength $crossed_nets] nets across them freed of their wires"
check_placement -verbose

# Free the nets of every new, resized or moved cell of their wires, and route them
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
global_route -end_incremental -congestion_report_file $::env(BEAS_BUILD)/6_5_trim_congestion.rpt
detailed_route -output_drc $::env(BEAS_BUILD)/6_5_trim_drc.rpt -verbose 1

# Repair the antennas of the rerouted nets, as the ECO does
set fill_masters {sg13g2_fill_2 sg13g2_fill_1}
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
  detailed_route -output_drc $::env(BEAS_BUILD)/6_5_trim_drc.rpt -verbose 1
  filler_placement $fill_masters
  global_connect
  puts "beas_tg: trim antenna round $antenna_round routed after [expr {[clock seconds] - $stage_start}] s"
}
check_placement -verbose
check_antennas -report_file $::env(BEAS_BUILD)/6_5_trim_antennas.rpt

# Stop on any net left without wires
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
    if {$unrouted <= 10} {
      puts "beas_tg: no wires on [$net getName]"
    }
  }
}
if {$unrouted > 0} {
  error "beas_tg: $unrouted nets have no wires after the trim route"
}
check_power_grid -net VDD -dont_require_terminals
check_power_grid -net VSS -dont_require_terminals
write_db $::env(BEAS_BUILD)/6_5_trim.odb
puts "beas_tg: trim stage written after [expr {[clock seconds] - $stage_start}] s"
