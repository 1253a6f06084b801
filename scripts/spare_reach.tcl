# Reach, area and keep-outs of the spare cells in a placed database
# Usage, from the project root: SPARE_DB=3_place.odb SPARE_REPORT=spare_reach.txt
#   [SPARE_REACH=120] [SPARE_AREA_PCT=5] openroad -exit -no_init scripts/spare_reach.tcl

set failures 0
set report ""

proc line {text} {
  global report
  if {$report ne ""} {
    puts $report $text
  }
  puts $text
}

proc result {ok name detail} {
  global failures
  if {$ok} {
    line "PASS $name: $detail"
  } else {
    line "FAIL $name: $detail"
    incr failures
  }
}

# Anything that keeps the check from measuring ends it as a failure.
proc stop {text} {
  global report
  line "FAIL $text"
  line "SPARE FAIL"
  if {$report ne ""} {
    close $report
  }
  exit 1
}

if {![info exists ::env(SPARE_REPORT)] || $::env(SPARE_REPORT) eq ""} {
  stop "SPARE_REPORT is not set"
}
if {[catch {open $::env(SPARE_REPORT) w} report]} {
  set message $report
  set report ""
  stop "cannot write the report: $message"
}
if {![info exists ::env(SPARE_DB)] || ![file readable $::env(SPARE_DB)]} {
  stop "cannot read SPARE_DB '[expr {[info exists ::env(SPARE_DB)] ? $::env(SPARE_DB) : ""}]'"
}
set reach [expr {[info exists ::env(SPARE_REACH)] ? $::env(SPARE_REACH) : 120}]
set area_limit [expr {[info exists ::env(SPARE_AREA_PCT)] ? $::env(SPARE_AREA_PCT) : 5}]
if {![string is double -strict $reach] || $reach <= 0 || ![string is double -strict $area_limit] || $area_limit <= 0} {
  stop "SPARE_REACH '$reach' and SPARE_AREA_PCT '$area_limit' must be positive numbers"
}

# Flow settings: the notch, the macro halo and the spare mix
set project [file dirname [file dirname [file normalize [info script]]]]
set settings_files [expr {[info exists ::env(SPARE_SETTINGS)] ? $::env(SPARE_SETTINGS) : \
  "$project/flow/floorplan.mk $project/flow/place.mk"}]
foreach file $settings_files {
  if {[catch {open $file} handle]} {
    stop "cannot read settings '$file'"
  }
  set text [read $handle]
  close $handle
  regsub -all {\\\n} $text " " text
  foreach setting_line [split $text "\n"] {
    if {[regexp {^export\s+(\w+)\s*\??=\s*(.*?)\s*$} $setting_line -> name value]} {
      set setting($name) $value
    }
  }
}
foreach name {FROZEN_NOTCH_AREA MACRO_HALO SPARE_MIX} {
  if {![info exists setting($name)]} {
    stop "no $name in $settings_files"
  }
}
if {[llength $setting(FROZEN_NOTCH_AREA)] != 4 || ![string is double -strict $setting(MACRO_HALO)]} {
  stop "FROZEN_NOTCH_AREA '$setting(FROZEN_NOTCH_AREA)' or MACRO_HALO '$setting(MACRO_HALO)' unreadable"
}
set mix {}
foreach {master count} $setting(SPARE_MIX) {
  dict set mix [regsub {^sg13g2_} $master ""] $count
}
set reach_types [dict keys $mix]

if {[catch {read_db $::env(SPARE_DB)} message]} {
  stop "read_db $::env(SPARE_DB): $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  stop "no block in $::env(SPARE_DB)"
}
set dbu [$block getDbUnitsPerMicron]

