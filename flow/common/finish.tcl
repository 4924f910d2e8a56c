set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/common/corners.tcl

read_db $::env(OUT)/$::env(ROUTED).odb
set ::clock_tree_built 1
source $flow/common/timing.tcl
set reports $::env(OUT)/reports
file mkdir $reports

set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
source $flow/common/spares.tcl
check_spares $::env(OUT)/spares.csv "finish"

write_db $::env(OUT)/final.odb
write_def $::env(OUT)/final.def
write_verilog -remove_cells $fill_cells $::env(OUT)/final.v

# extracted timing, a corner each, with the constraints read on it
read_routed_parasitics $::env(OUT)/$::env(ROUTED)
write_endpoint_slacks $reports/final.tsv
report_checks -path_delay max -corner slow -group_path_count 20 -digits 3 > $reports/final_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -digits 3 > $reports/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
report_clock_skew -digits 3 > $reports/final_skew.rpt
report_stage "final"

set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] in $fill_cells} {
        continue
    }
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
puts [format "final: standard-cell area %.0f um2" $area]
