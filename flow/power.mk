# power split of both levels from their sign-off runs, and the power of
# windows and runs that no change is judged on, on the simulator's activity
.PHONY: power-split power-split-probe power-second power-second-probe power-grades power-grades-probe

# the split of GRADE's sign-off runs; the 160 MHz grade's tables carry its suffix
POWER_TABLES = $(POWER_OUT)/power_split$(GRADE_SUFFIX).rst
POWER_SPLIT = python3 flow/checks/power_split.py --top $(POWER_TOP) --libs build/tech/lib_typ.list --suffix "$(GRADE_SUFFIX)" \
    --design designs/subarray$(GRADE_SUFFIX).json
POWER_SPLIT_INPUTS := $(foreach level,subarray $(POWER_TOP),$(POWER_BUILD)/signoff/$(level)$(GRADE_SUFFIX)/report.json \
    $(POWER_BUILD)/signoff/$(level)$(GRADE_SUFFIX)/power/instances.tsv $(POWER_BUILD)/signoff/$(level)$(GRADE_SUFFIX)/activity/activity.tcl \
    $(POWER_BUILD)/$(level)/final.v $(POWER_BUILD)/$(level)/synth.v) build/tech/lib_typ.list

power-split: $(POWER_SPLIT_INPUTS) flow/checks/power_split.py flow/checks/memory_power.py flow/checks/cell_classes.py
	@mkdir -p $(POWER_OUT)
	$(POWER_SPLIT) --build $(POWER_BUILD) --tables $(POWER_TABLES)

# the split must refuse a garbled instance line, a report without a figure
# and a missing activity
POWER_SPLIT_PROBE = $(POWER_OUT)/split_probe$(GRADE_SUFFIX)

power-split-probe: $(POWER_SPLIT_INPUTS) flow/checks/power_split.py
	rm -rf $(POWER_SPLIT_PROBE)
	mkdir -p $(POWER_SPLIT_PROBE)
	for case in garbled figure activity; do \
	    for level in subarray $(POWER_TOP); do \
	        mkdir -p $(POWER_SPLIT_PROBE)/$$case/signoff/$${level}$(GRADE_SUFFIX)/power $(POWER_SPLIT_PROBE)/$$case/signoff/$${level}$(GRADE_SUFFIX)/activity; \
	        ln -sfn $(abspath $(POWER_BUILD))/$$level $(POWER_SPLIT_PROBE)/$$case/$$level; \
	        ln -sf $(abspath $(POWER_BUILD))/signoff/$${level}$(GRADE_SUFFIX)/report.json $(POWER_SPLIT_PROBE)/$$case/signoff/$${level}$(GRADE_SUFFIX)/report.json; \
	        ln -sf $(abspath $(POWER_BUILD))/signoff/$${level}$(GRADE_SUFFIX)/power/instances.tsv $(POWER_SPLIT_PROBE)/$$case/signoff/$${level}$(GRADE_SUFFIX)/power/instances.tsv; \
	        ln -sf $(abspath $(POWER_BUILD))/signoff/$${level}$(GRADE_SUFFIX)/activity/activity.tcl $(POWER_SPLIT_PROBE)/$$case/signoff/$${level}$(GRADE_SUFFIX)/activity/activity.tcl; \
	    done; \
	done
	rm $(POWER_SPLIT_PROBE)/garbled/signoff/subarray$(GRADE_SUFFIX)/power/instances.tsv
	awk -F'\t' -v OFS='\t' 'NR == 100 { NF = 5 } 1' $(POWER_BUILD)/signoff/subarray$(GRADE_SUFFIX)/power/instances.tsv > $(POWER_SPLIT_PROBE)/garbled/signoff/subarray$(GRADE_SUFFIX)/power/instances.tsv
	$(POWER_SPLIT) --build $(POWER_SPLIT_PROBE)/garbled --tables $(POWER_SPLIT_PROBE)/garbled.rst 2> $(POWER_SPLIT_PROBE)/garbled.err; \
	    test $$? -eq 2 && grep "instances.tsv:100: unparsed line" $(POWER_SPLIT_PROBE)/garbled.err
	rm $(POWER_SPLIT_PROBE)/figure/signoff/$(POWER_TOP)$(GRADE_SUFFIX)/report.json
	jq 'del(.figures.clock_power_mw)' $(POWER_BUILD)/signoff/$(POWER_TOP)$(GRADE_SUFFIX)/report.json > $(POWER_SPLIT_PROBE)/figure/signoff/$(POWER_TOP)$(GRADE_SUFFIX)/report.json
	$(POWER_SPLIT) --build $(POWER_SPLIT_PROBE)/figure --tables $(POWER_SPLIT_PROBE)/figure.rst 2> $(POWER_SPLIT_PROBE)/figure.err; \
	    test $$? -eq 2 && grep "no figure clock_power_mw" $(POWER_SPLIT_PROBE)/figure.err
	rm $(POWER_SPLIT_PROBE)/activity/signoff/subarray$(GRADE_SUFFIX)/activity/activity.tcl
	$(POWER_SPLIT) --build $(POWER_SPLIT_PROBE)/activity --tables $(POWER_SPLIT_PROBE)/activity.rst 2> $(POWER_SPLIT_PROBE)/activity.err; \
	    test $$? -eq 2 && grep "activity.tcl" $(POWER_SPLIT_PROBE)/activity.err
	@test ! -e $(POWER_SPLIT_PROBE)/garbled.rst -a ! -e $(POWER_SPLIT_PROBE)/figure.rst -a ! -e $(POWER_SPLIT_PROBE)/activity.rst
	@echo "power split probe: every bad input refused"

