set_thread_count 4

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
foreach lib $::env(VIEW_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(OUT)/placed.odb

# one corner a session, and no driving cells, whose delay the view would
# otherwise count into every arc
read_sdc $::env(SDC_FILE)
source $::env(RC_FILE)
estimate_parasitics -placement
write_timing_model -library_name subarray_$::env(CORNER) $::env(OUT)/subarray_$::env(CORNER).lib
