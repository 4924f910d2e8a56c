set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/common/setup.tcl
foreach lef $::env(BLOCK_LEFS) {
    read_lef $lef
}
foreach lib $::env(BLOCK_LIBS) {
    read_liberty $lib
}

# a fresh session, so that nothing of the stitching and repair is left over
read_db $::env(OUT)/placed.odb
source $flow/common/timing.tcl
estimate_parasitics -placement

# every endpoint constrained and every register clocked
with_output_to_variable setup_text {check_setup -unconstrained_endpoints -no_clock}
if {[string match *Warning* $setup_text]} {
    puts $setup_text
    error "report: unconstrained endpoints or unclocked registers"
}

# every supply connected
foreach net {VDD VSS} {
    check_power_grid -net $net
}

set reports $::env(OUT)/reports
file mkdir $reports
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 > $reports/setup_paths.rpt
report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] -group_path_count 20 -endpoint_path_count 1 -digits 3 > $reports/register_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt

set core [[ord::get_db_block] getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set macro_area 0.0
set cell_area 0.0
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}

set summary [open $reports/summary.txt w]
puts $summary [format "worst_slack_ns %.3f" [sta::worst_slack -max]]
puts $summary [format "total_negative_slack_ns %.3f" [sta::total_negative_slack -max]]
puts $summary [format "worst_hold_slack_ns %.3f" [sta::worst_slack -min]]
puts $summary [format "cells %d" $cells]
puts $summary [format "cell_area_um2 %.0f" $cell_area]
puts $summary [format "macro_area_um2 %.0f" $macro_area]
puts $summary [format "core_area_um2 %.0f" $core_area]
puts $summary [format "utilization_pct %.1f" [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]
close $summary
puts [read [open $reports/summary.txt]]
