# the 160 MHz grade of the same layout: the build files of the 136 MHz grade,
# timed and simulated at 6.25 ns
include = "signoff/rx_core_160.limits.toml"
design = "designs/rx_core_160.json"

# timing views of the placed partition; an early run may point elsewhere
[vars]
subarray_views = "build/subarray"

[files]
synth = "build/rx_core/synth.v"
def = "build/rx_core/final.def"
gds = "build/rx_core/final.gds"

# release 1.6: the 160 MHz grade's setup goal, the 136 MHz goal's margin
[[goal]]
figure = "setup_slack_ns"
min = 0.100

# at 160 MHz the power is recorded by class beside the 136 MHz grade's,
# which alone holds the release 1.4 power goals

# the grade's period, setup uncertainty and port delays, as its limits give
# them and not computed from the period
[[mode]]
name = "func"
sdc = ["constraints/rx_core_func.sdc", "constraints/rx_core_drivers.sdc"]
vars = { CORE_PERIOD_NS = "6.25", CORE_SETUP_UNCERTAINTY_NS = "0.1875", FE_INPUT_NS = "2.8125", DM_PORT_NS = "4.0625", SCAN_PORT_NS = "3.125" }

[[mode]]
name = "shift"
sdc = ["constraints/rx_core_shift.sdc", "constraints/rx_core_drivers.sdc"]

[[macro]]
name = "subarray"
lef = "build/subarray/subarray.lef"
gds = "build/subarray/final.gds"
lib = { slow = "$subarray_views/subarray_slow.lib", typical = "$subarray_views/subarray_typ.lib", fast = "$subarray_views/subarray_fast.lib" }
# this grade's partition run, whose power and verdict the top counts
report = "build/signoff/subarray_160/report.json"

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

[[extra_bench]]
top = "rx_trace_tb"
files = ["tb/rx_stimulus_pkg.sv", "tb/rx_trace_tb.sv"]

# The design's bench at 6.25 ns is the copy of the top bench whose
# fabric clock moves in phase against the core clock (make fabric-phase-check
# holds it to that one line), so that all twelve runs, the register test
# among them, count at a release, as the 136 MHz grade's do: with the fabric
# clock at exactly 10 ns, five fabric cycles are one frame and a CONTROL
# write can reach only some beats. The top bench itself runs here at
# 6.25 ns, without its register test; sign-off runs extra benches outside a
# release only (CI and record runs).
[[extra_bench]]
top = "rx_core_tb"
files = ["tb/rx_stimulus_pkg.sv", "tb/rx_core_tb.sv"]
plusargs = ["+test=workload", "+test=latency", "+test=resets", "+test=reset_transfer", "+test=random_start", "+test=timeline", "+test=strobes", "+test=moves", "+test=beam", "+test=beam_idle", "+test=tracker"]

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]", "ahb_hburst", "ahb_hprot"]
reason = "only word transfers are accepted, every beat is a transfer, and HBURST and HPROT are not used"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the top's chains stitched after placement"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fabric_n"]
modes = ["func"]
reason = "asserted asynchronously, released by reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_fabric_n"]
modes = ["shift"]
reason = "scan_mode passes the reset pins around the synchronizers, and the tester holds them high while it shifts"

# bridge handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc_bridge.request", "u_cdc_bridge.acknowledge", "u_core_reset.u_release.q"]
reason = "four-phase request and acknowledge, and the released core reset read by the fabric half"

# bridge words
[[crossing]]
scheme = "qualified"
from = ["u_cdc_bridge.hold_address", "u_cdc_bridge.hold_write", "u_cdc_bridge.hold_write_data", "u_cdc_bridge.read_data"]
reason = "held stable from before the request until after the acknowledge, and loaded behind clock gates enabled from the synchronized handshake"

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
