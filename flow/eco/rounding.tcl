set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/common/corners.tcl

read_db $::env(ECO_START)
set ::clock_tree_built 1
source $flow/common/timing.tcl
source $::env(ECO_CONES)
set reports $::env(OUT)/reports
file mkdir $reports
set block [ord::get_db_block]

# registers, latches and clock gates start a cone, as do macros and ports;
# tie cells belong to it
set start_masters {^sg13g2_(s?df|dl[hl]|s?lgcp|sighold)}
set repair_masters {^sg13g2_(buf|inv|dlygate)}
set diode_master sg13g2_antennanp

proc stop {message} {
    puts "eco: STOP: $message"
    exit 1
}

proc plain {name} {
    string map {\\ {}} $name
}

proc base {master} {
    regsub {_[0-9]+$} $master {} master
    return $master
}

proc pin_name {iterm} {
    return "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

proc is_diode {inst} {
    expr {[[$inst getMaster] getName] eq $::diode_master}
}

proc is_start {inst} {
    set master [$inst getMaster]
    expr {[$master isBlock] || [regexp $::start_masters [$master getName]]}
}

# the port or output pin that drives a net
proc driver {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port $bterm]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list pin $iterm]
        }
    }
    return {}
}

proc start_key {iterm} {
    set inst [$iterm getInst]
    set kind [expr {[[$inst getMaster] isBlock] ? "block" : "register"}]
    return [list $kind [plain [$inst getName]] [[$iterm getMTerm] getName]]
}

proc input_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

# signal loads of a net, diodes left out
proc loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![is_diode [$iterm getInst]]} {
            lappend found $iterm
        }
    }
    return $found
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# changed registers, as routed
set d_pins {}
dict for {name synth_master} $eco_registers {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        stop "register $name is not in the routed database"
    }
    set master [[$inst getMaster] getName]
    if {[base $master] ni [list [base $synth_master] [regsub {^sg13g2_} [base $synth_master] sg13g2_s]]} {
        stop "register $name is a $master in the routed database, where synthesis gives a $synth_master"
    }
    set d [$inst findITerm D]
    if {$d eq "NULL" || [$d getNet] eq "NULL"} {
        stop "register $name has no functional D pin connected"
    }
    lappend d_pins $d
}

# release 1.2's cone as routed, through repair buffers
set cone [dict create]
set starts [dict create]
set cone_nets [dict create]
set repair_cells [dict create]
set rebuilt_cells [dict create]
set stack {}
foreach d $d_pins {
    lappend stack [$d getNet]
}
while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {[dict exists $cone_nets [$net getName]]} {
        continue
    }
    dict set cone_nets [$net getName] $net
    lassign [driver $net] kind object
    if {$kind eq ""} {
        stop "net [plain [$net getName]] of the cone has no driver"
    }
    if {$kind eq "port"} {
        dict set starts [list port [$object getName] {}] 1
        continue
    }
    set inst [$object getInst]
    if {[is_start $inst]} {
        dict set starts [start_key $object] 1
        continue
    }
    set name [plain [$inst getName]]
    set master [[$inst getMaster] getName]
    if {[dict exists $release_cells $name]} {
        if {[base $master] ne [base [dict get $release_cells $name]]} {
            stop "cone cell $name is a $master, where release 1.2's synthesis has a [dict get $release_cells $name]"
        }
    } elseif {[dict exists $release_logic $name]} {
        stop "cell $name of release 1.2's synthesis drives the routed cone, but lies outside its synthesized cone"
    } elseif {[regexp $repair_masters $master]} {
        dict set repair_cells $name $master
    } else {
        dict set rebuilt_cells $name $master
    }
    dict set cone $name $inst
    lappend stack {*}[input_nets $inst]
}

# the routed cone starts where the synthesized one does, and holds every cell
# of it that the layout kept
set release_keys [dict create]
foreach key $release_starts {
    dict set release_keys $key 1
}
foreach key [dict keys $starts] {
    if {![dict exists $release_keys $key]} {
        stop "the routed cone starts at [join $key], which release 1.2's synthesized cone does not reach"
    }
}
foreach key [dict keys $release_keys] {
    if {![dict exists $starts $key]} {
        stop "release 1.2's synthesized cone starts at [join $key], which the routed cone does not reach"
    }
}
# repair rebuilds buffer trees, so only a logic cell must stay in the cone
dict for {name master} $release_cells {
    if {![dict exists $cone $name] && [$block findInst $name] ne "NULL" && ![regexp $repair_masters $master]} {
        stop "cell $name of release 1.2's synthesized cone is in the database but outside the routed cone"
    }
}

