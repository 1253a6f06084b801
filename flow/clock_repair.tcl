# After the route repair: clock-tree slew at the typical corner on extracted parasitics
# Sign-off holds every register clock pin to 150 ps at the typical corner, and
# the own clock report holds every pin of the tree to the same. On the routed
# block of run fix1 (runs/closure.rst) five register clock pins read up to
# 231.5 ps and 22 other tree pins up to 334 ps. Each sat at the end of a clock
# wire that the router had taken round a macro: the tree builder places its
# buffers by distance, and sinks in the channels between the history banks,
# the log buffers and the histogram memory were 120 to 480 um from their
# driver but 500 to 1,500 um from it along the route, with 90 to 163 ps of wire
# delay. A buffer at the far group (the route-stage leaf split) leaves that
# wire as it is. Here each cluster of slow sinks gets a repeater halfway along
# the route to it, as the net's guides give it, so that the wire delay falls
# by about as much as the buffer adds; a net whose slow sinks lie within 60 um
# of its driver along the route gets a stronger driver instead, and a clock
# port whose net is slow a buffer at its pin. The changed nets are routed
# again and extracted, further passes take what is left, and setup and hold
# are repaired with small margins where the new arrivals need it.

source $::env(FLOW_DIR)/corner_spef.tcl
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
source $::env(FASTROUTE_TCL)

# Target at the typical corner, 25 ps under the 150 ps limit: routing the
# changed nets again moves their neighbours' coupling.
set ::clock_slew_target 0.125
set ::clock_route_args [list -output_drc $::env(REPORTS_DIR)/5_3_clock_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/5_3_clock_maze.log -verbose 1]

# Terminals and places before an edit
proc ::clock_net_terminals {net} {
  return [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
}
proc ::clock_snapshot {} {
  set block [ord::get_db_block]
  set ::clock_terminals_before [dict create]
  foreach net [$block getNets] {
    dict set ::clock_terminals_before [$net getName] [clock_net_terminals $net]
  }
  set ::clock_places_before [dict create]
  foreach inst [$block getInsts] {
    dict set ::clock_places_before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
}

# New and changed nets, and those on moved or resized cells, routed again
proc ::clock_reroute {} {
  set block [ord::get_db_block]
  set changed {}
  foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $::clock_terminals_before $name] || [dict get $::clock_terminals_before $name] ne [clock_net_terminals $net]} {
      dict set changed $name $net
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $::clock_places_before $name] && [dict get $::clock_places_before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set changed [$net getName] $net
      }
    }
  }
  foreach net [dict values $changed] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  utl::info FLW 921 "Routing [dict size $changed] nets again after the clock repair."
  global_route -end_incremental
  detailed_route {*}$::clock_route_args
  set rounds 0
  while {[check_antennas] && $rounds < 3} {
    repair_antennas
    detailed_route {*}$::clock_route_args
    incr rounds
  }
}

# Extraction in a session of its own, on a copy, as in the route repair
proc ::clock_read_extracted {name} {
  set routed $::env(RESULTS_DIR)/$name.odb
  set spef $::env(RESULTS_DIR)/$name.spef
  write_db $routed
  set ::env(EXTRACT_DB) $routed
  set ::env(EXTRACT_SPEF) $spef
  exec openroad -no_init -exit -threads 1 $::env(FLOW_DIR)/extract.tcl >@ stdout 2>@ stderr
  read_corner_spefs $spef
}

# Worst slew at a pin at one corner
proc ::clock_pin_slew {pin corner} {
  set scenes [sta::find_scenes_matching $corner]
  set worst 0.0
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set slew [$vertex slew_scenes_string $edge $scenes max 0 6]
      if {![string is double -strict $slew]} {
        utl::error FLW 920 "No slew at [get_full_name $pin] at the $corner corner: '$slew'."
      }
      set worst [expr {max($worst, $slew)}]
    }
  }
  return $worst
}

