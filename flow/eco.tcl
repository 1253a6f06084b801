# Functional ECO on the routed database of the revision before, in metal only:
# the patch is made of the base's spare cells, and no instance is added,
# removed, moved or resized (doc/eco.rst)

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_start.odb 6_eco_start.sdc
set_propagated_clock [all_clocks]

# Parasitics of the start database, if it has them, so that arrivals are
# those of the routed wires
if {[file exists $::env(RESULTS_DIR)/6_eco_start.spef]} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_eco_start.spef
  }
}

set block [ord::get_db_block]
set prefix $::env(ECO_PREFIX)
set fanout_limit 8
set report [open $::env(REPORTS_DIR)/eco.txt w]
fconfigure $report -buffering line

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_diode {inst} {
  return [expr {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"}]
}

# Loads of a net, antenna diodes aside
proc sink_count {net} {
  set count [llength [lsearch -all [lmap port [$net getBTerms] {$port getIoType}] OUTPUT]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![is_diode [$iterm getInst]]} {
      incr count
    }
  }
  return $count
}

proc distance_to_net {net x y} {
  set best inf
  foreach iterm [$net getITerms] {
    lassign [center [$iterm getInst]] term_x term_y
    set best [expr {min($best, abs($term_x - $x) + abs($term_y - $y))}]
  }
  foreach port [$net getBTerms] {
    set box [$port getBBox]
    set best [expr {min($best, abs([$box xMin] - $x) + abs([$box yMin] - $y))}]
  }
  return $best
}

# Latest arrival at the driver of a net, at the slow corner
proc arrival {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return 0.0
  }
  set pin [sta::find_pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
  set latest 0.0
  foreach edge {rise fall} {
    set time [get_property $pin arrival_max_$edge]
    if {[string is double -strict $time] && $time > $latest} {
      set latest $time
    }
  }
  return $latest
}

# Of equivalent nets, the one that can take one more load and gives the
# earliest signal here: its arrival plus 1 ns a millimetre of new wire. A
# deep branch of a buffer tree is often nearest and up to 2 ns late. Clock
# and scan-enable nets go by distance alone. The best of all is taken when
# every one is full.
proc nearest_net {names x y {timed 1}} {
  set block [ord::get_db_block]
  set best ""
  set best_full ""
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set cost [expr {[ord::dbu_to_microns [distance_to_net $net $x $y]] * 0.001}]
    if {$timed} {
      set cost [expr {$cost + [arrival $net]}]
    }
    if {$best_full eq "" || $cost < [lindex $best_full 1]} {
      set best_full [list $net $cost]
    }
    if {[sink_count $net] < $::fanout_limit && ($best eq "" || $cost < [lindex $best 1])} {
      set best [list $net $cost]
    }
  }
  if {$best eq ""} {
    set best $best_full
  }
  return [lindex $best 0]
}

# Pins that each net gains and loses, for the router
proc pin_change {net kind other iterm} {
  set pin [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
  set name [$net getName]
  dict set ::touched $name 1
  foreach list [list $kind $other] {
    if {![dict exists $::pin_changes $name $list]} {
      dict set ::pin_changes $name $list {}
    }
  }
  set others [dict get $::pin_changes $name $other]
  set at [lsearch -exact $others $pin]
  if {$at >= 0} {
    dict set ::pin_changes $name $other [lreplace $others $at $at]
  } else {
    dict set ::pin_changes $name $kind [linsert [dict get $::pin_changes $name $kind] end $pin]
  }
}

proc connect {iterm net} {
  set old [$iterm getNet]
  if {$old eq $net} {
    return
  }
  if {$old ne "NULL"} {
    pin_change $old lost added $iterm
    $old setDoNotTouch 0
    $iterm disconnect
  }
  $net setDoNotTouch 0
  $iterm connect $net
  pin_change $net added lost $iterm
}

proc new_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

proc new_instance {master name} {
  set block [ord::get_db_block]
  if {[$block findInst $name] ne "NULL"} {
    utl::error FLW 950 "Instance $name already exists in the start database."
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  lappend ::new_insts $inst
  return $inst
}

# Spare cells
# A spare is free while every input is on a tie net of its cluster. A
# constant input takes the nearest spare tie net of its value with room.
proc spare_tie {net} {
  return [expr {$net ne "NULL" && [regexp {^spare_\d+_tie_net_\d+$} [$net getName]]}]
}

proc free_spare {inst} {
  if {![string match spare_* [$inst getName]] || [string match *_tie_* [$inst getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] in {SIGNAL CLOCK} && ![spare_tie [$iterm getNet]]} {
      return 0
    }
  }
  return 1
}

proc tie_value {net} {
  set driver [$net getFirstOutput]
  return [expr {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq "sg13g2_tiehi"}]
}

proc spare_tie_net {value x y} {
  set best ""
  foreach net [[ord::get_db_block] getNets] {
    if {![spare_tie $net] || [tie_value $net] != $value || [sink_count $net] >= $::fanout_limit} {
      continue
    }
    set distance [distance_to_net $net $x $y]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $net $distance]
    }
  }
  if {$best eq ""} {
    utl::error FLW 959 "No spare tie net of value $value with room near [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]."
  }
  return [lindex $best 0]
}