# start points of the patched cone, as routed
set start_nets [dict create]
dict for {synth_net key} $patched_starts {
    lassign $key kind name pin
    if {$kind eq "port"} {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            stop "port $name, a start point of the patched cone, is not in the routed database"
        }
        set net [$bterm getNet]
    } else {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            stop "$name, a start point of the patched cone, is not in the routed database"
        }
        if {![is_start $inst]} {
            stop "$name, a start point of the patched cone, is a [[$inst getMaster] getName] in the routed database"
        }
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            stop "$name/$pin, a start point of the patched cone, is not connected in the routed database"
        }
        set net [$iterm getNet]
    }
    dict set start_nets $synth_net $net
}

# cells of release 1.2 that the patched cone holds as they are, the same
# function on the same nets with repair buffers passed through, stay in place
proc source_net {net} {
    while {1} {
        lassign [driver $net] kind object
        if {$kind ne "pin"} {
            return $net
        }
        set inst [$object getInst]
        if {![dict exists $::repair_cells [plain [$inst getName]]] || ![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
            return $net
        }
        set net [lindex [input_nets $inst] 0]
    }
}

proc match_key {master pairs} {
    set function [base $master]
    if {[regexp {^sg13g2_(n?and|n?or|xn?or)[234]$} $function]} {
        return [list $function [lsort [dict values $pairs]]]
    }
    return [list $function [lsort -stride 2 -index 0 $pairs]]
}

set reusable [dict create]
dict for {name inst} $cone {
    if {[dict exists $repair_cells $name]} {
        continue
    }
    set pairs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend pairs [[$iterm getMTerm] getName] [[source_net [$iterm getNet]] getName]
        }
    }
    set key [match_key [[$inst getMaster] getName] $pairs]
    if {![dict exists $reusable $key]} {
        dict set reusable $key $inst
    }
}

set net_map $start_nets
set kept_cells [dict create]
foreach cell $patched_cells {
    lassign $cell name master pins
    set library_cell [[ord::get_db] findMaster $master]
    if {$library_cell eq "NULL"} {
        stop "master $master of the patched cone is not in the libraries"
    }
    set pairs {}
    set outputs {}
    set known 1
    foreach {pin synth_net} $pins {
        if {[[$library_cell findMTerm $pin] getIoType] eq "OUTPUT"} {
            lappend outputs $pin $synth_net
        } elseif {[dict exists $net_map $synth_net]} {
            lappend pairs $pin [[source_net [dict get $net_map $synth_net]] getName]
        } else {
            set known 0
        }
    }
    set key [match_key $master $pairs]
    if {!$known || ![dict exists $reusable $key]} {
        continue
    }
    set inst [dict get $reusable $key]
    foreach {pin synth_net} $outputs {
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL"} {
            stop "kept cell [plain [$inst getName]] has no net on $pin"
        }
        dict set net_map $synth_net $net
    }
    dict set kept_cells [plain [$inst getName]] $name
}

# cells that feed only the cone and the changed D pins
set d_names {}
foreach d $d_pins {
    lappend d_names [pin_name $d]
}
set removed [dict create]
dict for {name inst} $cone {
    if {![dict exists $kept_cells [plain [$inst getName]]]} {
        dict set removed $name $inst
    }
}
set changed 1
while {$changed} {
    set changed 0
    dict for {name inst} $removed {
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set net [$iterm getNet]
            set outside [llength [$net getBTerms]]
            foreach load [loads $net] {
                set load_name [plain [[$load getInst] getName]]
                if {![dict exists $removed $load_name] && [pin_name $load] ni $d_names} {
                    set outside 1
                }
            }
            if {$outside} {
                dict unset removed $name
                set changed 1
                break
            }
        }
    }
}

# where release 1.2 took each start point into its cone: the logic cells
# that the start net reaches through repair buffers
set old_reach [dict create]
foreach net [lsort -unique [dict values $start_nets]] {
    set points {}
    set stack [list $net]
    set seen {}
    while {[llength $stack]} {
        set current [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        foreach load [loads $current] {
            set inst [$load getInst]
            set name [plain [$inst getName]]
            if {![dict exists $cone $name] || $name in $seen} {
                continue
            }
            lappend seen $name
            if {[dict exists $repair_cells $name]} {
                foreach iterm [$inst getITerms] {
                    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                        lappend stack [$iterm getNet]
                    }
                }
            } else {
                lappend points [center $inst]
            }
        }
    }
    if {[llength $points]} {
        dict set old_reach [$net getName] $points
    }
}

