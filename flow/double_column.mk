# DOUBLE COLUMN
DC_BUILD = $(BUILD)/double_column
DC_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
DC_KIT_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
DC_KIT_LAYER_MAP = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
DC_KIT_LAYER_PROPS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
DC_LEFS = $(DC_PLATFORM)/lef/sg13g2_tech.lef $(DC_PLATFORM)/lef/sg13g2_stdcell.lef views/pixel_frontend.lef
DC_RTL = rtl/viburnum_pkg.sv rtl/sync_cell.sv rtl/clock_gate.sv rtl/pixel_frontend.sv rtl/pixel.sv \
	rtl/superpixel.sv rtl/column_arbiter.sv rtl/double_column.sv
DC_VIEWS = views/pixel_frontend.lef views/pixel_frontend_slow_1p08V_125C.lib \
	views/pixel_frontend_typ_1p20V_25C.lib views/pixel_frontend_fast_1p32V_m40C.lib
DC_SDC = constraints/double_column_func_160.sdc constraints/double_column_shift.sdc
DC_LIBRARY = $(filter-out flow/common/picture.tcl,$(wildcard flow/common/*.tcl)) flow/double_column/setup.tcl
DC_MODES = func shift

# Hand-off views, which the top reads through these variables.
DOUBLE_COLUMN_LEF ?= $(DC_BUILD)/views/double_column.lef
DOUBLE_COLUMN_LIB_SLOW ?= $(DC_BUILD)/views/double_column_slow.lib
DOUBLE_COLUMN_LIB_TYP ?= $(DC_BUILD)/views/double_column_typ.lib
DOUBLE_COLUMN_LIB_FAST ?= $(DC_BUILD)/views/double_column_fast.lib
DOUBLE_COLUMN_GDS ?= $(DC_BUILD)/views/double_column.gds

# Views and pictures come from the last stage, and the equivalence check takes the placed netlist.
DC_VIEW_STAGE ?= final
DC_EQUIV_STAGE ?= place

# SYNTHESIS SETTINGS
# The kit's slow corner comes first, since it sets the units. The scan flops and delay cells are left
# to later steps, and cells of other supplies and the flop that the platform bars stay out. Each pixel
# is built where it stands and its cells keep its path, so that the floorplan can place them beside
# its front end. The analog biases get no buffers.
DC_SYNTH_LIBERTY = $(DC_KIT_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib views/pixel_frontend_slow_1p08V_125C.lib
DC_SYNTH_LEF = $(DC_LEFS)
DC_SYNTH_DONT_USE = sg13g2_sighold sg13g2_lgcp_1 sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dlygate* sg13g2_antennanp
DC_SYNTH_ENV = SYNTH_TOP=double_column SYNTH_OUT=$(DC_BUILD)/synth SYNTH_RTL="$(DC_RTL)" \
	SYNTH_LIBERTY="$(DC_SYNTH_LIBERTY)" SYNTH_LEF="$(DC_SYNTH_LEF)" SYNTH_RC=$(DC_PLATFORM)/setRC.tcl \
	SYNTH_DONT_USE="$(DC_SYNTH_DONT_USE)" SYNTH_BLACKBOX=pixel_frontend SYNTH_KEEP_HIERARCHY=pixel \
	SYNTH_DONT_TOUCH="bias[*]" \
	SYNTH_SDC=constraints/double_column_func_160.sdc SYNTH_SDC_DIR=/opt/signoff

DC_STAGE_ENV = FLOW_BUILD=$(DC_BUILD) FLOW_NETLIST=$(DC_BUILD)/synth/double_column.v FLOW_HOOKS=$(FLOW_HOOKS)

# STAMPS
# A stamp is rewritten only when the content of a stage's inputs or its settings change, so a stage is
# redone for a real change and not for a new file date. A missing input stops the build here.
define dc_stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1) && echo '$(2)'; } > $@.new || { rm -f $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(notdir $@) changed"; fi
endef

.PHONY: dc-inputs
$(DC_BUILD)/stamps/synth: dc-inputs
	$(call dc_stamp,$(DC_RTL) $(DC_VIEWS) $(DC_SDC) tools/synth.tcl,$(DC_SYNTH_ENV) $(SYNTH))
$(DC_BUILD)/stamps/floorplan: dc-inputs
	$(call dc_stamp,$(DC_LIBRARY) flow/double_column/floorplan.tcl flow/double_column/pdn.tcl $(DC_VIEWS) $(DC_SDC),$(PNR))
$(DC_BUILD)/stamps/place: dc-inputs
	$(call dc_stamp,$(DC_LIBRARY) flow/double_column/place.tcl $(DC_SDC) $(wildcard $(FLOW_HOOKS)/*.tcl),$(PNR))
$(DC_BUILD)/stamps/cts: dc-inputs
	$(call dc_stamp,$(DC_LIBRARY) flow/double_column/cts.tcl $(DC_SDC) $(wildcard $(FLOW_HOOKS)/*.tcl),$(PNR))
$(DC_BUILD)/stamps/route: dc-inputs
	$(call dc_stamp,$(DC_LIBRARY) flow/double_column/route.tcl $(DC_SDC) $(wildcard $(FLOW_HOOKS)/*.tcl),$(PNR))
$(DC_BUILD)/stamps/final: dc-inputs
	$(call dc_stamp,$(DC_LIBRARY) flow/double_column/final.tcl $(DC_SDC),$(PNR))
$(DC_BUILD)/stamps/check: dc-inputs
	$(call dc_stamp,$(DC_LIBRARY) flow/double_column/check.tcl scripts/check_floorplan.tcl $(DC_SDC),$(PNR))

.PHONY: double_column-synth double_column-floorplan double_column-place double_column-cts double_column-route double_column-final \
	double_column-gds double_column-check double_column-equiv double_column-views double_column-early double_column-picture \
	ci-double_column
double_column-synth: $(DC_BUILD)/synth/double_column.v
double_column-floorplan: $(DC_BUILD)/floorplan.odb
double_column-place: $(DC_BUILD)/place.odb
double_column-cts: $(DC_BUILD)/cts.odb
double_column-route: $(DC_BUILD)/route.odb
double_column-final: $(DC_BUILD)/final.odb
double_column-gds: $(DC_BUILD)/final.gds
double_column-check: $(DC_BUILD)/reports/check.pass
double_column-equiv: $(DC_BUILD)/equiv/pass
double_column-views: $(addprefix $(DC_BUILD)/views/,double_column.lef double_column_slow.lib double_column_typ.lib \
	double_column_fast.lib double_column.gds)
double_column-early: $(DC_BUILD)/early.pass
double_column-picture: $(DC_BUILD)/reports/$(DC_VIEW_STAGE).png

# SYNTHESIS
$(DC_BUILD)/synth/double_column.v: $(DC_BUILD)/stamps/synth
	rm -rf $(DC_BUILD)/synth && mkdir -p $(DC_BUILD)/synth
	$(DC_SYNTH_ENV) $(SYNTH) > $(DC_BUILD)/synth/synth.log 2>&1 || { tail -20 $(DC_BUILD)/synth/synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(DC_BUILD)/synth/synth.log

# LAYOUT
# Each stage saves its database, a DEF copy for OpenROAD and the sign-off, and its netlist.
$(DC_BUILD)/floorplan.odb: $(DC_BUILD)/synth/double_column.v $(DC_BUILD)/stamps/floorplan
	@mkdir -p $(DC_BUILD)/logs
	$(DC_STAGE_ENV) $(PNR) -log $(DC_BUILD)/logs/floorplan.log flow/double_column/floorplan.tcl > /dev/null \
		|| { grep -i "error" $(DC_BUILD)/logs/floorplan.log | tail -5; exit 1; }

$(DC_BUILD)/place.odb: $(DC_BUILD)/floorplan.odb $(DC_BUILD)/stamps/place
	$(DC_STAGE_ENV) $(PNR) -log $(DC_BUILD)/logs/place.log flow/double_column/place.tcl > /dev/null \
		|| { grep -i "error" $(DC_BUILD)/logs/place.log | tail -5; exit 1; }
	@grep -h "^STAGE\|^SCAN" $(DC_BUILD)/logs/place.log

$(DC_BUILD)/cts.odb: $(DC_BUILD)/place.odb $(DC_BUILD)/stamps/cts
	$(DC_STAGE_ENV) $(PNR) -log $(DC_BUILD)/logs/cts.log flow/double_column/cts.tcl > /dev/null \
		|| { grep -i "error" $(DC_BUILD)/logs/cts.log | tail -5; exit 1; }
	@grep -h "^STAGE" $(DC_BUILD)/logs/cts.log

$(DC_BUILD)/route.odb: $(DC_BUILD)/cts.odb $(DC_BUILD)/stamps/route
	$(DC_STAGE_ENV) $(PNR) -log $(DC_BUILD)/logs/route.log flow/double_column/route.tcl > /dev/null \
		|| { grep -i "error" $(DC_BUILD)/logs/route.log | tail -5; exit 1; }
	@grep -h "^STAGE" $(DC_BUILD)/logs/route.log

$(DC_BUILD)/final.odb: $(DC_BUILD)/route.odb $(DC_BUILD)/stamps/final
	$(DC_STAGE_ENV) $(PNR) -log $(DC_BUILD)/logs/final.log flow/double_column/final.tcl > /dev/null \
		|| { grep -i "error" $(DC_BUILD)/logs/final.log | tail -5; exit 1; }
	@grep -h "^STAGE" $(DC_BUILD)/logs/final.log

# GDS
# The reserved bump pads and links are marked TopMetal2 no-fill, so that the top's fill keeps out of them.
# The front end is a black box with no layout yet. Its stand-in carries the outline, the labelled pins
# and the obstructions as metal, so that the decks check the wiring against its pins and keep-outs. The
# Metal1 to Metal3 keep-outs meet the outline, and two front ends abut across the edge of two double
# columns, so they carry the kit's slits.
$(DC_BUILD)/pixel_frontend.gds: views/pixel_frontend.lef scripts/frontend_gds.py
	python3 scripts/frontend_gds.py views/pixel_frontend.lef $@ --layer-map $(DC_KIT_LAYER_MAP) --slits $(DC_KIT_LAYER_PROPS)

$(DC_BUILD)/final.gds: $(DC_BUILD)/final.odb $(DC_BUILD)/pixel_frontend.gds flow/common/stream.py
	python3 flow/common/stream.py $(DC_BUILD)/final.def $@ --top double_column --tech $(DC_PLATFORM)/sg13g2.lyt \
		--layer-map $(DC_KIT_LAYER_MAP) --lef $(DC_LEFS) \
		--cells $(DC_PLATFORM)/gds/sg13g2_stdcell.gds $(DC_BUILD)/pixel_frontend.gds --nofill TopMetal2 134/23 \
		> $(DC_BUILD)/logs/stream.log 2>&1 \
		|| { tail -5 $(DC_BUILD)/logs/stream.log; rm -f $@; exit 1; }
	@tail -1 $(DC_BUILD)/logs/stream.log

# CHECKS
# Every mode's constraints, the supplies and the macros on the placed design, then the floorplan and
# scan targets. A message of the timer about an object or exception that matches nothing fails too.
$(DC_BUILD)/reports/check.pass: $(DC_BUILD)/place.odb $(DC_BUILD)/stamps/check
	@mkdir -p $(DC_BUILD)/reports && rm -f $@
	for mode in $(DC_MODES); do \
		$(DC_STAGE_ENV) FLOW_STAGE=place FLOW_MODE=$$mode $(PNR) -log $(DC_BUILD)/logs/check.$$mode.log \
			flow/double_column/check.tcl > /dev/null; status=$$?; \
		grep -h "^CHECK" $(DC_BUILD)/logs/check.$$mode.log; \
		if grep -E $(PNR_UNMATCHED) $(DC_BUILD)/logs/check.$$mode.log; then status=1; fi; \
		[ $$status -eq 0 ] || exit 1; \
	done
	$(DC_STAGE_ENV) FLOW_STAGE=place $(PNR) -log $(DC_BUILD)/logs/check_floorplan.log scripts/check_floorplan.tcl \
		> /dev/null; status=$$?; grep -h "^CHECK" $(DC_BUILD)/logs/check_floorplan.log; exit $$status
	touch $@

# EQUIVALENCE
# A stage's netlist, with its stitched chain held in functional mode, against the RTL.
$(DC_BUILD)/equiv/pass: $(DC_BUILD)/$(DC_EQUIV_STAGE).odb | $(DC_BUILD)/reports/check.pass
	rm -f $@
	EQUIV_RTL="$(DC_RTL)" EQUIV_LIBERTY="$(DC_KIT_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib" \
	EQUIV_BLACKBOX=pixel_frontend EQUIV_CLOCKS=clk EQUIV_HOLD="scan_en=0" EQUIV_REMOVE=scan_out \
	EQUIV_STAGES=$(DC_BUILD)/synth/stages \
		$(EQUIV) $(DC_BUILD)/equiv double_column $(DC_BUILD)/$(DC_EQUIV_STAGE).v
	touch $@

# EARLY SIGN-OFF
# The sign-off's constraint and tap checks on the placed DEF, in a folder of its own.
$(DC_BUILD)/early.pass: $(DC_BUILD)/place.odb signoff/double_column.toml
	rm -f $@
	signoff run signoff/double_column.toml -j $(TOOL_THREADS) --early $(DC_BUILD)/place.def --out $(DC_BUILD)/signoff_early
	touch $@

# VIEWS
# One timing view a corner, each written in a session of its own, then the abstract and the GDS.
$(DC_BUILD)/views/double_column_slow.lib: $(DC_BUILD)/$(DC_VIEW_STAGE).odb flow/double_column/views.tcl $(DC_SDC) $(DC_LIBRARY)
	@mkdir -p $(DC_BUILD)/views
	for corner in slow typ fast; do \
		$(DC_STAGE_ENV) FLOW_STAGE=$(DC_VIEW_STAGE) FLOW_CORNER=$$corner $(PNR) -log $(DC_BUILD)/logs/views.$$corner.log \
			flow/double_column/views.tcl > /dev/null || { grep -i "error" $(DC_BUILD)/logs/views.$$corner.log; exit 1; }; \
	done

$(DC_BUILD)/views/double_column_typ.lib $(DC_BUILD)/views/double_column_fast.lib: $(DC_BUILD)/views/double_column_slow.lib ;

$(DC_BUILD)/views/double_column.lef: $(DC_BUILD)/$(DC_VIEW_STAGE).odb flow/double_column/abstract.tcl $(DC_LIBRARY)
	@mkdir -p $(DC_BUILD)/views
	$(DC_STAGE_ENV) FLOW_STAGE=$(DC_VIEW_STAGE) $(PNR) -log $(DC_BUILD)/logs/abstract.log flow/double_column/abstract.tcl \
		> /dev/null || { grep -i "error" $(DC_BUILD)/logs/abstract.log; exit 1; }
	@grep -h "^VIEWS" $(DC_BUILD)/logs/abstract.log

$(DC_BUILD)/views/double_column.gds: $(DC_BUILD)/final.gds
	@mkdir -p $(DC_BUILD)/views
	cp $< $@

# PICTURE
$(DC_BUILD)/reports/$(DC_VIEW_STAGE).png: $(DC_BUILD)/$(DC_VIEW_STAGE).odb flow/common/picture.tcl
	FLOW_DEF=$(DC_BUILD)/$(DC_VIEW_STAGE).def FLOW_PICTURE=$@ FLOW_PICTURE_WIDTH=200 \
	FLOW_LEFS="$(DC_LEFS)" \
		$(VIEW) flow/common/picture.tcl > $(DC_BUILD)/logs/picture.log

# CI
# Synthesis, floorplan and placement with their checks, then the equivalence check of the placed netlist.
ci-double_column: $(DC_BUILD)/reports/check.pass $(DC_BUILD)/equiv/pass

# CHECKS ON BAD INPUTS
# The checks must fail on the broken cases kept in tests/cases.
.PHONY: double_column-check-bad
double_column-check-bad: $(DC_BUILD)/place.odb
	! $(DC_STAGE_ENV) FLOW_STAGE=place FLOW_MODE=func FLOW_SDC=tests/cases/double_column_unmatched.sdc \
		$(PNR) -log $(DC_BUILD)/logs/check_bad_sdc.log flow/double_column/check.tcl > /dev/null
	grep -h "^CHECK FAIL" $(DC_BUILD)/logs/check_bad_sdc.log
	! $(DC_STAGE_ENV) FLOW_STAGE=place FLOW_EDIT=tests/cases/double_column_bad_floorplan.tcl \
		$(PNR) -log $(DC_BUILD)/logs/check_bad_floorplan.log scripts/check_floorplan.tcl > /dev/null
	grep -h "^CHECK FAIL" $(DC_BUILD)/logs/check_bad_floorplan.log
	! $(DC_STAGE_ENV) FLOW_STAGE=place FLOW_EDIT=tests/cases/double_column_no_wide_keepout.tcl \
		$(PNR) -log $(DC_BUILD)/logs/check_no_wide_keepout.log scripts/check_floorplan.tcl > /dev/null
	grep -h "^CHECK FAIL" $(DC_BUILD)/logs/check_no_wide_keepout.log

# FRONT-END VIEWS
# A fresh build of the committed Liberty files, which the sign-off compares with them.
FRONTEND_LIBS = $(addprefix $(BUILD)/views/pixel_frontend_,slow_1p08V_125C.lib typ_1p20V_25C.lib fast_1p32V_m40C.lib)
.PHONY: frontend-views
frontend-views: $(FRONTEND_LIBS)
$(FRONTEND_LIBS) &: scripts/frontend_views.py
	python3 scripts/frontend_views.py --out $(BUILD)/views
