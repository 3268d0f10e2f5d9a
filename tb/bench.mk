# CHIP TESTBENCH
# Each run starts from the project root, with the core clock period last, as
# sign-off runs it. A run passes when it ends on BENCH PASS with no failure.

BENCH_DIR = $(BUILD)/tb
BENCH_TOP = viburnum_tb
BENCH_SEED ?= 1
BENCH_PERIOD_NS = 7.142
BENCH_RUNS = workload full_frame resets_core resets_readout back_pressure spi config counters single_hit parity hold_edge merge

KIT_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref
BENCH_KIT = $(KIT_REF)/sg13g2_io/verilog/sg13g2_io.v \
	$(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

# The front-end stub is replaced by its model.
BENCH_RTL = rtl/viburnum_pkg.sv $(filter-out rtl/viburnum_pkg.sv rtl/pixel_frontend.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_MODELS = tb/pixel_frontend_model.sv tb/sram_model.sv
BENCH_SOURCES = tb/tb_pkg.sv $(BENCH_RTL) $(BENCH_KIT) $(BENCH_MODELS) \
	tb/scoreboard_pkg.sv tb/reference_model.sv tb/lane_monitor.sv tb/viburnum_tb.sv

# SRAM MODEL
# BENCH_SRAM=pdk builds the bench in a folder of its own with the PDK's model of the macro,
# under a wrapper that keeps the write log and the read-path damage.
BENCH_SRAM ?= project
KIT_SRAM = $(KIT_REF)/sg13g2_sram/verilog
KIT_SRAM_MACRO = RM_IHPSG13_2P_256x32_c2_bm_bist

ifeq ($(BENCH_SRAM),pdk)
BENCH_DIR = $(BUILD)/tb_sram_pdk
BENCH_MODELS = tb/pixel_frontend_model.sv $(BENCH_DIR)/sram/$(KIT_SRAM_MACRO)_kit.v \
	$(KIT_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v tb/sram_pdk_wrapper.sv

# FUNCTIONAL leaves out the kit's specify block. In a zero-delay run every input of the macro
# changes in the time step of its clock edge, so the simulator flags the block's 1 ns hold
# checks at every access. Verilator ignores the block and gives the same results either way.
BENCH_DEFINES = +define+FUNCTIONAL

# The design instantiates the macro by the kit's name, which the wrapper takes, so the kit's
# module is renamed in a copy. The grep fails the build if the kit's file no longer matches.
$(BENCH_DIR)/sram/$(KIT_SRAM_MACRO)_kit.v: $(KIT_SRAM)/$(KIT_SRAM_MACRO).v
	mkdir -p $(@D)
	sed 's/^module $(KIT_SRAM_MACRO) (/module $(KIT_SRAM_MACRO)_kit (/' $< > $@.tmp
	grep -q '^module $(KIT_SRAM_MACRO)_kit ($$' $@.tmp
	mv $@.tmp $@
else ifneq ($(BENCH_SRAM),project)
$(error BENCH_SRAM is project or pdk, not $(BENCH_SRAM))
endif

# A run passes on a zero exit with BENCH PASS and no failure line. The simulator reports an assertion
# as an ERROR line and Verilator as %Error, so both are read.
BENCH_CHECK = test $$status -eq 0 && grep -q '^BENCH PASS$$' $$log && \
	! grep -q -i -e 'BENCH FAIL' -e '%Error' -e '^ERROR' -e 'assertion failed' $$log

.PHONY: bench bench-verilator bench-random

$(BENCH_DIR)/files.f: $(BENCH_SOURCES)
	mkdir -p $(@D)
	printf '%s\n' $(BENCH_DEFINES) $(BENCH_SOURCES) > $@

# SIMULATOR
# SIM_BENCH comes from tools/tools.mk: $(call SIM_BENCH,FILE_LIST,TOP,SEED,PLUSARGS).
# Every run goes at both core clock grades' periods, since a simulator that rounds the period (as the
# project's simulator did before the testbench set its own timescale) shows only at 6.25 ns.
# BENCH_FILES, BENCH_LOGS, BENCH_RUNS and BENCH_PERIODS pick another build, log folder, runs or periods.
# A failed run shows its first failures and its last, where a run's own closing checks stand.
BENCH_PERIODS ?= 7.142 6.25
BENCH_FILES ?= $(BENCH_DIR)/files.f
BENCH_LOGS ?= $(BENCH_DIR)

bench: $(BENCH_FILES)
	@mkdir -p $(BENCH_LOGS)
	@passed=0; failed=0; \
	for period in $(BENCH_PERIODS); do \
	  for run in $(BENCH_RUNS); do \
	    log=$(BENCH_LOGS)/$$run-$$period.log; start=$$(date +%s.%N); \
	    $(call SIM_BENCH,$(BENCH_FILES),$(BENCH_TOP),$(BENCH_SEED),+test=$$run +period_ns=$$period) >$$log 2>&1; status=$$?; \
	    seconds=$$(printf '%.1f' $$(echo "$$(date +%s.%N) - $$start" | bc)); \
	    if $(BENCH_CHECK); then passed=$$((passed + 1)); echo "$$run at $$period ns: pass ($$seconds s)"; \
	    else failed=$$((failed + 1)); echo "FAIL $$run at $$period ns ($$seconds s), see $$log"; \
	      { grep -m 3 'BENCH FAIL' $$log; grep 'BENCH FAIL' $$log | tail -n 2; } | awk '!seen[$$0]++'; fi; \
	  done; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

# VERILATOR, AS SIGN-OFF BUILDS THE BENCH
VERILATOR ?= verilator
BENCH_VERILATOR = $(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	-Wno-SPECIFYIGN -Wno-ZERODLY --top-module $(BENCH_TOP) -j $(THREADS)

$(BENCH_DIR)/verilator/bench: $(BENCH_DIR)/files.f
	$(BENCH_VERILATOR) --Mdir $(BENCH_DIR)/verilator -o bench -f $<

# Random start states stand in for the gate-level runs: three seeds and all ones.
$(BENCH_DIR)/random/bench: $(BENCH_DIR)/files.f
	$(BENCH_VERILATOR) --x-assign unique --x-initial unique --Mdir $(BENCH_DIR)/random -o bench -f $<

bench-verilator: $(BENCH_DIR)/verilator/bench
	@passed=0; failed=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_DIR)/verilator-$$run.log; start=$$(date +%s.%N); \
	  $< +test=$$run +period_ns=$(BENCH_PERIOD_NS) >$$log 2>&1; status=$$?; \
	  seconds=$$(printf '%.1f' $$(echo "$$(date +%s.%N) - $$start" | bc)); \
	  if $(BENCH_CHECK); then passed=$$((passed + 1)); echo "$$run: pass ($$seconds s)"; \
	  else failed=$$((failed + 1)); echo "$$run: FAIL ($$seconds s), see $$log"; grep -m 3 'BENCH FAIL' $$log; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

bench-random: $(BENCH_DIR)/random/bench
	@passed=0; failed=0; \
	for start in "2 1" "2 2" "2 3" "1 4"; do \
	  set -- $$start; \
	  for run in $(BENCH_RUNS); do \
	    log=$(BENCH_DIR)/random-$$1-$$2-$$run.log; \
	    $< +verilator+rand+reset+$$1 +verilator+seed+$$2 +seed=$$2 +test=$$run +period_ns=$(BENCH_PERIOD_NS) >$$log 2>&1; status=$$?; \
	    if $(BENCH_CHECK); then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "$$run from start $$1 $$2: FAIL, see $$log"; grep -m 3 'BENCH FAIL' $$log; fi; \
	  done; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0
