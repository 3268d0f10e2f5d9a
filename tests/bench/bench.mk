# DOUBLE COLUMN TESTBENCH
# The double column alone with the front-end model, the extra bench that sign-off runs on it. It
# reuses the kit paths, the period and the pass rule of the chip testbench in tb/bench.mk.

COLUMN_BENCH_DIR = $(BUILD)/tb_column
COLUMN_BENCH_TOP = double_column_tot_tb
COLUMN_BENCH_RTL = rtl/viburnum_pkg.sv rtl/sync_cell.sv rtl/clock_gate.sv rtl/pixel.sv rtl/superpixel.sv \
	rtl/column_arbiter.sv rtl/double_column.sv
COLUMN_BENCH_SOURCES = tb/tb_pkg.sv $(COLUMN_BENCH_RTL) \
	$(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	tb/pixel_frontend_model.sv tests/bench/double_column_tot_tb.sv

COLUMN_BENCH_FILES ?= $(COLUMN_BENCH_DIR)/files.f
COLUMN_BENCH_LOG ?= $(COLUMN_BENCH_DIR)/tot.log

.PHONY: bench-column bench-column-verilator case-bench-column-tot

$(COLUMN_BENCH_DIR)/files.f: $(COLUMN_BENCH_SOURCES)
	mkdir -p $(@D)
	printf '%s\n' $(COLUMN_BENCH_SOURCES) > $@

# SIMULATOR
bench-column: $(COLUMN_BENCH_FILES)
	@mkdir -p $(dir $(COLUMN_BENCH_LOG))
	@log=$(COLUMN_BENCH_LOG); start=$$(date +%s.%N); \
	$(call SIM_BENCH,$(COLUMN_BENCH_FILES),$(COLUMN_BENCH_TOP),1,+test=all +period_ns=$(BENCH_PERIOD_NS)) >$$log 2>&1; status=$$?; \
	seconds=$$(printf '%.1f' $$(echo "$$(date +%s.%N) - $$start" | bc)); \
	if $(BENCH_CHECK); then echo "$(COLUMN_BENCH_TOP): pass ($$seconds s)"; \
	else echo "FAIL $(COLUMN_BENCH_TOP) ($$seconds s), see $$log"; grep -m 5 -e 'BENCH FAIL' -e '^ERROR' $$log; exit 1; fi

# VERILATOR, AS SIGN-OFF BUILDS THE BENCH
$(COLUMN_BENCH_DIR)/verilator/bench: $(COLUMN_BENCH_DIR)/files.f
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-ZERODLY \
		--top-module $(COLUMN_BENCH_TOP) -j $(THREADS) --Mdir $(COLUMN_BENCH_DIR)/verilator -o bench -f $< \
		> $(COLUMN_BENCH_DIR)/verilator-build.log 2>&1 || { tail -20 $(COLUMN_BENCH_DIR)/verilator-build.log; exit 1; }

bench-column-verilator: $(COLUMN_BENCH_DIR)/verilator/bench
	@log=$(COLUMN_BENCH_DIR)/verilator-tot.log; \
	$< +test=all +period_ns=$(BENCH_PERIOD_NS) >$$log 2>&1; status=$$?; \
	if $(BENCH_CHECK); then echo "$(COLUMN_BENCH_TOP) in Verilator: pass"; \
	else echo "FAIL $(COLUMN_BENCH_TOP) in Verilator, see $$log"; grep -m 5 -e 'BENCH FAIL' -e '%Error' $$log; exit 1; fi

# TOT RELEASE CASE
# A pixel whose counter gate stays shut as the discriminator falls after TOA has saturated, so that
# tot_active stays set and a second pulse in the frame counts TOT again. Its assertions are taken
# out, as in the sign-off's mutant runs, so that the bench's own hit check has to stop it.
COLUMN_CASE = $(COLUMN_BENCH_DIR)/tot_release
case-bench-column-tot: $(COLUMN_BENCH_DIR)/files.f
	@mkdir -p $(COLUMN_CASE)
	sed -e 's/assign tot_release = tot_active & ~disc_sync;/assign tot_release = tot_active \& disc_sync;/' \
		-e '/^  gate_covers_change: assert/,/^    rst_n && gate_enable |-> record | hit | tot_active);$$/d' \
		rtl/pixel.sv > $(COLUMN_CASE)/pixel.sv
	grep -q '^  assign tot_release = tot_active & disc_sync;$$' $(COLUMN_CASE)/pixel.sv
	! grep -q 'assert property' $(COLUMN_CASE)/pixel.sv
	sed 's#^rtl/pixel.sv$$#$(COLUMN_CASE)/pixel.sv#' $< > $(COLUMN_CASE)/files.f
	! cmp -s $< $(COLUMN_CASE)/files.f
	$(call expect_failure,bench_column_tot,$(MAKE) --no-print-directory bench-column \
		COLUMN_BENCH_FILES=$(COLUMN_CASE)/files.f COLUMN_BENCH_LOG=$(COLUMN_CASE)/tot.log,\
		expected pixel 6 toa 255 tot 4)

check-cases: case-bench-column-tot

# CHIP TOT TESTBENCH
# The chip with a long pulse and a second one in the same frame on every pixel, the extra bench
# that sign-off runs on the top. It builds as the chip testbench does, with the project's SRAM model.
CHIP_BENCH_DIR = $(BUILD)/tb_chip
CHIP_BENCH_TOP = viburnum_tot_tb
CHIP_BENCH_SOURCES = tb/tb_pkg.sv $(BENCH_RTL) $(BENCH_KIT) tb/pixel_frontend_model.sv tb/sram_model.sv \
	tb/scoreboard_pkg.sv tb/lane_monitor.sv tests/bench/viburnum_tot_tb.sv

CHIP_BENCH_FILES ?= $(CHIP_BENCH_DIR)/files.f
CHIP_BENCH_LOG ?= $(CHIP_BENCH_DIR)/tot.log

.PHONY: bench-chip-tot bench-chip-tot-verilator case-bench-chip-tot

$(CHIP_BENCH_DIR)/files.f: $(CHIP_BENCH_SOURCES)
	mkdir -p $(@D)
	printf '%s\n' $(CHIP_BENCH_SOURCES) > $@

# SIMULATOR
bench-chip-tot: $(CHIP_BENCH_FILES)
	@mkdir -p $(dir $(CHIP_BENCH_LOG))
	@log=$(CHIP_BENCH_LOG); start=$$(date +%s.%N); \
	$(call SIM_BENCH,$(CHIP_BENCH_FILES),$(CHIP_BENCH_TOP),1,+test=long_pulse +period_ns=$(BENCH_PERIOD_NS)) >$$log 2>&1; status=$$?; \
	seconds=$$(printf '%.1f' $$(echo "$$(date +%s.%N) - $$start" | bc)); \
	if $(BENCH_CHECK); then echo "$(CHIP_BENCH_TOP): pass ($$seconds s)"; \
	else echo "FAIL $(CHIP_BENCH_TOP) ($$seconds s), see $$log"; grep -m 5 -e 'BENCH FAIL' -e '^ERROR' $$log; exit 1; fi

# VERILATOR, AS SIGN-OFF BUILDS THE BENCH
$(CHIP_BENCH_DIR)/verilator/bench: $(CHIP_BENCH_DIR)/files.f
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-ZERODLY \
		--top-module $(CHIP_BENCH_TOP) -j $(THREADS) --Mdir $(CHIP_BENCH_DIR)/verilator -o bench -f $< \
		> $(CHIP_BENCH_DIR)/verilator-build.log 2>&1 || { tail -20 $(CHIP_BENCH_DIR)/verilator-build.log; exit 1; }

bench-chip-tot-verilator: $(CHIP_BENCH_DIR)/verilator/bench
	@log=$(CHIP_BENCH_DIR)/verilator-tot.log; start=$$(date +%s.%N); \
	$< +test=long_pulse +period_ns=$(BENCH_PERIOD_NS) >$$log 2>&1; status=$$?; \
	seconds=$$(printf '%.1f' $$(echo "$$(date +%s.%N) - $$start" | bc)); \
	if $(BENCH_CHECK); then echo "$(CHIP_BENCH_TOP) in Verilator: pass ($$seconds s)"; \
	else echo "FAIL $(CHIP_BENCH_TOP) in Verilator, see $$log"; grep -m 5 -e 'BENCH FAIL' -e '%Error' $$log; exit 1; fi

# TOT RELEASE CASE
# Every pixel without tot_release, as the top's mutant draw has it in two pixels, and without the
# assertions that would stop it, so that the lanes alone have to show the second pulse's ticks.
CHIP_CASE = $(CHIP_BENCH_DIR)/tot_release
case-bench-chip-tot: $(CHIP_BENCH_DIR)/files.f
	@mkdir -p $(CHIP_CASE)
	sed -e 's/assign tot_release = tot_active & ~disc_sync;/assign tot_release = 1'"'"'b0;/' \
		-e '/^  gate_covers_change: assert/,/^    rst_n && gate_enable |-> record | hit | tot_active);$$/d' \
		rtl/pixel.sv > $(CHIP_CASE)/pixel.sv
	grep -q "^  assign tot_release = 1'b0;$$" $(CHIP_CASE)/pixel.sv
	! grep -q 'assert property' $(CHIP_CASE)/pixel.sv
	sed 's#^rtl/pixel.sv$$#$(CHIP_CASE)/pixel.sv#' $< > $(CHIP_CASE)/files.f
	! cmp -s $< $(CHIP_CASE)/files.f
	$(call expect_failure,bench_chip_tot,$(MAKE) --no-print-directory bench-chip-tot \
		CHIP_BENCH_FILES=$(CHIP_CASE)/files.f CHIP_BENCH_LOG=$(CHIP_CASE)/tot.log,\
		expected hit dc 0 px 0 toa 255 tot 5)

check-cases: case-bench-chip-tot

# HOLD END CASES
# Copies of the design whose core-side buffer hold ends one core edge late or one edge early. The
# chip testbench's hold_edge run must fail on each at both grades, on the frame that opens where the hold ends
# (late) or one edge before it (early).
HOLD_CASES = $(CASES)/hold_edge
HOLD_CASE_late_end = opened on the edge at which the hold ended and did not reach the lanes whole
HOLD_CASE_early_end = opened one edge before the hold ended and reached the lanes

case-hold-edge-%: $(BENCH_DIR)/files.f
	@mkdir -p $(HOLD_CASES)/$*
	sed -f tests/cases/hold_edge/$*.sed rtl/clock_reset.sv > $(HOLD_CASES)/$*/clock_reset.sv
	! cmp -s rtl/clock_reset.sv $(HOLD_CASES)/$*/clock_reset.sv
	sed 's#^rtl/clock_reset.sv$$#$(HOLD_CASES)/$*/clock_reset.sv#' $< > $(HOLD_CASES)/$*/files.f
	! cmp -s $< $(HOLD_CASES)/$*/files.f
	$(call expect_failure,hold_edge_$*_140,$(MAKE) --no-print-directory bench BENCH_FILES=$(HOLD_CASES)/$*/files.f \
		BENCH_LOGS=$(HOLD_CASES)/$* BENCH_RUNS=hold_edge BENCH_PERIODS=7.142,$(HOLD_CASE_$*))
	$(call expect_failure,hold_edge_$*_160,$(MAKE) --no-print-directory bench BENCH_FILES=$(HOLD_CASES)/$*/files.f \
		BENCH_LOGS=$(HOLD_CASES)/$* BENCH_RUNS=hold_edge BENCH_PERIODS=6.25,$(HOLD_CASE_$*))

check-cases: case-hold-edge-late_end case-hold-edge-early_end

# TOT RELEASE CASE OF THE CHIP TESTBENCH
# The pixel fault of the double column's mutant draw in every pixel, without the assertions, through
# the chip testbench's counters run, whose long pulses must show the second pulse's ticks on the lanes.
TB_TOT_CASE = $(CASES)/tb_tot_release
case-tb-tot-release: $(BENCH_DIR)/files.f
	@mkdir -p $(TB_TOT_CASE)
	sed -e 's/assign tot_release = tot_active & ~disc_sync;/assign tot_release = tot_active \& disc_sync;/' \
		-e '/^  gate_covers_change: assert/,/^    rst_n && gate_enable |-> record | hit | tot_active);$$/d' \
		rtl/pixel.sv > $(TB_TOT_CASE)/pixel.sv
	grep -q '^  assign tot_release = tot_active & disc_sync;$$' $(TB_TOT_CASE)/pixel.sv
	! grep -q 'assert property' $(TB_TOT_CASE)/pixel.sv
	sed 's#^rtl/pixel.sv$$#$(TB_TOT_CASE)/pixel.sv#' $< > $(TB_TOT_CASE)/files.f
	! cmp -s $< $(TB_TOT_CASE)/files.f
	$(call expect_failure,tb_tot_release,$(MAKE) --no-print-directory bench BENCH_FILES=$(TB_TOT_CASE)/files.f \
		BENCH_LOGS=$(TB_TOT_CASE) BENCH_RUNS=counters BENCH_PERIODS=7.142,long pulse frame)

check-cases: case-tb-tot-release
