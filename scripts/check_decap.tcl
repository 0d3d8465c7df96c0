# Decap in row gaps check

set database $::env(BEAS_CHECK_DB)
set least_sites 4

if {![file readable $database]} {
  puts "check_decap: FAIL cannot read $database"
  exit 1
}
puts "check_decap: reading $database"
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_rows {}
foreach row [$block getRows] {
  if {[[$row getSite] getClass] ne "PAD"} {
    lappend core_rows $row
  }
}
if {[llength $core_rows] == 0} {
  puts "check_decap: FAIL no core rows"
  exit 1
}
set site_width [[[lindex $core_rows 0] getSite] getWidth]
set row_height [[[lindex $core_rows 0] getSite] getHeight]
puts [format "check_decap: %d core rows, site %.2f um, gaps of %d sites (%.2f um) or more are judged" \
  [llength $core_rows] [expr {$site_width / double($dbu)}] $least_sites [expr {$least_sites * $site_width / double($dbu)}]]

# Sort cells into rows by their lower edge
# Logic cells and blockages bound the gaps, and decap and fill are what a gap holds.
set logic [dict create]
set decap [dict create]
set filler [dict create]
set decap_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match CORE* [$master getType]] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set span [list [$box xMin] [$box xMax]]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    if {[string match sg13g2_decap_* [$master getName]]} {
      dict lappend decap $y $span
      incr decap_count
    } elseif {[string match sg13g2_fill_* [$master getName]]} {
      dict lappend filler $y $span
    } else {
      dict lappend logic $y $span
    }
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  foreach row $core_rows {
    set row_box [$row getBBox]
    if {[$box yMin] < [$row_box yMax] && [$box yMax] > [$row_box yMin]} {
      dict lappend logic [$row_box yMin] [list [$box xMin] [$box xMax]]
    }
  }
}
puts "check_decap: $decap_count decap cells placed"

# Find the gaps in each row
# Rows cut by an SRAM share their height with the row beyond it, so each row sees only the spans
# inside its own extent.
proc clip {spans low high} {
  set inside {}
  foreach span $spans {
    lassign $span start end
    if {$end > $low && $start < $high} {
      lappend inside [list [expr {max($start, $low)}] [expr {min($end, $high)}]]
    }
  }
  return $inside
}

proc covered {spans start end} {
  foreach span $spans {
    lassign $span low high
    if {$low < $end && $high > $start} {
      return 1
    }
  }
  return 0
}
set gaps 0
set misses 0
set empty_sites 0
set shown 0
foreach row $core_rows {
  set row_box [$row getBBox]
  set y [$row_box yMin]
  set row_low [$row_box xMin]
  set row_high [$row_box xMax]
  set spans [lsort -integer -index 0 [clip [expr {[dict exists $logic $y] ? [dict get $logic $y] : {}}] $row_low $row_high]]
  set row_decap [clip [expr {[dict exists $decap $y] ? [dict get $decap $y] : {}}] $row_low $row_high]
  set row_filler [clip [expr {[dict exists $filler $y] ? [dict get $filler $y] : {}}] $row_low $row_high]
  set cursor [$row_box xMin]
  lappend spans [list [$row_box xMax] [$row_box xMax]]
  foreach span $spans {
    lassign $span low high
    if {$low - $cursor >= $least_sites * $site_width} {
      incr gaps
      if {![covered $row_decap $cursor $low]} {
        incr misses
        if {$shown < 10} {
          puts [format "check_decap: MISS gap of %d sites at (%.2f, %.2f) holds no decap" \
            [expr {($low - $cursor) / $site_width}] [expr {$cursor / double($dbu)}] [expr {$y / double($dbu)}]]
          incr shown
        }
      }
    }
    if {$high > $cursor} {
      set cursor $high
    }
  }

  # Count sites that nothing covers
  set all [lsort -integer -index 0 [concat [lrange $spans 0 end-1] $row_decap $row_filler]]
  set cursor [$row_box xMin]
  foreach span [concat $all [list [list [$row_box xMax] [$row_box xMax]]]] {
    lassign $span low high
    if {$low > $cursor} {
      incr empty_sites [expr {($low - $cursor) / $site_width}]
    }
    if {$high > $cursor} {
      set cursor $high
    }
  }
}

# Report the verdict
puts "check_decap: $gaps gaps of $least_sites sites or more, $misses without decap, $empty_sites sites covered by no cell"
if {$gaps == 0} {
  puts "check_decap: FAIL no gaps found, which a placed core always has"
  exit 1
}
if {$misses > 0} {
  puts "check_decap: FAIL $misses of $gaps gaps hold no decap"
  exit 1
}
puts "check_decap: PASS"
exit 0
