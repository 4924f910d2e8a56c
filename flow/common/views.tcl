set_thread_count 4

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef [concat $::env(ADDITIONAL_LEFS) $::env(BLOCK_LEFS)] {
    read_lef $lef
}
foreach lib [concat $::env(VIEW_LIB_FILES) $::env(VIEW_BLOCK_LIBS)] {
    read_liberty $lib
}
read_db $::env(OUT)/final.odb

# one corner a session, and no driving cells, whose delay the view would
# otherwise count into every arc
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(OUT)/final.spef
set design [[ord::get_db_block] getName]
write_timing_model -library_name ${design}_$::env(CORNER) $::env(OUT)/${design}_$::env(CORNER).lib
