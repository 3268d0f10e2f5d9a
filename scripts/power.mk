# POWER
# The breakdown reads the sign-off's power check of both levels from POWER_FROM, a build folder.
POWER = $(BUILD)/checks/power
POWER_FROM ?= $(BUILD)
POWER_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
POWER_LEFS = --lef $(POWER_KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef --lef $(POWER_KIT)/sg13g2_io/lef/sg13g2_io.lef

.PHONY: power-breakdown power-breakdown-160 next-state-activity case-power-breakdown

power-breakdown:
	@mkdir -p $(POWER)
	python3 scripts/power_breakdown.py $(POWER_FROM) $(POWER_LEFS) --out $(POWER)/breakdown.rst \
		--command "make power-breakdown POWER_FROM=$(POWER_FROM)"

# The 160 MHz grade's runs of the same layout.
power-breakdown-160:
	@mkdir -p $(POWER)
	python3 scripts/power_breakdown.py $(POWER_FROM) $(POWER_LEFS) --grade _160 --out $(POWER)/breakdown_160.rst \
		--command "make power-breakdown-160 POWER_FROM=$(POWER_FROM)"

# NEXT-STATE ACTIVITY
# The workload run of the chip testbench, built and seeded as sign-off runs it, dumped to a waveform.
# The top's registers are the flops of the synthesized netlist.
NEXT_STATE = $(POWER)/next_state
NEXT_STATE_NETLIST ?= $(POWER_FROM)/viburnum/synth/viburnum.v
NEXT_STATE_DUMP = $(NEXT_STATE)/workload.vcd

# A pixel with a gate_enable has its own clock gate, whose open cycles are counted too.
PIXEL_GATE ?= $(if $(shell grep -w gate_enable rtl/pixel.sv),yes,no)

$(NEXT_STATE)/files.f: $(BENCH_SOURCES) scripts/activity/next_state_dump.sv
	mkdir -p $(@D)
	printf '%s\n' $(BENCH_DEFINES) $(BENCH_SOURCES) scripts/activity/next_state_dump.sv > $@

$(NEXT_STATE)/obj/bench: $(NEXT_STATE)/files.f
	$(BENCH_VERILATOR) --trace --Mdir $(NEXT_STATE)/obj -o bench -f $<

$(NEXT_STATE_DUMP): $(NEXT_STATE)/obj/bench
	log=$(NEXT_STATE)/workload.log; \
	$< +verilator+seed+$(BENCH_SEED) +test=workload +period_ns=$(BENCH_PERIOD_NS) +dump=$@ > $$log 2>&1; status=$$?; \
	$(BENCH_CHECK) || (tail -20 $$log; echo "FAIL next-state activity: the workload run failed"; exit 1)

next-state-activity: $(NEXT_STATE_DUMP)
	python3 scripts/next_state.py --vcd $< --netlist $(NEXT_STATE_NETLIST) --gate $(PIXEL_GATE) \
		--out $(POWER)/next_state.rst --command "make next-state-activity POWER_FROM=$(POWER_FROM)"

# BAD INPUT
# The double column's table leaves out its front end's 0.030 mW, which its report counts.
check-cases: case-power-breakdown

case-power-breakdown:
	$(call expect_failure,power_breakdown,python3 scripts/power_breakdown.py tests/cases/power_breakdown $(POWER_LEFS) \
		--out $(CASES)/power_breakdown.rst,the instances add up to 0.035 mW)
