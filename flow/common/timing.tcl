# layer values for the estimates before routing; the routed stages read
# extracted parasitics instead
source $::env(RC_FILE)

set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfrbp_2 sg13g2_antennanp}

source [file join [file dirname [info script]] constraints.tcl]
