# a copy of the routed top with one fault for the ECO stage to find:
# DAMAGE=rename gives a start register of the patched cone another name,
# DAMAGE=reconnect feeds a cell of the dm_data[0] cone from another register,
# DAMAGE=master turns a NAND of that cone into a NOR
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef [concat $::env(ADDITIONAL_LEFS) $::env(BLOCK_LEFS)] {
    read_lef $lef
}
read_db $::env(DATABASE)
set block [ord::get_db_block]

proc find {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        puts "damage: $name is not in $::env(DATABASE)"
        exit 1
    }
    return $inst
}

switch $::env(DAMAGE) {
    rename {
        [find {u_final_sum.pair_i[0][4]$_DFF_PP0_}] rename probe_register
        puts "damage: u_final_sum.pair_i\[0\]\[4\] renamed probe_register"
    }
    reconnect {
        set net [[[find {u_final_sum.dm_data[0]$_DFF_PP0_}] findITerm D] getNet]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set cell [$iterm getInst]
            }
        }
        foreach iterm [$cell getITerms] {
            if {[$iterm isInputSignal]} {
                set other [[[find {u_core_regs.cfg_wdata[0]$_DFF_PP0_}] findITerm Q] getNet]
                $iterm disconnect
                $iterm connect $other
                puts "damage: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] fed from [$other getName]"
                break
            }
        }
    }
    master {
        set nets [list [[[find {u_final_sum.dm_data[0]$_DFF_PP0_}] findITerm D] getNet]]
        set cell NULL
        while {$cell eq "NULL" && [llength $nets]} {
            set net [lindex $nets 0]
            set nets [lrange $nets 1 end]
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} {
                    continue
                }
                set driver [$iterm getInst]
                if {[regexp {^_[0-9]+_$} [$driver getName]] && [string match sg13g2_nand2_* [[$driver getMaster] getName]]} {
                    set cell $driver
                }
                foreach input [$driver getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                        lappend nets [$input getNet]
                    }
                }
            }
        }
        if {$cell eq "NULL"} {
            puts "damage: no NAND of synthesis in the cone of dm_data\[0\]"
            exit 1
        }
        $cell swapMaster [[ord::get_db] findMaster sg13g2_nor2_1]
        puts "damage: [$cell getName] made a sg13g2_nor2_1"
    }
    default {
        puts "damage: DAMAGE must be rename, reconnect or master"
        exit 1
    }
}
write_db $::env(DAMAGED)
