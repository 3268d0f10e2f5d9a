# FLAT TIMING
# The top with every double column's own netlist and parasitics, each mode at the slow and fast corners.
FLAT_TOP_DIR = $(BUILD)/viburnum
FLAT_COLUMN_DIR = $(BUILD)/double_column
FLAT_PAD_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_$(1).lib
FLAT_STAGE ?= eco
# The stitched SPEF is the layout's alone, so both grades read the one in the 140 MHz folder.
FLAT_SPEF = $(BUILD)/checks/flat/chip.spef
FLAT_RUN = FLAT_STAGE=$(FLAT_STAGE) FLAT_TOP=$(FLAT_TOP_DIR) FLAT_COLUMN=$(FLAT_COLUMN_DIR) FLAT_SPEF=$(FLAT_SPEF) \
	$(STA) scripts/flat_timing.tcl
FLAT_INSTANCES = $(foreach index,0 1 2 3 4 5 6 7,'u_core\.g_dc\[$(index)\]\.u_double_column')

# The chip's parasitics, with each double column's port nets joined to the top's nets.
$(FLAT_SPEF): $(FLAT_TOP_DIR)/$(FLAT_STAGE).spef $(FLAT_COLUMN_DIR)/final.spef scripts/stitch_spef.py
	@mkdir -p $(@D)
	python3 scripts/stitch_spef.py --top $(FLAT_TOP_DIR)/$(FLAT_STAGE).spef --block $(FLAT_COLUMN_DIR)/final.spef \
		--instances $(FLAT_INSTANCES) --out $@

# One run a mode and corner, each with its log in the grade's folder.
FLAT_CASES = func-slow func-fast shift-slow shift-fast
flat_mode = $(word 1,$(subst -, ,$(1)))
flat_corner = $(word 2,$(subst -, ,$(1)))

.PHONY: check-flat-timing case-flat-timing $(addprefix flat-timing-,$(FLAT_CASES))
check-flat-timing: $(addprefix flat-timing-,$(FLAT_CASES))
$(addprefix flat-timing-,$(FLAT_CASES)): flat-timing-%: $(FLAT_SPEF)
	@mkdir -p $(CHECKS)
	@FLAT_MODE=$(call flat_mode,$*) FLAT_CORNER=$(call flat_corner,$*) FLAT_SDC=$(call MODE_SDC,viburnum,$(call flat_mode,$*)) \
	FLAT_PAD_LIBS="$(call FLAT_PAD_LIBS,$(PORT_PAD_CORNER_$(call flat_corner,$*)))" $(FLAT_RUN) > $(CHECKS)/flat_$(subst -,_,$*).log 2>&1 \
		&& grep -h "flat timing\|flat branch" $(CHECKS)/flat_$(subst -,_,$*).log || { tail -3 $(CHECKS)/flat_$(subst -,_,$*).log; exit 1; }

# A core clock of 4 ns must fail.
case-flat-timing: $(FLAT_SPEF)
	@mkdir -p $(CHECKS)
	! FLAT_MODE=func FLAT_CORNER=slow FLAT_SDC=tests/cases/flat_timing/fast_core_clock.sdc \
		FLAT_PAD_LIBS="$(call FLAT_PAD_LIBS,slow_1p08V_3p0V_125C)" $(FLAT_RUN) > $(CHECKS)/flat_case.log 2>&1
	grep -h "FAIL flat timing" $(CHECKS)/flat_case.log

