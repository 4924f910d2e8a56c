set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/common/corners.tcl

read_db $::env(OUT)/global_routing.odb
set reports $::env(OUT)/reports
file mkdir $reports

# six threads, so that the run repeats exactly
set_thread_count 6
lassign [split $::env(SIGNAL_LAYERS) -] bottom top
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1

# antennas on the final wires, a few rounds
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
    repair_antennas sg13g2_antennanp -ratio_margin 30
    detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1
}
puts "detailed routing: [check_antennas] antenna nets"

set markers 0
if {[file exists $reports/route_drc.rpt]} {
    set report [open $reports/route_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $report]]
    close $report
}
puts "detailed routing: $markers markers"

source $flow/common/spares.tcl
check_spares $::env(OUT)/spares.csv "detailed routing"

write_db $::env(OUT)/detailed_routing.odb
write_def $::env(OUT)/detailed_routing.def
