# report of the front-end stream at one stage of the top's layout, run by
# hand (make fe-stream-report): the least setup slack from each partition's
# fe ports to its fe pins, the cells on the worst path, and, on a routed
# database, the wire length of the stream's nets by layer
set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/common/corners.tcl
foreach lef $::env(BLOCK_LEFS) {
    read_lef $lef
}

read_db $::env(DATABASE)
if {$::env(PARASITICS) ne "placement"} {
    set ::clock_tree_built 1
}
source $flow/common/timing.tcl
switch -- $::env(PARASITICS) {
    placement {
        estimate_parasitics -placement
    }
    global_routing {
        read_guides $::env(GUIDES)
        estimate_parasitics -global_routing
    }
    default {
        read_spef $::env(PARASITICS)
    }
}

set block [ord::get_db_block]
foreach index {0 1 2 3} {
    set partition [lindex [get_cells -quiet "g_partition\\\[$index\\\].u_subarray"] 0]
    if {$partition eq ""} {
        error "fe stream: no partition $index"
    }
    set pins [get_pins -quiet -of_objects $partition -filter "direction == input"]
    set fe_pins {}
    foreach pin $pins {
        if {[regexp {/fe_(valid|first|data\[\d+\])$} [get_full_name $pin]]} {
            lappend fe_pins $pin
        }
    }
    if {[llength $fe_pins] == 0} {
        error "fe stream: partition $index has no fe pins"
    }
    set worst ""
    set worst_pin ""
    set failing 0
    foreach pin $fe_pins {
        set slack [get_property $pin slack_max]
        if {$slack eq "" || ![string is double $slack]} {
            error "fe stream: no setup slack at [get_full_name $pin]"
        }
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set worst_pin $pin
        }
        if {$slack < 0} {
            incr failing
        }
    }
    set path [lindex [find_timing_paths -through $worst_pin -path_delay max] 0]
    set cells {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output"} {
            lappend cells [get_property [get_cells -of_objects $pin] ref_name]
        }
    }
    puts [format "fe stream: partition %d, %d pins, least setup slack %.3f ns at %s, %d failing, through %s" \
        $index [llength $fe_pins] $worst [get_full_name $worst_pin] $failing [join $cells " "]]
}

# wire by layer of the repeated nets, where there are wires
set lengths [dict create]
set nets 0
foreach net [$block getNets] {
    if {![string match fe_stream_* [$net getName]]} {
        continue
    }
    incr nets
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set previous ""
    while {[set op [$decoder next]] != 12} {
        # 0 path, 1 junction, 2 short and 3 virtual wire start a path at the
        # next point; 4 and 5 are points, and a via (6, 7) keeps the point
        # and changes the layer, which the decoder tracks
        if {$op in {0 1 2 3}} {
            set previous ""
        } elseif {$op in {4 5}} {
            set point [$decoder getPoint]
            if {$previous ne ""} {
                set length [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
                dict incr lengths [[$decoder getLayer] getName] $length
            }
            set previous $point
        }
    }
}
if {$nets == 0} {
    puts "fe stream: no repeated nets"
} elseif {[dict size $lengths] == 0} {
    puts "fe stream: $nets repeated nets, not yet routed"
} else {
    set total 0
    dict for {layer length} $lengths {
        set total [expr {$total + $length}]
    }
    set parts {}
    foreach layer [lsort [dict keys $lengths]] {
        lappend parts [format "%s %.0f um (%.0f%%)" $layer [ord::dbu_to_microns [dict get $lengths $layer]] \
            [expr {100.0 * [dict get $lengths $layer] / $total}]]
    }
    puts "fe stream: $nets repeated nets, [format %.0f [ord::dbu_to_microns $total]] um of wire: [join $parts {, }]"
}
