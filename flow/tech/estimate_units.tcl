set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/common/setup.tcl
read_db $::env(DATABASE)

# each estimate with one unit value in force and every other at zero, so
# that a net's capacitance in the written parasitics is its length on that
# layer in microns (1 fF a micron) and its resistance the cuts that the
# estimate counts (1 kohm a cut)
set layers {}
set cuts {}
foreach layer [[ord::get_db_tech] getLayers] {
    switch [$layer getType] {
        ROUTING { lappend layers [$layer getName] }
        CUT { if {[$layer getName] ne "Cont"} { lappend cuts [$layer getName] } }
    }
}
lassign [split $::env(SIGNAL_LAYERS) -] bottom top
set used [lrange $layers [lsearch $layers $bottom] [lsearch $layers $top]]

proc zero {} {
    global layers cuts
    foreach layer $layers {
        set_layer_rc -layer $layer -resistance 0.0 -capacitance 0.0
    }
    foreach cut $cuts {
        set_layer_rc -via $cut -resistance 0.0
    }
    set_wire_rc -resistance 0.0 -capacitance 0.0
}

foreach layer $used {
    zero
    set_layer_rc -layer $layer -resistance 0.0 -capacitance 1e-3
    estimate_parasitics -global_routing -spef_file $::env(OUT)/global_routing_$layer.spef
}
zero
foreach cut $cuts {
    set_layer_rc -via $cut -resistance 1.0
}
set_layer_rc -layer $bottom -resistance 0.0 -capacitance 1e-9
estimate_parasitics -global_routing -spef_file $::env(OUT)/global_routing_cuts.spef

zero
set_wire_rc -resistance 0.0 -capacitance 1e-3
estimate_parasitics -placement -spef_file $::env(OUT)/placement.spef
puts "estimate units: layers $used, cuts $cuts"
