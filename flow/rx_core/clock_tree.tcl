# scan enable tree of the top
# Repair built the top's scan_en net as a chain: built at 6.25 ns, the
# clock gates' test enables sat 40 to 46 buffers behind the port, each buffer
# driving a few loads and the next. The net gets the same planned tree as the
# released reset instead: leaves of at most eight pins, a buffer at the
# centre of its loads on each level, one buffer beside each partition's
# scan_en pin, sized for 0.12 ns of slew. The case analysis that holds
# scan_en at 0 in func mode is lifted while the tree is sized. The port's
# net crosses partition 0 on TopMetal1 from the south edge and stays free,
# so that the antenna repair can put a diode on it.
unset_case_analysis [get_ports scan_en]
set tree_port scan_en
set tree_name scan_en
set tree_free_root 1
set tree_repeat_distance 1000
source $flow/common/reset_tree.tcl
set_case_analysis 0 [get_ports scan_en]

# scan mode tree of the top, on the same plan: the port runs to all four
# partitions and the reset bypass multiplexers, and as one net it reached
# 1.28 ns of slew at sign-off, because repair leaves a net under case
# analysis alone
unset_case_analysis [get_ports scan_mode]
set tree_port scan_mode
set tree_name scan_mode
set tree_free_root 1
source $flow/common/reset_tree.tcl
set_case_analysis 0 [get_ports scan_mode]
set repair_free_ports scan_mode
