# early bank clocks
# A bank read takes 5.5 to 5.8 ns at the slow corner with the late derate,
# and the capture flop's setup 0.32 ns, so the read misses 6.25 ns even with
# the flop at the pin. Each bank's clock pins therefore leave the tree for a
# buffer of their own, hung on the tree net that brings them 0.35 ns ahead of
# the bank's capture flops. A_CLK shares the net with B_CLK in the netlist and
# moves with it: the write port's inputs have about 4 ns of setup in hand,
# and their hold gains the same advance.
set advance_target 0.35
set advance_least 0.30
set advance_most 0.40
set branch_reach [ord::microns_to_dbu 900.0]
set branch_master [[ord::get_db] findMaster sg13g2_buf_4]

proc path_ends {pins count} {
    set ends [find_timing_paths -to $pins -path_delay max -group_path_count $count -endpoint_path_count 1]
    if {[llength $ends] != $count} {
        error "bank clock: [llength $ends] of $count paths to [get_full_name [lindex $pins 0]]"
    }
    return $ends
}

proc capture_clock {bank} {
    set sum 0.0
    set ends [path_ends [get_pins "u_history_memory.banks\[$bank\].captured_word*/D"] 32]
    foreach end $ends {
        set sum [expr {$sum + [$end target_clk_delay]}]
    }
    expr {$sum * 1e9 / [llength $ends]}
}

proc read_clock {bank} {
    set end [path_ends [get_pins "u_history_memory.banks\[$bank\].u_bank.u_sram/B_REN"] 1]
    expr {[$end target_clk_delay] * 1e9}
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# a tree net that carries the clock inverted
proc inverted {net} {
    set inverted 0
    while {[set driver [net_driver $net]] ne "NULL"} {
        set inst [$driver getInst]
        if {[string match sg13g2_inv_* [[$inst getMaster] getName]]} {
            set inverted [expr {!$inverted}]
        } elseif {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            break
        }
        set net [[$inst findITerm A] getNet]
    }
    return $inverted
}

# each candidate is timed with the branch on it, and the branch stays on the
# one whose advance is nearest the target
proc best_branch {bank buffer_input candidates} {
    global advance_target
    set best ""
    set best_miss ""
    foreach net $candidates {
        $buffer_input disconnect
        $buffer_input connect $net
        estimate_parasitics -placement
        set advance [expr {[capture_clock $bank] - [read_clock $bank]}]
        set miss [expr {abs($advance - $advance_target)}]
        if {$best eq "" || $miss < $best_miss} {
            set best $net
            set best_miss $miss
        }
    }
    if {$best eq ""} {
        error "bank clock: no tree net near bank $bank leaves room for the branch"
    }
    $buffer_input disconnect
    $buffer_input connect $best
    return $best
}

# buffers left without loads, back up the tree
proc remove_idle_branch {net} {
    set removed 0
    while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set input NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set input [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        set net $input
    }
    return $removed
}

set block [ord::get_db_block]
set branch_inputs [dict create]
set branch_candidates [dict create]
set branch_buffers 0
set branch_removed 0
foreach bank {0 1 2 3} {
    set sram [$block findInst "u_history_memory.banks\\\[$bank\\\].u_bank.u_sram"]
    if {$sram eq "NULL"} {
        error "bank clock: no bank $bank"
    }
    set capture [capture_clock $bank]
    set old_nets [lsort -unique [list [[$sram findITerm A_CLK] getNet] [[$sram findITerm B_CLK] getNet]]]

    # the branch buffer stands in the channel beside the clock pins
    lassign [[$sram findITerm B_CLK] getAvgXY] found read_x pin_y
    lassign [[$sram findITerm A_CLK] getAvgXY] found write_x pin_y
    set box [$sram getBBox]
    set row [ord::microns_to_dbu 3.78]
    set halo [ord::microns_to_dbu 5.0]
    if {[$sram getOrient] eq "R0"} {
        set branch_y [expr {[$box yMin] - $halo - 3 * $row}]
    } else {
        set branch_y [expr {[$box yMax] + $halo + 2 * $row}]
    }
    set branch_x [expr {($read_x + $write_x) / 2}]
    set name bank_${bank}_clock
    set branch_net [odb::dbNet_create $block $name]
    $branch_net setSigType CLOCK
    set buffer [odb::dbInst_create $block $branch_master ${name}_buffer]
    $buffer setLocation $branch_x $branch_y
    $buffer setPlacementStatus PLACED
    [$block findRegion channel_[expr {$bank % 2}]] addInst $buffer
    [$buffer findITerm X] connect $branch_net
    foreach pin {A_CLK B_CLK} {
        [$sram findITerm $pin] disconnect
        [$sram findITerm $pin] connect $branch_net
    }
    set buffer_input [$buffer findITerm A]

    # candidates: tree nets near the pins whose arrival leaves room for the
    # branch buffer and its wires
    set candidates {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [llength [$net getITerms]] > 8 || $net eq $branch_net} {
            continue
        }
        set driver [net_driver $net]
        # the tree builder mixes inverters into the tree, so only nets behind
        # an even number of them carry the clock true
        if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]] || [inverted $net]} {
            continue
        }
        lassign [[$driver getInst] getLocation] x y
        if {abs($x - $branch_x) + abs($y - $branch_y) > $branch_reach} {
            continue
        }
        set arrival [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise]
        set room [expr {$capture - $advance_target - $arrival}]
        if {$room > 0.0 && $room < 0.60} {
            lappend candidates $net
        }
    }

    set best [best_branch $bank $buffer_input $candidates]
    dict set branch_inputs $bank $buffer_input
    dict set branch_candidates $bank [lmap net $candidates {$net getName}]
    incr branch_buffers
    foreach net $old_nets {
        incr branch_removed [remove_idle_branch $net]
    }
    set source [[net_driver $best] getInst]
    lassign [$source getLocation] x y
    puts [format "clock tree: bank %d branch from %s, %.0f um away" $bank [$source getName] \
        [ord::dbu_to_microns [expr {abs($x - $branch_x) + abs($y - $branch_y)}]]]
}

# the branches' own loads move the capture clocks, so each branch is chosen
# once more with all four in place
foreach bank {0 1 2 3} {
    set candidates {}
    foreach name [dict get $branch_candidates $bank] {
        set net [$block findNet $name]
        if {$net ne "NULL"} {
            lappend candidates $net
        }
    }
    best_branch $bank [dict get $branch_inputs $bank] $candidates
}

# the advance is read again on the whole tree
estimate_parasitics -placement
foreach bank {0 1 2 3} {
    set capture [capture_clock $bank]
    set read [read_clock $bank]
    set advance [expr {$capture - $read}]
    puts [format "clock tree: bank %d clock at %.3f ns, capture flops at %.3f ns, advance %.3f ns" \
        $bank $read $capture $advance]
    if {$advance < $advance_least || $advance > $advance_most} {
        error [format "bank clock: advance of bank %d is %.3f ns, outside %.2f to %.2f ns" \
            $bank $advance $advance_least $advance_most]
    }
}
puts "clock tree: $branch_buffers bank clock branches, $branch_removed tree buffers left idle and removed"
