# Clock trees and post-tree repair

set stage_input 5_2_scan.odb
source [file dirname [info script]]/corners.tcl

# Give each flop on the falling edge its own inverter
repair_clock_inverters

# Take the other tclk sinks off the root
# The tree builder puts the SRAM clock pins, the test clock mux inputs and the MBIST clock
# gate on a separate macro tree that reached them 1.3 ns before the registers at slow. They
# are disconnected here and hung on the register tree once it is built.
set root_net [$block findNet core_tclk]
set held_sinks {}
foreach iterm [$root_net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isOutputSignal] || [string match clkbuf* [$inst getName]]} {
    continue
  }
  set master [$inst getMaster]
  if {[$master isBlock] || [string match sg13g2_mux2* [$master getName]] || [string match sg13g2_slgcp* [$master getName]]} {
    lappend held_sinks $iterm
  }
}
foreach iterm $held_sinks {
  $iterm disconnect
}
puts "beas_tg: [llength $held_sinks] tclk pins held off the tree"

# Build the trees
# The kit's fanout limit of 8 binds clock nets too, so leaf clusters hold at most 8 sinks and
# the trunks are buffered every 150 um. The roots are listed because the MBIST gate is held off
# tclk, and the builder stops with CTS-0065 when it is run twice in one session.
set clock_roots {}
foreach pin {u_pad_tclk.u_cell/p2c u_core.u_clock_reset.u_bclk_mux.u_cell/X u_core.u_clock_reset.u_spi_mux.u_cell/X
    u_core.u_channel0.u_event_out.u_beat_mux.u_cell/X u_core.u_channel1.u_event_out.u_beat_mux.u_cell/X
    u_core.u_mbist.u_clock_gate.u_cell/GCLK} {
  lappend clock_roots [get_full_name [get_nets -of_objects [get_pins $pin]]]
}
estimate_parasitics -placement
clock_tree_synthesis -clk_nets $clock_roots -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 150 -repair_clock_nets -apply_ndr none
puts "beas_tg: trees built after [expr {[clock seconds] - $stage_start}] s"

