set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/common/setup.tcl
source $flow/common/scan.tcl
foreach lef $::env(BLOCK_LEFS) {
    read_lef $lef
}
foreach lib $::env(BLOCK_LIBS) {
    read_liberty $lib
}

read_db $::env(OUT)/floorplan.odb
source $flow/common/timing.tcl
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1

# first placement, for the chain order
global_placement -density 0.6

# spare modules, fixed on their grid before the chains and trees take
# their flops
source $flow/common/spares.tcl
source $flow/rx_core/spare_sites.tcl
puts "place: [add_spare_modules $spare_sites] spare cells in [llength $spare_sites] modules"
set revision_cells {u_core_regs.u_revision*}
puts "place: [keep_revision_cells $revision_cells] revision cells kept"

# scan chains
# the first chains pass through the partitions, the next hold the top's core
# flops and the last its fabric flops
set partition_chains 0
foreach mterm [[[ord::get_db] findMaster subarray] getMTerms] {
    if {[string match scan_in* [$mterm getName]]} {
        incr partition_chains
    }
}
set first [expr {4 * $partition_chains}]
set chains [llength [get_ports scan_in*]]
set core_lengths [stitch_scan_chains clk_core $first [expr {$chains - $first - 1}]]
set fabric_lengths [stitch_scan_chains clk_fabric [expr {$chains - 1}] 1]
puts "place: core chains of $core_lengths flops, fabric chain of $fabric_lengths"

# timing-driven placement; the placer's own repair passes stay out, since on
# the fitted estimates they added 300 (partition) and 800 (top) buffers
# that the later repair did not need (runs/correlation.rst)
global_placement -incremental -timing_driven -density 0.6 -keep_resize_below_overflow 0
detailed_placement

# repair, once the cells stand in rows; it builds the buffer tree of scan_en
# only while the pin is free of its functional constant
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
set fe_stream_repeaters {}
source $flow/rx_core/fe_stream.tcl
puts "place: [add_revision_twins $revision_cells] ties of the other polarity beside the revision cells"
detailed_placement
puts "place: [fix_revision_cells $revision_cells] revision cells and their twins fixed"
foreach inst $fe_stream_repeaters {
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
    foreach pin {A X} {
        [[$inst findITerm $pin] getNet] setDoNotTouch 1
    }
}
optimize_mirroring
improve_placement
check_placement -verbose

write_spare_records $::env(OUT)/spares.csv
check_spares $::env(OUT)/spares.csv placement

write_db $::env(OUT)/placed.odb
write_def $::env(OUT)/placed.def
write_verilog $::env(OUT)/placed.v