line "# Spare cells of [file normalize $::env(SPARE_DB)]"
line "# Distances are Manhattan (width plus height) between cell centres, reach $reach um, area limit $area_limit%."

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Spares, registers and cell area
set spares {}
set registers {}
set unplaced {}
set macros {}
set cell_area 0.0
set spare_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  if {![string match CORE* [$master getType]] || [$master isFiller]} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^spare_([0-9]+)_} $name -> cluster]} {
    lappend spares [list $inst $cluster [regsub {^sg13g2_} [$master getName] ""]]
    set spare_area [expr {$spare_area + $area}]
    if {![$inst isPlaced]} {
      lappend unplaced $name
    }
  } elseif {[$master getName] eq "sg13g2_sdfrbp_1"} {
    lappend registers $inst
  }
}
if {[llength $spares] == 0} {
  stop "no spare cells (instances spare_<n>_*) in the database"
}
if {[llength $registers] == 0} {
  stop "no registers (sg13g2_sdfrbp_1) besides the spares"
}
result [expr {[llength $unplaced] == 0}] "spares placed" \
  [expr {[llength $unplaced] ? "[llength $unplaced] unplaced: [lrange $unplaced 0 5]" : "[llength $spares] spares"}]

# Free and used spares
# An input on no net counts against the tie check but leaves the spare free
# for reach, because it is still unused and the tie fault is reported once.
set free_spares {}
set used {}
set floating {}
foreach spare $spares {
  lassign $spare inst cluster type
  if {$type in {tiehi tielo}} {
    continue
  }
  set taken {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set net [$iterm getNet]
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    if {$net eq "NULL"} {
      lappend floating $pin
    } elseif {![string match spare_*_tie_net_* [$net getName]]} {
      lappend taken "$pin on [$net getName]"
    }
  }
  if {[llength $taken]} {
    lappend used [list [$inst getName] $taken]
  } else {
    lappend free_spares $spare
  }
}
result [expr {[llength $floating] == 0}] "spare inputs tied" \
  [expr {[llength $floating] ? "[llength $floating] inputs on no net: [lrange $floating 0 3]" : "every spare input on a tie net or in use"}]

# Counts by type and cluster
foreach spare $spares {
  lassign $spare inst cluster type
  dict incr total $type
  dict lappend members $cluster $type
}
foreach spare $free_spares {
  dict incr free [lindex $spare 2]
}
line ""
line [format "%-10s %6s %6s %6s" type spares free used]
foreach type [lsort [dict keys $total]] {
  set free_count [expr {[dict exists $free $type] ? [dict get $free $type] : 0}]
  set all_count [dict get $total $type]
  if {$type in {tiehi tielo}} {
    line [format "%-10s %6d %6s %6s" $type $all_count - -]
  } else {
    line [format "%-10s %6d %6d %6d" $type $all_count $free_count [expr {$all_count - $free_count}]]
  }
}
foreach entry $used {
  line "used [lindex $entry 0]: [lindex $entry 1]"
}
line ""

set short {}
dict for {cluster types} $members {
  set missing {}
  dict for {type count} $mix {
    if {[llength [lsearch -all -exact $types $type]] < $count} {
      lappend missing $type
    }
  }
  if {"tiehi" ni $types && "tielo" ni $types} {
    lappend missing tie
  }
  if {[llength $missing]} {
    lappend short "spare_${cluster}_ lacks $missing"
  }
}
result [expr {[llength $short] == 0}] "cluster contents" \
  [expr {[llength $short] ? "[llength $short] of [dict size $members] clusters: [lrange $short 0 3]" : "[dict size $members] clusters, each with the mix and its tie cells"}]

# Nearest free spare of each type
proc nearest {places x y} {
  set best -1
  set best_name ""
  foreach {px py name} $places {
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best < 0 || $distance < $best} {
      set best $distance
      set best_name $name
    }
  }
  return [list $best $best_name]
}

