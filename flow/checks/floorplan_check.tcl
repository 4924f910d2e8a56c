set level $::env(LEVEL)
set stage $::env(STAGE)
set failures 0

proc check {condition message} {
    global level stage failures
    if {$condition} {
        puts "ok    $level $stage: $message"
    } else {
        puts "FAIL  $level $stage: $message"
        incr failures
    }
}

proc microns {value} {
    ord::dbu_to_microns $value
}

proc near {value target {tolerance 0.01}} {
    expr {abs($value - $target) <= $tolerance}
}

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef [concat $::env(ADDITIONAL_LEFS) $::env(BLOCK_LEFS)] {
    read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]

set macros {}
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}

# layers, from the limits and the flow's own settings
set limits [read [open signoff/$level.limits.toml]]
regexp {top_layer = "(\w+)"} $limits -> top_layer
regexp {top_supply_layer = "(\w+)"} $limits -> supply_layer
set place_script [read [open flow/$level/place.tcl]]
check [regexp "set_routing_layers -signal Metal2-$top_layer -clock Metal2-$top_layer" $place_script] \
    "signals and clocks routed on Metal2 to $top_layer"
set layer_order {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
set highest 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set highest [expr {max($highest, [lsearch $layer_order [[$box getTechLayer] getName]])}]
        }
    }
}
check [expr {$highest <= [lsearch $layer_order $top_layer]}] "signal pins at or below $top_layer"
set supply_pin_layers {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend supply_pin_layers [[$box getTechLayer] getName]
            }
        }
    }
}
check [expr {[lsort -unique $supply_pin_layers] eq $supply_layer}] \
    "supply pins on $supply_layer ([lsort -unique $supply_pin_layers])"

# pin sides
proc pin_side {bterm} {
    global die_width die_height
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set distances [list [list west $x] [list east [expr {$die_width - $x}]] [list south $y] [list north [expr {$die_height - $y}]]]
    lindex [lsort -real -index 1 $distances] 0 0
}

proc side_of_port {name} {
    global level
    if {$level eq "subarray"} {
        return north
    }
    switch -glob -- $name {
        fe* {return west}
        dm_* {return east}
        default {return south}
    }
}

set misplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[llength [$bterm getBPins]] == 0 || [pin_side $bterm] ne [side_of_port [$bterm getName]]} {
        lappend misplaced [$bterm getName]
    }
}
check [expr {[llength $misplaced] == 0}] "every signal pin on its side ([llength $misplaced] not: [lrange $misplaced 0 4])"

# the partition's pin pitch, never below 3.36 um
if {$level eq "subarray"} {
    set positions {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND} || [llength [$bterm getBPins]] == 0} {
            continue
        }
        set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        lappend positions [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
    set positions [lsort -real $positions]
    set least_pitch inf
    set at_pitch 0
    foreach left [lrange $positions 0 end-1] right [lrange $positions 1 end] {
        set pitch [expr {$right - $left}]
        set least_pitch [expr {min($least_pitch, $pitch)}]
        if {[near $pitch 3.36 0.001]} {
            incr at_pitch
        }
    }
    check [expr {$least_pitch >= 3.36 - 0.001 && $at_pitch >= [llength $positions] - 6}] \
        [format "pins at a pitch of at least 3.36 um (least %.2f, %d of %d steps at 3.36)" $least_pitch $at_pitch [expr {[llength $positions] - 1}]]
}

# outline, from the floorplan description
set plan_die [dict create subarray {1410.72 873.18} rx_core {2866.56 1920.24}]
set plan_strip 158.76
set area_goal [dict create subarray 1232200.0 rx_core 5504500.0]
lassign [dict get $plan_die $level] plan_width plan_height
check [expr {[near $die_width $plan_width] && [near $die_height $plan_height]}] \
    [format "die %.2f x %.2f um, plan %.2f x %.2f" $die_width $die_height $plan_width $plan_height]
set die_area [expr {$die_width * $die_height}]
check [expr {$die_area <= [dict get $area_goal $level]}] \
    [format "die area %.0f um2, at most %.0f" $die_area [dict get $area_goal $level]]

