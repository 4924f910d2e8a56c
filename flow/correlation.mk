# the flow's parasitics and timing against sign-off's on a routed build;
# CORRELATION_BUILD can name another build's folder, which is only read
CORRELATION_BUILD = build
CORRELATION_OUT = build/correlation
CORRELATION_CORNERS := slow_1p08V_125C fast_1p32V_m40C
CORRELATION_PROBE = $(CORRELATION_OUT)/probe

# each level's extraction against sign-off's, net by net
.PHONY: spef-compare spef-compare-probe
SPEF_COMPARE = python3 flow/checks/spef_compare.py --lef $(TECH_LEF)

spef-compare: flow/checks/spef_compare.py
	@mkdir -p $(CORRELATION_OUT); failed=0; \
	for level in subarray rx_core; do \
	    for corner in $(CORRELATION_CORNERS); do \
	        report=$(CORRELATION_OUT)/spef_$${level}_$$corner.txt; \
	        $(SPEF_COMPARE) --def $(CORRELATION_BUILD)/$$level/final.def $(CORRELATION_BUILD)/$$level/final.spef \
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
