# one planned buffer tree for a slow net with many loads: the released reset
# by default, or the net that tree_port names (tree_name prefixes the
# buffers and nets)
if {![info exists tree_port]} {
    set tree_port rst_n
}
if {![info exists tree_name]} {
    set tree_name reset
}
# a root net that comes from a pin far off, across a partition, stays free
# for the antenna repair's diodes (tree_free_root 1)
if {![info exists tree_free_root]} {
    set tree_free_root 0
}
set block [ord::get_db_block]
set db [ord::get_db]
set buffer_pattern {^sg13g2_(buf|dlygate)}
set fanout 8

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc location_of {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    return [list $x $y]
}

# reset root
# a partition's tree starts at its rst_n pin, the top's at the scan bypass
# mux, found by walking back through buffers from a partition's rst_n pin
set port [$block findBTerm $tree_port]
if {$port ne "NULL"} {
    set root [$port getNet]
    set box [$port getBBox]
    set root_location [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
} else {
    set root NULL
    foreach inst [$block getInsts] {
        set iterm [$inst findITerm $tree_port]
        if {[[$inst getMaster] isBlock] && $iterm ne "NULL"} {
            set root [$iterm getNet]
            break
        }
    }
    while {[set driver [driver_of $root]] ne "NULL" && [regexp $buffer_pattern [[[$driver getInst] getMaster] getName]]} {
        set root [[[$driver getInst] findITerm A] getNet]
    }
    set root_location [location_of $driver]
}

# strip the repair buffers
set sinks {}
set old_buffers {}
set old_nets {}
set queue [list $root]
while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[regexp $buffer_pattern [[$inst getMaster] getName]]} {
            lappend old_buffers $inst
            set output [[$inst findITerm X] getNet]
            lappend old_nets $output
            lappend queue $output
        } else {
            lappend sinks $iterm
        }
    }
}
foreach iterm $sinks {
    $iterm disconnect
}
foreach inst $old_buffers {
    odb::dbInst_destroy $inst
}
foreach net $old_nets {
    odb::dbNet_destroy $net
}

# sinks, with the partition pins apart
set partition_pins {}
set points {}
foreach iterm $sinks {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend partition_pins $iterm
    } else {
        lappend points [concat [location_of $iterm] [list $iterm]]
    }
}

# macros and partitions, with a margin, where no buffer can stand
set keepouts {}
set margin [ord::microns_to_dbu 3.0]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend keepouts [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
}
set core [$block getCoreArea]

proc free_location {x y} {
    global keepouts core
    foreach box $keepouts {
        lassign $box left bottom right top
        if {$x <= $left || $x >= $right || $y <= $bottom || $y >= $top} {
            continue
        }
        set moves [list [list [expr {$x - $left}] $left $y] [list [expr {$right - $x}] $right $y] \
            [list [expr {$y - $bottom}] $x $bottom] [list [expr {$top - $y}] $x $top]]
        foreach move [lsort -real -index 0 $moves] {
            lassign $move distance new_x new_y
            if {$new_x > [$core xMin] && $new_x < [$core xMax] && $new_y > [$core yMin] && $new_y < [$core yMax]} {
                return [list $new_x $new_y]
            }
        }
    }
    return [list $x $y]
}

