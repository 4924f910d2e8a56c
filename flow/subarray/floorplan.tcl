set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/common/setup.tcl
source $flow/common/scan.tcl

read_verilog $::env(NETLIST)
link_design subarray
source $flow/common/timing.tcl

set block [ord::get_db_block]
set sram [[ord::get_db] findMaster RM_IHPSG13_2P_256x32_c2_bm_bist]
set sram_width [ord::dbu_to_microns [$sram getWidth]]
set sram_height [ord::dbu_to_microns [$sram getHeight]]
set banks {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $sram} {
        if {![regexp {u_history_memory\W+banks\W+(\d)} [$inst getName] -> bank]} {
            error "floorplan: [$inst getName] is no history bank"
        }
        dict set banks $bank $inst
    }
}
if {[lsort [dict keys $banks]] ne {0 1 2 3}} {
    error "floorplan: history banks found: [dict keys $banks]"
}

# core size
# the rows make the top 3:2 around its strip (floorplan description, Top),
# and the macro column and its band for the pin-edge logic must fit them
set site_width 0.48
set row_height 3.78
set halo 5.0
set channel 80.0
set least_band 100.0
set rows 227
set column_height [expr {4 * $sram_height + 2 * $channel + 2 * $halo}]
set core_height [expr {$rows * $row_height}]
if {$core_height < $column_height + $halo + $least_band} {
    error "floorplan: $rows rows leave less than $least_band um above the macro column"
}

# The width is fixed at the 2,907 sites that 53% gave in release 1.2, and
# starting utilization follows the cell area. Rounding the area up to whole
# sites moved the die by a site for about 100 um2 of cells, past the die
# limit on one side and the top's outline on the other.
set sites 2907
set core_width [expr {$sites * $site_width}]
set cell_area [scan_cell_area]

