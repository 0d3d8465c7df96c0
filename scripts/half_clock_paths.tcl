# Half-clock path survey

# Read the slow corner and the extracted wires
set kit_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set io_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $kit_lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $io_lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach size {256x64 256x32 256x16} {
  read_liberty $sram_lib/RM_IHPSG13_1P_${size}_c2_bm_bist_slow_1p08V_125C.lib
}
read_db $::env(BEAS_CHECK_DB)
read_spef $::env(BEAS_CHECK_SPEF)
set ::clock_tree_built 1
set ::SIGNOFF_MODE $::env(BEAS_CHECK_MODE)
read_sdc $::env(BEAS_CHECK_SDC)

# List each group of half-clock paths with its worst slack
# A group is named by the launching or capturing register's name up to its bit index, so that a
# bus counts once. Falling-edge tclk registers are found from their clock pin's sense.
proc group_name {pin} {
  set name [get_full_name $pin]
  regsub {/[A-Z_]+$} $name {} name
  regsub {\[[0-9]+\].*$} $name {} name
  regsub {\$.*$} $name {} name
  return $name
}
set falling [all_registers -edge_triggered -fall_clock tclk]
set rising [all_registers -edge_triggered -rise_clock tclk]
puts "beas_tg: [llength $falling] falling-edge and [llength $rising] rising-edge tclk registers in $::env(BEAS_CHECK_MODE)"
set groups [dict create]
foreach direction {from to} {
  if {$direction eq "from"} {
    set paths [find_timing_paths -path_delay max -from $falling -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  } else {
    set paths [find_timing_paths -path_delay max -to $falling -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  }
  foreach path $paths {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set key "[group_name $start] -> [group_name $end]"
    set slack [get_property $path slack]
    if {![dict exists $groups $key] || [lindex [dict get $groups $key] 1] > $slack} {
      set count [expr {[dict exists $groups $key] ? [lindex [dict get $groups $key] 0] : 0}]
      dict set groups $key [list [expr {$count + 1}] $slack]
    } else {
      dict set groups $key [list [expr {[lindex [dict get $groups $key] 0] + 1}] [lindex [dict get $groups $key] 1]]
    }
  }
}
set rows {}
dict for {key value} $groups {
  lappend rows [list $key {*}$value]
}
foreach row [lsort -real -index 2 $rows] {
  lassign $row key count slack
  puts [format "half-clock %8.3f ns %5d endpoints  %s" $slack $count $key]
}
