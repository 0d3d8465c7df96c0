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

# Read one model of the corner
if {$step eq "liberty"} {
  set model $::env(BEAS_VIEW_MODEL)
  set name beas_tg_${corner}_$model
  read_liberty $views/$name.lib
  set library [sta::find_liberty $name]
  if {$library eq "NULL"} {
    error "$name.lib holds no library $name"
  }
  set cell [$library find_liberty_cell beas_tg]
  if {$cell eq "NULL"} {
    error "$name.lib holds no cell beas_tg"
  }
  set pins [llength [get_lib_pins $name/beas_tg/*]]
  set arcs [llength [$cell timing_arc_sets]]
  puts "views_sta: $name.lib reads as library $name, cell beas_tg, $pins pins, $arcs timing arc sets"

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
  set outputs {}
  foreach pin [get_lib_pins $name/beas_tg/*] {
    set port_name [get_name $pin]
    if {[$pin is_bus] || [sta::liberty_port_direction $pin] ne "output"} {
      continue
    }
    if {![dict exists $sources $port_name]} {
      lappend bare $port_name
    } else {
      lappend outputs $port_name
    }
  }
  if {[llength $bare]} {
    error "$name.lib has no arc from an input to [llength $bare] outputs ([join $bare {, }])"
  }

  # Check that every output has one arc from an edge of a clock
  # The event data leave on a rising edge of tclk and the forwarded clocks on a falling edge.
  set launches [dict create]
  set event_count 0
  foreach port_name $outputs {
    set arc_sources [dict get $sources $port_name]
    lassign [lindex $arc_sources 0] clock_port role edge
    if {[llength $arc_sources] != 1 || $role ne "Reg Clk to Q" || $edge ni {rise fall}} {
      error "$name.lib relates $port_name by $arc_sources, not by one edge of a clock"
    }
    if {[string match ev* $port_name]} {
      set event_edge [expr {[string match ev*_clk $port_name] ? "fall" : "rise"}]
      if {$clock_port ne "tclk" || $edge ne $event_edge} {
        error "$name.lib relates $port_name by $arc_sources, not by a $event_edge of tclk"
      }
      incr event_count
    }
    dict set launches $port_name [list $clock_port $edge]
  }
  puts "views_sta: $name.lib relates all $event_count event outputs to tclk and [llength $outputs] outputs in all to a clock edge"

  # Find each input's check against its clock
  # The late model is judged on its setup checks and the early model on its hold checks.
  set role [dict get {late setup early hold} $model]
  set checks [dict create]
  foreach pin [get_lib_pins $name/beas_tg/*] {
    set port_name [get_name $pin]
    if {![$pin is_bus] && [sta::liberty_port_direction $pin] eq "input" && [dict exists $sources $port_name]} {
      set clock_ports [lsort -unique [lmap source [dict get $sources $port_name] {
        if {[lindex $source 1] ne $role} continue
        lindex $source 0
      }]]
      dict set checks $port_name $clock_ports
    }
  }
}

# Link the netlist
# The bond pads, corners and I/O fillers have no timing view and are linked as black boxes.
read_verilog $views/beas_tg.v
link_design beas_tg
read_spef $views/beas_tg_$corner.spef

# Time the outputs in the netlist
# The netlist is timed with the model's own SDC and no derates, which is how the models' arcs were
# measured. Each delay is taken from the clock edge that launches it, which for the event data is
# the beat clock's rise and for ev0_clk and ev1_clk their own edges.
if {$step eq "liberty"} {
  read_sdc $::env(BEAS_BUILD)/logs/views_model_$corner.sdc
  unset_timing_derate
  set min_max [dict get {late max early min} $model]
  sta::worst_slack_cmd max
  set netlist [dict create]
  set loads [dict create]
  set clocks [dict create]
  dict for {port_name launch} $launches {
    lassign $launch clock_port edge
    set clock [get_clocks -quiet $clock_port]
    if {[llength $clock] != 1 || [get_full_name [get_property $clock sources]] ne $clock_port} {
      error "the netlist has no clock on $clock_port, which launches $port_name in $name.lib"
    }
    dict set clocks $clock_port [list [get_name $clock] [get_property $clock period] [lmap time [$clock waveform] {sta::time_sta_ui $time}]]
    if {[regexp {^ev(\d)_(data|clk)} $port_name -> channel kind]} {
      if {$kind eq "data"} {
        set rise_edge [sta::time_sta_ui [lindex [[get_clocks ev${channel}_beat] waveform] 0]]
        set fall_edge $rise_edge
      } else {
        lassign [lmap time [[get_clocks ev${channel}_clk] waveform] {sta::time_sta_ui $time}] rise_edge fall_edge
      }
    } else {
      set rise_edge [lindex [dict get $clocks $clock_port] 2 [expr {$edge eq "fall"}]]
      set fall_edge $rise_edge
    }
    set pin [sta::get_port_pin [get_ports $port_name]]
    foreach bound {max min} {
      dict set netlist $port_name $bound [list \
        [expr {[get_property $pin arrival_${bound}_rise] - $rise_edge}] \
        [expr {[get_property $pin arrival_${bound}_fall] - $fall_edge}]]
    }
    dict set loads $port_name [sta::capacitance_sta_ui [sta::port_ext_pin_cap [get_ports $port_name] max]]
  }

  # Time the inputs' checks in the netlist
  # Every input that the SDC gives an input delay must have a check of the model's kind from that
  # clock. Its slack is taken with a zero input delay and no uncertainty, in the netlist and the
  # model alike. The asynchronous inputs are bounded by set_max_delay alone, so their setup checks
  # in the model have no counterpart here and are not compared.
  set sdc_file [open $::env(BEAS_BUILD)/logs/views_model_$corner.sdc]
  set sdc_lines [split [read $sdc_file] \n]
  close $sdc_file
  set input_clocks [dict create]
  foreach line [lsearch -all -inline -regexp $sdc_lines {^set_input_delay }] {
    if {![regexp {^set_input_delay [-0-9.]+ -clock \[get_clocks \{(\S+)\}\] .*\[get_ports \{(\S+)\}\]$} $line -> clock_name port_name]} {
      error "cannot read the input delay line '$line'"
    }
    dict lappend input_clocks $port_name $clock_name
  }
  if {[dict size $input_clocks] == 0} {
    error "the model's SDC gives no input delay"
  }
  set synchronous [lsort [dict keys $input_clocks]]
  foreach port_name $synchronous {
    set clock [get_clocks [lsort -unique [dict get $input_clocks $port_name]]]
    set clock_port [get_full_name [get_property $clock sources]]
    if {![dict exists $checks $port_name] || [dict get $checks $port_name] ne $clock_port} {
      error "$name.lib has no $role check on $port_name from $clock_port, which the netlist times"
    }
    dict set clocks $clock_port [list [get_name $clock] [get_property $clock period] [lmap time [$clock waveform] {sta::time_sta_ui $time}]]
  }
  set_clock_uncertainty 0 [all_clocks]
  foreach port_name $synchronous {
    set_input_delay 0 -clock [get_clocks [lindex [dict get $clocks [dict get $checks $port_name]] 0]] [get_ports $port_name]
  }
  set netlist_slacks [dict create]
  foreach port_name $synchronous {
    dict set netlist_slacks $port_name [get_property [sta::get_port_pin [get_ports $port_name]] slack_$min_max]
  }

  # Time the same outputs through the model
  # The model sits alone in a wrapper, clocked from its clock pins with the netlist's waveforms and
  # loaded as the netlist is. The clocks are propagated, because OpenSTA takes an ideal clock to
  # arrive at the registers inside a model and would take the model's clock tree path off each arc.
  set buses [dict create]
  foreach port_name [concat [dict keys $clocks] $synchronous [dict keys $launches]] {
    if {![regexp {^(\w+)\[(\d+)\]$} $port_name -> base index]} {
      set base $port_name
      set index {}
    }
    dict lappend buses $base $index
  }
  set declarations {}
  set connections {}
  dict for {base indices} $buses {
    set direction [expr {[dict exists $launches $base] || [dict exists $launches $base\[[lindex $indices 0]\]] ? "output" : "input"}]
    if {[lindex $indices 0] eq {}} {
      lappend declarations "  $direction $base;"
    } else {
      set indices [lsort -integer $indices]
      lappend declarations "  $direction \[[lindex $indices end]:[lindex $indices 0]\] $base;"
    }
    lappend connections ".$base\($base\)"
  }
  set wrapper $::env(BEAS_BUILD)/logs/views_model_top_${corner}_$model.v
  set wrapper_file [open $wrapper w]
  puts $wrapper_file "module beas_tg_model_top ([join [dict keys $buses] {, }]);"
  puts $wrapper_file [join $declarations \n]
  puts $wrapper_file "  beas_tg u_model ([join $connections {, }]);"
  puts $wrapper_file "endmodule"
  close $wrapper_file
  read_verilog $wrapper
  link_design beas_tg_model_top
  if {[llength [get_cells -hierarchical *]] != 1} {
    error "the wrapper links beas_tg as a netlist, not as the timing model"
  }
  dict for {clock_port clock} $clocks {
    lassign $clock clock_name period edges
    create_clock -name $clock_name -period $period -waveform $edges [get_ports $clock_port]
  }
  set_propagated_clock [all_clocks]
  dict for {port_name load} $loads {
    set_load -pin_load $load [get_ports $port_name]
  }
  foreach port_name $synchronous {
    set_input_delay 0 -clock [get_clocks [lindex [dict get $clocks [dict get $checks $port_name]] 0]] [get_ports $port_name]
  }
  sta::worst_slack_cmd max

  # Compare the arcs with the netlist
  # The late model is held to the netlist's latest arrival and setup slack, and the early model to
  # its earliest arrival and hold slack.
  set worst [dict create arc {0.0 none} check {0.0 none}]
  set differences {}
  set over {}
  dict for {port_name launch} $launches {
    lassign $launch clock_port edge
    set edge_time [lindex [dict get $clocks $clock_port] 2 [expr {$edge eq "fall"}]]
    set pin [sta::get_port_pin [get_ports $port_name]]
    set model_delays [list \
      [expr {[get_property $pin arrival_${min_max}_rise] - $edge_time}] \
      [expr {[get_property $pin arrival_${min_max}_fall] - $edge_time}]]
    set netlist_delays [dict get $netlist $port_name $min_max]
    foreach model_delay $model_delays netlist_delay $netlist_delays {
      lappend differences arc $port_name [expr {$model_delay - $netlist_delay}]
    }
    if {$port_name in {ev0_data[0] ev0_data[18] ev1_data[9] ev0_clk ev1_clk vec_stall spi_miso}} {
      puts [format "views_sta: %-4s %-5s %-12s rise %.4f fall %.4f ns, netlist %s %.4f %.4f ns" \
        $corner $model $port_name {*}$model_delays $min_max {*}$netlist_delays]
    }
  }
  foreach port_name $synchronous {
    set model_slack [get_property [sta::get_port_pin [get_ports $port_name]] slack_$min_max]
    lappend differences check $port_name [expr {$model_slack - [dict get $netlist_slacks $port_name]}]
    if {$port_name in {vec_data[0] vec_valid spi_mosi}} {
      puts [format "views_sta: %-4s %-5s %-12s %s slack %.4f ns at zero input delay, netlist %.4f ns" \
        $corner $model $port_name $role $model_slack [dict get $netlist_slacks $port_name]]
    }
  }
  foreach {kind port_name difference} $differences {
    if {!(abs($difference) <= 0.005)} {
      lappend over $port_name
    }
    if {!(abs($difference) <= abs([lindex [dict get $worst $kind] 0]))} {
      dict set worst $kind [list $difference $port_name]
    }
  }
  puts [format "views_sta: %-4s %-5s %d output arcs against the netlist's %s delays, %+.4f ns at worst (%s)" \
    $corner $model [dict size $launches] $min_max {*}[dict get $worst arc]]
  puts [format "views_sta: %-4s %-5s %d input %s checks against the netlist's slack, %+.4f ns at worst (%s)" \
    $corner $model [llength $synchronous] $role {*}[dict get $worst check]]
  if {[llength $over]} {
    set over [lsort -unique $over]
    error [format "%s is over 0.005 ns from the netlist on %d of its ports (%s), arcs %+.4f ns at %s, checks %+.4f ns at %s" \
      $name.lib [llength $over] [join [lrange $over 0 9] {, }] {*}[dict get $worst arc] {*}[dict get $worst check]]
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