# Sinks of each clock net over the target at the typical corner
# Result: a list of {net sinks over}, each sink {iterm pin x y slew}.
proc ::clock_sinks_over {} {
  set block [ord::get_db_block]
  set result {}
  set ::clock_worst {0.0 none}
  set ::clock_over_count 0
  foreach net [sta::find_all_clk_nets] {
    set sinks {}
    set over 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
        continue
      }
      set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set slew [clock_pin_slew $pin typ]
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $pin $x $y $slew]
      if {$slew > [lindex $::clock_worst 0]} {
        set ::clock_worst [list $slew [get_full_name $pin]]
      }
      if {$slew > $::clock_slew_target} {
        incr over
        incr ::clock_over_count
      }
    }
    if {$over > 0} {
      lappend result [list $net $sinks $over]
    }
  }
  return $result
}

proc ::clock_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Places where a repeater may stand: inside a row, off the macros and their
# 10 um halo
set ::clock_rows [lmap row [$block getRows] {$row getBBox}]
set ::clock_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend ::clock_macros [$inst getBBox]
  }
}
proc ::clock_free_place {x y} {
  set halo [ord::microns_to_dbu 10]
  foreach box $::clock_macros {
    if {$x > [$box xMin] - $halo && $x < [$box xMax] + $halo && $y > [$box yMin] - $halo && $y < [$box yMax] + $halo} {
      return 0
    }
  }
  foreach box $::clock_rows {
    if {$x >= [$box xMin] && $x < [$box xMax] - [ord::microns_to_dbu 5] && $y >= [$box yMin] && $y < [$box yMax]} {
      return 1
    }
  }
  return 0
}

# insert_buffer appends a number to the names that it is given, so the new
# buffer is found as the driver of a load it took over.
proc ::clock_new_buffer {iterm prefix} {
  set net [$iterm getNet]
  set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
  if {$driver eq "NULL" || ![string match ${prefix}* [[$driver getInst] getName]]} {
    utl::error FLW 923 "insert_buffer made no buffer $prefix ahead of [[$iterm getInst] getName]."
  }
  $net setSigType CLOCK
  return [[$driver getInst] getName]
}

