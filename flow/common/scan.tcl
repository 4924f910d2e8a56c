proc scan_twin {master} {
    if {![regsub {^sg13g2_dfrbp} [$master getName] sg13g2_sdfrbp twin]} {
        return NULL
    }
    return [[ord::get_db] findMaster $twin]
}

proc master_area {master} {
    expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}

proc is_core_cell {inst} {
    string match CORE* [[$inst getMaster] getType]
}

# standard-cell area once every flop is its scan twin
proc scan_cell_area {} {
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![is_core_cell $inst]} {
            continue
        }
        set master [$inst getMaster]
        set twin [scan_twin $master]
        if {$twin ne "NULL"} {
            set master $twin
        }
        set area [expr {$area + [master_area $master]}]
    }
    return $area
}

proc port_net {name} {
    set block [ord::get_db_block]
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
        error "scan: no port $name"
    }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}

# odb has no swap between masters with other pins, so each flop is rebuilt
proc swap_scan_flops {enable_port} {
    set block [ord::get_db_block]
    set enable [port_net $enable_port]
    set count 0
    foreach inst [$block getInsts] {
        set twin [scan_twin [$inst getMaster]]
        if {$twin eq "NULL"} {
            continue
        }
        set name [$inst getName]
        set scan [odb::dbInst_create $block $twin "${name}__scan"]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                [$scan findITerm [[$iterm getMTerm] getName]] connect $net
            }
        }
        [$scan findITerm SCE] connect $enable

        # a new instance belongs to no region
        set region [$inst getRegion]
        odb::dbInst_destroy $inst
        if {$region ne "NULL"} {
            $region addInst $scan
        }
        $scan rename $name
        incr count
    }
    return $count
}

# the region that holds every load of an instance's outputs, or NULL
proc load_region {inst} {
    set region NULL
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]] > 0} {
            return NULL
        }
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} {
                continue
            }
            set load_region [[$load getInst] getRegion]
            if {$load_region eq "NULL" || ($region ne "NULL" && $load_region ne $region)} {
                return NULL
            }
            set region $load_region
        }
    }
    return $region
}

# logic and buffers whose loads all stand in one region join it; the placer
# and repair estimate wires straight across the banks, and put such cells in
# the rows beyond a bank, so that the router has to go round it
proc pull_into_regions {} {
    set count 0
    set found 1
    while {$found} {
        set found 0
        foreach inst [[ord::get_db_block] getInsts] {
            set master [$inst getMaster]
            if {[$inst getRegion] ne "NULL" || [$master isSequential] || ![is_core_cell $inst]} {
                continue
            }
            set region [load_region $inst]
            if {$region ne "NULL"} {
                $region addInst $inst
                incr count
                set found 1
            }
        }
    }
    return $count
}

proc flop_point {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc output_net {inst name} {
    set iterm [$inst findITerm $name]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]__scan_$name"]
        $iterm connect $net
    }
    return $net
}

# the constant that held a scan output before stitching goes with it
proc free_scan_output {port} {
    set net [$port getNet]
    if {$net eq "NULL"} {
        return
    }
    $port disconnect
    if {[llength [$net getBTerms]] > 0} {
        return
    }
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads == 0} {
        foreach inst $drivers {
            odb::dbInst_destroy $inst
        }
        odb::dbNet_destroy $net
    }
}

# chains by location: the die is cut into slabs at the middle of every
# macro, so that no chain hops across a macro between two of its gaps; the
# walk turns at the end of every slab, and the walk is cut into equal chains
proc stitch_scan_chains {clock first_chain chains} {
    set block [ord::get_db_block]

    # within each stretch of the walk, flops behind one clock gate follow
    # each other; a link between two gated branches needs hold buffers for
    # the skew between them
    set bin_width [ord::microns_to_dbu 40.0]
    set cuts {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend cuts [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    }
    set cuts [lsort -integer -unique $cuts]
    set flops {}
    set insts [lmap cell [all_registers -clock $clock -cells] {sta::sta_to_db_inst $cell}]

    # spare flops sit behind a gate whose enable is tied off, which the
    # timer may take as a stopped clock
    if {[info exists ::spare_records]} {
        foreach record $::spare_records {
            lassign $record name cell module role spare_clock
            if {[string match flop* $role] && $spare_clock eq $clock} {
                set inst [$block findInst $name]
                if {[lsearch -exact $insts $inst] < 0} {
                    lappend insts $inst
                }
            }
        }
    }
    foreach inst $insts {
        if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
            continue
        }
        lassign [flop_point $inst] x y
        set slab 0
        foreach cut $cuts {
            if {$y > $cut} {
                incr slab
            }
        }
        set position [expr {$slab % 2 ? -$x : $x}]
        set bin [expr {int(floor(double($position) / $bin_width))}]
        set clock_net [[[$inst findITerm CLK] getNet] getName]
        lappend flops [list $inst $slab $bin $clock_net $position]
    }
    set flops [lsort -integer -index 4 $flops]
    set flops [lsort -index 3 $flops]
    set flops [lsort -integer -index 2 $flops]
    set flops [lsort -integer -index 1 $flops]
    set total [llength $flops]
    if {$total == 0} {
        error "scan: no scan flops on $clock"
    }
    set lengths {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set start [expr {$chain * $total / $chains}]
        set end [expr {($chain + 1) * $total / $chains - 1}]
        set order [lmap entry [lrange $flops $start $end] {lindex $entry 0}]

        # a synchronizer's first stage never drives a scan output
        set turns 0
        while {[string match *meta* [[lindex $order end] getName]] && $turns < [llength $order]} {
            set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
            incr turns
        }

        set index [expr {$first_chain + $chain}]
        set previous [port_net "scan_in\[$index\]"]
        foreach inst $order {
            set scan_data [$inst findITerm SCD]
            if {[$scan_data getNet] ne "NULL"} {
                $scan_data disconnect
            }
            $scan_data connect $previous
            set previous [output_net $inst Q]
        }
        set port [$block findBTerm "scan_out\[$index\]"]
        free_scan_output $port
        $port connect $previous
        lappend lengths [llength $order]
    }
    return $lengths
}
