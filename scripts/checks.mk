# PROJECT CHECKS
# Each grade's checks write to a folder of their own and read that grade's sign-off runs. The layout,
# and so every DEF, netlist and double column view, is the same for both grades.
CHECKS = $(BUILD)/checks$(GRADE_SUFFIX)
CHECK_SIGNOFF = $(BUILD)/signoff
COLUMN_REPORT = $(CHECK_SIGNOFF)/double_column$(GRADE_SUFFIX)/report.json
TOP_REPORT = $(CHECK_SIGNOFF)/viburnum$(GRADE_SUFFIX)/report.json
CHECK_OPENROAD ?= openroad
CHECK_ENV = BUILD=$(abspath $(BUILD))

# A level's SDC in a mode: the functional one is the grade's, and shift mode is the same in both grades.
# TOP_FUNC_SDC replaces the top's functional SDC, for a top whose ECO adds constraints.
TOP_FUNC_SDC ?=
MODE_SDC = $(if $(and $(TOP_FUNC_SDC),$(filter viburnum,$(1)),$(filter func,$(2))),$(TOP_FUNC_SDC),constraints/$(1)_$(2)$(if $(filter func,$(2)),$(GRADE_SUFFIX)).sdc)

# The top reads the same double column views as its flow.
DOUBLE_COLUMN_LEF ?= $(BUILD)/viburnum/views/double_column.lef
DOUBLE_COLUMN_LIB_SLOW ?= $(BUILD)/viburnum/views/double_column_slow.lib
DOUBLE_COLUMN_LIB_FAST ?= $(BUILD)/viburnum/views/double_column_fast.lib
VIBURNUM_ANALOG_PAD_LIB ?= $(BUILD)/viburnum/views/sg13g2_IOPadAnalog.lib

# OpenROAD prints its own messages to stdout, so they go to a log and only the script's lines are shown.
define openroad_python
	@mkdir -p $(CHECKS)
	@$(CHECK_ENV) DOUBLE_COLUMN_LEF=$(DOUBLE_COLUMN_LEF) $(CHECK_OPENROAD) -python -exit -no_splash -no_init $(1) \
		> $(CHECKS)/$(2).log 2>&1; status=$$?; grep -v '^\[INFO\|swig/python' $(CHECKS)/$(2).log; exit $$status
endef

.PHONY: checks checks-160 check-xreset check-xreset-rtl check-xreset-netlist check-utilization check-hold-buffers \
	clock-report check-ir-sum check-pad-em check-scan-shift check-plain-sdc check-bump-map check-lanes

# The checks that a grade changes run at each grade. The others judge RTL, netlists or the layout alone
# and run with the 140 MHz checks.
GRADE_CHECKS = check-utilization check-hold-buffers clock-report check-ir-sum check-pad-em check-flat-timing check-lanes \
	check-test-pulse
checks: $(GRADE_CHECKS)
ifeq ($(GRADE),)
checks: check-xreset check-scan-shift check-plain-sdc check-bump-map check-grade-sdc check-port-timing port-timing-summary \
	timing-classes
endif

# The 160 MHz grade, with the port timing of the double column's view against flat timing.
checks-160:
	$(MAKE) -k checks check-port-timing port-timing-summary GRADE=160

# FOUR-STATE RESET
check-xreset: check-xreset-rtl check-xreset-netlist

check-xreset-rtl:
	$(CHECK_ENV) python3 scripts/xreset.py --sim "$(SIM_RTL)" --out $(CHECKS)/xreset/rtl

check-xreset-netlist:
	$(CHECK_ENV) python3 scripts/xreset.py --sim "$(SIM_GATES)" --out $(CHECKS)/xreset/netlist \
		--netlist $(BUILD)/viburnum/synth/viburnum.v $(BUILD)/double_column/synth/double_column.v

# LAYOUT
check-utilization:
	$(call openroad_python,scripts/utilization.py,utilization)

check-hold-buffers:
	$(call openroad_python,scripts/hold_buffers.py,hold_buffers)

