# Parasitics on sign-off's basis

# Scale the wire capacitance of each corner
# Sign-off extracts with the kit's rules and reads the SPEF with its capacitance unit scaled by
# 1.12 at slow and 0.88 at fast. The platform's estimates take the nominal capacitance and 2 ohm a
# cut, against the 20 ohm of the technology LEF that extraction uses, so every estimating session
# sets both to sign-off's values.
set ::beas_cap_scale {slow 1.12 typ 1.0 fast 0.88}

proc set_signoff_rc {corner_names} {
  set layer_rc {
    Metal1 8.54576E-03 1e-10
    Metal2 2.53519E-03 1.69121E-04
    Metal3 1.54329E-03 1.82832E-04
    Metal4 6.31424E-04 1.66454E-04
    Metal5 6.84051E-04 8.57431E-05
  }
  set cut_kohm {Via1 20.0E-3 Via2 20.0E-3 Via3 20.0E-3 Via4 20.0E-3 TopVia1 4.0E-3 TopVia2 2.2E-3}
  foreach {corner_name corner} $corner_names {
    set scale [dict get $::beas_cap_scale $corner_name]
    set option [expr {$corner eq "" ? {} : [list -corner $corner]}]
    foreach {layer resistance capacitance} $layer_rc {
      set_layer_rc {*}$option -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
    }
    foreach {via resistance} $cut_kohm {
      set_layer_rc {*}$option -via $via -resistance $resistance
    }
    set_wire_rc {*}$option -signal -resistance 2.07259E-03 -capacitance [expr {1.73072E-04 * $scale}]
    set_wire_rc {*}$option -clock -resistance 2.48603E-03 -capacitance [expr {1.44812E-04 * $scale}]
  }
}

# Read an extracted SPEF at a corner's scale
# The copy differs from the extracted file only in its capacitance unit line.
proc read_signoff_spef {spef corner_name {corner ""}} {
  set scale [dict get $::beas_cap_scale $corner_name]
  set scaled [file rootname $spef]_$corner_name.spef
  set source [open $spef]
  set target [open $scaled w]
  set found 0
  while {!$found && [gets $source line] >= 0} {
    if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
      set line "*C_UNIT [expr {$value * $scale}] $unit"
      set found 1
    }
    puts $target $line
  }
  fcopy $source $target
  close $source
  close $target
  if {!$found} {
    error "no *C_UNIT line in $spef"
  }
  if {$corner eq ""} {
    read_spef $scaled
  } else {
    read_spef -corner $corner $scaled
  }
  puts "beas_tg: read $scaled at capacitance scale $scale"
}