# The route of a net from one point to another, as its guides give it: the
# chain of touching guide boxes from the box nearest the first point to the
# box nearest the second, returned as a line through their centres. A wire
# that runs around a macro is several times its pins' distance: on run fix1
# one leaf buffer 211 um from its driver had a route of 1,090 um round the end
# of a log buffer.
proc ::clock_guide_path {net from to} {
  set boxes {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$guide getLayer] getRoutingLevel]]
  }
  set count [llength $boxes]
  if {$count == 0} {
    return {}
  }
  set ends {}
  foreach point [list $from $to] {
    lassign $point x y
    set best {}
    for {set i 0} {$i < $count} {incr i} {
      lassign [lindex $boxes $i] x0 y0 x1 y1
      set gap [expr {max(0, $x0 - $x, $x - $x1) + max(0, $y0 - $y, $y - $y1)}]
      if {$best eq "" || $gap < [lindex $best 0]} {
        set best [list $gap $i]
      }
    }
    lappend ends [lindex $best 1]
  }
  lassign $ends first last
  set previous [dict create $first -1]
  set queue [list $first]
  while {[llength $queue] > 0 && ![dict exists $previous $last]} {
    set i [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lassign [lindex $boxes $i] ax0 ay0 ax1 ay1 alevel
    for {set j 0} {$j < $count} {incr j} {
      if {[dict exists $previous $j]} {
        continue
      }
      lassign [lindex $boxes $j] bx0 by0 bx1 by1 blevel
      if {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1 && abs($alevel - $blevel) <= 1} {
        dict set previous $j $i
        lappend queue $j
      }
    }
  }
  if {![dict exists $previous $last]} {
    return {}
  }
  set chain {}
  for {set i $last} {$i >= 0} {set i [dict get $previous $i]} {
    set chain [linsert $chain 0 $i]
  }
  set line [list $from]
  foreach i $chain {
    lassign [lindex $boxes $i] x0 y0 x1 y1
    lappend line [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
  }
  lappend line $to
  return $line
}

proc ::clock_line_length {line} {
  set length 0
  for {set i 1} {$i < [llength $line]} {incr i} {
    set length [expr {$length + [clock_distance [lindex $line [expr {$i - 1}]] [lindex $line $i]]}]
  }
  return $length
}

# The point at a distance along a line
proc ::clock_line_point {line distance} {
  set walked 0
  for {set i 1} {$i < [llength $line]} {incr i} {
    set a [lindex $line [expr {$i - 1}]]
    set b [lindex $line $i]
    set step [clock_distance $a $b]
    if {$step > 0 && $walked + $step >= $distance} {
      set t [expr {double($distance - $walked) / $step}]
      return [list [expr {round([lindex $a 0] + $t * ([lindex $b 0] - [lindex $a 0]))}] \
        [expr {round([lindex $a 1] + $t * ([lindex $b 1] - [lindex $a 1]))}]]
    }
    set walked [expr {$walked + $step}]
  }
  return [lindex $line end]
}

# One pass over the clock nets
proc ::clock_repair_pass {pass} {
  set block [ord::get_db_block]
  set repeaters 0
  set resized 0
  set ports 0
  set near [ord::microns_to_dbu 50]
  foreach entry [clock_sinks_over] {
    lassign $entry net sinks over
    set name [$net getName]
    set slow {}
    foreach sink $sinks {
      if {[lindex $sink 4] > $::clock_slew_target} {
        lappend slow $sink
      }
    }
    set worst [tcl::mathfunc::max {*}[lmap sink $slow {lindex $sink 4}]]

    # A clock port: a buffer at its pin
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      set bterm [lindex $bterms 0]
      set box [[lindex [$bterm getBPins] 0] getBBox]
      set core [$block getCoreArea]
      set master [[ord::get_db] findMaster sg13g2_buf_16]
      set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
      set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
      set buffer_name clock_port_buffer_${pass}_$ports
      insert_buffer -net [get_nets $name] -buffer_cell sg13g2_buf_16 \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name $buffer_name -net_name clock_port_net_${pass}_$ports
      set buffer_name [clock_new_buffer [lindex [lindex $sinks 0] 0] $buffer_name]
      utl::info FLW 924 [format "Pass %d: %s (%.0f ps at the typical corner) buffered at port %s by %s." \
        $pass $name [expr {$worst * 1e3}] [$bterm getName] $buffer_name]
      incr ports
      continue
    }

    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      utl::error FLW 925 "Clock net $name has no driver."
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set driver_point [list $driver_x $driver_y]
    set driver_inst [$driver getInst]
    set driver_master [[$driver_inst getMaster] getName]

    # Slow sinks in clusters (each within 50 um of another), each cluster
    # with the other sinks within 50 um of it, and a repeater for each
    set clusters {}
    foreach sink $slow {
      set joined {}
      set rest {}
      foreach cluster $clusters {
        set close 0
        foreach other $cluster {
          if {[clock_distance [lrange $sink 2 3] [lrange $other 2 3]] <= $near} {
            set close 1
            break
          }
        }
        if {$close} {
          set joined [concat $joined $cluster]
        } else {
          lappend rest $cluster
        }
      }
      set clusters [concat $rest [list [concat $joined [list $sink]]]]
    }
    set taken [dict create]
    foreach sink $slow {
      dict set taken [lindex $sink 0] 1
    }
    set groups {}
    foreach cluster $clusters {
      set group $cluster
      foreach sink $sinks {
        if {[dict exists $taken [lindex $sink 0]]} {
          continue
        }
        foreach other $cluster {
          if {[clock_distance [lrange $sink 2 3] [lrange $other 2 3]] <= $near} {
            lappend group $sink
            dict set taken [lindex $sink 0] 1
            break
          }
        }
      }
      lappend groups $group
    }

    set resize 0
    foreach group $groups {
      # The route to the group's farthest sink, by the guides, or straight
      # where the net has none
      set farthest {}
      foreach sink $group {
        set line [clock_guide_path $net $driver_point [lrange $sink 2 3]]
        if {$line eq ""} {
          set line [list $driver_point [lrange $sink 2 3]]
        }
        set length [clock_line_length $line]
        if {$farthest eq "" || $length > [lindex $farthest 0]} {
          set farthest [list $length $line]
        }
      }
      lassign $farthest length line

      # Slow sinks near the driver: the driver is too weak for its load.
      if {$length < [ord::microns_to_dbu 60]} {
        set resize 1
        continue
      }

      # The repeater halfway along the route, or at the free place nearest it
      set place {}
      set half [expr {$length / 2}]
      set step [ord::microns_to_dbu 10]
      for {set offset 0} {$offset <= $half && $place eq ""} {incr offset $step} {
        foreach distance [list [expr {$half - $offset}] [expr {$half + $offset}]] {
          lassign [clock_line_point $line $distance] x y
          if {[clock_free_place $x $y]} {
            set place [list $x $y $distance]
            break
          }
        }
      }
      if {$place eq ""} {
        utl::warn FLW 927 [format "Pass %d: %s (%.0f ps) has no free place for a repeater on its route, left as it is." \
          $pass $name [expr {$worst * 1e3}]]
        continue
      }
      lassign $place x y distance
      set buffer_name clock_repeater_${pass}_$repeaters
      insert_buffer -load_pins [lmap sink $group {lindex $sink 1}] -buffer_cell sg13g2_buf_8 \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name $buffer_name -net_name clock_repeater_net_${pass}_$repeaters
      set buffer_name [clock_new_buffer [lindex [lindex $group 0] 0] $buffer_name]
      utl::info FLW 928 [format "Pass %d: %s (%.0f ps, %d of %d sinks over) repeater %s at (%.1f, %.1f) for %d sinks, %.0f um along a route of %.0f um (%.0f um apart)." \
        $pass $name [expr {$worst * 1e3}] [llength $slow] [llength $sinks] $buffer_name \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [llength $group] [ord::dbu_to_microns $distance] \
        [ord::dbu_to_microns $length] [ord::dbu_to_microns [clock_distance $driver_point [lrange [lindex $line end] 0 1]]]]
      incr repeaters
    }
    if {$resize} {
      if {$driver_master in {sg13g2_buf_4 sg13g2_buf_8}} {
        replace_cell [$driver_inst getName] sg13g2_buf_16
        utl::info FLW 926 [format "Pass %d: %s (%.0f ps) driver %s resized from %s to sg13g2_buf_16." \
          $pass $name [expr {$worst * 1e3}] [$driver_inst getName] $driver_master]
        incr resized
      } else {
        utl::warn FLW 927 [format "Pass %d: %s (%.0f ps) has slow sinks near its driver %s (%s), left as it is." \
          $pass $name [expr {$worst * 1e3}] [$driver_inst getName] $driver_master]
      }
    }
  }
  return [expr {$repeaters + $resized + $ports}]
}