# Hang the held pins on the register tree
# Each instance gets its own sg13g2_buf_8 beside the nearest leaf buffer that still has room on
# its input net, so it sees the same number of levels as the registers around it.
set leaf_buffers {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf_*core_tclk* [$inst getName]]} {
    lappend leaf_buffers $inst
  }
}
# Take the instances in name order, since handles sort by memory address and would change the tree from run to run
set held_by_name [dict create]
foreach iterm $held_sinks {
  dict set held_by_name [[$iterm getInst] getName] [$iterm getInst]
}
set held_insts [lmap name [lsort [dict keys $held_by_name]] {dict get $held_by_name $name}]
set db [ord::get_db]
foreach inst $held_insts {
  set pins {}
  foreach iterm $held_sinks {
    if {[$iterm getInst] == $inst} {
      lappend pins $iterm
    }
  }
  set pin_box [[lindex $pins 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best ""
  set best_distance 1e12
  foreach leaf $leaf_buffers {
    set parent [[$leaf findITerm A] getNet]
    if {[llength [$parent getITerms]] > 8} {
      continue
    }
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set parent [[$best findITerm A] getNet]
  set name [string map {. _} [$inst getName]]
  set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_8] clkbuf_held_$name]
  set net [odb::dbNet_create $block clknet_held_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm X] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  $buffer setLocation [expr {round($pin_x)}] [expr {round($pin_y)}]
  $buffer setPlacementStatus PLACED
  puts "beas_tg: [$inst getName] hung beside [$best getName], [format %.0f [expr {$best_distance / 1000.0}]] um away"
}

# Split clock nets over the fanout limit
# The tree builder left the SPI clock root buffer with 16 sinks against the kit's limit of 8. Each
# half of the sinks, taken in order across the die, gets its own sg13g2_buf_8, so every sink sees
# the same added stage.
set split_index 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match clkbuf* [[$driver getInst] getName]]} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [list [lindex [[$iterm getInst] getLocation] 1] $iterm]
    }
  }
  if {[llength $loads] <= 8} {
    continue
  }
  set loads [lmap entry [lsort -integer -index 0 $loads] {lindex $entry 1}]
  set half [expr {([llength $loads] + 1) / 2}]
  foreach group [list [lrange $loads 0 [expr {$half - 1}]] [lrange $loads $half end]] {
    set pins [lmap iterm $group {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
    lassign [[[lindex $group 0] getInst] getLocation] x y
    insert_buffer -load_pins $pins -buffer_cell sg13g2_buf_8 -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
      -buffer_name clkbuf_split_$split_index -net_name clknet_split_$split_index
    incr split_index
  }
  puts "beas_tg: [$net getName] with [llength $loads] sinks split in two"
}

global_connect

# Legalize the tree buffers
detailed_placement
check_placement -verbose
write_db $::env(BEAS_BUILD)/6_1_tree.odb

# Time with the tree
read_repair_constraints
estimate_parasitics -placement
report_corners tree

# Delay the board clock at its root
# Extraction reads the bclk tree 0.38 to 0.46 ns earlier than placement estimates do. Without delay
# the west port registers were clocked at 1.00 ns at slow once extracted, under the window, and
# vec_stall missed hold at fast. The window's upper edge is set by vec_stall's setup, which with
# the board driver and the pad's 10 pF load allows about 1.80 ns from the clock source at slow.
# sg13g2_buf_2 cells (about 0.1 ns each) go in after the clock mux until the estimate, taken at
# sign-off's capacitance scale, comes within 0.05 ns of 1.90 ns. Run 11's tree, extracted at
# 1.83 ns on sign-off's basis, left vec_stall 0.08 ns of setup at slow and 0.18 ns of hold at fast,
# so the target sits about 0.05 ns earlier to even them. The whole bclk domain moves together, so
# its own paths keep their skew.
set bclk_port_clocks [get_pins u_core.u_vector_rx.*/CLK]
set bclk_estimate_target 1.90
set mux_box [[$block findInst u_core.u_clock_reset.u_bclk_mux.u_cell] getBBox]
set mux_location [list [expr {[$mux_box xMin] / 1000.0}] [expr {[$mux_box yMin] / 1000.0}]]
set bclk_delay_count 0
while {$bclk_delay_count < 12} {
  set arrivals [lmap pin $bclk_port_clocks {get_property $pin arrival_max_rise}]
  set bclk_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts [format "beas_tg: bclk insertion estimate %.3f ns after %d delay buffers" $bclk_mean $bclk_delay_count]
  if {$bclk_mean >= $bclk_estimate_target - 0.05} {
    break
  }
  set root_net [get_nets -of_objects [get_pins u_core.u_clock_reset.u_bclk_mux.u_cell/X]]
  insert_buffer -net $root_net -buffer_cell sg13g2_buf_2 -location $mux_location \
    -buffer_name clkbuf_bclk_delay_$bclk_delay_count -net_name clknet_bclk_delay_$bclk_delay_count
  incr bclk_delay_count
  estimate_parasitics -placement
}

# Delay the reset release at the beat registers
# The beat clocks reach their registers after the divider and the beat mux, later than the reset
# from the tclk synchronizer, and once extracted removal missed by 0.22 ns at slow and 0.12 ns at
# fast. A delay cell on each reset net into those registers gave +0.32 and +0.11 ns.
set beat_reset_count 0
set loads_by_net [dict create]
foreach pin [get_pins u_core.u_channel*.u_event_out.beat*/RESET_B] {
  dict lappend loads_by_net [get_full_name [get_nets -of_objects $pin]] $pin
}
dict for {net loads} $loads_by_net {
  set box [[sta::sta_to_db_inst [get_cells -of_objects [lindex $loads 0]]] getBBox]
  insert_buffer -load_pins $loads -buffer_cell sg13g2_dlygate4sd3_1 \
    -location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]] \
    -buffer_name beat_reset_delay_$beat_reset_count -net_name beat_reset_delay_$beat_reset_count
  incr beat_reset_count
}
puts "beas_tg: $beat_reset_count beat reset delay cells"

