# partition antennas
# The partition's abstract gives its inputs' gate areas, so repair sees them
# and mends those nets itself; a diode set beside an input ahead of routing
# was counted by the router but not by sign-off's check, which found one
# input over the ratio (cfg_addr[3]). A diode still goes beside every gate
# that a partition output drives through the top's wires, before the routes
# exist.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set partition [[ord::get_db] findMaster subarray]
set count 0

proc add_diode {net x y} {
    global block diode count
    set inst [odb::dbInst_create $block $diode "partition_antenna_$count"]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    incr count
}

foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $partition} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] eq "clk_core"} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && [[$load getInst] getMaster] ne $partition} {
                    set box [[$load getInst] getBBox]
                    add_diode $net [$box xMin] [$box yMin]
                }
            }
        }
    }
}
puts "global routing: $count diodes beside partition pins"
global_connect
detailed_placement

# the scan mode tree's root crosses the die, and its case analysis would
# keep it from the repair on the routes (0.83 ns at sign-off)
set repair_free_ports scan_mode
