# Spare cell map

set database $::env(BEAS_SPARE_DB)
set map_file $::env(BEAS_SPARE_MAP)
if {![file readable $database]} {
  puts "spare_map: FAIL cannot read $database"
  exit 1
}
puts "spare_map: reading $database"
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set digest [lindex [exec sha256sum $database] 0]

# Gather the clusters
# A cluster is every instance named spare_N_*, its tie cell included.
set clusters [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_} [$inst getName] -> index]} {
    dict lappend clusters $index $inst
  }
}
if {[dict size $clusters] == 0} {
  puts "spare_map: FAIL no spare clusters in $database"
  exit 1
}

# Describe what drives a spare input
proc input_source {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return "open"
  }
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal]} {
      set master [[$driver getInst] getMaster]
      if {[string match sg13g2_tie* [$master getName]]} {
        return "tied by [[$driver getInst] getName] on [$net getName]"
      }
      return "in use on [$net getName]"
    }
  }
  return "in use on [$net getName]"
}

# Tell whether an output drives a load
proc output_load {iterm} {
  set net [$iterm getNet]
  if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
    return [$net getName]
  }
  return ""
}

# Build one row per cluster
# A cell counts as a spare only while every input is tied and no output drives a load. A cell that
# an ECO has taken into use still counts towards the cluster's position but is listed apart.
set rows {}
set used_rows {}
set cell_total 0
set gate_total 0
set held_gates 0
set held_flops 0
set used_inputs 0
set used_outputs 0
foreach index [lsort -integer [dict keys $clusters]] {
  set x_min 1e12
  set y_min 1e12
  set x_max -1e12
  set y_max -1e12
  set kinds [dict create]
  set sources [dict create]
  foreach inst [dict get $clusters $index] {
    set box [$inst getBBox]
    set x_min [expr {min($x_min, [$box xMin])}]
    set y_min [expr {min($y_min, [$box yMin])}]
    set x_max [expr {max($x_max, [$box xMax])}]
    set y_max [expr {max($y_max, [$box yMax])}]
    set master [$inst getMaster]
    if {[string match sg13g2_tie* [$master getName]]} {
      continue
    }
    set masters([$master getName]) $master
    set inputs {}
    set outputs {}
    set in_use 0
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isInputSignal] || ([$iterm getIoType] eq "INPUT" && [$iterm getSigType] eq "CLOCK")} {
        set source [input_source $iterm]
        lappend inputs [list $pin $source]
        if {![string match {tied by *} $source]} {
          incr used_inputs
          set in_use 1
        }
      } elseif {[$iterm isOutputSignal] && [output_load $iterm] ne ""} {
        incr used_outputs
        set in_use 1
        lappend outputs "$pin on [output_load $iterm]"
      }
    }
    set kind [string range [$master getName] 7 end]
    if {$in_use} {
      set pins {}
      foreach input [lsort -index 0 $inputs] {
        lassign $input pin source
        if {[string match {tied by *} $source]} {
          lappend pins "$pin tied"
        } else {
          lappend pins "$pin [string map {{in use on} on} $source]"
        }
      }
      if {[llength $outputs] == 0} {
        lappend outputs none
      }
      lappend used_rows [list [$inst getName] $kind [join $pins ", "] [join [lsort $outputs] ", "]]
      continue
    }
    dict incr kinds $kind
    incr cell_total
    if {[$master isSequential]} {
      incr held_flops [$inst isDoNotTouch]
    } else {
      incr gate_total
      incr held_gates [$inst isDoNotTouch]
    }
    foreach input $inputs {
      dict incr sources [lindex $input 1]
    }
  }
  set contents {}
  foreach kind [lsort -dictionary [dict keys $kinds]] {
    set count [dict get $kinds $kind]
    lappend contents [expr {$count == 1 ? $kind : "$count x $kind"}]
  }
  set ties [lmap {source count} $sources {expr {"$count $source"}}]
  lappend rows [list spare_$index \
    [format %.1f [expr {($x_min + $x_max) / 2.0 / $dbu}]] \
    [format %.1f [expr {($y_min + $y_max) / 2.0 / $dbu}]] \
    [join $contents ", "] [join $ties ", "]]
}
puts "spare_map: [llength $rows] clusters, $cell_total spare cells, $used_inputs inputs and $used_outputs outputs in use"
set used_rows [lsort -dictionary -index 0 $used_rows]
if {[llength $used_rows] > 0} {
  puts "spare_map: [llength $used_rows] cells in use: [join [lmap row $used_rows {lindex $row 0}] {, }]"
}

