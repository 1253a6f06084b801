# Floorplan and scan check of a placed chalawan_lbt against the flow settings
# Usage: CHECK_DB=placed.odb CHECK_SETTINGS="flow/floorplan.mk flow/route.mk" openroad -exit -no_init scripts/check_floorplan.tcl

set failures 0

proc result {ok name detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc box_overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc inst_box {inst} {
  set box [$inst getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Settings
foreach file $::env(CHECK_SETTINGS) {
  set handle [open $file]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
      set setting($name) $value
    }
  }
  close $handle
}

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set core [$block getCoreArea]
set tolerance [expr {[$block getDbUnitsPerMicron] * 4}]

# Outline and notch
set die_width [expr {[$die xMax] - [$die xMin]}]
set die_height [expr {[$die yMax] - [$die yMin]}]
set aspect [expr {double($die_width) / $die_height}]
result [expr {abs($aspect - $setting(DIE_ASPECT)) < 0.01}] "outline aspect" [format "%.0f x %.0f um, %.3f:1" [um $die_width] [um $die_height] $aspect]
set die_box [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {format %.2f [um $value]}]
set frozen_box [lmap value $setting(FROZEN_DIE_AREA) {format %.2f $value}]
result [expr {$die_box eq $frozen_box}] "frozen outline" "die $die_box, frozen $frozen_box"

set blockages [lmap blockage [$block getBlockages] {
  set box [$blockage getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]
set notch {}
foreach box $blockages {
  lassign $box x0 y0 x1 y1
  if {$x0 == [$die xMin] && $y0 == [$die yMin]} {
    set notch $box
  }
}
lassign $notch notch_x0 notch_y0 notch_x1 notch_y1
set quarter_x [expr {[$die xMin] + $die_width / 2}]
set quarter_y [expr {[$die yMin] + $die_height / 2}]
result [expr {$notch ne "" && abs($notch_x1 - $quarter_x) < $tolerance && abs($notch_y1 - $quarter_y) < $tolerance}] \
  "notch placement blockage" [expr {$notch eq "" ? "none at the south-west corner" : [format "to (%.1f, %.1f) um" [um $notch_x1] [um $notch_y1]]}]
if {$notch eq ""} {
  set notch [list [$die xMin] [$die yMin] $quarter_x $quarter_y]
  lassign $notch notch_x0 notch_y0 notch_x1 notch_y1
}

set blocked_layers {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] <= $notch_x0 && [$box yMin] <= $notch_y0 && [$box xMax] >= $notch_x1 && [$box yMax] >= $notch_y1} {
    lappend blocked_layers [[$box getTechLayer] getName]
  }
}
set open_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getName] ni $blocked_layers} {
    lappend open_layers [$layer getName]
  }
}
result [expr {[llength $open_layers] == 0}] "notch routing blockages" \
  [expr {[llength $open_layers] ? "missing on $open_layers" : "on every routing layer"}]

set notch_insts {}
foreach inst [$block getInsts] {
  if {[box_overlaps [inst_box $inst] $notch]} {
    lappend notch_insts [$inst getName]
  }
}
result [expr {[llength $notch_insts] == 0}] "notch instances" "[llength $notch_insts] [lrange $notch_insts 0 4]"

set notch_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[box_overlaps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $notch]} {
    incr notch_rows
  }
}
result [expr {$notch_rows == 0}] "notch rows" "$notch_rows rows"

set notch_shapes 0
set top_layer_shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[box_overlaps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $notch]} {
        incr notch_shapes
      }
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
        incr top_layer_shapes
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {[box_overlaps [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] $notch]} {
        incr notch_shapes
      }
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq "TopMetal2"} {
        incr top_layer_shapes
      }
    }
  }
}
result [expr {$notch_shapes == 0}] "notch wires and grid" "$notch_shapes shapes"

