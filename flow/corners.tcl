# Two-corner session setup

set stage_start [clock seconds]
set_thread_count $::env(BEAS_THREADS)

# Read the slow and fast views
# The kit's fast SRAM view is characterised at -55 C, against -40 C for the cells and pads.
set kit_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set io_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
define_corners slow fast
read_liberty -corner slow $kit_lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $io_lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty -corner fast $kit_lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $io_lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
foreach size {256x64 256x32 256x16} {
  read_liberty -corner slow $sram_lib/RM_IHPSG13_1P_${size}_c2_bm_bist_slow_1p08V_125C.lib
  read_liberty -corner fast $sram_lib/RM_IHPSG13_1P_${size}_c2_bm_bist_fast_1p32V_m55C.lib
}

puts "beas_tg: reading $stage_input"
read_db $::env(BEAS_BUILD)/$stage_input
read_sdc $::env(BEAS_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
source [file dirname [info script]]/parasitics.tcl
set_signoff_rc {slow slow fast fast}
set block [ord::get_db_block]

# Bar the cells that the platform keeps out of repair, and the pads
set_dont_use [get_lib_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_IOPad*}]

# Print the worst slack of each corner and check
proc report_corners {label} {
  foreach corner {slow fast} {
    set setup [sta::worst_slack -max -corner $corner]
    set hold [sta::worst_slack -min -corner $corner]
    set setup_total [sta::total_negative_slack -max -corner $corner]
    set hold_total [sta::total_negative_slack -min -corner $corner]
    puts [format "beas_tg: %s %s setup WNS %.3f TNS %.2f hold WNS %.3f TNS %.2f" \
      $label $corner $setup $setup_total $hold $hold_total]
  }
}

# Read the SDC as repair sees it
# With both corners loaded, OpenSTA gives the beat and forwarded clocks a latency that mixes the
# corners (the fast corner read -3.0 ns of hold on every event port that one corner alone reads
# at +2.0 ns), so paths into those clocks are cut in repair sessions and judged one corner at a
# time by report_corner.tcl. With scan_en free, the scan-in pads also reach tclk flops under the
# bclk input delay and the 7 ns crossing bound. That path exists only in shift mode, where it is
# timed at 25 MHz, so it is cut here too.
proc read_repair_constraints {} {
  set ::clock_tree_built 1
  read_sdc $::env(BEAS_SDC)
  set_false_path -to [get_clocks {ev0_beat ev1_beat ev0_clk ev1_clk}]
  set_false_path -from [get_ports {vec_data[*]}] -to [get_clocks tclk]
}

# Lift the case analysis constants for design repair
# repair_design skips nets under case analysis, which left 4.2 ns of slew on the synchronized
# test mode net. The memory test nets behind the MBIST select, which the mbist mode times, are
# freed the same way. The SDC is read again with read_repair_constraints after the repair.
proc lift_repair_constants {} {
  set test_mode_select [get_pins u_core.u_clock_reset.u_bclk_mux.u_cell/S]
  set test_mode_synced [get_pins -of_objects [get_nets -of_objects $test_mode_select] -filter "direction == output"]
  unset_case_analysis $test_mode_synced
  unset_case_analysis [get_pins u_core.u_regs.mbist_select*/Q]
}