# Write a simple table sized to its widest entries
proc write_table {channel header rows} {
  set widths [lmap cell $header {string length $cell}]
  foreach row $rows {
    set widths [lmap width $widths cell $row {expr {max($width, [string length $cell])}}]
  }
  set rule [join [lmap width $widths {string repeat = $width}] " "]
  puts $channel $rule
  foreach row [linsert $rows 0 $header] {
    puts $channel [string trimright [join [lmap width $widths cell $row {format %-${width}s $cell}] " "]]
    if {$row eq $header} {
      puts $channel $rule
    }
  }
  puts $channel $rule
}

# List the pins of each spare cell kind
set kind_rows {}
foreach name [lsort -dictionary [array names masters]] {
  set inputs {}
  set outputs {}
  foreach mterm [$masters($name) getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      lappend inputs [$mterm getName]
    } else {
      lappend outputs [$mterm getName]
    }
  }
  lappend kind_rows [list $name [join [lsort $inputs] ", "] [join [lsort $outputs] ", "]]
}

set map [open $map_file w]
puts $map ".. Generated by scripts/spare_map.tcl (make spare-map) from 6_final.odb. Do not edit."
puts $map ""
puts $map "Spare cells"
puts $map "==========="
puts $map ""
set unused [expr {[llength $used_rows] > 0 ? "unused " : ""}]
puts $map "The final database (``6_final.odb``, sha256 ``[string range $digest 0 15]``) holds [llength $rows] spare"
puts $map "clusters with $cell_total ${unused}gates and flops. Each cluster is placed around its own tie cell"
puts $map "(``spare_N_tie``, ``sg13g2_tielo``), and every input of its cells, the flop's clock and reset"
puts $map "included, is tied low through the net ``spare_N_low``. The flop is therefore held in reset."
if {$used_inputs == 0 && $used_outputs == 0} {
  puts $map "No spare output drives a load."
} else {
  puts $map "An ECO has taken [llength $used_rows] of the cells into use. They no longer count as spares and are"
  puts $map "listed apart under Cells in use, with the nets of their pins."
}
puts $map ""
if {$held_gates == $gate_total && $held_flops == 0} {
  puts $map "The gates and the tie nets carry ``dont_touch``, so repair leaves them alone. The flops do not,"
  puts $map "because a ``dont_touch`` flop stops the clock tree builder."
} else {
  puts $map "$held_gates of $gate_total spare gates and $held_flops spare flops carry ``dont_touch``."
}
puts $map ""
write_table $map {Cell Inputs Outputs} $kind_rows
puts $map ""
puts $map "Clusters"
puts $map "--------"
puts $map ""
puts $map "The position is the centre of the cluster's cells in um, from the lower left corner of the die."
puts $map "The cells are named without the kit's ``sg13g2_`` prefix."
if {[llength $used_rows] == 0} {
  puts $map "The last column counts the inputs on each tie and names any input that an ECO has taken into use"
  puts $map "with its new net."
} else {
  puts $map "The last column counts the inputs on each tie. The cells in use are left out of both of the last"
  puts $map "columns."
}
puts $map ""
write_table $map {Cluster {X (um)} {Y (um)} Cells Inputs} $rows

# List the cells in use with the net of each pin
if {[llength $used_rows] > 0} {
  puts $map ""
  puts $map "Cells in use"
  puts $map "------------"
  puts $map ""
  puts $map "Each input that an ECO has taken into use is given with its new net, and each output that drives a"
  puts $map "load with its net. An input left on its tie net is marked as tied."
  puts $map ""
  write_table $map {Instance Cell Inputs Outputs} $used_rows
}
close $map
puts "spare_map: wrote $map_file"