# margins of whole sites and rows, so the rows start on the die's grid
set margin_x [expr {16 * $site_width}]
set margin_y [expr {2 * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $flow/common/tracks.tcl
puts [format "floorplan: core %.2f x %.2f um, cells %.0f um2, starting utilization %.1f%%" \
    $core_width $core_height $cell_area \
    [expr {100.0 * $cell_area / ($core_width * $core_height - 4 * $sram_width * $sram_height)}]]

# macro column
# from south to north: bank 3 and bank 1 face each other across channel B,
# bank 2 and bank 0 across channel A, and the pairs stand back to back;
# MX turns the pins of banks 3 and 2 to the north
set x $margin_x
set y $margin_y
foreach {bank orientation gap} [list 3 MX $channel 1 R0 [expr {2 * $halo}] 2 MX $channel 0 R0 0] {
    place_macro -macro_name [[dict get $banks $bank] getName] -location [list $x $y] -orientation $orientation -exact
    [dict get $banks $bank] setPlacementStatus FIRM
    set y [expr {$y + $sram_height + $gap}]
}
cut_rows -halo_width_x $halo -halo_width_y $halo

# pin channels
# The placer does not see that nothing crosses the banks below Metal5. Each
# bank's capture registers are held in its channel, along its pins, and the
# registers that meet logic outside the channel (write data and rows, read
# rows, channel selects) at the channel's mouth, so that every wire into a
# channel enters at the mouth. The final select then lands between the two
# mouths. The banks join their own channel's region too: without them the
# placer left channel A to other logic, and it overflowed.
#
# A region keeps every other cell out. Four rows along the middle of each
# channel are left out of the regions for the tree and hold buffers of the
# later stages, which otherwise stood beyond bank 0; a blockage keeps the
# placer's spreading out of these lanes until placement ends.
set mouth 64.0
set lane_rows 4
set column_right [expr {$margin_x + $sram_width}]
set members {}
foreach inst [$block getInsts] {
    if {![regexp {^u_history_memory\.(\w+)\\?\[(\d)} [$inst getName] -> field index]} {
        continue
    }
    switch -- $field {
        banks {dict lappend members channel_[expr {$index % 2}] $inst}
        lane_writes - channel_addresses - channels {dict lappend members mouth_$index $inst}
    }
}
foreach {channel south north} {0 2 0 1 3 1} {
    set bottom [ord::dbu_to_microns [[[dict get $banks $south] getBBox] yMax]]
    set top [ord::dbu_to_microns [[[dict get $banks $north] getBBox] yMin]]
    set middle_row [expr {round(($bottom + $top) / 2.0 / $row_height - $margin_y / $row_height)}]
    set lane_bottom [expr {$margin_y + ($middle_row - $lane_rows / 2) * $row_height}]
    set lane_top [expr {$lane_bottom + $lane_rows * $row_height}]
    foreach {part left right} [list channel $margin_x [expr {$column_right - $mouth}] \
        mouth [expr {$column_right - $mouth}] [expr {$column_right + $mouth}]] {
        if {![dict exists $members ${part}_$channel]} {
            continue
        }
        set region [odb::dbRegion_create $block ${part}_$channel]
        $region setRegionType INCLUSIVE
        foreach {low high} [list $bottom $lane_bottom $lane_top $top] {
            odb::dbBox_create $region [ord::microns_to_dbu $left] [ord::microns_to_dbu $low] \
                [ord::microns_to_dbu $right] [ord::microns_to_dbu $high]
        }
        foreach inst [dict get $members ${part}_$channel] {
            $region addInst $inst
        }
    }
    odb::dbBlockage_create $block [ord::microns_to_dbu $margin_x] [ord::microns_to_dbu $lane_bottom] \
        [ord::microns_to_dbu [expr {$column_right + $mouth}]] [ord::microns_to_dbu $lane_top]
}
puts "floorplan: [pull_into_regions] cells join the regions of their loads"

# pins
# all on the north edge over the standard-cell column, outer groups first;
# the clock and reset stand at the inner end, nearest the top's clock root
set pin_groups {{} {} {} {} {} {rst_n clk_core}}
foreach port [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]] {
    switch -glob -- $port {
        scan_* {lset pin_groups 0 end+1 $port}
        cfg_* {lset pin_groups 1 end+1 $port}
        pilot_* {lset pin_groups 2 end+1 $port}
        fe_* {lset pin_groups 3 end+1 $port}
        ps_* {lset pin_groups 4 end+1 $port}
    }
}
set pin_count [llength [concat {*}$pin_groups]]
if {$pin_count != [llength [$block getBTerms]]} {
    error "floorplan: $pin_count of [llength [$block getBTerms]] ports have a place"
}
# the pitch is fixed; the allowances at both ends give way down to their
# least, and below that the floorplan stops rather than close the pitch
set group_gap [expr {27 * $site_width}]
set pitch [expr {7 * $site_width}]
set end_allowance 20.0
set least_end_allowance 8.0
set pin_span [expr {($pin_count - 1) * $pitch + ([llength $pin_groups] - 1) * ($group_gap - $pitch)}]
set edge_first [expr {$margin_x + $sram_width + $halo}]
set edge_last [expr {$margin_x + $core_width}]
set allowance [expr {min($end_allowance, ($edge_last - $edge_first - $pin_span) / 2.0)}]
if {$allowance < $least_end_allowance} {
    error [format "floorplan: %d pins at %.2f um need %.2f um of the north edge, %.2f um is free" \
        $pin_count $pitch [expr {$pin_span + 2 * $least_end_allowance}] [expr {$edge_last - $edge_first}]]
}
set pin_first [expr {$edge_first + $allowance}]
set x [expr {$pin_first - fmod($pin_first, $site_width) + 0.24}]
foreach group $pin_groups {
    foreach port $group {
        place_pin -pin_name $port -layer Metal4 -location [list $x [expr {$die_height - 0.5}]] -pin_size {0.2 1.0} -force_to_die_boundary
        set x [expr {$x + $pitch}]
    }
    set x [expr {$x - $pitch + $group_gap}]
}
puts [format "floorplan: %d pins at %.2f um" $pin_count $pitch]

# scan flops
puts "floorplan: [swap_scan_flops scan_en] flops swapped to scan flops"

# capture rows
# The placer sees no difference between a capture flop at its bank pin and
# one at the channel mouth, where its select register stands, and it left
# them up to 300 um from the pins with four max-capacitance buffers on the
# read data. Each flop is fixed in the first row beside its bank, under its
# B_DOUT pin, so the read data crosses only the halo. Where the pin lies
# over the mouth, or the place is taken, the flop goes one row further out.
set capture_rows {}
set placed_captures 0
foreach bank {0 1 2 3} {
    set inst [dict get $banks $bank]
    set box [$inst getBBox]
    set bank_left [ord::dbu_to_microns [$box xMin]]
    if {[$inst getOrient] eq "R0"} {
        set first_row [expr {int(floor(([ord::dbu_to_microns [$box yMin]] - $halo - $margin_y) / $row_height)) - 1}]
        set step -1
    } else {
        set first_row [expr {int(ceil(([ord::dbu_to_microns [$box yMax]] + $halo - $margin_y) / $row_height))}]
        set step 1
    }
    set limit [expr {$column_right - $mouth}]
    for {set bit 0} {$bit < 32} {incr bit} {
        set flop [$block findInst "u_history_memory.banks\[$bank\].captured_word\[$bit\]\$_DFF_PN0_"]
        if {$flop eq "NULL"} {
            error "floorplan: no capture flop for bit $bit of bank $bank"
        }
        set width [ord::dbu_to_microns [[$flop getMaster] getWidth]]
        set pin [[[$inst getMaster] findMTerm "B_DOUT\[$bit\]"] getBBox]
        set pin_x [expr {$bank_left + [ord::dbu_to_microns [expr {([$pin xMin] + [$pin xMax]) / 2}]]}]
        set x [expr {max($margin_x, min($pin_x - $width / 2.0, $limit - $width))}]
        set x [expr {$margin_x + floor(($x - $margin_x) / $site_width) * $site_width}]
        set row $first_row
        while {1} {
            set free 1
            foreach {used_row used_left used_right} $capture_rows {
                if {$used_row == $row && $x < $used_right && $x + $width > $used_left} {
                    set free 0
                }
            }
            if {$free} {
                break
            }
            incr row $step
        }
        lappend capture_rows $row $x [expr {$x + $width}]
        set row_y [ord::microns_to_dbu [expr {$margin_y + $row * $row_height}]]
        set orientation ""
        foreach site_row [$block getRows] {
            set row_box [$site_row getBBox]
            if {[$row_box yMin] == $row_y && [$row_box xMin] <= [ord::microns_to_dbu $x] && [$row_box xMax] >= [ord::microns_to_dbu [expr {$x + $width}]]} {
                set orientation [$site_row getOrient]
            }
        }
        if {$orientation eq ""} {
            error "floorplan: no row for capture flop $bit of bank $bank"
        }
        $flop setOrient $orientation
        $flop setLocation [ord::microns_to_dbu $x] $row_y
        $flop setPlacementStatus FIRM
        incr placed_captures
    }
}
puts "floorplan: $placed_captures capture flops fixed at their bank pins"

source $flow/subarray/power.tcl

write_db $::env(OUT)/floorplan.odb
write_def $::env(OUT)/floorplan.def