# Utilization over the L
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[um [expr {[$core xMax] - [$core xMin]}]] * [um [expr {[$core yMax] - [$core yMin]}]]}]
set notch_core [expr {[um [expr {$notch_x1 - [$core xMin]}]] * [um [expr {$notch_y1 - [$core yMin]}]]}]
set l_area [expr {$core_area - $notch_core}]
set l_utilization [expr {100.0 * ($cell_area + $macro_area) / $l_area}]
set box_utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
# The outline is sized for the target before repair, which adds a few
# points of buffers; more than that means the outline no longer fits.
set target $setting(L_UTILIZATION)
result [expr {$l_utilization >= $target - 3 && $l_utilization <= $target + 10}] "utilization over the L" \
  [format "%.1f%% (target %s%%, cells %.0f um2, macros %.0f um2, L %.0f um2); over the bounding box %.1f%%" \
    $l_utilization $target $cell_area $macro_area $l_area $box_utilization]

# Macros
set halo [expr {round($setting(MACRO_HALO) * [$block getDbUnitsPerMicron])}]
set grid [$tech getManufacturingGrid]
set illegal {}
foreach inst $macros {
  lassign [inst_box $inst] x0 y0 x1 y1
  set name [$inst getName]
  if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
    lappend illegal "$name outside the core"
  }
  if {$x0 % $grid || $y0 % $grid} {
    lappend illegal "$name off the manufacturing grid"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend illegal "$name [$inst getPlacementStatus]"
  }
  if {[box_overlaps [inst_box $inst] $notch]} {
    lappend illegal "$name in the notch"
  }
  foreach other $macros {
    if {$other ne $inst && [box_overlaps [inst_box $inst] [inst_box $other]]} {
      lappend illegal "$name overlaps [$other getName]"
    }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend illegal "$name/[[$iterm getMTerm] getName] unsupplied"
    }
  }
}
result [expr {[llength $illegal] == 0}] "macros legal and supplied" \
  [expr {[llength $illegal] ? [lrange $illegal 0 5] : "[llength $macros] macros"}]

set crowded {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  foreach macro $macros {
    lassign [inst_box $macro] x0 y0 x1 y1
    if {[box_overlaps [inst_box $inst] [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]]} {
      lappend crowded [$inst getName]
    }
  }
}
result [expr {[llength $crowded] == 0}] "macro keep-outs" "[llength $crowded] cells within $setting(MACRO_HALO) um of a macro [lrange $crowded 0 3]"

