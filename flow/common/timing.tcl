read_sdc $::env(SDC_FILE)
read_sdc $::env(DRIVERS_SDC_FILE)
source $::env(RC_FILE)

set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfrbp_2 sg13g2_antennanp}
