# activity of the power measurements, from the routed netlists under the
# locked benches; tools.mk stays as it is, since its hash is part of every
# synthesis stamp
# POWER_BUILD names the build folder whose layouts and sign-off runs are
# read, POWER_TOP its top level (rx_core_eco for release 1.3)
POWER_BUILD = build
POWER_TOP = rx_core
POWER_OUT = build/power
POWER_THREADS = 4
POWER_WINDOW = tests/power/activity_window.sv

POWER_PARTITION := $(POWER_BUILD)/subarray/final.v
POWER_CORE := $(POWER_BUILD)/$(POWER_TOP)/final.v $(POWER_PARTITION)
POWER_REPORT := $(POWER_BUILD)/signoff/subarray/report.json

# LABEL, NETLISTS, BENCH, SCOPE, DEPTH, PLUSARGS
window_run = \
	@mkdir -p $(POWER_OUT); \
	$(SIMULATOR) rtl/rx_pkg.sv tb/rx_stimulus_pkg.sv tb/$(3).sv $(POWER_WINDOW) $(2) $(SIM_MODELS) \
	    -DWINDOW_SCOPE=$(3).$(4) -DWINDOW_DEPTH=$(5) --top $(3) --top activity_window --seed 1 --threads $(POWER_THREADS) \
	    $(6) +window_vcd=$(POWER_OUT)/$(1).vcd > $(POWER_OUT)/$(1).log 2>&1 \
	    || { grep -h "^WINDOW\|ERROR" $(POWER_OUT)/$(1).log | tail -12; exit 1; }; \
	grep -h "^WINDOW" $(POWER_OUT)/$(1).log; \
	! grep -h "^ERROR\|BENCH FAIL" $(POWER_OUT)/$(1).log && grep -q "^WINDOW complete" $(POWER_OUT)/$(1).log

# the partition's workload run: the window that sign-off measures (blocks 64
# and 65) and the two blocks before it, which no change is judged on; the run
# ends about 1,000 cycles into block 66, so no window follows the measured one
window_figure = $$(jq -er '.figures.bench_full_window_$(1)_ns' $(POWER_REPORT))

$(POWER_OUT)/subarray_measured.vcd: $(POWER_PARTITION) $(POWER_REPORT) $(POWER_WINDOW) tb/subarray_tb.sv build/tech/model.list
	$(call window_run,subarray_measured,$(POWER_PARTITION),subarray_tb,dut,0,+test=workload \
	    +window_from_ns=$(call window_figure,from) +window_to_ns=$(call window_figure,to))

$(POWER_OUT)/subarray_second.vcd: $(POWER_PARTITION) $(POWER_REPORT) $(POWER_WINDOW) tb/subarray_tb.sv build/tech/model.list
	$(call window_run,subarray_second,$(POWER_PARTITION),subarray_tb,dut,0,+test=workload \
	    +window_from_ns=$$(jq -er '.figures | 2 * .bench_full_window_from_ns - .bench_full_window_to_ns' $(POWER_REPORT)) \
	    +window_to_ns=$(call window_figure,from))

# the top's workload run, whole as sign-off takes it, and a second run of
# eight blocks; the top's own cells are two levels below the bench
$(POWER_OUT)/top_workload.vcd: $(POWER_CORE) $(POWER_WINDOW) tb/rx_core_tb.sv build/tech/model.list
	$(call window_run,top_workload,$(POWER_CORE),rx_core_tb,dut,2,+test=workload +window_from_ns=0)

$(POWER_OUT)/top_second.vcd: $(POWER_CORE) $(POWER_WINDOW) tb/rx_core_tb.sv build/tech/model.list
	$(call window_run,top_second,$(POWER_CORE),rx_core_tb,dut,2,+test=workload +blocks=8 +window_from_ns=0)

# a window past the end of the run must fail
.PHONY: power-window-probe
power-window-probe: $(POWER_PARTITION) $(POWER_REPORT) $(POWER_WINDOW) tb/subarray_tb.sv build/tech/model.list
	@mkdir -p $(POWER_OUT)/probe
	$(MAKE) --no-print-directory POWER_OUT=$(POWER_OUT)/probe power-window-after; test $$? -ne 0
	grep "^WINDOW incomplete" $(POWER_OUT)/probe/subarray_after.log

.PHONY: power-window-after
power-window-after:
	$(call window_run,subarray_after,$(POWER_PARTITION),subarray_tb,dut,0,+test=workload \
	    +window_from_ns=$(call window_figure,to) \
	    +window_to_ns=$$(jq -er '.figures | 2 * .bench_full_window_to_ns - .bench_full_window_from_ns' $(POWER_REPORT)))