# power of each window on sign-off's typical parasitics and constraints; the
# top's partitions are their timing views, which carry no power
# OpenSTA and not the router, whose power report gave the flops' input pins
# half of OpenSTA's internal power on the same activity
POWER_STA = sta -no_init -exit
POWER_CELL_LIBS = $(shell grep -v sg13g2_sram build/tech/lib_typ.list)
POWER_MACRO_LIB = $(shell grep RM_IHPSG13_2P_256x32_c2_bm_bist build/tech/lib_typ.list)
POWER_TYP_SPEF = parasitics/typ_1p20V_25C.spef

# LABEL, LEVEL, TOP, LIBS, BENCH
# the memories' behavioral models dump real variables (time_a, time_b),
# whose values OpenSTA's VCD reader cannot parse ("Error: stoll", release 1.5
# run 19); they are no nets of the netlist and are left out of its copy
define power_window
awk '/^\$$var real /{next} /^r/{next} {print}' $(POWER_OUT)/$(1).vcd > $(POWER_OUT)/$(1)_nets.vcd
LIB_FILES="$(4)" NETLISTS=$(POWER_BUILD)/$(2)/final.v TOP=$(3) SPEF=$(POWER_BUILD)/signoff/$(2)/$(POWER_TYP_SPEF) \
SDC_FILES="constraints/$(3)_func.sdc constraints/$(3)_drivers.sdc" SCOPE=$(5)/dut VCD=$(POWER_OUT)/$(1)_nets.vcd \
REPORT=$(POWER_OUT)/$(1).rpt LABEL=$(1) $(POWER_STA) flow/checks/power_window.tcl > $(POWER_OUT)/$(1)_power.log 2>&1 \
    || { tail -5 $(POWER_OUT)/$(1)_power.log; false; }
@grep -h "^power window:" $(POWER_OUT)/$(1)_power.log
endef

$(POWER_OUT)/subarray_%.rpt: $(POWER_OUT)/subarray_%.vcd flow/checks/power_window.tcl
	$(call power_window,subarray_$*,subarray,subarray,$(POWER_CELL_LIBS) $(POWER_MACRO_LIB),subarray_tb)

$(POWER_OUT)/top_%.rpt: $(POWER_OUT)/top_%.vcd flow/checks/power_window.tcl $(POWER_BUILD)/subarray/subarray_typ.lib
	$(call power_window,top_$*,$(POWER_TOP),rx_core,$(POWER_CELL_LIBS) $(POWER_BUILD)/subarray/subarray_typ.lib,rx_core_tb)

POWER_WINDOWS := subarray_measured subarray_second top_workload top_second

power-second: $(foreach window,$(POWER_WINDOWS),$(POWER_OUT)/$(window).rpt) flow/checks/power_second.py
	python3 flow/checks/power_second.py --build $(POWER_BUILD) --top $(POWER_TOP) --reports $(POWER_OUT) --tables $(POWER_OUT)/power_second.rst

# a window past the end of the run and a report without its total row must
# each be refused
POWER_SECOND_PROBE = $(POWER_OUT)/second_probe