set diodes 0
dict for {name inst} $removed {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            foreach other [[$iterm getNet] getITerms] {
                incr diodes [is_diode [$other getInst]]
            }
        }
    }
}
puts "eco: routed cone [dict size $cone] cells on [dict size $cone_nets] nets from [dict size $starts] start points"
puts "eco: of them [dict size $repair_cells] repair buffers and [dict size $rebuilt_cells] cells that timing repair rebuilt"
puts "eco: [dict size $kept_cells] cells of the patched cone kept as routed, [dict size $removed] cells that feed only the cone go, with $diodes diodes on their outputs"
puts "eco: patched cone [llength $patched_cells] cells from [llength [lsort -unique [dict values $patched_starts]]] start points"

# new names and masters, all free and known before anything changes
proc new_name {name} {
    return "eco_[regsub -all {[^A-Za-z0-9_]} $name _]"
}

set new_nets [dict create]
set new_cells {}
foreach cell $patched_cells {
    lassign $cell name master pins
    if {$name in [dict values $kept_cells]} {
        continue
    }
    lappend new_cells $cell
    if {[$block findInst [new_name $name]] ne "NULL"} {
        stop "instance name [new_name $name] is taken in the routed database"
    }
    foreach {pin synth_net} $pins {
        if {![dict exists $net_map $synth_net]} {
            dict set new_nets $synth_net [new_name $synth_net]
        }
    }
}
dict for {synth_net name} $new_nets {
    if {[$block findNet $name] ne "NULL"} {
        stop "net name $name is taken in the routed database"
    }
}
dict for {register synth_net} $patched_inputs {
    if {![dict exists $net_map $synth_net] && ![dict exists $new_nets $synth_net]} {
        stop "the patched cone does not drive $register"
    }
}

# timing on this session's extraction, for the same figures after the ECO
proc cone_slack {pattern scene} {
    set paths [sta::find_timing_paths -to [get_pins $pattern] -path_delay max -scenes [sta::find_scene $scene]]
    if {![llength $paths]} {
        stop "no timed path ends at $pattern"
    }
    return [expr {[[lindex $paths 0] slack] * 1e9}]
}

proc timing_figures {} {
    set figures [dict create]
    foreach scene {slow fast} {
        dict set figures first_$scene [cone_slack {u_final_sum.pair_*/D} $scene]
        dict set figures second_$scene [cone_slack {u_final_sum.dm_data*/D} $scene]
        dict set figures setup_$scene [expr {[sta::worst_slack_scene [sta::find_scene $scene] max] * 1e9}]
        dict set figures hold_$scene [expr {[sta::worst_slack_scene [sta::find_scene $scene] min] * 1e9}]
    }
    return $figures
}

extract_parasitics -for_timing -ext_model_file $::env(EXTRACTION_RULES)
set before [timing_figures]
report_stage "eco, before"

# estimates go back to the wire values of the platform; after an extraction
# they would follow its rules instead, and on the new cone those estimates
# swung 0.4 ns about the routed result while repair trusted them
source $::env(RC_FILE)

# cells, connections and wires as routed
proc net_pins {net} {
    set names {}
    foreach iterm [$net getITerms] {
        lappend names [pin_name $iterm]
    }
    foreach bterm [$net getBTerms] {
        lappend names [$bterm getName]
    }
    return [lsort $names]
}

proc wire_shape {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set shape {}
    for {set index 0} {$index < [$wire length]} {incr index} {
        lappend shape [$wire getOpcode $index] [$wire getData $index]
    }
    return $shape
}

set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set routed [dict create]
set wires [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set routed [$net getName] [net_pins $net]
        dict set wires [$net getName] [wire_shape $net]
    }
}
set placed [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $fill_cells} {
        dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
}

# fill out; the decap cells that antenna repair left in release 1.2 stay
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $fill_cells} {
        odb::dbInst_destroy $inst
    }
}
global_route -start_incremental

# release 1.2's cone out, diodes on its dead nets too
foreach d $d_pins {
    $d disconnect
}
set dead_nets {}
set removed_list {}
dict for {name inst} $removed {
    lappend removed_list [list $name [[$inst getMaster] getName]]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend dead_nets [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
}
foreach net $dead_nets {
    foreach iterm [$net getITerms] {
        if {[is_diode [$iterm getInst]]} {
            lappend removed_list [list [plain [[$iterm getInst] getName]] $diode_master]
            odb::dbInst_destroy [$iterm getInst]
        }
    }
    if {[llength [$net getITerms]] || [llength [$net getBTerms]]} {
        stop "net [plain [$net getName]] still has pins after its cone cells left"
    }
    odb::dbNet_destroy $net
}

# the patched cone in
dict for {synth_net name} $new_nets {
    set net [odb::dbNet_create $block $name]
    $net setSigType SIGNAL
    dict set net_map $synth_net $net
}
set added {}
foreach cell $new_cells {
    lassign $cell name master pins
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] [new_name $name]]
    foreach {pin synth_net} $pins {
        [$inst findITerm $pin] connect [dict get $net_map $synth_net]
    }
    lappend added $inst
}
foreach d $d_pins {
    $d connect [dict get $net_map [dict get $patched_inputs [plain [[$d getInst] getName]]]]
}
puts "eco: [llength $removed_list] cells removed, [llength $added] added"