# Drive each SRAM's BIST enable from beside its pin
# Synthesis merged the seven enable registers into one, whose nets run past the SRAMs and read
# 1.33 ns of slew against the pin's 1.0 ns limit once routed. A buffer at each pin keeps the
# long wire on a standard cell input.
foreach pin [get_pins u_core.u_tables.*.u_macro/A_BIST_EN] {
  set box [[sta::sta_to_db_pin $pin] getBBox]
  set name [string map {. _} [get_full_name [get_cells -of_objects $pin]]]
  insert_buffer -load_pins $pin -buffer_cell sg13g2_buf_4 \
    -location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]] \
    -buffer_name bist_enable_$name -net_name bist_enable_$name
}

# Split the table data registers' far loads off their outputs
# Each TABLE_DATA register launches on the falling edge into the register read mux, half a clock
# before read_value captures, and its output also runs to the data pins of all seven SRAMs. The
# SRAM side goes behind its own buffer, so the half-cycle path sees only the nearby mux.
set read_cone [dict create]
foreach cell [get_fanin -to [get_pins u_core.u_regs.read_value*/D] -flat -only_cells] {
  dict set read_cone [get_full_name $cell] 1
}
set split_count 0
foreach register [get_cells {u_core.u_regs.table_data0* u_core.u_regs.table_data1* u_core.u_regs.table_data2* u_core.u_regs.table_data3*}] {
  set output [get_pins -of_objects $register -filter "direction == output"]
  set far_loads {}
  foreach load [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
    if {![dict exists $read_cone [get_full_name [get_cells -of_objects $load]]]} {
      lappend far_loads $load
    }
  }
  if {[llength $far_loads] == 0} {
    continue
  }
  set box [[sta::sta_to_db_inst $register] getBBox]
  insert_buffer -load_pins $far_loads -buffer_cell sg13g2_buf_4 \
    -location [list [expr {[$box xMax] / 1000.0}] [expr {[$box yMin] / 1000.0}]] \
    -buffer_name table_data_split_$split_count -net_name table_data_split_$split_count
  incr split_count
}
puts "beas_tg: $split_count table data outputs split"

# Delay the data into the bclk synchronizers
# In shift the bclk flops take tclk through the bclk mux and its root delay, so the FIFO read
# pointer reached the first synchronizer stages 0.6 ns inside hold at slow with 1.0 ns of bclk
# delay. Three delay cells (about 0.65 ns each at slow) ahead of each first stage cover the larger
# root delay set above and stay far inside the 7 ns crossing bound.
set delay_index 0
foreach pin [get_pins u_core.u_vector_fifo.g_pointer_sync*.u_read_gray_sync.stage0*/D] {
  set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
  foreach step {0 1 2} {
    insert_buffer -load_pins $pin -buffer_cell sg13g2_dlygate4sd3_1 \
      -location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]] \
      -buffer_name sync_hold_delay_$delay_index -net_name sync_hold_delay_$delay_index
    incr delay_index
  }
}
puts "beas_tg: $delay_index hold delay cells ahead of the bclk synchronizers"

# Keep the timing cells through repair
# global_connect skips cells marked dont_touch, so the new cells are joined to the supplies first.
global_connect
foreach inst [$block getInsts] {
  if {[regexp {^(clkbuf_bclk_delay|beat_reset_delay|bist_enable|sync_hold_delay)_} [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# Repair slew, capacitance and fanout behind the new tree
# The margins cover the detours around the SRAMs that routing adds to the placement estimate.
lift_repair_constants
repair_design -slew_margin 20 -cap_margin 25
read_repair_constraints

# Repair setup, then hold with a margin
# Setup reads worse on global routes than on placement, so this repair keeps 0.3 ns in hand.
repair_timing -setup -setup_margin 0.3 -repair_tns 100 -max_passes 20 -skip_buffer_removal
repair_timing -hold -hold_margin 0.05 -setup_margin 0.0 -max_buffer_percent 10
lift_repair_constants
repair_design -slew_margin 20 -cap_margin 25
read_repair_constraints
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement
report_corners repaired
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(BEAS_BUILD)/6_1_cts.odb
puts "beas_tg: clock tree stage written after [expr {[clock seconds] - $stage_start}] s"