# The top after its ECO stage, with the sign-off's parasitics of that database and the top's functional
# constraints of the grade, those of an ECO'd top included.
clock-report:
	$(CHECK_ENV) python3 scripts/clock_report.py --openroad "$(CHECK_OPENROAD)" --sta "$(STA)" --out $(CHECKS) \
		--column-lef $(DOUBLE_COLUMN_LEF) --column-slow $(DOUBLE_COLUMN_LIB_SLOW) --column-fast $(DOUBLE_COLUMN_LIB_FAST) \
		--analog-pad $(VIBURNUM_ANALOG_PAD_LIB) --def $(BUILD)/viburnum/eco.def --signoff $(CHECK_SIGNOFF) \
		--grade $(or $(GRADE),140) --command "make clock-report BUILD=$(BUILD)$(if $(GRADE), GRADE=$(GRADE))" \
		--top-sdc $(call MODE_SDC,viburnum,func) $(if $(COLUMN_SDC),--column-sdc $(COLUMN_SDC))

# LANES
# The lane window on the top's ECO database with its extraction, one corner a session. The database is
# read as it stands, so this never starts a stage of the flow. Both corners run before the verdict.
LANES_STAGE = eco
LANES_ENV =
check-lanes:
	@mkdir -p $(CHECKS)/lanes
	@test -f $(BUILD)/viburnum/$(LANES_STAGE).odb || { echo "FAIL lanes: $(BUILD)/viburnum/$(LANES_STAGE).odb is missing"; exit 1; }
	@status=0; \
	for corner in slow fast; do \
		rm -f $(CHECKS)/lanes/$$corner.txt; \
		$(VIBURNUM_STAGE_ENV) $(LANES_ENV) VIBURNUM_STAGE=$(LANES_STAGE) VIBURNUM_CORNER=$$corner \
		VIBURNUM_LANES_SDC=$(call MODE_SDC,viburnum,func) VIBURNUM_LANES_OUT=$(CHECKS)/lanes/$$corner.txt \
		$(PNR) -log $(CHECKS)/lanes/$$corner.log scripts/viburnum_lanes.tcl > /dev/null || status=1; \
		if [ -s $(CHECKS)/lanes/$$corner.txt ]; then cat $(CHECKS)/lanes/$$corner.txt; \
		elif grep -q "^FAIL lanes" $(CHECKS)/lanes/$$corner.log; then grep -h "^FAIL lanes" $(CHECKS)/lanes/$$corner.log; \
		else tail -5 $(CHECKS)/lanes/$$corner.log; echo "FAIL lanes: the $$corner session stopped"; status=1; fi; \
	done; \
	exit $$status

# The board's hold requirement raised to 6 ns, past the window, on the ECO database.
case-lanes-hold:
	@mkdir -p $(CASES)/lanes_hold
	sed -f tests/cases/lanes/board_hold.sed $(call MODE_SDC,viburnum,func) > $(CASES)/lanes_hold/viburnum_func.sdc
	! cmp -s $(call MODE_SDC,viburnum,func) $(CASES)/lanes_hold/viburnum_func.sdc
	$(call expect_failure,lanes_hold,$(MAKE) --no-print-directory check-lanes CHECKS=$(CASES)/lanes_hold \
		TOP_FUNC_SDC=$(CASES)/lanes_hold/viburnum_func.sdc,hold margin -)

# A stage without extraction, the top's placed database.
case-lanes-parasitics:
	$(call expect_failure,lanes_parasitics,$(MAKE) --no-print-directory check-lanes CHECKS=$(CASES)/lanes_parasitics \
		LANES_STAGE=place,no extracted parasitics)

# The same raised hold on the placed database with placement estimates, which CI can run.
case-lanes-hold-placed:
	@mkdir -p $(CASES)/lanes_hold_placed
	sed -f tests/cases/lanes/board_hold.sed $(call MODE_SDC,viburnum,func) > $(CASES)/lanes_hold_placed/viburnum_func.sdc
	! cmp -s $(call MODE_SDC,viburnum,func) $(CASES)/lanes_hold_placed/viburnum_func.sdc
	$(call expect_failure,lanes_hold_placed,$(MAKE) --no-print-directory check-lanes CHECKS=$(CASES)/lanes_hold_placed \
		LANES_STAGE=place LANES_ENV=VIBURNUM_LANES_ESTIMATE=1 TOP_FUNC_SDC=$(CASES)/lanes_hold_placed/viburnum_func.sdc,hold margin -)

check-cases: case-lanes-hold case-lanes-parasitics case-lanes-hold-placed

