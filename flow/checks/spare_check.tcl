read_db $::env(DATABASE)
source flow/common/spares.tcl
check_spares $::env(SPARES) $::env(STAGE)
