# Hand-off views read back in OpenSTA

set views $::env(BEAS_BUILD)/views
set step $::env(BEAS_VIEW_STEP)

# Load one corner only
# A timing model is read against the netlist of its own corner, and the modes are timed at slow.
# The kit's fast SRAM view is characterised at -55 C, against -40 C for the cells and pads.
set corners {
  slow {slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
  typ  {typ_1p20V_25C   sg13g2_io_typ_1p2V_3p3V_25C   typ_1p20V_25C}
  fast {fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
set corner slow
if {$step eq "liberty"} {
  set corner $::env(BEAS_VIEW_CORNER)
}
lassign [dict get $corners $corner] kit_corner io_view sram_corner
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$kit_corner.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/$io_view.lib
foreach size {256x64 256x32 256x16} {
  read_liberty $sram_lib/RM_IHPSG13_1P_${size}_c2_bm_bist_$sram_corner.lib
}

# Read the corner's timing model
if {$step eq "liberty"} {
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

  # Fail on any output without an arc from an input
  # The clock tree path arcs of a clock pin have no from pin.
  set sources [dict create]
  foreach arc_set [$cell timing_arc_sets] {
    set from [$arc_set from]
    if {$from ne "NULL" && [sta::liberty_port_direction $from] eq "input"} {
      set edges [lsort -unique [lmap arc [$arc_set timing_arcs] {$arc from_edge_name}]]
      dict lappend sources [[$arc_set to] name] [list [$from name] [$arc_set role] $edges]
    }
  }
  set bare {}
  set event_outputs {}
  foreach pin [get_lib_pins beas_tg_$corner/beas_tg/*] {
    set port_name [get_name $pin]
    if {[$pin is_bus] || [sta::liberty_port_direction $pin] ne "output"} {
      continue
    }
    if {![dict exists $sources $port_name]} {
      lappend bare $port_name
    } elseif {[string match ev* $port_name]} {
      lappend event_outputs $port_name
    }
  }
  if {[llength $bare]} {
    error "beas_tg_$corner.lib has no arc from an input to [llength $bare] outputs ([join $bare {, }])"
  }

  # Check that every event output is launched from tclk
  # The event data leave on a rising edge of tclk and the forwarded clocks on a falling edge.
  foreach port_name $event_outputs {
    set edge rise
    if {[string match ev*_clk $port_name]} {
      set edge fall
    }
    if {[dict get $sources $port_name] ne [list [list tclk "Reg Clk to Q" $edge]]} {
      error "beas_tg_$corner.lib relates $port_name by [dict get $sources $port_name], not by a $edge of tclk"
    }
  }
  puts "views_sta: beas_tg_$corner.lib relates all [llength $event_outputs] event outputs to tclk"
}

# Link the netlist
# The bond pads, corners and I/O fillers have no timing view and are linked as black boxes.
read_verilog $views/beas_tg.v
link_design beas_tg
read_spef $views/beas_tg_$corner.spef

# Time the event outputs in the netlist
# The netlist is timed with the model's own SDC and no derates, which is how write_timing_model
# measures its arcs. Each delay is taken from the edge of tclk that launches it, which is the beat
# clock's rise for the data and the forwarded clock's own edges for ev0_clk and ev1_clk.
if {$step eq "liberty"} {
  read_sdc $::env(BEAS_BUILD)/logs/views_model_$corner.sdc
  unset_timing_derate
  sta::worst_slack_cmd max
  set netlist [dict create]
  set loads [dict create]
  foreach port_name $event_outputs {
    regexp {^ev(\d)_(data|clk)} $port_name -> channel kind
    if {$kind eq "data"} {
      set rise_edge [sta::time_sta_ui [lindex [[get_clocks ev${channel}_beat] waveform] 0]]
      set fall_edge $rise_edge
    } else {
      lassign [lmap edge [[get_clocks ev${channel}_clk] waveform] {sta::time_sta_ui $edge}] rise_edge fall_edge
    }
    set pin [sta::get_port_pin [get_ports $port_name]]
    foreach min_max {max min} {
      dict set netlist $port_name $min_max [list \
        [expr {[get_property $pin arrival_${min_max}_rise] - $rise_edge}] \
        [expr {[get_property $pin arrival_${min_max}_fall] - $fall_edge}]]
    }
    dict set loads $port_name [sta::capacitance_sta_ui [sta::port_ext_pin_cap [get_ports $port_name] max]]
  }
  set period [get_property [get_clocks tclk] period]

  # Time the same outputs through the model
  # The model sits alone in a wrapper, clocked from its tclk pin with the netlist's period and loaded
  # as the netlist is. The clock is propagated, because OpenSTA takes an ideal clock to arrive at the
  # registers inside a model and would take the model's clock tree path off each arc.
  set wrapper $::env(BEAS_BUILD)/logs/views_model_top_$corner.v
  set wrapper_file [open $wrapper w]
  puts $wrapper_file "module beas_tg_model_top (tclk, ev0_data, ev0_clk, ev1_data, ev1_clk);"
  puts $wrapper_file "  input tclk;"
  puts $wrapper_file "  output \[18:0\] ev0_data;"
  puts $wrapper_file "  output ev0_clk;"
  puts $wrapper_file "  output \[18:0\] ev1_data;"
  puts $wrapper_file "  output ev1_clk;"
  puts $wrapper_file "  beas_tg u_model (.tclk(tclk), .ev0_data(ev0_data), .ev0_clk(ev0_clk), .ev1_data(ev1_data), .ev1_clk(ev1_clk));"
  puts $wrapper_file "endmodule"
  close $wrapper_file
  read_verilog $wrapper
  link_design beas_tg_model_top
  if {[llength [get_cells -hierarchical *]] != 1} {
    error "the wrapper links beas_tg as a netlist, not as the timing model"
  }
  create_clock -name tclk -period $period [get_ports tclk]
  set_propagated_clock [all_clocks]
  dict for {port_name load} $loads {
    set_load -pin_load $load [get_ports $port_name]
  }
  sta::worst_slack_cmd max
  lassign [lmap edge [[get_clocks tclk] waveform] {sta::time_sta_ui $edge}] tclk_rise tclk_fall

  # Compare the arcs with the netlist
  # A Liberty arc holds one delay, the late one, so the model's early delay stands above the
  # netlist's by the netlist's own spread between early and late.
  set worst_late 0.0
  set worst_early 0.0
  foreach port_name $event_outputs {
    set edge $tclk_rise
    if {[string match ev*_clk $port_name]} {
      set edge $tclk_fall
    }
    set pin [sta::get_port_pin [get_ports $port_name]]
    foreach min_max {max min} {
      set model($min_max) [list \
        [expr {[get_property $pin arrival_${min_max}_rise] - $edge}] \
        [expr {[get_property $pin arrival_${min_max}_fall] - $edge}]]
      foreach model_delay $model($min_max) netlist_delay [dict get $netlist $port_name $min_max] {
        set difference [expr {$model_delay - $netlist_delay}]
        if {$min_max eq "max" && abs($difference) > abs($worst_late)} {
          set worst_late $difference
        }
        if {$min_max eq "min" && abs($difference) > abs($worst_early)} {
          set worst_early $difference
        }
      }
    }
    if {$port_name in {ev0_data[0] ev0_data[18] ev1_data[9] ev0_clk ev1_clk}} {
      puts [format "views_sta: %-4s %-12s rise %.4f fall %.4f ns, netlist late %.4f %.4f, early %.4f %.4f ns" \
        $corner $port_name {*}$model(max) {*}[dict get $netlist $port_name max] {*}[dict get $netlist $port_name min]]
    }
  }
  puts [format "views_sta: %-4s %d event arcs against the netlist, late %+.4f ns, early %+.4f ns at worst" \
    $corner [llength $event_outputs] $worst_late $worst_early]
  if {abs($worst_late) > 0.005} {
    error "beas_tg_$corner.lib times an event output $worst_late ns away from the netlist"
  }
  exit
}

# Time the netlist at slow in one mode
read_sdc $views/beas_tg_$step.sdc

# Compare the worst setup slack with sign-off's
set setup [sta::worst_slack_cmd max]
set signoff_setup $::env(BEAS_VIEW_SIGNOFF_SLACK)
set difference [expr {$setup * 1e9 - $signoff_setup}]
set stall_load [sta::capacitance_sta_ui [sta::port_ext_pin_cap [get_ports vec_stall] max]]
puts [format "views_sta: %-5s slow setup WNS %.4f ns, sign-off %.4f ns, difference %+.4f ns, vec_stall load %.3f pF" \
  $step [expr {$setup * 1e9}] $signoff_setup $difference $stall_load]
if {abs($difference) > 0.005} {
  error "the views time $step setup $difference ns away from sign-off"
}