# A spare flop that an earlier change made a register carries that
# register's name as a property, so that the comparison with the netlist
# finds it under the name the netlist gives it
proc register_name {inst} {
  set property [odb::dbStringProperty_find $inst eco_register]
  return [expr {$property eq "NULL" ? [$inst getName] : [$property getValue]}]
}
set instance_of [dict create]
foreach inst [$block getInsts] {
  set property [odb::dbStringProperty_find $inst eco_register]
  if {$property ne "NULL"} {
    dict set instance_of [$property getValue] $inst
  }
}

# Start places
set start_places [dict create]
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [$inst getLocation]
}

# Logic patch
# The connectivity of the start database goes to eco_patch.py, which compares
# it with the new netlist by simulation and writes the cells to add.
set dump_file $::env(RESULTS_DIR)/6_eco_start_connections.txt
set dump [open $dump_file w]
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    puts $dump "port\t[$port getName]\t[$port getIoType]\t[$net getName]"
  }
}
set masters [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL} || [free_spare $inst]} {
    continue
  }
  dict set masters [$master getName] $master
  puts $dump "inst\t[register_name $inst]\t[$master getName]"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      puts $dump "pin\t[[$iterm getMTerm] getName]\t[$net getName]"
    }
  }
}
dict for {name master} $masters {
  foreach mterm [$master getMTerms] {
    puts $dump "mterm\t$name\t[$mterm getName]\t[$mterm getIoType]"
  }
}
close $dump

# The change's own lists: registers that it adds or changes, which the
# comparison must find, and registers whose loads move to a kept net.
set lists {}
foreach {option file} {--registers registers.txt --substitutions substitutions.txt} {
  if {[file exists $::env(ECO_CHANGE)/$file]} {
    lappend lists $option $::env(ECO_CHANGE)/$file
  }
}
set patch_file $::env(RESULTS_DIR)/6_eco_patch.tcl
exec $::env(PYTHON_EXE) $::env(PROJECT_DIR)/scripts/eco_patch.py \
  --database $dump_file \
  --start-netlist $::env(ECO_START_NETLIST) \
  --netlist $::env(RESULTS_DIR)/1_2_yosys.v \
  --liberty [lindex $::env(LIB_FILES) 0] \
  --ignore-ports scan_out* \
  {*}$lists \
  --spare-types $::env(ECO_SPARE_TYPES) \
  --prefix $prefix \
  --output $patch_file \
  --report $::env(REPORTS_DIR)/eco_patch.txt >@ stdout 2>@ stderr
source $patch_file
puts $report [string trim [read [set patch_report [open $::env(REPORTS_DIR)/eco_patch.txt]]]]
close $patch_report

# Delay model of the cells at the slow corner, for the spare choice
set delay_file $::env(RESULTS_DIR)/6_eco_delays.tcl
exec $::env(PYTHON_EXE) $::env(FLOW_DIR)/eco_delays.py [lindex $::env(LIB_FILES) 0] $delay_file >@ stdout 2>@ stderr
source $delay_file
source $::env(FLOW_DIR)/eco_timing.tcl

# New cells and registers
set touched [dict create]
set pin_changes [dict create]
set new_insts {}
set constants {}
set pending {}
set registers {}
foreach entry [concat $eco_registers $eco_cells] {
  lassign $entry name master pins
  set inst [new_instance $master $name]
  if {$master eq "sg13g2_sdfrbp_1"} {
    lappend registers $inst
  }
  foreach {pin reference} $pins {
    lassign $reference kind value
    set iterm [$inst findITerm $pin]
    switch $kind {
      new {connect $iterm [new_net $value]}
      const {lappend constants [list $iterm $value]}
      db {lappend pending [list $iterm $value]}
    }
  }
}

# Required times at the pins that the patch reconnects, read before they
# leave their start nets (flow/eco_timing.tcl)
set endpoint_required [dict create]
foreach entry $eco_changes {
  lassign $entry name pin reference
  set inst [$block findInst $name]
  if {$inst eq "NULL" && [dict exists $instance_of $name]} {
    set inst [dict get $instance_of $name]
  }
  if {$inst ne "NULL"} {
    set key "[$inst getName]/$pin"
    dict set endpoint_required $key [model_pin_required $key]
  }
}

