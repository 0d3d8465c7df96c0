# Hand-off views of the final database

# Load one corner only
# With several corners in one session, the fast timing model takes the slow clock-to-output, so
# each corner's views are written in a session of their own.
set_thread_count $::env(BEAS_THREADS)
set corner $::env(BEAS_CORNER)
set views $::env(BEAS_BUILD)/views
file mkdir $views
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
read_db $::env(BEAS_BUILD)/6_final.odb
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
read_sdc $::env(BEAS_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# Write the netlist, abstract and constraints once
if {$corner eq "slow"} {
  write_verilog $views/beas_tg.v
  write_verilog -include_pwr_gnd $views/beas_tg_pg.v
  write_abstract_lef -bloat_occupied_layers $views/beas_tg.lef
  write_sdc -no_timestamp $views/beas_tg_func.sdc
}

# Extract the wires and write the corner's parasitics and timing model
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
write_spef $views/beas_tg_$corner.spef
write_timing_model -library_name beas_tg_$corner $views/beas_tg_$corner.lib
puts "beas_tg: $corner views written to $views"
