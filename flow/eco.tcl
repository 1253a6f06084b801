# Functional ECO on the routed database of the revision before

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_start.odb 6_eco_start.sdc
set_propagated_clock [all_clocks]
source $::env(FASTROUTE_TCL)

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

proc connect {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    dict set ::touched [[$iterm getNet] getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::touched [$net getName] 1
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

# A tie cell of its own for each constant input
proc tie_net {value} {
  set master [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]
  set pin [expr {$value ? "L_HI" : "L_LO"}]
  set tie [new_instance $master "${::prefix}_tie_[incr ::tie_count]"]
  set net [new_net "${::prefix}_tie_net_$::tie_count"]
  [$tie findITerm $pin] connect $net
  return $net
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
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} {
    continue
  }
  dict set masters [$master getName] $master
  puts $dump "inst\t[$inst getName]\t[$master getName]"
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
  --prefix $prefix \
  --output $patch_file \
  --report $::env(REPORTS_DIR)/eco_patch.txt >@ stdout 2>@ stderr
source $patch_file
puts $report [string trim [read [set patch_report [open $::env(REPORTS_DIR)/eco_patch.txt]]]]
close $patch_report

# The global router follows every edit from here on.
global_route -start_incremental

# New cells and registers
set touched [dict create]
set new_insts {}
set tie_count 0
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
      const {connect $iterm [tie_net $value]}
      db {lappend pending [list $iterm $value]}
    }
  }
}

# Changed endpoints
set loosened {}
set changed_pins {}
foreach entry $eco_changes {
  lassign $entry name pin reference
  lassign $reference kind value
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 951 "Changed register or cell $name is not in the start database."
  }
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    lappend loosened [[$iterm getNet] getName]
  }
  switch $kind {
    new {connect $iterm [new_net $value]}
    const {connect $iterm [tie_net $value]}
    db {
      lassign [center $inst] x y
      connect $iterm [nearest_net $value $x $y]
    }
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

# Legal places
# Every start cell is locked, so that only the new cells move. Filler cells
# are taken out and put back after routing.
proc legalize {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {$inst ni $::new_insts && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
remove_fillers
legalize
foreach inst $new_insts {
  puts $report [format "placed %s (%s) at %.2f %.2f" [$inst getName] [[$inst getMaster] getName] \
    [ord::dbu_to_microns [lindex [$inst getLocation] 0]] [ord::dbu_to_microns [lindex [$inst getLocation] 1]]]
}

# Old nets into the new cells, each the nearest of its equivalents
foreach entry $pending {
  lassign $entry iterm names
  if {[[$iterm getMTerm] getName] eq "CLK"} {
    continue
  }
  lassign [center [$iterm getInst]] x y
  connect $iterm [nearest_net $names $x $y]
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
  connect $iterm $leaf
  puts $report "clock of [[$iterm getInst] getName] on [$leaf getName] ([sink_count $leaf] sinks)"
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

set enable_nets {}
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_sdfrbp_1" && $inst ni $registers} {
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
    if {$scan_net eq "NULL" || [clock_root [[$flop findITerm CLK] getNet]] ne $root} {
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
    set net [[$inst findITerm [expr {[string match sg13g2_dll* $master] ? "D" : "A"}]] getNet]
  }
  return ""
}
set successors [dict create]
foreach inst [instances_of_master sg13g2_sdfrbp_1] {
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

# Dead logic
# Gates of the old cones that now drive nothing go, with their diodes,
# back to the registers and ports.
set removed_cells {}
set work $loosened
while {[llength $work] > 0} {
  set net [$block findNet [lindex $work end]]
  set work [lrange $work 0 end-1]
  if {$net eq "NULL" || [sink_count $net] > 0} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^sg13g2_(s?df|dl[lh]|s?lgcp)} [$master getName]]} {
    continue
  }
  set live 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [sink_count [$iterm getNet]] > 0} {
      set live 1
    }
  }
  if {$live} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set input_net [$iterm getNet]
    if {$input_net eq "NULL" || [$input_net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      dict set touched [$input_net getName] 1
      $iterm disconnect
      lappend work [$input_net getName]
    }
  }
  foreach iterm [$inst getITerms] {
    set output_net [$iterm getNet]
    if {[$iterm isOutputSignal] && $output_net ne "NULL"} {
      $iterm disconnect
      foreach load [$output_net getITerms] {
        if {[is_diode [$load getInst]]} {
          lappend removed_cells [[$load getInst] getName]
          odb::dbInst_destroy [$load getInst]
        }
      }
      dict unset touched [$output_net getName]
      odb::dbNet_destroy $output_net
    }
  }
  lappend removed_cells [$inst getName]
  odb::dbInst_destroy $inst
}
puts $report "removed [llength $removed_cells] cells of the old cones: $removed_cells"

global_connect

# Routing of the changed nets
proc route_changes {} {
  set block [ord::get_db_block]
  foreach name [dict keys $::touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_route_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/6_eco_maze.log -verbose 1]
  detailed_route {*}$route_args
  set rounds 0
  while {[check_antennas] && $rounds < 3} {
    repair_antennas
    detailed_route {*}$route_args
    incr rounds
  }
}
route_changes
set patch_cells [llength $new_insts]

# Slack on extracted parasitics
# The ECO's pins are every pin of the new cells, the reconnected pins and the
# scan input after each new register. Extraction and timing each run in a
# session of their own, as after detailed routing, and read what this one
# writes.
proc eco_slack {label} {
  set routed $::env(RESULTS_DIR)/6_eco_routed.odb
  set spef $::env(RESULTS_DIR)/6_eco_routed.spef
  write_db $routed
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
  return [list $setup $hold $design_setup]
}
lassign [eco_slack routed] setup hold design_setup

