set corner $::env(CORNER)
set mode $::env(MODE)

foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design rx_core

# the top's parasitics, then one copy of the partition's under each instance
read_spef $::env(TOP_SPEF)
set partitions [get_cells -filter "ref_name == subarray"]
foreach partition $partitions {
    read_spef -path [get_full_name $partition] $::env(PARTITION_SPEF)
}

set ::clock_tree_built 1
foreach sdc [list constraints/rx_core_$mode.sdc constraints/rx_core_drivers.sdc] {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]
source flow/checks/grade_clocks.tcl
check_grade_clocks "flat timing" $::env(SIGNOFF_SDC)

set reports $::env(REPORTS)
set report_name $::env(NAME)_${mode}_$corner
file mkdir $reports
report_checks -path_delay max -group_path_count 10 -digits 3 > $reports/${report_name}_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 > $reports/${report_name}_hold.rpt

# the worst path of every port as well, for sessions whose port reference
# puts another port path first
foreach {delay suffix} {max setup min hold} {
    foreach way {from to} ports [list [all_inputs] [all_outputs]] {
        foreach port $ports {
            if {[llength [find_timing_paths -path_delay $delay -$way $port]] > 0} {
                report_checks -path_delay $delay -$way $port -digits 3 >> $reports/${report_name}_$suffix.rpt
            }
        }
    }
}
# every failing setup endpoint with its startpoint, for the timing classes
set endpoints [open $reports/${report_name}_endpoints.tsv w]
puts $endpoints [format "period\tclk_core\t%.4f" [get_property [get_clocks clk_core] period]]
set failing [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
foreach path $failing {
    puts $endpoints [format "setup\t%.3f\t%s\t%s" [get_property $path slack] \
        [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
}
puts $endpoints "end\t[llength $failing]"
close $endpoints

set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "flat timing: %s %s setup %.3f ns, hold %.3f ns" $mode $corner $setup $hold]

# port registers
# the top's port budgets count from the mean arrival at its own registers;
# the registers that the ports reach inside a partition are listed apart
proc clock_arrival {pin} {
    get_property $pin arrival_max_rise
}

# a partition's clock pin has no arrival of its own: take its driver's
proc boundary_arrival {pin} {
    foreach other [get_pins -of_objects [get_nets -of_objects $pin]] {
        if {[get_property $other direction] eq "output" && ![get_property $other is_hierarchical]} {
            return [clock_arrival $other]
        }
    }
    return NaN
}

# the clock pin of the register that a path starts or ends at
proc register_clock {pin} {
    if {[get_property $pin is_port]} {
        return ""
    }
    foreach other [get_pins -of_objects [get_cells -of_objects $pin]] {
        if {[get_property $other is_register_clock]} {
            return $other
        }
    }
    return ""
}

proc inside_partition {pin} {
    global partitions
    foreach partition $partitions {
        if {[string first "[get_full_name $partition]/" [get_full_name $pin]] == 0} {
            return 1
        }
    }
    return 0
}

if {$mode eq "func"} {
    set own {}
    foreach pin [all_registers -clock clk_core -clock_pins] {
        if {![inside_partition $pin]} {
            lappend own [clock_arrival $pin]
        }
    }
    set mean [expr {[tcl::mathop::+ {*}$own] / [llength $own]}]
    puts [format "flat timing: %s %s mean clk_core arrival at the top's %d registers %.3f ns" $mode $corner [llength $own] $mean]
    foreach partition $partitions {
        set pin [get_pins [get_full_name $partition]/clk_core]
        puts [format "flat timing: %s %s clk_core at %s %.3f ns" $mode $corner [get_full_name $pin] [boundary_arrival $pin]]
    }

    foreach {group ports direction} {fe {fe*_valid fe*_first fe*_data*} from dm {dm_block_strobe dm_code_phase* dm_valid dm_data*} both} {
        set found {}
        foreach way {from to} {
            if {$direction ne "both" && $way ne $direction} {
                continue
            }
            set objects [get_ports $ports]
            set paths [find_timing_paths -$way $objects -path_delay max -group_path_count 1000 -endpoint_path_count 1]
            # the paths are gone after the next timing query, so their pins are taken first
            set ends [lmap path $paths {get_property $path [expr {$way eq "from" ? "endpoint" : "startpoint"}]}]
            foreach end $ends {
                set pin [register_clock $end]
                if {$pin ne ""} {
                    dict set found [get_full_name $pin] $pin
                }
            }
        }
        dict for {name pin} $found {
            dict set found $name [list [inside_partition $pin] [clock_arrival $pin]]
        }
        set inside 0
        set offsets {}
        dict for {name entry} $found {
            lassign $entry partition arrival
            incr inside $partition
            lappend offsets [expr {$arrival - $mean}]
        }
        if {[llength $offsets] == 0} {
            continue
        }
        puts [format "flat timing: %s %s %s port registers %d, %d inside partitions, %.3f to %.3f ns from the top's mean" \
            $mode $corner $group [dict size $found] $inside [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
    }
}

# the blocks' setup margin holds across the hierarchy in both modes
set setup_bound 0.100
if {$setup < $setup_bound || $hold < 0} {
    puts [format "flat timing: %s %s fails its bounds of setup +%.3f ns and hold 0" $mode $corner $setup_bound]
    exit 1
}