# starting places: each new cell at the mean of its nets' other pins, with
# the changed registers where they are and each start net where release
# 1.2's cone took it in, so that the new cone lies where the old one did
set anchors [dict create]
set members [dict create]
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        set key [$net getName]
        if {[dict exists $anchors $key]} {
            continue
        }
        set points {}
        lassign [driver $net] kind object
        if {[dict exists $old_reach $key]} {
            set points [dict get $old_reach $key]
        } elseif {$kind eq "port"} {
            set box [$object getBBox]
            lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
        } elseif {$kind eq "pin" && [dict exists $placed [[$object getInst] getName]]} {
            lappend points [center [$object getInst]]
        }
        foreach load [$net getITerms] {
            if {$load in $d_pins} {
                lappend points [center [$load getInst]]
            }
        }
        dict set anchors $key $points
        dict set members $key {}
    }
}
set position [dict create]
foreach inst $added {
    dict set position $inst {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [dict exists $members [$net getName]]} {
            dict lappend members [$net getName] $inst
            dict lappend position $inst [$net getName]
        }
    }
}
set nets_of $position
set all_points [concat {*}[dict values $anchors]]
set sum_x 0.0
set sum_y 0.0
foreach point $all_points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
}
set middle [list [expr {$sum_x / [llength $all_points]}] [expr {$sum_y / [llength $all_points]}]]
foreach inst $added {
    dict set position $inst $middle
}
for {set round 0} {$round < 50} {incr round} {
    foreach inst $added {
        set x 0.0
        set y 0.0
        set count 0
        foreach key [dict get $nets_of $inst] {
            set points [dict get $anchors $key]
            foreach other [dict get $members $key] {
                if {$other ne $inst} {
                    lappend points [dict get $position $other]
                }
            }
            if {![llength $points]} {
                continue
            }
            set net_x 0.0
            set net_y 0.0
            foreach point $points {
                set net_x [expr {$net_x + [lindex $point 0]}]
                set net_y [expr {$net_y + [lindex $point 1]}]
            }
            set x [expr {$x + $net_x / [llength $points]}]
            set y [expr {$y + $net_y / [llength $points]}]
            incr count
        }
        if {$count} {
            dict set position $inst [list [expr {$x / $count}] [expr {$y / $count}]]
        }
    }
}
foreach inst $added {
    lassign [dict get $position $inst] x y
    set master [$inst getMaster]
    $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
}

# old cells held in place and in size; the placer and repair work on the new
# cells and on the nets whose pins changed
proc hold_old {status} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $::placed [$inst getName]] && [$inst getPlacementStatus] in {PLACED LOCKED}} {
            $inst setPlacementStatus $status
        }
    }
}

proc changed_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        set name [$net getName]
        if {![$net isSpecial] && (![dict exists $::routed $name] || [dict get $::routed $name] ne [net_pins $net])} {
            lappend nets $net
        }
    }
    return $nets
}

proc hold_moved {} {
    set moved 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $::placed $name] && [dict get $::placed $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
            puts "eco: [plain $name] moved or resized"
            incr moved
        }
    }
    if {$moved} {
        stop "$moved cells of release 1.2 moved or changed size"
    }
}

# global routes for every net whose pins changed, from scratch
proc close_routes {} {
    foreach net [changed_nets] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental -allow_congestion
}

set_dont_touch [get_cells *]
set_dont_touch [get_nets *]
unset_dont_touch [get_cells eco_*]
foreach net [changed_nets] {
    unset_dont_touch [sta::db_net_to_sta $net]
}

# timing-driven placement of the new cells among the locked old ones; from
# the starting places alone the second level missed by 3.3 ns
hold_old LOCKED
global_placement -incremental -timing_driven
detailed_placement
hold_old PLACED
hold_moved
close_routes
estimate_parasitics -global_routing
report_stage "eco, placed, global route estimate"

