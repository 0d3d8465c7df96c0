# Hand-off views of the final database

# Load one corner only
# With several corners in one session, the fast timing model takes the slow clock-to-output, so
# each corner's model is written in a session of its own.
set_thread_count $::env(BEAS_THREADS)
set step $::env(BEAS_VIEW_STEP)
set views $::env(BEAS_BUILD)/views
set signoff_dir $::env(SIGNOFF_DIR)
set kit_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set io_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# Name each corner's views
# The kit's fast SRAM view is characterised at -55 C, against -40 C for the cells and pads.
set corners {
  slow {slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
  typ  {typ_1p20V_25C   sg13g2_io_typ_1p2V_3p3V_25C   typ_1p20V_25C}
  fast {fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
if {$step ne "layout"} {
  lassign [dict get $corners $step] corner io_view sram_corner
  read_liberty $kit_lib/sg13g2_stdcell_$corner.lib
  read_liberty $io_lib/$io_view.lib
  foreach size {256x64 256x32 256x16} {
    read_liberty $sram_lib/RM_IHPSG13_1P_${size}_c2_bm_bist_$sram_corner.lib
  }
}
read_db $::env(BEAS_BUILD)/6_final.odb
set block [ord::get_db_block]

# Write the netlists and the abstract
if {$step eq "layout"} {
  puts "beas_tg: 6_final.odb holds [llength [$block getInsts]] instances and [llength [$block getBTerms]] ports"
  write_verilog $views/beas_tg.v
  write_verilog -include_pwr_gnd $views/beas_tg_pg.v

  # Pin every bond pad
  # The database pins each signal port on Metal5 and each supply at one of its five pads. The
  # abstract takes a TopMetal2 shape at every bond pad as well, because the package bonds there.
  set top_layer [[ord::get_db_tech] findLayer TopMetal2]
  set pads 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "bondpad_70x70"} {
      continue
    }
    set net [[$inst findITerm pad] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] != 1} {
      error "bond pad [$inst getName] reaches no port"
    }
    set bterm [lindex [$net getBTerms] 0]
    set box [$inst getBBox]
    set known 0
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        if {[$shape getTechLayer] eq $top_layer && [$shape xMin] == [$box xMin] && [$shape yMin] == [$box yMin]} {
          set known 1
        }
      }
    }
    if {!$known} {
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $top_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      $bpin setPlacementStatus FIRM
    }
    incr pads
  }
  puts "beas_tg: $pads bond pads pinned on TopMetal2"
  write_abstract_lef -bloat_occupied_layers $views/beas_tg.lef
  puts "beas_tg: netlists and abstract written to $views"
  exit
}

# Read the corner's parasitics and the functional constraints as sign-off did
# write_timing_model counts a clock port's driving cell into every arc, so the model's copy of the
# SDC leaves out the driving cells of the three clock pads.
read_spef $signoff_dir/parasitics/$corner.spef
set sdc_file [open $views/beas_tg_func.sdc]
set sdc_text [read $sdc_file]
close $sdc_file
set dropped [regsub -all -line {^set_driving_cell .*\[get_ports \{(tclk|bclk|spi_sck)\}\]\n} $sdc_text {} model_text]
if {$dropped != 3} {
  error "found $dropped of the 3 clock driving cells in the func SDC"
}
set model_sdc $::env(BEAS_BUILD)/logs/views_model_$step.sdc
set sdc_file [open $model_sdc w]
puts -nonewline $sdc_file $model_text
close $sdc_file
read_sdc $model_sdc
puts [format "beas_tg: %s func setup WNS %.3f ns, hold WNS %.3f ns, with the model's SDC" $step \
  [sta::worst_slack -max] [sta::worst_slack -min]]

# Write the timing model
set library_file $views/beas_tg_$step.lib
write_timing_model -library_name beas_tg_$step $library_file
puts "beas_tg: $step timing model written to $library_file"

# Relate the event bus to tclk
# write_timing_model relates a clocked output only to the pins of its clock. The beat clocks are
# generated inside the block, so the event data get no arc, and the forwarded clocks, generated on
# their own ports, get arcs from themselves, which readers drop. Each of the 40 outputs is timed
# here instead and given an arc from tclk.
set library_channel [open $library_file]
set library_text [read $library_channel]
close $library_channel

