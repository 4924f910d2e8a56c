read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef [concat $::env(ADDITIONAL_LEFS) $::env(BLOCK_LEFS)] {
    read_lef $lef
}
foreach lib [concat $::env(LIB_FILES) $::env(BLOCK_LIBS)] {
    read_liberty $lib
}

read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_sdc $::env(DRIVERS_SDC_FILE)
read_spef $::env(SPEF)
set limit 0.8
set_max_transition $limit [current_design]

proc read_report {path} {
    set handle [open $path]
    set lines [split [string trimright [read $handle]] \n]
    close $handle
    return $lines
}

proc pin_net {name} {
    set port [get_ports -quiet $name]
    if {$port ne ""} {
        return [get_nets -quiet -of_objects $port]
    }
    return [get_nets -quiet -of_objects [get_pins $name]]
}

# every driver must have its wires, or the slews mean nothing; a port or
# pin that drives nothing has none in either extraction
set annotation $::env(RESULT).annotation
report_parasitic_annotation -report_unannotated > $annotation
set counts 0
set unannotated {}
foreach line [read_report $annotation] {
    if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line]} {
        incr counts
    } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
        set net [pin_net $name]
        if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
            lappend unannotated $name
        }
    } elseif {![regexp {^\[(INFO|WARNING) } $line]} {
        error "slew report: unparsed line in $annotation: $line"
    }
}
if {$counts != 2} {
    error "slew report: no annotation counts in $annotation"
}
if {[llength $unannotated] > 0} {
    error "slew report: [llength $unannotated] drivers without parasitics from $::env(SPEF), [lindex $unannotated 0] the first"
}

# the worst pin always, then every pin over the limit
set checks $::env(RESULT).checks
report_check_types -max_slew -digits 4 > $checks
report_check_types -max_slew -violators -digits 4 >> $checks
set pins {}
set worst {}
set section 0
foreach line [read_report $checks] {
    if {$line eq "max slew"} {
        incr section
        set listed 0
    } elseif {[regexp {^Pin\s+Limit\s+Slew\s+Slack$} $line] || [regexp {^-+$} $line] || $line eq ""
              || [regexp {^\[(INFO|WARNING) } $line]} {
        continue
    } elseif {[regexp {^(\S+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+) \((MET|VIOLATED)\)$} $line -> pin pin_limit slew slack]} {
        if {$section == 1} {
            set worst [list $pin $slew]
        } elseif {$slew > $limit} {
            lappend pins $pin $slew
            if {$slew > [lindex $worst 1]} {
                set worst [list $pin $slew]
            }
        }
    } else {
        error "slew report: unparsed line in $checks: $line"
    }
}
if {$section < 1 || $worst eq ""} {
    error "slew report: no worst pin in $checks"
}

proc driver_cell {net} {
    foreach pin [get_pins -of_objects $net -filter "direction == output"] {
        return [get_property [get_cells -of_objects $pin] ref_name]
    }
    return port
}

set result [open $::env(RESULT) w]
set nets {}
foreach {pin slew} $pins {
    set net [pin_net $pin]
    set name [get_full_name $net]
    dict set nets $name 1
    puts $result [format "%s\t%s\t%s\t%.4f" $pin $name [driver_cell $net] $slew]
}
close $result

lassign $worst pin slew
if {[llength $pins] == 0 && $slew > $limit} {
    error "slew report: worst pin $pin at $slew ns, yet none listed over $limit ns"
}
set cell [driver_cell [pin_net $pin]]
puts [format "slew: %s %s %s: %d nets over %.1f ns, worst %.3f ns at %s (%s)" \
    $::env(LEVEL) $::env(CORNER) $::env(MODE) [dict size $nets] $limit $slew $pin $cell]