foreach type $reach_types {
  dict set places $type {}
}
foreach spare $free_spares {
  lassign $spare inst cluster type
  if {[dict exists $places $type]} {
    dict lappend places $type {*}[centre $inst] [$inst getName]
  }
}
set bins [list [expr {$reach / 4.0}] [expr {$reach / 2.0}] [expr {$reach * 3 / 4.0}] $reach [expr {$reach * 1.5}]]
foreach type $reach_types {
  dict set worst $type [list -1 "" ""]
  dict set histogram $type [lrepeat [expr {[llength $bins] + 1}] 0]
}
foreach register $registers {
  lassign [centre $register] x y
  foreach type $reach_types {
    if {[dict get $places $type] eq ""} {
      continue
    }
    lassign [nearest [dict get $places $type] $x $y] distance spare
    set distance [expr {double($distance) / $dbu}]
    if {$distance > [lindex [dict get $worst $type] 0]} {
      dict set worst $type [list $distance [$register getName] $spare]
    }
    set bin 0
    while {$bin < [llength $bins] && $distance > [lindex $bins $bin]} {
      incr bin
    }
    set counts [dict get $histogram $type]
    lset counts $bin [expr {[lindex $counts $bin] + 1}]
    dict set histogram $type $counts
  }
}

line ""
line "Registers by distance to the nearest free spare (um), [llength $registers] registers"
set header [format "%-10s %5s" type free]
set low 0
foreach bound $bins {
  append header [format " %9s" "[format %g $low]-[format %g $bound]"]
  set low $bound
}
append header [format " %9s %9s" ">[format %g $low]" worst]
line $header
foreach type $reach_types {
  set text [format "%-10s %5d" $type [expr {[llength [dict get $places $type]] / 3}]]
  foreach count [dict get $histogram $type] {
    append text [format " %9d" $count]
  }
  set figure [lindex [dict get $worst $type] 0]
  if {$figure < 0} {
    append text [format " %9s" -]
  } else {
    append text [format " %9.1f" $figure]
  }
  line $text
}
line ""

foreach type $reach_types {
  lassign [dict get $worst $type] distance register spare
  if {$distance < 0} {
    result 0 "reach $type" "no free spare $type"
    continue
  }
  set over [lindex [dict get $histogram $type] end]
  set over [expr {$over + [lindex [dict get $histogram $type] end-1]}]
  result [expr {$distance <= $reach}] "reach $type" \
    [format "worst %.1f um (limit %g um) from %s to %s, %d beyond the limit" $distance $reach $register $spare $over]
}

# Area
set design_area [expr {$cell_area - $spare_area}]
set share [expr {$design_area > 0 ? 100.0 * $spare_area / $design_area : 100.0}]
set share_all [expr {$cell_area > 0 ? 100.0 * $spare_area / $cell_area : 100.0}]
result [expr {$share <= $area_limit}] "spare area" \
  [format "%.0f um2, %.2f%% of %.0f um2 standard cells without spares (limit %g%%), %.2f%% of %.0f um2 with them, macros excluded" \
    $spare_area $share $design_area $area_limit $share_all $cell_area]

# Notch and macro keep-outs
proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

set notch [lmap value $setting(FROZEN_NOTCH_AREA) {expr {round($value * $dbu)}}]
set halo [expr {round($setting(MACRO_HALO) * $dbu)}]
set keepouts {}
foreach macro $macros {
  set box [$macro getBBox]
  lappend keepouts [list [$macro getName] [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]]
}
set in_notch {}
set in_halo {}
foreach spare $spares {
  set inst [lindex $spare 0]
  set box [$inst getBBox]
  set cell [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[overlaps $cell $notch]} {
    lappend in_notch [$inst getName]
  }
  foreach keepout $keepouts {
    if {[overlaps $cell [lindex $keepout 1]]} {
      lappend in_halo "[$inst getName] at [lindex $keepout 0]"
    }
  }
}
result [expr {[llength $in_notch] == 0}] "spares clear of the notch" \
  [string trim "[llength $in_notch] spares in ($setting(FROZEN_NOTCH_AREA)) um [lrange $in_notch 0 3]"]
result [expr {[llength $keepouts] > 0 && [llength $in_halo] == 0}] "spares clear of macro keep-outs" \
  [string trim "[llength $in_halo] spares within $setting(MACRO_HALO) um of [llength $keepouts] macros [join [lrange $in_halo 0 3] {, }]"]

line [expr {$failures ? "SPARE FAIL" : "SPARE PASS"}]
close $report
exit [expr {$failures ? 1 : 0}]
