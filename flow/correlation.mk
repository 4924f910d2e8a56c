# the flow's parasitics and timing against sign-off's on a routed build;
# CORRELATION_BUILD can name another build's folder, which is only read
CORRELATION_BUILD = build
CORRELATION_OUT = build/correlation
CORRELATION_CORNERS := slow_1p08V_125C fast_1p32V_m40C
CORRELATION_PROBE = $(CORRELATION_OUT)/probe

# each level's extraction of each corner against sign-off's, net by net
.PHONY: spef-compare spef-compare-probe
SPEF_COMPARE = python3 flow/checks/spef_compare.py --lef $(TECH_LEF)

spef-compare: flow/checks/spef_compare.py
	@mkdir -p $(CORRELATION_OUT); failed=0; \
	for level in subarray rx_core; do \
	    for corner in $(CORRELATION_CORNERS); do \
	        report=$(CORRELATION_OUT)/spef_$${level}_$$corner.txt; \
	        $(SPEF_COMPARE) --def $(CORRELATION_BUILD)/$$level/final.def $(CORRELATION_BUILD)/$$level/final_$${corner%%_*}.spef \
	            $(CORRELATION_BUILD)/signoff/$$level/parasitics/$$corner.spef > $$report || failed=1; \
	        echo "$$level $$corner: $$(sed -n 2p $$report)"; \
	    done; \
	done; \
	exit $$failed

# the comparison must refuse a resistor that it cannot read and two files
# without a net in common
SPEF_PROBE_INPUTS = $(CORRELATION_BUILD)/subarray/final.def $(CORRELATION_BUILD)/subarray/final.spef

spef-compare-probe: flow/checks/spef_compare.py
	@mkdir -p $(CORRELATION_PROBE)
	awk '/^\*RES/ { resistors = 1; print; next } resistors && NF == 4 { $$4 = "20x"; resistors = 0 } 1' \
	    $(CORRELATION_BUILD)/signoff/subarray/parasitics/slow_1p08V_125C.spef > $(CORRELATION_PROBE)/garbled.spef
	$(SPEF_COMPARE) --def $(SPEF_PROBE_INPUTS) $(CORRELATION_PROBE)/garbled.spef 2> $(CORRELATION_PROBE)/garbled.err > /dev/null; test $$? -eq 2
	grep "garbled.spef:[0-9]*: unparsed res line" $(CORRELATION_PROBE)/garbled.err
	sed 's/^\*D_NET \**/*D_NET renamed_/' $(CORRELATION_BUILD)/signoff/subarray/parasitics/slow_1p08V_125C.spef > $(CORRELATION_PROBE)/renamed.spef
	$(SPEF_COMPARE) --def $(SPEF_PROBE_INPUTS) $(CORRELATION_PROBE)/renamed.spef 2> $(CORRELATION_PROBE)/renamed.err > /dev/null; test $$? -eq 2
	grep "no net in common" $(CORRELATION_PROBE)/renamed.err
	@echo "spef compare probe: every bad input refused"

# each level's environment as its layout stages have it
correlation_level = SDC_FILE=constraints/$(1)_func.sdc DRIVERS_SDC_FILE=constraints/$(1)_drivers.sdc \
	$(if $(filter rx_core,$(1)),BLOCK_LEFS=$(CORRELATION_BUILD)/subarray/subarray.lef BLOCK_LIBS=$(CORRELATION_BUILD)/subarray/subarray_slow.lib \
	    BLOCK_FAST_LIBS=$(CORRELATION_BUILD)/subarray/subarray_fast.lib SIGNAL_LAYERS=Metal2-TopMetal1 PORT_HOLD_MARGIN=0.04 SCAN_HOLD_MARGIN=0.06,\
	    BLOCK_LEFS= BLOCK_LIBS= BLOCK_FAST_LIBS= SIGNAL_LAYERS=Metal2-Metal5 PORT_HOLD_MARGIN= SCAN_HOLD_MARGIN=)