# HAND-OFF VIEWS
# Both levels' constraints without the sign-off's procedures, one file a mode and corner, each timed
# against its source. The bump map is read from both levels' layouts.
check-plain-sdc:
	python3 scripts/plain_sdc.py --timer "$(STA)" --build $(BUILD) --out $(CHECKS)/plain_sdc \
		--column-views $(dir $(DOUBLE_COLUMN_LIB_SLOW)) --signoff $(BUILD)/signoff

check-bump-map:
	@mkdir -p $(CHECKS)
	python3 scripts/bump_map.py --top-def $(BUILD)/viburnum/eco.def --column-def $(BUILD)/double_column/final.def \
		--frontend-lef views/pixel_frontend.lef --out $(CHECKS)/bump_map.csv

# GRADE SDC
# The 160 MHz functional SDCs are written from the 140 MHz ones, with only the core clock's period and
# setup uncertainty changed, and are committed beside them.
GRADE_SDC = python3 scripts/grade_sdc.py --period 6.25 --setup-uncertainty 0.188 --grade "160 MHz"
GRADE_SDC_LEVELS = double_column viburnum

.PHONY: grade-sdc check-grade-sdc case-grade-sdc
# The grade's design descriptions differ from the 140 MHz ones in the core clock alone, whose period the
# sign-off gives the testbench.
GRADE_DESIGN = python3 scripts/grade_design.py --period 6.25
GRADE_CLOCK_double_column = clk
GRADE_CLOCK_viburnum = clk_core

grade-sdc:
	@for level in $(GRADE_SDC_LEVELS); do \
		$(GRADE_SDC) constraints/$${level}_func.sdc --out constraints/$${level}_func_160.sdc || exit 1; \
	done
	$(GRADE_DESIGN) designs/double_column.json --clock $(GRADE_CLOCK_double_column) --out designs/double_column_160.json
	$(GRADE_DESIGN) designs/viburnum.json --clock $(GRADE_CLOCK_viburnum) --out designs/viburnum_160.json

check-grade-sdc:
	@status=0; \
	for level in $(GRADE_SDC_LEVELS); do \
		$(GRADE_SDC) constraints/$${level}_func.sdc --out constraints/$${level}_func_160.sdc --check || status=1; \
	done; \
	$(GRADE_DESIGN) designs/double_column.json --clock $(GRADE_CLOCK_double_column) --out designs/double_column_160.json --check || status=1; \
	$(GRADE_DESIGN) designs/viburnum.json --clock $(GRADE_CLOCK_viburnum) --out designs/viburnum_160.json --check || status=1; \
	exit $$status

# A source that sets the period twice, and a grade SDC left at an older period.
case-grade-sdc:
	@mkdir -p $(CASES)/grade_sdc
	sed -f tests/cases/grade_sdc/two_periods.sed constraints/double_column_func.sdc > $(CASES)/grade_sdc/two_periods.sdc
	! cmp -s constraints/double_column_func.sdc $(CASES)/grade_sdc/two_periods.sdc
	$(call expect_failure,grade_sdc_two_periods,$(GRADE_SDC) $(CASES)/grade_sdc/two_periods.sdc \
		--out $(CASES)/grade_sdc/two_periods_160.sdc,2 lines set the core period)
	sed -f tests/cases/grade_sdc/stale_period.sed constraints/viburnum_func_160.sdc > $(CASES)/grade_sdc/viburnum_func_160.sdc
	! cmp -s constraints/viburnum_func_160.sdc $(CASES)/grade_sdc/viburnum_func_160.sdc
	$(call expect_failure,grade_sdc_stale,$(GRADE_SDC) constraints/viburnum_func.sdc --out $(CASES)/grade_sdc/viburnum_func_160.sdc \
		--check,viburnum_func_160.sdc differs from what constraints/viburnum_func.sdc gives)
	sed 's/"period_ns": 6.25/"period_ns": 7.142/' designs/viburnum_160.json > $(CASES)/grade_sdc/viburnum_160.json
	! cmp -s designs/viburnum_160.json $(CASES)/grade_sdc/viburnum_160.json
	$(call expect_failure,grade_design_stale,$(GRADE_DESIGN) designs/viburnum.json --clock $(GRADE_CLOCK_viburnum) \
		--out $(CASES)/grade_sdc/viburnum_160.json --check,viburnum_160.json differs from what designs/viburnum.json gives)
	$(call expect_failure,grade_design_clock,$(GRADE_DESIGN) designs/viburnum.json --clock clk_ro \
		--out $(CASES)/grade_sdc/clock.json,clk_ro is not the first clock)