# Changed endpoints
set loosened {}
set changed_pins {}
foreach entry $eco_changes {
  lassign $entry name pin reference
  lassign $reference kind value
  set inst [$block findInst $name]
  if {$inst eq "NULL" && [dict exists $instance_of $name]} {
    set inst [dict get $instance_of $name]
  }
  if {$inst eq "NULL"} {
    utl::error FLW 951 "Changed register or cell $name is not in the start database."
  }
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    lappend loosened [[$iterm getNet] getName]
  }
  lassign [center $inst] x y
  switch $kind {
    new {connect $iterm [new_net $value]}
    const {connect $iterm [spare_tie_net $value $x $y]}
    db {connect $iterm [nearest_net $value $x $y]}
  }
  lappend changed_pins "$name/$pin"
  puts $report "reconnected $name/$pin"
}

# First places
# Each new cell goes to the mean of what it connects to: old cells, the
# nearest of few equivalent old nets, and the other new cells, in rounds.
set places [dict create]
set links [dict create]
foreach inst $new_insts {
  set fixed {}
  set moving {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || [is_diode $other_inst]} {
        continue
      }
      if {$other_inst in $new_insts} {
        lappend moving $other_inst
      } else {
        lappend fixed [center $other_inst]
      }
    }
  }
  dict set links $inst [list $fixed $moving {}]
}
foreach entry $pending {
  lassign $entry iterm names
  if {[llength $names] <= 4} {
    set inst [$iterm getInst]
    lassign [dict get $links $inst] fixed moving nets
    dict set links $inst [list $fixed $moving [concat $nets [list $names]]]
  }
}