# macros
set sram_width 702.83
set sram_height 136.97
set halo 5.0
if {$level eq "subarray"} {
    set banks {}
    foreach inst $macros {
        regexp {banks\W+(\d)} [$inst getName] -> bank
        dict set banks $bank $inst
    }
    check [expr {[lsort [dict keys $banks]] eq {0 1 2 3}}] "four history banks"
    set column {}
    foreach {bank orientation} {3 MX 1 R0 2 MX 0 R0} {
        set inst [dict get $banks $bank]
        check [expr {[$inst getOrient] eq $orientation}] "bank $bank placed $orientation, pins toward its channel"
        check [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "bank $bank fixed"
        check [near [microns [[$inst getBBox] xMin]] [microns [$core xMin]]] "bank $bank on the core's west edge"
        lappend column [$inst getBBox]
    }
    foreach {lower upper gap what} [list 0 1 80.0 "channel B" 1 2 10.0 "banks 1 and 2 back to back" 2 3 80.0 "channel A"] {
        set space [microns [expr {[[lindex $column $upper] yMin] - [[lindex $column $lower] yMax]}]]
        check [near $space $gap] [format "%s %.2f um" $what $space]
    }
} else {
    set corners {0 {west south R0} 1 {west north MX} 2 {east south MY} 3 {east north R180}}
    set boxes {}
    foreach inst $macros {
        regexp {g_partition\W+(\d)} [$inst getName] -> index
        lassign [dict get $corners $index] column row orientation
        set box [$inst getBBox]
        set at_west [expr {[$box xMin] - [$die xMin] < [$die xMax] - [$box xMax]}]
        set at_south [expr {[$box yMin] - [$die yMin] < [$die yMax] - [$box yMax]}]
        check [expr {[$inst getOrient] eq $orientation && $at_west == ($column eq "west") && $at_south == ($row eq "south")}] \
            "partition $index $orientation in the $row-$column corner"
        dict set boxes $column$row $box
    }
    set channel [microns [expr {[[dict get $boxes eastsouth] xMin] - [[dict get $boxes westsouth] xMax]}]]
    check [expr {$channel <= 30.0}] [format "plain channel %.2f um, at most 30" $channel]
    set strip [microns [expr {[[dict get $boxes westnorth] yMin] - [[dict get $boxes westsouth] yMax]}]]
    check [near $strip $plan_strip] [format "strip %.2f um, plan %.2f" $strip $plan_strip]
    set ratio [expr {$die_height / $die_width}]
    check [expr {abs($ratio - 2.0 / 3.0) <= 0.01}] [format "outline %.2f x %.2f um, %.3f high for its width, plan 0.667" $die_width $die_height $ratio]
    set sram_width 0.0
}

# keep-outs
set rows_in_halo 0
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach inst $macros {
        set macro [$inst getBBox]
        set margin [ord::microns_to_dbu [expr {$halo - 0.01}]]
        if {[$box xMin] < [$macro xMax] + $margin && [$box xMax] > [$macro xMin] - $margin &&
            [$box yMin] < [$macro yMax] + $margin && [$box yMax] > [$macro yMin] - $margin} {
            incr rows_in_halo
        }
    }
}
check [expr {$rows_in_halo == 0}] "no row within $halo um of a macro ($rows_in_halo)"

# routing keep-out over each partition, Metal1 to Metal5, all but a ring of
# at most 3 um at its edge
if {$level ne "subarray"} {
    set inset [ord::microns_to_dbu 3.0]
    foreach inst $macros {
        set box [$inst getBBox]
        set closed {}
        foreach obstruction [$block getObstructions] {
            set shape [$obstruction getBBox]
            if {[$shape xMin] <= [$box xMin] + $inset && [$shape yMin] <= [$box yMin] + $inset &&
                [$shape xMax] >= [$box xMax] - $inset && [$shape yMax] >= [$box yMax] - $inset} {
                lappend closed [[$shape getTechLayer] getName]
            }
        }
        set open [lmap layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
            if {$layer in $closed} continue
            set layer
        }]
        check [expr {[llength $open] == 0}] "[$inst getName] closed to the top's wires on Metal1 to Metal5 (open: $open)"
    }
}

# starting utilization
if {$stage eq "floorplan"} {
    set cell_area 0.0
    foreach inst $cells {
        set master [$inst getMaster]
        set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    set macro_area 0.0
    foreach inst $macros {
        set macro_area [expr {$macro_area + [microns [[$inst getBBox] getDX]] * [microns [[$inst getBBox] getDY]]}]
    }
    set free [expr {[microns [$core dx]] * [microns [$core dy]] - $macro_area}]
    set utilization [expr {100.0 * $cell_area / $free}]
    if {$level eq "subarray"} {
        check [expr {abs($utilization - 53.0) <= 1.0}] \
            [format "starting utilization %.2f%% (cells %.0f um2, allowed %.0f to %.0f), plan 53%% +/- 1%%" \
                $utilization $cell_area [expr {0.52 * $free}] [expr {0.54 * $free}]]
    } else {
        check [expr {abs($utilization - 30.8) <= 1.0}] [format "starting utilization of the strip and channel %.1f%%, plan 30.8%%" $utilization]
    }
    set unscanned 0
    foreach inst $cells {
        if {[string match sg13g2_dfrbp* [[$inst getMaster] getName]]} {
            incr unscanned
        }
    }
    check [expr {$unscanned == 0}] "every flop is a scan flop ($unscanned not)"
}

# scan chains
proc clock_root {net} {
    global roots
    if {[dict exists $roots [$net getName]]} {
        return [dict get $roots [$net getName]]
    }
    set root unknown
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set root [$bterm getName]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        foreach input {A CLK} {
            set pin [$inst findITerm $input]
            if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
                set root [clock_root [$pin getNet]]
                break
            }
        }
    }
    dict set roots [$net getName] $root
    return $root
}

