# After the clock tree
source $::env(FLOW_DIR)/clock_probe.tcl
source $::env(FLOW_DIR)/clock_balance.tcl

# Double width and spacing for the tree's nets above the leaves (cts.mk)
proc ::clock_ndr_nets {} {
  set nets {}
  foreach net [sta::find_all_clk_nets] {
    if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      set name [$master getName]
      if {[$master isBlock] || !([string match sg13g2_buf_* $name] || [string match sg13g2_inv_* $name]
          || [string match sg13g2_slgcp_* $name] || [string match sg13g2_antennanp $name])} {
        set leaf 1
        break
      }
    }
    if {!$leaf} {
      lappend nets $net
    }
  }
  return $nets
}

# Clock nets over the fanout limit
# With sinks clustered tightly the tree builder left the roots of four gated
# subtrees driving 16 and 32 buffers, over the Liberty fanout limit of 8 that
# sign-off holds clock nets to. Their loads are grouped by location, 8 at
# most, each group behind a buffer of its own.
set split 0
foreach net [sta::find_all_clk_nets] {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $x $y [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
    }
  }
  if {[llength $loads] <= 8} {
    continue
  }
  foreach group [location_groups $loads 8 [ord::microns_to_dbu 1e6]] {
    set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
    insert_buffer -load_pins [lmap load $group {lindex $load 2}] -buffer_cell sg13g2_buf_8 \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name clock_fanout_$split -net_name clock_fanout_net_$split
    incr split
  }
}
utl::info FLW 950 "Split clock nets over the fanout limit with $split buffers."

# Leaf buffers by their sinks
# A leaf's sinks lie within 50 um, but the tree builder put some leaf buffers
# across a macro from them (a buffer north of the histogram SRAM driving
# registers in the channel south of it). Each buffer that drives only sinks
# moves to its sink nearest their centre, so that only its input wire can
# take the long way, which delays all of its sinks alike.
set moved 0
foreach net [sta::find_all_clk_nets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set points {}
  set leaf 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $name] && ![string match clkload* [$inst getName]]
        || [string match sg13g2_slgcp_* $name] || [string match sg13g2_inv_* $name]} {
      set leaf 0
      break
    }
    lassign [$iterm getAvgXY] found x y
    lappend points [list $x $y]
  }
  if {!$leaf || [llength $points] == 0} {
    continue
  }
  set cx [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set cy [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  set nearest [lindex [lsort -real -index 2 [lmap point $points {
    list {*}$point [expr {abs([lindex $point 0] - $cx) + abs([lindex $point 1] - $cy)}]
  }]] 0]
  [$driver getInst] setLocation [expr {round([lindex $nearest 0])}] [expr {round([lindex $nearest 1])}]
  incr moved
}
utl::info FLW 949 "Moved $moved leaf buffers to their sinks."
detailed_placement

if {$::env(CLOCK_NDR)} {
  set block [ord::get_db_block]
  if {[$block findNonDefaultRule clock_2w2s] eq "NULL"} {
    create_ndr -name clock_2w2s \
      -width [list $::env(CLOCK_MIN_LAYER):$::env(CLOCK_MAX_LAYER) *2] \
      -spacing [list $::env(CLOCK_MIN_LAYER):$::env(CLOCK_MAX_LAYER) *2]
  }
  set ndr [$block findNonDefaultRule clock_2w2s]
  set ndr_nets [clock_ndr_nets]
  foreach net $ndr_nets {
    $net setNonDefaultRule $ndr
  }
  utl::info FLW 944 "Rule clock_2w2s on [llength $ndr_nets] clock nets above the leaves."
}

# Port budgets count from the mean clock arrival at the registers, so the
# constraints are read again with the tree built before timing is repaired.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
clock_probe "tree"

# Leaf buffers sized to their loads
# The tree builder drives nearly every net of the tree with sg13g2_buf_8. On
# the 1.1 candidate (run r11e) its 1,918 sg13g2_buf_8 drew 10.85 mW of the
# block's 56.21 mW at the typical corner with the workload's activity, and
# 1,507 of them drive eight sinks or fewer; with sg13g2_buf_4 in their place
# the same database read 53.39 mW on sign-off's parasitics and activity. Each
# clk_core leaf buffer (one whose loads are all registers or macros) takes
# sg13g2_buf_4 where the worst slew at its sinks stays within
# CLOCK_LEAF_SIZE_SLEW at the slow corner on placement estimates, which leaves
# room for the routes' detours under the leaf split at global route (0.18 ns,
# grt_repair.tcl); the others keep sg13g2_buf_8. Branch balancing comes after,
# on the sized leaves. Buffers that drive clock gates stay as built: sized
# too, one gated branch came 0.06 ns later and balancing the rest up to it
# took 778 delay buffers instead of 599 (runs/tree.rst).
proc ::clock_leaf_net_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
      continue
    }
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}
# clk_reg's tree (85 registers at 50 MHz) stays as built: sized, its skew at
# the tree rose from 0.043 to 0.125 ns against the 0.15 ns target.
set clk_reg_insts [dict create]
foreach pin [all_registers -clock clk_reg -clock_pins] {
  dict set clk_reg_insts [[sta::sta_to_db_inst [$pin instance]] getName] 1
}
set sized 0
set kept 0
set worst_sized 0.0
foreach net [sta::find_all_clk_nets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne "sg13g2_buf_8"} {
    continue
  }
  set leaf 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $name] && ![string match clkload* [$inst getName]]
        || [string match sg13g2_slgcp_* $name] || [string match sg13g2_inv_* $name]
        || [dict exists $clk_reg_insts [$inst getName]]} {
      set leaf 0
      break
    }
  }
  if {!$leaf} {
    continue
  }
  set inst_name [[$driver getInst] getName]
  replace_cell $inst_name sg13g2_buf_4
  set slew [clock_leaf_net_slew $net]
  if {$slew > $::env(CLOCK_LEAF_SIZE_SLEW)} {
    replace_cell $inst_name sg13g2_buf_8
    incr kept
  } else {
    incr sized
    set worst_sized [expr {max($worst_sized, $slew)}]
  }
}
utl::info FLW 965 [format "Leaf buffers: %d to sg13g2_buf_4 (worst sink slew %.3f ns at the slow corner), %d kept at sg13g2_buf_8 over %.3f ns." \
  $sized $worst_sized $kept $::env(CLOCK_LEAF_SIZE_SLEW)]
detailed_placement
estimate_parasitics -placement
clock_probe "tree sized"

balance_clocks tree {
  detailed_placement
  estimate_parasitics -placement
}
clock_probe "tree balanced"

repair_timing_helper
detailed_placement
check_placement
estimate_parasitics -placement
clock_probe "tree repaired"
report_worst_slack -max
report_worst_slack -min
