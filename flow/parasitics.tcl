# ==============================================================================
# parasitics.tcl  Extracted parasitics of each corner, as sign-off scales them
# ==============================================================================
#
# Sign-off times the slow corner with the extracted wire capacitance 12% over
# nominal and the fast corner 12% under it (max and min RC). A nominal
# extraction left one slow-corner path 0.54 ns better in the flow than at
# sign-off (run 05). The routed stages therefore extract once, write the
# parasitics, and read them into every scene of a corner with the capacitance
# unit scaled by that corner's factor, so that repairs and reports time what
# sign-off times.

set ::flow(rc_scale) {
  slow 1.12
  fast 0.88
}

# Copies a SPEF file with its capacitance unit multiplied by scale
proc scale_spef_capacitance {source target scale} {
  set in  [open $source r]
  set out [open $target w]
  set found 0
  while {[gets $in line] >= 0} {
    if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)\s*$} $line -> value unit]} {
      puts $out "*C_UNIT [format %.6g [expr {$value * $scale}]] $unit"
      set found 1
      break
    }
    puts $out $line
    if {[string match {\*D_NET*} $line]} {
      break
    }
  }
  if {!$found} {
    close $in
    close $out
    error "no *C_UNIT line in the header of $source"
  }
  fconfigure $in  -translation binary
  fconfigure $out -translation binary
  fcopy $in $out
  close $in
  close $out
}

# Extracts the routed layout and annotates each scene (functional and shift)
# with its corner's scaled copy
proc extract_by_corner {rules name} {
  extract_parasitics -ext_model_file $rules
  set nominal $::stage_dir/${name}_nominal.spef
  write_spef $nominal
  set scenes [lmap scene [sta::scenes] {$scene name}]
  set annotated {}
  foreach {corner scale} $::flow(rc_scale) {
    set scaled $::stage_dir/${name}_$corner.spef
    scale_spef_capacitance $nominal $scaled $scale
    foreach scene $scenes {
      if {$scene eq $corner || $scene eq "shift_$corner"} {
        read_spef -corner $scene $scaled
        lappend annotated $scene
      }
    }
    file delete $scaled
  }
  file delete $nominal
  foreach scene $scenes {
    if {$scene ni $annotated} {
      error "no parasitics for timing scene $scene"
    }
  }
}
