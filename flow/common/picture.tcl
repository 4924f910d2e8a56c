read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef [concat $::env(ADDITIONAL_LEFS) $::env(BLOCK_LEFS)] {
    read_lef $lef
}
read_def $::env(DEF)

set options {}
foreach option {"Misc/Instances/Pins" "Misc/Instances/Names" "Rows/CoreSite"} {
    lappend options -display_option [list $option false]
}

# the map is the open router's own estimate on the same layers and margins
if {$::env(VIEW) eq "congestion"} {
    set_routing_layers -signal Metal2-Metal5
    set_global_routing_layer_adjustment Metal2 0.3
    set_global_routing_layer_adjustment Metal3 0.2
    set_global_routing_layer_adjustment Metal4-Metal5 0.15
    global_route -allow_congestion -skip_large_fanout_nets 500
    lappend options -display_option {"Heat Maps/Routing Congestion" true}
    foreach layer {TopMetal1 TopMetal2 Metal5 Metal4} {
        lappend options -display_option [list Layers/$layer false]
    }
}
save_image -resolution $::env(RESOLUTION) {*}$options $::env(IMAGE)