proc ::clock_report_state {label} {
  clock_sinks_over
  utl::info FLW 929 [format "%s: %d clock-tree pins over %.0f ps at the typical corner, worst %.1f ps at %s." \
    $label $::clock_over_count [expr {$::clock_slew_target * 1e3}] [expr {[lindex $::clock_worst 0] * 1e3}] [lindex $::clock_worst 1]]
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
}

# insert_buffer legalizes each new buffer, and crashed in the detailed placer
# until that had run once in the session.
detailed_placement
clock_read_extracted 5_3_clock_start
clock_report_state "Before the clock repair"

for {set pass 1} {$pass <= 3 && $::clock_over_count > 0} {incr pass} {
  clock_snapshot
  global_route -start_incremental
  set edits [clock_repair_pass $pass]
  if {$edits == 0} {
    global_route -end_incremental
    break
  }
  detailed_placement
  check_placement
  clock_reroute
  clock_read_extracted 5_3_clock_pass$pass
  clock_report_state "After clock repair pass $pass"
}

# The new arrivals on extracted parasitics, repaired with the margins of the
# route repair's second round (setup 0.18 ns, hold 0.08 ns)
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
utl::info FLW 930 [format "After the clock repair: setup %.3f ns, hold %.3f ns." $setup_slack $hold_slack]
if {$setup_slack < 0.17 || $hold_slack < 0.07} {
  clock_snapshot
  global_route -start_incremental
  repair_timing -setup_margin 0.18 -hold_margin 0.08 -repair_tns 100 -match_cell_footprint -verbose
  detailed_placement
  check_placement
  clock_reroute
  clock_read_extracted 5_3_clock_timing
  clock_report_state "After the timing repair"
}
report_check_types -max_slew -max_capacitance -violators
