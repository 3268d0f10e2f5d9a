# CHIP TOP
VIBURNUM_BUILD = $(BUILD)/viburnum
VIBURNUM_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
VIBURNUM_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
VIBURNUM_SRAM = RM_IHPSG13_2P_256x32_c2_bm_bist
VIBURNUM_RTL = rtl/viburnum_pkg.sv $(filter-out rtl/viburnum_pkg.sv,$(wildcard rtl/*.sv))

# The partition's flow sets these once it writes its views. Until then the
# floorplan is made on a stand-in of the planned size.
DOUBLE_COLUMN_LEF ?= $(VIBURNUM_BUILD)/views/double_column.lef
DOUBLE_COLUMN_LIB_SLOW ?= $(VIBURNUM_BUILD)/views/double_column_slow.lib
DOUBLE_COLUMN_LIB_FAST ?= $(VIBURNUM_BUILD)/views/double_column_fast.lib
DOUBLE_COLUMN_GDS ?= $(VIBURNUM_BUILD)/views/double_column.gds
VIBURNUM_ANALOG_PAD_LIB = $(VIBURNUM_BUILD)/views/sg13g2_IOPadAnalog.lib
VIBURNUM_PAD_CORNERS = slow_1p08V_3p0V_125C typ_1p2V_3p3V_25C fast_1p32V_3p6V_m40C
VIBURNUM_KIT_PAD_LIBS = $(foreach corner,$(VIBURNUM_PAD_CORNERS),$(VIBURNUM_KIT)/sg13g2_io/lib/sg13g2_io_$(corner).lib)
VIBURNUM_PAD_LIBS = $(foreach corner,$(VIBURNUM_PAD_CORNERS),$(VIBURNUM_BUILD)/views/sg13g2_io_$(corner)_no_analog.lib)
VIBURNUM_LANE_STAGE ?= eco

# The first Liberty file sets the time unit and the SRAM's comes last. The
# pads come from the analog pad's own view and a copy of the kit's pad library
# without that cell.
VIBURNUM_SYNTH_LIBERTY = \
	$(VIBURNUM_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(VIBURNUM_ANALOG_PAD_LIB) \
	$(VIBURNUM_BUILD)/views/sg13g2_io_slow_1p08V_3p0V_125C_no_analog.lib \
	$(DOUBLE_COLUMN_LIB_SLOW) \
	$(VIBURNUM_KIT)/sg13g2_sram/lib/$(VIBURNUM_SRAM)_slow_1p08V_125C.lib
VIBURNUM_DONT_USE = sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2

VIBURNUM_STAGE_ENV = FLOW_BUILD=$(VIBURNUM_BUILD) FLOW_NETLIST=$(VIBURNUM_BUILD)/synth/viburnum.v \
	VIBURNUM_DOUBLE_COLUMN_LEF=$(DOUBLE_COLUMN_LEF) VIBURNUM_DOUBLE_COLUMN_SLOW=$(DOUBLE_COLUMN_LIB_SLOW) \
	VIBURNUM_DOUBLE_COLUMN_FAST=$(DOUBLE_COLUMN_LIB_FAST) \
	VIBURNUM_ANALOG_PAD_LIB=$(VIBURNUM_ANALOG_PAD_LIB) FLOW_HOOKS=$(FLOW_HOOKS)

.PHONY: viburnum-views viburnum-synth viburnum-floorplan viburnum-pdn viburnum-place viburnum-cts viburnum-grt \
	viburnum-route viburnum-lanes viburnum-timing viburnum-gds viburnum-picture viburnum-check
viburnum-views: $(DOUBLE_COLUMN_LEF) $(DOUBLE_COLUMN_LIB_SLOW) $(DOUBLE_COLUMN_LIB_FAST) $(VIBURNUM_ANALOG_PAD_LIB) $(VIBURNUM_PAD_LIBS)
viburnum-synth: $(VIBURNUM_BUILD)/synth/viburnum.v
viburnum-floorplan: $(VIBURNUM_BUILD)/floorplan.odb
viburnum-pdn: $(VIBURNUM_BUILD)/pdn.odb
viburnum-place: $(VIBURNUM_BUILD)/place.odb
viburnum-cts: $(VIBURNUM_BUILD)/cts.odb
viburnum-grt: $(VIBURNUM_BUILD)/grt.odb
viburnum-route: $(VIBURNUM_BUILD)/route.odb
viburnum-eco: $(VIBURNUM_BUILD)/eco.odb
viburnum-gds: $(VIBURNUM_BUILD)/viburnum.gds
viburnum-picture: $(VIBURNUM_BUILD)/layout.png
viburnum-lanes: $(VIBURNUM_BUILD)/reports/$(VIBURNUM_LANE_STAGE).lanes.txt
viburnum-check: $(VIBURNUM_BUILD)/reports/floorplan_check.txt

# VIEWS
$(VIBURNUM_BUILD)/views/double_column.lef: flow/viburnum/placeholder.tcl rtl/double_column.sv
	tclsh flow/viburnum/placeholder.tcl rtl/double_column.sv $(VIBURNUM_BUILD)/views

$(VIBURNUM_BUILD)/views/double_column_slow.lib $(VIBURNUM_BUILD)/views/double_column_fast.lib: $(VIBURNUM_BUILD)/views/double_column.lef ;

# The stand-in's layout is its abstract: pins and blockages, no devices.
$(VIBURNUM_BUILD)/views/double_column.gds: $(VIBURNUM_BUILD)/views/double_column.lef scripts/frontend_gds.py
	python3 scripts/frontend_gds.py $< $@ --macro double_column --layer-map $(VIBURNUM_LAYER_MAP)

$(VIBURNUM_ANALOG_PAD_LIB) $(VIBURNUM_PAD_LIBS) &: flow/viburnum/analog_pad_view.tcl
	tclsh flow/viburnum/analog_pad_view.tcl $(VIBURNUM_BUILD)/views $(VIBURNUM_KIT_PAD_LIBS)

# SYNTHESIS
# The double column is a hardened partition, so synthesis takes it from its
# Liberty as a box.
$(VIBURNUM_BUILD)/synth/viburnum.v: $(VIBURNUM_RTL) constraints/viburnum_func_160.sdc $(DOUBLE_COLUMN_LIB_SLOW) $(VIBURNUM_ANALOG_PAD_LIB) $(VIBURNUM_PAD_LIBS)
	mkdir -p $(VIBURNUM_BUILD)/synth
	SYNTH_TOP=viburnum SYNTH_OUT=$(VIBURNUM_BUILD)/synth SYNTH_RTL="$(VIBURNUM_RTL)" \
	SYNTH_LIBERTY="$(VIBURNUM_SYNTH_LIBERTY)" SYNTH_LEF=$(VIBURNUM_PLATFORM)/lef/sg13g2_tech.lef \
	SYNTH_DONT_USE="$(VIBURNUM_DONT_USE)" SYNTH_BLACKBOX=double_column \
	SYNTH_SDC=constraints/viburnum_func_160.sdc \
	$(SYNTH) > $(VIBURNUM_BUILD)/synth/synth.log 2>&1 || (tail -20 $(VIBURNUM_BUILD)/synth/synth.log; exit 1)
	$(SYNTH_SUMMARY) $(VIBURNUM_BUILD)/synth/synth.log

# LAYOUT
$(VIBURNUM_BUILD)/floorplan.odb: $(VIBURNUM_BUILD)/synth/viburnum.v $(DOUBLE_COLUMN_LEF) $(DOUBLE_COLUMN_LIB_FAST) $(VIBURNUM_PAD_LIBS) constraints/viburnum_func_160.sdc \
		flow/viburnum/setup.tcl flow/viburnum/floorplan.tcl flow/viburnum/scan.tcl flow/viburnum/regions.tcl
	mkdir -p $(VIBURNUM_BUILD)/logs
	$(VIBURNUM_STAGE_ENV) $(PNR) -log $(VIBURNUM_BUILD)/logs/floorplan.log flow/viburnum/floorplan.tcl

$(VIBURNUM_BUILD)/pdn.odb: $(VIBURNUM_BUILD)/floorplan.odb flow/viburnum/pdn.tcl
	$(VIBURNUM_STAGE_ENV) $(PNR) -log $(VIBURNUM_BUILD)/logs/pdn.log flow/viburnum/pdn.tcl

$(VIBURNUM_BUILD)/place.odb: $(VIBURNUM_BUILD)/pdn.odb flow/viburnum/place.tcl flow/viburnum/scan.tcl flow/viburnum/regions.tcl
	$(VIBURNUM_STAGE_ENV) $(PNR) -log $(VIBURNUM_BUILD)/logs/place.log flow/viburnum/place.tcl

$(VIBURNUM_BUILD)/cts.odb: $(VIBURNUM_BUILD)/place.odb flow/viburnum/cts.tcl flow/viburnum/clock_tree.tcl \
		flow/viburnum/regions.tcl constraints/viburnum_shift.sdc
	$(VIBURNUM_STAGE_ENV) $(PNR) -log $(VIBURNUM_BUILD)/logs/cts.log flow/viburnum/cts.tcl

$(VIBURNUM_BUILD)/grt.odb: $(VIBURNUM_BUILD)/cts.odb flow/viburnum/global_route.tcl flow/viburnum/clock_tree.tcl
	$(VIBURNUM_STAGE_ENV) $(PNR) -log $(VIBURNUM_BUILD)/logs/grt.log flow/viburnum/global_route.tcl

$(VIBURNUM_BUILD)/route.odb: $(VIBURNUM_BUILD)/grt.odb flow/viburnum/route.tcl flow/viburnum/clock_tree.tcl
	$(VIBURNUM_STAGE_ENV) $(PNR) -log $(VIBURNUM_BUILD)/logs/route.log flow/viburnum/route.tcl

# ECO
# Repairs of the misses that remain on the routed database with its extracted wires.
$(VIBURNUM_BUILD)/eco.odb: $(VIBURNUM_BUILD)/route.odb flow/viburnum/eco.tcl flow/viburnum/clock_tree.tcl
	$(VIBURNUM_STAGE_ENV) $(PNR) -log $(VIBURNUM_BUILD)/logs/eco.log flow/viburnum/eco.tcl

# TIMING
# Setup at slow and hold at fast by clock and mode, for each saved stage.
VIBURNUM_TIMING_STAGES ?= place cts grt route
viburnum-timing: $(foreach stage,$(VIBURNUM_TIMING_STAGES),$(VIBURNUM_BUILD)/$(stage).odb)
	for stage in $(VIBURNUM_TIMING_STAGES); do \
		$(VIBURNUM_STAGE_ENV) VIBURNUM_STAGE=$$stage $(PNR) -log $(VIBURNUM_BUILD)/logs/timing.$$stage.log \
			scripts/viburnum_timing.tcl > /dev/null || exit 1; \
		cat $(VIBURNUM_BUILD)/reports/$$stage.timing.txt; \
	done

# GDS
# The DEF after the ECO stage is streamed with every cell's own layout and the bond pads, then the kit's scripts add the
# seal ring in the outer 70 um and the metal fill. The kit's Activ and poly fill runs for half an hour and
# more on a die of this size, so the project's own script adds those, with Metal4 over the matrix.
VIBURNUM_LAYER_MAP = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
VIBURNUM_KIT_SCRIPTS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts
VIBURNUM_KLAYOUT = PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz
VIBURNUM_LEFS = $(VIBURNUM_PLATFORM)/lef/sg13g2_tech.lef $(VIBURNUM_PLATFORM)/lef/sg13g2_stdcell.lef \
	$(VIBURNUM_PLATFORM)/lef/sg13g2_io.lef $(VIBURNUM_KIT)/sg13g2_sram/lef/$(VIBURNUM_SRAM).lef $(DOUBLE_COLUMN_LEF)
VIBURNUM_CELL_GDS = $(VIBURNUM_PLATFORM)/gds/sg13g2_stdcell.gds $(VIBURNUM_PLATFORM)/gds/sg13g2_io.gds \
	$(VIBURNUM_KIT)/sg13g2_sram/gds/$(VIBURNUM_SRAM).gds $(DOUBLE_COLUMN_GDS)
VIBURNUM_BOND_PAD = $(VIBURNUM_PLATFORM)/gds/bondpad_70x70.gds

$(VIBURNUM_BUILD)/viburnum.gds: $(VIBURNUM_BUILD)/eco.odb $(DOUBLE_COLUMN_GDS) flow/viburnum/gds.py flow/viburnum/fill.py
	python3 flow/viburnum/gds.py $(VIBURNUM_BUILD)/eco.def $(VIBURNUM_BUILD)/viburnum_cells.gds --top viburnum \
		--tech $(VIBURNUM_PLATFORM)/sg13g2.lyt --layer-map $(VIBURNUM_LAYER_MAP) --lef $(VIBURNUM_LEFS) \
		--cells $(VIBURNUM_CELL_GDS) --bond-pad $(VIBURNUM_BOND_PAD) > $(VIBURNUM_BUILD)/logs/stream.log 2>&1 \
		|| { tail -5 $(VIBURNUM_BUILD)/logs/stream.log; exit 1; }
	die=$$(awk '/^DIEAREA/ { print $$7 / 1000; exit }' $(VIBURNUM_BUILD)/eco.def); \
	$(VIBURNUM_KLAYOUT) -r $(VIBURNUM_KIT_SCRIPTS)/sealring.py -rd width=$$die -rd height=$$die \
		-rd input=$(VIBURNUM_BUILD)/viburnum_cells.gds -rd output=$(VIBURNUM_BUILD)/viburnum_sealed.gds \
		> $(VIBURNUM_BUILD)/logs/sealring.log 2>&1 || { tail -5 $(VIBURNUM_BUILD)/logs/sealring.log; exit 1; }
	$(VIBURNUM_KLAYOUT) -r $(VIBURNUM_KIT_SCRIPTS)/filler.py -rd output_file=$(VIBURNUM_BUILD)/viburnum_metal_fill.gds \
		-rd no_activ $(VIBURNUM_BUILD)/viburnum_sealed.gds > $(VIBURNUM_BUILD)/logs/filler.log 2>&1 \
		|| { tail -5 $(VIBURNUM_BUILD)/logs/filler.log; exit 1; }
	python3 flow/viburnum/fill.py $(VIBURNUM_BUILD)/viburnum_metal_fill.gds $@ --top viburnum --partition double_column \
		> $(VIBURNUM_BUILD)/logs/fill.log 2>&1 || { tail -5 $(VIBURNUM_BUILD)/logs/fill.log; rm -f $@; exit 1; }
	cat $(VIBURNUM_BUILD)/logs/fill.log

# PICTURE
$(VIBURNUM_BUILD)/layout.png: $(VIBURNUM_BUILD)/eco.odb flow/common/picture.tcl
	FLOW_DEF=$(VIBURNUM_BUILD)/eco.def FLOW_PICTURE=$@ FLOW_PICTURE_WIDTH=800 FLOW_LEFS="$(VIBURNUM_LEFS)" \
		$(VIEW) flow/common/picture.tcl > $(VIBURNUM_BUILD)/logs/picture.log 2>&1 \
		|| { tail -5 $(VIBURNUM_BUILD)/logs/picture.log; exit 1; }

# LANE WINDOW
# The forwarded clock is judged with one corner loaded a session.
$(VIBURNUM_BUILD)/reports/$(VIBURNUM_LANE_STAGE).lanes.txt: $(VIBURNUM_BUILD)/$(VIBURNUM_LANE_STAGE).odb scripts/viburnum_lanes.tcl
	for corner in slow fast; do \
		$(VIBURNUM_STAGE_ENV) VIBURNUM_STAGE=$(VIBURNUM_LANE_STAGE) VIBURNUM_CORNER=$$corner \
		$(PNR) -log $(VIBURNUM_BUILD)/logs/lanes.$$corner.log scripts/viburnum_lanes.tcl > /dev/null || exit 1; \
	done
	cat $(VIBURNUM_BUILD)/reports/$(VIBURNUM_LANE_STAGE).lanes.slow.txt $(VIBURNUM_BUILD)/reports/$(VIBURNUM_LANE_STAGE).lanes.fast.txt > $@
	cat $@

# FLOORPLAN CHECK
# Utilization is counted flat, so the check first takes the area of the cells
# and front ends in the double column's placed database.
DOUBLE_COLUMN_DB ?= $(BUILD)/double_column/place.odb
VIBURNUM_CHECK_ENV = $(VIBURNUM_STAGE_ENV) VIBURNUM_COLUMN_AREA=$(VIBURNUM_BUILD)/reports/column_area.txt
$(VIBURNUM_BUILD)/reports/floorplan_check.txt: $(VIBURNUM_BUILD)/place.odb scripts/viburnum_floorplan_check.tcl
	mkdir -p $(VIBURNUM_BUILD)/reports
	rm -f $(VIBURNUM_BUILD)/reports/column_area.txt
	if [ -f $(DOUBLE_COLUMN_DB) ]; then \
		$(VIBURNUM_CHECK_ENV) VIBURNUM_CHECK_STAGE=column VIBURNUM_CHECK_DB=$(DOUBLE_COLUMN_DB) \
		$(PNR) -log $(VIBURNUM_BUILD)/reports/column_area.log scripts/viburnum_floorplan_check.tcl; fi
	$(VIBURNUM_CHECK_ENV) VIBURNUM_CHECK_STAGE=top VIBURNUM_CHECK_DB=$(VIBURNUM_BUILD)/place.odb \
		$(PNR) -log $@.log scripts/viburnum_floorplan_check.tcl
	grep "CHECK" $@.log > $@

# The floorplan check must fail on a bias net with a buffer in it.
.PHONY: viburnum-check-bad
viburnum-check-bad: $(VIBURNUM_BUILD)/place.odb
	! $(VIBURNUM_CHECK_ENV) VIBURNUM_CHECK_STAGE=top VIBURNUM_CHECK_DB=$(VIBURNUM_BUILD)/place.odb \
		VIBURNUM_CHECK_EDIT=tests/cases/viburnum_buffered_bias.tcl \
		$(PNR) -log $(VIBURNUM_BUILD)/reports/floorplan_check_bad.log scripts/viburnum_floorplan_check.tcl > /dev/null
	grep -h "^CHECK FAIL biases" $(VIBURNUM_BUILD)/reports/floorplan_check_bad.log
