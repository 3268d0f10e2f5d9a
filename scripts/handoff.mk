# HAND-OFF
# The views that chip integration takes, made from the signed databases of both levels. Nothing here
# rebuilds the layout. Every input must already exist, and the folder is made afresh on each run.
HANDOFF_REVISION ?= 1.2.1
HANDOFF = $(BUILD)/handoff
HANDOFF_WORK = $(BUILD)/handoff_work
HANDOFF_SOURCES = $(HANDOFF_WORK)/sources.tsv
HANDOFF_SIGNOFF = $(BUILD)/signoff
HANDOFF_CORNERS = slow typ fast
HANDOFF_SIGNOFF_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_FRONTEND_LIBS = $(filter %.lib,$(DC_VIEWS))
HANDOFF_CLOCK_REPORT = $(BUILD)/checks/clock_report.rst
HANDOFF_CLOCK_REPORT_160 = $(BUILD)/checks_160/clock_report.rst
HANDOFF_CLOCK_DEF = $(VIBURNUM_BUILD)/eco.def
HANDOFF_BOND_PADS = 64
HANDOFF_STUB ?= rtl/pixel_frontend.sv

# The sign-off names the files that it judged from the project's build folder, which is not this
# build folder when the hand-off runs in the ECO's folder.
HANDOFF_SIGNOFF_BUILD ?= $(BUILD)

# The top's functional SDC of each grade. A release whose top adds constraints names its own.
HANDOFF_TOP_FUNC_SDC ?= constraints/viburnum_func.sdc
HANDOFF_TOP_FUNC_160_SDC ?= constraints/viburnum_func_160.sdc

# A pin of the chip's abstract belongs to the I/O pad within this distance. The GDS puts the bond pad 7 um out.
HANDOFF_BOND_GAP_UM = 8

HANDOFF_INPUTS = \
	$(DC_BUILD)/final.odb $(DC_BUILD)/final.def $(DC_BUILD)/reports/scan_chain.txt \
	$(DOUBLE_COLUMN_GDS) $(DOUBLE_COLUMN_LEF) $(DOUBLE_COLUMN_LIB_SLOW) $(DOUBLE_COLUMN_LIB_TYP) $(DOUBLE_COLUMN_LIB_FAST) \
	$(VIBURNUM_BUILD)/eco.odb $(VIBURNUM_BUILD)/eco.def $(VIBURNUM_BUILD)/viburnum.gds $(VIBURNUM_BUILD)/scan_chains.txt \
	$(VIBURNUM_ANALOG_PAD_LIB) $(VIBURNUM_PAD_LIBS) \
	$(foreach level,double_column viburnum double_column_160 viburnum_160,$(HANDOFF_SIGNOFF)/$(level)/report.json \
		$(foreach corner,$(HANDOFF_SIGNOFF_CORNERS),$(HANDOFF_SIGNOFF)/$(level)/parasitics/$(corner).spef)) \
	$(HANDOFF_CLOCK_REPORT) $(HANDOFF_CLOCK_REPORT_160) views/pixel_frontend.lef $(HANDOFF_FRONTEND_LIBS) $(HANDOFF_STUB) \
	$(HANDOFF_TOP_FUNC_SDC) $(HANDOFF_TOP_FUNC_160_SDC)

HANDOFF_PARTS = handoff-copies handoff-clock-report handoff-lef handoff-liberty handoff-netlists handoff-spef \
	handoff-sdc handoff-bump-map
.PHONY: handoff handoff-1.2.1 handoff-folder handoff-inputs handoff-parts $(HANDOFF_PARTS) handoff-cases
.NOTPARALLEL: handoff handoff-1.2.1 handoff-folder handoff-parts $(HANDOFF_PARTS) handoff-cases

# Each file of the folder gets a row in the list of sources: $(call handoff_record,FILE,SOURCE,DESCRIPTION)
define handoff_record
	@printf '%s\t%s\t%s\n' "$(1)" "$(2)" "$(3)" >> $(HANDOFF_SOURCES)
endef

