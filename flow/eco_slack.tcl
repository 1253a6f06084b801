# Slack of the ECO's pins on an extracted database, in a session of its own

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_routed.odb 6_eco_start.sdc
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/corner_spef.tcl
read_corner_spefs $::env(RESULTS_DIR)/6_eco_routed.spef

set pins [open $::env(ECO_SLACK_PINS)]
set names [split [string trim [read $pins]] \n]
close $pins

set setup [list inf ""]
set hold [list inf ""]
foreach name $names {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    utl::error FLW 956 "ECO pin $name is not in the routed database."
  }
  set late [get_property $pin slack_max]
  set early [get_property $pin slack_min]
  if {$late < [lindex $setup 0]} {
    set setup [list $late $name]
  }
  if {$early < [lindex $hold 0]} {
    set hold [list $early $name]
  }
}

set result [open $::env(ECO_SLACK_RESULT) w]
puts $result [list {*}$setup {*}$hold \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $result
foreach {label entry} [list setup $setup hold $hold] {
  if {[lindex $entry 0] < 0} {
    report_checks -path_delay [expr {$label eq "setup" ? "max" : "min"}] -through [sta::find_pin [lindex $entry 1]] -format full_clock_expanded
  }
}
