# Clock insertion delay, skew and clock-tree slew of the routed block at one corner and mode
# Usage, from the project root: CLOCK_DB=6_final.odb CLOCK_SPEF=6_final.spef CLOCK_CORNER=typ
#   CLOCK_MODE=func CLOCK_REPORT=clock_typ_func.txt openroad -exit -no_init scripts/clock_report.tcl

set corner $::env(CLOCK_CORNER)
set mode $::env(CLOCK_MODE)
set report [open $::env(CLOCK_REPORT) w]
set failures 0

proc line {text} {
  global report
  puts $report $text
  puts $text
}

proc fail {text} {
  global failures
  incr failures
  line "FAIL $text"
}

# Anything that keeps the report from measuring ends it as a failure.
proc stop {text} {
  global report corner mode
  line "FAIL $text"
  line "CLOCK FAIL $corner $mode"
  close $report
  exit 1
}

proc timing_pin {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    stop "no timing pin $name"
  }
  return $pin
}

proc number {value what} {
  if {![string is double -strict $value] || abs($value) > 1e3} {
    stop "no value for $what: '$value'"
  }
  return $value
}

# Views of the corner, named as in flow/config.mk
switch $corner {
  slow {
    set cell_corner slow_1p08V_125C
    set macro_corner slow_1p08V_125C
  }
  typ {
    set cell_corner typ_1p20V_25C
    set macro_corner typ_1p20V_25C
  }
  fast {
    set cell_corner fast_1p32V_m40C
    set macro_corner fast_1p32V_m55C
  }
  default {
    stop "unknown corner $corner"
  }
}
set sdc constraints/chalawan_lbt_$mode.sdc
set database $::env(CLOCK_DB)
set parasitics [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
set cell_library $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_corner.lib
foreach file [list $sdc $database $parasitics $cell_library] {
  if {![file readable $file]} {
    stop "cannot read '$file'"
  }
}

read_db $database
read_liberty $cell_library
if {abs([sta::unit_scale time] / 1e-9 - 1) > 1e-6} {
  stop "time unit of [file tail $cell_library] is not 1 ns"
}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      set macro_library $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/[$master getName]_$macro_corner.lib
      if {![file readable $macro_library]} {
        stop "cannot read '$macro_library'"
      }
      read_liberty $macro_library
    }
  }
}

set ::clock_tree_built 1
read_sdc $sdc
read_spef $parasitics

line "# [file tail $database], corner $corner (sg13g2_stdcell_$cell_corner), mode $mode, parasitics [file tail $parasitics]"

# Clocks
set clock_names {clk_core clk_reg}
foreach name $clock_names {
  set clock [sta::find_clock $name]
  if {$clock eq "NULL"} {
    stop "$mode mode defines no clock $name"
  }
  if {![$clock is_propagated]} {
    stop "$name is not propagated"
  }
}

# Every driver of a clock net must carry extracted parasitics.
set listing $::env(CLOCK_REPORT).unannotated
report_parasitic_annotation -report_unannotated > $listing
set unannotated {}
set stream [open $listing]
foreach entry [split [read $stream] \n] {
  if {[regexp {^\s+(\S+)$} $entry -> pin_name]} {
    dict set unannotated $pin_name 1
  } elseif {![regexp {^Found \d+ (partially )?unannotated drivers\.$|^\s*$} $entry]} {
    close $stream
    stop "unparsed line of report_parasitic_annotation: '$entry'"
  }
}
close $stream
set clock_nets [sta::find_all_clk_nets]
foreach net $clock_nets {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      if {[dict exists $unannotated [get_full_name [timing_pin $iterm]]]} {
        stop "clock net [$net getName] has no parasitics from [file tail $parasitics]"
      }
    }
  }
}

# Planted fault
# CLOCK_DOWNSIZE=MASTER gives that master to every buffer on the way from the
# latest clk_core register back to its clock gate or port, so that the branch
# behind them arrives late with slow edges. One buffer alone was not enough
# where it drives a single split leaf.
proc driver_of {pin} {
  foreach other [get_pins -of_objects [$pin net]] {
    if {[$other is_driver]} {
      return [$other instance]
    }
  }
  return ""
}