# RELEASES
# Release 1.3 is the ECO'd top with release 1.2.1's double column. Its folder is laid out like a build
# folder, so the rules below run there through the ECO's own make, which never remakes its database.
# The top takes the ECO's functional SDCs, with the new crossing, and the patched copy of the sources.
ifndef ECO1_INNER
handoff: $(ECO1_ROOT)/view $(ECO1_BUILD)/func.sdc $(ECO1_BUILD)/func_160.sdc
	+$(ECO1_INNER_MAKE) BUILD=$(ECO1_ROOT) HANDOFF_REVISION=1.3.3 HANDOFF_SIGNOFF_BUILD=$(BUILD) \
		HANDOFF_STUB=$(ECO1_SRC)/rtl/pixel_frontend.sv HANDOFF_TOP_FUNC_SDC=$(ECO1_BUILD)/func.sdc \
		HANDOFF_TOP_FUNC_160_SDC=$(ECO1_BUILD)/func_160.sdc HANDOFF_MODEL_SDC=$(ECO1_BUILD)/func_160.sdc \
		handoff-folder
endif

handoff-1.2.1: handoff-folder

# Every part is tried, so that one run names all that fails, and only a complete folder gets its manifest.
handoff-folder: handoff-inputs
	rm -rf $(HANDOFF) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF) $(HANDOFF_WORK)/logs
	$(MAKE) --no-print-directory -k handoff-parts
	python3 scripts/handoff_manifest.py $(HANDOFF) --revision $(HANDOFF_REVISION) --sources $(HANDOFF_SOURCES) \
		--build $(HANDOFF_SIGNOFF_BUILD) \
		--signoff $(foreach level,double_column viburnum double_column_160 viburnum_160,$(HANDOFF_SIGNOFF)/$(level)/report.json) \
		--readme scripts/handoff_readme.txt --notes $(HANDOFF_WORK)/double_column.parasitics.txt \
		$(HANDOFF_WORK)/viburnum.parasitics.txt

handoff-parts: $(HANDOFF_PARTS)

handoff-inputs:
	@missing=0; for file in $(HANDOFF_INPUTS); do \
		if [ ! -f $$file ]; then echo "FAIL handoff: missing input $$file"; missing=1; fi; \
	done; \
	if [ $$missing -ne 0 ]; then echo "The sign-off and its clock report write these. The hand-off builds none of them."; exit 1; fi

# COPIES
# The signed layouts and views as they are, and the front end's abstract and stub.
handoff-copies:
	cp $(VIBURNUM_BUILD)/viburnum.gds $(HANDOFF)/viburnum.gds
	$(call handoff_record,viburnum.gds,$(VIBURNUM_BUILD)/viburnum.gds,layout of the chip)
	cp $(DOUBLE_COLUMN_GDS) $(HANDOFF)/double_column.gds
	$(call handoff_record,double_column.gds,$(DOUBLE_COLUMN_GDS),layout of the double column)
	cp $(DOUBLE_COLUMN_LEF) $(HANDOFF)/double_column.lef
	$(call handoff_record,double_column.lef,$(DOUBLE_COLUMN_LEF),abstract of the double column)
	cp $(DOUBLE_COLUMN_LIB_SLOW) $(HANDOFF)/double_column_slow.lib
	$(call handoff_record,double_column_slow.lib,$(DOUBLE_COLUMN_LIB_SLOW),timing model of the double column at slow)
	cp $(DOUBLE_COLUMN_LIB_TYP) $(HANDOFF)/double_column_typ.lib
	$(call handoff_record,double_column_typ.lib,$(DOUBLE_COLUMN_LIB_TYP),timing model of the double column at typ)
	cp $(DOUBLE_COLUMN_LIB_FAST) $(HANDOFF)/double_column_fast.lib
	$(call handoff_record,double_column_fast.lib,$(DOUBLE_COLUMN_LIB_FAST),timing model of the double column at fast)
	cp views/pixel_frontend.lef $(HANDOFF)/pixel_frontend.lef
	$(call handoff_record,pixel_frontend.lef,views/pixel_frontend.lef,abstract of the analog front end)
	for lib in $(HANDOFF_FRONTEND_LIBS); do \
		cp $$lib $(HANDOFF)/ || exit 1; \
		printf '%s\t%s\t%s\n' $$(basename $$lib) $$lib "timing model of the analog front end" >> $(HANDOFF_SOURCES); \
	done
	cp $(HANDOFF_STUB) $(HANDOFF)/pixel_frontend.sv
	$(call handoff_record,pixel_frontend.sv,$(HANDOFF_STUB),Verilog stub of the analog front end)
	cp $(VIBURNUM_BUILD)/scan_chains.txt $(HANDOFF)/viburnum_scan_chains.txt
	$(call handoff_record,viburnum_scan_chains.txt,$(VIBURNUM_BUILD)/scan_chains.txt,scan chains of the chip in shift order)
	cp $(DC_BUILD)/reports/scan_chain.txt $(HANDOFF)/double_column_scan_chain.txt
	$(call handoff_record,double_column_scan_chain.txt,$(DC_BUILD)/reports/scan_chain.txt,scan chain of the double column in shift order)

