# Floorplan with pad ring and SRAMs

set stage_input 1_synth.odb
source [file dirname [info script]]/open.tcl

# Remove the buffers that ABC leaves and count the cells
set buffers_before [llength [get_cells -hierarchical -filter "ref_name =~ sg13g2_buf_*"]]
remove_buffers
set core_cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] == "CORE"} {
    incr core_cells
  }
}
puts "beas_tg: $buffers_before buffers before removal, $core_cells standard cells after"

# Size the die from the pad ring
# A side holds 21 slots of 80 um plus fillers beside supply pads, inside a 180 um corner
# and a 70 um bond pad with a 70 um seal-ring offset. The core keeps 30 um inside the pads
# for the core ring, and its edges sit on the site grid (0.48 um by 3.78 um).
initialize_floorplan -die_area {0 0 2400 2400} \
  -core_area {349.92 347.76 2049.6 2048.76} \
  -site CoreSite

# Make the pad rows
make_fake_io_site -name IOLibSite -width 1 -height 180
make_fake_io_site -name IOLibCSite -width 180 -height 180
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset 140

# List the pads along each side in pinout order
# West and east run south to north, north and south run west to east. An empty entry is the
# unused slot.
set pad_order(IO_WEST) {
  vdd_w0 iovss_w0 vss_w0
  vec_data_0 vec_data_1 vec_data_2 vec_data_3 vec_data_4 vec_data_5
  vec_data_6 vec_data_7 vec_data_8 vec_data_9 vec_data_10 vec_data_11
  vec_valid bclk vec_stall iovdd_w0 vdd_w1 {}
}
set pad_order(IO_NORTH) {
  vss_n0 iovdd_n0 spi_sck spi_cs_n spi_mosi spi_miso vdd_n0 iovss_n0 vss_n1
  ev1_data_0 ev1_data_1 ev1_data_2 ev1_data_3 ev1_data_4
  ev1_data_5 ev1_data_6 ev1_data_7 ev1_data_8 ev1_data_9
  ev1_clk ev1_data_10
}
set pad_order(IO_EAST) {
  ev0_data_11 ev0_data_12 ev0_data_13 ev0_data_14
  ev0_data_15 ev0_data_16 ev0_data_17 ev0_data_18
  iovdd_e0 vss_e0 iovss_e0 vdd_e0 iovdd_e1
  ev1_data_18 ev1_data_17 ev1_data_16 ev1_data_15
  ev1_data_14 ev1_data_13 ev1_data_12 ev1_data_11
}
set pad_order(IO_SOUTH) {
  iovss_s0 vdd_s0 rst_n test_mode scan_en tclk iovdd_s0 vss_s0 iovss_s1
  ev0_data_0 ev0_data_1 ev0_data_2 ev0_data_3 ev0_data_4
  ev0_data_5 ev0_data_6 ev0_data_7 ev0_data_8 ev0_data_9
  ev0_clk ev0_data_10
}

# Place the pads
# A supply pad never abuts another pad, because some of the kit's supply pads break Cnt.b and
# TV2.b at the shared edge. A 10 um gap on each such side takes a filler. The rest of the
# 1760 um row is split between its two ends, so every gap is a multiple of 5 um and the
# 1 um and 2 um fillers, which break latch-up rule LU.d, are never needed.
set supply_gap 10.0
set row_length 1760.0
set row_start 320.0
foreach row {IO_WEST IO_NORTH IO_EAST IO_SOUTH} {
  set supply_gaps 0
  set previous ""
  foreach pad $pad_order($row) {
    if {$pad ne "" && $previous ne "" && ([regexp {^(io)?v(dd|ss)_} $pad] || [regexp {^(io)?v(dd|ss)_} $previous])} {
      incr supply_gaps
    }
    set previous $pad
  }
  set end_gap [expr {($row_length - 80.0 * [llength $pad_order($row)] - $supply_gap * $supply_gaps) / 2.0}]
  set location [expr {$row_start + $end_gap}]
  set previous ""
  foreach pad $pad_order($row) {
    if {$pad ne "" && $previous ne "" && ([regexp {^(io)?v(dd|ss)_} $pad] || [regexp {^(io)?v(dd|ss)_} $previous])} {
      set location [expr {$location + $supply_gap}]
    }
    if {$pad != ""} {
      set pad_cell [get_cells -quiet u_pad_${pad}.u_cell]
      if {[llength $pad_cell] != 1} {
        error "beas_tg: no pad cell for $pad"
      }
      place_pad -row $row -location $location [get_full_name $pad_cell]
    }
    set location [expr {$location + 80.0}]
    set previous $pad
  }
  puts "beas_tg: $row placed with $end_gap um at each end and $supply_gaps gaps beside supply pads"
}
set pad_cells [get_cells -hierarchical -filter "ref_name =~ sg13g2_IOPad*"]
foreach pad_cell $pad_cells {
  if {![[sta::sta_to_db_inst $pad_cell] isPlaced]} {
    error "beas_tg: pad [get_full_name $pad_cell] has no slot"
  }
}

