# Stage session setup

set stage_start [clock seconds]
set_thread_count $::env(BEAS_THREADS)

# Read the slow corner, where setup is signed off
set kit_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $kit_lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach size {256x64 256x32 256x16} {
  read_liberty $sram_lib/RM_IHPSG13_1P_${size}_c2_bm_bist_slow_1p08V_125C.lib
}

puts "beas_tg: reading $stage_input"
read_db $::env(BEAS_BUILD)/$stage_input
read_sdc $::env(BEAS_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
source [file dirname [info script]]/parasitics.tcl
set_signoff_rc {slow {}}
set block [ord::get_db_block]
