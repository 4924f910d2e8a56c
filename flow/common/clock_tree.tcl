set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/common/corners.tcl

read_db $::env(OUT)/placed.odb
source $flow/common/timing.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)
estimate_parasitics -placement

# a buffer at every port, so that no port meets logic directly
buffer_ports -inputs -outputs
detailed_placement

# clock tree
# the kit's fanout limit of 8 binds the tree too, so no leaf cluster is
# larger; the clock gates of the netlist stay where they are
clock_tree_synthesis -sink_clustering_size 8 {*}$::env(CLOCK_TREE_OPTIONS)

# port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
source $flow/common/timing.tcl
estimate_parasitics -placement
report_clock_skew -digits 3

# repair after the tree
# the scan enable is freed again, so that its buffer tree follows the moves
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 30
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
puts "clock tree: [hold_macro_drivers] memory drivers held in their channels"
detailed_placement
check_placement -verbose

# scan enable tree
unset_case_analysis [get_ports scan_en]
report_check_types -max_fanout -max_slew -max_capacitance -violators
set_case_analysis 0 [get_ports scan_en]
set enable_net [[[ord::get_db_block] findBTerm scan_en] getNet]
puts "clock tree: scan_en drives [llength [$enable_net getITerms]] pins at the port"

estimate_parasitics -placement
report_stage "clock tree"

write_db $::env(OUT)/clock_tree.odb
write_def $::env(OUT)/clock_tree.def
