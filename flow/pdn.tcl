# Power grid

set stage_input 3_scan.odb
source [file dirname [info script]]/open.tcl

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
add_global_connection -net VDD -pin_pattern {^vdd$}
add_global_connection -net VSS -pin_pattern {^vss$}
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core ring and straps on the two top metals
# The ring takes its current from the five VDD and five VSS pads. Rails on Metal1 drop
# straight to TopMetal1, so Metal2 to Metal5 stay free for signals outside the SRAMs. The rails
# stop at the core edge. Joined to the side rings, they carried the ring's current into the first
# strap in parallel with the straps themselves (73.6% of the Metal1 DC limit in run 11), because
# the VDD stripes on TopMetal2 do not reach the outer side ring.
# The ring's two 10 um loops stand 5 um apart: the kit's recommended rule TM2.bR asks for 5 um
# beside a TopMetal2 line wider than 5 um over a parallel run of more than 50 um, and the north and
# south sides of the ring are on TopMetal2. A core offset of 1 um keeps the outer loop where it was,
# 1.76 um inside the pads on the south side, the narrowest of the four bands.
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings 5.0 \
  -core_offsets 1.0 -connect_to_pads
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -pitch 7.56 -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 4.0 -pitch 75.6 -offset 13.6 \
  -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 4.0 -pitch 75.6 -offset 13.6 \
  -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# Reach the SRAM supply pins with Metal5 straps
# VDD!, VDDARRAY! and VSS! run upright on Metal4. A 40 um pitch puts one VDD strap over the
# 39 um VDD! stretch and two over VDDARRAY! in either orientation.
set sram_masters {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match RM_IHPSG13_* $master] && [lsearch $sram_masters $master] < 0} {
    lappend sram_masters $master
  }
}
define_pdn_grid -name sram_grid -macro -cells $sram_masters -grid_over_boundary \
  -voltage_domains CORE -halo {4.8 3.78}
add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.0 -pitch 40.0 -offset 10.0 -spacing 18.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

# Check both rails
# Supply enters through the pad cells rather than block pins, so the check runs without
# terminals, and cells are not placed yet.
check_power_grid -net VDD -floorplanning -dont_require_terminals
check_power_grid -net VSS -floorplanning -dont_require_terminals

write_db $::env(BEAS_BUILD)/4_pdn.odb
puts "beas_tg: power grid written after [expr {[clock seconds] - $stage_start}] s"