# points split along their longer spread until each group has its share
proc split_groups {points count} {
    if {$count <= 1} {
        return [list $points]
    }
    set xs [lsort -real [lmap point $points {lindex $point 0}]]
    set ys [lsort -real [lmap point $points {lindex $point 1}]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
    set sorted [lsort -real -index $axis $points]
    set left_count [expr {$count / 2}]
    set cut [expr {round(double([llength $sorted]) * $left_count / $count)}]
    return [concat [split_groups [lrange $sorted 0 [expr {$cut - 1}]] $left_count] \
        [split_groups [lrange $sorted $cut end] [expr {$count - $left_count}]]]
}

set buffers {}
set tree_nets [list $root]

proc add_buffer {level x y loads master} {
    global block db buffers tree_nets tree_name
    set name ${tree_name}_buffer_${level}_[llength $buffers]
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    lassign [free_location $x $y] x y
    $inst setLocation [expr {round($x - $width / 2)}] [expr {round($y - $height / 2)}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${tree_name}_net_${level}_[llength $buffers]]
    [$inst findITerm X] connect $net
    foreach load $loads {
        $load connect $net
    }
    lappend buffers $inst
    lappend tree_nets $net
    return $inst
}

proc centre {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# leaf level, eight pins at most
set level 1
set nodes {}
foreach group [split_groups $points [expr {([llength $points] + $fanout - 1) / $fanout}]] {
    lassign [centre $group] x y
    set inst [add_buffer $level $x $y [lmap point $group {lindex $point 2}] sg13g2_buf_2]
    lappend nodes [concat [location_of [$inst findITerm A]] [list [$inst findITerm A]]]
}

# upper levels, each buffer at the centre of its own loads, until the root
# can drive them beside the partition pins' own buffers
set top_count [expr {$fanout - [llength $partition_pins]}]
while {[llength $nodes] > $top_count} {
    incr level
    set next {}
    foreach group [split_groups $nodes [expr {([llength $nodes] + $fanout - 1) / $fanout}]] {
        lassign [centre $group] x y
        set inst [add_buffer $level $x $y [lmap point $group {lindex $point 2}] sg13g2_buf_4]
        lappend next [concat [location_of [$inst findITerm A]] [list [$inst findITerm A]]]
    }
    set nodes $next
}

# the top's trunk, one buffer beside each partition pin
foreach iterm $partition_pins {
    lassign [location_of $iterm] x y
    set inst [add_buffer trunk $x $y [list $iterm] sg13g2_buf_8]
    lappend nodes [list $x $y [$inst findITerm A]]
}

# a root whose loads lie across the die drives the far ones through a
# repeater placed tree_repeat_distance um along the way to them: the top's
# scan enable root ran 2 mm from the west edge, the placement estimate kept
# it under the repair's target, and sign-off read 0.91 ns at its far end
if {[info exists tree_repeat_distance]} {
    set reach [ord::microns_to_dbu $tree_repeat_distance]
    lassign $root_location root_x root_y
    set near {}
    set far {}
    foreach node $nodes {
        lassign $node node_x node_y
        if {abs($node_x - $root_x) + abs($node_y - $root_y) > $reach} {
            lappend far $node
        } else {
            lappend near $node
        }
    }
    if {[llength $far] > 0} {
        lassign [centre $far] far_x far_y
        set step [expr {min(1.0, double($reach) / (abs($far_x - $root_x) + abs($far_y - $root_y)))}]
        set inst [add_buffer repeater [expr {$root_x + ($far_x - $root_x) * $step}] [expr {$root_y + ($far_y - $root_y) * $step}] \
            [lmap node $far {lindex $node 2}] sg13g2_buf_8]
        set nodes [concat $near [list [concat [location_of [$inst findITerm A]] [list [$inst findITerm A]]]]]
    }
}

# root buffer beside the pin or mux that drives the tree
lassign $root_location x y
set inst [add_buffer root $x $y [lmap node $nodes {lindex $node 2}] sg13g2_buf_8]
[$inst findITerm A] connect $root

global_connect
detailed_placement

# sizing
# each buffer grows one size at a time until the pins that it drives see a
# slew within 0.12 ns at the slow corner, far under the kit's limit, because
# the recovery time of a flop grows with the slew at RESET_B
set target 0.12
set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
for {set pass 0} {$pass < 4} {incr pass} {
    estimate_parasitics -placement
    set grown 0
    foreach inst $buffers {
        set slew 0.0
        foreach pin [get_pins -of_objects [get_nets [[[$inst findITerm X] getNet] getName]] -filter "direction == input"] {
            set slew [expr {max($slew, [get_property $pin slew_max])}]
        }
        set size [lsearch $sizes [[$inst getMaster] getName]]
        if {$slew > $target && $size < [llength $sizes] - 1} {
            $inst swapMaster [$db findMaster [lindex $sizes [expr {$size + 1}]]]
            incr grown
        }
    }
    if {$grown == 0} {
        break
    }
    detailed_placement
}

# repair leaves the planned tree alone; the short nets into the partition
# pins stay free, because the top's antenna diodes join them at global route,
# and so does a net that the largest buffer leaves over half the slew limit
# (the top's scan enable root across the die), so that repair adds repeaters
set held_nets {}
set free_nets 0
set free_slew 0.4
foreach net $tree_nets {
    if {$tree_free_root && $net eq $root} {
        continue
    }
    set slew 0.0
    foreach pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"] {
        set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    if {$slew > $free_slew} {
        incr free_nets
        continue
    }
    if {![string match ${tree_name}_net_trunk_* [$net getName]]} {
        lappend held_nets [$net getName]
    }
}
set_dont_touch [get_nets $held_nets]
set_dont_touch [get_cells [lmap inst $buffers {$inst getName}]]
estimate_parasitics -placement
puts "clock tree: $tree_name tree of [llength $buffers] buffers in [expr {$level + 1}] levels to [llength $sinks] pins, [llength $old_buffers] repair buffers removed, $free_nets nets left to repair for slew"
unset tree_port tree_name tree_free_root
unset -nocomplain tree_repeat_distance
