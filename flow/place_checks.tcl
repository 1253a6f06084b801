# The placed design must be legal, supplied and fully constrained.

set block [ord::get_db_block]
global_connect

# Supplies
set unsupplied 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unsupplied
      utl::warn FLW 903 "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
    }
  }
}
if {$unsupplied > 0} {
  utl::error FLW 904 "$unsupplied supply pins are unconnected."
}
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Legal placement
check_placement

# Constraints
sta::redirect_string_begin
check_setup -verbose
set report [sta::redirect_string_end]
puts $report

# The spare flops' clock pins are tied (spares.tcl), so they alone may be
# reported unclocked
set unclocked {}
set others {}
set listing 0
foreach line [split $report "\n"] {
  if {[regexp {^Warning: There (is|are) \d+ unclocked register/latch pins?} $line]} {
    set listing 1
  } elseif {$listing && [regexp {^\s+(\S+)$} $line -> pin]} {
    lappend unclocked $pin
  } else {
    set listing 0
    lappend others $line
  }
}
set spare_pins [lsearch -all -inline -regexp $unclocked {^spare_\d+_sdfrbp_1_\d+/CLK$}]
set report [join $others "\n"]
if {[llength $spare_pins] != [llength $unclocked]} {
  utl::error FLW 906 "check_setup reports unclocked pins other than the spare flops' clocks."
}
utl::info FLW 984 "[llength $spare_pins] unclocked pins, all of them spare flops' clocks."
if {[regexp {Warning} $report]} {
  utl::error FLW 906 "check_setup is not clean."
}
