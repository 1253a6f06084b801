# Timing model of a metal-only patch, for the choice of its spares
# Sourced by flow/eco.tcl once each patch cell has a first spare. The model
# times the patch at the slow corner from the start database's own timing:
# the arrival at each start net's driver and the required time at each
# reconnected pin are read from the timer before the patch is connected, and
# a clock leaf's latency from its sinks. Inside the patch each cell adds its
# Liberty delay (flow/eco_delays.py: intrinsic delay plus drive resistance
# times load) for the half-perimeter wire of its output net at
# ECO_WIRE_FF_PER_UM and 3 fF a pin, with the drive term scaled by
# ECO_SLEW_FACTOR for the slower edge that the next gate sees; a start net's
# driver adds the same for its new branch, and a new register's clock the
# delay of its clock wire. Moves of one cell to another free spare of its type
# (near its spare or near the centre of what it connects to), and swaps of
# two cells of one type, are kept while they lower the sum of the shortfalls
# under ECO_MODEL_TARGET_NS, at every endpoint and at every patch cell's
# output, and, at equal shortfall, the patch's wire.

set model_target $::env(ECO_MODEL_TARGET_NS)
set model_wire_pf [expr {$::env(ECO_WIRE_FF_PER_UM) * 0.001}]
set model_slew $::env(ECO_SLEW_FACTOR)
set model_pin_pf 0.003
set model_setup_ns 0.15
set model_candidates 48

proc model_cell_delay {master load_pf} {
  if {[dict exists $::eco_delay_model $master]} {
    lassign [dict get $::eco_delay_model $master] intrinsic slope
  } else {
    utl::error FLW 975 "No delay model of $master (flow/eco_delays.py)."
  }
  return [expr {$intrinsic + $::model_slew * $slope * $load_pf}]
}

proc model_slope {master} {
  if {[dict exists $::eco_delay_model $master]} {
    return [lindex [dict get $::eco_delay_model $master] 1]
  }
  return 0.0
}

# Required time at a pin of the start database, the earlier of its edges
proc model_pin_required {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "" || $pin eq "NULL"} {
    return inf
  }
  set required inf
  foreach edge {rise fall} {
    set arrival [get_property $pin arrival_max_$edge]
    set slack [get_property $pin slack_max_$edge]
    if {[string is double -strict $arrival] && [string is double -strict $slack]} {
      set required [expr {min($required, $arrival + $slack)}]
    }
  }
  return $required
}

