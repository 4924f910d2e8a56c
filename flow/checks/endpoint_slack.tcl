set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/common/corners.tcl

read_db $::env(DATABASE)
set ::clock_tree_built 1
source $flow/common/timing.tcl

proc load_parasitics {parasitics} {
    switch -glob -- $parasitics {
        placement {
            estimate_parasitics -placement
        }
        global_routing {
            set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)
            set_global_routing_layer_adjustment Metal2 0.3
            set_global_routing_layer_adjustment Metal3 0.2
            set_global_routing_layer_adjustment Metal4 0.15
            set_global_routing_layer_adjustment Metal5 0.15
            global_route -allow_congestion
            estimate_parasitics -global_routing
        }
        extract {
            extract_parasitics -for_timing -ext_model_file $::env(EXTRACTION_RULES)
        }
        spef:*:* {
            lassign [split $parasitics :] - slow fast
            read_spef -corner slow $slow
            read_spef -corner fast $fast
        }
        default {
            error "endpoint slack: PARASITICS is $parasitics, not placement, global_routing, extract or spef:SLOW:FAST"
        }
    }
}

set parasitics $::env(PARASITICS)
load_parasitics $parasitics

# the constraints pick each port's reference register at the clock arrivals
# when they are read, so they are read again on the wires; the parasitics
# follow once more because the timer keeps the nets that the arrivals
# reduced, which the constraints' loads would not reach
if {[info exists ::env(REREAD_SDC)] && $::env(REREAD_SDC) eq "1"} {
    source $flow/common/timing.tcl
    if {$parasitics eq "global_routing"} {
        estimate_parasitics -global_routing
    } else {
        load_parasitics $parasitics
    }
}

# recovery and removal stay out, as only setup and hold are compared
set sta_recovery_removal_checks_enabled 0

# worst path of every endpoint, setup at the slow corner and hold at the fast
set result [open $::env(RESULT) w]
set summary {}
foreach {check side corner} {setup max slow hold min fast} {
    set paths [find_timing_paths -path_delay $side -corner $corner -group_path_count 10000000 -endpoint_path_count 1]
    set worst inf
    foreach path $paths {
        set slack [get_property $path slack]
        set worst [expr {min($worst, $slack)}]
        puts $result [format "%s\t%s\t%.6f\t%s" $check [get_full_name [get_property $path endpoint]] $slack \
            [get_full_name [get_property $path startpoint]]]
    }
    lappend summary [format "%d %s endpoints, worst %.3f ns" [llength $paths] $check $worst]
}
close $result
puts "endpoint slack: $parasitics[expr {[info exists ::env(REREAD_SDC)] && $::env(REREAD_SDC) eq "1" ? ", constraints read again" : ""}]: [join $summary {, }]"
