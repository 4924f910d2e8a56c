# the ECO top's own checks with the simulator and the equivalence checker;
# tools.mk stays as it is, since its hash is part of every synthesis stamp
.PHONY: equiv-eco xcheck-eco scan-shift-eco scan-capture-eco eco-equiv-probe eco-capture-probe eco-xcheck-probe

ECO_NETLISTS := build/rx_core_eco/final.v build/subarray/final.v
ECO_SCAN := build/scan/rx_core_eco

# equivalence with the patched RTL
build/rx_core_eco/equivalence_final.log: $(RTL_rx_core_eco)
equiv-eco: build/rx_core_eco/equivalence_final.log

# control outputs known after reset
build/xcheck/rx_core_eco_final.log: $(ECO_NETLISTS) tests/xcheck/rx_core_xcheck_tb.sv
xcheck-eco: build/xcheck/rx_core_eco_final.log

# scan shift through every chain
$(ECO_SCAN)/rx_core_chains.hex: $(ECO_NETLISTS) tests/scan/chain_lengths.py
	@mkdir -p $(@D)
	python3 tests/scan/chain_lengths.py rx_core $@ $(ECO_NETLISTS)

$(ECO_SCAN)/rx_core.log: $(ECO_SCAN)/rx_core_chains.hex $(ECO_NETLISTS) tests/scan/scan_checker.sv tests/scan/rx_core_scan_tb.sv build/tech/model.list
	$(SIMULATOR) $(ECO_NETLISTS) tests/scan/scan_checker.sv tests/scan/rx_core_scan_tb.sv $(SIM_MODELS) --top rx_core_scan_tb --seed 1 +lengths=$< > $@.run 2>&1 \
	    || { grep -h "^SCAN\|ERROR" $@.run | tail -12; false; }
	mv $@.run $@
	@grep -h "^SCAN" $@ | tail -2

scan-shift-eco: $(ECO_SCAN)/rx_core.log

# scan capture: the patched RTL gives each pattern's next state
# The dm_data registers load in a random state only when it holds an output
# slot and a sum that does not saturate, so 32 patterns never reached the
# rounding; 1,024 patterns reach it in 11 of them.
ECO_CAPTURE_PATTERNS = 1024
capture_run = $(SIMULATOR) $(1) tests/scan/rx_core_capture_tb.sv $(SIM_MODELS) -I tests/scan -I $(2) -DCAPTURE_PATTERNS=$(ECO_CAPTURE_PATTERNS) \
	--top rx_core_capture_tb --seed 1 +expected=$(3)

$(ECO_SCAN)/rx_core_capture_expected.txt: $(ECO_SCAN)/rx_core_capture.svh tests/scan/capture_sequence.svh tests/scan/rx_core_capture_tb.sv build/tech/model.list $(RTL_rx_core_eco)
	$(call capture_run,$(RTL_rx_core_eco),$(@D),$@.run) -DCAPTURE_REFERENCE > $(@D)/rx_core_capture_reference.log 2>&1 \
	    || { grep -h "^CAPTURE\|ERROR" $(@D)/rx_core_capture_reference.log | tail -12; false; }
	mv $@.run $@
	@grep -h "^CAPTURE reference" $(@D)/rx_core_capture_reference.log

$(ECO_SCAN)/rx_core_capture.log: $(ECO_SCAN)/rx_core_capture_expected.txt $(ECO_SCAN)/rx_core_capture.svh tests/scan/capture_sequence.svh tests/scan/rx_core_capture_tb.sv build/tech/model.list $(ECO_NETLISTS)
	$(call capture_run,$(ECO_NETLISTS),$(@D),$<) > $@.run 2>&1 || { grep -h "^CAPTURE\|ERROR" $@.run | tail -12; false; }
	mv $@.run $@
	@grep -h "^CAPTURE" $@ | tail -2

scan-capture-eco: $(ECO_SCAN)/rx_core_capture.log

# the checks must tell the releases apart: the frozen routed top is not
# equal to the patched RTL, and each release's capture fails on the other's
# netlist in the changed registers alone
changed_registers = u_final_sum\.dm_data\|u_core_regs\.top_read_data

