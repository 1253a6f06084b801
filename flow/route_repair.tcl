# After detailed routing: repair on extracted parasitics, then route again
# Global route estimates no coupling. On the routed block the logger's read
# data ran to the register block in parallel for about 1 mm, and one such net
# had 0.31 pF where 0.22 pF was coupling, with 4.5 ns slews and -2.2 ns of
# setup at sign-off against -0.05 ns at global route.

source $::env(FLOW_DIR)/corner_spef.tcl
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)

# Terminals and places before repair
proc ::net_terminals {net} {
  set terminals [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
  return [lsort $terminals]
}
proc ::snapshot_layout {} {
  set block [ord::get_db_block]
  set ::terminals_before [dict create]
  foreach net [$block getNets] {
    dict set ::terminals_before [$net getName] [net_terminals $net]
  }
  set ::places_before [dict create]
  foreach inst [$block getInsts] {
    dict set ::places_before [$inst getName] [$inst getLocation]
  }
}
snapshot_layout

proc ::reroute_changed {} {
  set block [ord::get_db_block]
  # Nets to route again: new, changed or on a moved cell
  set changed {}
  foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $::terminals_before $name] || [dict get $::terminals_before $name] ne [net_terminals $net]} {
      dict set changed $name $net
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $::places_before $name] && [dict get $::places_before $name] eq [$inst getLocation]} {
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
  utl::info FLW 911 "Routing [dict size $changed] nets again after repair."

  global_route -end_incremental
  detailed_route {*}$::all_args

  # The new buffers' nets need diodes too, and each round of diodes can leave a
  # few more: the first round on 2,220 rerouted nets left 4.
  set rounds 0
  while {[check_antennas] && $rounds < 3} {
    repair_antennas
    detailed_route {*}$::all_args
    incr rounds
  }
}

# Extracted parasitics at every corner
# Extraction here would drop the router's patches from the database, which
# the router then met again as non-orthogonal wires (DRT-1010), so a session
# of its own extracts a copy.
proc ::read_extracted {name} {
  set routed $::env(RESULTS_DIR)/$name.odb
  set spef $::env(RESULTS_DIR)/$name.spef
  write_db $routed
  set ::env(EXTRACT_DB) $routed
  set ::env(EXTRACT_SPEF) $spef
  exec openroad -no_init -exit -threads 1 $::env(FLOW_DIR)/extract.tcl >@ stdout 2>@ stderr
  read_corner_spefs $spef
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_check_types -max_slew -max_capacitance -violators
}
read_extracted 5_2_route_unrepaired

# The global router follows every edit from here on.
global_route -start_incremental

# A buffer at each output port
# The stitch connects a scan output without a port buffer straight to the
# last register of its chain, which also drives logic.
set core [$block getCoreArea]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {[$port getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set name [regsub -all {[\[\]]} [$port getName] _]
  set pin [[lindex [$port getBPins] 0] getBBox]
  set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
  set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
  set buffer [odb::dbInst_create $block $buffer_master "port_buffer_$name"]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set port_net [odb::dbNet_create $block "port_net_$name"]
  $port disconnect
  $port connect $port_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $port_net
  utl::info FLW 910 "Buffered output [$port getName] behind [[$driver getInst] getName]."
}
global_connect

# Clock leaves over the slew limit on extracted parasitics
source $::env(FLOW_DIR)/clock_leaves.tcl
set split [split_clock_leaves 0.135 clock_split]
utl::info FLW 912 "Split $split clock leaves on extracted parasitics."

# A buffer behind each weak driver of a long bus
# repair_design left most such nets alone (RSZ-0075, makeBufferedNet failed),
# so a strong buffer goes in at the driver. Macro outputs whose load lies far
# from the pin get one too, against their 64 fF limit.
set slew_limit 1.25
set inserted 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set driver_inst [$driver getInst]
  lassign [$driver getAvgXY] found x y
  if {[[$driver_inst getMaster] isBlock]} {
    set far 0
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found load_x load_y
      set far [expr {max($far, abs($load_x - $x) + abs($load_y - $y))}]
    }
    if {$far < [ord::microns_to_dbu 60]} {
      continue
    }
  } else {
    set pin [sta::find_pin "[$driver_inst getName]/[[$driver getMTerm] getName]"]
    if {[get_property $pin slew_max] <= $slew_limit} {
      continue
    }
  }
  insert_buffer -net [get_nets [$net getName]] -buffer_cell sg13g2_buf_8 \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name driver_buffer_$inserted -net_name driver_buffer_net_$inserted
  incr inserted
}
utl::info FLW 913 "Buffered $inserted weak or macro drivers of long nets."

# Repair
repair_design -slew_margin 20 -cap_margin 20 -match_cell_footprint -verbose
# Setup keeps 0.2 ns here and 0.18 ns in the later rounds, against the
# configurations' goal of at least +0.15 ns at sign-off (release 1.1).
repair_timing -setup_margin 0.2 -hold_margin 0.1 -repair_tns 100 -match_cell_footprint -verbose
detailed_placement
check_placement

reroute_changed

# Second round
# Routing the changed nets again moves their neighbours' coupling. On the
# first full pass a result repaired with 0.05 ns of margin came out at
# -0.124 ns of setup and -0.030 ns of hold at the fast corner after that. The routed result is extracted
# again and whatever misses is repaired, touching few nets. Sign-off of 1.0
# read +0.012 ns of hold where this stage had left 0.03 ns of margin, so hold
# keeps 0.08 ns here, and setup 0.18 ns for the goal of +0.15 ns. Each
# corner reads the extraction as sign-off does (corner_spef.tcl).
read_extracted 5_2_route_second
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
utl::info FLW 916 [format "After the first repair: setup %.3f ns, hold %.3f ns." $setup_slack $hold_slack]
if {$setup_slack < 0.17 || $hold_slack < 0.07} {
  snapshot_layout
  global_route -start_incremental
  repair_timing -setup_margin 0.18 -hold_margin 0.08 -repair_tns 100 -match_cell_footprint -verbose
  detailed_placement
  check_placement
  reroute_changed
}
