set_thread_count 4

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef [concat $::env(ADDITIONAL_LEFS) $::env(BLOCK_LEFS)] {
    read_lef $lef
}
read_db $::env(OUT)/final.odb

# the partition's shapes are grown only a little: at the default growth they
# left slivers beside the pins, which the top's wires to them broke spacing,
# and as drawn they made a 56 MB abstract on which the sign-off's route check
# of the top ran for over 20 minutes. The top's floorplan closes the gaps
# between them. The top hands off a full keep-out on every layer it uses.
write_abstract_lef {*}$::env(ABSTRACT_OPTIONS) $::env(OUT)/[[ord::get_db_block] getName].lef