if {[info exists ::env(CLOCK_DOWNSIZE)] && $::env(CLOCK_DOWNSIZE) ne ""} {
  set latest ""
  set latest_arrival -1e3
  foreach pin [all_registers -clock clk_core -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival > $latest_arrival} {
      set latest $pin
      set latest_arrival $arrival
    }
  }
  set planted_net [sta::sta_to_db_net [$latest net]]
  set buffer [driver_of $latest]
  set downsized {}
  while {$buffer ne "" && [[$buffer liberty_cell] is_buffer]} {
    if {![replace_cell $buffer $::env(CLOCK_DOWNSIZE)]} {
      stop "cannot make [get_full_name $buffer] a $::env(CLOCK_DOWNSIZE)"
    }
    lappend downsized [get_full_name $buffer]
    set buffer [driver_of [sta::find_pin "[get_full_name $buffer]/A"]]
  }
  if {[llength $downsized] == 0} {
    stop "no clock buffer in front of [get_full_name $latest]"
  }
  line "planted: [llength $downsized] buffers made $::env(CLOCK_DOWNSIZE) in front of\
    [get_full_name $latest], on net [$planted_net getName]"
}

# Published tree figures
# Mean register arrival and sink skew (ns) of the frozen tree of the release
# 1.2 base, by corner and clock. The chip balances its clocks against the
# means.
set published {
  slow {clk_core {2.166 1.186} clk_reg {0.584 0.033}}
  typ {clk_core {1.397 0.785} clk_reg {0.375 0.023}}
  fast {clk_core {0.959 0.539} clk_reg {0.250 0.017}}
}
set tolerance 0.050

# Insertion delay and skew
# A sink's arrival is its rising edge midway between early and late, as the
# port budgets take it, so the registers' mean is the budgets' reference.
line "# rising-edge arrival at the clock pins, midway between early and late (ns)"
line [format "%-9s %-10s %6s %8s %8s %8s" clock sinks count min mean max]
foreach name $clock_names {
  set sinks {}
  foreach pin [all_registers -clock $name -clock_pins] {
    set early [number [get_property $pin arrival_min_rise] "early arrival at [get_full_name $pin]"]
    set late [number [get_property $pin arrival_max_rise] "late arrival at [get_full_name $pin]"]
    set kind [expr {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock] ? "macros" : "registers"}]
    set net_name [[sta::sta_to_db_net [$pin net]] getName]
    dict lappend sinks $kind [list [expr {($early + $late) / 2}] [get_full_name $pin] $net_name]
  }
  if {![dict exists $sinks registers]} {
    stop "$name reaches no register"
  }

  set all {}
  foreach kind {registers macros} {
    if {![dict exists $sinks $kind]} {
      continue
    }
    set arrivals [lmap sink [dict get $sinks $kind] {lindex $sink 0}]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    line [format "%-9s %-10s %6d %8.3f %8.3f %8.3f" $name $kind [llength $arrivals] \
      [tcl::mathfunc::min {*}$arrivals] $mean [tcl::mathfunc::max {*}$arrivals]]
    lappend all {*}[dict get $sinks $kind]
    if {$kind eq "registers"} {
      set register_mean $mean
    }
  }

  lassign [dict get $published $corner $name] published_mean published_skew
  set text [format "insertion %s %.3f ns, published %.3f +- %.3f ns" $name $register_mean $published_mean $tolerance]
  if {abs($register_mean - $published_mean) <= $tolerance} {
    line "pass $text"
  } else {
    fail $text
  }

  set all [lsort -real -index 0 $all]
  lassign [lindex $all 0] earliest earliest_pin
  lassign [lindex $all end] latest latest_pin latest_net
  set skew [expr {$latest - $earliest}]
  set bound [expr {$published_skew + $tolerance}]
  set text [format "skew %s %.3f ns, bound %.3f ns (earliest %.3f at %s, latest %.3f at %s on net %s)" \
    $name $skew $bound $earliest $earliest_pin $latest $latest_pin $latest_net]
  if {$skew <= $bound} {
    line "pass $text"
  } else {
    fail $text
  }
}

# Slew limits
# Sign-off holds register clock pins to clock_slew_ps at the typical corner,
# 150 ps unless the locked limits tighten it. An SDC clock-path limit binds at
# every corner.
set typical_limit 150.0
set stream [open signoff/chalawan_lbt.limits.toml]
foreach entry [split [read $stream] \n] {
  regexp {^\s*clock_slew_ps\s*=\s*([0-9.]+)} $entry -> typical_limit
}
close $stream
set written $::env(CLOCK_REPORT).sdc
write_sdc $written
set clock_limits {}
set stream [open $written]
foreach entry [split [read $stream] \n] {
  if {[string match "set_max_transition*-clock_path*" $entry]} {
    if {![regexp {\s([0-9.]+)\s+\[get_clocks \{([^\}]+)\}\]} $entry -> value names]} {
      close $stream
      stop "unparsed clock-path limit: '$entry'"
    }
    set value [expr {$value * 1e3}]
    foreach name $names {
      if {![dict exists $clock_limits $name] || $value < [dict get $clock_limits $name]} {
        dict set clock_limits $name $value
      }
    }
  }
}
close $stream
dict for {name value} $clock_limits {
  line [format "# SDC clock-path slew limit of %s: %.0f ps" $name $value]
}
if {$corner eq "typ"} {
  line [format "# sign-off clock-pin slew limit at the typical corner: %.0f ps, here on every pin of the tree" $typical_limit]
} elseif {![dict size $clock_limits]} {
  line "# no clock slew limit at this corner: figures only"
}

