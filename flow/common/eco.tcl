set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/common/corners.tcl

read_db $::env(OUT)/detailed_routing.odb
set ::clock_tree_built 1
source $flow/common/timing.tcl
set reports $::env(OUT)/reports
file mkdir $reports
set block [ord::get_db_block]

proc net_pins {net} {
    set names {}
    foreach iterm [$net getITerms] {
        lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return [lsort $names]
}

# the routed wires as sign-off extracts them, each corner on its own
# capacitance; the constraints are read again on them, since the port budgets
# count from the registers' extracted clock arrivals
read_routed_parasitics $::env(OUT)/detailed_routing
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 4 > $reports/eco_before.rpt
report_stage "eco, before repair"

# cells and connections as routed
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
set routed [dict create]
foreach net [$block getNets] {
    dict set routed [$net getName] [net_pins $net]
}

set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
remove_fillers
global_route -start_incremental

# at the top only setup is repaired here: a new buffer on a partition input
# takes the pin away from the diode beside it, which the router cannot see
# (one antenna fault at sign-off on cfg_addr[3])
set full_repair [expr {$::env(ECO_REPAIR) eq "full"}]
# scan_en is held at its functional constant, under which repair sees no
# slew on its tree (9 scan enable pins at 0.815 ns at sign-off)
if {$full_repair} {
    unset_case_analysis [get_ports scan_en]
    repair_design -cap_margin $::env(ROUTED_CAP_MARGIN) -slew_margin $::env(ROUTED_SLEW_MARGIN)
    set_case_analysis 0 [get_ports scan_en]
}

# setup on the routed wires, outputs included; the wires of new and moved
# cells are estimated until the router has drawn them
repair_timing -setup -setup_margin $::env(ROUTED_SETUP_MARGIN) -skip_cell_moves

# hold on the routed wires; its margin covers what the routing of the new
# cells' nets takes back (runs/hold_margins.rst)
if {$full_repair} {
    repair_timing -hold -hold_margin $::env(ROUTED_HOLD_MARGIN)
}

write_endpoint_slacks $reports/eco_repaired.tsv

# only new and resized cells move
set held {}
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    } else {
        lappend changed $name
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}

# new wires for every net whose pins changed or moved
set touched {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    set pins [net_pins $net]
    set moved [expr {![dict exists $routed $name] || [dict get $routed $name] ne $pins}]
    foreach pin $pins {
        if {[file dirname $pin] in $changed} {
            set moved 1
        }
    }
    if {$moved} {
        lappend touched $name
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
global_route -end_incremental -allow_congestion
puts "eco: [llength $changed] cells new or resized, [llength $touched] nets routed again"

# fill, supplies and the router
filler_placement $fill_cells
global_connect
check_placement -verbose

set_thread_count 6
lassign [split $::env(SIGNAL_LAYERS) -] bottom top
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)
detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
    repair_antennas sg13g2_antennanp -ratio_margin 30
    detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1
}
puts "eco: [check_antennas] antenna nets"

set markers 0
if {[file exists $reports/eco_drc.rpt]} {
    set report [open $reports/eco_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $report]]
    close $report
}
puts "eco: $markers markers"

source $flow/common/spares.tcl
check_spares $::env(OUT)/spares.csv "eco"

write_db $::env(OUT)/eco.odb
write_def $::env(OUT)/eco.def
report_stage "eco, new cells on estimated wires"
