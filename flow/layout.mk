-include build/tech/tech.mk

# sign-off reads the platform's technology LEF, whose top via rules and
# TopMetal1 pitch differ from the kit's, so the layout is built on it too
TECH_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
export TECH_LEF SC_LEF ADDITIONAL_LEFS SLOW_LIB_FILES
export RC_FILE = $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
OPENROAD = openroad -no_init -exit

.PHONY: layout-subarray layout-rx_core views global-route pictures layout-check
.SECONDARY: $(foreach level,subarray rx_core,$(foreach stage,floorplan placed,build/$(level)/$(stage).odb build/$(level)/$(stage).def))

LAYOUT_COMMON := flow/common/setup.tcl flow/common/timing.tcl flow/common/tracks.tcl flow/common/scan.tcl build/tech/tech.mk

# per level
build/subarray/%: export NETLIST = build/subarray/synth.v
build/subarray/%: export OUT = build/subarray
build/subarray/%: export SDC_FILE = constraints/subarray_func.sdc
build/subarray/%: export DRIVERS_SDC_FILE = constraints/subarray_drivers.sdc
build/subarray/%: export BLOCK_LEFS =
build/subarray/%: export BLOCK_LIBS =

build/rx_core/%: export NETLIST = build/rx_core/synth.v
build/rx_core/%: export OUT = build/rx_core
build/rx_core/%: export SDC_FILE = constraints/rx_core_func.sdc
build/rx_core/%: export DRIVERS_SDC_FILE = constraints/rx_core_drivers.sdc
build/rx_core/%: export BLOCK_LEFS = build/subarray/subarray.lef
build/rx_core/%: export BLOCK_LIBS = build/subarray/subarray_slow.lib

# the top is floorplanned on the partition's placed abstract until the
# partition's own routed views exist
build/rx_core/floorplan.odb: build/subarray/subarray.lef build/subarray/subarray_slow.lib

# floorplan, power grid and scan flops
build/%/floorplan.odb: build/%/synth.v flow/%/floorplan.tcl flow/%/power.tcl $(LAYOUT_COMMON) constraints/%_func.sdc
	$(PNR) flow/$*/floorplan.tcl > build/$*/floorplan.log 2>&1 || { tail -20 build/$*/floorplan.log; false; }
	@grep -h "^floorplan:" build/$*/floorplan.log
	@! grep -E "\[WARNING STA-[0-9]+\].*(not found|does nothing)" build/$*/floorplan.log

build/%/floorplan.def: build/%/floorplan.odb ;

# placement and scan chains
build/%/placed.odb: build/%/floorplan.odb flow/%/place.tcl $(LAYOUT_COMMON)
	$(PNR) flow/$*/place.tcl > build/$*/place.log 2>&1 || { tail -20 build/$*/place.log; false; }
	@grep -h "^place:" build/$*/place.log

# timing and area of the placed design
build/%/reports/summary.txt: build/%/placed.odb flow/common/report.tcl
	$(PNR) flow/common/report.tcl > build/$*/report.log 2>&1 || { tail -20 build/$*/report.log; false; }
	@cat $@

build/%/placed.def: build/%/placed.odb ;
build/subarray/subarray.lef: build/subarray/placed.odb ;

# timing views of the placed partition, one corner a session
build/subarray/subarray_slow.lib: export VIEW_LIB_FILES = $(SLOW_LIB_FILES)
build/subarray/subarray_typ.lib: export VIEW_LIB_FILES = $(LIB_FILES)
build/subarray/subarray_fast.lib: export VIEW_LIB_FILES = $(FAST_LIB_FILES)
build/subarray/subarray_%.lib: build/subarray/placed.odb flow/subarray/views.tcl
	CORNER=$* $(PNR) flow/subarray/views.tcl > build/subarray/views_$*.log 2>&1 || { tail -20 build/subarray/views_$*.log; false; }

views: build/subarray/subarray_slow.lib build/subarray/subarray_typ.lib build/subarray/subarray_fast.lib

layout-subarray: build/subarray/placed.def build/subarray/reports/summary.txt views
layout-rx_core: build/rx_core/placed.def build/rx_core/reports/summary.txt
floorplan: build/subarray/floorplan.def build/rx_core/floorplan.def
place: layout-subarray layout-rx_core

# global route of the partition, for the channels
build/subarray/reports/global_route.txt: build/subarray/placed.odb flow/subarray/global_route.tcl
	$(PNR) flow/subarray/global_route.tcl > build/subarray/global_route.log 2>&1 || { tail -20 build/subarray/global_route.log; false; }
	@grep -h "^global route:" build/subarray/global_route.log

global-route: build/subarray/reports/global_route.txt

# pictures
build/%/placement.png: build/%/placed.def flow/common/picture.tcl
	DEF=$< IMAGE=$@ VIEW=placement RESOLUTION=2.5 QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/common/picture.tcl > build/$*/picture.log 2>&1

build/subarray/congestion.png: build/subarray/placed.def flow/common/picture.tcl
	DEF=$< IMAGE=$@ VIEW=congestion RESOLUTION=2.5 QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/common/picture.tcl > build/subarray/congestion.log 2>&1

pictures: build/subarray/placement.png build/rx_core/placement.png build/subarray/congestion.png

# floorplan and scan targets
CHECKS := subarray:floorplan subarray:placed rx_core:floorplan rx_core:placed

layout-check: build/subarray/placed.def build/rx_core/placed.def flow/checks/floorplan_check.tcl
	@failed=0; \
	for check in $(CHECKS); do \
	    level=$${check%:*}; stage=$${check#*:}; \
	    blocks=$$([ $$level = rx_core ] && echo build/subarray/subarray.lef); \
	    LEVEL=$$level STAGE=$$stage DEF=build/$$level/$$stage.def BLOCK_LEFS="$$blocks" \
	        $(OPENROAD) flow/checks/floorplan_check.tcl > build/$$level/check_$$stage.log 2>&1 || failed=1; \
	    grep -E "^(ok|FAIL|warn|info|floorplan check)" build/$$level/check_$$stage.log; \
	done; \
	exit $$failed
