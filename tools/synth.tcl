lassign $argv top out sdc_files rtl_files blackboxes

proc lines {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return [split [string trim $text] \n]
}

set_thread_count 4

# kit, slow corner
read_liberty [lines build/tech/lib_slow.list]
read_lef [lines build/tech/lef.list]

# scan flops are swapped in after the floorplan, and delay cells are left to hold repair
set_dont_use {sg13g2_sdf* sg13g2_dlygate* sg13g2_sighold}

# registers keep their names and polarity for the equivalence checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros -keep_cells

# design
set options {}
foreach module $blackboxes {
    lappend options -blackbox $module
}
read_rtl -top $top {*}$options {*}$rtl_files
foreach sdc $sdc_files {
    read_sdc -read_dir /opt/signoff $sdc
}

synthesize

# reports
report_results
report_cell_usage -flat
report_checks -path_count 20 -group_path_count 20
report_estimate -path_count 4

write_netlist -flat $out/synth.v
write_register_record -flat $out/registers.tsv
