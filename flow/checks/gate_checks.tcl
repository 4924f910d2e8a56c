set level $::env(LEVEL)

foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(DATABASE)
read_spef $::env(SPEF)
set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]
if {[info exists ::env(SIGNOFF_SDC)]} {
    source flow/checks/grade_clocks.tcl
    check_grade_clocks "gate checks" $::env(SIGNOFF_SDC)
}

# the test enable of a gate must come from scan_en through buffers alone;
# returns the port, or what stops the trace
proc test_enable_source {iterm} {
    if {$iterm eq "NULL"} {
        return missing
    }
    set inverted 0
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
        if {$net eq "NULL"} {
            return floating
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [expr {$inverted ? "inverted [$bterm getName]" : [$bterm getName]}]
            }
        }
        set driver NULL
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq "NULL"} {
            return floating
        }
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_tie* $master]} {
            return "tied by $master"
        }
        if {![regexp {^sg13g2_(buf|inv|dlygate)} $master -> kind]} {
            return "driven by $master"
        }
        set inverted [expr {$inverted ^ ($kind eq "inv")}]
        set net [[$driver findITerm A] getNet]
    }
    return "deeper than 32 buffers"
}

set gates [get_cells -hierarchical -filter "ref_name =~ sg13g2_*lgcp_*"]
set failures 0
set worst inf
foreach gate $gates {
    set name [get_full_name $gate]
    foreach pin [get_pins -of_objects $gate] {
        set pins([get_property $pin lib_pin_name]) $pin
    }
    set paths [find_timing_paths -to $pins(GATE) -path_delay max]
    set arrival [get_property $pins(CLK) arrival_max_rise]
    set source [test_enable_source [[sta::sta_to_db_inst $gate] findITerm SCE]]
    set problems {}
    if {[llength $paths] == 0} {
        lappend problems "enable not timed"
        set slack NaN
    } else {
        set slack [get_property [lindex $paths 0] slack]
        set worst [expr {min($worst, $slack)}]
        if {$slack < 0} {
            lappend problems "enable misses its check"
        }
    }
    if {$source ne "scan_en"} {
        lappend problems "test enable not from scan_en"
    }
    set shown none
    if {$slack ne "NaN"} {
        set shown [format %+.3f $slack]
    }
    if {$source eq "scan_en"} {
        set source "from scan_en"
    }
    set line [format "%s: %s enable slack %s ns, clock at %.3f ns, test enable %s" $level $name $shown $arrival $source]
    if {[llength $problems]} {
        puts "FAIL  $line ([join $problems {, }])"
        incr failures
    } else {
        puts "ok    $line"
    }
}

if {[llength $gates] == 0} {
    puts "gate checks: $level has no clock gate"
    exit 1
}
if {$failures > 0} {
    puts "gate checks: $level FAILED, $failures of [llength $gates] gates"
    exit 1
}
puts [format "gate checks: %s passed, %d gates, worst enable slack %+.3f ns at the slow corner" $level [llength $gates] $worst]