set core [$block getCoreArea]
foreach inst $new_insts {
  dict set places $inst [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
}
for {set round 0} {$round < 30} {incr round} {
  foreach inst $new_insts {
    lassign [dict get $links $inst] fixed moving nets
    set points $fixed
    lassign [dict get $places $inst] x y
    foreach other $moving {
      lappend points [dict get $places $other]
    }
    foreach names $nets {
      set net [nearest_net $names $x $y 0]
      set driver [$net getFirstOutput]
      if {$driver ne "NULL"} {
        lappend points [center [$driver getInst]]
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
    dict set places $inst [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
  }
}
foreach inst $new_insts {
  lassign [dict get $places $inst] x y
  set master [$inst getMaster]
  set x [expr {min(max($x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Clock leaves
# A new register hangs on the nearest leaf of its own clock or clock gate
# that drives fewer than 8 sinks. The patch lists every net of that branch.
# Leaves of port registers are left alone, since a load more moves their
# clock arrival and with it the port budgets.
proc reaches_port {net} {
  set pending [list $net]
  for {set hops 0} {$hops < 16 && [llength $pending] > 0} {incr hops} {
    set next {}
    foreach net $pending {
      if {[llength [$net getBTerms]] > 0} {
        return 1
      }
      foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate)} [$master getName]]} {
          set output [[$iterm getInst] findITerm X]
          if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set pending $next
  }
  return 0
}

proc is_leaf {net} {
  set leaf 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [[[$iterm getInst] getMaster] getName] eq "sg13g2_sdfrbp_1"} {
      set leaf 1
      set output [[$iterm getInst] findITerm Q]
      if {[$output getNet] ne "NULL" && [reaches_port [$output getNet]]} {
        return 0
      }
    }
  }
  return $leaf
}
proc leaves_with_room {names} {
  set block [ord::get_db_block]
  return [lmap name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || ![is_leaf $net] || [sink_count $net] >= $::fanout_limit} {
      continue
    }
    set net
  }]
}

# Spares for the patch
# Registers first, then gates in the patch's order: each takes the free spare
# of its type nearest its first place. A spare whose input would join a start
# net whose driver has little setup slack pays for the wire to that net's
# nearest start pin: its estimated cost in slack (ECO_WIRE_NS_PER_UM) must
# leave the driver ECO_CRITICAL_NS, else the wire counts four times over.
set critical_ns $::env(ECO_CRITICAL_NS)
set wire_ns $::env(ECO_WIRE_NS_PER_UM)
proc driver_slack {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return inf
  }
  set pin [sta::find_pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
  set slack [get_property $pin slack_max]
  return [expr {[string is double -strict $slack] ? $slack : "inf"}]
}

# Slack left at a start net's driver once a wire of the given length joins it
proc slack_left {net distance} {
  return [expr {[driver_slack $net] - $::wire_ns * [ord::dbu_to_microns $distance]}]
}

set free [dict create]
foreach inst [$block getInsts] {
  if {[free_spare $inst]} {
    dict lappend free [[$inst getMaster] getName] $inst
  }
}
set spare_of [dict create]
set inputs_of [dict create]
set clock_of [dict create]
foreach entry $pending {
  lassign $entry iterm names
  if {[[$iterm getMTerm] getName] eq "CLK"} {
    dict set clock_of [[$iterm getInst] getName] [leaves_with_room $names]
  } else {
    dict lappend inputs_of [[$iterm getInst] getName] $names
  }
}
set order [concat [lmap inst $new_insts {expr {[[$inst getMaster] getName] eq "sg13g2_sdfrbp_1" ? $inst : [continue]}}] \
  [lmap inst $new_insts {expr {[[$inst getMaster] getName] ne "sg13g2_sdfrbp_1" ? $inst : [continue]}}]]
foreach inst $order {
  set master [[$inst getMaster] getName]
  lassign [dict get $places $inst] x y
  set inputs [expr {[dict exists $inputs_of [$inst getName]] ? [dict get $inputs_of [$inst getName]] : {}}]
  set best ""
  foreach spare [expr {[dict exists $free $master] ? [dict get $free $master] : {}}] {
    lassign [center $spare] sx sy
    set cost [expr {abs($sx - $x) + abs($sy - $y)}]
    # A flop's clock wire to a leaf with room counts twice: it loads the
    # leaf's other sinks too
    if {[dict exists $clock_of [$inst getName]]} {
      set leaf_distance inf
      foreach leaf [dict get $clock_of [$inst getName]] {
        set leaf_distance [expr {min($leaf_distance, [distance_to_net $leaf $sx $sy])}]
      }
      set cost [expr {$cost + 2 * $leaf_distance}]
    }
    foreach names $inputs {
      if {[llength $names] > 4 || $master eq "sg13g2_sdfrbp_1"} {
        continue
      }
      set net [nearest_net $names $sx $sy 0]
      set distance [distance_to_net $net $sx $sy]
      if {[slack_left $net $distance] < $critical_ns} {
        set cost [expr {$cost + 4 * $distance}]
      }
    }
    if {$best eq "" || $cost < [lindex $best 1]} {
      set best [list $spare $cost]
    }
  }
  if {$best eq ""} {
    utl::error FLW 960 "No free spare $master for [$inst getName]: the spare plan lacks this type."
  }
  set spare [lindex $best 0]
  dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $spare]
  dict set spare_of $inst $spare
}

# The first choice is then improved on the patch's timing model
model_build $order $pending $endpoint_required
set first_score [model_eval $spare_of]
puts $report [format "spare choice by distance: estimated worst slack %.3f ns, shortfall %.3f ns under %.2f ns, patch wire %.0f um" \
  [lindex $first_score 1] [lindex $first_score 0] $model_target [lindex $first_score 2]]
set spare_of [model_refine $spare_of]
lassign [model_eval $spare_of 1] shortfall worst wire estimates cell_estimates
puts $report [format "spare choice on the timing model: estimated worst slack %.3f ns, shortfall %.3f ns under %.2f ns, patch wire %.0f um" \
  $worst $shortfall $model_target $wire]
foreach estimate [lrange $estimates 0 9] {
  puts $report [format "  estimated slack %.3f ns at %s" [lindex $estimate 1] [lindex $estimate 0]]
}
foreach estimate $cell_estimates {
  lassign $estimate name master spare time slack
  puts $report [format "  %s (%s) on %s: estimated arrival %.3f ns, slack %s" $name $master $spare $time \
    [expr {$slack eq "inf" ? "none" : [format "%.3f ns" $slack]}]]
}
# ECO_CHOICE_ONLY=1 stops here, to judge the spare choice alone
if {[info exists ::env(ECO_CHOICE_ONLY)] && $::env(ECO_CHOICE_ONLY)} {
  close $report
  utl::error FLW 979 "Stopped after the spare choice (ECO_CHOICE_ONLY)."
}

foreach inst $order {
  set master [[$inst getMaster] getName]
  lassign [dict get $places $inst] x y
  set spare [dict get $spare_of $inst]
  $spare setDoNotTouch 0
  if {$master eq "sg13g2_sdfrbp_1"} {
    odb::dbStringProperty_create $spare eco_register [$inst getName]
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    $iterm disconnect
    connect [$spare findITerm $pin] $net
  }
  lassign [center $spare] sx sy
  puts $report [format "%s (%s) on spare %s at %.2f %.2f, %.1f um from its first place" [$inst getName] $master \
    [$spare getName] [ord::dbu_to_microns $sx] [ord::dbu_to_microns $sy] [ord::dbu_to_microns [expr {abs($sx - $x) + abs($sy - $y)}]]]
}

# The patch's references now point at the spares
set pending [lmap entry $pending {
  lassign $entry iterm names
  list [[dict get $spare_of [$iterm getInst]] findITerm [[$iterm getMTerm] getName]] $names
}]
set constants [lmap entry $constants {
  lassign $entry iterm value
  list [[dict get $spare_of [$iterm getInst]] findITerm [[$iterm getMTerm] getName]] $value
}]
set registers [lmap inst $registers {dict get $spare_of $inst}]
foreach inst $new_insts {
  odb::dbInst_destroy $inst
}
set new_insts [dict values $spare_of]

# Constant inputs keep their tie net where its value is right
foreach entry $constants {
  lassign $entry iterm value
  set net [$iterm getNet]
  if {[spare_tie $net] && [tie_value $net] == $value} {
    continue
  }
  lassign [center [$iterm getInst]] x y
  connect $iterm [spare_tie_net $value $x $y]
}

# Old nets into the new cells, each the nearest of its equivalents
# Where the new wire would still cost the start driver more than its margin,
# a free spare sg13g2_buf_1 next to the net's nearest start pin takes it, so
# that the long wire hangs on the spare buffer.
set isolations 0
set isolated [dict create]
foreach entry $pending {
  lassign $entry iterm names
  if {[[$iterm getMTerm] getName] eq "CLK"} {
    continue
  }
  lassign [center [$iterm getInst]] x y
  set net [nearest_net $names $x $y]
  set distance [distance_to_net $net $x $y]
  set data_pin [expr {[[[$iterm getInst] getMaster] getName] ne "sg13g2_sdfrbp_1" || [[$iterm getMTerm] getName] eq "D"}]
  if {$data_pin && [dict exists $isolated [$net getName]]} {
    connect $iterm [dict get $isolated [$net getName]]
    continue
  }
  if {$data_pin && [llength $names] <= 4 && [slack_left $net $distance] < $critical_ns} {
    set nearest ""
    foreach term [$net getITerms] {
      if {[$term getInst] in $new_insts || [is_diode [$term getInst]] || [$term isOutputSignal]} {
        continue
      }
      lassign [center [$term getInst]] tx ty
      set to_patch [expr {abs($tx - $x) + abs($ty - $y)}]
      if {$nearest eq "" || $to_patch < [lindex $nearest 2]} {
        set nearest [list $tx $ty $to_patch]
      }
    }
    set buffer ""
    if {$nearest ne ""} {
      lassign $nearest tx ty
      foreach type {sg13g2_buf_4 sg13g2_buf_1} {
        foreach spare [expr {[dict exists $free $type] ? [dict get $free $type] : {}}] {
          lassign [center $spare] bx by
          set to_pin [expr {abs($bx - $tx) + abs($by - $ty)}]
          if {$buffer eq "" || $to_pin < [lindex $buffer 1]} {
            set buffer [list $spare $to_pin]
          }
        }
      }
    }
    if {$buffer ne "" && [slack_left $net [distance_to_net $net {*}[center [lindex $buffer 0]]]] >= $critical_ns} {
      set spare [lindex $buffer 0]
      set type [[$spare getMaster] getName]
      dict set free $type [lsearch -all -inline -not -exact [dict get $free $type] $spare]
      $spare setDoNotTouch 0
      connect [$spare findITerm A] $net
      set isolated_net [new_net "${prefix}_isolated_net_[incr isolations]"]
      connect [$spare findITerm X] $isolated_net
      connect $iterm $isolated_net
      dict set isolated [$net getName] $isolated_net
      lappend new_insts $spare
      puts $report [format "isolation %s for %s on %s: driver slack %.3f ns, %.1f um of new wire on the spare" \
        [$spare getName] "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [$net getName] [driver_slack $net] \
        [ord::dbu_to_microns $distance]]
      continue
    }
    utl::warn FLW 961 [format "%s/%s joins %s %.1f um from it with %.3f ns left at its driver, and no spare buffer helps." \
      [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$net getName] [ord::dbu_to_microns $distance] [slack_left $net $distance]]
  }
  connect $iterm $net
}

# Clock of each new register
foreach entry $pending {
  lassign $entry iterm names
  if {[[$iterm getMTerm] getName] ne "CLK"} {
    continue
  }
  set leaves [lmap name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || ![is_leaf $net]} {
      continue
    }
    set name
  }]
  lassign [center [$iterm getInst]] x y
  set leaf [nearest_net $leaves $x $y 0]
  if {$leaf eq "" || [sink_count $leaf] >= $fanout_limit} {
    utl::error FLW 952 "No clock leaf with fewer than $fanout_limit sinks for [[$iterm getInst] getName]."
  }
  set wire [distance_to_net $leaf $x $y]
  connect $iterm $leaf
  puts $report [format "clock of %s on %s (%d sinks), %.1f um from the leaf's nearest pin" [[$iterm getInst] getName] \
    [$leaf getName] [sink_count $leaf] [ord::dbu_to_microns $wire]]
}

# Scan
# A new register joins the chain between the two adjacent registers of its
# clock domain where it adds the least wire, and takes scan enable from the
# nearest scan-enable net with room.
proc clock_root {net} {
  set start [$net getName]
  if {[dict exists $::roots $start]} {
    return [dict get $::roots $start]
  }
  set root ""
  for {set hops 0} {$hops < 64} {incr hops} {
    if {[llength [$net getBTerms]] > 0 && [[lindex [$net getBTerms] 0] getIoType] eq "INPUT"} {
      set root [[lindex [$net getBTerms] 0] getName]
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set input [expr {[$inst findITerm CLK] ne "NULL" ? [$inst findITerm CLK] : [$inst findITerm A]}]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  dict set ::roots $start $root
  return $root
}
set roots [dict create]

proc scan_source {net} {
  for {set hops 0} {$hops < 32} {incr hops} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$master eq "sg13g2_sdfrbp_1"} {
      return $inst
    }
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# A register whose output feeds only the data input of one other register
proc is_sync_stage {inst} {
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return 0
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SCD" && ![is_diode [$iterm getInst]]} {
      lappend loads $iterm
    }
  }
  return [expr {[llength $loads] == 1 && [[[lindex $loads 0] getMTerm] getName] eq "D"}]
}

# A net with wires on a held layer (Via4 and up) cannot lose a pin where its
# branch to that pin runs there, so the chain is not opened on such a net
proc on_held_layer {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set held {Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      if {[[$decoder getLayer] getName] in $held} {
        return 1
      }
    } elseif {$opcode in [list $odb::dbWireDecoder_TECH_VIA $odb::dbWireDecoder_VIA]} {
      set via [expr {$opcode == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
      if {[[$via getTopLayer] getName] in $held} {
        return 1
      }
    }
  }
  return 0
}

set enable_nets {}
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_sdfrbp_1" && $inst ni $registers && ![free_spare $inst]} {
    lappend flops $inst
    set net [[$inst findITerm SCE] getNet]
    if {$net ne "NULL"} {
      lappend enable_nets [$net getName]
    }
  }
}
set enable_nets [lsort -unique $enable_nets]

