# Before the clock tree: clock gates by their registers
# The placer leaves a clock gate by its enable logic, which put the gates of
# the history banks' slices south of their bank while their registers sit in
# the channel north of it. Every wire of the gate's subtree then ran round the
# bank (2.5 mm for a leaf whose sinks were 100 um from its buffer). Each gate
# moves to the register of its own that lies nearest the centre of them all,
# so that the subtree is built on the registers' side; its enable path takes
# the detour instead, with a whole cycle to spare.

set moved 0
foreach gate [instances_of_master sg13g2_slgcp_*] {
  set net [[$gate findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set points {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend points [[$iterm getInst] getLocation]
    }
  }
  if {[llength $points] == 0} {
    continue
  }
  set sum_x 0
  set sum_y 0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  set cx [expr {$sum_x / [llength $points]}]
  set cy [expr {$sum_y / [llength $points]}]
  set nearest [lindex $points 0]
  foreach point $points {
    if {abs([lindex $point 0] - $cx) + abs([lindex $point 1] - $cy) <
        abs([lindex $nearest 0] - $cx) + abs([lindex $nearest 1] - $cy)} {
      set nearest $point
    }
  }
  $gate setLocation {*}$nearest
  incr moved
}
utl::info FLW 948 "Moved $moved clock gates to their registers."

# Spare cells keep their legal places from here on, since their reach from
# the registers is measured on the placed base
set spares 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
    incr spares
  }
}
utl::info FLW 985 "$spares spare cells made FIRM."
detailed_placement