proc model_center {inst} {
  set key [$inst getName]
  if {![dict exists $::model_centers $key]} {
    lassign [center $inst] x y
    dict set ::model_centers $key [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
  return [dict get $::model_centers $key]
}

proc model_net_distance {net spare} {
  set key "[$net getName] [$spare getName]"
  if {![dict exists $::model_distances $key]} {
    lassign [center $spare] x y
    dict set ::model_distances $key [ord::dbu_to_microns [distance_to_net $net $x $y]]
  }
  return [dict get $::model_distances $key]
}

# Arrival at a start net's driver, and that driver's drive and worst slack
proc model_start_net {net} {
  set key [$net getName]
  if {![dict exists $::model_starts $key]} {
    set driver [$net getFirstOutput]
    set slope [expr {$driver eq "NULL" ? 0.0 : [model_slope [[[$driver getInst] getMaster] getName]]}]
    dict set ::model_starts $key [list [arrival $net] $slope [driver_slack $net]]
  }
  return [dict get $::model_starts $key]
}

# Latency and period of a clock leaf, from its sinks and its root port
proc model_leaf {net} {
  set key [$net getName]
  if {![dict exists $::model_leaves $key]} {
    set latency 0.0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {$pin eq "" || $pin eq "NULL"} {
        continue
      }
      set time [get_property $pin arrival_max_rise]
      if {[string is double -strict $time]} {
        set latency [expr {max($latency, $time)}]
      }
    }
    set at $net
    set root ""
    for {set hops 0} {$hops < 64 && $at ne "NULL"} {incr hops} {
      if {[llength [$at getBTerms]] > 0} {
        set root [[lindex [$at getBTerms] 0] getName]
        break
      }
      set driver [$at getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set inst [$driver getInst]
      set input [expr {[$inst findITerm CLK] ne "NULL" ? [$inst findITerm CLK] : [$inst findITerm A]}]
      set at [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    }
    if {$root eq ""} {
      utl::error FLW 976 "Clock leaf [$net getName] reaches no clock port."
    }
    set driver [$net getFirstOutput]
    set slope [expr {$driver eq "NULL" ? 0.0 : [model_slope [[[$driver getInst] getMaster] getName]]}]
    dict set ::model_leaves $key [list $latency [get_property [get_clocks $root] period] $slope]
  }
  return [dict get $::model_leaves $key]
}

# The patch as the model sees it: each cell's timed inputs (start nets, by
# their equivalent names, or patch nets) and output nets, and each patch
# net's driver, patch loads and reconnected start pins
proc model_build {nodes pending required} {
  set ::model_nodes $nodes
  set ::model_centers [dict create]
  set ::model_distances [dict create]
  set ::model_starts [dict create]
  set ::model_leaves [dict create]
  set starts [dict create]
  foreach entry $pending {
    lassign $entry iterm names
    dict set starts "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $names
  }
  set node_names [dict create]
  foreach node $nodes {
    dict set node_names [$node getName] $node
  }
  set ::model_inputs [dict create]
  set ::model_outputs [dict create]
  set ::model_nets [dict create]
  foreach node $nodes {
    set flop [expr {[[$node getMaster] getName] eq "sg13g2_sdfrbp_1"}]
    set inputs {}
    set outputs {}
    foreach iterm [$node getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      set key "[$node getName]/$pin"
      set net [$iterm getNet]
      if {[$iterm isOutputSignal]} {
        if {$net ne "NULL"} {
          lappend outputs [$net getName]
          dict set ::model_nets [$net getName] driver $node
        }
        continue
      }
      if {$flop && $pin ne "D"} {
        continue
      }
      if {[dict exists $starts $key]} {
        set nets {}
        foreach name [dict get $starts $key] {
          set start [[ord::get_db_block] findNet $name]
          if {$start ne "NULL"} {
            lappend nets $start
          }
        }
        if {[llength $nets] > 0} {
          lappend inputs [list start $nets $pin]
        }
      } elseif {$net ne "NULL"} {
        lappend inputs [list net [$net getName] $pin]
      }
    }
    dict set ::model_inputs $node $inputs
    dict set ::model_outputs $node $outputs
  }
  # Loads of each patch net; an input on a net that no patch cell drives is
  # a constant and is not timed
  dict for {name entry} $::model_nets {
    set net [[ord::get_db_block] findNet $name]
    set loads {}
    set fixed {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [is_diode $inst]} {
        continue
      }
      if {[dict exists $node_names [$inst getName]]} {
        lappend loads $inst
      } else {
        set key "[$inst getName]/[[$iterm getMTerm] getName]"
        set time [expr {[dict exists $required $key] ? [dict get $required $key] : [model_pin_required $key]}]
        lappend fixed [list $key {*}[model_center $inst] $time]
      }
    }
    dict set ::model_nets $name loads $loads
    dict set ::model_nets $name fixed $fixed
  }
  foreach node $nodes {
    dict set ::model_inputs $node [lmap input [dict get $::model_inputs $node] {
      if {[lindex $input 0] eq "net" && ![dict exists $::model_nets [lindex $input 1]]} {
        continue
      }
      set input
    }]
  }
}

# Slack estimates of the patch for an assignment of spares to its cells:
# the sum of the shortfalls under the target, the worst slack, the wire in
# um, and each endpoint's slack
proc model_eval {assignment {detail 0}} {
  set place [dict create]
  dict for {node spare} $assignment {
    dict set place $node [model_center $spare]
  }
  # Wire and load of each patch net
  set wire 0.0
  set load [dict create]
  dict for {name entry} $::model_nets {
    lassign [dict get $place [dict get $entry driver]] x0 y0
    set xs [list $x0]
    set ys [list $y0]
    foreach other [dict get $entry loads] {
      lassign [dict get $place $other] x y
      lappend xs $x
      lappend ys $y
    }
    foreach fixed [dict get $entry fixed] {
      lappend xs [lindex $fixed 1]
      lappend ys [lindex $fixed 2]
    }
    set length [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set wire [expr {$wire + $length}]
    dict set load $name [expr {$length * $::model_wire_pf + ([llength $xs] - 1) * $::model_pin_pf}]
  }
  set endpoints {}
  set arrival [dict create]
  # Start inputs: the equivalent net that gives the earliest signal here
  set start_of [dict create]
  foreach node $::model_nodes {
    foreach input [dict get $::model_inputs $node] {
      lassign $input kind value pin
      if {$kind ne "start"} {
        continue
      }
      set best ""
      foreach net $value {
        lassign [model_start_net $net] time slope slack
        set distance [model_net_distance $net [dict get $assignment $node]]
        set added [expr {$::model_slew * $slope * ($distance * $::model_wire_pf + $::model_pin_pf)}]
        set at [expr {$time + $added}]
        if {$best eq "" || $at < [lindex $best 0]} {
          set best [list $at $distance $slack $added [$net getName]]
        }
      }
      dict set start_of "$node $pin" $best
      lassign $best at distance slack added name
      set wire [expr {$wire + $distance}]
      # The start driver's own worst path takes the delay of the new branch
      lappend endpoints [list "driver of $name" [expr {$slack - $added}]]
    }
  }
  # Clock of each new register: the nearest leaf with room
  set clock [dict create]
  foreach node $::model_nodes {
    if {![dict exists $::clock_of [$node getName]]} {
      continue
    }
    set best ""
    foreach leaf [dict get $::clock_of [$node getName]] {
      set distance [model_net_distance $leaf [dict get $assignment $node]]
      if {$best eq "" || $distance < [lindex $best 1]} {
        set best [list $leaf $distance]
      }
    }
    if {$best eq ""} {
      dict set clock $node [list 0.0 inf]
      continue
    }
    lassign $best leaf distance
    lassign [model_leaf $leaf] latency period slope
    set wire [expr {$wire + 2 * $distance}]
    dict set clock $node [list [expr {$latency + $::model_slew * $slope * $distance * $::model_wire_pf}] $period]
  }
  # Arrivals in the patch's order of dependence
  set delay [dict create]
  set computed {}
  set remaining $::model_nodes
  while {[llength $remaining] > 0} {
    set next {}
    foreach node $remaining {
      set master [[$node getMaster] getName]
      set outputs [dict get $::model_outputs $node]
      set out_load 0.0
      foreach name $outputs {
        if {[dict exists $load $name]} {
          set out_load [expr {max($out_load, [dict get $load $name])}]
        }
      }
      if {[dict exists $clock $node]} {
        set ready [lindex [dict get $clock $node] 0]
      } else {
        set ready 0.0
        set waiting 0
        foreach input [dict get $::model_inputs $node] {
          lassign $input kind value pin
          if {$kind eq "start"} {
            set ready [expr {max($ready, [lindex [dict get $start_of "$node $pin"] 0])}]
          } else {
            set driver [dict get $::model_nets $value driver]
            if {![dict exists $arrival $driver]} {
              set waiting 1
              break
            }
            set ready [expr {max($ready, [dict get $arrival $driver])}]
          }
        }
        if {$waiting} {
          lappend next $node
          continue
        }
      }
      dict set delay $node [model_cell_delay $master $out_load]
      dict set arrival $node [expr {$ready + [dict get $delay $node]}]
      lappend computed $node
    }
    if {[llength $next] == [llength $remaining]} {
      utl::error FLW 977 "The patch's gates form a loop: [lmap node $next {$node getName}]."
    }
    set remaining $next
  }
  # Endpoints: reconnected start pins and the data inputs of new registers
  dict for {name entry} $::model_nets {
    set time [dict get $arrival [dict get $entry driver]]
    foreach fixed [dict get $entry fixed] {
      lassign $fixed key x y required
      if {[string is double -strict $required] && $required ne "inf"} {
        lappend endpoints [list $key [expr {$required - $time}]]
      }
    }
  }
  dict for {node entry} $clock {
    lassign $entry latency period
    if {$period eq "inf"} {
      continue
    }
    foreach input [dict get $::model_inputs $node] {
      lassign $input kind value pin
      set time [expr {$kind eq "start" ? [lindex [dict get $start_of "$node $pin"] 0] : [dict get $arrival [dict get $::model_nets $value driver]]}]
      lappend endpoints [list "[$node getName]/$pin" [expr {$latency + $period - $::model_setup_ns - $time}]]
    }
  }
  # Required time at each cell's output, back from the endpoints, so that
  # every cell on a path under the target counts and not only the path that
  # sets an endpoint's arrival
  set required [dict create]
  foreach node [lreverse $computed] {
    set time inf
    foreach name [dict get $::model_outputs $node] {
      if {![dict exists $::model_nets $name]} {
        continue
      }
      foreach fixed [dict get $::model_nets $name fixed] {
        set at [lindex $fixed 3]
        if {[string is double -strict $at]} {
          set time [expr {min($time, $at)}]
        }
      }
      foreach load [dict get $::model_nets $name loads] {
        if {[dict exists $clock $load]} {
          lassign [dict get $clock $load] latency period
          if {$period ne "inf"} {
            set time [expr {min($time, $latency + $period - $::model_setup_ns)}]
          }
        } elseif {[dict exists $required $load]} {
          set time [expr {min($time, [dict get $required $load] - [dict get $delay $load])}]
        }
      }
    }
    dict set required $node $time
  }
  set shortfall 0.0
  set worst inf
  foreach endpoint $endpoints {
    set slack [lindex $endpoint 1]
    set worst [expr {min($worst, $slack)}]
    set shortfall [expr {$shortfall + max(0.0, $::model_target - $slack)}]
  }
  dict for {node time} $required {
    if {$time ne "inf" && [string is double -strict $time]} {
      set shortfall [expr {$shortfall + max(0.0, $::model_target - ($time - [dict get $arrival $node]))}]
    }
  }
  if {$detail} {
    set cells [lmap node $computed {
      set time [dict get $required $node]
      list [$node getName] [[$node getMaster] getName] [[dict get $assignment $node] getName] \
        [dict get $arrival $node] [expr {$time eq "inf" ? "inf" : $time - [dict get $arrival $node]}]
    }]
    return [list $shortfall $worst $wire [lsort -real -index 1 $endpoints] $cells]
  }
  return [list $shortfall $worst $wire]
}

# Centre of what a cell connects to in the patch: its inputs' drivers, its
# loads and the pins it reconnects, at their present places
proc model_neighbours {node assignment} {
  set xs {}
  set ys {}
  foreach input [dict get $::model_inputs $node] {
    lassign $input kind value pin
    if {$kind eq "net"} {
      lassign [model_center [dict get $assignment [dict get $::model_nets $value driver]]] x y
      lappend xs $x
      lappend ys $y
    }
  }
  foreach name [dict get $::model_outputs $node] {
    if {![dict exists $::model_nets $name]} {
      continue
    }
    foreach load [dict get $::model_nets $name loads] {
      lassign [model_center [dict get $assignment $load]] x y
      lappend xs $x
      lappend ys $y
    }
    foreach fixed [dict get $::model_nets $name fixed] {
      lappend xs [lindex $fixed 1]
      lappend ys [lindex $fixed 2]
    }
  }
  if {[llength $xs] == 0} {
    return [model_center [dict get $assignment $node]]
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

proc model_better {score best} {
  lassign $score shortfall worst wire
  lassign $best best_shortfall best_worst best_wire
  if {$shortfall < $best_shortfall - 1e-6} {
    return 1
  }
  return [expr {abs($shortfall - $best_shortfall) <= 1e-6 && $wire < $best_wire - 0.01}]
}

# Moves and swaps until none helps, at most eight passes. Returns the new
# assignment; ::free keeps the spares no cell holds.
proc model_refine {assignment} {
  set best [model_eval $assignment]
  set nodes [dict keys $assignment]
  for {set pass 1} {$pass <= 8} {incr pass} {
    set improved 0
    foreach node $nodes {
      set master [[$node getMaster] getName]
      set current [dict get $assignment $node]
      set free_spares [expr {[dict exists $::free $master] ? [dict get $::free $master] : {}}]
      set tried [dict create]
      foreach point [list [model_center $current] [model_neighbours $node $assignment]] {
        lassign $point cx cy
        set candidates [lmap spare $free_spares {
          lassign [model_center $spare] sx sy
          list $spare [expr {abs($sx - $cx) + abs($sy - $cy)}]
        }]
        foreach entry [lrange [lsort -real -index 1 $candidates] 0 [expr {$::model_candidates / 2 - 1}]] {
          dict set tried [lindex $entry 0] 1
        }
      }
      set choice ""
      foreach spare [dict keys $tried] {
        set trial [dict replace $assignment $node $spare]
        set score [model_eval $trial]
        if {[model_better $score $best]} {
          set best $score
          set choice [list move $spare]
        }
      }
      foreach other $nodes {
        if {$other eq $node || [[$other getMaster] getName] ne $master} {
          continue
        }
        set trial [dict replace $assignment $node [dict get $assignment $other] $other $current]
        set score [model_eval $trial]
        if {[model_better $score $best]} {
          set best $score
          set choice [list swap $other]
        }
      }
      if {$choice eq ""} {
        continue
      }
      set improved 1
      lassign $choice kind target
      if {$kind eq "move"} {
        dict set ::free $master [concat [lsearch -all -inline -not -exact [dict get $::free $master] $target] [list $current]]
        dict set assignment $node $target
      } else {
        dict set assignment $node [dict get $assignment $target]
        dict set assignment $target $current
      }
    }
    utl::info FLW 978 [format "Spare choice pass %d: shortfall %.3f ns under %.2f, worst estimated slack %.3f ns, patch wire %.0f um." \
      $pass {*}[lrange $best 0 0] $::model_target {*}[lrange $best 1 2]]
    if {!$improved} {
      break
    }
  }
  return $assignment
}