check-cases: case-grade-sdc

# SUPPLIES
check-ir-sum:
	python3 scripts/ir_sum.py $(COLUMN_REPORT) $(TOP_REPORT)

# The specification's power estimate is for 140 MHz, so at the other grade only the top's power check counts.
check-pad-em:
	python3 scripts/pad_em.py --report $(TOP_REPORT) $(if $(GRADE),--require-power)

# SCAN
check-scan-shift:
	$(CHECK_ENV) python3 scripts/scan_shift.py --sim "$(SIM_GATES)" --out $(CHECKS)/scan_shift

# BAD INPUTS
# Each check must fail on its case under tests/cases and name the fault. A case that passes fails here.
CASES = $(CHECKS)/cases

define expect_failure
	@mkdir -p $(CASES)
	@if $(2) > $(CASES)/$(1).log 2>&1; then cat $(CASES)/$(1).log; echo "FAIL case $(1): the check passed"; exit 1; fi
	@grep -q -- "$(strip $(3))" $(CASES)/$(1).log || (cat $(CASES)/$(1).log; echo "FAIL case $(1): no '$(strip $(3))' in the output"; exit 1)
	@grep "^FAIL" $(CASES)/$(1).log; echo "case $(1): failed as it should"
endef

.PHONY: check-cases case-xreset case-utilization case-hold-buffers case-clock-report case-ir-sum case-pad-em case-pad-em-grade \
	case-scan-shift case-plain-sdc case-bump-map
check-cases: case-xreset case-utilization case-hold-buffers case-clock-report case-clock-report-column case-ir-sum case-pad-em \
	case-pad-em-grade case-scan-shift case-plain-sdc case-bump-map

case-xreset:
	mkdir -p $(CASES)/xreset
	cp rtl/frame_sequencer.sv $(CASES)/xreset/frame_sequencer.sv
	patch -s $(CASES)/xreset/frame_sequencer.sv tests/cases/xreset/frame_number_no_reset.patch
	$(call expect_failure,xreset,$(CHECK_ENV) python3 scripts/xreset.py --sim "$(SIM_RTL)" --out $(CASES)/xreset \
		--replace rtl/frame_sequencer.sv=$(CASES)/xreset/frame_sequencer.sv,unknown u_core.u_frame_sequencer.frame_number)

case-utilization:
	$(call expect_failure,utilization,$(MAKE) --no-print-directory check-utilization CHECKS=$(CASES) \
		CHECK_ENV="$(CHECK_ENV) COLUMN_DEF=tests/cases/utilization/double_column.def TOP_DEF=tests/cases/utilization/viburnum.def",\
		flat utilization 78.1 %)

case-hold-buffers:
	$(call expect_failure,hold_buffers,$(MAKE) --no-print-directory check-hold-buffers CHECKS=$(CASES) \
		CHECK_ENV="$(CHECK_ENV) LEVELS=double_column COLUMN_DEF=tests/cases/hold_buffers/double_column.def",\
		FAIL hold buffers: double_column)

case-clock-report:
	mkdir -p $(CASES)/clock_report
	sed -f tests/cases/clock_report/late_column.sed $(DOUBLE_COLUMN_LIB_SLOW) > $(CASES)/clock_report/double_column_slow.lib
	! cmp -s $(DOUBLE_COLUMN_LIB_SLOW) $(CASES)/clock_report/double_column_slow.lib
	$(call expect_failure,clock_report,$(MAKE) --no-print-directory clock-report CHECKS=$(CASES)/clock_report \
		DOUBLE_COLUMN_LIB_SLOW=$(CASES)/clock_report/double_column_slow.lib,clk_core at slow)

# The double column's branches judged with 0.5 ns of hold uncertainty, which the short paths into
# the gated flops do not meet.
case-clock-report-column:
	mkdir -p $(CASES)/clock_report_column
	sed -f tests/cases/clock_report/hold_uncertainty.sed $(call MODE_SDC,double_column,func) > $(CASES)/clock_report_column/double_column_func.sdc
	! cmp -s $(call MODE_SDC,double_column,func) $(CASES)/clock_report_column/double_column_func.sdc
	$(call expect_failure,clock_report_column,$(MAKE) --no-print-directory clock-report CHECKS=$(CASES)/clock_report_column \
		COLUMN_SDC=$(CASES)/clock_report_column/double_column_func.sdc,synchronizer>pixel_gated/data min at fast)

