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

# one corner and one mode a session, on sign-off's extraction of this corner,
# and no driving cells, whose delay the view would otherwise count into every arc
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)
write_timing_model -library_name $::env(VIEW_NAME) $::env(VIEW)
