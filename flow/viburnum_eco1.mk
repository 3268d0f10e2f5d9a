# BUFFER MASK ECO
# Release 1.3 is a functional ECO on the routed top of release 1.2.1. The RTL, reference model and
# testbench of release 1.2.1 stay as they are; the patches in eco/ are applied to a copy. The ECO'd
# top is built in a folder laid out like the build folder itself, so that the project's checks run on
# it unchanged (make checks-eco1).
ECO1_ROOT = $(BUILD)/eco1
ECO1_BUILD = $(ECO1_ROOT)/viburnum
ECO1_SRC = $(ECO1_ROOT)/src
ECO1_PATCHES = $(sort $(wildcard eco/*.patch))
ECO1_RTL_FILES = $(sort $(notdir $(wildcard rtl/*.sv)) $(shell sed -n 's|^+++ b/rtl/\([a-z_]*\.sv\).*|\1|p' eco/rtl.patch))
ECO1_RTL = $(ECO1_SRC)/rtl/viburnum_pkg.sv $(addprefix $(ECO1_SRC)/rtl/,$(filter-out viburnum_pkg.sv,$(ECO1_RTL_FILES)))
ECO1_SDC = constraints/viburnum_func_160.sdc constraints/viburnum_eco1.sdc

.PHONY: eco1-sources eco1-synth eco1-patch eco1-eco eco1-gds eco1-picture eco1-region eco1-lanes eco1-bench checks-eco1
eco1-sources: $(ECO1_SRC)/patched
eco1-synth: $(ECO1_BUILD)/synth/viburnum.v
eco1-patch: $(ECO1_BUILD)/patch.tcl
eco1-eco: $(ECO1_BUILD)/eco.odb
eco1-gds: $(ECO1_BUILD)/viburnum.gds
eco1-picture: $(ECO1_BUILD)/layout.png
eco1-region: $(ECO1_BUILD)/region.png

# PATCHED SOURCES
# The copy is made anew whenever a source or a patch changes, and a patch that does not apply
# cleanly stops the build.
$(ECO1_SRC)/patched: $(wildcard rtl/*.sv tb/*.sv) $(ECO1_PATCHES)
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do \
		patch -p1 -s -F0 -N -d $(ECO1_SRC) < $$patch || { echo "eco: $$patch does not apply"; exit 1; }; \
	done
	touch $@

# The RTL's stamp changes only with the patched RTL's content, so that a change of the testbench's
# patches does not remake the layout.
$(ECO1_ROOT)/rtl.stamp: $(ECO1_SRC)/patched
	cd $(ECO1_SRC) && sha256sum rtl/*.sv > $(abspath $@).new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The sub-makes below build with release 1.2.1's rules in the ECO's folder, and must not remake the
# ECO'd database through them.
ifndef ECO1_INNER

# SYNTHESIS
# The patched RTL, synthesized exactly as the top of release 1.2.1, with the ECO's crossing added to
# the constraints. Registers keep their names, which is what the patch goes by.
# $(call eco1_synth,RTL_FILES,FOLDER)
define eco1_synth
	mkdir -p $(2)
	SYNTH_TOP=viburnum SYNTH_OUT=$(2) SYNTH_RTL="$(1)" \
	SYNTH_LIBERTY="$(VIBURNUM_SYNTH_LIBERTY)" SYNTH_LEF=$(VIBURNUM_PLATFORM)/lef/sg13g2_tech.lef \
	SYNTH_DONT_USE="$(VIBURNUM_DONT_USE)" SYNTH_BLACKBOX=double_column SYNTH_SDC="$(ECO1_SDC)" \
	$(SYNTH) > $(2)/synth.log 2>&1 || (tail -20 $(2)/synth.log; exit 1)
	$(SYNTH_SUMMARY) $(2)/synth.log
endef

$(ECO1_BUILD)/synth/viburnum.v: $(ECO1_ROOT)/rtl.stamp $(ECO1_SDC) tools/synth.tcl $(DOUBLE_COLUMN_LIB_SLOW) \
		$(VIBURNUM_ANALOG_PAD_LIB) $(VIBURNUM_PAD_LIBS)
	$(call eco1_synth,$(ECO1_RTL),$(@D))

# PLACEMENT FOR THE EARLY RUNS
# The patched netlist through release 1.2.1's floorplan and grid, and a placement of its own with the
# scan chains, in a folder of its own.
# The functional SDC names the lockup latches that the chains get at placement, so the early runs of
# both grades read this DEF and not the synthesized netlist. The ECO's own database needs the routed
# release 1.2.1 top, which CI does not build.
ECO1_PLACE = $(ECO1_ROOT)/place
ECO1_PLACE_INPUTS = $(ECO1_SDC) tools/synth.tcl $(DOUBLE_COLUMN_LEF) $(DOUBLE_COLUMN_LIB_SLOW) $(DOUBLE_COLUMN_LIB_FAST) \
	$(VIBURNUM_ANALOG_PAD_LIB) $(VIBURNUM_PAD_LIBS) flow/viburnum/setup.tcl flow/viburnum/floorplan.tcl \
	flow/viburnum/pdn.tcl flow/viburnum_eco1/early_place.tcl flow/viburnum/scan.tcl flow/viburnum/regions.tcl

# $(call eco1_place,NETLIST,FOLDER)
define eco1_place
	mkdir -p $(2)/logs
	for script in flow/viburnum/floorplan.tcl flow/viburnum/pdn.tcl flow/viburnum_eco1/early_place.tcl; do \
		log=$(2)/logs/$$(basename $$script .tcl).log; \
		$(VIBURNUM_STAGE_ENV) FLOW_BUILD=$(2) FLOW_NETLIST=$(1) $(PNR) -log $$log $$script \
			> /dev/null || { grep -m 5 -e ERROR -e Error $$log; exit 1; }; \
	done
	grep -h "^SCAN chain" $(2)/logs/early_place.log
endef

.PHONY: eco1-place case-eco1-early
eco1-place: $(ECO1_PLACE)/place.def
$(ECO1_PLACE)/place.def: $(ECO1_BUILD)/synth/viburnum.v $(ECO1_PLACE_INPUTS)
	rm -f $@
	$(call eco1_place,$<,$(@D))

# A renamed mask synchronizer leaves the ECO's crossing constraints matching nothing, and the early
# run must fail on them.
ECO1_EARLY_CASE = $(CASES)/eco1_early
case-eco1-early: $(ECO1_SRC)/patched $(ECO1_PLACE_INPUTS)
	rm -rf $(ECO1_EARLY_CASE)
	mkdir -p $(ECO1_EARLY_CASE)
	cp -r $(ECO1_SRC)/rtl $(ECO1_EARLY_CASE)/
	sed -f tests/cases/eco1_early/mask_sync_renamed.sed $(ECO1_SRC)/rtl/mask_control.sv > $(ECO1_EARLY_CASE)/rtl/mask_control.sv
	! cmp -s $(ECO1_SRC)/rtl/mask_control.sv $(ECO1_EARLY_CASE)/rtl/mask_control.sv
	$(call eco1_synth,$(patsubst $(ECO1_SRC)/%,$(ECO1_EARLY_CASE)/%,$(ECO1_RTL)),$(ECO1_EARLY_CASE)/synth)
	$(call eco1_place,$(ECO1_EARLY_CASE)/synth/viburnum.v,$(ECO1_EARLY_CASE))
	$(call expect_failure,eco1_early,signoff run signoff/viburnum_eco1.toml -j $(TOOL_THREADS) \
		--early $(ECO1_EARLY_CASE)/place.def --out $(ECO1_EARLY_CASE)/signoff,\
		viburnum_eco1.sdc:8: pin 'u_core.u_mask_control.u_mask_sync.stage\*/D' not found)
check-cases: case-eco1-early

# PATCH
# The edit list from the routed netlist of release 1.2.1 to the synthesized netlist of the patched
# RTL, proved equal to the latter in functional mode before it touches the database. Test mode and
# scan enable are held low there, because the routed netlist has its scan chains and the new one not.
ECO1_CELL_LIBERTY = $(VIBURNUM_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
ECO1_MACRO_LIBERTY = $(filter-out $(ECO1_CELL_LIBERTY),$(VIBURNUM_SYNTH_LIBERTY))
ECO1_SCAN_PAIRS = sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2

ECO1_HELD_LOW = u_pad_right_test_mode/p2c u_pad_right_scan_en/p2c

$(ECO1_BUILD)/patch.tcl: $(VIBURNUM_BUILD)/eco.odb $(ECO1_BUILD)/synth/viburnum.v scripts/eco_patch.py
	mkdir -p $(ECO1_BUILD)/reports
	PYTHONHASHSEED=0 python3 scripts/eco_patch.py $(ECO1_PATCH_ARGUMENTS) --tcl $@.new --report $(ECO1_BUILD)/reports/patch.txt \
		--proof $(ECO1_BUILD)/proof 2> $(ECO1_BUILD)/reports/patch.log || { tail -3 $(ECO1_BUILD)/reports/patch.log; exit 1; }
	mv $@.new $@

# The proof must fail on an edit list whose first endpoint reads a wrong net.
ECO1_PATCH_ARGUMENTS = $(VIBURNUM_BUILD)/eco.v $(ECO1_BUILD)/synth/viburnum.v --def $(VIBURNUM_BUILD)/eco.def \
	--cells $(ECO1_CELL_LIBERTY) --liberty $(ECO1_MACRO_LIBERTY) --scan-pairs $(ECO1_SCAN_PAIRS) --hold-low $(ECO1_HELD_LOW)
.PHONY: case-eco1-patch-proof
case-eco1-patch-proof: $(ECO1_BUILD)/patch.tcl
	@mkdir -p $(CASES)/eco1_patch
	awk '/^eco_endpoint/ && !done { $$NF = "eco1_net_0"; done = 1 } { print }' $< > $(CASES)/eco1_patch/patch.tcl
	! cmp -s $< $(CASES)/eco1_patch/patch.tcl
	$(call expect_failure,eco1_patch_proof,python3 scripts/eco_patch.py $(ECO1_PATCH_ARGUMENTS) \
		--prove-only $(CASES)/eco1_patch/patch.tcl --proof $(CASES)/eco1_patch/proof --tcl /dev/null --report /dev/null,\
		FAIL eco patch proof)
check-cases: case-eco1-patch-proof

# ECO STAGE
# On the routed database of release 1.2.1, which stays as it is.
$(ECO1_BUILD)/func_160.sdc: $(ECO1_SDC)
	mkdir -p $(@D)
	cat $^ > $@

ECO1_STAGE_ENV = $(VIBURNUM_STAGE_ENV) FLOW_BUILD=$(ECO1_BUILD) ECO_START_DB=$(VIBURNUM_BUILD)/eco.odb \
	ECO_START_CHAINS=$(VIBURNUM_BUILD)/scan_chains.txt ECO_PATCH=$(ECO1_BUILD)/patch.tcl ECO_SDC=$(ECO1_BUILD)/func_160.sdc

$(ECO1_BUILD)/eco.odb: $(ECO1_BUILD)/patch.tcl $(ECO1_BUILD)/func_160.sdc $(VIBURNUM_BUILD)/eco.odb \
		$(VIBURNUM_BUILD)/scan_chains.txt flow/viburnum_eco1/eco.tcl flow/viburnum/setup.tcl flow/viburnum/scan.tcl
	mkdir -p $(ECO1_BUILD)/logs
	rm -f $@
	$(ECO1_STAGE_ENV) $(PNR) -log $(ECO1_BUILD)/logs/eco.log flow/viburnum_eco1/eco.tcl > /dev/null \
		|| { grep -m 5 -e ERROR -e Error $(ECO1_BUILD)/logs/eco.log; exit 1; }
	grep -h "^ECO " $(ECO1_BUILD)/logs/eco.log

# FROZEN EXCEPTIONS
# The cells that the ECO stage removed and the registers and leaf clock buffers that it added, which
# the configurations' [frozen] table excepts by name. make signoff writes the list from the stage's
# own lists before the runs, so a changed ECO shows as a change of this committed file.
ECO1_FROZEN = signoff/viburnum_eco1.frozen.toml
ECO1_FROZEN_LISTS = --registers $(ECO1_BUILD)/reports/eco.registers.txt --removed $(ECO1_BUILD)/reports/eco.removed.txt
.PHONY: eco1-frozen check-eco1-frozen
eco1-frozen: $(ECO1_BUILD)/eco.odb
	python3 scripts/eco_frozen.py $(ECO1_FROZEN_LISTS) --out $(ECO1_FROZEN)

check-eco1-frozen: $(ECO1_BUILD)/eco.odb
	python3 scripts/eco_frozen.py $(ECO1_FROZEN_LISTS) --out $(ECO1_FROZEN) --check

# The top's views serve the ECO'd top as they are.
$(ECO1_BUILD)/views: | $(VIBURNUM_BUILD)/views
	mkdir -p $(ECO1_BUILD)
	ln -sfn ../../viburnum/views $@

# GDS, PICTURE AND LANES
# Release 1.2.1's rules, run on the ECO'd database.
ECO1_INNER_MAKE = $(MAKE) --no-print-directory ECO1_INNER=1 VIBURNUM_BUILD=$(ECO1_BUILD) -o $(ECO1_BUILD)/eco.odb -o $(DOUBLE_COLUMN_GDS)

# The inner make does not look at the ECO'd database, so the outer one removes what it must remake.
$(ECO1_BUILD)/viburnum.gds: $(ECO1_BUILD)/eco.odb $(DOUBLE_COLUMN_GDS) flow/viburnum/gds.py flow/viburnum/fill.py | $(ECO1_BUILD)/views
	rm -f $@
	$(ECO1_INNER_MAKE) $@

$(ECO1_BUILD)/layout.png: $(ECO1_BUILD)/eco.odb flow/common/picture.tcl | $(ECO1_BUILD)/views
	rm -f $@
	$(ECO1_INNER_MAKE) $@

# The ECO's region, with the cells that it added highlighted, for the release record.
$(ECO1_BUILD)/region.png: $(ECO1_BUILD)/eco.odb flow/viburnum_eco1/picture.tcl | $(ECO1_BUILD)/views
	FLOW_DEF=$(ECO1_BUILD)/eco.def FLOW_PICTURE=$@ ECO_CELLS=$(ECO1_BUILD)/reports/eco.added.txt \
		FLOW_LEFS="$(VIBURNUM_LEFS)" $(VIEW) flow/viburnum_eco1/picture.tcl > $(ECO1_BUILD)/logs/region.log 2>&1 \
		|| { tail -5 $(ECO1_BUILD)/logs/region.log; exit 1; }
	grep "^eco picture" $(ECO1_BUILD)/logs/region.log

eco1-lanes: $(ECO1_BUILD)/eco.odb | $(ECO1_BUILD)/views
	$(ECO1_INNER_MAKE) viburnum-lanes

# PROJECT CHECKS
# The checks of release 1.2.1 at both grades, with the ECO's folder as the build folder: the
# double column, its views and its sign-off runs are release 1.2.1's, and the top's runs are the
# ECO configurations'. The functional SDC of the top adds the ECO's crossing.
ECO1_RUNS = double_column double_column_160
$(ECO1_ROOT)/view: | $(ECO1_BUILD)/views
	mkdir -p $(ECO1_ROOT)/signoff
	ln -sfn ../double_column $(ECO1_ROOT)/double_column
	ln -sfn ../views $(ECO1_ROOT)/views
	for run in $(ECO1_RUNS); do ln -sfn ../../signoff/$$run $(ECO1_ROOT)/signoff/$$run; done
	ln -sfn ../../signoff/viburnum_eco1 $(ECO1_ROOT)/signoff/viburnum
	ln -sfn ../../signoff/viburnum_eco1_160 $(ECO1_ROOT)/signoff/viburnum_160
	touch $@

$(ECO1_BUILD)/func.sdc: constraints/viburnum_func.sdc constraints/viburnum_eco1.sdc
	mkdir -p $(@D)
	cat $^ > $@

ECO1_CHECKS = $(GRADE_CHECKS) check-port-timing port-timing-summary
# The checks that look for the top's latest stage are given the ECO's DEF, which their stage list lacks.
ECO1_CHECK_MAKE = $(ECO1_INNER_MAKE) -k BUILD=$(ECO1_ROOT) TOP_FUNC_SDC='$(ECO1_BUILD)/func$$(GRADE_SUFFIX).sdc' \
	CHECK_ENV='BUILD=$(abspath $(ECO1_ROOT)) TOP_DEF=$(abspath $(ECO1_BUILD))/eco.def'

checks-eco1: $(ECO1_ROOT)/view $(ECO1_BUILD)/func.sdc $(ECO1_BUILD)/func_160.sdc
	status=0; \
	$(ECO1_CHECK_MAKE) $(ECO1_CHECKS) check-scan-shift check-matrix-drc check-tm2-spacing check-frontend-slits GRADE= || status=1; \
	$(ECO1_CHECK_MAKE) $(ECO1_CHECKS) GRADE=160 || status=1; \
	$(MAKE) --no-print-directory check-xreset-eco1 || status=1; \
	exit $$status

# The test pulse's case runs on the ECO'd top, whose sign-off runs give the extraction that it reads.
.PHONY: case-test-pulse-eco1
case-test-pulse-eco1: $(ECO1_ROOT)/view $(ECO1_BUILD)/func.sdc
	$(ECO1_CHECK_MAKE) case-test-pulse GRADE=
check-cases: case-test-pulse-eco1

# FOUR-STATE RESET
# Release 1.2.1's check on the patched RTL and on the ECO'd top's netlist, each with the patched
# testbench package, so that the new registers are watched from late reset on.
ECO1_DESIGN = designs/viburnum_eco1.json
ECO1_XRESET = $(ECO1_ROOT)/checks/xreset
.PHONY: check-xreset-eco1 case-xreset-eco1
check-xreset-eco1: $(ECO1_SRC)/patched $(ECO1_BUILD)/eco.odb
	status=0; \
	python3 scripts/xreset.py --sim "$(SIM_RTL)" --out $(ECO1_XRESET)/rtl --design $(ECO1_DESIGN) || status=1; \
	python3 scripts/xreset.py --sim "$(SIM_GATES)" --out $(ECO1_XRESET)/netlist --design $(ECO1_DESIGN) \
		--netlist $(ECO1_BUILD)/eco.v $(BUILD)/double_column/synth/double_column.v || status=1; \
	exit $$status

# A buffer mask register without its reset leaves both applied copies unknown after reset.
case-xreset-eco1: $(ECO1_SRC)/patched
	@mkdir -p $(CASES)/xreset_eco1
	sed -f tests/cases/xreset/buffer_mask_no_reset.sed $(ECO1_SRC)/rtl/register_file.sv > $(CASES)/xreset_eco1/register_file.sv
	! cmp -s $(ECO1_SRC)/rtl/register_file.sv $(CASES)/xreset_eco1/register_file.sv
	$(call expect_failure,xreset_eco1,python3 scripts/xreset.py --sim "$(SIM_RTL)" --out $(CASES)/xreset_eco1 \
		--design $(ECO1_DESIGN) --replace $(ECO1_SRC)/rtl/register_file.sv=$(CASES)/xreset_eco1/register_file.sv,\
		unknown u_core.u_mask_control.core_mask)
check-cases: case-xreset-eco1

# WIRE LENGTH
# Where the ECO's new wire lies against the start's, how far the new cells stand from the start cells
# that they connect to, and which repair buffers sit on long patch nets (scripts/eco_wire.py).
ECO1_WIRE = $(ECO1_BUILD)/reports/eco.wire.txt
.PHONY: eco1-wire
eco1-wire: $(ECO1_WIRE)
$(ECO1_WIRE): $(ECO1_BUILD)/eco.odb $(VIBURNUM_BUILD)/eco.odb scripts/eco_wire.tcl scripts/eco_wire.py
	WIRE_DB=$(VIBURNUM_BUILD)/eco.odb WIRE_OUT=$(ECO1_BUILD)/reports/wire_start.tsv \
		$(PNR) -log $(ECO1_BUILD)/logs/wire_start.log scripts/eco_wire.tcl > /dev/null
	WIRE_DB=$(ECO1_BUILD)/eco.odb WIRE_OUT=$(ECO1_BUILD)/reports/wire_eco.tsv \
		$(PNR) -log $(ECO1_BUILD)/logs/wire_eco.log scripts/eco_wire.tcl > /dev/null
	python3 scripts/eco_wire.py --start $(ECO1_BUILD)/reports/wire_start.tsv --eco $(ECO1_BUILD)/reports/wire_eco.tsv \
		--patch $(ECO1_BUILD)/patch.tcl --name "The ECO'd top" > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@
	cat $@

# The clock reports of the ECO'd top at both grades, as checks-eco1 wrote them, copied into doc/
# unchanged. The hand-off carries the same two files.
.PHONY: eco1-doc-clock-report
eco1-doc-clock-report:
	@for grade in "" _160; do test -f $(ECO1_ROOT)/checks$$grade/clock_report.rst \
		|| { echo "FAIL: $(ECO1_ROOT)/checks$$grade/clock_report.rst is missing"; exit 1; }; done
	cp $(ECO1_ROOT)/checks/clock_report.rst doc/clock_report.rst
	cp $(ECO1_ROOT)/checks_160/clock_report.rst doc/clock_report_160.rst

endif

# TESTBENCH
# The patched testbench on the patched RTL, every run at both grades' periods, as make bench runs
# release 1.2.1's. ECO1_BENCH_TB=released runs release 1.2.1's own testbench on the patched RTL.
ECO1_BENCH_DIR = $(ECO1_ROOT)/tb
ECO1_BENCH_TB ?= patched
ECO1_TB = $(if $(filter released,$(ECO1_BENCH_TB)),tb,$(ECO1_SRC)/tb)
ECO1_BENCH_SOURCES = $(ECO1_TB)/tb_pkg.sv $(filter-out %/pixel_frontend.sv,$(ECO1_RTL)) $(BENCH_KIT) \
	$(ECO1_TB)/pixel_frontend_model.sv $(ECO1_TB)/sram_model.sv $(ECO1_TB)/scoreboard_pkg.sv \
	$(ECO1_TB)/reference_model.sv $(ECO1_TB)/lane_monitor.sv $(ECO1_TB)/viburnum_tb.sv

$(ECO1_BENCH_DIR)/$(ECO1_BENCH_TB)/files.f: $(ECO1_SRC)/patched
	mkdir -p $(@D)
	printf '%s\n' $(ECO1_BENCH_SOURCES) > $@

eco1-bench: $(ECO1_BENCH_DIR)/$(ECO1_BENCH_TB)/files.f
	$(MAKE) --no-print-directory bench BENCH_FILES=$< BENCH_LOGS=$(ECO1_BENCH_DIR)/$(ECO1_BENCH_TB)

# Release 1.2.1's testbench, unchanged, on the patched RTL and on the ECO'd netlist, at both periods.
.PHONY: eco1-bench-released
eco1-bench-released:
	$(MAKE) --no-print-directory eco1-bench ECO1_BENCH_TB=released
	$(MAKE) --no-print-directory eco1-bench-netlist
