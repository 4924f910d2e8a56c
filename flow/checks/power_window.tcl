foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
foreach netlist $::env(NETLISTS) {
    read_verilog $netlist
}
link_design $::env(TOP)
read_spef $::env(SPEF)

set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]

read_vcd -scope $::env(SCOPE) $::env(VCD)
report_activity_annotation
report_power -digits 6 > $::env(REPORT)

# groups of the report's total row, in mW
set total [lsearch -inline [split [read [open $::env(REPORT)]] "\n"] "Total *"]
if {[llength $total] != 6} {
    error "power window: no total row in $::env(REPORT)"
}
lassign $total label internal switching leakage power
puts [format "power window: %s %.4f mW (internal %.4f, switching %.4f, leakage %.4f)" \
    $::env(LABEL) [expr {$power * 1e3}] [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}]]
