set mode $::env(MODE)
set corner $::env(CORNER)
set context $::env(CONTEXT)
set out $::env(OUT)
file mkdir $out
set name ${context}_${mode}_$corner

foreach lib $::env(KIT_LIBS) {
    read_liberty $lib
}

# flat: both netlists; otherwise the top alone with a view of the partition
if {$context eq "flat"} {
    read_verilog $::env(PARTITION_NETLIST)
} else {
    read_liberty $::env(PARTITION_VIEW)
}
read_verilog $::env(TOP_NETLIST)
link_design rx_core

# the top's parasitics, and in flat timing one copy of the partition's under
# each of its instances
read_spef $::env(TOP_SPEF)
set partitions [get_cells -filter "ref_name == subarray"]
if {$context eq "flat"} {
    foreach partition $partitions {
        read_spef -path [get_full_name $partition] $::env(PARTITION_SPEF)
    }
}
report_parasitic_annotation > $out/${name}_annotation.rpt

read_sdc $::env(SDC)
# which constraints the session read, for the compare's output reference registers
set constraints [open $out/${name}_constraints.txt w]
puts $constraints [file normalize $::env(SDC)]
close $constraints

# worst paths under the hand-off constraints; the reports go deep enough to
# hold the worst paths of the runs they are compared with
report_checks -path_delay max -group_path_count 100 -digits 4 > $out/${name}_setup.rpt
report_checks -path_delay min -group_path_count 100 -digits 4 > $out/${name}_hold.rpt
# the worst path of every port as well, as flat timing reports them, since
# the hand-off's port reference can put another port path first (release
# 1.5: flat timing's worst hold, dm_block_strobe, was not among this
# session's worst 100)
foreach {delay suffix} {max setup min hold} {
    foreach way {from to} ports [list [all_inputs] [all_outputs]] {
        foreach port $ports {
            if {[llength [find_timing_paths -path_delay $delay -$way $port]] > 0} {
                report_checks -path_delay $delay -$way $port -digits 4 >> $out/${name}_$suffix.rpt
            }
        }
    }
}

proc worst_path {delay} {
    set worst {}
    foreach path [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {![llength $worst] || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        }
    }
    return $worst
}

set result [open $out/$name.tsv w]
puts $result "check\tslack_ns\tstartpoint\tendpoint"
foreach {check delay} {setup max hold min} {
    set worst [worst_path $delay]
    if {![llength $worst]} {
        puts "handoff timing: $name has no $check path"
        exit 1
    }
    lassign $worst slack startpoint endpoint
    puts $result [format "%s\t%.4f\t%s\t%s" $check $slack $startpoint $endpoint]
    puts [format "handoff timing: %s %s %+.4f ns from %s to %s" $name $check $slack $startpoint $endpoint]
}
close $result

# clock arrival at the top's own registers, among which each run of the
# constraints takes its port reference register
set clocks [open $out/${name}_clock.tsv w]
puts $clocks "pin\tlate_ns\tearly_ns"
foreach pin [all_registers -clock_pins] {
    if {[regexp {/.*/} [get_full_name $pin]]} {
        continue
    }
    puts $clocks [format "%s\t%.4f\t%.4f" [get_full_name $pin] [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}
close $clocks

# boundary table as the view check measures it: the ports that reach the
# partitions count from the clock edge itself, and the reset port loses its
# delay bound, so that the figures depend on the partition's timing alone
set core_inputs [get_ports {fe* scan_en scan_mode rst_core_n}]
set fabric_chain [expr {[llength [get_ports scan_in*]] - 1}]
for {set chain 0} {$chain < $fabric_chain} {incr chain} {
    lappend core_inputs [get_ports "scan_in\[$chain\]"]
}
unset_path_exceptions -from [get_ports rst_core_n]
set_input_delay 0.0 -clock clk_core $core_inputs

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

set table [open $out/${name}_boundary.tsv w]
puts $table "pin\tmeasure\tmax_ns\tmin_ns"
foreach partition $partitions {
    set instance [get_full_name $partition]
    foreach pin [get_pins $instance/*] {
        if {[get_full_name $pin] eq "$instance/clk_core"} {
            continue
        }
        if {[get_property $pin direction] eq "output"} {
            puts $table "[get_full_name $pin]\tarrival\t[load_arrival $pin $instance max]\t[load_arrival $pin $instance min]"
        } else {
            puts $table "[get_full_name $pin]\tslack\t[through_slack $pin max]\t[through_slack $pin min]"
        }
    }
}
close $table
puts "handoff timing: $name written"