# CLOCK REPORT
# A report of another stage than eco would describe a database that the sign-off never judged. The
# report also gives the start of its DEF's digest, which must be that of the DEF handed off, since
# release 1.2.1 and the ECO'd top both name theirs eco.
handoff-clock-report:
	@for report in $(HANDOFF_CLOCK_REPORT) $(HANDOFF_CLOCK_REPORT_160); do \
		grep -q "viburnum/eco\." $$report || { \
			echo "FAIL handoff: $$report is not of the eco stage"; grep -m 1 "^Database" $$report; exit 1; }; \
		digest=$$(sha256sum $(HANDOFF_CLOCK_DEF) | cut -c 1-16); grep -q "SHA-256 $$digest" $$report || { \
			echo "FAIL handoff: $$report is not of $(HANDOFF_CLOCK_DEF) ($$digest)"; \
			grep -m 1 "^Database" $$report; exit 1; }; \
	done
	cp $(HANDOFF_CLOCK_REPORT) $(HANDOFF)/clock_report.rst
	$(call handoff_record,clock_report.rst,$(HANDOFF_CLOCK_REPORT),clock arrivals with skew and insertion against their limits)
	cp $(HANDOFF_CLOCK_REPORT_160) $(HANDOFF)/clock_report_160.rst
	$(call handoff_record,clock_report_160.rst,$(HANDOFF_CLOCK_REPORT_160),the same at the 160 MHz grade)

# CHIP ABSTRACT
# The bond pads are placed by the rule that draws them into the GDS, and must match the GDS. The router
# then reads the abstract beside the eco database and finds each pin at its own pad and on its net.
HANDOFF_LEF = python3 scripts/handoff_lef.py --top viburnum --tech-lef $(VIBURNUM_PLATFORM)/lef/sg13g2_tech.lef \
	--pad-lef $(VIBURNUM_PLATFORM)/lef/sg13g2_io.lef --bond-pad $(VIBURNUM_BOND_PAD) --gds $(VIBURNUM_BUILD)/viburnum.gds
HANDOFF_LEF_CHECK = HANDOFF_DB=$(VIBURNUM_BUILD)/eco.odb HANDOFF_BOND_PADS=$(HANDOFF_BOND_PADS) \
	HANDOFF_BOND_GAP=$(HANDOFF_BOND_GAP_UM) $(PNR)

handoff-lef:
	$(HANDOFF_LEF) $(VIBURNUM_BUILD)/eco.def $(HANDOFF)/viburnum.lef
	HANDOFF_LEF=$(HANDOFF)/viburnum.lef $(HANDOFF_LEF_CHECK) -log $(HANDOFF_WORK)/logs/lef_check.log \
		flow/viburnum/handoff_lef_check.tcl > /dev/null; status=$$?; grep -h "chip LEF" $(HANDOFF_WORK)/logs/lef_check.log; \
		exit $$status
	$(call handoff_record,viburnum.lef,$(VIBURNUM_BUILD)/eco.def,abstract of the chip)

# TIMING MODELS
# The chip at each corner, from the eco database with the sign-off's parasitics of that corner. The
# timer then reads every Liberty file of the folder and holds its pins to the abstract's.
HANDOFF_LIBERTY_CHECK = $(STA) scripts/handoff_liberty.tcl