proc by_master {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

# History banks: pairs face to face, upper flush north in R0, lower in MX
set banks [by_master RM_IHPSG13_1P_64x64_c2_bm_bist]
set wrong {}
foreach {upper lower} $banks {
  lassign [inst_box $upper] ux0 uy0 ux1 uy1
  if {[$upper getOrient] ne "R0"} {
    lappend wrong "[$upper getName] [$upper getOrient]"
  }
  if {$lower eq ""} {
    continue
  }
  lassign [inst_box $lower] lx0 ly0 lx1 ly1
  if {[$lower getOrient] ne "MX"} {
    lappend wrong "[$lower getName] [$lower getOrient]"
  }
  set channel [um [expr {$uy0 - $ly1}]]
  if {$lx0 != $ux0 || abs($channel - $setting(HISTORY_CHANNEL)) > 1.0} {
    lappend wrong [format "pair %s channel %.1f um" [$upper getName] $channel]
  }
}
set north_pairs 0
foreach {upper lower} $banks {
  if {[lindex [inst_box $upper] 3] == [$core yMax]} {
    incr north_pairs
  }
}
if {$north_pairs < min(2, ([llength $banks] + 1) / 2)} {
  lappend wrong "$north_pairs pairs flush with the north edge"
}
result [expr {[llength $wrong] == 0}] "history bank orientation" \
  [expr {[llength $wrong] ? $wrong : "[llength $banks] banks in face-to-face pairs"}]

# Log buffers face to face, flush south and east; histogram facing north
lassign [by_master RM_IHPSG13_1P_256x64_c2_bm_bist] buffer_lower buffer_upper
set histogram [lindex [by_master RM_IHPSG13_1P_256x32_c2_bm_bist] 0]
set wrong {}
if {[$buffer_lower getOrient] ne "MX" || [lindex [inst_box $buffer_lower] 1] != [$core yMin]} {
  lappend wrong "[$buffer_lower getName] [$buffer_lower getOrient] not flush south"
}
if {[$buffer_upper getOrient] ne "R0"} {
  lappend wrong "[$buffer_upper getName] [$buffer_upper getOrient]"
}
foreach inst [list $buffer_lower $buffer_upper $histogram] {
  if {[lindex [inst_box $inst] 2] != [$core xMax]} {
    lappend wrong "[$inst getName] not flush east"
  }
}
if {[$histogram getOrient] ne "MX" || [lindex [inst_box $histogram] 1] < [lindex [inst_box $buffer_upper] 3]} {
  lappend wrong "[$histogram getName] [$histogram getOrient] not above the buffers"
}
result [expr {[llength $wrong] == 0}] "logger and histogram macros" [expr {[llength $wrong] ? $wrong : "as planned"}]

# Pin sides
set banks_east 0
foreach bank $banks {
  set banks_east [expr {max($banks_east, [lindex [inst_box $bank] 2])}]
}
set misplaced {}
set counted 0
foreach port [$block getBTerms] {
  set name [$port getName]
  if {[$port getSigType] in {POWER GROUND}} {
    continue
  }
  set bpins [$port getBPins]
  if {[llength $bpins] == 0} {
    lappend misplaced "$name unplaced"
    continue
  }
  set box [[lindex $bpins 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[regexp {^(stream_|clk_core$|rst_core_n$)} $name]} {
    set ok [expr {abs([$box yMin] - $notch_y1) < $tolerance && $x > [$die xMin] && $x < $notch_x1}]
  } elseif {[regexp {^lbt_} $name]} {
    set ok [expr {abs([$box xMax] - [$die xMax]) < $tolerance && $y > $notch_y1}]
  } elseif {[regexp {^(reg_|clk_reg$|rst_reg_n$)} $name]} {
    set ok [expr {abs([$box yMax] - [$die yMax]) < $tolerance && $x > $banks_east}]
  } elseif {[regexp {^(scan_|test_mode$)} $name]} {
    set ok [expr {abs([$box xMin] - [$die xMin]) < $tolerance && $y > $notch_y1}]
  } else {
    set ok 0
  }
  if {!$ok} {
    lappend misplaced $name
  }
  incr counted
}
result [expr {[llength $misplaced] == 0}] "pin sides" \
  [expr {[llength $misplaced] ? "[llength $misplaced] off their edge: [lrange $misplaced 0 5]" : "$counted pins on their edges"}]

# Scan chains
proc clock_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set iterm ""
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
        set iterm $input
      }
    }
    if {$iterm eq ""} {
      return ""
    }
  }
  return ""
}

# The flop of the same clock that a synchronizer stage feeds: past the
# buffers that repair added, the only load of its output besides scan inputs
# is that flop's D pin
proc fed_stage {inst} {
  if {$inst eq ""} {
    return ""
  }
  set nets [list [[$inst findITerm Q] getNet]]
  set loads {}
  for {set index 0} {$index < [llength $nets] && [llength $loads] < 2} {incr index} {
    set net [lindex $nets $index]
    if {[llength [$net getBTerms]] > 0} {
      return ""
    }
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isOutputSignal] || $pin eq "SCD"} {
        continue
      }
      if {[string match sg13g2_buf_* [$master getName]]} {
        lappend nets [[[$iterm getInst] findITerm X] getNet]
      } else {
        lappend loads $iterm
      }
    }
  }
  if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D"} {
    return ""
  }
  set stage [[lindex $loads 0] getInst]
  if {[[$stage getMaster] getName] ne "sg13g2_sdfrbp_1"} {
    return ""
  }
  if {[clock_port [$stage findITerm CLK]] ne [clock_port [$inst findITerm CLK]]} {
    return ""
  }
  return $stage
}

