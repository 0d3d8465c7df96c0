# Floorplan and scan target check

set root [file normalize [file dirname [info script]]/..]
set database $::env(BEAS_CHECK_DB)
set settings_file [expr {[info exists ::env(BEAS_CHECK_CONFIG)] ? $::env(BEAS_CHECK_CONFIG) : "$root/flow/config.mk"}]
set placer_file [expr {[info exists ::env(BEAS_CHECK_PLACER)] ? $::env(BEAS_CHECK_PLACER) : "$root/flow/place_global.tcl"}]
set pinout_file "$root/doc/pinout.rst"
set failures 0

proc fail {message} {
  global failures
  incr failures
  puts "check_floorplan: FAIL $message"
}

proc pass {message} {
  puts "check_floorplan: ok   $message"
}

puts "check_floorplan: reading $database"
read_db $database
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

# Sort the instances
set macros {}
set pads {}
set core_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match RM_IHPSG13_* [$master getName]]} {
    lappend macros $inst
  } elseif {[string match sg13g2_IOPad* [$master getName]]} {
    lappend pads $inst
  } elseif {[$master getType] == "CORE" || [string match CORE_* [$master getType]]} {
    lappend core_cells $inst
  }
}

# Check the SRAM count
if {[llength $macros] == 7} {
  pass "7 SRAMs"
} else {
  fail "expected 7 SRAMs, found [llength $macros]"
}

# Check utilization against the 52% start
set cell_area 0.0
foreach inst $core_cells {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match sg13g2_fill_* $name] || [string match sg13g2_decap_* $name]} {
    continue
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set macro_area 0.0
foreach inst $macros {
  set master [$inst getMaster]
  set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "check_floorplan: cells %.0f um2, SRAMs %.0f um2, core %.0f um2, utilization %.1f%%" \
  $cell_area $macro_area $core_area $utilization]
if {$utilization <= 52.0 && $utilization >= 20.0} {
  pass [format "utilization %.1f%% within 20%% to 52%%" $utilization]
} else {
  fail [format "utilization %.1f%% outside 20%% to 52%%" $utilization]
}

# Check the placer's density target
set placer_text [read [open $placer_file]]
if {[regexp -- {global_placement[^\n]*-density ([0-9.]+)} $placer_text -> density] && $density <= 0.52} {
  pass "placement density target $density"
} else {
  fail "placement density target missing or above 0.52 in $placer_file"
}

# Check the SRAMs: west half, pins facing the centre line, inside the core
set die_middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
set die_middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set pin_box [[$inst findITerm A_CLK] getBBox]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set middle_y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box xMax] > $die_middle_x} {
    fail "$name reaches into the east half"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  if {[string match *u_period* $name]} {
    set faces_centre [expr {[$box yMin] < $die_middle_y && [$box yMax] > $die_middle_y}]
  } elseif {$middle_y > $die_middle_y} {
    set faces_centre [expr {$pin_y < $middle_y}]
  } else {
    set faces_centre [expr {$pin_y > $middle_y}]
  }
  if {$faces_centre} {
    pass "$name [$inst getOrient], placed to face the centre line"
  } else {
    fail "$name [$inst getOrient] does not face the centre line"
  }
}

# Check the keep-outs around the SRAMs
set halo_x [expr {round(4.8 * $dbu)}]
set halo_y [expr {round(3.78 * $dbu)}]
set intruders 0
foreach inst $core_cells {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo_x && [$box xMin] < [$keep xMax] + $halo_x &&
        [$box yMax] > [$keep yMin] - $halo_y && [$box yMin] < [$keep yMax] + $halo_y} {
      incr intruders
      if {$intruders <= 5} {
        fail "[$inst getName] inside the keep-out of [$macro getName]"
      }
    }
  }
}
if {$intruders == 0} {
  pass "no cell inside an SRAM keep-out"
} elseif {$intruders > 5} {
  fail "[expr {$intruders - 5}] more cells inside SRAM keep-outs"
}