# worst setup and hold slack of every endpoint of a routed level at the
# grade GRADE: CORRELATION_PARASITICS is one of placement, global_routing,
# extract (the router's own extraction), routed (the flow's extraction of the
# final layout, a corner each) and signoff (the grade's sign-off extraction);
# REREAD_SDC=1 reads the constraints again on the wires
.PHONY: endpoint-slack endpoint-slack-probe
CORRELATION_PARASITICS = extract
REREAD_SDC =
CORRELATION_NAME = $(CORRELATION_PARASITICS)$(if $(filter 1,$(REREAD_SDC)),_reread)
signoff_spef = $(CORRELATION_BUILD)/signoff/$(1)$(GRADE_SUFFIX)/parasitics/$(2).spef
correlation_parasitics = $(strip $(if $(filter signoff,$(CORRELATION_PARASITICS)),spef:$(call signoff_spef,$(1),slow_1p08V_125C):$(call signoff_spef,$(1),fast_1p32V_m40C),\
	$(if $(filter routed,$(CORRELATION_PARASITICS)),spef:$(CORRELATION_BUILD)/$(1)/final_slow.spef:$(CORRELATION_BUILD)/$(1)/final_fast.spef,$(CORRELATION_PARASITICS))))
endpoint_slack = $(CORRELATION_OUT)/endpoint_$(1)$(GRADE_SUFFIX)_$(CORRELATION_NAME)

endpoint_session = $(call correlation_level,$(1)) DATABASE=$(CORRELATION_BUILD)/$(1)/final.odb PARASITICS=$(call correlation_parasitics,$(1)) \
	REREAD_SDC=$(REREAD_SDC) RESULT=$(call endpoint_slack,$(1)).tsv $(PNR) flow/checks/endpoint_slack.tcl > $(call endpoint_slack,$(1)).log 2>&1

endpoint-slack: flow/checks/endpoint_slack.tcl
	@mkdir -p $(CORRELATION_OUT); failed=0; \
	$(foreach level,subarray rx_core,{ $(call endpoint_session,$(level)) || failed=1; \
	    grep -h "^endpoint slack:" $(call endpoint_slack,$(level)).log || tail -3 $(call endpoint_slack,$(level)).log; };) \
	exit $$failed

# the session must refuse parasitics that it does not know and a missing
# extraction, and write no result then
ENDPOINT_PROBE_SESSION = $(call correlation_level,subarray) DATABASE=$(CORRELATION_BUILD)/subarray/final.odb \
	$(PNR) flow/checks/endpoint_slack.tcl

endpoint-slack-probe: flow/checks/endpoint_slack.tcl
	@mkdir -p $(CORRELATION_PROBE)
	rm -f $(CORRELATION_PROBE)/unknown.tsv $(CORRELATION_PROBE)/missing.tsv
	PARASITICS=routed RESULT=$(CORRELATION_PROBE)/unknown.tsv $(ENDPOINT_PROBE_SESSION) > $(CORRELATION_PROBE)/unknown.log 2>&1; test $$? -ne 0
	grep "PARASITICS is routed, not placement" $(CORRELATION_PROBE)/unknown.log
	test ! -e $(CORRELATION_PROBE)/unknown.tsv
	PARASITICS=spef:$(CORRELATION_PROBE)/missing_slow.spef:$(CORRELATION_PROBE)/missing_fast.spef RESULT=$(CORRELATION_PROBE)/missing.tsv \
	    $(ENDPOINT_PROBE_SESSION) > $(CORRELATION_PROBE)/missing.log 2>&1; test $$? -ne 0
	grep "missing_slow.spef" $(CORRELATION_PROBE)/missing.log
	test ! -e $(CORRELATION_PROBE)/missing.tsv
	@echo "endpoint slack probe: every bad input refused"