# TEST PULSE
# test_pulse from the chip's pin to all 256 front ends, flat, at both corners of the grade, with the
# sign-off's extraction of both levels at that corner stitched into one SPEF.
TEST_PULSE_DIR = $(CHECKS)/test_pulse
TEST_PULSE_SDC = $(call MODE_SDC,viburnum,func)
TEST_PULSE_SIGNOFF = $(CHECK_SIGNOFF)
TEST_PULSE_EXTRACTION_slow = slow_1p08V_125C
TEST_PULSE_EXTRACTION_fast = fast_1p32V_m40C
test_pulse_spef = $(TEST_PULSE_SIGNOFF)/$(1)$(GRADE_SUFFIX)/parasitics/$(TEST_PULSE_EXTRACTION_$(2)).spef
.PHONY: check-test-pulse case-test-pulse
check-test-pulse:
	@mkdir -p $(TEST_PULSE_DIR)
	@status=0; for corner in slow fast; do \
		if [ $$corner = slow ]; then \
			top=$(call test_pulse_spef,viburnum,slow); column=$(call test_pulse_spef,double_column,slow); \
			pads="$(call FLAT_PAD_LIBS,$(PORT_PAD_CORNER_slow))"; \
		else \
			top=$(call test_pulse_spef,viburnum,fast); column=$(call test_pulse_spef,double_column,fast); \
			pads="$(call FLAT_PAD_LIBS,$(PORT_PAD_CORNER_fast))"; \
		fi; \
		spef=$(TEST_PULSE_DIR)/chip_$$corner.spef; \
		python3 scripts/stitch_spef.py --top $$top --block $$column --instances $(FLAT_INSTANCES) --out $$spef \
			> $(TEST_PULSE_DIR)/stitch_$$corner.log 2>&1 \
			|| { tail -3 $(TEST_PULSE_DIR)/stitch_$$corner.log; echo "FAIL test pulse: no stitched SPEF at $$corner"; status=1; continue; }; \
		FLAT_CORNER=$$corner FLAT_SDC=$(TEST_PULSE_SDC) TEST_PULSE_OUT=$(TEST_PULSE_DIR) FLAT_PAD_LIBS="$$pads" \
		FLAT_STAGE=$(FLAT_STAGE) FLAT_TOP=$(FLAT_TOP_DIR) FLAT_COLUMN=$(FLAT_COLUMN_DIR) FLAT_SPEF=$$spef \
		$(STA) scripts/test_pulse.tcl > $(TEST_PULSE_DIR)/$$corner.log 2>&1 || status=1; \
		grep -h "^test pulse\|^PASS test pulse\|^FAIL test pulse" $(TEST_PULSE_DIR)/$$corner.log \
			|| { tail -3 $(TEST_PULSE_DIR)/$$corner.log; echo "FAIL test pulse: the $$corner session stopped"; status=1; }; \
	done; \
	exit $$status

# A core clock of 3 ns, whose half period the pad and the column's buffers alone exceed.
case-test-pulse:
	@mkdir -p $(CASES)/test_pulse
	sed 's/^set core_period .*/set core_period 3.0/' $(TEST_PULSE_SDC) > $(CASES)/test_pulse/viburnum_func.sdc
	! cmp -s $(TEST_PULSE_SDC) $(CASES)/test_pulse/viburnum_func.sdc
	$(call expect_failure,test_pulse,$(MAKE) --no-print-directory check-test-pulse TEST_PULSE_DIR=$(CASES)/test_pulse \
		TEST_PULSE_SDC=$(CASES)/test_pulse/viburnum_func.sdc,over the bound of 1.500 ns)

# PORT TIMING
# The worst slack at every double column pin, with the partition's timing view against flat timing, each
# mode at both corners. The test pulse is bounded by path delays on both sides of the pin, so it is
# left out here and check-test-pulse times it whole.
PORT_RUN = PORT_STAGE=$(FLAT_STAGE) PORT_TOP=$(FLAT_TOP_DIR) PORT_COLUMN=$(FLAT_COLUMN_DIR) PORT_SPEF=$(FLAT_SPEF) \
	$(STA) scripts/port_timing.tcl
PORT_PAD_CORNER_slow = slow_1p08V_3p0V_125C
PORT_PAD_CORNER_fast = fast_1p32V_3p6V_m40C
PORT_CASES = func-slow func-fast shift-slow shift-fast
PORT_SPLIT = test_pulse