# The flow's model script reads the flow's functional SDC. A top whose release adds constraints names
# its own SDC here, and the project's script reads that one instead.
HANDOFF_MODEL_SDC ?=
HANDOFF_MODEL = $(if $(HANDOFF_MODEL_SDC),HANDOFF_SDC=$(HANDOFF_MODEL_SDC))
HANDOFF_MODEL_SCRIPT = $(if $(HANDOFF_MODEL_SDC),scripts/handoff_model.tcl,flow/viburnum/handoff.tcl)

handoff-liberty:
	set -- $(HANDOFF_SIGNOFF_CORNERS); for corner in $(HANDOFF_CORNERS); do \
		$(VIBURNUM_STAGE_ENV) VIBURNUM_DOUBLE_COLUMN_TYP=$(DOUBLE_COLUMN_LIB_TYP) HANDOFF_CORNER=$$corner \
		HANDOFF_SPEF=$(HANDOFF_SIGNOFF)/viburnum/parasitics/$$1.spef HANDOFF_LIBERTY=$(HANDOFF)/viburnum_$$corner.lib \
		$(HANDOFF_MODEL) $(PNR) -log $(HANDOFF_WORK)/logs/liberty.$$corner.log $(HANDOFF_MODEL_SCRIPT) > /dev/null \
			|| { grep -i "error" $(HANDOFF_WORK)/logs/liberty.$$corner.log; exit 1; }; \
		printf '%s\t%s\t%s\n' viburnum_$$corner.lib $(VIBURNUM_BUILD)/eco.odb "timing model of the chip at $$corner" \
			>> $(HANDOFF_SOURCES); \
		shift; \
	done
	HANDOFF_CELL=viburnum HANDOFF_CELL_LEF=$(HANDOFF)/viburnum.lef \
		HANDOFF_LIBERTY="$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/viburnum_$(corner).lib)" $(HANDOFF_LIBERTY_CHECK)
	HANDOFF_CELL=double_column HANDOFF_CELL_LEF=$(HANDOFF)/double_column.lef \
		HANDOFF_LIBERTY="$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/double_column_$(corner).lib)" $(HANDOFF_LIBERTY_CHECK)
	HANDOFF_CELL=pixel_frontend HANDOFF_CELL_LEF=$(HANDOFF)/pixel_frontend.lef \
		HANDOFF_LIBERTY="$(addprefix $(HANDOFF)/,$(notdir $(HANDOFF_FRONTEND_LIBS)))" $(HANDOFF_LIBERTY_CHECK)

# NETLISTS
handoff-netlists:
	HANDOFF_DB=$(VIBURNUM_BUILD)/eco.odb HANDOFF_VERILOG=$(HANDOFF)/viburnum.v HANDOFF_VERILOG_SUPPLY=$(HANDOFF)/viburnum_supply.v \
		$(PNR) -log $(HANDOFF_WORK)/logs/netlist.viburnum.log flow/viburnum/handoff_netlist.tcl > /dev/null
	$(call handoff_record,viburnum.v,$(VIBURNUM_BUILD)/eco.odb,netlist of the chip)
	$(call handoff_record,viburnum_supply.v,$(VIBURNUM_BUILD)/eco.odb,netlist of the chip with supply pins)
	HANDOFF_DB=$(DC_BUILD)/final.odb HANDOFF_VERILOG=$(HANDOFF)/double_column.v HANDOFF_VERILOG_SUPPLY=$(HANDOFF)/double_column_supply.v \
		$(PNR) -log $(HANDOFF_WORK)/logs/netlist.double_column.log flow/viburnum/handoff_netlist.tcl > /dev/null
	$(call handoff_record,double_column.v,$(DC_BUILD)/final.odb,netlist of the double column)
	$(call handoff_record,double_column_supply.v,$(DC_BUILD)/final.odb,netlist of the double column with supply pins)

# PARASITICS
# One file for each extraction that the sign-off made, with a note for the README on how its corners are timed.
handoff-spef:
	for level in double_column viburnum; do \
		python3 scripts/handoff_spef.py $$level $(HANDOFF_SIGNOFF)/$$level/parasitics $(HANDOFF) \
			--corners $(HANDOFF_SIGNOFF_CORNERS) --record $(HANDOFF_SOURCES) \
			--note $(HANDOFF_WORK)/$$level.parasitics.txt || exit 1; \
	done

