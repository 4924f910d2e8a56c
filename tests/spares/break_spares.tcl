read_db $::env(DATABASE)
set block [ord::get_db_block]
set mode $::env(BREAK)
set name $::env(SPARE)
set inst [$block findInst $name]
if {$inst eq "NULL"} {
    error "break spares: no instance $name"
}

# dont_touch on the spare and its tie nets would refuse each change below
$inst setDoNotTouch 0
foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 0
    }
}
switch -- $mode {
    remove {
        odb::dbInst_destroy $inst
    }
    resize {
        set cell [[$inst getMaster] getName]
        if {![regsub {_1$} $cell _2 larger]} {
            error "break spares: $name is $cell, which has no drive 2 to swap in"
        }
        $inst swapMaster [[ord::get_db] findMaster $larger]
    }
    move {
        # a fixed instance cannot move, so it is fixed again at its new place
        set status [$inst getPlacementStatus]
        $inst setPlacementStatus PLACED
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + [ord::microns_to_dbu 0.48]}] $y
        $inst setPlacementStatus $status
    }
    unfix {
        $inst setPlacementStatus PLACED
    }
    untie {
        set tied {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isInputSignal] && $net ne "NULL" && [string match *_tie* [$net getName]]} {
                lappend tied [[$iterm getMTerm] getName]
            }
        }
        if {$tied eq {}} {
            error "break spares: $name has no tied input"
        }
        set pin [lindex [lsort $tied] 0]
        [$inst findITerm $pin] disconnect
        set name $name/$pin
    }
    default {
        error "break spares: unknown mode $mode"
    }
}
puts "break spares: $mode $name"

source flow/common/spares.tcl
if {[catch {check_spares $::env(SPARES) "break $mode"} message]} {
    puts "break spares: the check failed: $message"
    exit 1
}
puts "break spares: the check passed"
exit 0