.PHONY: check-port-timing $(addprefix port-timing-,$(PORT_CASES))
check-port-timing: $(addprefix port-timing-,$(PORT_CASES))
$(addprefix port-timing-,$(PORT_CASES)): port-timing-%: $(FLAT_SPEF)
	@mkdir -p $(PORT_TIMING_DIR)
	@set -e; mode=$(call flat_mode,$*); corner=$(call flat_corner,$*); \
	for view in view flat; do \
		PORT_MODE=$$mode PORT_CORNER=$$corner PORT_VIEW=$$view PORT_OUT=$(PORT_TIMING_DIR)/$$view-$*.csv \
		PORT_SDC=$(call MODE_SDC,viburnum,$(call flat_mode,$*)) \
		PORT_PAD_LIBS="$(call FLAT_PAD_LIBS,$(PORT_PAD_CORNER_$(call flat_corner,$*)))" $(PORT_RUN) \
			> $(PORT_TIMING_DIR)/$$view-$*.log 2>&1 || { tail -3 $(PORT_TIMING_DIR)/$$view-$*.log; exit 1; }; \
	done; \
	status=0; python3 scripts/port_timing_compare.py --label "$$mode $$corner" --split $(PORT_SPLIT) \
		--view $(PORT_TIMING_DIR)/view-$*.csv --flat $(PORT_TIMING_DIR)/flat-$*.csv > $(PORT_TIMING_DIR)/$*.txt || status=1; \
	grep -v "^port timing" $(PORT_TIMING_DIR)/$*.txt || true; \
	exit $$status

# PORT TIMING SUMMARY
# Reads the CSVs that check-port-timing left and rebuilds nothing. A failed verdict is written into the
# table but still exits 0, because check-port-timing is the check. Unreadable input stops it.
PORT_TIMING_DIR = $(CHECKS)/port_timing
PORT_SUMMARY_DIR ?= $(PORT_TIMING_DIR)
PORT_PAIRS = $(foreach case,$(PORT_CASES),$(PORT_TIMING_DIR)/view-$(case).csv $(PORT_TIMING_DIR)/flat-$(case).csv)

.PHONY: port-timing-summary
port-timing-summary: $(PORT_PAIRS)
	@mkdir -p $(PORT_SUMMARY_DIR)
	python3 scripts/port_timing_compare.py --report --split $(PORT_SPLIT) \
		$(foreach case,$(PORT_CASES),--label "$(subst -, ,$(case))" \
			--view $(PORT_TIMING_DIR)/view-$(case).csv --flat $(PORT_TIMING_DIR)/flat-$(case).csv) \
		--summary $(PORT_SUMMARY_DIR)/summary.csv --table $(PORT_SUMMARY_DIR)/summary.txt > $(PORT_SUMMARY_DIR)/summary.log
	@cat $(PORT_SUMMARY_DIR)/summary.txt

# PORT TIMING CASES
# Each bad case must fail in the direction named, and only in that one.
PORT_CASE_DIR = tests/cases/port_timing
PORT_CASE_RUN = python3 scripts/port_timing_compare.py --label case

.PHONY: case-port-timing case-port-timing-setup case-port-timing-pessimism case-port-timing-uncredited \
	case-port-timing-slack

# A scan input whose hold the view hides
case-port-timing:
	@mkdir -p $(BUILD)/checks
	! $(PORT_CASE_RUN) --view $(PORT_CASE_DIR)/view.csv --flat $(PORT_CASE_DIR)/flat.csv > $(BUILD)/checks/port_timing_case.log
	grep -h "FAIL port timing case: optimism 502.0 ps (hold" $(BUILD)/checks/port_timing_case.log
	grep -h "PASS port timing case: pessimism" $(BUILD)/checks/port_timing_case.log

