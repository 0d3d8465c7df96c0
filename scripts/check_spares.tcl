# Spare cell check

set database $::env(BEAS_CHECK_DB)
set share_low 0.8
set share_high 1.5
set reach 150.0
set failures 0

proc fail {message} {
  global failures
  incr failures
  puts "check_spares: FAIL $message"
}

# Read the libraries and the database
set_thread_count 4
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach size {256x64 256x32 256x16} {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_slow_1p08V_125C.lib
}
if {![file readable $database]} {
  puts "check_spares: FAIL cannot read $database"
  exit 1
}
puts "check_spares: reading $database"
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sort the standard cells
# Ties hold the spare inputs low and are counted with the logic, not as spares.
set cells 0
set candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![string match CORE* [$master getType]] || [string match sg13g2_fill_* $name] || [string match sg13g2_decap_* $name]} {
    continue
  }
  incr cells
  if {[regexp {^spare_(\d+)_} [$inst getName] -> index] && ![string match sg13g2_tie* $name]} {
    lappend candidates [list $index $inst]
  }
}

# Set apart the spare cells that an ECO has taken into use
# A spare counts only while every input is on a tie net and no output drives a load. A cell in use
# must be named in BEAS_SPARES_IN_USE, so an unplanned connection still fails.
set spares {}
set clusters [dict create]
set in_use [dict create]
set untied 0
set used 0
foreach candidate $candidates {
  lassign $candidate index inst
  set inputs {}
  set outputs {}
  set open 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal]} {
      if {$net eq "NULL"} {
        incr untied
        set open 1
        fail "[$inst getName]/$pin is not tied off"
        continue
      }
      set tied 0
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
          set tied 1
        }
      }
      if {!$tied} {
        incr untied
        lappend inputs "$pin on [$net getName]"
      }
    } elseif {[$iterm isOutputSignal] && $net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      incr used
      lappend outputs "$pin drives [$net getName]"
    }
  }
  set pins [concat [lsort $inputs] [lsort $outputs]]
  if {[llength $pins] > 0} {
    dict set in_use [$inst getName] $pins
  } elseif {!$open} {
    lappend spares $inst
    dict lappend clusters $index $inst
  }
}

set share [expr {$cells ? 100.0 * [llength $spares] / $cells : 0.0}]
puts [format "check_spares: %d spare gates and flops in %d clusters, %d standard cells without fill and decap, %.2f%%" \
  [llength $spares] [dict size $clusters] $cells $share]
if {$share < $share_low || $share > $share_high} {
  fail [format "spare share %.2f%% outside %.1f%% to %.1f%%" $share $share_low $share_high]
}

# Check the cluster contents
set flop_clusters 0
dict for {index members} $clusters {
  set flops 0
  foreach inst $members {
    if {[[$inst getMaster] isSequential]} {
      incr flops
    }
  }
  if {$flops == 0 || $flops == [llength $members]} {
    fail "cluster spare_$index lacks a gate or a flop"
  } else {
    incr flop_clusters
  }
}
puts "check_spares: $flop_clusters clusters hold both gates and flops"

# Check the cells in use against the expected list
puts "check_spares: $untied untied inputs, $used used outputs"
set expected [expr {[info exists ::env(BEAS_SPARES_IN_USE)] ? $::env(BEAS_SPARES_IN_USE) : {}}]
dict for {name pins} $in_use {
  puts "check_spares: in use $name: [join $pins {, }]"
  if {$name ni $expected} {
    fail "$name is in use, but BEAS_SPARES_IN_USE does not name it"
  }
}
foreach name $expected {
  if {![dict exists $in_use $name]} {
    fail "$name is named in BEAS_SPARES_IN_USE, but is not a spare cell in use"
  }
}
if {[dict size $in_use] > 0} {
  puts "check_spares: [dict size $in_use] spare cells in use, not counted as spares"
}

# Measure each flop's distance to the nearest spare
set points {}
foreach inst $spares {
  set box [$inst getBBox]
  lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
set farthest 0.0
set farthest_name ""
set beyond 0
set flops 0
foreach register [all_registers -edge_triggered] {
  set inst [sta::sta_to_db_inst $register]
  if {[[$inst getMaster] isBlock] || [string match spare_* [$inst getName]]} {
    continue
  }
  incr flops
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set nearest 1e12
  foreach point $points {
    lassign $point px py
    set distance [expr {hypot($x - $px, $y - $py) / $dbu}]
    if {$distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest > $farthest} {
    set farthest $nearest
    set farthest_name [$inst getName]
  }
  if {$nearest > $reach} {
    incr beyond
  }
}
puts [format "check_spares: %d flops, farthest %.1f um from a spare (%s), %d beyond %.0f um" \
  $flops $farthest $farthest_name $beyond $reach]
if {$flops == 0} {
  fail "no flops found"
}
if {$beyond > 0} {
  fail "$beyond flops farther than $reach um from a spare cluster"
}

# Report the verdict
if {$failures == 0} {
  puts "check_spares: PASS"
  exit 0
}
puts "check_spares: FAIL with $failures failures"
exit 1
