foreach lib [concat $::env(SLOW_LIB_FILES) $::env(VIEW_BLOCK_LIBS)] {
    read_liberty $lib
}
read_db $::env(OUT)/final.odb

# written out, so that the hand-off reads without the sign-off helper that
# the project's constraints source
set ::clock_tree_built 1
foreach sdc $::env(MODE_SDC_FILES) {
    read_sdc $sdc
}
write_sdc -digits 4 $::env(SDC_OUT)