# A column output whose setup the view flatters by 12 ps, beside a gap of exactly 10 ps that must pass
case-port-timing-setup:
	@mkdir -p $(BUILD)/checks
	! $(PORT_CASE_RUN) --view $(PORT_CASE_DIR)/optimistic_setup/view.csv --flat $(PORT_CASE_DIR)/optimistic_setup/flat.csv \
		> $(BUILD)/checks/port_timing_case_setup.log
	grep -h "FAIL port timing case: optimism 12.0 ps (setup, .*, 1 of 6 pin checks over" $(BUILD)/checks/port_timing_case_setup.log
	grep -h "PASS port timing case: pessimism" $(BUILD)/checks/port_timing_case_setup.log

# A scan output whose hold the view takes 15 ps too tight
case-port-timing-pessimism:
	@mkdir -p $(BUILD)/checks
	! $(PORT_CASE_RUN) --view $(PORT_CASE_DIR)/pessimistic_hold/view.csv --flat $(PORT_CASE_DIR)/pessimistic_hold/flat.csv \
		> $(BUILD)/checks/port_timing_case_pessimism.log
	grep -h "FAIL port timing case: pessimism 15.0 ps (hold" $(BUILD)/checks/port_timing_case_pessimism.log
	grep -h "PASS port timing case: optimism" $(BUILD)/checks/port_timing_case_pessimism.log

# A scan input whose hold the view takes 20 ps too tight on a path with no reconvergence credit, beside
# the all_done checks whose larger pessimism is the credit alone and must pass
case-port-timing-uncredited:
	@mkdir -p $(BUILD)/checks
	! $(PORT_CASE_RUN) --view $(PORT_CASE_DIR)/pessimistic_uncredited/view.csv \
		--flat $(PORT_CASE_DIR)/pessimistic_uncredited/flat.csv > $(BUILD)/checks/port_timing_case_uncredited.log
	grep -h "FAIL port timing case: pessimism 20.0 ps (hold, u_core.g_dc\[0\].u_double_column/scan_in), 1 of 8 pin checks over" \
		$(BUILD)/checks/port_timing_case_uncredited.log
	grep -h "PASS port timing case: optimism" $(BUILD)/checks/port_timing_case_uncredited.log

# A pin check with no slack at all
case-port-timing-slack:
	@mkdir -p $(BUILD)/checks
	! $(PORT_CASE_RUN) --view $(PORT_CASE_DIR)/missing_slack/view.csv --flat $(PORT_CASE_DIR)/missing_slack/flat.csv \
		> $(BUILD)/checks/port_timing_case_slack.log 2>&1
	grep -h "FAIL port timing: .* the slack ''" $(BUILD)/checks/port_timing_case_slack.log

check-cases: case-flat-timing case-port-timing case-port-timing-setup case-port-timing-pessimism case-port-timing-uncredited \
	case-port-timing-slack double_column-check-bad viburnum-check-bad

# A top net on a block pin that the block's SPEF lacks must stop the stitch.
.PHONY: case-stitch-spef
case-stitch-spef:
	@mkdir -p $(BUILD)/checks
	! python3 scripts/stitch_spef.py --top tests/cases/stitch_spef/top.spef --block tests/cases/stitch_spef/block.spef \
		--instances u_block --out $(BUILD)/checks/stitch_case.spef > $(BUILD)/checks/stitch_case.log 2>&1
	grep -h "FAIL stitch" $(BUILD)/checks/stitch_case.log

check-cases: case-stitch-spef

# A coupling at a pin inside the block on one of its port nets must reach the timer, as a ground cap at
# that pin.
.PHONY: case-stitch-spef-coupling
case-stitch-spef-coupling:
	@mkdir -p $(BUILD)/checks
	python3 scripts/stitch_spef.py --top tests/cases/stitch_spef/coupling/top.spef \
		--block tests/cases/stitch_spef/coupling/block.spef --instances u_block --out $(BUILD)/checks/stitch_coupling_case.spef
	grep -Ex "[0-9]+ u_block/output1:X 0.0003" $(BUILD)/checks/stitch_coupling_case.spef

check-cases: case-stitch-spef-coupling
