# RELEASED TESTBENCH ON THE ECO'D NETLIST
# Release 1.2.1's testbench as it stands in tb/, run by make bench on the routed netlist of the ECO stage
# and the double column's netlist of the stage that its views come from. The testbench's models stand
# in for the front ends and the SRAMs, the kit's models for the cells and pads.
ECO1_NETLIST = $(ECO1_BUILD)/eco.v
ECO1_NETLIST_COLUMN = $(DC_BUILD)/$(DC_VIEW_STAGE).v
ECO1_NETLIST_BENCH = $(ECO1_BENCH_DIR)/netlist

# The simulator's gate-level options are what its netlist command adds to its RTL command. They head
# the file list, so that make bench keeps its own command line.
ECO1_GATE_OPTIONS = $(filter-out $(SIM_RTL),$(SIM_GATES))

eco1_netlist_sources = $(ECO1_GATE_OPTIONS) tb/tb_pkg.sv $(1) $(ECO1_NETLIST_COLUMN) $(BENCH_KIT) \
	tb/pixel_frontend_model.sv tb/sram_model.sv tb/scoreboard_pkg.sv tb/reference_model.sv tb/lane_monitor.sv \
	tb/viburnum_tb.sv

.PHONY: eco1-bench-netlist eco1-netlists case-eco1-bench-netlist

# The netlists are read as they stand, so that this never starts a stage of the flow (make eco1-eco
# and double_column-final write them).
eco1-netlists:
	@for netlist in $(ECO1_NETLIST) $(ECO1_NETLIST_COLUMN); do \
		test -f $$netlist || { echo "FAIL eco1 netlist bench: $$netlist is missing"; exit 1; }; \
		echo "netlist $$netlist of $$(date -r $$netlist '+%Y-%m-%d %H:%M')"; \
	done

$(ECO1_NETLIST_BENCH)/files.f: tools/tools.mk tests/bench/eco1_netlist.mk
	mkdir -p $(@D)
	printf '%s\n' $(call eco1_netlist_sources,$(ECO1_NETLIST)) > $@

eco1-bench-netlist: $(ECO1_NETLIST_BENCH)/files.f | eco1-netlists
	$(MAKE) --no-print-directory bench BENCH_FILES=$< BENCH_LOGS=$(ECO1_NETLIST_BENCH)

# FAULT CASE
# The readout copy of mask bit 0 loads a constant 1, so the drain leaves buffer 0 out from the first
# readout edge after reset while its end of column still writes it. The register is found by its
# instance name, because the ECO stage renames nets at every run.
ECO1_NETLIST_CASE = $(CASES)/eco1_bench_netlist
ECO1_NETLIST_CASE_RUN = single_hit
ECO1_NETLIST_CASE_TEXT = frame 0 with 1 hits never reached the lanes

case-eco1-bench-netlist: eco1-netlists
	rm -rf $(ECO1_NETLIST_CASE)
	mkdir -p $(ECO1_NETLIST_CASE)
	sed "/^ sg13g2_[a-z0-9_]* .u_core\.u_mask_control\.readout_mask\[0\]/,/;/ s/\.D([^)]*)/.D(1'b1)/" \
		$(ECO1_NETLIST) > $(ECO1_NETLIST_CASE)/eco.v
	test $$(diff $(ECO1_NETLIST) $(ECO1_NETLIST_CASE)/eco.v | grep -c '^>') -eq 1
	printf '%s\n' $(call eco1_netlist_sources,$(ECO1_NETLIST_CASE)/eco.v) > $(ECO1_NETLIST_CASE)/files.f
	$(call expect_failure,eco1_bench_netlist_140,$(MAKE) --no-print-directory bench BENCH_FILES=$(ECO1_NETLIST_CASE)/files.f \
		BENCH_LOGS=$(ECO1_NETLIST_CASE) BENCH_RUNS=$(ECO1_NETLIST_CASE_RUN) BENCH_PERIODS=7.142,$(ECO1_NETLIST_CASE_TEXT))
	$(call expect_failure,eco1_bench_netlist_160,$(MAKE) --no-print-directory bench BENCH_FILES=$(ECO1_NETLIST_CASE)/files.f \
		BENCH_LOGS=$(ECO1_NETLIST_CASE) BENCH_RUNS=$(ECO1_NETLIST_CASE_RUN) BENCH_PERIODS=6.25,$(ECO1_NETLIST_CASE_TEXT))

check-cases: case-eco1-bench-netlist