# repair may put buffers or pairs of inverters between a flop and the next
proc next_flops {net {inverted 0} {depth 0}} {
    set found {}
    if {$depth > 16} {
        return $found
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SCD" && !$inverted} {
            lappend found $inst
        } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master -> kind]} {
            set output [[$inst findITerm [expr {$kind eq "inv" ? "Y" : "X"}]] getNet]
            if {$output ne "NULL"} {
                lappend found {*}[next_flops $output [expr {$inverted ^ ($kind eq "inv")}] [expr {$depth + 1}]]
            }
        }
    }
    return $found
}

proc reaches_port {net port {inverted 0} {depth 0}} {
    if {$depth > 16} {
        return 0
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port && !$inverted} {
            return 1
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || ![regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName] -> kind]} {
            continue
        }
        set output [[$inst findITerm [expr {$kind eq "inv" ? "Y" : "X"}]] getNet]
        if {$output ne "NULL" && [reaches_port $output $port [expr {$inverted ^ ($kind eq "inv")}] [expr {$depth + 1}]]} {
            return 1
        }
    }
    return 0
}

if {$stage in {placed final}} {
    set roots {}
    set scan_flops 0
    foreach inst $cells {
        if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
            incr scan_flops
        }
    }
    set chained 0
    set ports [lmap bterm [$block getBTerms] {
        if {![string match scan_in* [$bterm getName]]} continue
        $bterm getName
    }]
    set first 0
    if {$level ne "subarray"} {
        foreach mterm [[[ord::get_db] findMaster subarray] getMTerms] {
            if {[string match scan_in* [$mterm getName]]} {
                incr first 4
            }
        }
    }
    set own_chains [lmap port [lsort -dictionary $ports] {
        regexp {\[(\d+)\]} $port -> index
        if {$index < $first} continue
        set index
    }]
    foreach index $own_chains {
        set net [[$block findBTerm "scan_in\[$index\]"] getNet]
        set flops {}
        set domains {}
        set broken ""
        while {1} {
            set next [next_flops $net]
            if {[llength $next] != 1} {
                if {![reaches_port $net "scan_out\[$index\]"]} {
                    set broken ": branches to [llength $next] scan inputs after [llength $flops] flops"
                }
                break
            }
            set flop [lindex $next 0]
            lappend flops $flop
            lappend domains [clock_root [[$flop findITerm CLK] getNet]]
            set net [[$flop findITerm Q] getNet]
            if {[llength $flops] > 5000} {
                set broken ": loops"
                break
            }
        }
        incr chained [llength $flops]
        set domains [lsort -unique $domains]
        check [expr {$broken eq ""}] "chain $index runs from scan_in to scan_out$broken"
        check [expr {[llength $flops] > 0 && [llength $flops] <= 500}] "chain $index holds [llength $flops] flops, at most 500"
        if {[llength $flops] >= 450} {
            puts "warn  $level $stage: chain $index holds [llength $flops] flops, the aim is under 450"
        }
        check [expr {[llength $domains] == 1 && $domains ne "unknown"}] "chain $index in one clock domain ($domains)"
        if {[llength $flops] > 0} {
            check [expr {![string match *meta* [[lindex $flops end] getName]]}] "chain $index ends on no synchronizer's first stage"
        }
    }
    check [expr {$chained == $scan_flops}] "every scan flop on a chain ($chained of $scan_flops)"

    set unplaced 0
    set in_halo 0
    foreach inst $cells {
        if {![$inst isPlaced]} {
            incr unplaced
            continue
        }
        set box [$inst getBBox]
        foreach macro $macros {
            set keep [$macro getBBox]
            set margin [ord::microns_to_dbu [expr {$halo - 0.01}]]
            if {[$box xMin] < [$keep xMax] + $margin && [$box xMax] > [$keep xMin] - $margin &&
                [$box yMin] < [$keep yMax] + $margin && [$box yMax] > [$keep yMin] - $margin} {
                incr in_halo
            }
        }
    }
    check [expr {$unplaced == 0}] "every cell placed ($unplaced not)"
    check [expr {$in_halo == 0}] "no cell within $halo um of a macro ($in_halo)"
}

if {$failures > 0} {
    puts "floorplan check: $level $stage FAILED, $failures failures"
    exit 1
}
puts "floorplan check: $level $stage passed"
