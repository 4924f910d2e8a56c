foreach lib [concat $::env(SLOW_LIB_FILES) $::env(VIEW_BLOCK_LIBS)] {
    read_liberty $lib
}
read_db $::env(OUT)/final.odb

# the port budgets take their reference register from the clock arrivals,
# so they are read on sign-off's slow extraction, as sign-off reads them;
# without it every wire is ideal and another register is taken
read_spef $::env(SDC_SPEF)

# written out, so that the hand-off reads without the sign-off helper that
# the project's constraints source
set ::clock_tree_built 1
foreach sdc $::env(MODE_SDC_FILES) {
    read_sdc $sdc
}
source flow/checks/grade_clocks.tcl
check_grade_clocks "handoff sdc" $::env(SIGNOFF_SDC)
write_sdc -digits 4 $::env(SDC_OUT)
