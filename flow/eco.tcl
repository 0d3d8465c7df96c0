# Timing and antenna ECO on the routed database

set stage_input 6_3_route.odb
source [file dirname [info script]]/corners.tcl
set step [expr {[info exists ::env(BEAS_ECO_STEP)] ? $::env(BEAS_ECO_STEP) : "repair"}]
set spef $::env(BEAS_BUILD)/6_3_route.spef
set shift_list $::env(BEAS_BUILD)/6_4_shift_hold.txt
set shift_hold_margin 0.10

# Extract the routed wires in a session of their own
# Extraction reorders the wires of the database it runs on, and the detailed router then stops on
# them (DRT-1010, non-orthogonal wire). The make rule runs this script once for the SPEF, once
# with the shift constraints to list shift-mode hold misses, and once more for the ECO.
if {$step eq "extract"} {
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
  write_spef $spef
  puts "beas_tg: wrote $spef after [expr {[clock seconds] - $stage_start}] s"
  exit
}

# Annotate the extracted wires at both corners
foreach corner {slow fast} {
  read_signoff_spef $spef $corner $corner
}

# List the hold misses of shift
# Shift puts the bclk and SPI flops on tclk through their muxes, so the first stages of the bclk
# synchronizers and the SPI send register take data from tclk flops with the bclk and SPI root
# delays inside their hold time. This session reads the shift constraints alone, since read_sdc
# adds to the constraints already read, and writes each endpoint that misses hold at either
# corner with its slack at both.
if {$step eq "shift"} {
  set ::clock_tree_built 1
  read_sdc $::env(BEAS_SDC)
  report_corners shift
  # Paths of one search are read out before the next search, which frees them.
  set slacks [dict create]
  foreach corner {slow fast} {
    foreach path [find_timing_paths -path_delay min -corner $corner -slack_max 1.0 -group_path_count 5000 -endpoint_path_count 1] {
      set pin [get_property $path endpoint]
      if {![get_property $pin is_port]} {
        dict set slacks [get_full_name $pin] $corner [get_property $path slack]
      }
    }
  }
  set channel [open $shift_list w]
  set listed 0
  dict for {name corners} $slacks {
    set slow [expr {[dict exists $corners slow] ? [dict get $corners slow] : 1.0}]
    set fast [expr {[dict exists $corners fast] ? [dict get $corners fast] : 1.0}]
    if {min($slow, $fast) < 0.0} {
      puts $channel [format "%s %.3f %.3f" $name $slow $fast]
      incr listed
    }
  }
  close $channel
  puts "beas_tg: $listed shift endpoints that miss hold listed in $shift_list"
  exit
}
read_repair_constraints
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
set shift_pins {}
set channel [open $shift_list]
while {[gets $channel line] >= 0} {
  lappend shift_pins $line
}
close $channel
puts "beas_tg: [llength $shift_pins] shift-mode hold endpoints to delay"
if {$setup_worst >= 0.0 && $hold_worst >= 0.0 && $electrical_count == 0 && $antenna_count == 0 && [llength $shift_pins] == 0} {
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

# Open an incremental global route
# The router's incremental mode has to see the database before any edit, so that it reroutes
# the nets that the edits touch and keeps the guides of the rest.
set_routing_layers -signal Metal1-Metal5
set_global_routing_layer_adjustment Metal1-Metal5 0.3
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -start_incremental

# Record every cell's master, place and orientation
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Repair the residue on the extracted wires
# The wires are read at sign-off's capacitance scale of each corner. The margins cover the nets
# that the ECO reroutes, which are timed on estimates until the next extraction.
lift_repair_constants
repair_design -slew_margin 30 -cap_margin 30
read_repair_constraints
repair_timing -setup -setup_margin 0.15 -repair_tns 100 -max_passes 10 -skip_buffer_removal -skip_pin_swap
repair_timing -hold -hold_margin 0.05 -setup_margin 0.0 -max_buffer_percent 2

# Size the buffers that repair added by the span of their loads
# The nets that repair makes carry no extracted parasitics in this session, so it sizes their
# drivers as if the wires were free. The first ECO of run 12 left a sg13g2_buf_1 on 376 fF across
# the SRAM column (2.35 ns of slew, -0.788 ns of setup once extracted).
set buffer_sizes {sg13g2_buf_1 1 sg13g2_buf_2 2 sg13g2_buf_4 4 sg13g2_buf_8 8 sg13g2_buf_16 16}
set resized_buffers 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $before [$inst getName]] || ![dict exists $buffer_sizes $master]} {
    continue
  }
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set x0 1e12
  set y0 1e12
  set x1 -1e12
  set y1 -1e12
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  set span [expr {(($x1 - $x0) + ($y1 - $y0)) / 1000.0}]
  set target [expr {$span < 100 ? 1 : $span < 250 ? 2 : $span < 600 ? 4 : 8}]
  if {[dict get $buffer_sizes $master] < $target} {
    replace_cell [$inst getName] sg13g2_buf_$target
    incr resized_buffers
  }
}
puts "beas_tg: $resized_buffers added buffers sized up by the span of their loads"

