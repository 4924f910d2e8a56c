# core clock
create_clock -name clk_core -period 7.352 [get_ports clk_core]
set_clock_uncertainty -setup 0.221 [get_clocks clk_core]
set_clock_uncertainty -hold 0.050 [get_clocks clk_core]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# functional mode holds both scan controls low
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# pins facing the strip
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]

# partition budgets, taken from the cycle after setup uncertainty
set usable [expr {7.352 - 0.221}]

# front-end stream, pin to input register
set fe_inputs [get_ports {fe_valid fe_first fe_data[*]}]
set_input_delay {*}$core_edge -max [expr {$usable - 1.5}] $fe_inputs
set_input_delay {*}$core_edge -min 0.0 $fe_inputs

# partial sums, register at the pin
set ps_outputs [get_ports {ps_valid ps_data[*]}]
set_output_delay {*}$core_edge -max [expr {$usable - 1.0}] $ps_outputs
set_output_delay {*}$core_edge -min 0.0 $ps_outputs

# pilot timing, register bus and released reset, pin to register
set control_inputs [get_ports {pilot_chip pilot_block_start pilot_beat[*] cfg_sel cfg_write cfg_addr[*] cfg_wdata[*] rst_n}]
set_input_delay {*}$core_edge -max [expr {$usable - 2.5}] $control_inputs
set_input_delay {*}$core_edge -min 0.0 $control_inputs

# register read data, register to pin
set cfg_outputs [get_ports {cfg_rdata[*]}]
set_output_delay {*}$core_edge -max [expr {$usable - 2.5}] $cfg_outputs
set_output_delay {*}$core_edge -min 0.0 $cfg_outputs

# scan pins, half a cycle each side
set scan_inputs [get_ports {scan_en scan_mode scan_in[*]}]
set_input_delay {*}$core_edge -max 3.676 $scan_inputs
set_input_delay {*}$core_edge -min 0.0 $scan_inputs
set_output_delay {*}$core_edge -max 3.676 [get_ports {scan_out[*]}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {scan_out[*]}]
