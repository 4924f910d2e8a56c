read_sdc $::env(SDC_FILE)
read_sdc $::env(DRIVERS_SDC_FILE)
source $::env(RC_FILE)

set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfrbp_2 sg13g2_antennanp}

# the top's demodulator inputs keep more hold in hand than its own paths:
# flat timing reads them worse than the top alone does (hold margins record)
if {[info exists ::env(PORT_HOLD_MARGIN)] && $::env(PORT_HOLD_MARGIN) ne ""} {
    set_input_delay {*}[at_mean_arrival clk_core] -min [expr {-$::env(PORT_HOLD_MARGIN)}] [get_ports {dm_block_strobe dm_code_phase[*]}]
}
