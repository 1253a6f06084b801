# Extracted parasitics by corner, as sign-off reads them
# Sign-off extracts once with the kit's rules and reads the slow corner with
# every capacitance 12% over nominal and the fast corner with 12% under
# (C_UNIT 1.12 PF and 0.88 PF in its SPEF; 'signoff help timing': slow with
# max RC, fast with min RC, about 11% from nominal). The flow's repairs after
# routing read one nominal extraction at every corner, and on the 1.1
# candidate (run r11e) that read +0.108 ns of setup where sign-off read
# -0.216 ns on the same database (runs/signoff_r11e.rst). Each corner here
# reads a copy of the extraction whose unit of capacitance carries the
# corner's scale (EXTRACT_CAP_SCALE, cts.mk).

proc ::corner_spef {spef corner} {
  set scales $::env(EXTRACT_CAP_SCALE)
  if {![dict exists $scales $corner]} {
    utl::error FLW 970 "EXTRACT_CAP_SCALE has no scale for the corner $corner."
  }
  set scale [dict get $scales $corner]
  set copy [file rootname $spef]_$corner.spef
  set in [open $spef r]
  set out [open $copy w]
  set found 0
  for {set line 0} {$line < 40 && [gets $in text] >= 0} {incr line} {
    if {[regexp {^\*C_UNIT\s+1\s+PF\s*$} $text]} {
      set text "*C_UNIT $scale PF"
      set found 1
    }
    puts $out $text
    if {$found} {
      break
    }
  }
  if {!$found} {
    close $in
    close $out
    file delete $copy
    utl::error FLW 971 "No '*C_UNIT 1 PF' line in the header of $spef."
  }
  fcopy $in $out
  close $in
  close $out
  return $copy
}

proc ::read_corner_spefs {spef} {
  foreach corner $::env(CORNERS) {
    set copy [corner_spef $spef $corner]
    read_spef -corner $corner $copy
    utl::info FLW 972 "Read $copy at the $corner corner (capacitance x[dict get $::env(EXTRACT_CAP_SCALE) $corner])."
  }
}
