-include build/tech/tech.mk

# sign-off reads the platform's technology LEF, whose top via rules and
# TopMetal1 pitch differ from the kit's, so the layout is built on it too
TECH_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
export TECH_LEF SC_LEF ADDITIONAL_LEFS SLOW_LIB_FILES FAST_LIB_FILES
# layer values for the estimates before routing, fitted to the routed
# layouts' extraction (make layer-rc writes them again); the platform's own
# set Via1 to Via4 at a tenth of the technology LEF's resistance
export RC_FILE = flow/tech/layer_rc.tcl
export EXTRACTION_RULES = $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
OPENROAD = openroad -no_init -exit

.PHONY: view-check view-probe view-grade-probe antenna-strict antenna-probe layout-check-probe channel-paths layout-subarray layout-rx_core views global-route pictures layout-check layout-check-subarray route gds flat-timing handoff signoff
.SECONDARY: $(foreach level,subarray rx_core,$(foreach stage,floorplan placed clock_tree global_routing detailed_routing eco final,build/$(level)/$(stage).odb build/$(level)/$(stage).def) \
    $(foreach stage,detailed_routing eco,$(foreach corner,_slow _fast,build/$(level)/$(stage)$(corner).spef) build/$(level)/$(stage).spef))

LAYOUT_COMMON := constraints/grades.mk build/layout_grade.txt flow/common/setup.tcl flow/common/timing.tcl flow/common/constraints.tcl flow/tech/layer_rc.tcl flow/common/tracks.tcl flow/common/scan.tcl build/tech/tech.mk

# per level
build/subarray/%: export NETLIST = build/subarray/synth.v
build/subarray/%: export OUT = build/subarray
build/subarray/%: export SDC_FILE = constraints/subarray_func.sdc
build/subarray/%: export DRIVERS_SDC_FILE = constraints/subarray_drivers.sdc
build/subarray/%: export BLOCK_LEFS =
build/subarray/%: export BLOCK_LIBS =
build/subarray/%: export SIGNAL_LAYERS = Metal2-Metal5
# the stages before the routed repair keep release 1.6's 0.02 ns: that
# repair follows them on sign-off's own parasitics, incremental routing took
# at most 0.013 ns from an endpoint near the margin, and the flow reads hold
# at most 0.007 ns kinder than sign-off (hold margin record, release 1.6)
build/subarray/%: export HOLD_MARGIN = 0.02
build/subarray/%: export PORT_HOLD_MARGIN =
build/subarray/%: export SCAN_HOLD_MARGIN =
build/subarray/%: export BLOCK_GDS =
build/subarray/%: export BLOCK_FAST_LIBS =
build/subarray/%: export ABSTRACT_OPTIONS = -bloat_factor 3
build/subarray/%: export ROUTED = eco
build/subarray/%: export ECO_REPAIR = full
# the routed repair times on sign-off's own parasitics, so its setup margin
# is the goal's +0.10 ns and 0.03 ns for the wires of new and moved cells,
# which it estimates until they are routed (runs/correlation.rst); its slew
# and capacitance margins cover the same wires only
build/subarray/%: export ROUTED_SETUP_MARGIN = 0.13
build/subarray/%: export CLOCK_TREE_SETUP_MARGIN = 0.2
build/subarray/%: export ESTIMATE_SLEW_MARGIN = 10
build/subarray/%: export GLOBAL_ROUTE_SETUP_MARGIN = 0.2
# its hold margin covers the 0.034 ns that incremental routing took from
# an endpoint after this repair in release 1.6 (runs/hold_margins.rst)
build/subarray/%: export ROUTED_HOLD_MARGIN = 0.04
build/subarray/%: export ROUTED_SLEW_MARGIN = 10
build/subarray/%: export ROUTED_CAP_MARGIN = 10
# the spare gates' enable: held by each module's first flop, whose D is tied
# low, so reset closes the gate (runs/spare_cells.rst)
build/subarray/%: export SPARE_GATE_ENABLE = flop

build/rx_core/%: export NETLIST = build/rx_core/synth.v
build/rx_core/%: export OUT = build/rx_core
build/rx_core/%: export SDC_FILE = constraints/rx_core_func.sdc
build/rx_core/%: export DRIVERS_SDC_FILE = constraints/rx_core_drivers.sdc
build/rx_core/%: export BLOCK_LEFS = build/subarray/subarray.lef
build/rx_core/%: export BLOCK_LIBS = build/subarray/subarray_slow.lib
build/rx_core/%: export SIGNAL_LAYERS = Metal2-TopMetal1
# the top's own paths take the partition's margin; the dm inputs add the
# rest of the 0.10 ns that flat timing's hold at dm_code_phase needs, 0.049
# ns and 0.05 ns of guard; flat timing is run again after any change to the
# top's clock tree (runs/hold_margins.rst)
build/rx_core/%: export HOLD_MARGIN = 0.06
build/rx_core/%: export PORT_HOLD_MARGIN = 0.04
build/rx_core/%: export SCAN_HOLD_MARGIN = 0.06
build/rx_core/%: export BLOCK_GDS = build/subarray/final.gds
build/rx_core/%: export BLOCK_FAST_LIBS = build/subarray/subarray_fast.lib
build/rx_core/%: export ABSTRACT_OPTIONS = -bloat_occupied_layers
build/rx_core/%: export ROUTED = eco
build/rx_core/%: export ECO_REPAIR = setup
build/rx_core/%: export ROUTED_SETUP_MARGIN = 0.13
build/rx_core/%: export CLOCK_TREE_SETUP_MARGIN = 0.2
build/rx_core/%: export ESTIMATE_SLEW_MARGIN = 30
build/rx_core/%: export GLOBAL_ROUTE_SETUP_MARGIN = 0.2
build/rx_core/%: export ROUTED_HOLD_MARGIN = 0.02
build/rx_core/%: export ROUTED_SLEW_MARGIN = 10
build/rx_core/%: export ROUTED_CAP_MARGIN = 10
# the spare gates' enable on each module's tiehi: held by the first flop, the
# top routed 0.76 ns short of setup (runs/spare_cells.rst)
build/rx_core/%: export SPARE_GATE_ENABLE = tiehi

# the top is floorplanned and routed on the routed partition's abstract and
# timing views, and streamed with its GDS
build/rx_core/floorplan.odb: build/subarray/subarray.lef build/subarray/subarray_slow.lib
build/rx_core/clock_tree.odb: build/subarray/subarray_fast.lib
build/rx_core/final.gds: build/subarray/final.gds
build/rx_core/clock_tree.odb build/rx_core/global_routing.odb: flow/rx_core/port_buffers.tcl
build/rx_core/global_routing.odb: flow/rx_core/global_routing.tcl
build/subarray/clock_tree.odb: flow/subarray/clock_tree.tcl
build/rx_core/clock_tree.odb: flow/rx_core/clock_tree.tcl
build/rx_core/placed.odb: flow/rx_core/fe_stream.tcl

# floorplan, power grid and scan flops
build/%/floorplan.odb: build/%/synth.v flow/%/floorplan.tcl flow/%/power.tcl $(LAYOUT_COMMON) constraints/%_func.sdc
	$(PNR) flow/$*/floorplan.tcl > build/$*/floorplan.log 2>&1 || { tail -20 build/$*/floorplan.log; false; }
	@grep -h "^floorplan:" build/$*/floorplan.log
	@! grep -E "\[WARNING STA-[0-9]+\].*(not found|does nothing)" build/$*/floorplan.log

build/%/floorplan.def: build/%/floorplan.odb ;

# placement and scan chains
build/%/placed.odb: build/%/floorplan.odb flow/%/place.tcl flow/%/spare_sites.tcl flow/common/spares.tcl $(LAYOUT_COMMON)
	$(PNR) flow/$*/place.tcl > build/$*/place.log 2>&1 || { tail -20 build/$*/place.log; false; }
	@grep -h "^place:" build/$*/place.log

# timing and area of the placed design
build/%/reports/summary.txt: build/%/placed.odb flow/common/report.tcl
	$(PNR) flow/common/report.tcl > build/$*/report.log 2>&1 || { tail -20 build/$*/report.log; false; }
	@cat $@

build/%/placed.def: build/%/placed.odb ;

# sign-off's extraction of each routed level, on which its views are written
VIEW_CORNERS := slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C
slow_VIEW_LIBS = $(SLOW_LIB_FILES)
typ_VIEW_LIBS = $(LIB_FILES)
fast_VIEW_LIBS = $(FAST_LIB_FILES)

build/signoff/%.rc/report.json: build/%/final.def
	@set -o pipefail; signoff run signoff/$*.toml --only parasitics -j $(SIGNOFF_JOBS) --out build/signoff/$*.rc | tail -1

# abstract and timing views of each routed level, one corner and mode a session
define abstract
build/$(1)/$(1).lef: build/$(1)/final.odb flow/common/abstract.tcl
	$$(PNR) flow/common/abstract.tcl > build/$(1)/abstract.log 2>&1 || { tail -20 build/$(1)/abstract.log; false; }
endef
$(foreach level,subarray rx_core,$(eval $(call abstract,$(level))))

view_name = $(1)$(if $(filter shift,$(2)),_shift)_$(3)

define view
build/$(1)/$(call view_name,$(1),$(2),$(3)).lib: build/$(1)/final.odb build/signoff/$(1).rc/report.json flow/common/views.tcl constraints/$(1)_$(2).sdc
	@if grep -n set_driving_cell constraints/$(1)_$(2).sdc; then echo "$$@: constraints/$(1)_$(2).sdc sets driving cells" >&2; false; fi
	VIEW_LIB_FILES="$$($(3)_VIEW_LIBS)" VIEW_SDC=constraints/$(1)_$(2).sdc VIEW_SPEF=build/signoff/$(1).rc/parasitics/$(4).spef \
	VIEW_NAME=$(call view_name,$(1),$(2),$(3)) VIEW=$$@ VIEW_BLOCK_LIBS="$(if $(filter rx_core,$(1)),build/subarray/$(call view_name,subarray,$(2),$(3)).lib)" \
	    $$(PNR) flow/common/views.tcl > build/$(1)/views_$(2)_$(3).log 2>&1 || { tail -20 build/$(1)/views_$(2)_$(3).log; false; }
endef
$(foreach level,subarray rx_core,$(foreach mode,func shift,$(foreach corner,$(VIEW_CORNERS),\
    $(eval $(call view,$(level),$(mode),$(firstword $(subst :, ,$(corner))),$(lastword $(subst :, ,$(corner))))))))

# the top's view of a corner and mode is written on the partition's
$(foreach mode,func shift,$(foreach corner,slow typ fast,\
    $(eval build/rx_core/$(call view_name,rx_core,$(mode),$(corner)).lib: build/subarray/$(call view_name,subarray,$(mode),$(corner)).lib)))

VIEWS := $(foreach level,subarray rx_core,build/$(level)/$(level).lef \
    $(foreach mode,func shift,$(foreach corner,slow typ fast,build/$(level)/$(call view_name,$(level),$(mode),$(corner)).lib)))
views: $(VIEWS)

layout-subarray: build/subarray/placed.def build/subarray/reports/summary.txt
layout-rx_core: build/rx_core/placed.def build/rx_core/reports/summary.txt
floorplan: build/subarray/floorplan.def build/rx_core/floorplan.def
place: layout-subarray layout-rx_core

# clock tree, repair after it and detailed placement
build/%/clock_tree.odb: build/%/placed.odb flow/common/spares.tcl flow/common/clock_tree.tcl flow/common/corners.tcl flow/common/reset_tree.tcl
	$(PNR) flow/common/clock_tree.tcl > build/$*/clock_tree.log 2>&1 || { tail -20 build/$*/clock_tree.log; false; }
	@grep -h "^clock tree:" build/$*/clock_tree.log

# global route, repair on its wires, antennas and fill
build/%/global_routing.odb: build/%/clock_tree.odb flow/common/spares.tcl flow/common/global_routing.tcl
	$(PNR) flow/common/global_routing.tcl > build/$*/global_routing.log 2>&1 || { tail -20 build/$*/global_routing.log; false; }
	@grep -h "^global routing:" build/$*/global_routing.log

