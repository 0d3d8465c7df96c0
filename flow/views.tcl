# Hand-off views of the final database

# Load one corner only
# With several corners in one session, the fast timing model takes the slow clock-to-output, so
# each corner's models are written in a session of their own.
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

# Check that the session holds the corner's five libraries alone
set libraries [lmap library [get_libs *] {get_name $library}]
if {[llength $libraries] != 5 || [llength [lsearch -all -not $libraries *_${step}_*]]} {
  error "the $step session holds the libraries [join $libraries {, }]"
}

# Write the timing model
# write_timing_model gives every delay arc the late delay alone, which makes hold through the model
# optimistic. Its delay arcs are therefore timed again below, and written into a late and an early
# model of the corner.
set model_file $::env(BEAS_BUILD)/logs/views_model_$step.lib
write_timing_model -library_name beas_tg_$step $model_file
set library_channel [open $model_file]
set library_text [read $library_channel]
close $library_channel
puts "beas_tg: $step timing model written to $model_file"

# Find the model's arcs to each output
set arcs [dict create]
set pin_name ""
set arc 0
foreach line [split $library_text \n] {
  if {[regexp {^    pin\("([^"]+)"\) \{$} $line -> pin_name]} {
    set arc 0
  }
  if {$line eq "      timing() \{"} {
    incr arc
  }
  if {[regexp {^        related_pin : "([^"]+)";} $line -> value]} {
    dict set arcs $pin_name $arc related_pin $value
  }
  if {[regexp {^        timing_type : ([a-z_]+);} $line -> value]} {
    dict set arcs $pin_name $arc timing_type $value
  }
  if {[regexp {^        cell_rise\(([^)]+)\) \{$} $line -> value]} {
    dict set arcs $pin_name $arc template $value
  }
  if {[regexp {^          index_1\("([^"]+)"\);} $line -> value] && [dict exists $arcs $pin_name $arc]} {
    dict set arcs $pin_name $arc axis $value
  }
}

# Take each output's delay from its launching clock edge
# A beat register launches on the rise of tclk that raises the divider, which is the beat clock's
# rising edge, so the data arc is rising_edge and its delay holds the divider, beat mux and beat tree
# with no whole tclk period. Only every second rise launches a beat, and a reader that sees a launch
# at every rise can only be pessimistic. The forwarded clock flops run on the falling edge of tclk,
# so ev0_clk and ev1_clk get falling_edge arcs measured from the edges of their own clocks. The beat
# clocks are generated inside the block and the forwarded clocks on their own ports, so
# write_timing_model gives the event data no arc and the forwarded clocks arcs from themselves.
# Every other output keeps the clock and edge of its one arc from write_timing_model.
set launches [dict create]
foreach port [all_outputs] {
  set port_name [get_name $port]
  if {[regexp {^ev([01])_(data|clk)} $port_name -> channel kind]} {
    if {$kind eq "data"} {
      set beat_rise [sta::time_sta_ui [lindex [[get_clocks ev${channel}_beat] waveform] 0]]
      set edges [list $beat_rise $beat_rise]
      set timing_type rising_edge
    } else {
      set edges [lmap edge [[get_clocks ev${channel}_clk] waveform] {sta::time_sta_ui $edge}]
      set timing_type falling_edge
    }
    set arc [dict get $arcs ev${channel}_clk 1]
    dict set launches $port_name [list $timing_type tclk {*}$edges [dict get $arc template] [dict get $arc axis]]
  } elseif {[dict exists $arcs $port_name]} {
    if {[dict size [dict get $arcs $port_name]] != 1} {
      error "write_timing_model gave $port_name [dict size [dict get $arcs $port_name]] arcs, not one"
    }
    set arc [lindex [dict values [dict get $arcs $port_name]] 0]
    set timing_type [dict get $arc timing_type]
    set related_pin [dict get $arc related_pin]
    set clock [get_clocks -quiet $related_pin]
    if {$timing_type ni {rising_edge falling_edge} || [llength $clock] != 1
        || [get_full_name [get_property $clock sources]] ne $related_pin} {
      error "write_timing_model relates $port_name to $related_pin by $timing_type, not by an edge of its clock"
    }
    set edge [sta::time_sta_ui [lindex [$clock waveform] [expr {$timing_type eq "falling_edge"}]]]
    dict set launches $port_name [list $timing_type $related_pin $edge $edge [dict get $arc template] [dict get $arc axis]]
  }
}

# Time every output at each load of its axis
# The arcs are nominal, like write_timing_model's own, so that a reader's derates apply once. The
# late model takes the latest arrival and slowest slew, and the early model the earliest and
# fastest. The slews are given at the model's own 20 and 80% thresholds, whereas write_timing_model
# copies the pads' tables, which are measured at 10 and 90%. OpenSTA keeps a generated clock's
# latency at its port across a change of load, so the arrivals are invalidated after each load to
# retime the forwarded clocks.
unset_timing_derate
set tables [dict create]
set outputs [dict create]
dict for {port_name launch} $launches {
  dict lappend outputs [lindex $launch 5] $port_name
}
dict for {axis port_names} $outputs {
  foreach load [lmap load [split $axis ,] {string trim $load}] {
    set_load -pin_load $load [get_ports $port_names]
    sta::arrivals_invalid
    foreach port_name $port_names {
      lassign [lrange [dict get $launches $port_name] 2 3] rise_edge fall_edge
      set pin [sta::get_port_pin [get_ports $port_name]]
      foreach min_max {max min} model {late early} {
        foreach {table value} [list \
          cell_rise [expr {[get_property $pin arrival_${min_max}_rise] - $rise_edge}] \
          rise_transition [get_property $pin slew_${min_max}_rise] \
          cell_fall [expr {[get_property $pin arrival_${min_max}_fall] - $fall_edge}] \
          fall_transition [get_property $pin slew_${min_max}_fall]] {
          if {!($value > 0.0 && $value < 100.0)} {
            error "$port_name has no $model $table from [lindex [dict get $launches $port_name] 1] at $load pF ($value)"
          }
          dict lappend tables [list $model $port_name $table] [format %.5f $value]
        }
      }
    }
  }
}

# Write the late and the early model
# Each output's timing groups are replaced by one arc from its clock. Both models keep
# write_timing_model's clock tree paths and its setup and hold checks, which already take the late
# and the early paths.
foreach model {late early} {
  set pin_name ""
  set dropping 0
  set arc_count 0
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
        lassign [dict get $launches $pin_name] timing_type related_pin - - template axis
        lappend lines "      timing() \{" "        related_pin : \"$related_pin\";" "        timing_type : $timing_type;"
        foreach table {cell_rise rise_transition cell_fall fall_transition} {
          lappend lines "        $table\($template\) \{" "          index_1(\"$axis\");" \
            "          values(\"[join [dict get $tables [list $model $pin_name $table]] ,]\");" "        \}"
        }
        lappend lines "      \}"
        incr arc_count
        set pin_name ""
      }
    }
    lappend lines $line
  }
  if {$arc_count != [dict size $launches]} {
    error "wrote $arc_count of the [dict size $launches] output arcs into the $model model"
  }
  if {![regsub "^library \\(beas_tg_$step\\) \{" [join $lines \n] "library (beas_tg_${step}_$model) \{" model_text]} {
    error "found no library beas_tg_$step in $model_file"
  }
  set library_file $views/beas_tg_${step}_$model.lib
  set library_channel [open $library_file w]
  puts -nonewline $library_channel $model_text
  close $library_channel
  puts "beas_tg: $step $model model relates $arc_count outputs to their clocks in $library_file"
}
