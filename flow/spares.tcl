# Spare cells (release 1.2), after global placement, the scan chains and the
# shared tie cells: clusters of spare gates and one spare scan flop, so that
# a later functional change needs metal masks only (doc/eco.rst, Spare cells).
#
# Each cluster holds SPARE_MIX and its own tie cells: one sg13g2_tiehi and as
# many sg13g2_tielo as its other inputs need, at most 8 inputs a tie cell (the
# kit's fanout limit, which sign-off holds every output to). Every spare input
# is tied; the spare flop's clock is tied low and its reset held active, so it
# is no sink of the clock tree and draws no clock power. The ECO connects its
# clock to a leaf of the tree, its reset and its scan pins.
#
# Places: a checkerboard lattice of pitch SPARE_PITCH (every second point of a
# square grid, so that any point lies within SPARE_PITCH um, width plus
# height, of a lattice point), kept where a register lies within that reach;
# the other points of the grid where at least SPARE_DENSE_REGISTERS registers
# of the modules in SPARE_DENSE_MODULES lie within reach (the modules where
# changes are likely); and a cluster on any register still out of reach. A
# point in the notch, on a macro's keep-out or near the core's edge moves to
# the nearest point clear of them. The cells of a cluster go on three rows
# centred on its point; detailed placement legalizes them.
#
# Spare gates, tie cells, diodes and tie nets are dont_touch. The spare flops
# are not: a dont_touch flop stops the tree builder (ODB-0370).

set block [ord::get_db_block]
set core [$block getCoreArea]
set pitch [um $::env(SPARE_PITCH)]
set margin [um $::env(SPARE_MARGIN)]
lassign [notch_box] notch_x0 notch_y0 notch_x1 notch_y1

# Areas no cluster point may lie in: the notch and each macro with its halo,
# grown by the margin
set keepouts [list [list $notch_x0 $notch_y0 [expr {$notch_x1 + $margin}] [expr {$notch_y1 + $margin}]]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set grow [expr {[um $::env(MACRO_HALO)] + $margin}]
    lappend keepouts [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
      [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
  }
}
proc spare_clear {x y} {
  upvar core core margin margin keepouts keepouts
  if {$x < [$core xMin] + $margin || $x > [$core xMax] - $margin || \
      $y < [$core yMin] + $margin || $y > [$core yMax] - $margin} {
    return 0
  }
  foreach box $keepouts {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 0
    }
  }
  return 1
}
# The nearest clear point, searched on rings of 5 um out to 2 pitches
proc spare_move {x y} {
  upvar core core margin margin keepouts keepouts pitch pitch
  if {[spare_clear $x $y]} {
    return [list $x $y]
  }
  set step [um 5]
  for {set ring 1} {$ring * $step <= 2 * $pitch} {incr ring} {
    set best ""
    for {set i -$ring} {$i <= $ring} {incr i} {
      foreach {dx dy} [list [expr {$i * $step}] [expr {-$ring * $step}] [expr {$i * $step}] [expr {$ring * $step}] \
                           [expr {-$ring * $step}] [expr {$i * $step}] [expr {$ring * $step}] [expr {$i * $step}]] {
        set px [expr {$x + $dx}]
        set py [expr {$y + $dy}]
        if {[spare_clear $px $py]} {
          set distance [expr {abs($dx) + abs($dy)}]
          if {$best eq "" || $distance < [lindex $best 2]} {
            set best [list $px $py $distance]
          }
        }
      }
    }
    if {$best ne ""} {
      return [lrange $best 0 1]
    }
  }
  return ""
}

# Registers and their modules
set registers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_sdfrbp_1"} {
    lassign [$inst getLocation] x y
    set module [lindex [split [$inst getName] .] 0]
    lappend registers [list $x $y [expr {$module in $::env(SPARE_DENSE_MODULES)}]]
  }
}

proc spare_reach_count {x y} {
  upvar registers registers pitch pitch
  set all 0
  set dense 0
  foreach register $registers {
    lassign $register rx ry likely
    if {abs($rx - $x) + abs($ry - $y) <= $pitch} {
      incr all
      incr dense $likely
    }
  }
  return [list $all $dense]
}