# repair on placement estimates, which read the new cone 0.05 to 0.1 ns
# worse than the extraction after detailed routing; the global route
# estimate read it up to 0.45 ns worse, and repair gave up on it
global_route -start_incremental
foreach net [changed_nets] {
    unset_dont_touch [sta::db_net_to_sta $net]
}
estimate_parasitics -placement
report_stage "eco, placed"

# repair nudges neighbours aside for its buffers, so every cell of release
# 1.2 goes back to its own place and the new cells find legal sites round them
repair_design -cap_margin 20 -slew_margin 10
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_cell_moves
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed $name]} {
        lassign [dict get $placed $name] master location orient
        $inst setOrient $orient
        $inst setLocation {*}$location
    }
}
hold_old LOCKED
detailed_placement
hold_old PLACED
hold_moved
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]
set touched [changed_nets]
close_routes
estimate_parasitics -placement
report_stage "eco, repaired"
puts "eco: [llength $touched] nets with new or changed pins"

# fill, supplies and the router
filler_placement $fill_cells
global_connect
check_placement -verbose

lassign [split $::env(SIGNAL_LAYERS) -] bottom top
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)
detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
    repair_antennas $diode_master -ratio_margin 30
    detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1
}
set antenna_nets [check_antennas]
set markers 0
if {[file exists $reports/eco_drc.rpt]} {
    set report [open $reports/eco_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $report]]
    close $report
}
puts "eco: $antenna_nets antenna nets, $markers markers"

# what changed against release 1.2
set resized {}
set gone {}
set current [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {$master in $fill_cells} {
        continue
    }
    dict set current $name 1
    if {[dict exists $placed $name]} {
        lassign [dict get $placed $name] old_master location orient
        if {$old_master ne $master} {
            lappend resized [list [plain $name] $old_master $master]
        } elseif {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
            stop "[plain $name] moved in routing"
        }
    }
}
set new_cells 0
foreach name [dict keys $current] {
    if {![dict exists $placed $name]} {
        incr new_cells
    }
}
foreach name [dict keys $placed] {
    if {![dict exists $current $name]} {
        lappend gone [plain $name]
    }
}
set rerouted 0
foreach net [$block getNets] {
    if {![$net isSpecial] && (![dict exists $wires [$net getName]] || [dict get $wires [$net getName]] ne [wire_shape $net])} {
        incr rerouted
    }
}
dict for {name shape} $wires {
    if {[$block findNet $name] eq "NULL"} {
        incr rerouted
    }
}

# saved ahead of extraction, which drops the router's patches
write_db $::env(OUT)/final.odb
write_def $::env(OUT)/final.def
write_verilog -remove_cells $fill_cells $::env(OUT)/final.v

extract_parasitics -for_timing -ext_model_file $::env(EXTRACTION_RULES)
write_spef $::env(OUT)/final.spef
set after [timing_figures]
report_checks -path_delay max -group_path_count 20 -digits 3 > $reports/final_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 3 > $reports/final_hold.rpt
report_checks -path_delay max -to [get_pins {u_final_sum.dm_data*/D}] -digits 3 > $reports/eco_second_level.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
report_stage "eco"

# the cells that sign-off's frozen check will find removed or resized
set changes [open $::env(OUT)/changed_cells.txt w]
foreach name [lsort $gone] {
    puts $changes "removed $name"
}
foreach entry [lsort -index 0 $resized] {
    puts $changes "resized [join $entry]"
}
close $changes

set report [open $reports/eco.rpt w]
puts $report [format "%-34s %8d" "cells removed" [llength $gone]]
puts $report [format "%-34s %8d" "cells added" $new_cells]
puts $report [format "%-34s %8d" "cells resized" [llength $resized]]
puts $report [format "%-34s %8d" "nets with new or changed pins" [llength $touched]]
puts $report [format "%-34s %8d" "nets rerouted" $rerouted]
puts $report [format "%-34s %8d" "router markers" $markers]
puts $report [format "%-34s %8d" "antenna nets" $antenna_nets]
puts $report ""
puts $report [format "%-34s %8s %8s" "slack (ns), this extraction" before after]
foreach {key label} {
    first_slow "first adder level, slow" second_slow "second adder level, slow"
    first_fast "first adder level, fast" second_fast "second adder level, fast"
    setup_slow "worst setup, slow" setup_fast "worst setup, fast"
    hold_slow "worst hold, slow" hold_fast "worst hold, fast"
} {
    puts $report [format "%-34s %8.3f %8.3f" $label [dict get $before $key] [dict get $after $key]]
}
close $report
set report [open $reports/eco.rpt]
foreach line [split [string trimright [read $report]] \n] {
    puts "eco: $line"
}
close $report