build/%/detailed_routing.odb: build/%/global_routing.odb flow/common/spares.tcl flow/common/detailed_routing.tcl
	$(PNR) flow/common/detailed_routing.tcl > build/$*/detailed_routing.log 2>&1 || { tail -20 build/$*/detailed_routing.log; false; }
	@grep -h "^detailed routing:" build/$*/detailed_routing.log

# the routed wires extracted as sign-off extracts them: the kit's rules, the
# technology LEF's cut resistances, and each timing corner on its own
# capacitance (the maximum and minimum of sign-off's parasitics, 12% from
# nominal, as their headers give them). The router's own extraction read
# 8% more capacitance than this at the median net on release 1.5's
# partition, so the open extractor stands in for it (runs/correlation.rst).
EXTRACT = openroad -no_init -threads 4 -exit
RC_CORNERS = slow:1.12 fast:0.88

define extraction
build/%/$(1).spef: build/%/$(1).odb flow/common/extract.tcl
	DEF=build/$$*/$(1).def SPEF=$$@ RC_CORNERS="$$(RC_CORNERS)" $$(EXTRACT) flow/common/extract.tcl > build/$$*/extract_$(1).log 2>&1 \
	    || { tail -20 build/$$*/extract_$(1).log; false; }
	@grep -h "^extraction: [0-9]* nets" build/$$*/extract_$(1).log

build/%/$(1)_slow.spef build/%/$(1)_fast.spef: build/%/$(1).spef ;
endef
$(foreach stage,detailed_routing eco,$(eval $(call extraction,$(stage))))

# the estimates' layer values fitted to both levels' routed extraction; run
# by hand after a layout change, and committed
.PHONY: layer-rc
LAYER_RC_LAYOUTS = $(foreach level,subarray rx_core,build/$(level)/final.def:build/$(level)/final.spef)
LAYER_RC_LABEL = the routed layouts of commit $(shell git rev-parse --short HEAD)

layer-rc: flow/tech/fit_layer_rc.py
	@for layout in $(LAYER_RC_LAYOUTS); do \
	    for file in $${layout/:/ }; do test -f $$file || { echo "layer-rc: $$file is missing: route both levels first" >&2; exit 1; }; done; \
	done
	python3 flow/tech/fit_layer_rc.py --lef $(TECH_LEF) --corners "$(RC_CORNERS)" \
	    $(foreach layout,$(LAYER_RC_LAYOUTS),--layout $(layout)) --out flow/tech/layer_rc.tcl --label "$(LAYER_RC_LABEL)"

# spare module sites from each level's floorplan; run by hand after a
# floorplan change, and committed
.PHONY: spare-sites
spare-sites: build/subarray/floorplan.def build/rx_core/floorplan.def build/subarray/subarray.lef flow/common/spare_plan.py
	python3 flow/common/spare_plan.py --level subarray --floorplan build/subarray/floorplan.def \
	    $(foreach lef,$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS),--lef $(lef)) --out flow/subarray/spare_sites.tcl
	python3 flow/common/spare_plan.py --level rx_core --floorplan build/rx_core/floorplan.def \
	    $(foreach lef,$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) build/subarray/subarray.lef,--lef $(lef)) --out flow/rx_core/spare_sites.tcl

# repair of limits and setup on the extracted wires
build/%/eco.odb: build/%/detailed_routing.odb build/%/detailed_routing.spef flow/common/spares.tcl flow/common/eco.tcl flow/common/constraints.tcl
	$(PNR) flow/common/eco.tcl > build/$*/eco.log 2>&1 || { tail -20 build/$*/eco.log; false; }
	@grep -h "^eco:" build/$*/eco.log

build/%/eco.def: build/%/eco.odb ;


# final database, netlist and parasitics; the final layout is the repaired
# one, so its extraction is the repaired layout's
build/%/final.odb: build/%/eco.spef flow/common/spares.tcl flow/common/finish.tcl flow/common/constraints.tcl
	$(PNR) flow/common/finish.tcl > build/$*/finish.log 2>&1 || { tail -20 build/$*/finish.log; false; }
	@cmp -s <(grep -v '^DESIGN\|^#' build/$*/eco.def) <(grep -v '^DESIGN\|^#' build/$*/final.def) \
	    || { echo "build/$*/final.def differs from the extracted eco.def" >&2; false; }
	for corner in "" _slow _fast; do cp build/$*/eco$$corner.spef build/$*/final$$corner.spef; done
	@grep -h "^final:" build/$*/finish.log

build/%/final.def build/%/final.v build/%/final.spef build/%/final_slow.spef build/%/final_fast.spef: build/%/final.odb ;

# stream out, with the cells' and macros' own layouts; the reader takes a
# relative LEF path from the DEF's folder, so every path is absolute
build/%/final.gds: build/%/final.def flow/common/stream.py
	klayout -zz -r flow/common/stream.py -rd design_def=$< -rd output_gds=$@ -rd lefs="$(abspath $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) $(BLOCK_LEFS))" \
	    -rd layouts="$(abspath $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(ADDITIONAL_GDS) $(BLOCK_GDS))" \
	    -rd map=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map > build/$*/stream.log 2>&1 || { tail -20 build/$*/stream.log; false; }
	@grep -h "^stream:" build/$*/stream.log

route: build/subarray/final.def build/rx_core/final.def
gds: build/subarray/final.gds build/rx_core/final.gds

# sign-off's own outputs, which only make signoff writes
SIGNOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
signoff_outputs = $(foreach level,$(1),build/signoff/$(level)/report.json $(foreach corner,$(SIGNOFF_CORNERS),build/signoff/$(level)/parasitics/$(corner).spef))

$(call signoff_outputs,subarray rx_core subarray_160 rx_core_160):
	@echo "$@ is missing: make signoff first" >&2
	@false

# a check at grade GRADE reads that grade's sign-off runs; the 136 MHz
# grade keeps release 1.4's output names, and the 160 MHz grade's outputs
# carry its suffix, so that the two never overwrite each other
grade_suffix = $(if $(filter-out 136,$(1)),_$(1))
GRADE_SUFFIX := $(call grade_suffix,$(GRADE))
grade_signoff = build/signoff/$(1)$(GRADE_SUFFIX)

# flat timing across the hierarchy, on the sign-off runs' parasitics
FLAT_RUNS := $(foreach mode,func shift,$(foreach corner,slow_1p08V_125C fast_1p32V_m40C,$(mode):$(corner)))
FLAT_NAME = flat$(GRADE_SUFFIX)

# MODE, CORNER, REPORTS, NAME, SIGNOFF (the runs' suffix), LOG; shell variables
flat_session = \
	case $(2) in slow*) libs="$(SLOW_LIB_FILES)";; fast*) libs="$(FAST_LIB_FILES)";; esac; \
	MODE=$(1) CORNER=$(2) LIB_FILES="$$libs" REPORTS=$(3) NAME=$(4) \
	PARTITION_NETLIST=build/subarray/final.v TOP_NETLIST=build/rx_core/final.v \
	PARTITION_SPEF=build/signoff/subarray$(5)/parasitics/$(2).spef TOP_SPEF=build/signoff/rx_core$(5)/parasitics/$(2).spef \
	SIGNOFF_SDC=build/signoff/rx_core$(5)/timing/$(1)/$(2)/effective.sdc \
	    $(PNR) flow/checks/flat_timing.tcl > $(6) 2>&1

