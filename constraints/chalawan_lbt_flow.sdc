# Flow constraints of chalawan_lbt: functional clocks and budgets with
# scan_en and test_mode left free, so that repair also covers the shift paths
# and the reset bypass

set core_period 7.5
set reg_period 20.0
set stream_budget 2.7
set busy_budget 3.75
set reg_budget 10.0
set test_budget 3.75

source constraints/chalawan_lbt.sdc

# Test controls
# With scan_en and test_mode free, their paths reach flops of both clocks at
# functional periods, which no mode times. The functional sign-off mode holds
# both by case analysis and the shift mode holds test_mode and bounds scan_en
# as here, so here they are only bounded to one core period. Their
# input delay is taken off first: counted from the tree's mean arrival it left
# under a nanosecond for the reset and scan-enable trees, and repair after the
# clock tree then chased 9,000 recovery misses that no mode has.
set_input_delay 0.0 -clock clk_core [get_ports {scan_en test_mode}]
set_max_delay 7.5 -ignore_clock_latency -from [get_ports {scan_en test_mode}]
set_false_path -hold -from [get_ports {scan_en test_mode}]

# Lockup latch of scan chain 0, once the scan stitch has placed it
# As in the functional mode: its path into clk_core only matters in shift,
# where both clocks run at 20 ns in phase and the latch gives it half a
# period of hold. Timed at the functional periods, the hold repair put 2.9 ns
# of delay cells on it and its setup then failed (run r11f).
set lockup [get_cells -quiet scan_lockup_0]
if {[llength $lockup] > 0} {
  set_max_delay 7.5 -ignore_clock_latency -from $lockup -to [get_clocks clk_core]
  set_false_path -hold -from $lockup -to [get_clocks clk_core]
}
