set corner $::env(CORNER)
set mode $::env(MODE)

foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}

# flat: both netlists and a copy of the partition's parasitics under each
# instance; views: the top alone, with the partition's view of this corner
# and mode
if {$::env(CONTEXT) eq "flat"} {
    read_verilog $::env(PARTITION_NETLIST)
} else {
    read_liberty $::env(PARTITION_VIEW)
}
read_verilog $::env(TOP_NETLIST)
link_design rx_core

read_spef $::env(TOP_SPEF)
set partitions [get_cells -filter "ref_name == subarray"]
if {$::env(CONTEXT) eq "flat"} {
    foreach partition $partitions {
        read_spef -path [get_full_name $partition] $::env(PARTITION_SPEF)
    }
}

set ::clock_tree_built 1
foreach sdc [list constraints/rx_core_$mode.sdc constraints/rx_core_drivers.sdc] {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]
source flow/checks/grade_clocks.tcl
check_grade_clocks "view check" $::env(SIGNOFF_SDC)

# the ports that reach the partitions count from the clock edge itself. The
# constraints take their reference register among the port's registers,
# which are a partition's in flat timing and the top's with the views, and
# the reset ports' delay bound ignores the clock latency that a view folds
# into its arcs.
set core_inputs [get_ports {fe* scan_en scan_mode rst_core_n}]
set fabric_chain [expr {[llength [get_ports scan_in*]] - 1}]
for {set chain 0} {$chain < $fabric_chain} {incr chain} {
    lappend core_inputs [get_ports "scan_in\[$chain\]"]
}
unset_path_exceptions -from [get_ports rst_core_n]
set_input_delay 0.0 -clock clk_core $core_inputs

# inputs: the worst slack of the paths through the pin, which end inside
# the partition on its own clock; outputs: the latest and earliest arrival at
# the top's cells that the pin drives, since the top's port constraints may
# take a different clock reference in flat timing
proc through_slack {pin delay} {
    set worst ""
    foreach path [find_timing_paths -through $pin -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq "" || abs($worst) > 1e20} {
        return none
    }
    return [format %.4f $worst]
}

proc load_arrival {pin partition delay} {
    set worst ""
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin]] {
        if {[get_property $load direction] ne "input" || [get_property $load is_hierarchical] || [string first "$partition/" [get_full_name $load]] == 0} {
            continue
        }
        foreach edge {rise fall} {
            set arrival [get_property $load arrival_${delay}_$edge]
            if {$arrival eq "" || abs($arrival) > 1e20} {
                continue
            }
            if {$worst eq "" || ($delay eq "max" && $arrival > $worst) || ($delay eq "min" && $arrival < $worst)} {
                set worst $arrival
            }
        }
    }
    if {$worst eq ""} {
        return none
    }
    return [format %.4f $worst]
}

if {[info exists ::env(SKIP)]} { return }
set out [open $::env(RESULT) w]
puts $out "pin\tmeasure\tmax_ns\tmin_ns"
foreach partition $partitions {
    set name [get_full_name $partition]
    foreach pin [get_pins $name/*] {
        if {[get_full_name $pin] eq "$name/clk_core"} {
            continue
        }
        if {[get_property $pin direction] eq "output"} {
            puts $out "[get_full_name $pin]\tarrival\t[load_arrival $pin $name max]\t[load_arrival $pin $name min]"
        } else {
            puts $out "[get_full_name $pin]\tslack\t[through_slack $pin max]\t[through_slack $pin min]"
        }
    }
}
close $out
puts "view check: $::env(CONTEXT) $mode $corner written $::env(RESULT)"
