# Changed paths of the row-stripe ECO

# Load one corner and one mode
# As in the flow's corner reports, a session holds one corner, and the routed layout is
# extracted here with the kit's rules and read at sign-off's capacitance scale.
set_thread_count $::env(BEAS_THREADS)
set corner $::env(BEAS_CORNER)
set mode $::env(BEAS_ECO_MODE)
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
set database $::env(BEAS_ECO_DB)
read_db $database
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
source $::env(BEAS_ROOT)/flow/parasitics.tcl
set_signoff_rc [list $corner {}]
set spef $::env(BEAS_ECO_SPEF)
if {![file exists $spef]} {
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
  write_spef $spef
}
read_signoff_spef $spef $corner
set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
read_sdc $::env(BEAS_ROOT)/constraints/beas_tg_$mode.sdc
set block [ord::get_db_block]

# Find the registers around the pattern register
proc find_register {pattern} {
  foreach cell [get_cells *] {
    if {[regexp $pattern [get_full_name $cell]] && [[[sta::sta_to_db_inst $cell] getMaster] isSequential]} {
      return $cell
    }
  }
  error "beas_tg: no register matches $pattern"
}
set pattern_register [find_register {^u_core\.u_mbist\.bist_pattern\\?\[0\\?\]}]
set element_register [find_register {^u_core\.u_mbist\.element\\?\[0\\?\]}]
set address_register [find_register {^u_core\.u_mbist\.address\\?\[0\\?\]}]

# Write the worst path of each changed connection
set report [open $::env(BEAS_ECO_REPORT) w]
puts $report "[file tail $database], $mode mode at the $corner corner"
set delay [expr {$corner eq "slow" ? "max" : "min"}]
puts $report [format "%s worst %.3f ns in the mode" $delay [sta::worst_slack -$delay]]
foreach {label options} [list \
    "into the pattern register" [list -to [get_pins -of_objects $pattern_register -filter "lib_pin_name == D"]] \
    "from element\[0\]" [list -from $element_register] \
    "from address\[0\]" [list -from $address_register]] {
  set paths [find_timing_paths -path_delay $delay {*}$options -group_path_count 1]
  if {[llength $paths] == 0} {
    puts $report "$label: no constrained path"
    continue
  }
  set path [lindex $paths 0]
  puts $report [format "%-28s %8.3f ns  %s -> %s" $label [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $report
report_checks -path_delay $delay -to [get_pins -of_objects $pattern_register -filter "lib_pin_name == D"] -fields {slew cap fanout} \
  -format full_clock_expanded > $::env(BEAS_ECO_REPORT).path
puts [exec cat $::env(BEAS_ECO_REPORT)]
