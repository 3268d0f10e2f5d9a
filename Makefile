# Viburnum-ROC build. Tool commands live in tools/tools.mk; each area adds its targets below.

BUILD ?= build
THREADS ?= 4

# Core clock grade of the project's checks: empty for 140 MHz, 160 for the 160 MHz grade. It picks the
# functional SDC, the sign-off runs that the checks read and the folder that they write.
GRADE ?=
ifneq ($(filter-out 160,$(GRADE)),)
$(error GRADE is empty for 140 MHz or 160, not $(GRADE))
endif
GRADE_SUFFIX = $(if $(GRADE),_$(GRADE))

.PHONY: all test ci signoff clean
all: signoff

include tools/tools.mk
-include flow/double_column.mk
-include flow/viburnum.mk
-include flow/viburnum_eco1.mk
-include model/model.mk
-include tb/bench.mk
-include tests/bench/bench.mk
-include tests/bench/eco1.mk
-include tests/bench/eco1_netlist.mk
-include scripts/checks.mk
-include scripts/power.mk

clean:
	rm -rf $(BUILD)/*

# CI: each step's log is kept in build/ci, and the last line counts the steps.
ci:
	bash scripts/ci_steps.sh

# SIGN-OFF
# Release 1.3: every level from RTL to GDS, release 1.2.1's top and the ECO stage on it, the sign-off
# command on the double column and the ECO'd top at both grades, then the project's own checks on the
# ECO'd chip at both grades. The runs go one at a time, each double column before its top, and a
# failed run does not stop the ones after it.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves the figures.
SIGNOFF_FLAGS ?=
SIGNOFF_CONFIGURATIONS = double_column viburnum_eco1 double_column_160 viburnum_eco1_160
signoff: frontend-views double_column-views viburnum-gds eco1-gds eco1-sources eco1-frozen eco1-wire
	$(MAKE) -j1 -k $(addprefix signoff-run-,$(SIGNOFF_CONFIGURATIONS)) checks-eco1 eco1-bench-released GRADE=

# Release 1.2.1, which the same commit still builds and signs off.
SIGNOFF_1_2_1_CONFIGURATIONS = double_column viburnum double_column_160 viburnum_160
signoff-1.2.1: frontend-views double_column-views viburnum-gds
	$(MAKE) -j1 -k $(addprefix signoff-run-,$(SIGNOFF_1_2_1_CONFIGURATIONS)) checks checks-160 GRADE=

SIGNOFF_RUNS = $(addprefix signoff-run-,$(sort $(SIGNOFF_CONFIGURATIONS) $(SIGNOFF_1_2_1_CONFIGURATIONS)))
.PHONY: signoff-1.2.1 $(SIGNOFF_RUNS)
$(SIGNOFF_RUNS): signoff-run-%:
	signoff run signoff/$*.toml -j $(THREADS) $(SIGNOFF_FLAGS)

-include scripts/flat_timing.mk
-include scripts/handoff.mk
-include scripts/parasitics.mk
-include scripts/timing_classes.mk

# README picture, scaled from the picture of the ECO'd top of release 1.3.
doc/layout.png: $(ECO1_BUILD)/layout.png
	convert $< -resize 400x400 $@