# Setup repair where the design's setup slack after routing comes within
# 0.2 ns, against the configurations' goal of at least +0.15 ns at sign-off
# (release 1.1), with the parasitics scaled per corner as sign-off reads them.
# A patch cell that joins a start net far from its loads adds its wire to the
# start driver's load and slows the start paths through that driver: ECO one
# of release 1.1 put about 0.05 and 0.07 pF on two decision nets of the
# segmenter and lost 0.137 ns on base paths that its own pins do not reach.
# Each input of a patch cell on a start net whose driver has less than the
# margin gets a buffer of its own at the start pin of that net nearest the
# patch cell, so that the new wire hangs on the buffer. Start cells do not
# change or move; the timer's own setup repair cannot help here, since it
# may neither resize start cells nor buffer held nets.
set setup_margin 0.2
if {$design_setup < $setup_margin} {
  source $::env(FLOW_DIR)/corner_spef.tcl
  read_corner_spefs $::env(RESULTS_DIR)/6_eco_routed.spef
  global_route -start_incremental
  remove_fillers
  set isolations {}
  foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set driver ""
      foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
          set driver $term
        }
      }
      if {$driver eq "" || [$driver getInst] in $new_insts} {
        continue
      }
      set driver_pin [sta::find_pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
      set slack [get_property $driver_pin slack_max]
      if {![string is double -strict $slack] || $slack >= $setup_margin} {
        continue
      }
      lassign [center $inst] x y
      set nearest ""
      foreach term [$net getITerms] {
        if {[$term getInst] in $new_insts || [is_diode [$term getInst]]} {
          continue
        }
        lassign [center [$term getInst]] term_x term_y
        set distance [expr {abs($term_x - $x) + abs($term_y - $y)}]
        if {$nearest eq "" || $distance < [lindex $nearest 1]} {
          set nearest [list [list $term_x $term_y] $distance]
        }
      }
      lappend isolations [list $iterm $net $slack [lindex $nearest 0] [lindex $nearest 1]]
    }
  }
  set count 0
  foreach entry $isolations {
    lassign $entry iterm net slack place distance
    lassign $place place_x place_y
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set name ${prefix}_setup_buffer_$count
    # insert_buffer returns the new instance, whose name ends in a number
    set created [insert_buffer -buffer_cell sg13g2_buf_1 -load_pins [list [sta::find_pin $pin]] \
      -location [list [ord::dbu_to_microns $place_x] [ord::dbu_to_microns $place_y]] \
      -buffer_name $name -net_name ${name}_net]
    set buffer [expr {$created eq "" ? "NULL" : [$block findInst [get_full_name $created]]}]
    if {$buffer eq "NULL"} {
      utl::error FLW 957 "Setup buffer $name for $pin was not inserted."
    }
    lappend new_insts $buffer
    foreach term [$buffer getITerms] {
      if {[$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "SIGNAL"} {
        dict set touched [[$term getNet] getName] 1
      }
    }
    puts $report [format "setup buffer %s for %s on %s: driver slack %.3f ns, %.1f um from its nearest start pin" \
      [$buffer getName] $pin [$net getName] $slack [ord::dbu_to_microns $distance]]
    incr count
  }
  utl::info FLW 958 "ECO $prefix: design setup slack [format %.3f $design_setup] ns after routing; $count setup buffers."
  if {$count > 0} {
    legalize
    route_changes
    lassign [eco_slack isolated] setup hold design_setup
  }
}

# Hold repair where the ECO's paths fail or come within 0.06 ns, against the
# configurations' goal of at least +0.05 ns at sign-off (release 1.1)
# Delay buffers go in only on the changed nets: every other net is held with
# dont_touch, so that no start cell changes or moves. A setup miss is
# reported, since repair would resize start cells.
if {$hold < 0.06} {
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }
  source $::env(FLOW_DIR)/corner_spef.tcl
  read_corner_spefs $::env(RESULTS_DIR)/6_eco_routed.spef
  global_route -start_incremental
  remove_fillers
  set held_nets {}
  foreach net [$block getNets] {
    if {![dict exists $touched [$net getName]] && [$net getSigType] in {SIGNAL CLOCK}} {
      $net setDoNotTouch 1
      lappend held_nets $net
    }
  }
  repair_timing -hold -hold_margin 0.08 -verbose
  foreach net $held_nets {
    $net setDoNotTouch 0
  }
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      lappend new_insts $inst
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] in {SIGNAL CLOCK}} {
          dict set touched [[$iterm getNet] getName] 1
        }
      }
    }
  }
  legalize
  route_changes
  lassign [eco_slack repaired] setup hold design_setup
}
if {$setup < 0 || $hold < 0 || $design_setup < 0} {
  utl::warn FLW 955 [format "ECO paths fail after routing: setup %.3f ns, hold %.3f ns, design setup %.3f ns." \
    $setup $hold $design_setup]
}

filler_placement $::env(FILL_CELLS)
global_connect

# Placed cells moved, added and removed since the start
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
puts $report "moved: $moved"
puts $report "added: $added"
puts $report "removed: $removed"
utl::info FLW 954 "ECO $prefix: $patch_cells cells added by the patch, [expr {[llength $new_insts] - $patch_cells}] by repair, [llength $moved] moved, [llength $added] added and [llength $removed] removed in all."
close $report

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
orfs_write_sdc $::env(RESULTS_DIR)/6_final.sdc
