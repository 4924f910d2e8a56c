# worst setup slack of both adder levels of the final sum at the slow corner,
# on sign-off's parasitics, for the ECO record
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef [concat $::env(ADDITIONAL_LEFS) $::env(BLOCK_LEFS)] {
    read_lef $lef
}
read_db $::env(DATABASE)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_sdc $::env(DRIVERS_SDC_FILE)

foreach {label pattern} {first {u_final_sum.pair_*/D} second {u_final_sum.dm_data*/D}} {
    set paths [find_timing_paths -to [get_pins $pattern] -path_delay max]
    if {![llength $paths]} {
        puts "cone slack: no timed path ends at $pattern"
        exit 1
    }
    set path [lindex $paths 0]
    puts [format "cone slack: %s adder level %.3f ns, %s to %s" $label [expr {[$path slack] * 1e9}] \
        [get_full_name [$path startpoint]] [get_full_name [$path pin]]]
}