# Buffer the SRAM data inputs that still carry a long or shared net
# Each data pin whose net reaches another SRAM pin, or whose driver stands over 150 um away, gets
# a buffer of its own beside the macro, so that the long wire ends at a standard cell input and
# the pin sees a short stub against its 0.6 ns slew limit. Placement's own pin buffers did not
# survive its timing repair, which removes buffers.
set pin_buffers 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set macro_box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {![string match {A_DIN*} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    set box [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set shared 0
    set far 0
    foreach other [$net getITerms] {
      if {$other eq $iterm} {
        continue
      }
      if {[[[$other getInst] getMaster] isBlock]} {
        set shared 1
      } elseif {[$other isOutputSignal]} {
        set driver_box [[$other getInst] getBBox]
        if {abs([$driver_box xMin] - $pin_x) + abs([$driver_box yMin] - $pin_y) > 150000} {
          set far 1
        }
      }
    }
    if {!$shared && !$far} {
      continue
    }
    if {$pin_y > ([$macro_box yMin] + [$macro_box yMax]) / 2} {
      set y [expr {[$macro_box yMax] / 1000.0 + 2.0}]
    } else {
      set y [expr {[$macro_box yMin] / 1000.0 - 6.0}]
    }
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    if {[llength $pin] != 1} {
      error "beas_tg: no timing pin for [$inst getName]/[[$iterm getMTerm] getName]"
    }
    insert_buffer -load_pins $pin -buffer_cell sg13g2_buf_4 -location [list [expr {$pin_x / 1000.0}] $y] \
      -buffer_name sram_pin_buffer_$pin_buffers -net_name sram_pin_$pin_buffers
    incr pin_buffers
  }
}
puts "beas_tg: $pin_buffers SRAM data pins given a buffer of their own"
report_corners repaired

# Delay the clock of SRAMs whose inputs still miss setup
# The memory test pattern register that synthesis shared between all seven SRAMs drives 256 data
# pins from a falling edge, and repair left the farthest pins short of setup. Such an SRAM's clock
# pins get sg13g2_buf_2 cells (about 0.11 ns each at slow) ahead of them, as long as its own read
# path into the read registers keeps 0.3 ns, so that its inputs reach 0.25 ns of slack. This is
# useful skew, not an exception, and the later clock only adds to the inputs' hold margin.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set inputs [find_timing_paths -path_delay max -corner slow -to [get_pins $name/A_*] -group_path_count 1]
  if {[llength $inputs] == 0} {
    continue
  }
  set input_slack [get_property [lindex $inputs 0] slack]
  set reads [find_timing_paths -path_delay max -corner slow -from [get_pins $name/A_CLK] -group_path_count 1]
  set read_slack [expr {[llength $reads] ? [get_property [lindex $reads 0] slack] : 10.0}]
  if {$input_slack >= 0.25} {
    continue
  }
  set count [expr {int(ceil((0.25 - $input_slack) / 0.11))}]
  set count [expr {min($count, int(floor(($read_slack - 0.3) / 0.11)))}]
  if {$count <= 0} {
    puts [format "beas_tg: %s inputs at %.3f ns, read path at %.3f ns, no room to delay its clock" $name $input_slack $read_slack]
    continue
  }
  set box [[$inst findITerm A_CLK] getBBox]
  set clock_pins [get_pins [list $name/A_CLK $name/A_BIST_CLK]]
  for {set step 0} {$step < $count} {incr step} {
    insert_buffer -load_pins $clock_pins -buffer_cell sg13g2_buf_2 \
      -location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]] \
      -buffer_name clkbuf_sram_skew -net_name clknet_sram_skew
  }
  puts [format "beas_tg: %d clock buffers ahead of %s, inputs at %.3f ns, read path at %.3f ns" $count $name $input_slack $read_slack]
}

