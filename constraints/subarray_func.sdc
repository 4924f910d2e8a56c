# the grade's figures, passed by the mode's vars as its limits give them
# (136 MHz: 7.352, 0.221 and 3.676 ns; 160 MHz: 6.25, 0.1875 and 3.125 ns)
foreach name {CORE_PERIOD_NS CORE_SETUP_UNCERTAINTY_NS SCAN_PORT_NS} {
    if {![info exists ::env($name)]} {
        error "subarray_func.sdc: $name is not set: each grade passes its figures as the mode's vars"
    }
}
set period $::env(CORE_PERIOD_NS)
set setup_uncertainty $::env(CORE_SETUP_UNCERTAINTY_NS)
set scan_delay $::env(SCAN_PORT_NS)

# core clock
create_clock -name clk_core -period $period [get_ports clk_core]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks clk_core]
set_clock_uncertainty -hold 0.050 [get_clocks clk_core]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the specification's slew limit on every net, at every corner and in both
# modes: the cells' delay tables are coarse above it
set_max_transition 0.8 [current_design]

# functional mode holds both scan controls low
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# pins facing the strip
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]

# partition budgets from the boundary table: the partition keeps a fixed
# share of the cycle after setup uncertainty at each group of pins (1.5 ns
# pin to input register, 1.0 ns register to pin, 2.5 ns for the control
# pins) and the rest is the delay outside it, so each grade derives them again
set usable [expr {$period - $setup_uncertainty}]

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
set_input_delay {*}$core_edge -max $scan_delay $scan_inputs
set_input_delay {*}$core_edge -min 0.0 $scan_inputs
set_output_delay {*}$core_edge -max $scan_delay [get_ports {scan_out[*]}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {scan_out[*]}]
