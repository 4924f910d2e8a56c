read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef [concat $::env(ADDITIONAL_LEFS) $::env(BLOCK_LEFS)] {
    read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]

# cells and macros only
foreach control {"Nets/Power" "Nets/Ground" "Blockages/Placement" "Blockages/Routing" \
    "Misc/Instances/Names" "Misc/Instances/Pins" "Instances/Macro"} {
    gui::set_display_controls $control visible false
}
gui::set_display_controls "Misc/Detailed view" visible true

proc name_boxes {boxes text size} {
    set x0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
    set y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
    set x1 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
    set y1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
    set centre [list [ord::dbu_to_microns [expr {($x0 + $x1) / 2}]] [ord::dbu_to_microns [expr {($y0 + $y1) / 2}]]]
    add_label -position $centre -anchor center -color white -size $size $text
}

# label sizes are in pixels, for an image about 1,800 wide
# macros filled, which also hides the grown shapes of the partition's abstract
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
        continue
    }
    gui::highlight_inst [$inst getName] 2
    if {[regexp {banks\W+(\d)} [$inst getName] -> bank]} {
        name_boxes [list [$inst getBBox]] "bank $bank" 36
    } elseif {[regexp {^g_partition\W+(\d)} [$inst getName] -> partition]} {
        name_boxes [list [$inst getBBox]] "partition $partition" 44
    }
}

# pin channels and their mouths
gui::set_display_controls "Misc/Regions" color "#ffc00060"
foreach region [$block getRegions] {
    if {![regexp {^(channel|mouth)_(\d)$} [$region getName] -> part channel]} {
        continue
    }
    name_boxes [$region getBoundaries] "$part [lindex {A B} $channel]" 28
}

# spare modules
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        gui::highlight_inst [$inst getName] 0
    }
}

# the map is the open router's own estimate on the same layers and margins
if {$::env(VIEW) eq "congestion"} {
    set_routing_layers -signal Metal2-Metal5
    set_global_routing_layer_adjustment Metal2 0.3
    set_global_routing_layer_adjustment Metal3 0.2
    set_global_routing_layer_adjustment Metal4-Metal5 0.15
    global_route -allow_congestion -skip_large_fanout_nets 500
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    gui::set_display_controls "Instances/StdCells/*" visible false
}

# die and pins with a small margin
lassign [ord::get_die_area] x0 y0 x1 y1
set margin [expr {0.03 * ($x1 - $x0)}]
save_image -area [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]] \
    -width $::env(WIDTH) $::env(IMAGE)