# PLAIN CONSTRAINTS
# Both levels in both modes without the sign-off's procedures, one file a corner, written and checked
# against the source constraints by that script in a work folder. The 160 MHz grade adds its own
# functional files, checked against its own sign-off runs, and shares the shift constraints.
HANDOFF_PLAIN_SDC = scripts/plain_sdc.py
HANDOFF_PLAIN_SDC_RUN = python3 $(HANDOFF_PLAIN_SDC) --timer "$(STA)" --build $(BUILD) \
	--signoff-build $(HANDOFF_SIGNOFF_BUILD) --out $(HANDOFF_WORK)/plain_sdc

handoff-sdc:
	@if [ ! -f $(HANDOFF_PLAIN_SDC) ]; then \
		echo "FAIL handoff: $(HANDOFF_PLAIN_SDC) does not exist yet, so no plain SDC is handed off"; exit 1; fi
	$(HANDOFF_PLAIN_SDC_RUN) --sdc viburnum_func=$(HANDOFF_TOP_FUNC_SDC)
	$(HANDOFF_PLAIN_SDC_RUN) --grade _160 --modes func --sdc viburnum_func_160=$(HANDOFF_TOP_FUNC_160_SDC)
	for level in double_column viburnum; do for mode in func func_160 shift; do for corner in $(HANDOFF_CORNERS); do \
		file=$(HANDOFF_WORK)/plain_sdc/$${level}_$${mode}_$$corner.sdc; \
		cp $$file $(HANDOFF)/ || exit 1; \
		case $$mode in func) what="functional mode at 140 MHz";; func_160) what="functional mode at 160 MHz";; *) what="$$mode mode";; esac; \
		case $$level/$$mode in \
			viburnum/func) source=$(HANDOFF_TOP_FUNC_SDC);; \
			viburnum/func_160) source=$(HANDOFF_TOP_FUNC_160_SDC);; \
			*) source=constraints/$${level}_$$mode.sdc;; \
		esac; \
		printf '%s\t%s\t%s\n' $$(basename $$file) $$source \
			"constraints of the $$level in $$what as plain numbers" >> $(HANDOFF_SOURCES); \
	done; done; done

# BUMP MAP
HANDOFF_BUMP_MAP = scripts/bump_map.py

handoff-bump-map:
	@if [ ! -f $(HANDOFF_BUMP_MAP) ]; then \
		echo "FAIL handoff: $(HANDOFF_BUMP_MAP) does not exist yet, so no bump map is handed off"; exit 1; fi
	python3 $(HANDOFF_BUMP_MAP) --top-def $(VIBURNUM_BUILD)/eco.def --column-def $(DC_BUILD)/final.def \
		--frontend-lef views/pixel_frontend.lef --out $(HANDOFF)/bump_map.csv
	$(call handoff_record,bump_map.csv,$(VIBURNUM_BUILD)/eco.def,centre of the sensor bump pad of every pixel in die coordinates)

# BAD INPUTS
# Run on a folder that make handoff-1.2.1 wrote. Each check must fail on its case from
# tests/cases/handoff and say why, and a case that passes fails here.
HANDOFF_CASES = $(HANDOFF_WORK)/cases

define handoff_case
	@if $(2) > $(HANDOFF_CASES)/$(1).log 2>&1; then cat $(HANDOFF_CASES)/$(1).log; echo "FAIL case $(1): the check passed"; exit 1; fi
	@grep -q -- "$(strip $(3))" $(HANDOFF_CASES)/$(1).log \
		|| { cat $(HANDOFF_CASES)/$(1).log; echo "FAIL case $(1): no '$(strip $(3))' in the output"; exit 1; }
	@echo "case $(1): failed as it should"; grep -h -- "$(strip $(3))" $(HANDOFF_CASES)/$(1).log
endef