eco-equiv-probe: build/rx_core/final.v tools/equivalence.sh designs/rx_core_eco.json build/tech/lib_slow.list $(RTL_rx_core_eco)
	@mkdir -p $(ECO_PROBE)
	tools/equivalence.sh rx_core_eco $< $(ECO_PROBE)/equivalence "$(BLACKBOX_rx_core_eco)" > $(ECO_PROBE)/equivalence.log 2>&1; test $$? -eq 1
	grep -o "Verdict: NOT-EQUIVALENT (exit 1)" $(ECO_PROBE)/equivalence.log
	grep -o "Found difference for PO: .*" $(ECO_PROBE)/equivalence.log

$(ECO_PROBE)/frozen_capture_expected.txt: $(ECO_SCAN)/rx_core_capture.svh tests/scan/capture_sequence.svh tests/scan/rx_core_capture_tb.sv build/tech/model.list $(RTL_rx_core)
	@mkdir -p $(@D)
	$(call capture_run,$(RTL_rx_core),$(ECO_SCAN),$@.run) -DCAPTURE_REFERENCE > $(@D)/frozen_capture_reference.log 2>&1 \
	    || { grep -h "^CAPTURE\|ERROR" $(@D)/frozen_capture_reference.log | tail -12; false; }
	mv $@.run $@

eco-capture-probe: $(ECO_SCAN)/rx_core_capture_expected.txt $(ECO_PROBE)/frozen_capture_expected.txt build/rx_core/final.v $(ECO_NETLISTS)
	$(call capture_run,build/rx_core/final.v build/subarray/final.v,$(ECO_SCAN),$(ECO_SCAN)/rx_core_capture_expected.txt) > $(ECO_PROBE)/capture_patched_on_frozen.log 2>&1; \
	    test $$? -ne 0 || { echo "capture probe: the patched RTL's capture passed on the frozen netlist" >&2; false; }
	$(call capture_run,$(ECO_NETLISTS),$(ECO_SCAN),$(ECO_PROBE)/frozen_capture_expected.txt) > $(ECO_PROBE)/capture_frozen_on_eco.log 2>&1; \
	    test $$? -ne 0 || { echo "capture probe: the frozen RTL's capture passed on the ECO netlist" >&2; false; }
	@for run in patched_on_frozen frozen_on_eco; do \
	    log=$(ECO_PROBE)/capture_$$run.log; \
	    grep -h "^CAPTURE [0-9]* chains" $$log; \
	    grep -q "^CAPTURE pattern .*\($(changed_registers)\)" $$log || { echo "capture probe: $$run shows no mismatch in the changed registers" >&2; exit 1; }; \
	    ! grep "^CAPTURE pattern" $$log | grep -v "$(changed_registers)" || { echo "capture probe: $$run mismatches outside the changed registers" >&2; exit 1; }; \
	done

# the four-state check must fail on a dm_valid driver fed an unknown
$(ECO_PROBE)/rx_core_unknown.v: build/rx_core_eco/final.v
	@mkdir -p $(@D)
	perl -0pe 's/(\w+ \w+ \([^;]*?\.X\(dm_valid\)[^;]*;)/($$x = $$1) =~ s{\.A\(\w+\)}{.A(1\x27bx)}; $$x/e' $< > $@
	! cmp -s $< $@

eco-xcheck-probe: $(ECO_PROBE)/rx_core_unknown.v build/subarray/final.v tests/xcheck/rx_core_xcheck_tb.sv build/tech/model.list
	$(SIMULATOR) $< build/subarray/final.v tests/xcheck/rx_core_xcheck_tb.sv $(SIM_MODELS) --top rx_core_xcheck_tb --seed 1 > $(ECO_PROBE)/xcheck.log 2>&1; test $$? -ne 0
	grep -m1 "^XCHECK unknown at .*dm_valid=x" $(ECO_PROBE)/xcheck.log
	grep "^XCHECK rx_core" $(ECO_PROBE)/xcheck.log
