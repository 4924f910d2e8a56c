# shift clocks
create_clock -name clk_core -period 40.0 [get_ports clk_core]
set_clock_uncertainty -setup 1.200 [get_clocks clk_core]
set_clock_uncertainty -hold 0.050 [get_clocks clk_core]
create_clock -name clk_fabric -period 40.0 [get_ports clk_fabric]
set_clock_uncertainty -setup 1.200 [get_clocks clk_fabric]
set_clock_uncertainty -hold 0.050 [get_clocks clk_fabric]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the specification's slew limit on every net, at every corner and in both
# modes: the cells' delay tables are coarse above it
set_max_transition 0.8 [current_design]

# shift mode holds both scan controls high
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# board loads
set_load 0.050 [get_ports {dm_valid dm_data[*]}]
set_load 0.020 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] scan_out[*]}]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set fabric_edge [at_mean_arrival clk_fabric]

# every pin, a quarter of the shift cycle each side; the last chain and
# the ahb-lite pins are on the fabric clock
set core_scan_in {}
set core_scan_out {}
set fabric_chain [expr {[llength [get_ports {scan_in[*]}]] - 1}]
for {set chain 0} {$chain < $fabric_chain} {incr chain} {
    lappend core_scan_in scan_in[$chain]
    lappend core_scan_out scan_out[$chain]
}
set core_inputs [get_ports [concat {fe*_valid fe*_first fe*_data[*] dm_block_strobe dm_code_phase[*] scan_en scan_mode} $core_scan_in]]
set core_outputs [get_ports [concat {dm_valid dm_data[*]} $core_scan_out]]
set fabric_inputs [get_ports [concat {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready} scan_in[$fabric_chain]]]
set fabric_outputs [get_ports [concat {ahb_hreadyout ahb_hresp ahb_hrdata[*]} scan_out[$fabric_chain]]]
set_input_delay {*}$core_edge -max 10.0 $core_inputs
set_input_delay {*}$core_edge -min 0.0 $core_inputs
set_output_delay {*}$core_edge -max 10.0 $core_outputs
set_output_delay {*}$core_edge -min 0.0 $core_outputs
set_input_delay {*}$fabric_edge -max 10.0 $fabric_inputs
set_input_delay {*}$fabric_edge -min 0.0 $fabric_inputs
set_output_delay {*}$fabric_edge -max 10.0 $fabric_outputs
set_output_delay {*}$fabric_edge -min 0.0 $fabric_outputs

# resets
# scan_mode passes each reset pin straight to its domain's flops; the pin
# carries no input delay, so bound it at one shift cycle and drop the hold
# check, since the tester holds the resets steady while it shifts
set_max_delay 40.0 -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
set_max_delay 40.0 -ignore_clock_latency -from [get_ports rst_fabric_n]
set_false_path -hold -from [get_ports rst_fabric_n]

# clock crossings
# each chain holds one domain, so only functional paths cross between the two
# shift clocks, which the tester runs without a fixed phase; bound them at one
# shift cycle with no hold check
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fabric]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fabric]
