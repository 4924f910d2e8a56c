set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/common/corners.tcl

read_db $::env(DATABASE)
set ::clock_tree_built 1
source $flow/common/timing.tcl

# the parasitics of one of the flow's stages, or an extraction
set parasitics $::env(PARASITICS)
switch -- $parasitics {
    placement {
        estimate_parasitics -placement
    }
    global_routing {
        # the routed wires are left aside and the level routed again as the
        # global routing stage does, with its adjustments
        set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)
        set_global_routing_layer_adjustment Metal2 0.3
        set_global_routing_layer_adjustment Metal3 0.2
        set_global_routing_layer_adjustment Metal4 0.15
        set_global_routing_layer_adjustment Metal5 0.15
        global_route -allow_congestion
        estimate_parasitics -global_routing
    }
    default {
        read_spef -corner fast $parasitics
    }
}

# worst hold path of every endpoint at the fast corner
set result [open $::env(RESULT) w]
set paths [find_timing_paths -path_delay min -corner fast -group_path_count 10000000 -endpoint_path_count 1]
set worst inf
foreach path $paths {
    set end [get_property $path endpoint]
    set start [get_property $path startpoint]
    set slack [get_property $path slack]
    set worst [expr {min($worst, $slack)}]
    puts $result [format "%s\t%.6f\t%s" [get_full_name $end] $slack [get_full_name $start]]
}
close $result
puts [format "hold slack: %s, %d endpoints, worst %.3f ns at the fast corner" $parasitics [llength $paths] $worst]

# worst hold path from every input port
set result [open $::env(PORT_RESULT) w]
foreach port [all_inputs] {
    set paths [find_timing_paths -from $port -path_delay min -corner fast]
    if {[llength $paths] > 0} {
        set path [lindex $paths 0]
        puts $result [format "%s\t%.6f\t%s" [get_full_name $port] [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }
}
close $result
