# Scan chains of a stitched database traced pin to pin, and its netlist for the flush test

read_db $::env(SCAN_DB)
set block [ord::get_db_block]

proc is_flop {master} {
  return [string match sg13g2_sdfrbp* [$master getName]]
}

proc is_lockup {master} {
  return [string match sg13g2_dll* [$master getName]]
}

proc signal_mterms {master io} {
  set found {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq $io} {
      lappend found $mterm
    }
  }
  return $found
}

# Buffers, inverters and delay cells that repair may have put into a chain
proc is_repeater {master} {
  if {[$master isSequential] || [$master isBlock]} {
    return 0
  }
  return [expr {[llength [signal_mterms $master INPUT]] == 1 && [llength [signal_mterms $master OUTPUT]] == 1}]
}

# Scan inputs, latch inputs and scan outputs reached from a net through repeaters
proc chain_successors {net} {
  set found {}
  set pending [list [list $net 0]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending entry]
    lassign $entry net inverted
    foreach bterm [$net getBTerms] {
      if {[string match {scan_out\[*} [$bterm getName]]} {
        lappend found [list port [$bterm getName] $inverted]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[is_flop $master] && $pin eq "SCD"} {
        lappend found [list flop $inst $inverted]
      } elseif {[is_lockup $master] && $pin eq "D"} {
        lappend found [list latch $inst $inverted]
      } elseif {[is_repeater $master]} {
        set output [$inst findITerm [[lindex [signal_mterms $master OUTPUT] 0] getName]]
        if {[$output getNet] ne "NULL"} {
          set flip [string match sg13g2_inv* [$master getName]]
          lappend pending [list [$output getNet] [expr {$inverted ^ $flip}]]
        }
      }
    }
  }
  return $found
}

# Chain tracing
set chain_file [open $::env(SCAN_CHAINS) w]
set failures 0
set chain_count 0
while {[set port [$block findBTerm "scan_in\[$chain_count\]"]] ne "NULL"} {
  incr chain_count
}
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set members {}
  set latches 0
  set inversions 0
  set ending ""
  while {$ending eq ""} {
    set next [chain_successors $net]
    if {[llength $next] != 1} {
      set ending [format "broken after %d registers: %d successors" [llength $members] [llength $next]]
      break
    }
    lassign [lindex $next 0] kind item inverted
    set inversions [expr {$inversions + $inverted}]
    switch $kind {
      port {
        if {$item ne "scan_out\[$chain\]"} {
          set ending "ends on $item"
        } else {
          set ending "ok"
        }
      }
      latch {
        incr latches
        set net [[$item findITerm Q] getNet]
      }
      flop {
        if {[lsearch -exact $members $item] >= 0} {
          set ending "loops at [$item getName]"
          break
        }
        lappend members $item
        set net [[$item findITerm Q] getNet]
      }
    }
    if {$net eq "NULL"} {
      set ending "open after [llength $members] registers"
    }
  }
  lappend chains $members
  set length [llength $members]
  puts $chain_file "$chain $length $latches [expr {$inversions % 2}] [string map {" " _} $ending]"
  puts [format "chain %d: %d registers, %d lockup latch(es), %d inversion(s), %s" $chain $length $latches $inversions $ending]
  if {$ending ne "ok"} {
    incr failures
  }
}
close $chain_file

# Registers outside every chain
set chained 0
foreach members $chains {
  incr chained [llength $members]
}
# Free spare flops have their clock on a spare cluster's tie net
set flops 0
set spares 0
foreach inst [$block getInsts] {
  if {[is_flop [$inst getMaster]]} {
    set clock [[$inst findITerm CLK] getNet]
    if {$clock ne "NULL" && [string match spare_*_tie_net_* [$clock getName]]} {
      incr spares
    } else {
      incr flops
    }
  }
}
puts "scan registers: $flops, in chains: $chained, free spare flops left out: $spares"
if {$chained != $flops} {
  incr failures
}

# Planted fault
# The register at SCAN_BREAK's position takes its scan input from two
# registers back, so the chain is one register short in simulation.
if {[info exists ::env(SCAN_BREAK)] && $::env(SCAN_BREAK) ne ""} {
  lassign [split $::env(SCAN_BREAK) :] chain position
  set members [lindex $chains $chain]
  set victim [lindex $members $position]
  set source [[[lindex $members [expr {$position - 2}]] findITerm Q] getNet]
  set scan_input [$victim findITerm SCD]
  $scan_input disconnect
  $scan_input connect $source
  puts "planted fault: [$victim getName] scan input from [$source getName]"
}

# Netlist without physical-only cells
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(SCAN_NETLIST)

if {$failures > 0} {
  puts "SCAN TRACE FAIL"
  exit 1
}
puts "SCAN TRACE PASS"