# Delay the data at the shift-mode hold misses
# Each listed endpoint gets the smallest delay cell that covers its hold margin at both corners,
# or a chain of sg13g2_dlygate4sd3_1 where one cell is not enough. The SPI send register's data
# pins also close the 7 ns crossing bound from tclk in the functional mode, so a cell must leave
# that path 0.1 ns; where none does, the largest that fits goes in and the shortfall is printed.
# Each row gives a cell's least delay at fast and its most at slow, for the loads seen here.
set delay_cells {
  sg13g2_buf_1         0.08 0.25
  sg13g2_dlygate4sd1_1 0.13 0.35
  sg13g2_dlygate4sd2_1 0.17 0.45
  sg13g2_dlygate4sd3_1 0.29 0.75
}
set delay_index 0
foreach line $shift_pins {
  lassign $line name slow fast
  set pin [get_pins [string map {\[ \\\[ \] \\\]} $name]]
  set need_fast [expr {$shift_hold_margin - $fast}]
  set need_slow [expr {$shift_hold_margin - $slow}]
  set paths [find_timing_paths -path_delay max -corner slow -to $pin -group_path_count 1]
  set room [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] - 0.1 : 10.0}]
  set chosen {}
  set fitting {}
  foreach {cell fast_delay slow_delay} $delay_cells {
    if {$slow_delay <= $room} {
      set fitting $cell
    }
    if {$chosen eq "" && $fast_delay >= $need_fast && $fast_delay * 2.0 >= $need_slow} {
      set chosen $cell
      set chosen_slow $slow_delay
    }
  }
  if {$chosen eq ""} {
    set count [expr {max(int(ceil($need_slow / 0.6)), int(ceil($need_fast / 0.29)))}]
    set cells [lrepeat $count sg13g2_dlygate4sd3_1]
  } elseif {$chosen_slow <= $room} {
    set cells [list $chosen]
  } elseif {$fitting ne ""} {
    set cells [list $fitting]
    puts [format "beas_tg: %s takes %s, short of its %.2f ns hold margin at fast, to keep %.2f ns of functional setup" \
      $name $fitting $need_fast $room]
  } else {
    set cells {}
    puts [format "beas_tg: %s left without delay, %.2f ns of functional setup" $name $room]
  }
  set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
  foreach cell $cells {
    insert_buffer -load_pins $pin -buffer_cell $cell \
      -location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]] \
      -buffer_name shift_hold_delay_$delay_index -net_name shift_hold_delay_$delay_index
    incr delay_index
  }
}
puts "beas_tg: $delay_index delay cells at [llength $shift_pins] shift-mode hold endpoints"
estimate_parasitics -placement
report_corners delayed

# Clear room beside the new and resized cells and the antenna gates
# The rows are full of decap and fill that the routes were drawn around, so only the cells within
# 10 um of each new or resized cell, or of an input on a net that breaks the antenna rules, on its
# row and the rows on either side, are taken out. A cell put down where no row is free within that
# reach (a pin buffer of the clean run 14 landed in an SRAM channel) fails legalization, so the
# reach widens to 40 and then 100 um and legalization runs again.
proc clear_windows {before violating reach row_reach} {
  set block [ord::get_db_block]
  set windows {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
      continue
    }
    set box [$inst getBBox]
    lappend windows [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $row_reach}] \
      [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $row_reach}]]
  }
  foreach name $violating {
    set net [$block findNet $name]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set box [[$iterm getInst] getBBox]
        lappend windows [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $row_reach}] \
          [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $row_reach}]]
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
        if {[string match sg13g2_decap_* $master]} {
          lappend ::removed_decap [list [$inst getName] $master {*}[$inst getLocation] [$inst getOrient]]
        }
        odb::dbInst_destroy $inst
        incr removed
        break
      }
    }
  }
  puts "beas_tg: $removed decap and fill cells taken out in [llength $windows] windows of [expr {$reach / 1000}] um"
}

