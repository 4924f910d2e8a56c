set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/common/corners.tcl

read_db $::env(DATABASE)
if {$::env(PARASITICS) ne "placement"} {
    set ::clock_tree_built 1
}
source $flow/common/timing.tcl
if {$::env(PARASITICS) eq "global_routing"} {
    read_guides $::env(GUIDES)
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

proc pins_of {pattern} {
    set pins [get_pins -quiet $pattern]
    if {[llength $pins] == 0} {
        error "bank read: no pin matches $pattern"
    }
    return $pins
}

proc worst {pins property} {
    set worst ""
    set failing 0
    foreach pin $pins {
        set slack [get_property $pin $property]
        if {$slack eq "" || ![string is double $slack]} {
            error "bank read: no $property at [get_full_name $pin]"
        }
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
        if {$slack < 0} {
            incr failing
        }
    }
    list $worst $failing
}

set out [open $::env(REPORT) w]
puts $out "bank\tread_clock_ns\tcapture_clock_ns\tadvance_ns\tread_worst_ns\tread_failing\tread_hold_ns\tread_inputs_setup_ns\tread_inputs_hold_ns\twrite_inputs_setup_ns\twrite_inputs_hold_ns\tcapture_gate_setup_ns\tcapture_gate_hold_ns"
set total_failing 0
set class_worst ""
foreach bank {0 1 2 3} {
    set prefix u_history_memory.banks\[$bank\]
    set sram $prefix.u_bank.u_sram

    # clock latencies of the read paths at the slow corner, from the timer
    set ends [find_timing_paths -to [pins_of "$prefix.captured_word*/D"] -path_delay max \
        -group_path_count 100 -endpoint_path_count 1]
    if {[llength $ends] != 32} {
        error "bank read: [llength $ends] read paths of bank $bank"
    }
    set read_clock 0.0
    set capture_clock 0.0
    set read_worst ""
    set read_failing 0
    foreach end $ends {
        set capture_clock [expr {$capture_clock + [$end target_clk_delay] * 1e9 / 32}]
        set slack [expr {[$end slack] * 1e9}]
        if {$read_worst eq "" || $slack < $read_worst} {
            set read_worst $slack
        }
        if {$slack < 0} {
            incr read_failing
        }
    }

    # the bank's clock latency, from the setup check at its read enable
    set enable_end [find_timing_paths -to [pins_of $sram/B_REN] -path_delay max]
    if {[llength $enable_end] != 1} {
        error "bank read: no setup check at $sram/B_REN"
    }
    set read_clock [expr {[[lindex $enable_end 0] target_clk_delay] * 1e9}]

    set read_inputs [pins_of "$sram/B_ADDR* $sram/B_REN $sram/B_MEN"]
    set write_inputs [pins_of "$sram/A_ADDR* $sram/A_DIN* $sram/A_MEN $sram/A_WEN"]
    set gate [pins_of "$prefix.u_capture_gate.u_cell/GATE"]
    puts $out [format "%d\t%.3f\t%.3f\t%.3f\t%.3f\t%d\t%.3f\t%.3f\t%.3f\t%.3f\t%.3f\t%.3f\t%.3f" $bank \
        $read_clock $capture_clock [expr {$capture_clock - $read_clock}] $read_worst $read_failing \
        [lindex [worst [pins_of "$prefix.captured_word*/D"] slack_min] 0] \
        [lindex [worst $read_inputs slack_max] 0] [lindex [worst $read_inputs slack_min] 0] \
        [lindex [worst $write_inputs slack_max] 0] [lindex [worst $write_inputs slack_min] 0] \
        [lindex [worst $gate slack_max] 0] [lindex [worst $gate slack_min] 0]]
    incr total_failing $read_failing
    if {$class_worst eq "" || $read_worst < $class_worst} {
        set class_worst $read_worst
    }
}
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match CORE* [[$inst getMaster] getType]] && ![string match sg13g2_fill_* [[$inst getMaster] getName]]} {
        incr cells
    }
}
puts $out [format "history read: worst %.3f ns, %d endpoints failing; design setup %.3f ns, hold %.3f ns; %d cells without fill" \
    $class_worst $total_failing [sta::worst_slack -max] [sta::worst_slack -min] $cells]
close $out

report_checks -path_delay max -through [get_pins u_history_memory.banks*.u_bank.u_sram/B_DOUT*] -group_path_count 2 \
    -fields {slew cap fanout} -digits 3 > [file rootname $::env(REPORT)]_paths.rpt
report_checks -path_delay max -to [get_pins {u_history_memory.banks*.u_bank.u_sram/B_* u_history_memory.banks*.u_capture_gate.u_cell/GATE}] \
    -group_path_count 3 -digits 3 >> [file rootname $::env(REPORT)]_paths.rpt
puts [read [open $::env(REPORT)]]