handoff-cases:
	rm -rf $(HANDOFF_CASES) && mkdir -p $(HANDOFF_CASES)/folder $(HANDOFF_CASES)/manifest
	$(call handoff_case,inputs,$(MAKE) --no-print-directory handoff-inputs BUILD=$(HANDOFF_CASES)/no_build,\
		missing input $(HANDOFF_CASES)/no_build/viburnum/eco.odb)
	sed -f tests/cases/handoff/route_clock_report.sed $(HANDOFF_CLOCK_REPORT) > $(HANDOFF_CASES)/clock_report.rst
	$(call handoff_case,clock_report,$(MAKE) --no-print-directory handoff-clock-report HANDOFF=$(HANDOFF_CASES)/folder \
		HANDOFF_CLOCK_REPORT=$(HANDOFF_CASES)/clock_report.rst HANDOFF_SOURCES=$(HANDOFF_CASES)/sources.tsv,\
		is not of the eco stage)
	sed -f tests/cases/handoff/moved_pad.sed $(VIBURNUM_BUILD)/eco.def > $(HANDOFF_CASES)/eco.def
	! cmp -s $(VIBURNUM_BUILD)/eco.def $(HANDOFF_CASES)/eco.def
	$(call handoff_case,lef_gds,$(HANDOFF_LEF) $(HANDOFF_CASES)/eco.def $(HANDOFF_CASES)/viburnum.lef,Not in the GDS)
	$(call handoff_case,clock_database,$(MAKE) --no-print-directory handoff-clock-report HANDOFF=$(HANDOFF_CASES)/folder \
		HANDOFF_CLOCK_DEF=$(HANDOFF_CASES)/eco.def HANDOFF_SOURCES=$(HANDOFF_CASES)/sources.tsv,\
		is not of $(HANDOFF_CASES)/eco.def)
	sed -f tests/cases/handoff/swapped_pins.sed $(HANDOFF)/viburnum.lef > $(HANDOFF_CASES)/swapped.lef
	! cmp -s $(HANDOFF)/viburnum.lef $(HANDOFF_CASES)/swapped.lef
	$(call handoff_case,lef_nets,HANDOFF_LEF=$(HANDOFF_CASES)/swapped.lef $(HANDOFF_LEF_CHECK) \
		-log $(HANDOFF_CASES)/lef_nets.router.log flow/viburnum/handoff_lef_check.tcl,FAIL chip LEF: pin rst_n)
	sed -f tests/cases/handoff/renamed_pin.sed $(HANDOFF)/viburnum_slow.lib > $(HANDOFF_CASES)/viburnum_slow.lib
	! cmp -s $(HANDOFF)/viburnum_slow.lib $(HANDOFF_CASES)/viburnum_slow.lib
	$(call handoff_case,liberty_pins,HANDOFF_CELL=viburnum HANDOFF_CELL_LEF=$(HANDOFF)/viburnum.lef \
		HANDOFF_LIBERTY="$(HANDOFF_CASES)/viburnum_slow.lib" $(HANDOFF_LIBERTY_CHECK),has no pin test_mode)
	sed -f tests/cases/handoff/slow_as_typ.sed $(HANDOFF)/viburnum_slow.lib > $(HANDOFF_CASES)/viburnum_typ.lib
	$(call handoff_case,liberty_corners,HANDOFF_CELL=viburnum HANDOFF_CELL_LEF=$(HANDOFF)/viburnum.lef \
		HANDOFF_LIBERTY="$(HANDOFF)/viburnum_slow.lib $(HANDOFF_CASES)/viburnum_typ.lib" $(HANDOFF_LIBERTY_CHECK),\
		has the same tables as viburnum_slow.lib)
	sed -f tests/cases/handoff/other_gds.sed $(HANDOFF_SIGNOFF)/viburnum/report.json > $(HANDOFF_CASES)/report.json
	! cmp -s $(HANDOFF_SIGNOFF)/viburnum/report.json $(HANDOFF_CASES)/report.json
	$(call handoff_case,manifest,python3 scripts/handoff_manifest.py $(HANDOFF) --revision $(HANDOFF_REVISION) \
		--sources $(HANDOFF_SOURCES) --build $(HANDOFF_SIGNOFF_BUILD) \
		--signoff $(HANDOFF_SIGNOFF)/double_column/report.json $(HANDOFF_CASES)/report.json \
		--readme scripts/handoff_readme.txt --out $(HANDOFF_CASES)/manifest,viburnum.gds comes from)
