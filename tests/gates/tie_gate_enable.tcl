read_db $::env(DATABASE)
set block [ord::get_db_block]

# the first functional clock gate's enable moves to a new tie-low cell,
# as a spare gate's is
foreach inst [$block getInsts] {
    if {[string match sg13g2_*lgcp_* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        break
    }
}
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] gate_probe_enable_tie]
set net [odb::dbNet_create $block gate_probe_enable_low]
[$tie findITerm L_LO] connect $net
set enable [$inst findITerm GATE]
$enable disconnect
$enable connect $net
puts "gate probe: [$inst getName] enable tied low"
write_db $::env(PROBE)
