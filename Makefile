SHELL = /bin/bash
.DELETE_ON_ERROR:
.PHONY: all survivor-proofs survivor-probes cases trace rounding rounding-probe tech synth synth-subarray synth-rx_core early early-subarray early-rx_core early-rx_core-synth floorplan place route scan-description FORCE

KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref

.DEFAULT_GOAL := all
include constraints/grades.mk

design_files = $(shell jq -r '.files[]' designs/$(1).json)

# levels
RTL_subarray := $(call design_files,subarray)
SDC_subarray := constraints/subarray_func.sdc constraints/subarray_drivers.sdc
BLACKBOX_subarray :=

RTL_rx_core := $(call design_files,rx_core)
SDC_rx_core := constraints/rx_core_func.sdc constraints/rx_core_drivers.sdc
BLACKBOX_rx_core := subarray

all: synth

# content stamps
# A stamp is rewritten only when the hash of its inputs changes, so a stage
# reruns when an input's content changes and not when only its time does.
define stamp
$(1): FORCE | $(filter build/%,$(2))
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# technology
TECH_INPUTS := flow/tech/setup.tcl $(sort $(wildcard $(KIT)/sg13g2_stdcell/*/sg13g2_* $(KIT)/sg13g2_sram/*/RM_IHPSG13_2P_*))
$(eval $(call stamp,build/tech/inputs.sha256,$(TECH_INPUTS)))

build/tech/tech.mk: build/tech/inputs.sha256
	tclsh flow/tech/setup.tcl build/tech

build/tech/%.list: build/tech/tech.mk ;

tech: build/tech/tech.mk build/tech/withdrawn.log

# synthesis
SYNTH_COMMON := constraints/grades.mk build/layout_grade.txt tools/synth.tcl tools/tools.mk build/tech/inputs.sha256 build/tech/lib_slow.list build/tech/lef.list
$(eval $(call stamp,build/subarray/synth.sha256,$(RTL_subarray) $(SDC_subarray) $(SYNTH_COMMON)))
$(eval $(call stamp,build/rx_core/synth.sha256,$(RTL_rx_core) $(SDC_rx_core) $(SYNTH_COMMON)))

synth-subarray: build/subarray/synth.v
synth-rx_core: build/rx_core/synth.v
synth: synth-subarray synth-rx_core

# constraints before layout
early-subarray early-rx_core: early-%: build/%/placed.def
	signoff run signoff/$*.toml --early $< --out build/signoff/$*.early -j 4

early: early-subarray early-rx_core

# the top before its own layout, as ci runs it
early-rx_core-synth: build/rx_core/synth.v
	signoff run signoff/rx_core.toml --early $< --out build/signoff/rx_core.early -j 4

include tools/tools.mk
include tools/power.mk

# layout stages
ifneq ($(wildcard flow/layout.mk),)
include flow/layout.mk
else
floorplan place route:
	@echo "$@: flow/layout.mk is not in the checkout yet" >&2
	@false
endif

# trace files from the reference model
cases:
	python3 model/make_cases.py

# rebank trace test against the model, and the partition's trace run
KIT_MODELS := $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v
VERILATOR_BENCH = verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -j 4

build/trace/Vrx_trace_tb: $(RTL_rx_core) tb/rx_stimulus_pkg.sv tb/rx_trace_tb.sv
	$(VERILATOR_BENCH) --top-module rx_trace_tb -Mdir build/trace $(KIT_MODELS) $^ > build/trace.log 2>&1 || { tail -20 build/trace.log; false; }

build/trace_subarray/Vsubarray_tb: $(RTL_subarray) tb/rx_stimulus_pkg.sv tb/subarray_tb.sv
	$(VERILATOR_BENCH) --top-module subarray_tb -Mdir build/trace_subarray $(KIT_MODELS) $^ > build/trace_subarray.log 2>&1 || { tail -20 build/trace_subarray.log; false; }

trace: build/trace/Vrx_trace_tb build/trace_subarray/Vsubarray_tb
	build/trace/Vrx_trace_tb +period_ns=7.352 > build/trace/run.log
	grep -x "BENCH PASS" build/trace/run.log
	build/trace_subarray/Vsubarray_tb +test=trace +period_ns=7.352 > build/trace_subarray/run.log
	grep -x "BENCH PASS" build/trace_subarray/run.log

# mean error of the dm samples at out_shift 1 and 6
ROUNDING_BENCH := tests/rounding/rounding_tb.sv

build/rounding/Vrounding_tb: $(RTL_rx_core) $(ROUNDING_BENCH)
	@mkdir -p $(@D)
	$(VERILATOR_BENCH) --top-module rounding_tb -Mdir $(@D) $(KIT_MODELS) $^ > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; false; }

build/rounding/run.log: build/rounding/Vrounding_tb
	$< +period_ns=7.352 > $@

rounding: build/rounding/run.log
	python3 tests/rounding/check_figures.py rounding $<

# the figure check must refuse the truncation formula and a missing figure
rounding-probe: build/rounding/run.log
	! python3 tests/rounding/check_figures.py truncation $<
	grep -v mean_error_s6 $< > build/rounding/missing.log
	! python3 tests/rounding/check_figures.py rounding build/rounding/missing.log
	@echo "rounding-probe: the figure check failed on every bad input"