# each level's endpoint slack against sign-off's at the grade, by timing
# class, from the sessions that make endpoint-slack left
.PHONY: correlation correlation-probe
CORRELATION_BOUND = 0.010
signoff_sta = $(CORRELATION_BUILD)/signoff/$(1)$(GRADE_SUFFIX)/timing/func/$(2)/sta.tsv
correlation_compare = python3 flow/checks/correlation.py --level $(2) --bound $(CORRELATION_BOUND) \
	--setup $(call signoff_sta,$(1),slow_1p08V_125C) --hold $(call signoff_sta,$(1),fast_1p32V_m40C)

correlation_run = $(call correlation_compare,$(1),$(2)) --table $(call endpoint_slack,$(1))_classes.rst $(call endpoint_slack,$(1)).tsv \
	    > $(call endpoint_slack,$(1))_correlation.txt; \
	status=$$?; [ $$status -le $$failed ] || failed=$$status; tail -1 $(call endpoint_slack,$(1))_correlation.txt;

correlation: flow/checks/correlation.py flow/checks/timing_classes.py
	@failed=0; \
	$(call correlation_run,subarray,partition) \
	$(call correlation_run,rx_core,top) \
	exit $$failed

# the comparison must refuse a garbled router line, a sign-off run or a
# router list without hold rows and endpoints that sign-off lacks, and fail
# on a difference
# of 20 ps at the partition's worst setup endpoint
CORRELATION_PROBE_TSV = $(call endpoint_slack,subarray)

correlation-probe: flow/checks/correlation.py flow/checks/timing_classes.py
	@mkdir -p $(CORRELATION_PROBE)
	sed '2s/\t[-0-9.]*\t/\t0.1x\t/' $(CORRELATION_PROBE_TSV).tsv > $(CORRELATION_PROBE)/garbled.tsv
	$(call correlation_compare,subarray,partition) $(CORRELATION_PROBE)/garbled.tsv 2> $(CORRELATION_PROBE)/garbled.err > /dev/null; test $$? -eq 2
	grep "garbled.tsv:2: unparsed slack" $(CORRELATION_PROBE)/garbled.err
	grep -v "hold" $(call signoff_sta,subarray,fast_1p32V_m40C) > $(CORRELATION_PROBE)/no_hold.tsv
	python3 flow/checks/correlation.py --level partition --setup $(call signoff_sta,subarray,slow_1p08V_125C) --hold $(CORRELATION_PROBE)/no_hold.tsv \
	    $(CORRELATION_PROBE_TSV).tsv 2> $(CORRELATION_PROBE)/no_hold.err > /dev/null; test $$? -eq 2
	grep "no_hold.tsv: no hold slack" $(CORRELATION_PROBE)/no_hold.err
	grep -v "^hold" $(CORRELATION_PROBE_TSV).tsv > $(CORRELATION_PROBE)/setup_only.tsv
	$(call correlation_compare,subarray,partition) $(CORRELATION_PROBE)/setup_only.tsv 2> $(CORRELATION_PROBE)/setup_only.err > /dev/null; test $$? -eq 2
	grep "setup_only.tsv: no hold slack" $(CORRELATION_PROBE)/setup_only.err
	sed 's/\t/\tother_level./' $(CORRELATION_PROBE_TSV).tsv > $(CORRELATION_PROBE)/renamed.tsv
	$(call correlation_compare,subarray,partition) $(CORRELATION_PROBE)/renamed.tsv 2> $(CORRELATION_PROBE)/renamed.err > /dev/null; test $$? -eq 2
	grep "no setup endpoint in common" $(CORRELATION_PROBE)/renamed.err
	awk -F'\t' -v OFS='\t' '$$1 == "slack" && $$2 == "max" && $$3 ~ /setup/ { print "setup", $$6, $$5 + 0.020, $$7 }' \
	    $(call signoff_sta,subarray,slow_1p08V_125C) > $(CORRELATION_PROBE)/offset.tsv
	awk -F'\t' -v OFS='\t' '$$1 == "slack" && $$2 == "min" && $$3 ~ /hold/ { print "hold", $$6, $$5, $$7 }' \
	    $(call signoff_sta,subarray,fast_1p32V_m40C) >> $(CORRELATION_PROBE)/offset.tsv
	$(call correlation_compare,subarray,partition) $(CORRELATION_PROBE)/offset.tsv > $(CORRELATION_PROBE)/offset.txt; test $$? -eq 1
	grep "^correlation: partition, [1-9][0-9]* of [0-9]* worst endpoints differ by more than 0.010 ns, largest 0.020 ns" $(CORRELATION_PROBE)/offset.txt
	@echo "correlation probe: every bad input refused, and a 20 ps difference failed"