# Find the event pads' load axis
# The forwarded clocks leave through the same pad cell as the event data, and the model tables
# their arcs on that cell's own load axis.
set clock_group [string range $library_text [string first {pin("ev0_clk")} $library_text] end]
if {![regexp {cell_rise\(([^)]+)\)} $clock_group -> template]
    || ![regexp "lu_table_template\\($template\\) \{\[^\}\]*index_1\\(\"(\[^\"\]+)\"\\)" $library_text -> axis]} {
  error "found no load axis for the event pads in $library_file"
}
set loads [lmap load [split $axis ,] {string trim $load}]

# Take each output's delay from its launching edge of tclk
# A beat register launches on the rise of tclk that raises the divider, which is the beat clock's
# rising edge, so the data arc is rising_edge and its delay holds the divider, beat mux and beat tree
# with no whole tclk period. Only every second rise launches a beat, and a reader that sees a launch
# at every rise can only be pessimistic. The forwarded clock flops run on the falling edge of tclk,
# so ev0_clk and ev1_clk get falling_edge arcs measured from the edges of their own clocks.
set launches [dict create]
foreach channel {0 1} {
  set beat_rise [sta::time_sta_ui [lindex [[get_clocks ev${channel}_beat] waveform] 0]]
  foreach port [get_ports ev${channel}_data[*]] {
    dict set launches [get_name $port] [list rising_edge $beat_rise $beat_rise]
  }
  set forwarded_edges [lmap edge [[get_clocks ev${channel}_clk] waveform] {sta::time_sta_ui $edge}]
  dict set launches ev${channel}_clk [list falling_edge {*}$forwarded_edges]
}

# Time every event output at each load of the axis
# The arcs are nominal, like write_timing_model's own, so that a reader's derates apply once. A
# Liberty arc holds one delay, which is the late one here, as in the rest of the model. OpenSTA keeps
# a generated clock's latency at its port across a change of load, so the arrivals are invalidated
# after each load to retime the forwarded clocks.
unset_timing_derate
set event_ports [get_ports [dict keys $launches]]
set tables [dict create]
foreach load $loads {
  set_load -pin_load $load $event_ports
  sta::arrivals_invalid
  dict for {port_name launch} $launches {
    lassign [lrange $launch 1 2] rise_edge fall_edge
    set pin [sta::get_port_pin [get_ports $port_name]]
    foreach {table value} [list \
      cell_rise [expr {[get_property $pin arrival_max_rise] - $rise_edge}] \
      rise_transition [get_property $pin slew_max_rise] \
      cell_fall [expr {[get_property $pin arrival_max_fall] - $fall_edge}] \
      fall_transition [get_property $pin slew_max_fall]] {
      if {!($value > 0.0 && $value < 100.0)} {
        error "$port_name has no $table from tclk at $load pF ($value)"
      }
      dict lappend tables [list $port_name $table] [format %.5f $value]
    }
  }
}

# Replace the event outputs' timing groups
set arc_count 0
set pin_name ""
set dropping 0
set lines {}
foreach line [split $library_text \n] {
  regexp {^    pin\("([^"]+)"\) \{$} $line -> pin_name
  if {[dict exists $launches $pin_name]} {
    if {$line eq "      timing() \{"} {
      set dropping 1
    }
    if {$dropping} {
      if {$line eq "      \}"} {
        set dropping 0
      }
      continue
    }
    if {$line eq "    \}"} {
      lappend lines "      timing() \{" "        related_pin : \"tclk\";" \
        "        timing_type : [lindex [dict get $launches $pin_name] 0];"
      foreach table {cell_rise rise_transition cell_fall fall_transition} {
        lappend lines "        $table\($template\) \{" "          index_1(\"$axis\");" \
          "          values(\"[join [dict get $tables [list $pin_name $table]] ,]\");" "        \}"
      }
      lappend lines "      \}"
      incr arc_count
      set pin_name ""
    }
  }
  lappend lines $line
}
if {$arc_count != [dict size $launches]} {
  error "wrote $arc_count of the [dict size $launches] event arcs into $library_file"
}
set library_channel [open $library_file w]
puts -nonewline $library_channel [join $lines \n]
close $library_channel
puts "beas_tg: $step timing model relates $arc_count event outputs to tclk"
