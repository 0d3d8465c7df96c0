# Supply wire and via dump

set database $::env(BEAS_CHECK_DB)
set output $::env(BEAS_SHAPES_FILE)
if {![file readable $database]} {
  puts "supply_shapes: FAIL cannot read $database"
  exit 1
}
puts "supply_shapes: reading $database"
read_db $database
set block [ord::get_db_block]
set channel [open $output w]
puts $channel "units\t[$block getDbUnitsPerMicron]"

# Write wires, via enclosures and cut counts
# A via's boxes are relative to its origin, so each one is moved to the via's place.
set count 0
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts "supply_shapes: FAIL no net $name"
    exit 1
  }
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} {
        puts $channel [join [list wire $name [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \t]
        incr count
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      lassign [$box getViaXY] x y
      set cuts 0
      set cut_layer ""
      foreach shape [$via getBoxes] {
        set layer [$shape getTechLayer]
        if {[$layer getType] eq "CUT"} {
          incr cuts
          set cut_layer [$layer getName]
        } else {
          puts $channel [join [list wire $name [$layer getName] [expr {$x + [$shape xMin]}] \
            [expr {$y + [$shape yMin]}] [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}]] \t]
        }
      }
      puts $channel [join [list via $name $cut_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] $cuts] \t]
      incr count
    }
  }
}
# Write the outlines of SRAMs and pads
# Their own supply pins carry current that the solver spreads over pin shapes, which belong to
# the macro or pad views rather than to the grid.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isPad]} {
    set box [$inst getBBox]
    puts $channel [join [list macro [$inst getName] [$master getName] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \t]
  }
}
# Write the standard cells' own supply pin shapes
# The solver ties each cell's current to a node on the cell's pin, which is the kit's own layout
# rather than a grid wire. Row cells are only ever placed in R0, MX, MY or R180.
set pin_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isPad]} {
    continue
  }
  set box [$inst getBBox]
  set left [$box xMin]
  set bottom [$box yMin]
  set width [$master getWidth]
  set height [$master getHeight]
  set orient [$inst getOrient]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        set layer [$shape getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
          continue
        }
        lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] x0 y0 x1 y1
        if {$orient in {MY R180}} {
          lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
        }
        if {$orient in {MX R180}} {
          lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
        }
        puts $channel [join [list cellpin [$inst getName] [$layer getName] \
          [expr {$left + $x0}] [expr {$bottom + $y0}] [expr {$left + $x1}] [expr {$bottom + $y1}]] \t]
        incr pin_count
      }
    }
  }
}
close $channel
puts "supply_shapes: $count wires and vias and $pin_count cell supply pin shapes written to $output"
