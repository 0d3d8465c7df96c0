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
set sdc_file [open $signoff_dir/timing/func/$corner/effective.sdc]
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

# Read the loads in the SDC's own units
# Sign-off writes its SDC after set_cmd_units -capacitance fF, and the file carries no unit line.
set_cmd_units -capacitance fF -resistance kohm
read_sdc $model_sdc
set_cmd_units -capacitance pF -resistance kohm
puts [format "beas_tg: %s func setup WNS %.3f ns, hold WNS %.3f ns, with the model's SDC" $step \
  [sta::worst_slack -max] [sta::worst_slack -min]]

# Write the timing model
write_timing_model -library_name beas_tg_$step $views/beas_tg_$step.lib
puts "beas_tg: $step timing model written to $views/beas_tg_$step.lib"
