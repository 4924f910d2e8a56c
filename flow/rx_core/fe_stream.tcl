# front-end stream to the east partitions
# The fe ports stand on the west edge in the strip; partitions 2 and 3 take
# their stream at pins some 1.7 mm east of them, at the strip's bottom and top
# edges. Repair left one or two buffers of any size at any place on these
# nets, the last often 0.9 mm short of the pin. Each net instead gets two
# buf_4 repeaters at a third and two thirds of the way from the port to its
# pin, in the strip's rows on its partition's side (partition 2 in the lower
# half, partition 3 in the upper), and a routing rule of twice the spacing on
# the horizontal layers, which halves the coupling to the strip's other
# wires. Repeaters and nets are then left alone by the later repairs.
# Sourced by place.tcl after the first repair, whose buffers on these nets
# it removes, before the detailed placement that legalizes the repeaters.
set block [ord::get_db_block]
set partition_master [[ord::get_db] findMaster subarray]
set repeater_cell sg13g2_buf_4
set repeater_width [ord::dbu_to_microns [[[ord::get_db] findMaster $repeater_cell] getWidth]]
set row_height 3.78
set column_step [expr {4.0 * $repeater_width}]

create_ndr -name fe_stream -spacing {Metal3 *2 Metal5 *2} -width {Metal1:TopMetal2 *1}

set fe_pins {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $partition_master} {
        continue
    }
    if {![regexp {g_partition\W+(\d)} [$inst getName] -> index] || $index ni {2 3}} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[regexp {^fe_(valid|first|data\[\d+\])$} [[$iterm getMTerm] getName]]} {
            dict lappend fe_pins $index $iterm
        }
    }
}
if {[lsort [dict keys $fe_pins]] ne {2 3}} {
    error "fe stream: east partitions found: [dict keys $fe_pins]"
}

# the port that drives a pin, and the buffers of one load each that repair
# put between them, which the repeaters replace
proc port_of {iterm} {
    set net [$iterm getNet]
    set buffers {}
    while {1} {
        set bterms [$net getBTerms]
        if {[llength $bterms] == 1} {
            return [list [lindex $bterms 0] $buffers]
        }
        set driver ""
        set loads 0
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            } else {
                incr loads
            }
        }
        if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
            error "fe stream: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not driven by a port through buffers"
        }
        if {$loads == 1} {
            lappend buffers [[$driver getInst] getName]
        } else {
            set buffers {}
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

set removed 0
foreach index {2 3} {
    foreach iterm [dict get $fe_pins $index] {
        set buffers [lindex [port_of $iterm] 1]
        if {[llength $buffers] > 0} {
            remove_buffers [get_cells $buffers]
            incr removed [llength $buffers]
        }
    }
}

set placed 0
foreach index {2 3} {
    set pins [lsort -command {apply {{a b} {
        expr {[lindex [$a getAvgXY] 1] - [lindex [$b getAvgXY] 1]}}}} [dict get $fe_pins $index]]
    set count 0
    foreach iterm $pins {
        set port [lindex [port_of $iterm] 0]
        set port_x [ord::dbu_to_microns [[$port getBBox] xMax]]
        lassign [$iterm getAvgXY] found pin_x pin_y
        set pin_x [ord::dbu_to_microns $pin_x]
        set pin_y [ord::dbu_to_microns $pin_y]
        # rows counted from the partition's pin edge into the strip, two
        # columns of repeaters at each of the two places
        set row [expr {1 + $count % 13}]
        set column [expr {$count / 13}]
        if {$index == 2} {
            set y [expr {$pin_y + $row * $row_height}]
        } else {
            set y [expr {$pin_y - ($row + 1) * $row_height}]
        }
        set far_x [expr {$port_x + 2.0 * ($pin_x - $port_x) / 3.0 + $column * $column_step}]
        set near_x [expr {$port_x + ($pin_x - $port_x) / 3.0 + $column * $column_step}]
        set name "fe_stream_${index}_$count"
        set far [insert_buffer -buffer_cell $repeater_cell -load_pins [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] \
            -location [list $far_x $y] -buffer_name ${name}_far -net_name ${name}_far]
        set far_inst [$block findInst [get_full_name $far]]
        set near [insert_buffer -buffer_cell $repeater_cell -load_pins [list [$far_inst getName]/A] \
            -location [list $near_x $y] -buffer_name ${name}_near -net_name ${name}_near]
        set near_inst [$block findInst [get_full_name $near]]
        foreach inst [list $near_inst $far_inst] {
            lappend ::fe_stream_repeaters $inst
            foreach net [list [[$inst findITerm A] getNet] [[$inst findITerm X] getNet]] {
                if {[llength [$net getBTerms]] == 0 || [llength [$net getITerms]] == 1} {
                    assign_ndr -ndr fe_stream -net [$net getName]
                }
            }
        }
        incr count
        incr placed 2
    }
}
puts "fe stream: $placed repeaters for [expr {$placed / 2}] nets to partitions 2 and 3, $removed repair buffers removed"