# survivors that no port shows, proved equal to the design from reset, and the
# write order that masks mutant 107 with the top's beat sequence behind it;
# each probe is a change that the ports or that order show, and its proof must fail
SURVIVOR_PROOFS := cfg_gate cfg_wdata_25 block_phase bank_write beat_order
SURVIVOR_PROBES := cfg_wdata_0 block_phase_7 write_order_reversed beat_skip
PROOF_SOURCES := tests/mutants/prove.sh tests/mutants/gate_cell_model.sv tests/mutants/clock_toggles.v tests/mutants/sram_model.v tests/mutants/beat_order.svh $(wildcard tests/mutants/*_proof.sv) $(RTL_rx_core)

build/mutants/%/proved: $(PROOF_SOURCES)
	tests/mutants/prove.sh $* build/mutants/$*
	touch $@

survivor-proofs: $(addprefix build/mutants/,$(addsuffix /proved,$(SURVIVOR_PROOFS)))

survivor-probes: $(PROOF_SOURCES)
	for probe in $(SURVIVOR_PROBES); do ! tests/mutants/prove.sh $$probe build/mutants/$$probe || exit 1; done
	@echo "survivor-probes: every probe's proof failed"

# scan description of each level, traced from its placed or routed netlist,
# and the map of its scan cells onto the RTL's registers for the capture run
define scan_description
build/scan/$(1)/subarray.stil build/scan/$(1)/subarray_cells.csv build/scan/$(1)/subarray_capture.svh: build/subarray/$(1).v
build/scan/$(1)/rx_core.stil build/scan/$(1)/rx_core_cells.csv build/scan/$(1)/rx_core_capture.svh: build/rx_core/$(1).v build/subarray/$(1).v
.SECONDARY: $(foreach level,subarray rx_core,build/scan/$(1)/$(level)_cells.csv build/scan/$(1)/$(level)_capture.svh)

build/scan/$(1)/%.stil build/scan/$(1)/%_cells.csv: constraints/%_shift.sdc tests/scan/scan_description.py tests/scan/chain_lengths.py
	@mkdir -p $$(@D)
	python3 tests/scan/scan_description.py $$* $$< build/scan/$(1)/$$*.stil build/scan/$(1)/$$*_cells.csv $$(filter %.v,$$^)

build/scan/$(1)/%_capture.svh: build/scan/$(1)/%_cells.csv tests/scan/capture_map.py
	python3 tests/scan/capture_map.py $$* $$< $$@ $$(filter %.v,$$^)
endef

$(foreach stage,placed final,$(eval $(call scan_description,$(stage))))

scan-description: build/scan/final/subarray.stil build/scan/final/rx_core.stil

# the register test at 6.25 ns runs from a copy of the top bench
# whose only change is a fabric clock that walks through the core cycle;
# the copy is generated here and committed, and ci checks that it is current
FABRIC_PHASE_SED = s|^    forever \#(FABRIC_PERIOD_NS / 2.0) clk_fabric = ~clk_fabric;|    // generated by make fabric-phase-bench, the only change from rx_core_tb.sv:\n    // each fabric cycle 75 ps longer than 10 ns, so that its edges walk\n    // through the core cycle as an asynchronous clock'"'"'s do\n    forever \#(FABRIC_PERIOD_NS / 2.0 + 0.0375) clk_fabric = ~clk_fabric;|

.PHONY: fabric-phase-bench fabric-phase-check
fabric-phase-bench:
	sed '$(FABRIC_PHASE_SED)' tb/rx_core_tb.sv > tb/rx_core_tb_fabric_phase.sv
	@! cmp -s tb/rx_core_tb.sv tb/rx_core_tb_fabric_phase.sv || { echo "fabric-phase-bench: the fabric clock line was not found" >&2; false; }

fabric-phase-check:
	@mkdir -p build/fabric_phase
	sed '$(FABRIC_PHASE_SED)' tb/rx_core_tb.sv > build/fabric_phase/rx_core_tb_fabric_phase.sv
	cmp build/fabric_phase/rx_core_tb_fabric_phase.sv tb/rx_core_tb_fabric_phase.sv
	diff tb/rx_core_tb.sv tb/rx_core_tb_fabric_phase.sv | grep -c '^[<>]' | grep -qx 5 || { echo "fabric-phase-check: the copy differs in more than the fabric clock line and its comment" >&2; false; }
	@echo "fabric phase bench: current, one line changed"

# the grades' figures against sign-off's vars and the locked clocks; the
# probe must see a changed figure
.PHONY: grade-vars grade-vars-probe
grade-vars:
	python3 flow/checks/grade_vars.py

grade-vars-probe:
	@mkdir -p build/grade_vars_probe
	sed 's/FE_INPUT_NS=2.8125/FE_INPUT_NS=2.9/' constraints/grades.mk > build/grade_vars_probe/fe.mk
	python3 flow/checks/grade_vars.py build/grade_vars_probe/fe.mk > build/grade_vars_probe/fe.log; test $$? -eq 1
	grep "FE_INPUT_NS = 2.8125, grades.mk 2.9" build/grade_vars_probe/fe.log
	sed 's/CORE_PERIOD_NS=7.352 CORE_SETUP_UNCERTAINTY_NS=0.221/CORE_PERIOD_NS=7.352 CORE_SETUP_UNCERTAINTY_NS=0.22056/' constraints/grades.mk > build/grade_vars_probe/computed.mk
	python3 flow/checks/grade_vars.py build/grade_vars_probe/computed.mk > build/grade_vars_probe/computed.log; test $$? -eq 1
	grep -q "GRADE_160" build/grade_vars_probe/fe.mk
	grep -v GRADE_160 constraints/grades.mk > build/grade_vars_probe/missing.mk
	python3 flow/checks/grade_vars.py build/grade_vars_probe/missing.mk 2> build/grade_vars_probe/missing.log; test $$? -eq 2
	@echo "grade vars probe: every bad input refused"
