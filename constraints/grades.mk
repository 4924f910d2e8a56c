# The two speed grades' figures, as each grade's limits give them: core
# period, setup uncertainty, front-end input delay, demodulator port delay
# and the scan pins' delay in functional mode. The functional constraints
# read them as variables; sign-off passes the same figures as each mode's
# vars, and make grade-vars compares the two.
GRADES := 136 160
GRADE_136 := CORE_PERIOD_NS=7.352 CORE_SETUP_UNCERTAINTY_NS=0.221 FE_INPUT_NS=3.3 DM_PORT_NS=4.78 SCAN_PORT_NS=3.676
GRADE_160 := CORE_PERIOD_NS=6.25 CORE_SETUP_UNCERTAINTY_NS=0.1875 FE_INPUT_NS=2.8125 DM_PORT_NS=4.0625 SCAN_PORT_NS=3.125

# the grade that synthesis and every layout stage are built against; one
# layout of each level is signed off at both grades
LAYOUT_GRADE := 160

# the grade that a check reads the constraints at: make GRADE=136 CHECK
GRADE ?= $(LAYOUT_GRADE)
ifeq ($(filter $(GRADE),$(GRADES)),)
$(error GRADE=$(GRADE) is not one of $(GRADES))
endif
$(foreach figure,$(GRADE_$(GRADE)),$(eval export $(figure)))

# synthesis and every layout stage take the layout grade's figures, and
# rerun when they change, also when the grade is given on make's command line
$(foreach level,subarray rx_core,$(foreach figure,$(GRADE_$(LAYOUT_GRADE)),$(eval build/$(level)/%: export $(figure))))

build/layout_grade.txt: FORCE
	@mkdir -p $(@D)
	@echo "$(GRADE_$(LAYOUT_GRADE))" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
