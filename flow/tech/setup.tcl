set out [lindex $argv 0]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cells $kit/sg13g2_stdcell
set srams $kit/sg13g2_sram

# the memory release takes this shape back, so no list may name it
set withdrawn {RM_IHPSG13_2P_512x32_c2_bm_bist}

# two-port memory release
set macros {}
foreach lef [lsort [glob $srams/lef/RM_IHPSG13_2P_*.lef]] {
    set name [file rootname [file tail $lef]]
    if {$name ni $withdrawn} {
        lappend macros $name
    }
}

# corners: cell library, then memory
set corners {
    slow {slow_1p08V_125C slow_1p08V_125C}
    typ  {typ_1p20V_25C   typ_1p20V_25C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}
}

set lists {}
dict for {corner names} $corners {
    lassign $names cell_corner macro_corner
    set files [list $cells/lib/sg13g2_stdcell_$cell_corner.lib]
    foreach name $macros {
        lappend files $srams/lib/${name}_$macro_corner.lib
    }
    dict set lists lib_$corner $files
}

set files [list $cells/lef/sg13g2_tech.lef $cells/lef/sg13g2_stdcell.lef]
foreach name $macros {
    lappend files $srams/lef/$name.lef
}
dict set lists lef $files

set files [list $cells/gds/sg13g2_stdcell.gds]
foreach name $macros {
    lappend files $srams/gds/$name.gds
}
dict set lists gds $files

set files {}
foreach name $macros {
    lappend files $srams/verilog/$name.v
}
dict set lists model $files

# check and write
file mkdir $out
dict for {list files} $lists {
    foreach path $files {
        if {![file readable $path]} {
            error "$list: $path is missing from the kit"
        }
        foreach name $withdrawn {
            if {[string first $name [file tail $path]] >= 0} {
                error "$list: withdrawn $name in $path"
            }
        }
    }
    set channel [open $out/$list.list w]
    puts $channel [join $files \n]
    close $channel
}

set channel [open $out/macros.list w]
puts $channel [join $macros \n]
close $channel

set channel [open $out/withdrawn.list w]
puts $channel [join $withdrawn \n]
close $channel

# make variables for the layout
set channel [open $out/tech.mk w]
puts $channel "TECH_LEF = [lindex [dict get $lists lef] 0]"
puts $channel "SC_LEF = [lindex [dict get $lists lef] 1]"
puts $channel "ADDITIONAL_LEFS = [lrange [dict get $lists lef] 2 end]"
puts $channel "ADDITIONAL_GDS = [lrange [dict get $lists gds] 1 end]"
puts $channel "LIB_FILES = [dict get $lists lib_typ]"
puts $channel "SLOW_LIB_FILES = [dict get $lists lib_slow]"
puts $channel "FAST_LIB_FILES = [dict get $lists lib_fast]"
close $channel
