# release 1.3: the rounding change as a functional ECO on release 1.2's
# routed top; the registers whose D cone the patch changes
ECO_REGISTERS := u_final_sum.dm_data u_core_regs.top_read_data[8]

.PHONY: eco eco-probe
.SECONDARY: build/rx_core_eco/final.odb build/rx_core_eco/final.def

# the stage's session, as the top's: the probe runs it too
define eco_session
$(1): export OUT = build/rx_core_eco
$(1): export SDC_FILE = constraints/rx_core_func.sdc
$(1): export DRIVERS_SDC_FILE = constraints/rx_core_drivers.sdc
$(1): export BLOCK_LEFS = build/subarray/subarray.lef
$(1): export BLOCK_LIBS = build/subarray/subarray_slow.lib
$(1): export BLOCK_FAST_LIBS = build/subarray/subarray_fast.lib
$(1): export BLOCK_GDS = build/subarray/final.gds
$(1): export SIGNAL_LAYERS = Metal2-TopMetal1
$(1): export ECO_START = build/rx_core/final.odb
$(1): export ECO_CONES = build/rx_core_eco/cones.tcl
# setup slack that repair aims for on placement estimates
$(1): export ECO_SETUP_MARGIN = 0.05
endef
$(foreach target,build/rx_core_eco/% eco-probe,$(eval $(call eco_session,$(target))))

# both cones, from release 1.2's and the patched synthesis
ECO_CONES_TOOL = python3 flow/eco/cones.py --release build/rx_core/synth.v --patched build/rx_core_eco/synth.v \
	--lef $(SC_LEF) --lef build/subarray/subarray.lef --liberty $(firstword $(SLOW_LIB_FILES)) $(foreach register,$(ECO_REGISTERS),--register '$(register)')

build/rx_core_eco/cones.tcl: build/rx_core/synth.v build/rx_core_eco/synth.v build/subarray/subarray.lef flow/eco/cones.py build/tech/tech.mk
	$(ECO_CONES_TOOL) --out $@ > build/rx_core_eco/cones.log 2>&1 || { cat build/rx_core_eco/cones.log; rm -f $@; false; }
	@cat build/rx_core_eco/cones.log

# the stage reruns when the content of an input changes
ECO_INPUTS := build/rx_core/final.odb build/rx_core_eco/cones.tcl flow/eco/rounding.tcl flow/common/corners.tcl flow/common/timing.tcl \
	constraints/rx_core_func.sdc constraints/rx_core_drivers.sdc build/subarray/subarray.lef build/subarray/subarray_slow.lib build/subarray/subarray_fast.lib
$(eval $(call stamp,build/rx_core_eco/eco.sha256,$(ECO_INPUTS)))

build/rx_core_eco/final.odb: build/rx_core_eco/eco.sha256
	$(PNR) flow/eco/rounding.tcl > build/rx_core_eco/eco.log 2>&1 || { grep -h "^eco" build/rx_core_eco/eco.log; tail -5 build/rx_core_eco/eco.log; false; }
	@grep -h "^eco:" build/rx_core_eco/eco.log

build/rx_core_eco/changed_cells.txt build/rx_core_eco/reports/eco.rpt: build/rx_core_eco/final.odb ;
build/rx_core_eco/final.gds: build/subarray/final.gds

eco: build/rx_core_eco/final.def build/rx_core_eco/final.v build/rx_core_eco/final.spef build/rx_core_eco/final.gds

# the cells that the ECO removed or resized, as exceptions of sign-off's
# frozen check; the committed table must be the one that the stage gives
ECO_FROZEN := signoff/rx_core_eco.frozen.toml
.PHONY: eco-frozen-table eco-frozen-check

build/rx_core_eco/frozen.toml: build/rx_core_eco/changed_cells.txt flow/eco/frozen_table.py
	python3 flow/eco/frozen_table.py $< --out $@

eco-frozen-table: build/rx_core_eco/frozen.toml
	cp $< $(ECO_FROZEN)

eco-frozen-check: build/rx_core_eco/frozen.toml
	@cmp -s $< $(ECO_FROZEN) || { diff $(ECO_FROZEN) $< | head -6; echo "eco: $(ECO_FROZEN) differs from the stage's list, see make eco-frozen-table" >&2; false; }
	@echo "eco: $(ECO_FROZEN) matches the stage's list"

# the stage must stop, before it changes anything, on a start register that
# is gone, on a cone cell fed from outside the cone and on a cone cell of
# another function
ECO_PROBE := build/eco_probe

eco-probe: build/rx_core/final.odb build/rx_core_eco/cones.tcl flow/eco/rounding.tcl tests/eco/damage.tcl
	@mkdir -p $(ECO_PROBE)
	@for damage in rename reconnect master; do \
	    DATABASE=$< DAMAGED=$(ECO_PROBE)/$$damage.odb DAMAGE=$$damage \
	        $(PNR) tests/eco/damage.tcl > $(ECO_PROBE)/$$damage.damage.log 2>&1 || { tail -3 $(ECO_PROBE)/$$damage.damage.log; exit 1; }; \
	    grep -h "^damage:" $(ECO_PROBE)/$$damage.damage.log; \
	    if ECO_START=$(ECO_PROBE)/$$damage.odb OUT=$(ECO_PROBE)/$$damage $(PNR) flow/eco/rounding.tcl > $(ECO_PROBE)/$$damage.log 2>&1; then \
	        echo "eco probe: the stage passed on the $$damage fault" >&2; exit 1; \
	    fi; \
	    grep -h "^eco: STOP" $(ECO_PROBE)/$$damage.log || { echo "eco probe: the stage failed on the $$damage fault without its message" >&2; tail -3 $(ECO_PROBE)/$$damage.log; exit 1; }; \
	    test ! -e $(ECO_PROBE)/$$damage/final.odb || { echo "eco probe: the stage wrote a database on the $$damage fault" >&2; exit 1; }; \
	done
	@echo "eco probe: the stage stopped on every fault"

# both adder levels before and after the ECO on sign-off's slow parasitics;
# ECO_SIGNOFF names the sign-off run of the ECO top
ECO_SIGNOFF = build/signoff/rx_core_eco
.PHONY: eco-cone-slack
eco-cone-slack: build/rx_core/final.odb build/rx_core_eco/final.odb flow/checks/cone_slack.tcl
	@for run in rx_core:build/signoff/rx_core rx_core_eco:$(ECO_SIGNOFF); do \
	    level=$${run%%:*}; echo "$$level, sign-off run $${run#*:}"; \
	    LIB_FILES="$(SLOW_LIB_FILES) build/subarray/subarray_slow.lib" DATABASE=build/$$level/final.odb SPEF=$${run#*:}/parasitics/slow_1p08V_125C.spef \
	    SDC_FILE=constraints/rx_core_func.sdc DRIVERS_SDC_FILE=constraints/rx_core_drivers.sdc BLOCK_LEFS=build/subarray/subarray.lef \
	        $(PNR) flow/checks/cone_slack.tcl > build/rx_core_eco/cone_slack_$$level.log 2>&1 || { tail -3 build/rx_core_eco/cone_slack_$$level.log; exit 1; }; \
	    grep -h "^cone slack:" build/rx_core_eco/cone_slack_$$level.log; \
	done
