SYNTHESIS = gatesyn

# synthesis, slow corner
build/%/synth.v: build/%/synth.sha256
	$(SYNTHESIS) tools/synth.tcl $* build/$* "$(SDC_$*)" "$(RTL_$*)" "$(BLACKBOX_$*)" > build/$*/synth.log 2>&1 || { tail -20 build/$*/synth.log; false; }
	@grep -h "\[FLOW-040\]" build/$*/synth.log

# the withdrawn memory must fail at link
build/tech/withdrawn.log: build/tech/tech.mk flow/tech/withdrawn_probe.sv
	! $(SYNTHESIS) --top withdrawn_probe $$(sed 's/^/--lib /' build/tech/lib_slow.list) -o build/tech/withdrawn_probe.v flow/tech/withdrawn_probe.sv > $@.run 2>&1
	grep "SV-001.*RM_IHPSG13_2P_512x32_c2_bm_bist" $@.run
	mv $@.run $@

# placement and routing; every layout script in flow/ runs through it
PNR = laypnr -exit