# Legalize only the new and resized cells
# Cells that the ECO did not touch are held FIRM, because the legalizer otherwise moves and flips
# routed neighbours whose old wires then short to the new ones.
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
set ::removed_decap {}
set legal 0
foreach {reach row_reach} {10000 3780 40000 7560 100000 15120} {
  clear_windows $before $violating $reach $row_reach
  set held [hold_cells $before]
  set failed [catch {detailed_placement} message]
  release_cells $held
  if {!$failed} {
    set legal 1
    break
  }
  puts "beas_tg: legalization failed ($message) with a reach of [expr {$reach / 1000}] um"
}
if {!$legal} {
  error "beas_tg: the new and resized cells could not be legalized"
}
set removed_decap $::removed_decap
puts "beas_tg: [llength $held] cells held in place"
check_placement -verbose

# Put the removed decap back where its place is still free
# The old wires were drawn around these cells, so a decap cell at its old place and orientation
# cannot short them. Occupied places are left to the filler below.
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

# Let the placer see the cells put back
# The filler works from the placer's own grid, which only a placement pass reads again.
set held [hold_cells $before]
detailed_placement
release_cells $held

# Fill the rest of the windows, decap first
# A new decap cell can land on an old Metal1 signal wire that ran across fill, so every net with a
# Metal1 shape inside a new decap cell loses its wires and is routed again with the changed nets.
set cells_before_fill [dict create]
foreach inst [$block getInsts] {
  dict set cells_before_fill [$inst getName] 1
}
filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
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
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[llength $new_decap] == 0 || [$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set crossed 0
  $path_iterator begin [$net getWire]
  while {!$crossed && [$path_iterator getNextPath $path]} {
    while {!$crossed && [$path_iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia] || [$shape getTechLayer] ne $metal1} {
        continue
      }
      set sx0 [$shape xMin]
      set sy0 [$shape yMin]
      set sx1 [$shape xMax]
      set sy1 [$shape yMax]
      foreach box $new_decap {
        lassign $box x0 y0 x1 y1
        if {$sx0 < $x1 && $sx1 > $x0 && $sy0 < $y1 && $sy1 > $y0} {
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
puts "beas_tg: [llength $new_decap] new decap cells in the windows, [llength $crossed_nets] nets across them freed of their wires"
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

# Route the changes globally
# Antenna repair is left out here: its diodes joined routed nets whose old wires the detailed
# router then found broken (DRT-0206), and antennas are checked on the result.
global_route -end_incremental -congestion_report_file $::env(BEAS_BUILD)/6_4_eco_congestion.rpt

# Route in detail
detailed_route -output_drc $::env(BEAS_BUILD)/6_4_eco_drc.rpt -verbose 1

# Repair the antennas of the rerouted nets
# As in the detailed route stage, the fill cells are taken out so that diodes can go beside the
# gates, the router mends the touched nets, and the fill goes back.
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
  detailed_route -output_drc $::env(BEAS_BUILD)/6_4_eco_drc.rpt -verbose 1
  filler_placement $fill_masters
  global_connect
  puts "beas_tg: ECO antenna round $antenna_round routed after [expr {[clock seconds] - $stage_start}] s"
}
check_placement -verbose
check_antennas -report_file $::env(BEAS_BUILD)/6_4_eco_antennas.rpt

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
  error "beas_tg: $unrouted nets have no wires after the ECO route"
}
check_power_grid -net VDD -dont_require_terminals
check_power_grid -net VSS -dont_require_terminals

write_db $::env(BEAS_BUILD)/6_4_eco.odb
puts "beas_tg: ECO stage written after [expr {[clock seconds] - $stage_start}] s"
