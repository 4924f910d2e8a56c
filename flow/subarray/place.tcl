set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/common/setup.tcl
source $flow/common/scan.tcl

read_db $::env(OUT)/floorplan.odb
source $flow/common/timing.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# a buffer for every eight loads along the channel, level by level; repair
# alone split these nets into chains of single loads that ran up and down
# the channel, up to 16 buffers deep
proc split_by_position {net level} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [list $iterm {*}[flop_point [$iterm getInst]]]
        }
    }
    if {[llength $loads] <= 8} {
        return 0
    }
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sg13g2_buf_4]
    set loads [lsort -integer -index 1 $loads]
    set count 0
    for {set first 0} {$first < [llength $loads]} {incr first 8} {
        set group [lrange $loads $first [expr {$first + 7}]]
        set name [$net getName]_${level}_$count
        set leaf [odb::dbNet_create $block $name]
        set inst [odb::dbInst_create $block $master ${name}_buffer]
        set x 0
        set y 0
        foreach entry $group {
            lassign $entry iterm load_x load_y
            $iterm disconnect
            $iterm connect $leaf
            incr x $load_x
            incr y $load_y
        }
        [$inst findITerm A] connect $net
        [$inst findITerm X] connect $leaf
        $inst setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
        $inst setPlacementStatus PLACED
        set region [load_region $inst]
        if {$region ne "NULL"} {
            $region addInst $inst
        }
        incr count
    }
    return [expr {$count + [split_by_position $net [incr level]]}]
}

# reset and scan enable enter each channel at its mouth
# The placer and repair see straight through the banks, and their trees
# reached the channel registers from the rows beyond a bank. Each channel's
# share of the two nets therefore starts at a buffer in its mouth region.
set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster sg13g2_buf_8]
foreach mouth [$block getRegions] {
    if {![regexp {^mouth_(\d)$} [$mouth getName] -> channel]} {
        continue
    }
    set members [concat [$mouth getRegionInsts] [[$block findRegion channel_$channel] getRegionInsts]]
    set box [lindex [$mouth getBoundaries] 0]
    foreach port {rst_n scan_en} {
        set net [[$block findBTerm $port] getNet]
        set feed [odb::dbNet_create $block mouth_${channel}_$port]
        foreach member $members {
            foreach iterm [$member getITerms] {
                if {[$iterm getNet] eq $net} {
                    $iterm disconnect
                    $iterm connect $feed
                }
            }
        }
        set inst [odb::dbInst_create $block $buffer mouth_${channel}_${port}_buffer]
        [$inst findITerm A] connect $net
        [$inst findITerm X] connect $feed
        $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
        $inst setPlacementStatus PLACED
        $mouth addInst $inst
    }
}

# first placement, for the chain order
global_placement -density 0.65

# spare modules, fixed on their grid before the chains and trees take
# their flops
source $flow/common/spares.tcl
source $flow/subarray/spare_sites.tcl
puts "place: [add_spare_modules $spare_sites] spare cells in [llength $spare_sites] modules"

# scan chains, one for each scan_in pin
set chains [llength [get_ports scan_in*]]
set lengths [stitch_scan_chains clk_core 0 $chains]
puts "place: $chains scan chains of $lengths flops"

# reset and scan enable trees in the channels
set tree_buffers 0
foreach channel {0 1} {
    foreach port {rst_n scan_en} {
        incr tree_buffers [split_by_position [$block findNet mouth_${channel}_$port] 0]
    }
}
puts "place: $tree_buffers buffers for reset and scan enable in the channels"

# timing-driven placement; the placer's own repair passes stay out, since on
# the fitted estimates they added 300 (partition) and 800 (top) buffers
# that the later repair did not need (runs/correlation.rst)
global_placement -incremental -timing_driven -density 0.65 -keep_resize_below_overflow 0
detailed_placement

# repair, once the cells stand in rows; it builds the buffer tree of scan_en
# only while the pin is free of its functional constant
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
puts "place: [pull_into_regions] buffers join the regions of their loads"
detailed_placement
optimize_mirroring
improve_placement
check_placement -verbose

# the channel lanes are the only blockages, and later stages need them
foreach blockage [$block getBlockages] {
    odb::dbBlockage_destroy $blockage
}

write_spare_records $::env(OUT)/spares.csv
check_spares $::env(OUT)/spares.csv placement

write_db $::env(OUT)/placed.odb
write_def $::env(OUT)/placed.def
write_verilog $::env(OUT)/placed.v
