# slow and fast corners together, so that hold is repaired where it binds
set_thread_count 4

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef [concat $::env(ADDITIONAL_LEFS) $::env(BLOCK_LEFS)] {
    read_lef $lef
}

define_corners slow fast
set ::timing_corners {slow fast}
foreach lib [concat $::env(SLOW_LIB_FILES) $::env(BLOCK_LIBS)] {
    read_liberty -corner slow $lib
}
foreach lib [concat $::env(FAST_LIB_FILES) $::env(BLOCK_FAST_LIBS)] {
    read_liberty -corner fast $lib
}

# the timer keeps a port's load from before the constraints until the
# parasitics are read again, so they are read once more after them
proc read_routed_parasitics {prefix} {
    global flow
    read_spef -corner slow ${prefix}_slow.spef
    read_spef -corner fast ${prefix}_fast.spef
    source $flow/common/constraints.tcl
    read_spef -corner slow ${prefix}_slow.spef
    read_spef -corner fast ${prefix}_fast.spef
}

# worst setup slack of every endpoint at the slow corner and hold at the fast
proc write_endpoint_slacks {file} {
    set result [open $file w]
    foreach {check side corner} {setup max slow hold min fast} {
        foreach path [find_timing_paths -path_delay $side -corner $corner -group_path_count 10000000 -endpoint_path_count 1] {
            puts $result [format "%s\t%s\t%.6f\t%s" $check [get_full_name [get_property $path endpoint]] [get_property $path slack] \
                [get_full_name [get_property $path startpoint]]]
        }
    }
    close $result
}

proc report_stage {stage} {
    puts [format "%s: setup %.3f ns, total %.3f ns, hold %.3f ns" $stage \
        [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
}

# repair buffers join no region, and the placer put chains of them that
# drive a bank's pins beyond the bank; every buffer of such a chain joins the
# bank's own channel region
proc hold_macro_drivers {} {
    set moved 0
    foreach inst [[ord::get_db_block] getInsts] {
        set region [$inst getRegion]
        if {![[$inst getMaster] isBlock] || $region eq "NULL"} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set net [$iterm getNet]
            # the clock pins' drivers belong to the tree
            if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
                continue
            }
            while {$net ne "NULL"} {
                set source NULL
                foreach driver [$net getITerms] {
                    if {[$driver isOutputSignal]} {
                        set source [$driver getInst]
                    }
                }
                if {$source eq "NULL" || ![regexp {^sg13g2_(buf|inv|dlygate)} [[$source getMaster] getName]]} {
                    break
                }
                if {[$source getRegion] eq "NULL"} {
                    $region addInst $source
                    incr moved
                }
                set net NULL
                foreach input [$source getITerms] {
                    if {[$input isInputSignal]} {
                        set net [$input getNet]
                    }
                }
            }
        }
    }
    return $moved
}
