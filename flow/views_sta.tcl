# Hand-off views read back in OpenSTA

set views $::env(BEAS_BUILD)/views
set step $::env(BEAS_VIEW_STEP)

# Read each timing model alone
if {$step eq "liberty"} {
  foreach corner {slow typ fast} {
    read_liberty $views/beas_tg_$corner.lib
    set library [sta::find_liberty beas_tg_$corner]
    if {$library eq "NULL"} {
      error "beas_tg_$corner.lib holds no library beas_tg_$corner"
    }
    set cell [$library find_liberty_cell beas_tg]
    if {$cell eq "NULL"} {
      error "beas_tg_$corner.lib holds no cell beas_tg"
    }
    set pins [llength [get_lib_pins beas_tg_$corner/beas_tg/*]]
    set arcs [llength [$cell timing_arc_sets]]
    puts "views_sta: beas_tg_$corner.lib reads as library beas_tg_$corner, cell beas_tg, $pins pins, $arcs timing arc sets"
    if {$arcs == 0} {
      error "beas_tg_$corner.lib has no timing arcs"
    }

    # List the outputs that the model leaves without an arc
    # write_timing_model gave no arc to the event bus outputs, which the beat clocks generated
    # inside the block launch, so such outputs are listed rather than failed.
    set reached [dict create]
    foreach arc_set [$cell timing_arc_sets] {
      dict set reached [[$arc_set to] name] 1
    }
    set bare {}
    foreach pin [get_lib_pins beas_tg_$corner/beas_tg/*] {
      set port_name [get_name $pin]
      if {![$pin is_bus] && [sta::liberty_port_direction $pin] eq "output" && ![dict exists $reached $port_name]} {
        lappend bare $port_name
      }
    }
    if {[llength $bare]} {
      set groups [lsort -unique [lmap port_name $bare {regsub {\[\d+\]$} $port_name {[*]}}]]
      puts "views_sta: beas_tg_$corner.lib has no arc to [llength $bare] outputs ([join $groups {, }])"
    }
  }
  exit
}

# Time the netlist at slow in one mode
set kit_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $kit_lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach size {256x64 256x32 256x16} {
  read_liberty $sram_lib/RM_IHPSG13_1P_${size}_c2_bm_bist_slow_1p08V_125C.lib
}

# Link the netlist
# The bond pads, corners and I/O fillers have no timing view and are linked as black boxes.
read_verilog $views/beas_tg.v
link_design beas_tg
read_spef $views/beas_tg_slow.spef

# Read the loads in the SDC's own units
# Sign-off writes its SDC after set_cmd_units -capacitance fF, and the file carries no unit line.
set_cmd_units -capacitance fF -resistance kohm
read_sdc $views/beas_tg_$step.sdc
set_cmd_units -capacitance pF -resistance kohm

# Compare the worst setup slack with sign-off's
set setup [sta::worst_slack_cmd max]
set signoff_setup $::env(BEAS_VIEW_SIGNOFF_SLACK)
set difference [expr {$setup * 1e9 - $signoff_setup}]
puts [format "views_sta: %-5s slow setup WNS %.4f ns, sign-off %.4f ns, difference %+.4f ns" \
  $step [expr {$setup * 1e9}] $signoff_setup $difference]
if {abs($difference) > 0.005} {
  error "the views time $step setup $difference ns away from sign-off"
}
