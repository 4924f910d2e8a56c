add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# cell grid
# TopMetal2 carries the supply across the die; in the strip and the channel
# TopMetal1 straps take it down to the rails
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -spacing 4.0 -pitch 75.0 -offset 30.0
add_pdn_stripe -grid core -layer TopMetal2 -width 5.0 -spacing 5.0 -pitch 60.0 -offset 20.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# partitions
# each partition's supply pins are its TopMetal1 straps, joined where the
# TopMetal2 straps cross them
define_pdn_grid -name partitions -macro -cells subarray -voltage_domains CORE
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

pdngen