set scan_count 0
foreach register $registers {
  lassign [center $register] x y
  set root [clock_root [[$register findITerm CLK] getNet]]
  set best ""
  foreach flop $flops {
    set scan_net [[$flop findITerm SCD] getNet]
    if {$scan_net eq "NULL" || [clock_root [[$flop findITerm CLK] getNet]] ne $root || [on_held_layer $scan_net]} {
      continue
    }
    set source [scan_source $scan_net]
    if {$source eq "" || [clock_root [[$source findITerm CLK] getNet]] ne $root} {
      continue
    }
    # A synchronizer stage keeps the next stage as its only load
    if {[is_sync_stage $source] || [is_sync_stage $flop] || [[$source findITerm Q] getNet] eq [[$flop findITerm D] getNet]} {
      continue
    }
    lassign [center [[$scan_net getFirstOutput] getInst]] from_x from_y
    lassign [center $flop] to_x to_y
    set added [expr {abs($from_x - $x) + abs($from_y - $y) + abs($to_x - $x) + abs($to_y - $y) - abs($to_x - $from_x) - abs($to_y - $from_y)}]
    if {$best eq "" || $added < [lindex $best 1]} {
      set best [list $flop $added]
    }
  }
  if {$best eq ""} {
    utl::error FLW 953 "No scan chain position for [$register getName] in clock domain $root."
  }
  set next [lindex $best 0]
  set scan_net [[$next findITerm SCD] getNet]
  set output [[$register findITerm Q] getNet]
  if {$output eq "NULL"} {
    set output [new_net "${prefix}_scan_net_[incr scan_count]"]
    connect [$register findITerm Q] $output
  }
  connect [$register findITerm SCD] $scan_net
  connect [$next findITerm SCD] $output
  lappend changed_pins "[$next getName]/SCD"
  connect [$register findITerm SCE] [nearest_net $enable_nets $x $y 0]
  puts $report [format "scan %s after %s, before %s (%.1f um more wire)" [$register getName] \
    [[scan_source $scan_net] getName] [$next getName] [ord::dbu_to_microns [lindex $best 1]]]
}