# slew of every pin on sign-off's extraction of a corner, in mode
# SLEW_MODE, against 0.8 ns
.PHONY: slew-report slew-report-probe
SLEW_MODE = func
slow_SLEW_LIBS = $(SLOW_LIB_FILES)
fast_SLEW_LIBS = $(FAST_LIB_FILES)
slew_corner = $(firstword $(subst _, ,$(1)))
slew_result = $(CORRELATION_OUT)/slew_$(1)$(GRADE_SUFFIX)_$(2)_$(SLEW_MODE)

# LEVEL, CORNER, SPEF, RESULT
slew_session = LEVEL=$(1) CORNER=$(2) MODE=$(SLEW_MODE) SPEF=$(3) RESULT=$(4).tsv DATABASE=$(CORRELATION_BUILD)/$(1)/final.odb \
	LIB_FILES="$($(call slew_corner,$(2))_SLEW_LIBS)" SDC_FILE=constraints/$(1)_$(SLEW_MODE).sdc DRIVERS_SDC_FILE=constraints/$(1)_drivers.sdc \
	BLOCK_LEFS="$(if $(filter rx_core,$(1)),$(CORRELATION_BUILD)/subarray/subarray.lef)" \
	BLOCK_LIBS="$(if $(filter rx_core,$(1)),$(CORRELATION_BUILD)/subarray/subarray_$(call slew_corner,$(2)).lib)" \
	    $(PNR) flow/checks/slew_report.tcl > $(4).log 2>&1

slew-report: flow/checks/slew_report.tcl
	@mkdir -p $(CORRELATION_OUT); failed=0; \
	$(foreach level,subarray rx_core,$(foreach corner,$(CORRELATION_CORNERS),\
	    { $(call slew_session,$(level),$(corner),$(call signoff_spef,$(level),$(corner)),$(call slew_result,$(level),$(corner))) || failed=1; \
	      grep -h "^slew:" $(call slew_result,$(level),$(corner)).log || tail -3 $(call slew_result,$(level),$(corner)).log; };)) \
	exit $$failed

# the report must refuse a missing extraction and the other level's, whose
# nets leave this level's drivers without wires
slew-report-probe: flow/checks/slew_report.tcl
	@mkdir -p $(CORRELATION_PROBE)
	rm -f $(CORRELATION_PROBE)/slew_missing.tsv $(CORRELATION_PROBE)/slew_other_level.tsv
	$(call slew_session,subarray,slow_1p08V_125C,$(CORRELATION_PROBE)/missing.spef,$(CORRELATION_PROBE)/slew_missing); test $$? -ne 0
	grep "missing.spef" $(CORRELATION_PROBE)/slew_missing.log
	test ! -e $(CORRELATION_PROBE)/slew_missing.tsv
	$(call slew_session,subarray,slow_1p08V_125C,$(call signoff_spef,rx_core,slow_1p08V_125C),$(CORRELATION_PROBE)/slew_other_level); test $$? -ne 0
	grep "slew report: [0-9]* drivers without parasitics" $(CORRELATION_PROBE)/slew_other_level.log
	test ! -e $(CORRELATION_PROBE)/slew_other_level.tsv
	@echo "slew report probe: every bad input refused"