# Read the ring rows and the pad order from the pinout
set side ""
set expected {}
set empty_slots 0
set ring_row {}
foreach line [split [read [open $pinout_file]] "\n"] {
  if {[regexp {^(West|North|East|South)\s+(R0|R90|MX|MXR90|MY|MYR90|R180|R270)\s+[xy] = ([0-9.]+)\s*$} $line -> side_name orient across]} {
    dict set ring_row [string tolower $side_name] [list $orient $across]
    continue
  }
  if {[regexp {^(West|North|East|South) side} $line -> side_name]} {
    set side [string tolower $side_name]
    continue
  }
  if {$side ne "" && [regexp {^([0-9]+)\s+\(empty\)} $line]} {
    incr empty_slots
    continue
  }
  if {$side ne "" && [regexp {^([0-9]+)\s+(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(sg13g2_IOPad\S+)\s+(in|out|power|ground)\s} $line -> slot pad x y cell direction]} {
    lappend expected [list $side $slot [string trim $pad `] $x $y $cell $direction]
  }
}
if {[llength $expected] + $empty_slots == 84 && [dict size $ring_row] == 4} {
  pass "pinout lists 84 slots and 4 ring rows"
} else {
  fail "pinout lists [expr {[llength $expected] + $empty_slots}] slots and [dict size $ring_row] ring rows, expected 84 and 4"
}

# Check each pad's cell, side, orientation, direction and position
set tolerance [expr {round(0.01 * $dbu)}]
set supply_count {}
set checked 0
foreach entry $expected {
  lassign $entry side slot pad x y cell direction
  if {[regexp {^([a-z0-9_]+)\[([0-9]+)\]$} $pad -> bus bit]} {
    set name "u_pad_${bus}_${bit}.u_cell"
  } elseif {[regexp {^[a-z]} $pad]} {
    set name "u_pad_${pad}.u_cell"
  } else {
    set key "$pad $side"
    set index [expr {[dict exists $supply_count $key] ? [dict get $supply_count $key] : 0}]
    dict set supply_count $key [expr {$index + 1}]
    set name "u_pad_[string tolower $pad]_[string index $side 0]${index}.u_cell"
  }
  set found [$block findInst $name]
  if {$found eq "NULL"} {
    fail "$side slot $slot: no pad instance $name for $pad"
    continue
  }
  set master [[$found getMaster] getName]
  if {$master ne $cell} {
    fail "$side slot $slot: $pad is $master, expected $cell"
    continue
  }

  # Compare the direction with the port or the supply cell
  if {[regexp {^[a-z]} $pad]} {
    set port [$block findBTerm $pad]
    set actual [expr {$port eq "NULL" ? "missing" : [$port getIoType] eq "OUTPUT" ? "out" : "in"}]
  } else {
    set actual [expr {[string match *Vdd $master] ? "power" : "ground"}]
  }
  if {$actual ne $direction} {
    fail "$side slot $slot: $pad is $actual, the pinout says $direction"
    continue
  }

  # Compare the pad cell with its ring row
  if {![dict exists $ring_row $side]} {
    fail "$side slot $slot: the pinout gives no ring row for the $side side"
    continue
  }
  set box [$found getBBox]
  set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
  lassign [dict get $ring_row $side] orient across
  if {$side in {west east}} {
    set along_actual $centre_y
    set along_expected [expr {round($y * $dbu)}]
    set across_actual $centre_x
  } else {
    set along_actual $centre_x
    set along_expected [expr {round($x * $dbu)}]
    set across_actual $centre_y
  }
  set across_expected [expr {round($across * $dbu)}]
  switch $side {
    west { set on_side [expr {[$box xMax] <= [$core xMin]}] }
    east { set on_side [expr {[$box xMin] >= [$core xMax]}] }
    north { set on_side [expr {[$box yMin] >= [$core yMax]}] }
    south { set on_side [expr {[$box yMax] <= [$core yMin]}] }
  }
  if {!$on_side} {
    fail "$side slot $slot: $pad lies off the $side side"
    continue
  }
  if {[$found getOrient] ne $orient} {
    fail "$side slot $slot: $pad is turned [$found getOrient], expected $orient"
    continue
  }
  if {abs($along_actual - $along_expected) > $tolerance || abs($across_actual - $across_expected) > $tolerance} {
    fail [format "%s slot %s: %s pad cell centre at (%.3f, %.3f) um, expected %.2f along and %.2f across" \
      $side $slot $pad [expr {$centre_x / double($dbu)}] [expr {$centre_y / double($dbu)}] \
      [expr {$along_expected / double($dbu)}] $across]
    continue
  }

  # Compare the bond pad with the listed position
  set bond [$block findInst "IO_BOND_$name"]
  if {$bond eq "NULL"} {
    fail "$side slot $slot: no bond pad for $pad"
    continue
  }
  set bond_box [$bond getBBox]
  set bond_x [expr {([$bond_box xMin] + [$bond_box xMax]) / 2}]
  set bond_y [expr {([$bond_box yMin] + [$bond_box yMax]) / 2}]
  if {abs($bond_x - round($x * $dbu)) > $tolerance || abs($bond_y - round($y * $dbu)) > $tolerance} {
    fail [format "%s slot %s: %s bond pad centre at (%.3f, %.3f) um, expected (%s, %s)" \
      $side $slot $pad [expr {$bond_x / double($dbu)}] [expr {$bond_y / double($dbu)}] $x $y]
    continue
  }
  incr checked
}
if {$checked == 83 && [llength $pads] == 83} {
  pass "83 pads in pinout order, on their cells, sides and positions within 0.01 um"
} else {
  fail "$checked of [llength $pads] pads match the pinout"
}

# Check the scan flops
set flops 0
set scan_flops 0
foreach inst $core_cells {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master] && ![string match spare_* [$inst getName]]} {
    incr scan_flops
    incr flops
  } elseif {[string match sg13g2_df* $master]} {
    incr flops
  }
}
if {$flops > 0 && $scan_flops == $flops} {
  pass "$scan_flops of $flops flops are scan flops"
} else {
  fail "$scan_flops of $flops flops are scan flops"
}

# Follow a scan net through buffers to its scan loads
proc scan_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match sg13g2_sdf* $master] && $pin eq "SCD"} {
      lappend loads [list flop $inst]
    } elseif {[string match sg13g2_dllrq* $master] && $pin eq "D"} {
      lappend loads [list lockup $inst]
    } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} {
        lappend loads {*}[scan_loads $output]
      }
    } elseif {[string match sg13g2_mux2* $master] && $pin eq "A1" &&
              [string match u_core.u_channel?.u_event_out.u_scan_out_mux_?.u_cell [$inst getName]]} {
      lappend loads [list scan_out $inst]
    }
  }
  return $loads
}

# Collect the scan enables that scan_en reaches through buffers
set enabled {}
set pending [list [$block findNet core_scan_en]]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[[$iterm getMTerm] getName] eq "SCE"} {
      dict set enabled [$inst getName] 1
    } elseif {[regexp {^sg13g2_buf} [[$inst getMaster] getName]]} {
      lappend pending [[$inst findITerm X] getNet]
    }
  }
}

# Check the chains once they are stitched
# Each chain runs from the scan-in mux of vec_data[n] through the SCD pins to the test input of
# its scan-out mux. The test-mode synchronizer and the domain reset control stay out, and no
# chain ends on a synchronizer's first stage.
set excluded_pattern {^u_core\.u_clock_reset\.(u_test_mode_sync\.|(tclk_domain_reset|pending_[a-z]+|run_[a-z]+|state|wait_count|tclk_flush)(\\?\[|\$))}
set stitched 0
foreach chain {0 1 2 3} {
  set scan_in_mux [$block findInst u_core.u_scan_in_mux_$chain.u_cell]
  if {$scan_in_mux eq "NULL"} {
    fail "no scan-in mux for chain $chain"
    set scan_in_net($chain) NULL
    continue
  }
  set scan_in_net($chain) [[$scan_in_mux findITerm X] getNet]
  if {$scan_in_net($chain) ne "NULL" && [llength [scan_loads $scan_in_net($chain)]] > 0} {
    set stitched 1
  }
}
if {!$stitched} {
  puts "check_floorplan: note chains are not stitched in this database, so chains and their balance are not checked"
} else {
  set lengths {}
  set chained {}
  foreach chain {0 1 2 3} {
    set scan_out_pad "ev[expr {$chain / 2}]_data\[[expr {$chain % 2}]\]"
    set net $scan_in_net($chain)
    set flops 0
    set lockups 0
    set last ""
    set reached 0
    while {1} {
      set loads [scan_loads $net]
      if {[llength $loads] != 1} {
        set names {}
        foreach load $loads {
          lappend names [[lindex $load 1] getName]
        }
        fail "chain $chain [expr {[llength $loads] == 0 ? "stops" : "branches"}] after [expr {$last eq "" ? "vec_data\[$chain\]" : $last}] ($names), and does not reach $scan_out_pad"
        break
      }
      lassign [lindex $loads 0] kind inst
      if {$kind eq "scan_out"} {
        set reached [expr {[$inst getName] eq "u_core.u_channel[expr {$chain / 2}].u_event_out.u_scan_out_mux_[expr {$chain % 2}].u_cell"}]
        if {!$reached} {
          fail "chain $chain ends on [$inst getName], not the scan-out mux of $scan_out_pad"
        }
        break
      }
      set last [$inst getName]
      if {[dict exists $chained $last]} {
        fail "chain $chain returns to $last"
        break
      }
      dict set chained $last $chain
      if {$kind eq "lockup"} {
        incr lockups
      } else {
        incr flops
        if {[regexp $excluded_pattern $last] || [string match spare_* $last]} {
          fail "chain $chain passes $last, which must stay out of the chains"
        }
        if {![dict exists $enabled $last]} {
          fail "$last in chain $chain has no scan enable from scan_en"
        }
      }
      set net [[$inst findITerm Q] getNet]
    }
    if {[regexp {\.stage0\$} $last]} {
      fail "chain $chain ends on the synchronizer first stage $last"
    }
    if {$reached} {
      pass "chain $chain from vec_data\[$chain\] to $scan_out_pad, $flops flops and $lockups lockups"
    }
    lappend lengths $flops
  }
  set lengths [lsort -integer $lengths]
  if {[lindex $lengths end] - [lindex $lengths 0] <= 1} {
    pass "chains balanced at $lengths flops"
  } else {
    fail "chain lengths $lengths differ by more than one flop"
  }

  # Check that every other scan flop is in a chain
  set missing 0
  foreach inst $core_cells {
    set name [$inst getName]
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && ![string match spare_* $name] &&
        ![regexp $excluded_pattern $name] && ![dict exists $chained $name]} {
      incr missing
      if {$missing <= 5} {
        fail "$name is in no chain"
      }
    }
  }
  if {$missing == 0} {
    pass "every scan flop outside the held registers and spares is in a chain"
  } elseif {$missing > 5} {
    fail "[expr {$missing - 5}] more scan flops in no chain"
  }
}

# Check the routing layers
set settings_text [read [open $settings_file]]
if {[regexp {MIN_ROUTING_LAYER\s*\??=\s*(\S+)} $settings_text -> lowest] && $lowest eq "Metal1" &&
    [regexp {MAX_ROUTING_LAYER\s*\??=\s*(\S+)} $settings_text -> highest] && $highest eq "Metal5"} {
  pass "signal routing on Metal1 to Metal5"
} else {
  fail "routing layers in $settings_file are not Metal1 to Metal5"
}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  if {[$block findTrackGrid [[ord::get_db_tech] findLayer $layer]] eq "NULL"} {
    fail "no routing tracks on $layer"
  }
}

# Report the verdict
if {$failures == 0} {
  puts "check_floorplan: PASS"
  exit 0
}
puts "check_floorplan: FAIL with $failures failures"
exit 1
