# Scan shift mode of chalawan_lbt: both clocks at 20 ns in phase

set core_period 20.0
set reg_period 20.0

# Every port gets a quarter of the shift period
set stream_budget 5.0
set busy_budget 5.0
set reg_budget 5.0
set test_budget 5.0

# Shift with the reset synchronizers bypassed
# Only test_mode is held. scan_en is left free, so the shift and the capture
# paths are both timed at the shift period; the scan-enable tree itself is
# bounded from the pin below, with no hold check.
set_case_analysis 1 [get_ports test_mode]

source constraints/chalawan_lbt.sdc

# Scan enable
# Every scan flop is on the scan_en port's path in this mode. The tester
# changes scan_en only while both clocks are stopped, between the shift and
# capture cycles, so the enable tree from the pin to every SE pin and
# clock-gate test enable is bounded to one functional core period, as the
# resets are and as the flow builds it, and has no hold requirement against
# an edge.
set_input_delay 0.0 -clock clk_core [get_ports scan_en]
set_max_delay 7.5 -ignore_clock_latency -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]
