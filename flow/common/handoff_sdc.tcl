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

# port reference registers as sign-off took them
# The helper takes the register nearest the mean clock arrival, and on the
# same extraction the router's timer and sign-off's can pick different ones
# (release 1.5: u_subarray_align...first[0] against sign-off's
# u_core_regs.align_shadow[11], 0.05 ns apart). Each clock's reference pin in
# the written constraints becomes the one of sign-off's effective
# constraints; a clock with more than one reference on either side stops.
proc reference_pins {text} {
    set pins [dict create]
    foreach line [split $text "\n"] {
        if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> kind clock pin]} {
            dict set pins $clock $pin 1
        }
    }
    return $pins
}
set handle [open $::env(SIGNOFF_SDC)]
set theirs [reference_pins [read $handle]]
close $handle
set handle [open $::env(SDC_OUT)]
set written [read $handle]
close $handle
set ours [reference_pins $written]
set map {}
dict for {clock pins} $ours {
    if {[dict size $pins] != 1 || ![dict exists $theirs $clock] || [dict size [dict get $theirs $clock]] != 1} {
        error "handoff sdc: $clock has reference pins [dict keys $pins] here and [expr {[dict exists $theirs $clock] ? [dict keys [dict get $theirs $clock]] : {none}}] in sign-off's constraints"
    }
    set pin [lindex [dict keys $pins] 0]
    set signoff_pin [lindex [dict keys [dict get $theirs $clock]] 0]
    if {$pin ne $signoff_pin} {
        puts "handoff sdc: $clock reference [string trim $pin] taken as sign-off's [string trim $signoff_pin]"
        lappend map "-reference_pin \[get_pins \{$pin\}\]" "-reference_pin \[get_pins \{$signoff_pin\}\]"
    }
}
set handle [open $::env(SDC_OUT) w]
puts -nonewline $handle [string map $map $written]
close $handle