# Slew on the tree
# Antenna diodes carry no clock edge of their own and are left out.
set register_pins {}
foreach pin [all_registers -clock_pins] {
  dict set register_pins [get_full_name $pin] 1
}
set worst {}
set count {}
set over_count {}
set over {}
foreach net $clock_nets {
  set pins {}
  foreach bterm [$net getBTerms] {
    set pin [sta::find_pin [$bterm getName]]
    if {$pin eq "NULL"} {
      stop "no timing pin for port [$bterm getName]"
    }
    lappend pins [list port $pin]
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master getType] eq "CORE_ANTENNACELL"} {
      continue
    }
    set pin [timing_pin $iterm]
    if {[$iterm isOutputSignal]} {
      set kind "driver outputs"
    } elseif {[$master isBlock]} {
      set kind "macro clock pins"
    } elseif {[dict exists $register_pins [get_full_name $pin]]} {
      set kind "register clock pins"
    } elseif {[[[$pin instance] liberty_cell] is_buffer] || [[[$pin instance] liberty_cell] is_inverter]} {
      set kind "buffer inputs"
    } else {
      set kind "gate inputs"
    }
    lappend pins [list $kind $pin]
  }

  foreach entry $pins {
    lassign $entry kind pin
    set pin_name [get_full_name $pin]
    set slew [expr {[number [get_property $pin slew_max] "slew at $pin_name"] * 1e3}]
    set limit ""
    if {$corner eq "typ"} {
      set limit $typical_limit
    }
    foreach clock [get_property $pin clocks] {
      set name [get_property $clock name]
      if {[dict exists $clock_limits $name] && ($limit eq "" || [dict get $clock_limits $name] < $limit)} {
        set limit [dict get $clock_limits $name]
      }
    }
    if {![dict exists $worst $kind] || $slew > [lindex [dict get $worst $kind] 1]} {
      dict set worst $kind [list $pin_name $slew $limit]
    }
    dict incr count $kind
    if {$limit ne "" && $slew > $limit} {
      lappend over [list $slew $limit $pin_name [$net getName]]
      dict incr over_count $kind
    }
  }
}
if {![dict size $worst]} {
  stop "no clock net found"
}

line "# slew at the pins of the clock tree (ps)"
line [format "%-20s %6s %6s %6s %6s  %s" pins count worst bound over "worst at"]
foreach kind {port "buffer inputs" "gate inputs" "register clock pins" "macro clock pins" "driver outputs"} {
  if {![dict exists $worst $kind]} {
    continue
  }
  lassign [dict get $worst $kind] pin_name slew limit
  set bound [expr {$limit eq "" ? "-" : [format %.0f $limit]}]
  set over_kind [expr {[dict exists $over_count $kind] ? [dict get $over_count $kind] : 0}]
  line [format "%-20s %6d %6.1f %6s %6d  %s" $kind [dict get $count $kind] $slew $bound $over_kind $pin_name]
}
foreach entry [lsort -real -decreasing -index 0 $over] {
  lassign $entry slew limit pin_name net_name
  fail [format "slew %.1f ps over %.0f ps at %s on net %s" $slew $limit $pin_name $net_name]
}

# Cell counts
# Hold buffers are the repair's instances named hold<number>; delay buffers of
# the branch balancing are named clock_balance_*.
set counts {tie 0 hold 0 balance 0 tree 0 gates 0}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_tie* $master]} {
    dict incr counts tie
  } elseif {[regexp {^hold[0-9]+$} $name]} {
    dict incr counts hold
  } elseif {[string match clock_balance_* $name]} {
    dict incr counts balance
  } elseif {[string match sg13g2_slgcp* $master]} {
    dict incr counts gates
  }
}
foreach net $clock_nets {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]
      && ![string match clock_balance_* [[$driver getInst] getName]]} {
    dict incr counts tree
  }
}
line [format "# cells: %d tie cells, %d hold buffers, %d clock buffers and %d balancing buffers, %d clock gates" \
  [dict get $counts tie] [dict get $counts hold] [dict get $counts tree] [dict get $counts balance] [dict get $counts gates]]

if {$failures > 0} {
  line "CLOCK FAIL $corner $mode"
  close $report
  exit 1
}
line "CLOCK PASS $corner $mode"
close $report
