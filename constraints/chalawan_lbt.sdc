# Clocks, derates and port budgets of chalawan_lbt; the mode file sets the
# periods, budgets and case analysis before it sources this one.

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_reg -period $reg_period [get_ports clk_reg]
set_clock_uncertainty -setup 0.225 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

set core_clock [at_mean_arrival clk_core]
set reg_clock [at_mean_arrival clk_reg]

# Sample stream
set stream_inputs [get_ports {stream_valid stream_channel[*] stream_i0[*] stream_q0[*] stream_i1[*] stream_q1[*]}]
set_input_delay {*}$core_clock -min 0.0 $stream_inputs
set_input_delay {*}$core_clock -max $stream_budget $stream_inputs

# Busy flags and interrupt
set busy_outputs [get_ports {lbt_busy[*] lbt_irq}]
set_output_delay {*}$core_clock -min 0.0 $busy_outputs
set_output_delay {*}$core_clock -max $busy_budget $busy_outputs

# Register port
set reg_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_rdata[*] reg_ack}]
set_input_delay {*}$reg_clock -min 0.0 $reg_inputs
set_input_delay {*}$reg_clock -max $reg_budget $reg_inputs
set_output_delay {*}$reg_clock -min 0.0 $reg_outputs
set_output_delay {*}$reg_clock -max $reg_budget $reg_outputs

# Test ports
# Chain 0 starts with the clk_reg flops, so its scan input is timed on clk_reg.
set test_inputs [get_ports {scan_en test_mode scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set test_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$core_clock -min 0.0 $test_inputs
set_input_delay {*}$core_clock -max $test_budget $test_inputs
set_input_delay {*}$reg_clock -min 0.0 [get_ports {scan_in[0]}]
set_input_delay {*}$reg_clock -max $test_budget [get_ports {scan_in[0]}]
set_output_delay {*}$core_clock -min 0.0 $test_outputs
set_output_delay {*}$core_clock -max $test_budget $test_outputs

# Resets
set_input_delay 0.0 -clock clk_core [get_ports rst_core_n]
set_input_delay 0.0 -clock clk_reg [get_ports rst_reg_n]

# Both reset ports assert asynchronously and are released through a reset
# synchronizer in their own domain, so their paths are bounded to one core
# period from the pin instead of timed against a clock.
set_max_delay 7.5 -ignore_clock_latency -from [get_ports {rst_core_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]

# Register-port crossings
proc port_registers {clock} {
  set found {}
  foreach cell [all_registers -clock $clock -edge_triggered] {
    if {[string match {u_register_port[./]*} [get_full_name $cell]]} {
      lappend found $cell
    }
  }
  return $found
}

# The request, write flag, address and data flops of the register port cross
# into the core behind a two-stage synchronizer of the request, which
# qualifies the rest, so their paths are bounded to one core period.
set_max_delay 7.5 -ignore_clock_latency -from [port_registers clk_reg] -to [get_clocks clk_core]
set_false_path -hold -from [port_registers clk_reg] -to [get_clocks clk_core]

# The core's acknowledge level, the read data it qualifies and the core
# reset cross back into the register port's clk_reg flops the same way.
# They start at registers, since the stream and test inputs also carry input
# delays on clk_core and keep their own constraints: in the shift mode,
# scan_en into the clk_reg flops has the bound from its pin and no hold check.
set_max_delay 7.5 -ignore_clock_latency -from [all_registers -clock clk_core] -to [port_registers clk_reg]
set_false_path -hold -from [all_registers -clock clk_core] -to [port_registers clk_reg]
