# the 160 MHz grade of the same layout: the build files of the 136 MHz grade,
# timed and simulated at 6.25 ns
include = "signoff/subarray_160.limits.toml"
design = "designs/subarray_160.json"

[files]
synth = "build/subarray/synth.v"
def = "build/subarray/final.def"
gds = "build/subarray/final.gds"

# power over blocks 64 and 65, the first two with a full window; before
# block 64 the tracker reads a partial window
[power]
workload = "test=workload"
from_ns = "full_window_from_ns"
to_ns = "full_window_to_ns"

# release 1.6: the 160 MHz grade's setup goal, the 136 MHz goal's margin
[[goal]]
figure = "setup_slack_ns"
min = 0.100

# at 160 MHz the power is recorded by class beside the 136 MHz grade's,
# which alone holds the release 1.4 power goals

# the grade's period, setup uncertainty and scan pin delay, as its limits
# give them; the port budgets below are derived from them
[[mode]]
name = "func"
sdc = ["constraints/subarray_func.sdc", "constraints/subarray_drivers.sdc"]
vars = { CORE_PERIOD_NS = "6.25", CORE_SETUP_UNCERTAINTY_NS = "0.1875", SCAN_PORT_NS = "3.125" }

[[mode]]
name = "shift"
sdc = ["constraints/subarray_shift.sdc", "constraints/subarray_drivers.sdc"]

# partition budgets from the boundary table derived again at 6.25 ns, after
# 0.1875 ns of setup uncertainty
[[timing.port]]
name = "fe_*"
modes = ["func"]
input_ns = [0.0, 4.5625]

[[timing.port]]
name = "ps_*"
modes = ["func"]
output_ns = [0.0, 5.0625]

[[timing.port]]
name = "pilot_*"
modes = ["func"]
input_ns = [0.0, 3.5625]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 3.5625]
output_ns = [0.0, 3.5625]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 3.5625]

# scan pins in functional mode, half a core cycle
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.125]
output_ns = [0.0, 3.125]

# every pin in shift, a quarter of the 40 ns cycle
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# strip buffers drive every pin
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

[[allow]]
what = "unread_input"
names = [
    "cfg_wdata[1]", "cfg_wdata[2]", "cfg_wdata[3]", "cfg_wdata[4]", "cfg_wdata[5]", "cfg_wdata[6]", "cfg_wdata[7]", "cfg_wdata[8]",
    "cfg_wdata[9]", "cfg_wdata[10]", "cfg_wdata[11]", "cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[16]",
    "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]",
    "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]", "scan_mode"
]
reason = "of the write data only bit 0 is read, by STATUS's write-1-to-clear, and the partition has no reset synchronizer for scan_mode to bypass"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after placement"

# the kit's own cell timing at every corner, as synthesis, layout, views and
# flat timing read it
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"