# The scan sinks behind a net, through the buffers that repair added
proc scan_sinks {net} {
  set sinks {}
  set nets [list $net]
  for {set index 0} {$index < [llength $nets] && $index < 1000} {incr index} {
    set net [lindex $nets $index]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend sinks [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$master eq "sg13g2_sdfrbp_1" && $pin eq "SCD"} {
        lappend sinks [list flop $inst]
      } elseif {$master eq "sg13g2_dllrq_1" && $pin eq "D"} {
        lappend sinks [list latch $inst]
      } elseif {[string match sg13g2_buf_* $master] && $pin eq "A"} {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  return $sinks
}

# Free spare flops, clocked from a spare cluster's tie net, are on no chain
proc free_spare {inst} {
  set clock [[$inst findITerm CLK] getNet]
  return [expr {$clock ne "NULL" && [string match spare_*_tie_net_* [$clock getName]]}]
}
set scan_flops [lmap inst [by_master sg13g2_sdfrbp_1] {expr {[free_spare $inst] ? [continue] : $inst}}]
set free_spares [expr {[llength [by_master sg13g2_sdfrbp_1]] - [llength $scan_flops]}]
set all_flops [expr {[llength [by_master sg13g2_*df*]] - $free_spares}]
set lengths {}
set chained 0
set chain_faults {}
for {set chain 0} {$chain < 8} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set members {}
  set clocks {}
  set out ""
  while {$net ne "NULL" && [llength $members] <= [llength $scan_flops]} {
    set sinks [scan_sinks $net]
    if {[llength $sinks] != 1} {
      set out "[llength $sinks] scan sinks after [llength $members] flops"
      break
    }
    lassign [lindex $sinks 0] kind sink
    if {$kind eq "port"} {
      set out $sink
      break
    }
    if {$kind eq "flop"} {
      lappend members $sink
      lappend clocks [clock_port [$sink findITerm CLK]]
    } else {
      lappend clocks latch
    }
    set net [[$sink findITerm Q] getNet]
  }
  lappend lengths [llength $members]
  incr chained [llength $members]
  if {$out ne "scan_out\[$chain\]"} {
    lappend chain_faults "chain $chain ends at '$out'"
  }
  foreach member $members follower [lrange $members 1 end] {
    set stage [fed_stage $member]
    if {$stage ne "" && $stage ne $follower} {
      lappend chain_faults "chain $chain: [$member getName] is followed by [expr {$follower eq "" ? "the scan port" : [$follower getName]}], not the stage it feeds"
    }
  }
  # The clk_reg flops lead chain 0, then one lockup latch, then clk_core
  set order [join [lmap clock $clocks {expr {$clock eq "clk_reg" ? "r" : ($clock eq "latch" ? "L" : ($clock eq "clk_core" ? "c" : "?"))}}] ""]
  if {$chain == 0} {
    set ok [regexp {^r+Lc+$} $order]
  } else {
    set ok [regexp {^c+$} $order]
  }
  if {!$ok} {
    lappend chain_faults "chain $chain clock order [string range $order 0 20]..."
  }
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
result [expr {$chained == [llength $scan_flops] && $chained == $all_flops}] "every flop a scan flop on a chain" \
  "$chained chained of [llength $scan_flops] scan flops and $all_flops flops ($free_spares free spare flops left out)"
result [expr {$longest - $shortest <= max(8, $longest / 50)}] "chain balance" "8 chains of $lengths"
result [expr {[llength $chain_faults] == 0}] "chain ends, lockup and clocks" \
  [expr {[llength $chain_faults] ? $chain_faults : "chain 0 clk_reg then lockup latch then clk_core, each synchronizer stage followed by the stage it feeds"}]

# Routing layers
result [expr {$setting(MAX_ROUTING_LAYER) eq "Metal5" && $setting(MIN_ROUTING_LAYER) in {Metal1 Metal2}}] "routing layers" \
  "$setting(MIN_ROUTING_LAYER) to $setting(MAX_ROUTING_LAYER)"
result [expr {$top_layer_shapes == 0}] "TopMetal2 free" "$top_layer_shapes shapes"
set supply_pins {}
foreach net {VDD VSS} {
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend supply_pins [[$box getTechLayer] getName]
      }
    }
  }
}
result [expr {[llength $supply_pins] > 0 && [lsort -unique $supply_pins] eq "TopMetal1"}] "supply pins on TopMetal1" \
  "[llength $supply_pins] pin shapes on [lsort -unique $supply_pins]"

puts [expr {$failures ? "FLOORPLAN CHECK FAILED ($failures)" : "FLOORPLAN CHECK PASSED"}]
exit [expr {$failures ? 1 : 0}]
