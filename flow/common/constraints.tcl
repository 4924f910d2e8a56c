read_sdc $::env(SDC_FILE)
read_sdc $::env(DRIVERS_SDC_FILE)

# the top's demodulator inputs keep more hold in hand than its own paths:
# flat timing reads them worse than the top alone does (hold margins record)
if {[info exists ::env(PORT_HOLD_MARGIN)] && $::env(PORT_HOLD_MARGIN) ne ""} {
    set_input_delay {*}[at_mean_arrival clk_core] -min [expr {-$::env(PORT_HOLD_MARGIN)}] [get_ports {dm_block_strobe dm_code_phase[*]}]
}
# and so do the scan inputs on clk_core, whose first flops in the top's own
# chains flat timing reads 0.07 ns worse at global route (hold margins
# record, release 1.5); the last chain is the fabric chain
if {[info exists ::env(SCAN_HOLD_MARGIN)] && $::env(SCAN_HOLD_MARGIN) ne ""} {
    set core_scan_in {}
    for {set chain 0} {$chain < [llength [get_ports {scan_in[*]}]] - 1} {incr chain} {
        lappend core_scan_in scan_in[$chain]
    }
    set_input_delay {*}[at_mean_arrival clk_core] -min [expr {-$::env(SCAN_HOLD_MARGIN)}] [get_ports $core_scan_in]
}