case-ir-sum:
	$(call expect_failure,ir_sum,python3 scripts/ir_sum.py tests/cases/ir_sum/double_column.json tests/cases/ir_sum/viburnum.json,\
		FAIL ir sum: VDDA)

case-pad-em:
	$(call expect_failure,pad_em,python3 scripts/pad_em.py --report tests/cases/pad_em/report.json \
		--limits tests/cases/pad_em/limits.txt,11.00 mA over 5.00 mA)

# A grade run without the power check, which the other grade cannot take from the estimate.
case-pad-em-grade:
	$(call expect_failure,pad_em_grade,python3 scripts/pad_em.py --report tests/cases/pad_em/timing_only.json --require-power,\
		has no passed power check)

case-scan-shift:
	$(call expect_failure,scan_shift,$(CHECK_ENV) python3 scripts/scan_shift.py --sim "$(SIM_GATES)" --out $(CASES)/scan_shift \
		--column-edit tests/cases/scan_shift/cut_chain.sed,did not flush)

# One budget of the plain SDC left as the source gives it, without the clock arrival.
case-plain-sdc:
	$(call expect_failure,plain_sdc,python3 scripts/plain_sdc.py --timer "$(STA)" --build $(BUILD) \
		--out $(CASES)/plain_sdc --column-views $(dir $(DOUBLE_COLUMN_LIB_SLOW)) --signoff $(BUILD)/signoff \
		--levels double_column --modes func --corners slow --edit tests/cases/plain_sdc/all_done_without_arrival.sed,\
		port all_done max)

# Double column 3 mirrored in place, which swaps its two pixel columns.
case-bump-map:
	$(call expect_failure,bump_map,python3 scripts/bump_map.py --top-def tests/cases/bump_map/mirrored_column.def \
		--column-def $(BUILD)/double_column/final.def --frontend-lef views/pixel_frontend.lef \
		--out $(CASES)/bump_map.csv,matrix column 6 row 0)

# BUMP KEEP-OUT
# The top's fill must stay out of the 256 reserved bump pads and their 256 links.
.PHONY: check-bump-keepout case-bump-keepout
check-bump-keepout:
	$(PYTHON_EXE) scripts/bump_keepout.py $(BUILD)/viburnum/viburnum.gds --top viburnum --areas 512

case-bump-keepout:
	@mkdir -p $(CASES)
	$(PYTHON_EXE) tests/cases/bump_keepout/make_case.py $(CASES)/bump_keepout.gds
	$(call expect_failure,bump-keepout,$(PYTHON_EXE) scripts/bump_keepout.py $(CASES)/bump_keepout.gds --top viburnum --areas 2,fill shapes)

ifeq ($(GRADE),)
checks: check-bump-keepout
endif
check-cases: case-bump-keepout

# GATE ENABLE ASSERTIONS
# A pixel whose enable leaves out the wait for its grant, and one whose gate never closes, each stop
# a short bench run in the simulator on the pixel's assertions.
GATE_CASES = $(CASES)/gate_enable
case-gate-enable-%: $(BENCH_DIR)/files.f
	@mkdir -p $(GATE_CASES)/$*
	sed -f tests/cases/gate_enable/$*.sed rtl/pixel.sv > $(GATE_CASES)/$*/pixel.sv
	! cmp -s rtl/pixel.sv $(GATE_CASES)/$*/pixel.sv
	sed 's#^rtl/pixel.sv$$#$(GATE_CASES)/$*/pixel.sv#' $< > $(GATE_CASES)/$*/files.f
	! cmp -s $< $(GATE_CASES)/$*/files.f
	$(call expect_failure,gate_enable_$*,sh -c '$(call SIM_BENCH,$(GATE_CASES)/$*/files.f,$(BENCH_TOP),1,+test=single_hit +period_ns=$(BENCH_PERIOD_NS)) || { echo "FAIL gate enable: the run stopped"; exit 1; }',$(GATE_CASE_$*))

GATE_CASE_no_read_wait = gate_covers_change
GATE_CASE_never_closed = gate_closed_idle

check-cases: case-gate-enable-no_read_wait case-gate-enable-never_closed

