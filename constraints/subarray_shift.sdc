# shift clock
create_clock -name clk_core -period 40.0 [get_ports clk_core]
set_clock_uncertainty -setup 1.200 [get_clocks clk_core]
set_clock_uncertainty -hold 0.050 [get_clocks clk_core]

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

# pins facing the strip
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]

# every pin, a quarter of the shift cycle each side
set inputs [get_ports {rst_n fe_valid fe_first fe_data[*] pilot_chip pilot_block_start pilot_beat[*] cfg_sel cfg_write cfg_addr[*] cfg_wdata[*] scan_en scan_mode scan_in[*]}]
set_input_delay {*}$core_edge -max 10.0 $inputs
set_input_delay {*}$core_edge -min 0.0 $inputs
set_output_delay {*}$core_edge -max 10.0 [all_outputs]
set_output_delay {*}$core_edge -min 0.0 [all_outputs]
