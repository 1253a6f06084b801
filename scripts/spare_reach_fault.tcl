# Planted fault for the spare check: the spare cluster nearest one register is removed
# Usage: FAULT_IN=3_place.odb FAULT_OUT=faulty.odb [SPARE_FAULT_REGISTER=name]
#   openroad -exit -no_init scripts/spare_reach_fault.tcl

read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Clusters and their centres
foreach inst [$block getInsts] {
  if {[regexp {^spare_([0-9]+)_} [$inst getName] -> cluster]} {
    dict lappend cells $cluster $inst
  }
}
if {![info exists cells]} {
  puts "no spare clusters in $::env(FAULT_IN)"
  exit 1
}
set centres {}
dict for {cluster insts} $cells {
  set x0 {}
  foreach inst $insts {
    set box [$inst getBBox]
    if {$x0 eq ""} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    }
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  lappend centres [list $cluster [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

proc two_nearest {centres x y} {
  set ranked [lmap entry $centres {
    lassign $entry cluster cx cy
    list $cluster [expr {abs($cx - $x) + abs($cy - $y)}]
  }]
  return [lrange [lsort -integer -index 1 $ranked] 0 1]
}

# Without a named register, take the one that the removal leaves farthest
# from a cluster, so that the fault shows even where clusters overlap.
if {[info exists ::env(SPARE_FAULT_REGISTER)]} {
  set register [$block findInst $::env(SPARE_FAULT_REGISTER)]
  if {$register eq "NULL"} {
    puts "no register $::env(SPARE_FAULT_REGISTER)"
    exit 1
  }
  lassign [centre [$register getBBox]] x y
  lassign [two_nearest $centres $x $y] nearest next
} else {
  set register ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_sdfrbp_1" || [string match spare_* [$inst getName]]} {
      continue
    }
    lassign [centre [$inst getBBox]] x y
    set pair [two_nearest $centres $x $y]
    if {$register eq "" || [lindex $pair 1 1] > [lindex $next 1]} {
      set register $inst
      lassign $pair nearest next
    }
  }
}

# Cells and tie nets of the cluster
set cluster [lindex $nearest 0]
set nets {}
foreach inst [dict get $cells $cluster] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [string match spare_${cluster}_tie_net_* [$net getName]] && $net ni $nets} {
      lappend nets $net
    }
  }
}
# Tie nets lose dont_touch first, because a cell cannot be taken off a dont_touch net.
foreach net $nets {
  $net setDoNotTouch 0
}
foreach inst [dict get $cells $cluster] {
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
}
foreach net $nets {
  odb::dbNet_destroy $net
}

puts [format "planted: removed spare_%s_ (%d cells, %d tie nets), %.1f um from %s; the next cluster spare_%s_ is %.1f um away" \
  $cluster [llength [dict get $cells $cluster]] [llength $nets] [expr {double([lindex $nearest 1]) / $dbu}] \
  [$register getName] [lindex $next 0] [expr {double([lindex $next 1]) / $dbu}]]
write_db $::env(FAULT_OUT)