# Name the ring supplies so that abutment joins them to these nets
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

# Fill the ring and join its supply rails
place_corners sg13g2_Corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000
}
connect_by_abutment
place_bondpad -bond bondpad_70x70 -offset {5.0 -70.0} [lmap pad_cell $pad_cells {get_full_name $pad_cell}]
place_io_terminals */pad
remove_io_rows

# Keep one pin on each pad terminal
# place_io_terminals leaves a second 3 um pin at the pad cell's edge beside the one on the bond
# pad, and the detailed router stops on a terminal with two pins (DRT-0302). The larger pin, on
# the bond pad, stays.
set extra_pins 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set pins [lsort -command {apply {{a b} {
    set box_a [$a getBBox]
    set box_b [$b getBBox]
    expr {[$box_b dx] * [$box_b dy] > [$box_a dx] * [$box_a dy] ? 1 : -1}
  }}} [$bterm getBPins]]
  foreach pin [lrange $pins 1 end] {
    odb::dbBPin_destroy $pin
    incr extra_pins
  }
}
puts "beas_tg: $extra_pins extra pad terminal pins removed"

# Make routing tracks on the cell grid
# The platform's tracks miss the cells' pin grid, so Metal1 to Metal5 use 0.48 um across
# and 0.42 um along.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Find each SRAM by its master and instance path
proc table_macro {path} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match RM_IHPSG13_* [[$inst getMaster] getName]] && [string match *$path.u_macro [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "beas_tg: expected one SRAM at $path, found [llength $found]"
  }
  return $found
}

# Place the SRAMs
# Each channel's SRAMs form two rows in the west half of its side, all pins facing the
# centre line. The two SRAMs of the inner row stand 9.6 um apart, two halos, so no row is left
# between them. The outer row sits flush with the core corner. The inner row stands 110 um
# off the west core edge, which keeps the vector receiver and stall flop beside their pads,
# and its top edge lies 0.8 um above a multiple of 6.9 um, which leaves a channel of over
# 40 um for the outer row's address and read registers.
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / 1000.0}]
set core_bottom [expr {[$core yMin] / 1000.0}]
set core_top [expr {[$core yMax] / 1000.0}]
set core_middle [expr {([$core yMin] + [$core yMax]) / 2000.0}]
set sram_height 118.78
set inner_left [expr {$core_left + 110.0}]
set south_inner [expr {627.9 + 0.8 - $sram_height}]
set north_inner [expr {1883.7 + 0.8 - $sram_height}]

proc place_table {path x y orient} {
  set inst [table_macro $path]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu / 5) * 5}] [expr {round($y * $dbu / 5) * 5}]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts "beas_tg: [$inst getName] at [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] $orient"
}

# Channel 0 faces north from the south edge
place_table u_core.u_tables.u_ch0_offset_a $core_left $core_bottom MX
place_table u_core.u_tables.u_ch0_offset_b $inner_left $south_inner MX
place_table u_core.u_tables.u_ch0_format [expr {$inner_left + 416.64 + 9.6}] $south_inner MX

# Channel 1 faces south from the north edge
place_table u_core.u_tables.u_ch1_offset_a $core_left [expr {$core_top - $sram_height}] R0
place_table u_core.u_tables.u_ch1_offset_b $inner_left $north_inner R0
place_table u_core.u_tables.u_ch1_format [expr {$inner_left + 416.64 + 9.6}] $north_inner R0

# Put the period table at the west centre beside the prefetch
place_table u_core.u_tables.u_period $inner_left [expr {$core_middle - $sram_height / 2.0}] R0

# Cut the rows under the SRAMs with a halo
# The halo of one row and ten sites keeps cells off the macro edges, where the pins need
# room for their repair buffers.
cut_rows -halo_width_x 4.8 -halo_width_y 3.78

# Tie off constants with separate cells near their loads
repair_tie_fanout -separation 10 -max_fanout 8 sg13g2_tielo/L_LO
repair_tie_fanout -separation 10 -max_fanout 8 sg13g2_tiehi/L_HI

write_db $::env(BEAS_BUILD)/2_floorplan.odb
puts "beas_tg: floorplan written after [expr {[clock seconds] - $stage_start}] s"