# Chain order for the scan flush
# Each register's scan input is traced back, through buffers and the lockup
# latch, to the register or scan input port before it.
proc scan_origin {net} {
  for {set hops 0} {$hops < 32 && $net ne "NULL"} {incr hops} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$master eq "sg13g2_sdfrbp_1"} {
      return $inst
    }
    set input [$inst findITerm [expr {[string match sg13g2_dll* $master] ? "D" : "A"}]]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}
set successors [dict create]
foreach inst [instances_of_master sg13g2_sdfrbp_1] {
  if {[free_spare $inst]} {
    continue
  }
  dict set successors [scan_origin [[$inst findITerm SCD] getNet]] $inst
}
set chains [open $::env(REPORTS_DIR)/scan_chains.txt w]
foreach port [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$port getName] -> chain]} {
    continue
  }
  set members {}
  for {set at [$port getName]} {[dict exists $successors $at] && [llength $members] < 100000} {set at [dict get $successors $at]} {
    lappend members [[dict get $successors $at] getName]
  }
  puts $chains [format "chain %d length %d head %s tail %s" $chain [llength $members] [lindex $members 0] [lindex $members end]]
  puts $chains "  [join $members "\n  "]"
}
close $chains

# Routing of the changed nets
# The router runs in a scratch session from the DEF with every other net held
# (eco_route.py), on Metal1 to Metal4 only; its wires are then written into
# this database's copy (eco_splice.py). This session's own database keeps
# the start wires, so that each round routes every changed net from them.
proc route_changes {label} {
  set block [ord::get_db_block]
  set base $::env(RESULTS_DIR)/6_eco_$label
  set ::env(ECO_ROUTE_DEF) $base.def
  set ::env(ECO_ROUTE_CHANGES) ${base}_changes.txt
  set ::env(ECO_ROUTE_OUT) ${base}_routes.json
  set ::env(ECO_ROUTE_DIR) $::env(RESULTS_DIR)
  set ::env(ECO_ROUTE_THREADS) $::env(NUM_CORES)
  set ::env(ECO_ROUTE_RELEASE) ${base}_release.txt
  set ::env(ECO_ROUTE_DIODES) ${base}_diodes.txt
  set ::env(ECO_ROUTE_END_ITER) 10
  # Other nets in the router's way that have no shape on a held layer are
  # routed again with the change, and a net that breaks the antenna rule
  # takes a free spare diode, round by round
  set released {}
  for {set round 1} {1} {incr round} {
    write_db $base.odb
    write_def $base.def
    set changes [open ${base}_changes.txt w]
    dict for {name entry} $::pin_changes {
      set lines {}
      foreach kind {lost added} {
        foreach pin [expr {[dict exists $entry $kind] ? [dict get $entry $kind] : {}}] {
          lassign $pin inst mterm
          if {[$block findInst $inst] ne "NULL"} {
            lappend lines "$kind $inst $mterm"
          }
        }
      }
      if {[llength $lines] > 0} {
        puts $changes "net $name"
        puts $changes [join $lines \n]
      }
    }
    puts -nonewline $changes $released
    close $changes
    file delete -force ${base}_release.txt ${base}_diodes.txt
    set status [catch {exec openroad -python -exit $::env(FLOW_DIR)/eco_route.py >@ stdout 2>@ stderr} message options]
    if {!$status} {
      break
    }
    set code [lindex [dict get $options -errorcode] end]
    if {[lindex [dict get $options -errorcode] 0] ne "CHILDSTATUS" || $code ni {2 3 4} || $round >= 8} {
      utl::error FLW 963 "ECO routing failed in round $round: $message"
    }
    if {$code == 4} {
      set ::env(ECO_ROUTE_END_ITER) 40
      utl::info FLW 967 "ECO routing round [expr {$round + 1}] with up to 40 iterations of the detailed router."
    } elseif {$code == 2} {
      set file [open ${base}_release.txt]
      set names [read $file]
      close $file
      append released $names
      utl::info FLW 964 "ECO routing round [expr {$round + 1}] with [llength [regexp -all -inline {net \S+} $names]] more nets in the way."
    } else {
      set file [open ${base}_diodes.txt]
      foreach line [split [string trim [read $file]] \n] {
        lassign $line kind diode net
        set inst [$block findInst $diode]
        $inst setDoNotTouch 0
        # The router's list gives a name with or without the database's
        # escapes before brackets
        set target [$block findNet $net]
        if {$target eq "NULL"} {
          set target [$block findNet [string map {\\ {}} $net]]
        }
        if {$target eq "NULL"} {
          set target [$block findNet [string map {[ \\[ ] \\]} [string map {\\ {}} $net]]]
        }
        if {$inst eq "NULL" || $target eq "NULL"} {
          utl::error FLW 966 "Spare diode $diode or net $net is not in the database."
        }
        connect [$inst findITerm A] $target
        lappend ::new_insts $inst
        puts $::report "antenna: spare diode $diode on $net"
      }
      close $file
      utl::info FLW 965 "ECO routing round [expr {$round + 1}] with spare diodes on the nets that broke the antenna rule."
    }
  }
  set ::env(ECO_SPLICE_DB) $base.odb
  set ::env(ECO_SPLICE_DEF) $base.def
  set ::env(ECO_SPLICE_ROUTES) ${base}_routes.json
  set ::env(ECO_SPLICE_OUT) $::env(RESULTS_DIR)/6_eco_routed.odb
  exec openroad -python -exit $::env(FLOW_DIR)/eco_splice.py >@ stdout 2>@ stderr
}
# The spare tie nets and the free spares hold dont_touch again
foreach net [$block getNets] {
  if {[spare_tie $net]} {
    $net setDoNotTouch 1
  }
}
foreach inst [$block getInsts] {
  if {[free_spare $inst] && [[$inst getMaster] getName] ne "sg13g2_sdfrbp_1"} {
    $inst setDoNotTouch 1
  }
}
route_changes patched
set patch_cells [llength $new_insts]

