# the grade's figures, passed by the mode's vars as its limits give them
# (136 MHz: 7.352, 0.221, 3.3, 4.78 and 3.676 ns; 160 MHz: 6.25, 0.1875,
# 2.8125, 4.0625 and 3.125 ns), never computed from the period
foreach name {CORE_PERIOD_NS CORE_SETUP_UNCERTAINTY_NS FE_INPUT_NS DM_PORT_NS SCAN_PORT_NS} {
    if {![info exists ::env($name)]} {
        error "rx_core_func.sdc: $name is not set: each grade passes its figures as the mode's vars"
    }
}
set period $::env(CORE_PERIOD_NS)
set setup_uncertainty $::env(CORE_SETUP_UNCERTAINTY_NS)
set fe_delay $::env(FE_INPUT_NS)
set dm_delay $::env(DM_PORT_NS)
set scan_delay $::env(SCAN_PORT_NS)

# core clock
create_clock -name clk_core -period $period [get_ports clk_core]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks clk_core]
set_clock_uncertainty -hold 0.050 [get_clocks clk_core]

# fabric clock
create_clock -name clk_fabric -period 10.0 [get_ports clk_fabric]
set_clock_uncertainty -setup 0.300 [get_clocks clk_fabric]
set_clock_uncertainty -hold 0.050 [get_clocks clk_fabric]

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

# board loads
set_load 0.050 [get_ports {dm_valid dm_data[*]}]
set_load 0.020 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] scan_out[*]}]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set fabric_edge [at_mean_arrival clk_fabric]

# front-end streams, west edge
set fe_inputs [get_ports {fe*_valid fe*_first fe*_data[*]}]
set_input_delay {*}$core_edge -max $fe_delay $fe_inputs
set_input_delay {*}$core_edge -min 0.0 $fe_inputs

# demodulator, east edge
set dm_inputs [get_ports {dm_block_strobe dm_code_phase[*]}]
set_input_delay {*}$core_edge -max $dm_delay $dm_inputs
set_input_delay {*}$core_edge -min 0.0 $dm_inputs
set dm_outputs [get_ports {dm_valid dm_data[*]}]
set_output_delay {*}$core_edge -max $dm_delay $dm_outputs
set_output_delay {*}$core_edge -min 0.0 $dm_outputs

# ahb-lite, south edge
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set_input_delay {*}$fabric_edge -max 5.0 $ahb_inputs
set_input_delay {*}$fabric_edge -min 0.0 $ahb_inputs
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_output_delay {*}$fabric_edge -max 5.0 $ahb_outputs
set_output_delay {*}$fabric_edge -min 0.0 $ahb_outputs

# scan pins, half a cycle each side; the last chain is the fabric chain
set core_scan_in {}
set core_scan_out {}
set fabric_chain [expr {[llength [get_ports {scan_in[*]}]] - 1}]
for {set chain 0} {$chain < $fabric_chain} {incr chain} {
    lappend core_scan_in scan_in[$chain]
    lappend core_scan_out scan_out[$chain]
}
set core_scan_inputs [get_ports [concat scan_en scan_mode $core_scan_in]]
set_input_delay {*}$core_edge -max $scan_delay $core_scan_inputs
set_input_delay {*}$core_edge -min 0.0 $core_scan_inputs
set_output_delay {*}$core_edge -max $scan_delay [get_ports $core_scan_out]
set_output_delay {*}$core_edge -min 0.0 [get_ports $core_scan_out]
set_input_delay {*}$fabric_edge -max 5.0 [get_ports scan_in[$fabric_chain]]
set_input_delay {*}$fabric_edge -min 0.0 [get_ports scan_in[$fabric_chain]]
set_output_delay {*}$fabric_edge -max 5.0 [get_ports scan_out[$fabric_chain]]
set_output_delay {*}$fabric_edge -min 0.0 [get_ports scan_out[$fabric_chain]]

# resets
# each reset asserts at any time and is released by its own synchronizer, so
# its pin carries no input delay: bound the wire to the synchronizer at one
# cycle of its clock and drop the hold check, which the two stages cover
set_max_delay $period -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
set_max_delay 10.0 -ignore_clock_latency -from [get_ports rst_fabric_n]
set_false_path -hold -from [get_ports rst_fabric_n]

# bridge crossings
# clk_core and clk_fabric are asynchronous. The bridge's request, acknowledge
# and the released core reset go through two-stage synchronizers, and its
# held address, data and read word are stable for the whole handshake, so
# each crossing is bounded at one core cycle and has no hold check.
set_max_delay $period -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]
set_max_delay $period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fabric]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fabric]