# THE KIT'S DECKS IN CONTEXT
# The sign-off's decks read each double column in the top as a block that passed its own run, so they
# do not judge the metal that abutted double columns form together, and the kit's deck runs TopMetal2's
# wide-line spacing (TM2.bR) in a form that reports no pair of lines. check-matrix-drc runs the kit's
# main and maximal decks on the top's eight double columns as placed, cut out whole, and
# check-tm2-spacing checks TM2.bR on the top's TopMetal2. check-frontend-slits runs the kit's decks on
# two rows of front-end stand-ins abutted as across a double column edge.
MATRIX_DRC = $(CHECKS)/matrix_drc
FRONTEND_SLITS = $(CHECKS)/frontend_slits
KIT_TECH = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech
.PHONY: check-matrix-drc check-tm2-spacing check-frontend-slits case-tm2-spacing case-frontend-slits

check-matrix-drc:
	@mkdir -p $(MATRIX_DRC)
	$(PYTHON_EXE) scripts/matrix_gds.py $(BUILD)/viburnum/viburnum.gds $(MATRIX_DRC)/matrix.gds --top viburnum --count 8
	$(PYTHON_EXE) scripts/kit_drc.py $(MATRIX_DRC)/matrix.gds --top matrix --out $(MATRIX_DRC)/run --parts $(THREADS) \
		--name "matrix drc"

check-tm2-spacing:
	@mkdir -p $(CHECKS)
	$(PYTHON_EXE) scripts/tm2_wide_spacing.py $(BUILD)/viburnum/viburnum.gds --top viburnum --report $(CHECKS)/tm2_spacing.txt

check-frontend-slits:
	@mkdir -p $(FRONTEND_SLITS)
	python3 scripts/frontend_gds.py views/pixel_frontend.lef $(FRONTEND_SLITS)/frontend.gds \
		--layer-map $(KIT_TECH)/sg13g2.map --slits $(KIT_TECH)/sg13g2.lyp
	$(PYTHON_EXE) tests/cases/kit_drc/abut.py $(FRONTEND_SLITS)/frontend.gds $(FRONTEND_SLITS)/abutted.gds
	$(PYTHON_EXE) scripts/kit_drc.py $(FRONTEND_SLITS)/abutted.gds --top abutted --out $(FRONTEND_SLITS)/run \
		--parts $(THREADS) --name "front-end slits"

# The top's grid as it was drawn before: 8 um straps 4 um apart and 10 um ring lines 3 um apart.
case-tm2-spacing:
	@mkdir -p $(CASES)/tm2_spacing
	$(PYTHON_EXE) tests/cases/kit_drc/tm2_lines.py $(CASES)/tm2_spacing/lines.gds
	$(call expect_failure,tm2_spacing,$(PYTHON_EXE) scripts/tm2_wide_spacing.py $(CASES)/tm2_spacing/lines.gds \
		--top viburnum --report $(CASES)/tm2_spacing/report.txt,space 4.00 um over 200.0 um)

# Front-end stand-ins without slits, abutted as across a double column edge, join into 50 um of metal.
case-frontend-slits:
	@mkdir -p $(CASES)/frontend_slits
	python3 scripts/frontend_gds.py views/pixel_frontend.lef $(CASES)/frontend_slits/frontend.gds \
		--layer-map $(KIT_TECH)/sg13g2.map
	$(PYTHON_EXE) tests/cases/kit_drc/abut.py $(CASES)/frontend_slits/frontend.gds $(CASES)/frontend_slits/abutted.gds
	$(call expect_failure,frontend_slits,$(PYTHON_EXE) scripts/kit_drc.py $(CASES)/frontend_slits/abutted.gds \
		--top abutted --out $(CASES)/frontend_slits/run --parts $(THREADS) --name "front-end slits",Slt.c.M1: 2)

# The whole chip under the same decks takes over an hour, mostly in the maximal rule set, so it runs
# at a release rather than in the checks. Markers inside the PDK's own cells (its I/O cells and the
# SRAM's) are listed and do not fail it.
.PHONY: check-chip-drc
check-chip-drc:
	$(PYTHON_EXE) scripts/kit_drc.py $(BUILD)/viburnum/viburnum.gds --top viburnum --out $(CHECKS)/chip_drc \
		--parts $(THREADS) --name "chip drc" --kit-cell '^sg13g2_' --kit-cell '^RM_IHPSG13_'

ifeq ($(GRADE),)
checks: check-matrix-drc check-tm2-spacing check-frontend-slits
endif
check-cases: case-tm2-spacing case-frontend-slits