flat-timing: build/subarray/final.v build/rx_core/final.v flow/checks/flat_timing.tcl flow/checks/grade_clocks.tcl
	@failed=0; \
	for run in $(FLAT_RUNS); do \
	    mode=$${run%:*}; corner=$${run#*:}; log=build/rx_core/$(FLAT_NAME)_$${mode}_$$corner.log; \
	    { $(call flat_session,$$mode,$$corner,build/rx_core/reports,$(FLAT_NAME),$(GRADE_SUFFIX),$$log); } || failed=1; \
	    grep -h "^flat timing:" $$log || tail -3 $$log; \
	done; \
	exit $$failed

# the 160 MHz grade's flat timing must refuse the 136 MHz figures, and the
# other way round
FLAT_PROBE = build/flat_timing_probe
.PHONY: flat-timing-probe

flat-timing-probe: build/subarray/final.v build/rx_core/final.v flow/checks/flat_timing.tcl flow/checks/grade_clocks.tcl \
    $(call signoff_outputs,rx_core rx_core_160)
	@mkdir -p $(FLAT_PROBE)
	export $(GRADE_136); $(call flat_session,func,slow_1p08V_125C,$(FLAT_PROBE),probe_136,_160,$(FLAT_PROBE)/figures_136.log); test $$? -eq 1
	grep "^flat timing: clk_core period 7.3520 ns, sign-off's run 6.2500 ns" $(FLAT_PROBE)/figures_136.log
	export $(GRADE_160); $(call flat_session,func,fast_1p32V_m40C,$(FLAT_PROBE),probe_160,,$(FLAT_PROBE)/figures_160.log); test $$? -eq 1
	grep "^flat timing: clk_core period 6.2500 ns, sign-off's run 7.3520 ns" $(FLAT_PROBE)/figures_160.log
	@echo "flat timing probe: each grade refused the other's figures"

# the setup bound must refuse a flat setup between 0 and +0.100 ns: the clock
# uncertainty is raised until the func session's setup reads +0.050 ns
.PHONY: flat-bound-probe

flat-bound-probe: build/subarray/final.v build/rx_core/final.v flow/checks/flat_timing.tcl flow/checks/grade_clocks.tcl \
    $(call signoff_outputs,rx_core$(GRADE_SUFFIX))
	@mkdir -p $(FLAT_PROBE)
	$(call flat_session,func,slow_1p08V_125C,$(FLAT_PROBE),bound_base$(GRADE_SUFFIX),$(GRADE_SUFFIX),$(FLAT_PROBE)/bound_base$(GRADE_SUFFIX).log)
	setup=$$(sed -n 's/^flat timing: func slow_1p08V_125C setup \([-0-9.]*\) ns.*/\1/p' $(FLAT_PROBE)/bound_base$(GRADE_SUFFIX).log); \
	test -n "$$setup"; \
	export CORE_SETUP_UNCERTAINTY_NS=$$(python3 -c "print(round($$CORE_SETUP_UNCERTAINTY_NS + $$setup - 0.050, 4))"); \
	$(call flat_session,func,slow_1p08V_125C,$(FLAT_PROBE),bound$(GRADE_SUFFIX),$(GRADE_SUFFIX),$(FLAT_PROBE)/bound$(GRADE_SUFFIX).log); test $$? -eq 1
	grep "^flat timing: func slow_1p08V_125C setup 0.050 ns" $(FLAT_PROBE)/bound$(GRADE_SUFFIX).log
	grep "^flat timing: func slow_1p08V_125C fails its bounds of setup +0.100 ns and hold 0" $(FLAT_PROBE)/bound$(GRADE_SUFFIX).log
	@echo "flat bound probe: a flat setup of +0.050 ns was refused"

# hold slack of the routed level at the fast corner, on the parasitics of the
# stages that repair hold and on both extractions, against sign-off's endpoint
# by endpoint, and for the top against flat timing's port paths too
.PHONY: hold-difference hold-difference-probe
HOLD_SIGNOFF = build/signoff
HOLD_FLAT = build/rx_core/reports/flat_func_fast_1p32V_m40C_hold.rpt
hold_sessions = placement global_routing extracted:build/$(1)/final_fast.spef signoff:$(HOLD_SIGNOFF)/$(1)/parasitics/fast_1p32V_m40C.spef

build/%/hold_difference.txt: build/%/final.odb build/%/final_fast.spef flow/checks/hold_slack.tcl flow/checks/hold_difference.py
	@mkdir -p build/$*/hold_slack
	@for session in $(call hold_sessions,$*); do \
	    name=$${session%%:*}; parasitics=$${session#*:}; \
	    DATABASE=build/$*/final.odb PARASITICS=$$parasitics RESULT=build/$*/hold_slack/$$name.tsv PORT_RESULT=build/$*/hold_slack/$${name}_ports.tsv \
	        $(PNR) flow/checks/hold_slack.tcl > build/$*/hold_slack/$$name.log 2>&1 || { tail -5 build/$*/hold_slack/$$name.log; exit 1; }; \
	    grep -h "^hold slack:" build/$*/hold_slack/$$name.log; \
	done
	python3 flow/checks/hold_difference.py --signoff $(HOLD_SIGNOFF)/$*/timing/func/fast_1p32V_m40C/sta.tsv \
	    $(foreach session,$(call hold_sessions,$*),build/$*/hold_slack/$(firstword $(subst :, ,$(session))).tsv) > $@.run
	$(if $(filter rx_core,$*),python3 flow/checks/hold_difference.py --flat $(HOLD_FLAT) --windows inf \
	    $(foreach session,$(call hold_sessions,$*),build/$*/hold_slack/$(firstword $(subst :, ,$(session)))_ports.tsv) >> $@.run)
	mv $@.run $@
	@cat $@

hold-difference: build/subarray/hold_difference.txt build/rx_core/hold_difference.txt

# the comparison must refuse a router line that it cannot read and a
# sign-off report without hold slack
HOLD_PROBE = build/hold_difference_probe

hold-difference-probe: build/subarray/hold_difference.txt flow/checks/hold_difference.py
	@mkdir -p $(HOLD_PROBE)
	sed '2s/\t[-0-9.]*\t/\t\t/' build/subarray/hold_slack/extracted.tsv > $(HOLD_PROBE)/garbled.tsv
	python3 flow/checks/hold_difference.py --signoff $(HOLD_SIGNOFF)/subarray/timing/func/fast_1p32V_m40C/sta.tsv $(HOLD_PROBE)/garbled.tsv \
	    2> $(HOLD_PROBE)/garbled.err; test $$? -eq 2
	grep "garbled.tsv:2: unparsed slack" $(HOLD_PROBE)/garbled.err
	grep -v "hold" $(HOLD_SIGNOFF)/subarray/timing/func/fast_1p32V_m40C/sta.tsv > $(HOLD_PROBE)/no_hold.tsv
	python3 flow/checks/hold_difference.py --signoff $(HOLD_PROBE)/no_hold.tsv build/subarray/hold_slack/extracted.tsv \
	    2> $(HOLD_PROBE)/no_hold.err; test $$? -eq 2
	grep "no hold slack" $(HOLD_PROBE)/no_hold.err

# failing setup endpoints at 6.25 ns by timing class, from the 160 MHz
# sign-off runs and flat timing at that grade (make flat-timing GRADE=160),
# which make signoff runs after the 160 MHz flat timing
.PHONY: timing-classes timing-classes-probe
CLASSES_SIGNOFF = build/signoff
CLASSES_FLAT = build/rx_core/reports/flat_160_func_slow_1p08V_125C_endpoints.tsv
CLASSES_PERIOD := $(patsubst CORE_PERIOD_NS=%,%,$(filter CORE_PERIOD_NS=%,$(GRADE_160)))
CLASSES_STA = $(CLASSES_SIGNOFF)/$(1)_160/timing/func/slow_1p08V_125C/sta.tsv
TIMING_CLASSES = python3 flow/checks/timing_classes.py --period $(CLASSES_PERIOD)

timing-classes: flow/checks/timing_classes.py
	@mkdir -p build
	@set -o pipefail; $(TIMING_CLASSES) --partition $(call CLASSES_STA,subarray) --top $(call CLASSES_STA,rx_core) --flat $(CLASSES_FLAT) \
	    --list build/timing_classes.tsv | tee build/timing_classes.txt

# the classes must refuse a garbled sign-off row, a flat list cut short and
# a run timed at the other grade
CLASSES_PROBE = build/timing_classes_probe

timing-classes-probe: flow/checks/timing_classes.py
	@mkdir -p $(CLASSES_PROBE)
	awk -F'\t' -v OFS='\t' '$$1 == "slack" && $$3 == "setup" && !done { $$5 = "-0.1x"; done = 1 } 1' $(call CLASSES_STA,subarray) > $(CLASSES_PROBE)/garbled.tsv
	$(TIMING_CLASSES) --partition $(CLASSES_PROBE)/garbled.tsv 2> $(CLASSES_PROBE)/garbled.err > /dev/null; test $$? -eq 2
	grep "garbled.tsv:[0-9]*: unparsed slack" $(CLASSES_PROBE)/garbled.err
	grep -v "^end" $(CLASSES_FLAT) > $(CLASSES_PROBE)/cut_short.tsv
	$(TIMING_CLASSES) --flat $(CLASSES_PROBE)/cut_short.tsv 2> $(CLASSES_PROBE)/cut_short.err > /dev/null; test $$? -eq 2
	grep "cut_short.tsv: no end line" $(CLASSES_PROBE)/cut_short.err
	python3 flow/checks/timing_classes.py --period 7.352 --top $(call CLASSES_STA,rx_core) 2> $(CLASSES_PROBE)/grade.err > /dev/null; test $$? -eq 2
	grep "clk_core timed at 6.25 ns, not 7.352 ns" $(CLASSES_PROBE)/grade.err
	@echo "timing classes probe: every bad input refused"

# every clock gate's enable against its check at the slow corner, with the
# clock tree's own arrival, and its test enable from scan_en; the spare gates
# of the level's spares record held by their own modules instead
.PHONY: gate-checks gate-checks-probe
GATE_BUILD = build
GATE_SIGNOFF = $(GATE_BUILD)/signoff
# LEVEL, DATABASE, SPEF, SDC, LOG, where given sign-off's constraints whose
# clocks the session must have, and a spares record other than the level's
gate_check = LEVEL=$(1) DATABASE=$(2) SPEF=$(3) SDC_FILES="$(or $(4),constraints/$(1)_func.sdc) constraints/$(1)_drivers.sdc" \
	SPARES=$(or $(strip $(7)),$(GATE_BUILD)/$(1)/spares.csv) \
	$(if $(strip $(6)),SIGNOFF_SDC=$(strip $(6))) \
	LIB_FILES="$(SLOW_LIB_FILES) $(if $(filter rx_core,$(1)),$(GATE_BUILD)/subarray/subarray_slow.lib)" \
	    $(PNR) flow/checks/gate_checks.tcl > $(5) 2>&1

gate_runs = $(GATE_SIGNOFF)/$(1)$(GRADE_SUFFIX)
gate_check_level = \
	{ $(call gate_check,$(1),$(GATE_BUILD)/$(1)/final.odb,$(gate_runs)/parasitics/slow_1p08V_125C.spef,,build/$(1)/gate_checks$(GRADE_SUFFIX).log,\
	      $(gate_runs)/timing/func/slow_1p08V_125C/effective.sdc) || failed=1; \
	  grep -h "^FAIL\|^gate checks" build/$(1)/gate_checks$(GRADE_SUFFIX).log || tail -3 build/$(1)/gate_checks$(GRADE_SUFFIX).log; };

gate-checks: $(GATE_BUILD)/subarray/final.odb $(GATE_BUILD)/rx_core/final.odb $(GATE_BUILD)/subarray/subarray_slow.lib flow/checks/gate_checks.tcl \
    flow/checks/grade_clocks.tcl
	@mkdir -p build/subarray build/rx_core; failed=0; \
	$(call gate_check_level,subarray) \
	$(call gate_check_level,rx_core) \
	exit $$failed

# the check must fail on a gate whose test enable is tied low, a functional
# gate's enable on a tie, spare gates' enables off their own modules,
# a spares record that is missing, cut or not the database's, on the
# partition's gates against a 3 ns clock, and at 160 MHz on the 136 MHz figures
GATE_PROBE = build/gate_checks_probe
GATE_PROBE_160 = $(GATE_SIGNOFF)/subarray_160
GATE_PROBE_SPEF = $(GATE_SIGNOFF)/subarray/parasitics/slow_1p08V_125C.spef
GATE_PROBE_SPARES = $(GATE_BUILD)/subarray/spares.csv

gate-checks-probe: $(GATE_BUILD)/subarray/final.odb flow/checks/gate_checks.tcl tests/gates/tie_test_enable.tcl tests/gates/tie_gate_enable.tcl \
    tests/gates/move_spare_enables.tcl
	@mkdir -p $(GATE_PROBE)
	DATABASE=$(GATE_BUILD)/subarray/final.odb PROBE=$(GATE_PROBE)/tied.odb $(PNR) tests/gates/tie_test_enable.tcl > $(GATE_PROBE)/tie.log 2>&1
	$(call gate_check,subarray,$(GATE_PROBE)/tied.odb,$(GATE_PROBE_SPEF),,$(GATE_PROBE)/tied.log); test $$? -ne 0
	grep "^FAIL.*test enable tied by sg13g2_tielo (test enable not from scan_en)" $(GATE_PROBE)/tied.log
	DATABASE=$(GATE_BUILD)/subarray/final.odb PROBE=$(GATE_PROBE)/tied_enable.odb $(PNR) tests/gates/tie_gate_enable.tcl > $(GATE_PROBE)/tie_enable.log 2>&1
	$(call gate_check,subarray,$(GATE_PROBE)/tied_enable.odb,$(GATE_PROBE_SPEF),,$(GATE_PROBE)/tied_enable.log); test $$? -ne 0
	grep "^FAIL.*(enable tied by sg13g2_tielo)" $(GATE_PROBE)/tied_enable.log
	DATABASE=$(GATE_BUILD)/subarray/final.odb PROBE=$(GATE_PROBE)/spares_moved.odb $(PNR) tests/gates/move_spare_enables.tcl > $(GATE_PROBE)/move.log 2>&1
	$(call gate_check,subarray,$(GATE_PROBE)/spares_moved.odb,$(GATE_PROBE_SPEF),,$(GATE_PROBE)/spares_moved.log); test $$? -ne 0
	grep "^FAIL.*spare spare_0_gate .*(enable from sg13g2_tiehi spare_1_tiehi0, not a tie or the first flop of spare_0)" $(GATE_PROBE)/spares_moved.log
	grep "^FAIL.*spare spare_2_gate .*(enable from sg13g2_[a-z0-9_]* [^ ]*, not a tie or the first flop of spare_2)" $(GATE_PROBE)/spares_moved.log
	$(call gate_check,subarray,$(GATE_BUILD)/subarray/final.odb,$(GATE_PROBE_SPEF),,$(GATE_PROBE)/no_spares.log,,$(GATE_PROBE)/missing.csv); test $$? -ne 0
	grep "^gate checks: spares record $(GATE_PROBE)/missing.csv is missing" $(GATE_PROBE)/no_spares.log
	sed '3s/,[^,]*$$//' $(GATE_PROBE_SPARES) > $(GATE_PROBE)/cut.csv
	$(call gate_check,subarray,$(GATE_BUILD)/subarray/final.odb,$(GATE_PROBE_SPEF),,$(GATE_PROBE)/cut.log,,$(GATE_PROBE)/cut.csv); test $$? -ne 0
	grep "^gate checks: $(GATE_PROBE)/cut.csv line 3 not read" $(GATE_PROBE)/cut.log
	{ grep -v "^spare_1_gate," $(GATE_PROBE_SPARES); grep "^spare_0_gate," $(GATE_PROBE_SPARES) | sed "s/spare_0_/spare_99_/g; s/,spare_0,/,spare_99,/"; } > $(GATE_PROBE)/other.csv
	$(call gate_check,subarray,$(GATE_BUILD)/subarray/final.odb,$(GATE_PROBE_SPEF),,$(GATE_PROBE)/other.log,,$(GATE_PROBE)/other.csv); test $$? -ne 0
	grep "^FAIL  subarray: spare spare_1_gate is not in $(GATE_PROBE)/other.csv" $(GATE_PROBE)/other.log
	grep "^FAIL  subarray: spare spare_99_gate of $(GATE_PROBE)/other.csv is missing from the database" $(GATE_PROBE)/other.log
	CORE_PERIOD_NS=3.0 $(call gate_check,subarray,$(GATE_BUILD)/subarray/final.odb,$(GATE_PROBE_SPEF),,$(GATE_PROBE)/fast_clock.log); test $$? -ne 0
	grep -m3 "^FAIL.*(enable misses its check)" $(GATE_PROBE)/fast_clock.log
	export $(GRADE_136); $(call gate_check,subarray,$(GATE_BUILD)/subarray/final.odb,$(GATE_PROBE_160)/parasitics/slow_1p08V_125C.spef,,$(GATE_PROBE)/figures_136.log,$(GATE_PROBE_160)/timing/func/slow_1p08V_125C/effective.sdc); test $$? -eq 1
	grep "^gate checks: clk_core period 7.3520 ns, sign-off's run 6.2500 ns" $(GATE_PROBE)/figures_136.log

# the ID's revision field from tie cells of its own, one a bit, each read
# by the register file's read mux
.PHONY: revision-cells revision-cells-probe

revision-cells: build/rx_core/synth.v build/rx_core/final.v flow/checks/revision_cells.py
	for netlist in $(filter %.v,$^); do python3 flow/checks/revision_cells.py $$netlist || exit 1; done

# the check must fail on a revision cell of the other polarity, on a missing
# one and on one whose output is left open
REVISION_PROBE = build/revision_cells_probe
revision_cell = \\u_core_regs\.u_revision\.g_bit\[$(1)\]\.g_tie\.u_cell

revision-cells-probe: build/rx_core/final.v flow/checks/revision_cells.py
	@mkdir -p $(REVISION_PROBE)
	sed -z 's/sg13g2_tielo\(\s*$(call revision_cell,1)\s*(\s*\.\)L_LO/sg13g2_tiehi\1L_HI/' $< > $(REVISION_PROBE)/swapped.v
	python3 flow/checks/revision_cells.py $(REVISION_PROBE)/swapped.v > $(REVISION_PROBE)/swapped.log; test $$? -eq 1
	grep "the field reads 0x03, not 0x01" $(REVISION_PROBE)/swapped.log
	sed -z 's/sg13g2_tielo\s*$(call revision_cell,3)\s*([^;]*;//' $< > $(REVISION_PROBE)/removed.v
	python3 flow/checks/revision_cells.py $(REVISION_PROBE)/removed.v > $(REVISION_PROBE)/removed.log; test $$? -eq 1
	grep "bit 11: no cell" $(REVISION_PROBE)/removed.log
	sed -z 's/\($(call revision_cell,4)\s*(\s*\.L_LO(\)[^)]*/\1revision_probe_open/' $< > $(REVISION_PROBE)/open.v
	python3 flow/checks/revision_cells.py $(REVISION_PROBE)/open.v > $(REVISION_PROBE)/open.log; test $$? -eq 1
	grep "bit 12: net revision_probe_open is left open" $(REVISION_PROBE)/open.log
	@echo "revision cells probe: every bad netlist refused"

# the top timed through the partition's views against flat timing, pin by
# pin on the partition's boundary, on sign-off's parasitics; the views must
# be written on the same extraction as sign-off's
VIEW_CHECK_RUNS := $(foreach mode,func shift,$(foreach corner,slow:slow_1p08V_125C fast:fast_1p32V_m40C,$(mode):$(corner)))
VIEW_BOUND = 0.025
VIEW_CHECK = build/rx_core/view_check$(GRADE_SUFFIX)

# MODE, CORNER NAME, CORNER, VIEW, CONTEXT; the sessions of one grade read its sign-off runs
view_check_run = \
	LIB_FILES="$($(2)_VIEW_LIBS)" MODE=$(1) CORNER=$(3) PARTITION_NETLIST=build/subarray/final.v TOP_NETLIST=build/rx_core/final.v \
	TOP_SPEF=$(call grade_signoff,rx_core)/parasitics/$(3).spef PARTITION_SPEF=$(call grade_signoff,subarray)/parasitics/$(3).spef \
	SIGNOFF_SDC=$(call grade_signoff,rx_core)/timing/$(1)/$(3)/effective.sdc \
	PARTITION_VIEW=$(4) CONTEXT=$(5) RESULT=$(VIEW_CHECK)/$(5)_$(1)_$(2).tsv \
	    $(PNR) flow/checks/view_check.tcl > $(VIEW_CHECK)/$(5)_$(1)_$(2).log 2>&1

view-check: build/subarray/final.v build/rx_core/final.v flow/checks/view_check.tcl flow/checks/view_compare.py flow/checks/grade_clocks.tcl \
    $(foreach mode,func shift,$(foreach corner,slow fast,build/subarray/$(call view_name,subarray,$(mode),$(corner)).lib))
	@mkdir -p $(VIEW_CHECK)
	@set -o pipefail; failed=0; \
	for corner in slow_1p08V_125C fast_1p32V_m40C; do \
	    cmp -s <(grep -v '^\*DATE' build/signoff/subarray.rc/parasitics/$$corner.spef) <(grep -v '^\*DATE' $(call grade_signoff,subarray)/parasitics/$$corner.spef) \
	        || { echo "view check: the views' extraction at $$corner is not sign-off's"; failed=1; }; \
	done; \
	$(foreach run,$(VIEW_CHECK_RUNS),$(call view_check_one,$(subst :, ,$(run)))) \
	exit $$failed

view_check_one = $(call view_check_pair,$(word 1,$(1)),$(word 2,$(1)),$(word 3,$(1)))
view_check_pair = \
	{ $(call view_check_run,$(1),$(2),$(3),,flat) && \
	  $(call view_check_run,$(1),$(2),$(3),build/subarray/$(call view_name,subarray,$(1),$(2)).lib,views) && \
	  python3 flow/checks/view_compare.py --flat $(VIEW_CHECK)/flat_$(1)_$(2).tsv --views $(VIEW_CHECK)/views_$(1)_$(2).tsv \
	      --bound $(VIEW_BOUND) --label "$(1) $(3)" --table $(VIEW_CHECK)/difference_$(1)_$(2).tsv | grep -v " (ok)"; \
	} || failed=1;

# the check must fail on a slow view written on the nominal extraction,
# without the slow corner's capacitance
build/view_probe/subarray_slow.lib: build/subarray/final.odb build/subarray/final.spef flow/common/views.tcl constraints/subarray_func.sdc
	@mkdir -p $(@D)
	OUT=build/subarray BLOCK_LEFS= VIEW_LIB_FILES="$(SLOW_LIB_FILES)" VIEW_SDC=constraints/subarray_func.sdc VIEW_SPEF=build/subarray/final.spef \
	VIEW_NAME=subarray_slow VIEW=$@ VIEW_BLOCK_LIBS= $(PNR) flow/common/views.tcl > build/view_probe/views.log 2>&1

view-probe: build/view_probe/subarray_slow.lib build/rx_core/final.v flow/checks/view_check.tcl flow/checks/view_compare.py
	@mkdir -p $(VIEW_CHECK)
	$(call view_check_run,func,slow,slow_1p08V_125C,,flat)
	$(call view_check_run,func,slow,slow_1p08V_125C,build/view_probe/subarray_slow.lib,probe)
	python3 flow/checks/view_compare.py --flat $(VIEW_CHECK)/flat_func_slow.tsv --views $(VIEW_CHECK)/probe_func_slow.tsv \
	    --bound $(VIEW_BOUND) --label "probe func slow_1p08V_125C" | grep -v FAIL; test $${PIPESTATUS[0]} -eq 1

# a grade's view check must refuse the other grade's figures: the probe
# runs with the figures of the grade that GRADE does not name
view-grade-probe: VIEW_CHECK = build/view_grade_probe$(GRADE_SUFFIX)

view-grade-probe: build/rx_core/final.v flow/checks/view_check.tcl flow/checks/grade_clocks.tcl $(call signoff_outputs,rx_core$(GRADE_SUFFIX))
	@mkdir -p $(VIEW_CHECK)
	export $(GRADE_$(filter-out $(GRADE),$(GRADES))); $(call view_check_run,func,slow,slow_1p08V_125C,,flat); test $$? -eq 1
	grep "^view check: clk_core period [0-9.]* ns, sign-off's run [0-9.]* ns" $(VIEW_CHECK)/flat_func_slow.log
	@echo "view grade probe: the $(GRADE) MHz view check refused the other grade's figures"

# insertion delays and port budget slacks of the integration notes, from the
# sign-off run; sign-off lists the worst path of each endpoint only, so every
# port is also timed alone on sign-off's extraction and constraints
.PHONY: integration-tables integration-probe
INTEGRATION_RUN = commit $(shell git rev-parse --short HEAD)
INTEGRATION_CORNERS := slow:slow_1p08V_125C:max fast:fast_1p32V_m40C:min
# each grade's port sessions in a folder of its own, build/integration at 136 MHz
integration_folder = build/integration$(call grade_suffix,$(1))
INTEGRATION_SESSIONS := $(foreach grade,$(GRADES),$(foreach level,subarray rx_core,$(foreach corner,$(INTEGRATION_CORNERS),\
    $(call integration_folder,$(grade))/$(level)_$(word 2,$(subst :, ,$(corner))).tsv)))
INTEGRATION_TABLES = python3 flow/checks/integration_tables.py --signoff build/signoff $(foreach grade,$(GRADES),--grade $(grade):$(call integration_folder,$(grade)))

# LEVEL, CORNER NAME, CORNER, SIDE, FOLDER, suffix of the grade's sign-off runs
define port_session
$(5)/$(1)_$(3).tsv: build/signoff/$(1)$(6)/report.json flow/checks/port_slack.tcl
	@mkdir -p $$(@D)
	SIDE=$(4) LIB_FILES="$$($(2)_VIEW_LIBS) $(if $(filter rx_core,$(1)),build/subarray/subarray_$(2).lib)" DATABASE=build/$(1)/final.odb \
	SDC=build/signoff/$(1)$(6)/timing/func/$(3)/effective.sdc SPEF=build/signoff/$(1)$(6)/parasitics/$(3).spef RESULT=$$@ \
	    $$(PNR) flow/checks/port_slack.tcl > $(5)/$(1)_$(3).log 2>&1 || { tail -20 $(5)/$(1)_$(3).log; false; }
endef
$(foreach grade,$(GRADES),$(foreach level,subarray rx_core,$(foreach corner,$(INTEGRATION_CORNERS),\
    $(eval $(call port_session,$(level),$(word 1,$(subst :, ,$(corner))),$(word 2,$(subst :, ,$(corner))),$(word 3,$(subst :, ,$(corner))),\
        $(call integration_folder,$(grade)),$(call grade_suffix,$(grade)))))))

integration-tables: $(INTEGRATION_SESSIONS) flow/checks/integration_tables.py flow/checks/power_grades.py
	$(INTEGRATION_TABLES) --run "$(INTEGRATION_RUN)" --clocks doc/integration/clocks.rst --ports doc/integration/ports.rst --power doc/integration/power.rst

# the generator must refuse a missing sign-off report, a session line that it
# cannot read and a port group without a figure
INTEGRATION_PROBE = build/integration_probe
INTEGRATION_PROBE_TABLES = python3 flow/checks/integration_tables.py --run probe --clocks $(INTEGRATION_PROBE)/clocks.rst --ports $(INTEGRATION_PROBE)/ports.rst \
    --power $(INTEGRATION_PROBE)/power.rst
INTEGRATION_GRADES = $(foreach grade,$(GRADES),--grade $(grade):$(1)$(call grade_suffix,$(grade)))

integration-probe: $(INTEGRATION_SESSIONS) flow/checks/integration_tables.py
	rm -rf $(INTEGRATION_PROBE)
	$(foreach grade,$(GRADES),mkdir -p $(INTEGRATION_PROBE)/garbled$(call grade_suffix,$(grade)) $(INTEGRATION_PROBE)/missing$(call grade_suffix,$(grade)); \
	    cp $(call integration_folder,$(grade))/*.tsv $(INTEGRATION_PROBE)/garbled$(call grade_suffix,$(grade)); \
	    cp $(call integration_folder,$(grade))/*.tsv $(INTEGRATION_PROBE)/missing$(call grade_suffix,$(grade));)
	$(INTEGRATION_PROBE_TABLES) --signoff $(INTEGRATION_PROBE)/no_signoff $(call INTEGRATION_GRADES,build/integration) 2> $(INTEGRATION_PROBE)/report.err; \
	    test $$? -eq 2 && grep "report.json" $(INTEGRATION_PROBE)/report.err
	sed -i '3s/\t/ /2' $(INTEGRATION_PROBE)/garbled/subarray_fast_1p32V_m40C.tsv
	$(INTEGRATION_PROBE_TABLES) --signoff build/signoff $(call INTEGRATION_GRADES,$(INTEGRATION_PROBE)/garbled) 2> $(INTEGRATION_PROBE)/garbled.err; \
	    test $$? -eq 2 && grep "unparsed line" $(INTEGRATION_PROBE)/garbled.err
	grep -Pv '^port\tdm_' build/integration_160/rx_core_slow_1p08V_125C.tsv > $(INTEGRATION_PROBE)/missing_160/rx_core_slow_1p08V_125C.tsv
	$(INTEGRATION_PROBE_TABLES) --signoff build/signoff $(call INTEGRATION_GRADES,$(INTEGRATION_PROBE)/missing) 2> $(INTEGRATION_PROBE)/missing.err; \
	    test $$? -eq 2 && grep "no top port matches" $(INTEGRATION_PROBE)/missing.err
	mkdir -p $(INTEGRATION_PROBE)/arrival/signoff/rx_core_160/timing/func/slow_1p08V_125C
	for run in subarray rx_core subarray_160; do ln -s $(abspath build/signoff)/$$run $(INTEGRATION_PROBE)/arrival/signoff/$$run; done
	for entry in report.json parasitics timing/shift timing/func/typ_1p20V_25C timing/func/fast_1p32V_m40C timing/func/slow_1p08V_125C/effective.sdc; do \
	    ln -s $(abspath build/signoff)/rx_core_160/$$entry $(INTEGRATION_PROBE)/arrival/signoff/rx_core_160/$$entry; \
	done
	awk -F'\t' -v OFS='\t' '$$1 == "sink" && $$2 == "clk_core" { $$4 += 0.01 } 1' build/signoff/rx_core_160/timing/func/slow_1p08V_125C/sta.tsv \
	    > $(INTEGRATION_PROBE)/arrival/signoff/rx_core_160/timing/func/slow_1p08V_125C/sta.tsv
	$(INTEGRATION_PROBE_TABLES) --signoff $(INTEGRATION_PROBE)/arrival/signoff $(call INTEGRATION_GRADES,build/integration) 2> $(INTEGRATION_PROBE)/arrival.err; \
	    test $$? -eq 2 && grep "rx_core clk_core at slow_1p08V_125C: insertion delays differ between the grades' runs" $(INTEGRATION_PROBE)/arrival.err
	@test ! -e $(INTEGRATION_PROBE)/ports.rst -a ! -e $(INTEGRATION_PROBE)/power.rst
	@echo "integration probe: every bad input refused"

# routed netlist with supply pins, every cell kept, as the GDS has them
build/%/final_power.v: build/%/final.odb flow/common/handoff_netlist.tcl
	DATABASE=$< NETLIST=$@ $(PNR) flow/common/handoff_netlist.tcl > build/$*/handoff_netlist.log 2>&1 || { tail -20 build/$*/handoff_netlist.log; false; }

# each mode's constraints at each grade, written out by the router for the
# hand-off; the grade's figures are set on the command, since every target
# in a level's build folder exports the layout grade's

define handoff_sdc
build/$(1)/handoff_$(2)_$(3).sdc: build/$(1)/final.odb flow/common/handoff_sdc.tcl flow/checks/grade_clocks.tcl constraints/grades.mk \
    constraints/$(1)_$(2).sdc constraints/$(1)_drivers.sdc build/signoff/$(1)$(4)/parasitics/slow_1p08V_125C.spef \
    $(if $(filter rx_core,$(1)),build/subarray/subarray_slow.lib)
	$(GRADE_$(3)) MODE_SDC_FILES="constraints/$(1)_$(2).sdc constraints/$(1)_drivers.sdc" SDC_OUT=$$@ \
	SDC_SPEF=build/signoff/$(1)$(4)/parasitics/slow_1p08V_125C.spef SIGNOFF_SDC=build/signoff/$(1)$(4)/timing/$(2)/slow_1p08V_125C/effective.sdc \
	VIEW_BLOCK_LIBS="$(if $(filter rx_core,$(1)),build/subarray/subarray_slow.lib)" \
	    $$(PNR) flow/common/handoff_sdc.tcl > build/$(1)/handoff_$(2)_$(3)_sdc.log 2>&1 || { tail -20 build/$(1)/handoff_$(2)_$(3)_sdc.log; false; }
endef
$(foreach level,subarray rx_core,$(foreach mode,func shift,$(foreach grade,$(GRADES),\
    $(eval $(call handoff_sdc,$(level),$(mode),$(grade),$(call grade_suffix,$(grade)))))))

# a hand-off constraint file must refuse the other grade's period
.PHONY: handoff-sdc-probe
HANDOFF_SDC_PROBE = build/handoff_sdc_probe

handoff-sdc-probe: build/subarray/final.odb build/subarray/handoff_func_160.sdc flow/common/handoff_sdc.tcl flow/checks/grade_clocks.tcl $(call signoff_outputs,subarray_160)
	@mkdir -p $(HANDOFF_SDC_PROBE)
	$(GRADE_136) MODE_SDC_FILES="constraints/subarray_func.sdc constraints/subarray_drivers.sdc" SDC_OUT=$(HANDOFF_SDC_PROBE)/subarray_func_160.sdc OUT=build/subarray \
	SDC_SPEF=build/signoff/subarray_160/parasitics/slow_1p08V_125C.spef SIGNOFF_SDC=build/signoff/subarray_160/timing/func/slow_1p08V_125C/effective.sdc VIEW_BLOCK_LIBS= \
	    $(PNR) flow/common/handoff_sdc.tcl > $(HANDOFF_SDC_PROBE)/period.log 2>&1; test $$? -eq 1
	grep "^handoff sdc: clk_core period 7.3520 ns, sign-off's run 6.2500 ns" $(HANDOFF_SDC_PROBE)/period.log
	test ! -e $(HANDOFF_SDC_PROBE)/subarray_func_160.sdc
	grep -v '^set_max_transition' build/subarray/handoff_func_160.sdc > $(HANDOFF_SDC_PROBE)/no_slew_limit.sdc
	{ $(call sdc_slew_limit,$(HANDOFF_SDC_PROBE)/no_slew_limit.sdc); } 2> $(HANDOFF_SDC_PROBE)/no_slew_limit.err; test $$? -ne 0
	grep "no_slew_limit.sdc has no slew limit" $(HANDOFF_SDC_PROBE)/no_slew_limit.err
	@echo "handoff sdc probe: the 160 MHz constraints refused the 136 MHz period, and a file without the slew limit was refused"

# hand-off of both levels, named with the release that it carries
# the parasitics are sign-off's own extraction, and every input of each
# level's sign-off run must be unchanged, so that the parasitics and the
# partition's views are those that were signed off
HANDOFF := build/handoff
HANDOFF_RELEASE := 1.8
HANDOFF_CORNERS := slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C
HANDOFF_RUNS := subarray rx_core subarray_160 rx_core_160
HANDOFF_SIGNOFF := $(call signoff_outputs,$(HANDOFF_RUNS))
HANDOFF_SDCS := $(foreach level,subarray rx_core,$(foreach mode,func shift,$(foreach grade,$(GRADES),build/$(level)/handoff_$(mode)_$(grade).sdc)))

# every hand-off constraint file carries the specification's slew limit
sdc_slew_limit = grep -q '^set_max_transition 0.8000 \[current_design\]$$' $(1) || { echo "handoff: $(1) has no slew limit of 0.8 ns" >&2; false; }

# one layout of each level is signed off at both grades, so both grades'
# runs must have extracted the same parasitics as the views
handoff: $(VIEWS) $(HANDOFF_SIGNOFF) $(HANDOFF_SDCS) $(foreach level,subarray rx_core,build/$(level)/final.gds build/$(level)/final.v build/$(level)/final_power.v build/scan/final/$(level).stil build/scan/final/$(level)_cells.csv) \
    flow/checks/spare_table.py
	@for run in $(HANDOFF_RUNS); do \
	    jq -r '.inputs | to_entries[] | "\(.value)  \(.key)"' build/signoff/$$run/report.json | sha256sum --quiet -c - \
	        || { echo "handoff: the inputs of $$run changed after its sign-off run" >&2; exit 1; }; \
	    level=$${run%_160}; \
	    for corner in $(HANDOFF_CORNERS); do \
	        cmp -s <(grep -v '^\*DATE' build/signoff/$$level.rc/parasitics/$${corner#*:}.spef) <(grep -v '^\*DATE' build/signoff/$$run/parasitics/$${corner#*:}.spef) \
	            || { echo "handoff: the views of $$level at $${corner#*:} are not on the extraction of $$run" >&2; exit 1; }; \
	    done; \
	done
	rm -rf $(HANDOFF) build/spares
	mkdir -p $(HANDOFF)
	$(MAKE) --no-print-directory spare-tables SPARE_TABLES=build/spares
	@set -e; commit=$$(git rev-parse HEAD); \
	if [ -n "$$(git status --porcelain --untracked-files=no -- . ':!runs/signoff.csv')" ]; then commit="$$commit dirty"; fi; \
	echo "file,level,kind,corner or mode,release,commit,sha256" > $(HANDOFF)/MANIFEST; \
	add() { cp $$1 $(HANDOFF)/$$2; echo "$$2,$$3,$$4,$$5,$(HANDOFF_RELEASE),$$commit,$$(sha256sum $(HANDOFF)/$$2 | cut -d' ' -f1)" >> $(HANDOFF)/MANIFEST; }; \
	for level in subarray rx_core; do \
	    add build/$$level/final.gds $$level.gds $$level gds ""; \
	    add build/$$level/$$level.lef $$level.lef $$level "lef abstract" ""; \
	    for corner in $(HANDOFF_CORNERS); do \
	        add build/$$level/$${level}_$${corner%:*}.lib $${level}_$${corner%:*}.lib $$level "liberty in func mode on sign-off's extraction" $${corner#*:}; \
	        add build/$$level/$${level}_shift_$${corner%:*}.lib $${level}_shift_$${corner%:*}.lib $$level "liberty in shift mode on sign-off's extraction" $${corner#*:}; \
	    done; \
	    add build/$$level/final.v $$level.v $$level netlist ""; \
	    add build/$$level/final_power.v $${level}_power.v $$level "netlist with supply pins" ""; \
	    for corner in $(HANDOFF_CORNERS); do \
	        add build/signoff/$$level/parasitics/$${corner#*:}.spef $${level}_$${corner#*:}.spef $$level "spef of the sign-off extraction at the $${corner%:*} rc corner" $${corner#*:}; \
	    done; \
	    for grade in $(GRADES); do \
	        for mode in func shift; do \
	            add build/$$level/handoff_$${mode}_$$grade.sdc $${level}_$${mode}_$$grade.sdc $$level "sdc at $$grade MHz with its input drivers written out" $$mode; \
	        done; \
	    done; \
	    add build/scan/final/$$level.stil $$level.stil $$level "stil scan description" shift; \
	    add build/scan/final/$${level}_cells.csv $${level}_scan_cells.csv $$level "scan cells in shift order" shift; \
	    add build/spares/spares_$$level.csv spares_$$level.csv $$level "spare cells with their locations and ties" ""; \
	    add build/spares/spares_$$level.rst spares_$$level.rst $$level "spare cells as a table" ""; \
	    for run in $$level $${level}_160; do \
	        add build/signoff/$$run/report.json $${run}_signoff.json $$level "sign-off report $$(jq -r .verdict build/signoff/$$run/report.json) of $$(jq -r .name build/signoff/$$run/report.json)" ""; \
	    done; \
	done
	@add() { cp $$1 $(HANDOFF)/$$2; echo "$$2,$$3,$$4,$$5,$(HANDOFF_RELEASE),$$(sed -n 2p $(HANDOFF)/MANIFEST | cut -d, -f6),$$(sha256sum $(HANDOFF)/$$2 | cut -d' ' -f1)" >> $(HANDOFF)/MANIFEST; }; \
	add build/spares/revision_rx_core.csv revision_rx_core.csv rx_core "revision field's constant cells and their twins" ""; \
	add build/spares/revision_rx_core.rst revision_rx_core.rst rx_core "revision field's constant cells as a table" ""
	@awk -F, 'NF != 7 { print "handoff: MANIFEST line " NR " has " NF " fields"; bad = 1 } END { exit bad }' $(HANDOFF)/MANIFEST
	@for sdc in $(HANDOFF)/*.sdc; do $(call sdc_slew_limit,$$sdc) || exit 1; done
	@echo "handoff: release $(HANDOFF_RELEASE), $$(($$(wc -l < $(HANDOFF)/MANIFEST) - 1)) files in $(HANDOFF), commit $$(cut -d, -f6 $(HANDOFF)/MANIFEST | sed -n 2p)"

# the top timed from the hand-off folder and the kit alone, as a new user
# would: on the partition's views against the view check and sign-off, and
# flat against flat timing; the sessions read the cell and memory Liberty that
# sign-off read at the corner
HANDOFF_TIMING := build/handoff_timing$(GRADE_SUFFIX)
HANDOFF_TIMING_CORNERS := slow_1p08V_125C fast_1p32V_m40C
slow_1p08V_125C_KIT_LIBS = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
fast_1p32V_m40C_KIT_LIBS = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib

# sign-off reads the partition's func view in shift mode too, so a third
# session does the same to tell that difference apart
HANDOFF_TIMING_RUNS := $(foreach mode,func shift,$(foreach corner,$(HANDOFF_TIMING_CORNERS),views:$(mode):$(corner) flat:$(mode):$(corner))) \
	$(foreach corner,$(HANDOFF_TIMING_CORNERS),funcview:shift:$(corner))

handoff_view = $(HANDOFF)/subarray$(if $(filter shift,$(1)),_shift)_$(if $(filter slow%,$(2)),slow,fast).lib

# CONTEXT, MODE, CORNER, OUT, VIEW, PARTITION_SPEF and the grade of the
# constraints, GRADE's unless given
handoff_session = \
	MODE=$(2) CORNER=$(3) CONTEXT=$(1) OUT=$(4) KIT_LIBS="$($(3)_KIT_LIBS)" PARTITION_VIEW=$(5) \
	PARTITION_NETLIST=$(HANDOFF)/subarray.v TOP_NETLIST=$(HANDOFF)/rx_core.v \
	PARTITION_SPEF=$(6) TOP_SPEF=$(HANDOFF)/rx_core_$(3).spef SDC=$(HANDOFF)/rx_core_$(2)_$(or $(7),$(GRADE)).sdc \
	    $(PNR) flow/checks/handoff_timing.tcl > $(4)/$(1)_$(2)_$(3).log 2>&1

handoff_run = $(call handoff_session,$(1),$(2),$(3),$(HANDOFF_TIMING),$(call handoff_view,$(if $(filter funcview,$(1)),func,$(2)),$(3)),$(HANDOFF)/subarray_$(3).spef)

HANDOFF_COMPARE = python3 flow/checks/handoff_compare.py --signoff $(call grade_signoff,rx_core) --flat build/rx_core/reports --flat-name $(FLAT_NAME) \
	--flat-logs build/rx_core --view-check $(VIEW_CHECK)

.PHONY: handoff-timing handoff-timing-probe handoff-inputs

handoff-inputs:
	@test -f $(HANDOFF)/MANIFEST || { echo "handoff timing: $(HANDOFF) has no MANIFEST, make handoff first" >&2; exit 1; }
	@cd $(HANDOFF) && awk -F, 'NR > 1 { print $$7 "  " $$1 }' MANIFEST | sha256sum --quiet -c - \
	    || { echo "handoff timing: $(HANDOFF) differs from its MANIFEST" >&2; exit 1; }
	@$(foreach corner,$(HANDOFF_TIMING_CORNERS),$(foreach lib,$($(corner)_KIT_LIBS),\
	    grep -qF $(lib) $(call grade_signoff,subarray)/timing/func/$(corner)/sta.tcl || { echo "handoff timing: sign-off did not read $(lib)" >&2; exit 1; }; \
	    grep -qxF $(lib) build/tech/lib_$(if $(filter slow%,$(corner)),slow,fast).list || { echo "handoff timing: the flow does not list $(lib)" >&2; exit 1; };))

handoff-timing: handoff-inputs flow/checks/handoff_timing.tcl flow/checks/handoff_compare.py flow/checks/view_compare.py
	rm -rf $(HANDOFF_TIMING)
	mkdir -p $(HANDOFF_TIMING)
	@failed=0; \
	$(foreach run,$(HANDOFF_TIMING_RUNS),{ $(call handoff_run,$(word 1,$(subst :, ,$(run))),$(word 2,$(subst :, ,$(run))),$(word 3,$(subst :, ,$(run)))) \
	    || { echo "handoff timing: the $(run) session failed"; tail -3 $(HANDOFF_TIMING)/$(subst :,_,$(run)).log; failed=1; }; };) \
	$(HANDOFF_COMPARE) --sessions $(HANDOFF_TIMING) --runs $(HANDOFF_TIMING_RUNS) \
	    --table $(HANDOFF_TIMING)/differences.tsv --summary $(HANDOFF_TIMING)/summary.tsv --outputs $(HANDOFF_TIMING)/outputs.tsv || failed=1; \
	exit $$failed

# the check must fail on the slow partition view in a fast session, on the
# partition's slow parasitics in a fast flat session, and on the other
# grade's constraints
HANDOFF_PROBE := build/handoff_timing_probe$(GRADE_SUFFIX)

handoff-timing-probe: handoff-inputs flow/checks/handoff_timing.tcl flow/checks/handoff_compare.py
	rm -rf $(HANDOFF_PROBE)
	mkdir -p $(HANDOFF_PROBE)
	$(call handoff_session,views,func,fast_1p32V_m40C,$(HANDOFF_PROBE),$(call handoff_view,func,slow_1p08V_125C),)
	$(call handoff_session,flat,func,fast_1p32V_m40C,$(HANDOFF_PROBE),,$(HANDOFF)/subarray_slow_1p08V_125C.spef)
	@for run in views:func:fast_1p32V_m40C flat:func:fast_1p32V_m40C; do \
	    $(HANDOFF_COMPARE) --sessions $(HANDOFF_PROBE) --runs $$run --table $(HANDOFF_PROBE)/differences_$${run%%:*}.tsv | grep -E "FAIL|differences over"; \
	    test $${PIPESTATUS[0]} -eq 1 || { echo "handoff timing probe: $$run passed" >&2; exit 1; }; \
	done
	@mkdir -p $(HANDOFF_PROBE)/other_grade
	$(call handoff_session,views,func,slow_1p08V_125C,$(HANDOFF_PROBE)/other_grade,$(call handoff_view,func,slow_1p08V_125C),,$(filter-out $(GRADE),$(GRADES)))
	@$(HANDOFF_COMPARE) --sessions $(HANDOFF_PROBE)/other_grade --runs views:func:slow_1p08V_125C --table $(HANDOFF_PROBE)/differences_other_grade.tsv > $(HANDOFF_PROBE)/other_grade.log; \
	    status=$$?; grep -E "FAIL|differences over" $(HANDOFF_PROBE)/other_grade.log; \
	    test $$status -eq 1 || { echo "handoff timing probe: the $(filter-out $(GRADE),$(GRADES)) MHz constraints passed at $(GRADE) MHz" >&2; exit 1; }
	@# the output check's comparison alone must see the other grade's output delay
	@grep -q "outputs differ from sign-off's output check by more than its reference register explains" $(HANDOFF_PROBE)/other_grade.log \
	    || { echo "handoff timing probe: the outputs passed under the $(filter-out $(GRADE),$(GRADES)) MHz constraints" >&2; exit 1; }

# pin orders of both levels for the documents, from the floorplans
.PHONY: pin-orders cell-classes
doc/pins/%_pins.csv doc/pins/%_pins.rst: build/%/floorplan.def flow/checks/pin_order.py
	python3 flow/checks/pin_order.py $*

pin-orders: $(foreach level,subarray rx_core,doc/pins/$(level)_pins.csv doc/pins/$(level)_pins.rst)

# cells and area by class, synthesized against routed
cell-classes: $(foreach level,subarray rx_core,build/$(level)/synth.v build/$(level)/final.def) build/subarray/subarray.lef flow/checks/cell_classes.py
	@python3 flow/checks/cell_classes.py $(foreach lef,$(SC_LEF) $(ADDITIONAL_LEFS) build/subarray/subarray.lef,--lef $(lef)) subarray rx_core

# history bank power, which sign-off's power step cannot count
.PHONY: memory-power memory-power-probe
memory-power: build/signoff/subarray/activity/activity.tcl build/subarray/final.v flow/checks/memory_power.py
	@python3 flow/checks/memory_power.py subarray 4

# the count must refuse a Liberty without access energy and an activity
# without the memory pins
MEMORY_PROBE = build/memory_power_probe
MEMORY_LIB = RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib

memory-power-probe: build/signoff/subarray/activity/activity.tcl build/subarray/final.v flow/checks/memory_power.py
	@mkdir -p $(MEMORY_PROBE)
	sed 's/internal_power *(/unused_power(/' $$(grep /$(MEMORY_LIB) build/tech/lib_typ.list) > $(MEMORY_PROBE)/$(MEMORY_LIB)
	{ grep stdcell build/tech/lib_typ.list; echo $(MEMORY_PROBE)/$(MEMORY_LIB); } > $(MEMORY_PROBE)/lib_typ.list
	python3 flow/checks/memory_power.py subarray 4 --libs $(MEMORY_PROBE)/lib_typ.list; test $$? -eq 2
	grep -v 'u_sram\.' $< > $(MEMORY_PROBE)/activity.tcl
	python3 flow/checks/memory_power.py subarray 4 --activity $(MEMORY_PROBE)/activity.tcl; test $$? -eq 2

# release 1.4 targets that sign-off does not hold: power with the banks' hand
# count, the top's own logic and placed cells, beside its power and setup goals
.PHONY: power-targets power-targets-probe
POWER_BUILD = build
POWER_TOP = rx_core
POWER_TARGETS = python3 flow/checks/power_targets.py --build $(POWER_BUILD) --top $(POWER_TOP) \
	$(foreach lef,$(SC_LEF) $(ADDITIONAL_LEFS) $(POWER_BUILD)/subarray/subarray.lef,--lef $(lef))

power-targets: flow/checks/power_targets.py flow/checks/memory_power.py flow/checks/cell_classes.py
	@$(POWER_TARGETS)

# the check must fail on a partition report with a higher power figure, on a
# top report without its setup slack and on a report that it cannot parse
POWER_PROBE = build/power_targets_probe

power-targets-probe: flow/checks/power_targets.py
	rm -rf $(POWER_PROBE)
	for case in higher missing garbled; do \
	    mkdir -p $(POWER_PROBE)/$$case/subarray $(POWER_PROBE)/$$case/$(POWER_TOP); \
	    ln -s $(abspath $(POWER_BUILD)/signoff/subarray/activity) $(POWER_PROBE)/$$case/subarray/activity; \
	done
	jq '.figures.power_mw = 25.0' $(POWER_BUILD)/signoff/subarray/report.json > $(POWER_PROBE)/higher/subarray/report.json
	cp $(POWER_BUILD)/signoff/$(POWER_TOP)/report.json $(POWER_PROBE)/higher/$(POWER_TOP)/
	$(POWER_TARGETS) --signoff $(POWER_PROBE)/higher > $(POWER_PROBE)/higher.log; test $$? -eq 1
	grep "^FAIL  partition power_mw  *25.000" $(POWER_PROBE)/higher.log
	cp $(POWER_BUILD)/signoff/subarray/report.json $(POWER_PROBE)/missing/subarray/
	jq 'del(.figures.setup_slack_ns)' $(POWER_BUILD)/signoff/$(POWER_TOP)/report.json > $(POWER_PROBE)/missing/$(POWER_TOP)/report.json
	$(POWER_TARGETS) --signoff $(POWER_PROBE)/missing > $(POWER_PROBE)/missing.log; test $$? -eq 2
	grep "cannot check: .*no figure setup_slack_ns" $(POWER_PROBE)/missing.log
	head -c 2000 $(POWER_BUILD)/signoff/subarray/report.json > $(POWER_PROBE)/garbled/subarray/report.json
	cp $(POWER_BUILD)/signoff/$(POWER_TOP)/report.json $(POWER_PROBE)/garbled/$(POWER_TOP)/
	$(POWER_TARGETS) --signoff $(POWER_PROBE)/garbled > $(POWER_PROBE)/garbled.log; test $$? -eq 2
	grep "cannot check: .*subarray/report.json" $(POWER_PROBE)/garbled.log
	@echo "power targets probe: every bad input refused"

# every level from the checkout to GDS, its sign-off at both grades with
# each top after its own grade's partition, then the project's checks at
# 136 MHz, the timing checks again at 160 MHz, and both grades' power
SIGNOFF_JOBS = 6
# a release run records its figures: make signoff SIGNOFF_OPTIONS=--record
SIGNOFF_OPTIONS =
SIGNOFF_CONFIGS := subarray rx_core subarray_160 rx_core_160
PROJECT_CHECKS := flat-timing view-check layout-check antenna-strict equiv-final xcheck xcheck-final scan-shift-final scan-capture-final memory-power rounding \
    power-targets gate-checks revision-cells spare-check spare-reach
GRADE_CHECKS := flat-timing timing-classes view-check gate-checks

signoff: gds views
	@set -o pipefail; failed=0; \
	for config in $(SIGNOFF_CONFIGS); do \
	    signoff run signoff/$$config.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_OPTIONS) --out build/signoff/$$config | tail -1 || failed=1; \
	done; \
	for check in $(PROJECT_CHECKS); do \
	    $(MAKE) --no-print-directory GRADE=136 $$check || { echo "$$check failed"; failed=1; }; \
	done; \
	for check in $(GRADE_CHECKS); do \
	    $(MAKE) --no-print-directory GRADE=160 $$check || { echo "$$check at 160 MHz failed"; failed=1; }; \
	done; \
	$(MAKE) --no-print-directory power-grades || { echo "power-grades failed"; failed=1; }; \
	exit $$failed

# global route of the partition, for the channels
build/subarray/reports/global_route.txt: build/subarray/placed.odb flow/subarray/global_route.tcl
	$(PNR) flow/subarray/global_route.tcl > build/subarray/global_route.log 2>&1 || { tail -20 build/subarray/global_route.log; false; }
	@grep -h "^global route:" build/subarray/global_route.log

global-route: build/subarray/reports/global_route.txt

# pictures, wide enough to scale down to the documents' width
# the routed views are drawn in KLayout, because the GUI cannot fade the
# supply wires apart from the signal wires on one layer
# the display controls work only with -gui, which needs no display on the
# offscreen platform
PICTURE = QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui flow/common/picture.tcl

build/%/placement.png: build/%/placed.def flow/common/picture.tcl
	@rm -f $@
	DEF=$< IMAGE=$@ VIEW=placement WIDTH=1800 $(PICTURE) > build/$*/placement_picture.log 2>&1 || { tail -5 build/$*/placement_picture.log; false; }
	@test -s $@ || { grep -h "GUI-" build/$*/placement_picture.log; false; }

build/subarray/congestion.png: build/subarray/placed.def flow/common/picture.tcl
	@rm -f $@
	DEF=$< IMAGE=$@ VIEW=congestion WIDTH=1600 $(PICTURE) > build/subarray/congestion.log 2>&1 || { tail -5 build/subarray/congestion.log; false; }
	@test -s $@ || { grep -h "GUI-" build/subarray/congestion.log; false; }

build/%/routed.png: build/%/final.def flow/common/routed_picture.py
	@rm -f $@
	klayout -zz -r flow/common/routed_picture.py -rd design_def=$< -rd image=$@ -rd width=1800 \
	    -rd lefs="$(abspath $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) $(BLOCK_LEFS))" > build/$*/routed_picture.log 2>&1 || { tail -5 build/$*/routed_picture.log; false; }
	@test -s $@

# congestion of the global route after its incremental pass, per gcell, from
# the route guides against the tracks left by the keep-outs and the straps
CONGESTION_MAP = python3 flow/checks/congestion_map.py --lef $(TECH_LEF) --block-lef "$(BLOCK_LEFS)" --layers $(SIGNAL_LAYERS) \
    --routing-script flow/common/global_routing.tcl --partition subarray

build/%/global_routing.guide build/%/global_routing.def: build/%/global_routing.odb ;

build/%/congestion_routing.png: build/%/global_routing.guide build/%/global_routing.def flow/checks/congestion_map.py
	$(CONGESTION_MAP) --guide $< --def build/$*/global_routing.def --image $@ > build/$*/congestion_map.log || { cat build/$*/congestion_map.log; false; }
	@grep -h "over 1.0" build/$*/congestion_map.log

pictures: $(foreach level,subarray rx_core,build/$(level)/placement.png build/$(level)/routed.png) build/subarray/congestion.png build/rx_core/congestion_routing.png

# the map must refuse a guide line that it cannot parse, a layer that the
# technology lacks and a top without partitions
.PHONY: congestion-map-probe
CONGESTION_PROBE = build/congestion_probe
congestion-map-probe: BLOCK_LEFS = build/subarray/subarray.lef
congestion-map-probe: SIGNAL_LAYERS = Metal2-TopMetal1

congestion-map-probe: build/rx_core/global_routing.guide build/rx_core/global_routing.def flow/checks/congestion_map.py
	@mkdir -p $(CONGESTION_PROBE)
	awk 'NF == 5 && !done { NF = 4; done = 1 } 1' $< > $(CONGESTION_PROBE)/short_line.guide
	$(CONGESTION_MAP) --guide $(CONGESTION_PROBE)/short_line.guide --def build/rx_core/global_routing.def \
	    --image $(CONGESTION_PROBE)/short_line.png 2> $(CONGESTION_PROBE)/short_line.log; test $$? -eq 2
	grep "line [0-9]*: cannot parse" $(CONGESTION_PROBE)/short_line.log
	awk 'NF == 5 && !done { $$5 = "Metal9"; done = 1 } 1' $< > $(CONGESTION_PROBE)/layer.guide
	$(CONGESTION_MAP) --guide $(CONGESTION_PROBE)/layer.guide --def build/rx_core/global_routing.def \
	    --image $(CONGESTION_PROBE)/layer.png 2> $(CONGESTION_PROBE)/layer.log; test $$? -eq 2
	grep "layer Metal9 is not in the technology LEF" $(CONGESTION_PROBE)/layer.log
	sed 's/^\( *- [^ ]*\) subarray /\1 unplaced_block /' build/rx_core/global_routing.def > $(CONGESTION_PROBE)/no_partition.def
	$(CONGESTION_MAP) --guide $< --def $(CONGESTION_PROBE)/no_partition.def \
	    --image $(CONGESTION_PROBE)/no_partition.png 2> $(CONGESTION_PROBE)/no_partition.log; test $$? -eq 2
	grep "no component of master subarray" $(CONGESTION_PROBE)/no_partition.log

# floorplan and scan targets; ci checks the partition alone
layout-check: CHECKS := subarray:floorplan subarray:placed subarray:final rx_core:floorplan rx_core:placed rx_core:final
layout-check-subarray: CHECKS := subarray:floorplan subarray:placed

layout-check-subarray: build/subarray/placed.def flow/checks/floorplan_check.tcl
layout-check: build/subarray/final.def build/rx_core/final.def flow/checks/floorplan_check.tcl
layout-check layout-check-subarray:
	@failed=0; \
	for check in $(CHECKS); do \
	    level=$${check%:*}; stage=$${check#*:}; \
	    blocks=$$([ $$level = rx_core ] && echo build/subarray/subarray.lef); \
	    LEVEL=$$level STAGE=$$stage DEF=build/$$level/$$stage.def BLOCK_LEFS="$$blocks" \
	        $(PNR) flow/checks/floorplan_check.tcl > build/$$level/check_$$stage.log 2>&1 || failed=1; \
	    grep -E "^(ok|FAIL|warn|info|floorplan check)" build/$$level/check_$$stage.log; \
	done; \
	exit $$failed

# the tracker's history reads and weight write-back, through the channel
# mouths, on sign-off's extraction
channel-paths: build/subarray/final.odb build/signoff/subarray.rc/report.json flow/checks/channel_paths.tcl
	SPEF=build/signoff/subarray.rc/parasitics/slow_1p08V_125C.spef $(PNR) flow/checks/channel_paths.tcl > build/subarray/channel_paths.log 2>&1 \
	    || { tail -5 build/subarray/channel_paths.log; false; }
	@grep " ns  " build/subarray/channel_paths.log

# the check must reject release 1.1's outline and a closed-up pin pitch
build/layout_probe/rx_core_outline.def: build/rx_core/floorplan.def tests/layout/outline_probe.py
build/layout_probe/rx_core_ratio.def: build/rx_core/floorplan.def tests/layout/outline_probe.py
build/layout_probe/subarray_pitch.def: build/subarray/floorplan.def tests/layout/outline_probe.py
build/layout_probe/subarray_crowded.def: build/subarray/floorplan.def tests/layout/outline_probe.py
build/layout_probe/rx_core_outline.def build/layout_probe/rx_core_ratio.def build/layout_probe/subarray_pitch.def build/layout_probe/subarray_crowded.def:
	@mkdir -p $(@D)
	python3 tests/layout/outline_probe.py $(lastword $(subst _, ,$(basename $(@F)))) $< $@

layout-check-probe: build/layout_probe/rx_core_outline.def build/layout_probe/rx_core_ratio.def build/layout_probe/subarray_pitch.def \
    build/layout_probe/subarray_crowded.def flow/checks/floorplan_check.tcl build/subarray/subarray.lef
	LEVEL=rx_core STAGE=floorplan DEF=build/layout_probe/rx_core_outline.def BLOCK_LEFS=build/subarray/subarray.lef \
	    $(PNR) flow/checks/floorplan_check.tcl > build/layout_probe/rx_core_outline.log 2>&1; test $$? -ne 0
	grep "^FAIL.*die 2981.76 x 1988.28 um" build/layout_probe/rx_core_outline.log
	grep "^FAIL.*die area 5928574" build/layout_probe/rx_core_outline.log
	LEVEL=rx_core STAGE=floorplan DEF=build/layout_probe/rx_core_ratio.def BLOCK_LEFS=build/subarray/subarray.lef \
	    $(PNR) flow/checks/floorplan_check.tcl > build/layout_probe/rx_core_ratio.log 2>&1; test $$? -ne 0
	grep "^FAIL.*0.740 high for its width" build/layout_probe/rx_core_ratio.log
	LEVEL=subarray STAGE=floorplan DEF=build/layout_probe/subarray_pitch.def BLOCK_LEFS= \
	    $(PNR) flow/checks/floorplan_check.tcl > build/layout_probe/subarray_pitch.log 2>&1; test $$? -ne 0
	grep "^FAIL.*pins at a pitch of at least 3.36 um (least 2.88" build/layout_probe/subarray_pitch.log
	LEVEL=subarray STAGE=floorplan DEF=build/layout_probe/subarray_crowded.def BLOCK_LEFS= \
	    $(PNR) flow/checks/floorplan_check.tcl > build/layout_probe/subarray_crowded.log 2>&1; test $$? -ne 0
	grep -E "^FAIL.*starting utilization 5[4-9]\.[0-9]+%" build/layout_probe/subarray_crowded.log
	grep "^ok.*die 1410.72 x 873.18 um" build/layout_probe/subarray_crowded.log
	@mkdir -p build/layout_probe/flow/subarray build/layout_probe/narrow
	ln -sfn $(abspath flow/common) build/layout_probe/flow/common
	cp flow/subarray/power.tcl build/layout_probe/flow/subarray/
	sed 's/^set sites 2907$$/set sites 2840/' flow/subarray/floorplan.tcl > build/layout_probe/flow/subarray/floorplan.tcl
	grep -q "^set sites 2840" build/layout_probe/flow/subarray/floorplan.tcl
	OUT=build/layout_probe/narrow NETLIST=build/subarray/synth.v SDC_FILE=constraints/subarray_func.sdc DRIVERS_SDC_FILE=constraints/subarray_drivers.sdc \
	    $(PNR) build/layout_probe/flow/subarray/floorplan.tcl > build/layout_probe/narrow.log 2>&1; test $$? -ne 0
	grep "floorplan: 178 pins at 3.36 um need 658.72 um of the north edge" build/layout_probe/narrow.log

# stricter antenna check of both GDS files
# the kit's deck counts a net as protected when any diffusion joins it, even
# one that only a higher metal reaches; this run-time copy of it counts only
# a diode on the net, and flags every gate without one
ANTENNA_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_THREADS = 8

build/tech/antenna_strict.drc: $(ANTENNA_DECKS)/antenna.drc
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	    -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $< > $@

build/%/antenna_strict.lyrdb: build/%/final.gds build/tech/antenna_strict.drc
	rm -f $@
	klayout -b -r build/tech/antenna_strict.drc -rd input=$(abspath $<) -rd topcell=$* -rd report=$(abspath $@) -rd threads=$(ANTENNA_THREADS) > build/$*/antenna_strict.log 2>&1 || { tail -5 build/$*/antenna_strict.log; false; }
	@test -s $@ || { grep -m3 ERROR build/$*/antenna_strict.log; false; }

antenna-strict: build/subarray/antenna_strict.lyrdb build/rx_core/antenna_strict.lyrdb flow/checks/antenna_count.py
	@failed=0; \
	for level in subarray rx_core; do \
	    python3 flow/checks/antenna_count.py $$level build/$$level/antenna_strict.lyrdb || failed=1; \
	done; \
	exit $$failed

# the check must fail on an inverter with a 300 um wire on its input
build/antenna_probe/probe.lyrdb: tests/antenna/antenna_probe.py build/tech/antenna_strict.drc
	@mkdir -p $(@D)
	$(PYTHON_EXE) tests/antenna/antenna_probe.py build/antenna_probe/probe.gds
	rm -f $@
	klayout -b -r build/tech/antenna_strict.drc -rd input=$(abspath build/antenna_probe/probe.gds) -rd topcell=antenna_probe -rd report=$(abspath $@) -rd threads=8 > build/antenna_probe/probe.log 2>&1
	@test -s $@ || { grep -m3 ERROR build/antenna_probe/probe.log; false; }

antenna-probe: build/antenna_probe/probe.lyrdb flow/checks/antenna_count.py
	python3 flow/checks/antenna_count.py probe $<; test $$? -eq 1

# power split and second windows
include flow/power.mk
include flow/correlation.mk

# the front-end stream at one stage of the top's layout, by hand:
# make fe-stream-report FE_STAGE=placed|global_routing|final; FE_DATABASE and
# FE_GUIDES read another build's database of that stage
FE_STAGE = global_routing
FE_DATABASE = build/rx_core/$(FE_STAGE).odb
FE_GUIDES = build/rx_core/global_routing.guide
FE_SPEF = build/rx_core/final_slow.spef
fe-stream-report: export SDC_FILE = constraints/rx_core_func.sdc
fe-stream-report: export DRIVERS_SDC_FILE = constraints/rx_core_drivers.sdc
fe-stream-report: export BLOCK_LEFS = build/subarray/subarray.lef
fe-stream-report: export BLOCK_LIBS = build/subarray/subarray_slow.lib
fe-stream-report: export BLOCK_FAST_LIBS = build/subarray/subarray_fast.lib
fe-stream-report: export PORT_HOLD_MARGIN = 0.04
fe-stream-report: export SCAN_HOLD_MARGIN = 0.06
fe-stream-report: $(FE_DATABASE) flow/rx_core/fe_stream_report.tcl
	DATABASE=$(FE_DATABASE) GUIDES=$(FE_GUIDES) \
	PARASITICS=$(if $(filter placed,$(FE_STAGE)),placement,$(if $(filter global_routing,$(FE_STAGE)),global_routing,$(FE_SPEF))) \
	$(PNR) flow/rx_core/fe_stream_report.tcl > build/rx_core/fe_stream_$(FE_STAGE).log 2>&1 || { tail -20 build/rx_core/fe_stream_$(FE_STAGE).log; false; }
	@grep -h "^fe stream:" build/rx_core/fe_stream_$(FE_STAGE).log

# spares: the reach from every register to the spare modules with the
# routing room around them, the record against each routed database, and
# the hand-off tables; SPARE_OUT takes the reports and logs elsewhere
.PHONY: spare-reach spare-reach-probe spare-check spare-check-probe spare-tables
SPARE_LEVELS := subarray rx_core
SPARE_OUT = build
SPARE_PROBE = build/spare_probe
SPARE_TABLES = doc/integration
SPARE_TABLE_RUN = commit $(shell git rev-parse --short HEAD)
SPARE_LEFS = --lef-list build/tech/lef.list --lef build/subarray/subarray.lef

# LEVEL, DEF, record, guides
spare_reach = python3 flow/checks/spare_reach.py --level $(1) --def $(2) --record $(3) --guide $(4) $(SPARE_LEFS) \
	--routing-script flow/common/global_routing.tcl

spare-reach: $(foreach level,$(SPARE_LEVELS),build/$(level)/final.def build/$(level)/global_routing.guide) build/subarray/subarray.lef \
    flow/checks/spare_reach.py flow/checks/congestion_map.py
	@failed=0; \
	for level in $(SPARE_LEVELS); do \
	    mkdir -p $(SPARE_OUT)/$$level; \
	    $(call spare_reach,$$level,build/$$level/final.def,build/$$level/spares.csv,build/$$level/global_routing.guide) \
	        --out $(SPARE_OUT)/$$level/spare_reach.txt || failed=1; \
	done; \
	exit $$failed

# the reach must fail when all modules but one are broken, and the report
# must refuse a record line that it cannot parse and a missing guide file
spare-reach-probe: build/subarray/final.def build/subarray/global_routing.guide build/subarray/subarray.lef flow/checks/spare_reach.py
	rm -rf $(SPARE_PROBE)/reach
	mkdir -p $(SPARE_PROBE)/reach
	sed 's/\bspare_\([1-9][0-9]*\)_nand2\b/probe_\1_nand2/g' build/subarray/final.def > $(SPARE_PROBE)/reach/broken.def
	$(call spare_reach,subarray,$(SPARE_PROBE)/reach/broken.def,build/subarray/spares.csv,build/subarray/global_routing.guide) \
	    --out $(SPARE_PROBE)/reach/broken.txt 2> $(SPARE_PROBE)/reach/broken.err; test $$? -eq 1
	grep "^spare reach: FAIL subarray: [0-9]* registers beyond 200 um of a complete module" $(SPARE_PROBE)/reach/broken.err
	grep "^  spare_1  .* incomplete: spare_1_nand2 missing" $(SPARE_PROBE)/reach/broken.txt
	awk -F, 'NR == 3 { NF = 5 } 1' OFS=, build/subarray/spares.csv > $(SPARE_PROBE)/reach/short_line.csv
	$(call spare_reach,subarray,build/subarray/final.def,$(SPARE_PROBE)/reach/short_line.csv,build/subarray/global_routing.guide) \
	    > /dev/null 2> $(SPARE_PROBE)/reach/short_line.err; test $$? -eq 2
	grep "cannot check: record .*short_line.csv line 3: cannot parse 5 fields" $(SPARE_PROBE)/reach/short_line.err
	$(call spare_reach,subarray,build/subarray/final.def,build/subarray/spares.csv,$(SPARE_PROBE)/reach/missing.guide) \
	    > /dev/null 2> $(SPARE_PROBE)/reach/missing.err; test $$? -eq 2
	grep "cannot check: guide .*missing.guide: No such file or directory" $(SPARE_PROBE)/reach/missing.err
	@echo "spare reach probe: every bad input refused"

# every spare of the record in each final database
spare-check: build/subarray/final.odb build/rx_core/final.odb flow/checks/spare_check.tcl flow/common/spares.tcl
	@failed=0; \
	for level in $(SPARE_LEVELS); do \
	    mkdir -p $(SPARE_OUT)/$$level; \
	    DATABASE=build/$$level/final.odb SPARES=build/$$level/spares.csv STAGE=finish \
	        $(PNR) flow/checks/spare_check.tcl > $(SPARE_OUT)/$$level/spare_check.log 2>&1 || failed=1; \
	    grep -h "^spares:" $(SPARE_OUT)/$$level/spare_check.log || tail -3 $(SPARE_OUT)/$$level/spare_check.log; \
	done; \
	exit $$failed

# the check must refuse a spare removed, resized, moved, unfixed or taken
# off its tie, each changed in the partition's final database as read, which
# is never written back
SPARE_BREAKS := remove:spare_0_nand2 resize:spare_1_nand2 move:spare_2_inv unfix:spare_3_flop0 untie:spare_4_xor2

spare-check-probe: build/subarray/final.odb tests/spares/break_spares.tcl flow/common/spares.tcl
	rm -rf $(SPARE_PROBE)/check
	mkdir -p $(SPARE_PROBE)/check
	@for case in $(SPARE_BREAKS); do \
	    mode=$${case%:*}; log=$(SPARE_PROBE)/check/$$mode.log; \
	    BREAK=$$mode SPARE=$${case#*:} DATABASE=build/subarray/final.odb SPARES=build/subarray/spares.csv \
	        $(PNR) tests/spares/break_spares.tcl > $$log 2>&1; \
	    test $$? -eq 1 || { echo "spare check probe: the check passed with $$case" >&2; exit 1; }; \
	    grep "spares: 1 faults among [0-9]* spares after break $$mode$$" $$log || exit 1; \
	done
	grep "^spares: spare_0_nand2 is missing$$" $(SPARE_PROBE)/check/remove.log
	grep "^spares: spare_1_nand2 is sg13g2_nand2_2, not sg13g2_nand2_1$$" $(SPARE_PROBE)/check/resize.log
	grep "^spares: spare_2_inv moved to (" $(SPARE_PROBE)/check/move.log
	grep "^spares: spare_3_flop0 is PLACED, not fixed$$" $(SPARE_PROBE)/check/unfix.log
	grep "^spares: spare_4_xor2/A is not on spare_4_tielo0" $(SPARE_PROBE)/check/untie.log
	@echo "spare check probe: every broken spare refused"

# table of every spare of each level, and of the top's revision cells, for
# the hand-off
spare-tables: $(foreach level,$(SPARE_LEVELS),build/$(level)/final.def) build/subarray/subarray.lef flow/checks/spare_table.py flow/checks/spare_reach.py
	@for level in $(SPARE_LEVELS); do \
	    python3 flow/checks/spare_table.py --level $$level --def build/$$level/final.def --record build/$$level/spares.csv $(SPARE_LEFS) \
	        --run "$(SPARE_TABLE_RUN)" --out $(SPARE_TABLES) || exit 1; \
	done
