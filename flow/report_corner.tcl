# One-corner timing report

# Load one corner only
# With two corners in one session the beat and forwarded clocks get a latency that mixes them,
# so every stage is also judged here, one corner to a session, as sign-off does.
set_thread_count $::env(BEAS_THREADS)
set corner $::env(BEAS_CORNER)
set kit_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set io_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
if {$corner eq "slow"} {
  read_liberty $kit_lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty $io_lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
  set sram_corner slow_1p08V_125C
} else {
  read_liberty $kit_lib/sg13g2_stdcell_fast_1p32V_m40C.lib
  read_liberty $io_lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
  set sram_corner fast_1p32V_m55C
}
foreach size {256x64 256x32 256x16} {
  read_liberty $sram_lib/RM_IHPSG13_1P_${size}_c2_bm_bist_${sram_corner}.lib
}
read_db $::env(BEAS_BUILD)/$::env(BEAS_REPORT_DB)

# Annotate the wires as sign-off does
# Routed databases are extracted with the kit's rules and read at the corner's capacitance scale,
# globally routed ones use the guides. The wires are annotated ahead of the SDC, as in sign-off,
# because the port budgets take the clock arrivals at the time the SDC is read.
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
source [file dirname [info script]]/parasitics.tcl
set_signoff_rc [list $corner {}]
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  set spef $::env(BEAS_BUILD)/[file rootname $::env(BEAS_REPORT_NAME)].spef
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
  write_spef $spef
  read_signoff_spef $spef $corner
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# Read the SDC as sign-off reads it
# Sign-off holds scan_en at 0 in the functional mode, which the flow leaves free for hold repair.
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
read_sdc $::env(BEAS_SDC)

set report [open $::env(BEAS_BUILD)/$::env(BEAS_REPORT_NAME) w]
puts $report "$::env(BEAS_REPORT_DB) at the $corner corner"

# Write the worst path of each group
foreach delay {max min} {
  puts $report [format "%s worst %.3f ns, total %.3f ns" $delay [sta::worst_slack -$delay] [sta::total_negative_slack -$delay]]
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1] {
    set clock [get_property $path endpoint_clock]
    set clock_name [expr {$clock eq "" ? "none" : [get_name $clock]}]
    puts $report [format "  %-10s %8.3f  %s -> %s" $clock_name [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}

# Check the board-clock insertion at the west port registers
# The window of 1.1 to 1.7 ns at slow comes from the vec_stall setup and hold bounds. Arrivals
# are read as timed, with the 5% late derate, from the bclk port.
set port_clocks [get_pins u_core.u_vector_rx.*/CLK]
set arrivals [lmap pin $port_clocks {get_property $pin arrival_max_rise}]
set earliest [tcl::mathfunc::min {*}$arrivals]
set latest [tcl::mathfunc::max {*}$arrivals]
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts $report [format "bclk insertion at %d port registers: %.3f to %.3f ns, mean %.3f ns" \
  [llength $arrivals] $earliest $latest $mean]
if {$corner eq "slow" && ($earliest < 1.1 || $latest > 1.7 || [llength $arrivals] != 14)} {
  puts $report "bclk insertion outside the window of 1.1 to 1.7 ns"
}

# Write the latencies and the port paths
close $report
report_clock_latency > $::env(BEAS_BUILD)/$::env(BEAS_REPORT_NAME).latency
report_checks -path_delay min_max -group_path_count 3 -format full_clock_expanded \
  -to [get_ports {ev0_data[*] ev1_data[*] vec_stall}] > $::env(BEAS_BUILD)/$::env(BEAS_REPORT_NAME).ports
puts [exec cat $::env(BEAS_BUILD)/$::env(BEAS_REPORT_NAME)]