# the global route's own endpoint slacks, written by its stage at the layout
# grade, against sign-off's at that grade, by class, with the bound of the
# estimates
.PHONY: global-route-correlation
GLOBAL_ROUTE_BOUND = 0.100
global_route_compare = python3 flow/checks/correlation.py --level $(2) --bound $(GLOBAL_ROUTE_BOUND) \
	--setup $(CORRELATION_BUILD)/signoff/$(1)$(call grade_suffix,$(LAYOUT_GRADE))/timing/func/slow_1p08V_125C/sta.tsv \
	--hold $(CORRELATION_BUILD)/signoff/$(1)$(call grade_suffix,$(LAYOUT_GRADE))/timing/func/fast_1p32V_m40C/sta.tsv \
	--table $(CORRELATION_OUT)/global_routing_$(1)_classes.rst $(CORRELATION_BUILD)/$(1)/reports/global_routing.tsv \
	> $(CORRELATION_OUT)/global_routing_$(1)_correlation.txt; status=$$?; [ $$status -le $$failed ] || failed=$$status; \
	tail -1 $(CORRELATION_OUT)/global_routing_$(1)_correlation.txt;

global-route-correlation: flow/checks/correlation.py flow/checks/timing_classes.py
	@mkdir -p $(CORRELATION_OUT); failed=0; \
	$(call global_route_compare,subarray,partition) \
	$(call global_route_compare,rx_core,top) \
	exit $$failed

# slack that each level's endpoints lose between the stage where it last
# repairs and the routed layout: the partition's routed repair, the top's
# global route, from the lists that the stages write
.PHONY: stage-difference stage-difference-probe
STAGE_DIFFERENCE = python3 flow/checks/stage_difference.py
# LEVEL, LEVEL NAME, STAGE LIST, CHECK, NEAR
stage_difference = $(STAGE_DIFFERENCE) --level $(2) --check $(4) --near $(5) $(CORRELATION_BUILD)/$(1)/reports/$(3).tsv \
	$(CORRELATION_BUILD)/$(1)/reports/final.tsv > $(CORRELATION_OUT)/stage_$(1)_$(4).txt || failed=1; \
	tail -1 $(CORRELATION_OUT)/stage_$(1)_$(4).txt;

stage-difference: flow/checks/stage_difference.py flow/checks/timing_classes.py
	@mkdir -p $(CORRELATION_OUT); failed=0; \
	$(call stage_difference,subarray,partition,eco_repaired,hold,0.15) \
	$(call stage_difference,subarray,partition,eco_repaired,setup,0.30) \
	$(call stage_difference,rx_core,top,global_routing,hold,0.20) \
	$(call stage_difference,rx_core,top,global_routing,setup,0.30) \
	exit $$failed

# the comparison must refuse a line that it cannot read and a list without
# the check
stage-difference-probe: flow/checks/stage_difference.py
	@mkdir -p $(CORRELATION_PROBE)
	sed '3s/\t[-0-9.]*\t/\t0.0x\t/' $(CORRELATION_BUILD)/subarray/reports/final.tsv > $(CORRELATION_PROBE)/stage_garbled.tsv
	$(STAGE_DIFFERENCE) --level partition --check setup --near 0.3 $(CORRELATION_BUILD)/subarray/reports/eco_repaired.tsv \
	    $(CORRELATION_PROBE)/stage_garbled.tsv 2> $(CORRELATION_PROBE)/stage_garbled.err > /dev/null; test $$? -eq 2
	grep "stage_garbled.tsv:3: unparsed slack" $(CORRELATION_PROBE)/stage_garbled.err
	grep -v "^hold" $(CORRELATION_BUILD)/subarray/reports/final.tsv > $(CORRELATION_PROBE)/stage_setup_only.tsv
	$(STAGE_DIFFERENCE) --level partition --check hold --near 0.15 $(CORRELATION_BUILD)/subarray/reports/eco_repaired.tsv \
	    $(CORRELATION_PROBE)/stage_setup_only.tsv 2> $(CORRELATION_PROBE)/stage_setup_only.err > /dev/null; test $$? -eq 2
	grep "stage_setup_only.tsv: no hold slack" $(CORRELATION_PROBE)/stage_setup_only.err
	@echo "stage difference probe: every bad input refused"