set points {}
set lattice 0
set dense 0
set columns [expr {([$core xMax] - [$core xMin]) / $pitch + 1}]
set rows [expr {([$core yMax] - [$core yMin]) / $pitch + 1}]
for {set m 0} {$m <= $columns} {incr m} {
  for {set n 0} {$n <= $rows} {incr n} {
    set x [expr {[$core xMin] + $pitch / 2 + $m * $pitch}]
    set y [expr {[$core yMin] + $pitch / 2 + $n * $pitch}]
    lassign [spare_reach_count $x $y] count likely
    if {$count == 0} {
      continue
    }
    if {($m + $n) % 2 == 0} {
      set kind lattice
    } elseif {$likely >= $::env(SPARE_DENSE_REGISTERS)} {
      set kind dense
    } else {
      continue
    }
    set place [spare_move $x $y]
    if {$place ne ""} {
      lappend points [concat $place $kind]
      incr $kind
    }
  }
}
# Registers out of reach of every point get a point of their own
set filled 0
foreach register $registers {
  lassign $register rx ry
  set reached 0
  foreach point $points {
    if {abs([lindex $point 0] - $rx) + abs([lindex $point 1] - $ry) <= $pitch} {
      set reached 1
      break
    }
  }
  if {!$reached} {
    set place [spare_move $rx $ry]
    if {$place eq ""} {
      utl::error FLW 980 "No clear place for a spare cluster near register at $rx $ry."
    }
    if {abs([lindex $place 0] - $rx) + abs([lindex $place 1] - $ry) > $pitch} {
      utl::error FLW 983 "The nearest clear place for a spare cluster is out of reach of the register at $rx $ry."
    }
    lappend points [concat $place fill]
    incr filled
  }
}

# Cells of one cluster, and which tie each input takes
set db [ord::get_db]
set mix {}
foreach {master count} $::env(SPARE_MIX) {
  for {set i 0} {$i < $count} {incr i} {
    lappend mix $master
  }
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set cluster 0
set held {}
set spare_area 0
set spare_cells 0
foreach point $points {
  lassign $point cx cy kind
  set prefix spare_$cluster
  set cells {}
  set counts [dict create]
  foreach master_name $mix {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      utl::error FLW 981 "Spare master $master_name is not in the library."
    }
    set type [regsub {^sg13g2_} $master_name ""]
    dict incr counts $type
    set inst [odb::dbInst_create $block $master ${prefix}_${type}_[expr {[dict get $counts $type] - 1}]]
    lappend cells $inst
  }
  # Inputs to tie, 8 a tie cell in the mix's order: the last group to the
  # tie-high cell, the others, the flop's clock and reset among them, low
  set inputs {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] in {SIGNAL CLOCK}} {
        lappend inputs $iterm
      }
    }
  }
  set ties {}
  set tie_index 0
  for {set first 0} {$first < [llength $inputs]} {incr first 8} {
    set high [expr {$first + 8 >= [llength $inputs]}]
    set master [$db findMaster [expr {$high ? "sg13g2_tiehi" : "sg13g2_tielo"}]]
    set tie [odb::dbInst_create $block $master ${prefix}_tie_$tie_index]
    set net [odb::dbNet_create $block ${prefix}_tie_net_$tie_index]
    [$tie findITerm [expr {$high ? "L_HI" : "L_LO"}]] connect $net
    foreach iterm [lrange $inputs $first [expr {$first + 7}]] {
      $iterm connect $net
    }
    $net setDoNotTouch 1
    lappend ties $tie
    incr tie_index
  }
  # Three rows centred on the point, widest cells first
  set all [concat $cells $ties]
  set width 0
  foreach inst $all {
    incr width [[$inst getMaster] getWidth]
  }
  set row_width [expr {$width / 3 + [um 2]}]
  set x0 [expr {$cx - $row_width / 2}]
  set y [expr {$cy - $row_height - $row_height / 2}]
  set x $x0
  foreach inst [lsort -command {apply {{a b} {expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}}}} $all] {
    if {$x > $x0 && $x + [[$inst getMaster] getWidth] > $x0 + $row_width} {
      set x $x0
      incr y $row_height
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr x [[$inst getMaster] getWidth]
    if {[[$inst getMaster] getName] ne "sg13g2_sdfrbp_1"} {
      lappend held $inst
    }
    set box [$inst getBBox]
    set spare_area [expr {$spare_area + double([$box getDX]) * [$box getDY]}]
    incr spare_cells
  }
  incr cluster
}
# Supply pins first: global_connect skips dont_touch cells
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}
set dbu [$block getDbUnitsPerMicron]
utl::info FLW 982 [format "Spare cells: %d clusters (%d lattice, %d dense, %d for registers out of reach), %d cells, %.0f um2." \
  $cluster $lattice $dense $filled $spare_cells [expr {$spare_area / $dbu / $dbu}]]
