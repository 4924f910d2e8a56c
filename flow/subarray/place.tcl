set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/common/setup.tcl
source $flow/common/scan.tcl

read_db $::env(OUT)/floorplan.odb
source $flow/common/timing.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# first placement, for the chain order
global_placement -density 0.65

# scan chains, one for each scan_in pin
set chains [llength [get_ports scan_in*]]
set lengths [stitch_scan_chains clk_core 0 $chains]
puts "place: $chains scan chains of $lengths flops"

# timing-driven placement
global_placement -incremental -timing_driven -density 0.65
detailed_placement

# repair, once the cells stand in rows; it builds the buffer tree of scan_en
# only while the pin is free of its functional constant
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement
optimize_mirroring
improve_placement
check_placement -verbose

write_db $::env(OUT)/placed.odb
write_def $::env(OUT)/placed.def
write_verilog $::env(OUT)/placed.v
