set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/common/setup.tcl

read_db $::env(OUT)/placed.odb
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4-Metal5 0.15
set reports $::env(OUT)/reports
file mkdir $reports
file delete $reports/congestion.rpt
# the clock has no tree yet, so its single net is left out
global_route -congestion_report_file $reports/congestion.rpt -allow_congestion -skip_large_fanout_nets 500 -verbose

# channel boxes between the facing pin edges of each bank pair
set block [ord::get_db_block]
set sram [[ord::get_db] findMaster RM_IHPSG13_2P_256x32_c2_bm_bist]
set boxes {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $sram} {
        lappend boxes [$inst getBBox]
    }
}
set boxes [lsort -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} $boxes]
set channels {}
foreach {south north} $boxes {
    set scale [$block getDbUnitsPerMicron]
    lappend channels [list [expr {double([$south xMin]) / $scale}] [expr {double([$south yMax]) / $scale}] \
        [expr {double([$south xMax]) / $scale}] [expr {double([$north yMin]) / $scale}]]
}

# overflow in the channels, from the router's congestion markers; the
# horizontal ones are on Metal3 and Metal5, the only horizontal signal layers
set horizontal 0
set vertical 0
set kind ""
set excess 0
# no marker file is written when nothing overflows
set lines {}
if {[file exists $reports/congestion.rpt]} {
    set report [open $reports/congestion.rpt]
    set lines [split [read $report] \n]
    close $report
}
foreach line $lines {
    if {[regexp {violation type: (\w+) congestion} $line -> kind]} {
        continue
    }
    if {[regexp {congestion:(\d+)} $line -> excess]} {
        continue
    }
    if {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x1 y1 x2 y2]} {
        foreach channel $channels {
            lassign $channel cx1 cy1 cx2 cy2
            if {$x1 < $cx2 && $x2 > $cx1 && $y1 < $cy2 && $y2 > $cy1} {
                if {$kind eq "Horizontal"} {
                    incr horizontal $excess
                } else {
                    incr vertical $excess
                }
                break
            }
        }
    }
}

set summary [open $reports/global_route.txt w]
puts $summary "channel_overflow_metal3_metal5 $horizontal"
puts $summary "channel_overflow_metal2_metal4 $vertical"
close $summary
puts "global route: channel overflow $horizontal tracks on Metal3 and Metal5, $vertical on Metal2 and Metal4"

write_guides $::env(OUT)/placed.guide
