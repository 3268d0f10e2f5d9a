# BUFFER MASK FAULT CASES
# Copies of release 1.3's patched RTL with one fault each, under the patched testbench. The run
# resets_readout masks a dead buffer 0 by a readout soft reset in mid-traffic, and must fail on
# each copy at both grades: the readout side keeps no mask after that reset (readout_copy), or the
# header waits for the masked buffer 0 (header_buffer0). Both leave the drain at buffer 0 for good,
# so the words of buffers 1 to 7 are never read. The run parity leaves buffer 0 alone unmasked and
# loses its marker of a frame, and must fail at both grades on a copy whose drain reloads its head
# when a part ends at a later frame's word, as release 1.2.1 does (single_buffer_reload). With the
# same buffer next, that skips the first hit of the later frame. The run config applies 01 and then
# pulses rst_n in test mode with no clock edge in the pulse, which starts no hold. It must fail at
# both grades on a copy whose chip reset synchronizer of the readout side keeps its second stage
# through rst_n (readout_sync_reset): the readout copy keeps 01 while the core side writes buffer 0.
ECO1_CASES = $(CASES)/eco1
ECO1_CASE_FILES = $(ECO1_BENCH_DIR)/patched/files.f
ECO1_CASE_readout_copy = with 01 applied: the readout side does not follow the mask
ECO1_CASE_header_buffer0 = with 01 applied: the readout side does not follow the mask
ECO1_CASE_single_buffer_reload = the two hits of double column 0 once each and in order
ECO1_CASE_readout_sync_reset = with 00 applied: the readout side does not follow the mask
ECO1_RUN_readout_copy = resets_readout
ECO1_RUN_header_buffer0 = resets_readout
ECO1_RUN_single_buffer_reload = parity
ECO1_RUN_readout_sync_reset = config

case-eco1-%: $(ECO1_CASE_FILES)
	rm -rf $(ECO1_CASES)/$*
	mkdir -p $(ECO1_CASES)/$*
	cp -r $(ECO1_SRC)/rtl $(ECO1_CASES)/$*/
	patch -p1 -s -F0 -N -d $(ECO1_CASES)/$* < tests/cases/eco1_$(subst -,_,$*).patch
	sed 's#^$(ECO1_SRC)/rtl/#$(ECO1_CASES)/$*/rtl/#' $< > $(ECO1_CASES)/$*/files.f
	! cmp -s $< $(ECO1_CASES)/$*/files.f
	$(call expect_failure,eco1_$(subst -,_,$*)_140,$(MAKE) --no-print-directory bench BENCH_FILES=$(ECO1_CASES)/$*/files.f \
		BENCH_LOGS=$(ECO1_CASES)/$* BENCH_RUNS=$(ECO1_RUN_$(subst -,_,$*)) BENCH_PERIODS=7.142,$(ECO1_CASE_$(subst -,_,$*)))
	$(call expect_failure,eco1_$(subst -,_,$*)_160,$(MAKE) --no-print-directory bench BENCH_FILES=$(ECO1_CASES)/$*/files.f \
		BENCH_LOGS=$(ECO1_CASES)/$* BENCH_RUNS=$(ECO1_RUN_$(subst -,_,$*)) BENCH_PERIODS=6.25,$(ECO1_CASE_$(subst -,_,$*)))

check-cases: case-eco1-readout-copy case-eco1-header-buffer0 case-eco1-single-buffer-reload case-eco1-readout-sync-reset

# COVERAGE CASE
# The drain's buffer order in the patched RTL with coverage switched off around it, which the coverage
# step must refuse. The case's RTL is read through copies of the design description and the
# configuration that differ only in their paths.
ECO1_COVERAGE_CASE = $(CASES)/eco1_coverage
.PHONY: case-eco1-coverage
case-eco1-coverage: $(ECO1_SRC)/patched
	rm -rf $(ECO1_COVERAGE_CASE)
	mkdir -p $(ECO1_COVERAGE_CASE)
	cp -r $(ECO1_SRC)/rtl $(ECO1_COVERAGE_CASE)/
	sed -f tests/cases/eco1_coverage/drain_order_unmeasured.sed $(ECO1_SRC)/rtl/drain.sv > $(ECO1_COVERAGE_CASE)/rtl/drain.sv
	! cmp -s $(ECO1_SRC)/rtl/drain.sv $(ECO1_COVERAGE_CASE)/rtl/drain.sv
	sed 's#"build/eco1/src/rtl/#"$(ECO1_COVERAGE_CASE)/rtl/#' $(ECO1_DESIGN) > $(ECO1_COVERAGE_CASE)/viburnum_eco1.json
	test $$(diff $(ECO1_DESIGN) $(ECO1_COVERAGE_CASE)/viburnum_eco1.json | grep -c '^>') -eq $(words $(ECO1_RTL))
	sed 's#^design = .*#design = "$(ECO1_COVERAGE_CASE)/viburnum_eco1.json"#' signoff/viburnum_eco1.toml \
		> $(ECO1_COVERAGE_CASE)/viburnum_eco1.toml
	$(call expect_failure,eco1_coverage,signoff run $(ECO1_COVERAGE_CASE)/viburnum_eco1.toml --only coverage -j $(TOOL_THREADS) \
		--out $(ECO1_COVERAGE_CASE)/signoff,fail pragmas: 1 places switch coverage off.*eco1_coverage/rtl/drain.sv)

check-cases: case-eco1-coverage
