read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef [concat $::env(ADDITIONAL_LEFS) $::env(BLOCK_LEFS)] {
    read_lef $lef
}
read_def $::env(DEF)

# the cuts keep the technology LEF's resistance: the platform's RC script,
# which the router's sessions source for their estimates, sets a tenth of it
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "CUT"} {
        puts [format "extraction: %s %.2f ohm a cut" [$layer getName] [$layer getResistance]]
    }
}

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
write_spef $::env(SPEF)

# each timing corner on its own capacitance, as the SPEF header scales it
set source [open $::env(SPEF)]
set text [read $source]
close $source
foreach corner $::env(RC_CORNERS) {
    lassign [split $corner :] name scale
    if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled]} {
        error "extraction: $::env(SPEF) has no capacitance unit of 1 PF"
    }
    set sink [open [file rootname $::env(SPEF)]_$name.spef w]
    puts -nonewline $sink $scaled
    close $sink
}
puts "extraction: [llength [[ord::get_db_block] getNets]] nets, corners $::env(RC_CORNERS)"