power-second-probe: power-window-probe $(foreach window,$(POWER_WINDOWS),$(POWER_OUT)/$(window).rpt) flow/checks/power_second.py
	rm -rf $(POWER_SECOND_PROBE)
	mkdir -p $(POWER_SECOND_PROBE)
	cp $(foreach window,$(POWER_WINDOWS),$(POWER_OUT)/$(window).rpt $(POWER_OUT)/$(window).log) $(POWER_SECOND_PROBE)
	grep -v "^Total" $(POWER_OUT)/top_second.rpt > $(POWER_SECOND_PROBE)/top_second.rpt
	python3 flow/checks/power_second.py --build $(POWER_BUILD) --top $(POWER_TOP) --reports $(POWER_SECOND_PROBE) \
	    --tables $(POWER_SECOND_PROBE)/power_second.rst 2> $(POWER_SECOND_PROBE)/total.err; \
	    test $$? -eq 2 && grep "no row Total" $(POWER_SECOND_PROBE)/total.err
	@test ! -e $(POWER_SECOND_PROBE)/power_second.rst
	@echo "power second probe: every bad input refused"

# both levels at both grades by sign-off's classes, with the banks' hand
# count of each grade's workload run
POWER_GRADES = python3 flow/checks/power_grades.py --libs build/tech/lib_typ.list
POWER_GRADE_RUNS := subarray rx_core subarray_160 rx_core_160

power-grades: $(foreach run,$(POWER_GRADE_RUNS),$(POWER_BUILD)/signoff/$(run)/report.json) flow/checks/power_grades.py flow/checks/power_split.py \
    flow/checks/memory_power.py build/tech/lib_typ.list
	@$(POWER_GRADES) --build $(POWER_BUILD) --table $(POWER_OUT)/power_grades.rst

# the count must refuse a 160 MHz top that counted the 136 MHz partition run,
# and a 136 MHz partition report in the 160 MHz grade's place
POWER_GRADES_PROBE = $(POWER_OUT)/grades_probe

power-grades-probe: $(foreach run,$(POWER_GRADE_RUNS),$(POWER_BUILD)/signoff/$(run)/report.json) flow/checks/power_grades.py
	rm -rf $(POWER_GRADES_PROBE)
	for case in counted period; do \
	    for level in subarray rx_core; do \
	        mkdir -p $(POWER_GRADES_PROBE)/$$case/signoff; \
	        ln -sfn $(abspath $(POWER_BUILD))/$$level $(POWER_GRADES_PROBE)/$$case/$$level; \
	        for run in $$level $${level}_160; do \
	            mkdir -p $(POWER_GRADES_PROBE)/$$case/signoff/$$run; \
	            cp $(POWER_BUILD)/signoff/$$run/report.json $(POWER_GRADES_PROBE)/$$case/signoff/$$run/; \
	            ln -sfn $(abspath $(POWER_BUILD))/signoff/$$run/activity $(POWER_GRADES_PROBE)/$$case/signoff/$$run/activity; \
	        done; \
	    done; \
	done
	jq --argjson counted "$$(jq '.figures.macro_power_mw' $(POWER_BUILD)/signoff/rx_core/report.json)" '.figures.macro_power_mw = $$counted' \
	    $(POWER_BUILD)/signoff/rx_core_160/report.json > $(POWER_GRADES_PROBE)/counted/signoff/rx_core_160/report.json
	$(POWER_GRADES) --build $(POWER_GRADES_PROBE)/counted --table $(POWER_GRADES_PROBE)/counted.rst 2> $(POWER_GRADES_PROBE)/counted.err; \
	    test $$? -eq 2 && grep "rx_core_160 counts its partitions at" $(POWER_GRADES_PROBE)/counted.err
	cp $(POWER_BUILD)/signoff/subarray/report.json $(POWER_GRADES_PROBE)/period/signoff/subarray_160/report.json
	$(POWER_GRADES) --build $(POWER_GRADES_PROBE)/period --table $(POWER_GRADES_PROBE)/period.rst 2> $(POWER_GRADES_PROBE)/period.err; \
	    test $$? -eq 2 && grep "subarray_160: clk_core period 7.352 ns is not the 160 MHz grade's" $(POWER_GRADES_PROBE)/period.err
	@test ! -e $(POWER_GRADES_PROBE)/counted.rst -a ! -e $(POWER_GRADES_PROBE)/period.rst
	@echo "power grades probe: every bad input refused"
