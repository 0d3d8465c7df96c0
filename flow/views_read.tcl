# Hand-off views read back in OpenROAD

set views $::env(BEAS_BUILD)/views
set step $::env(BEAS_VIEW_STEP)
set platform_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
set sram_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
read_lef $platform_lef/sg13g2_tech.lef

# Check the abstract
# Every port is a pin, and every bond pad a TopMetal2 shape of one.
if {$step eq "lef"} {
  read_lef -library $views/beas_tg.lef
  set master [[ord::get_db] findMaster beas_tg]
  if {$master eq "NULL"} {
    error "beas_tg.lef holds no macro beas_tg"
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  set pads 0
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[[$shape getTechLayer] getName] eq "TopMetal2"} {
          incr pads
        }
      }
    }
  }
  puts [format "views_read: beas_tg.lef macro %s, %s, %.1f x %.1f um, %d pins, %d bond pad shapes" \
    [$master getName] [$master getType] $width $height [llength [$master getMTerms]] $pads]
  if {$width != $::env(BEAS_VIEW_DIE) || $height != $::env(BEAS_VIEW_DIE)} {
    error "abstract is $width x $height um, not the $::env(BEAS_VIEW_DIE) um die"
  }
  if {$pads != $::env(BEAS_VIEW_PADS)} {
    error "abstract has $pads bond pad shapes, not $::env(BEAS_VIEW_PADS)"
  }
  if {[llength [$master getMTerms]] != $::env(BEAS_VIEW_PORTS)} {
    error "abstract has [llength [$master getMTerms]] pins, not $::env(BEAS_VIEW_PORTS)"
  }
  exit
}

# Link a netlist against the kit's views
foreach lef [list $platform_lef/sg13g2_stdcell.lef $platform_lef/sg13g2_io.lef $platform_lef/bondpad_70x70.lef] {
  read_lef $lef
}
foreach size {256x64 256x32 256x16} {
  read_lef $sram_lef/RM_IHPSG13_1P_${size}_c2_bm_bist.lef
}
set netlist [dict get {netlist beas_tg.v netlist_pg beas_tg_pg.v} $step]
read_verilog $views/$netlist
link_design beas_tg
set block [ord::get_db_block]
set instances [llength [$block getInsts]]
set ports [llength [$block getBTerms]]

# Count the supply pins left open
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" && [$iterm getSigType] in {POWER GROUND}} {
      incr unconnected
    }
  }
}
if {$step eq "netlist_pg"} {
  puts "views_read: $netlist links with $instances instances, $ports ports, $unconnected supply pins open"
  if {$unconnected > 0} {
    error "$netlist leaves $unconnected supply pins open"
  }
} else {
  puts "views_read: $netlist links with $instances instances, $ports ports"
}
if {$instances != $::env(BEAS_VIEW_INSTANCES)} {
  error "$netlist has $instances instances, the database $::env(BEAS_VIEW_INSTANCES)"
}