# Slack on extracted parasitics
# The ECO's pins are every pin of the spares used, the reconnected pins and
# the scan input after each new register. Extraction and timing each run in
# a session of their own, on the routed copy.
proc eco_slack {label} {
  set routed $::env(RESULTS_DIR)/6_eco_routed.odb
  set spef $::env(RESULTS_DIR)/6_eco_routed.spef
  set ::env(EXTRACT_DB) $routed
  set ::env(EXTRACT_SPEF) $spef
  exec openroad -no_init -exit -threads 1 $::env(FLOW_DIR)/extract.tcl >@ stdout 2>@ stderr

  set pins [open $::env(RESULTS_DIR)/6_eco_pins.txt w]
  foreach inst $::new_insts {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {SIGNAL CLOCK} && [$iterm getNet] ne "NULL"} {
        puts $pins "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  foreach name $::changed_pins {
    puts $pins $name
  }
  close $pins
  set ::env(ECO_SLACK_PINS) $::env(RESULTS_DIR)/6_eco_pins.txt
  set ::env(ECO_SLACK_RESULT) $::env(RESULTS_DIR)/6_eco_slack.txt
  exec openroad -no_init -exit -threads 1 $::env(FLOW_DIR)/eco_slack.tcl >@ stdout 2>@ stderr
  set result [open $::env(ECO_SLACK_RESULT)]
  lassign [read $result] setup setup_pin hold hold_pin design_setup design_hold
  close $result
  puts $::report [format "%s: ECO setup slack %.3f ns (%s), hold slack %.3f ns (%s); design setup %.3f ns, hold %.3f ns" \
    $label $setup $setup_pin $hold $hold_pin $design_setup $design_hold]
  return [list $setup $hold $design_setup $design_hold]
}
lassign [eco_slack routed] setup hold design_setup design_hold
if {$design_setup < 0.15 || $design_hold < 0.05} {
  utl::warn FLW 955 [format "After routing the design has %.3f ns of setup and %.3f ns of hold, under the goals of +0.15 and +0.05 ns." \
    $design_setup $design_hold]
}

# Instances moved, added and removed since the start: none in metal only
set moved {}
set added {}
set kept [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_places $name]} {
    lappend added $name
  } elseif {[dict get $start_places $name] ne [$inst getLocation]} {
    lappend moved $name
  }
  dict set kept $name 1
}
set removed [lmap name [dict keys $start_places] {
  if {[dict exists $kept $name]} {
    continue
  }
  set name
}]
puts $report "cells moved [llength $moved], added [llength $added], removed [llength $removed]"
utl::info FLW 954 "ECO $prefix: $patch_cells spares used, [llength $moved] cells moved, [llength $added] added and [llength $removed] removed."
close $report
if {[llength $moved] + [llength $added] + [llength $removed] > 0} {
  utl::error FLW 962 "A metal-only ECO changed instances: moved $moved, added $added, removed $removed."
}

file copy -force $::env(RESULTS_DIR)/6_eco_routed.odb $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
orfs_write_sdc $::env(RESULTS_DIR)/6_final.sdc
