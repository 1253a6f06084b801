# Functional mode of chalawan_lbt

set core_period 7.5
set reg_period 20.0
set stream_budget 2.7
set busy_budget 3.75
set reg_budget 10.0
set test_budget 3.75

# Scan and test bypass off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/chalawan_lbt.sdc

# Lockup latch of scan chain 0
# scan_lockup_0 (clk_reg, open while it is low) drives only the scan input
# SCD of the first clk_core flop of chain 0, which this mode never selects:
# scan_en is held at 0 above. At the functional periods the timer pairs a
# falling clk_reg edge with a clk_core edge 2.5 ns later for setup and with
# one at the same instant for hold; the flow's hold repair put 2.9 ns of delay
# cells on the path, which then missed that setup by 0.022 ns at the slow
# corner (run r11f, runs/tree.rst). The shift mode times the path at its own
# relation (both clocks at 20 ns in phase); here it keeps the bound of the
# other crossings.
set_max_delay 7.5 -ignore_clock_latency -from [get_cells scan_lockup_0] -to [get_clocks clk_core]
set_false_path -hold -from [get_cells scan_lockup_0] -to [get_clocks clk_core]
