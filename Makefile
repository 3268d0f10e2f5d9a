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
-include model/model.mk
-include tb/bench.mk
-include tests/bench/bench.mk
-include scripts/checks.mk
-include scripts/power.mk

clean:
	rm -rf $(BUILD)/*

# CI: each step's log is kept in build/ci, and the last line counts the steps.
ci:
	bash scripts/ci_steps.sh

# SIGN-OFF
# Every level from RTL to GDS, the sign-off command on each level at both grades, then the project's
# own checks at both grades. The runs go one at a time, each double column before its top, and a
# failed run does not stop the ones after it.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves the figures.
SIGNOFF_FLAGS ?=
SIGNOFF_CONFIGURATIONS = double_column viburnum double_column_160 viburnum_160
signoff: frontend-views double_column-views viburnum-gds
	$(MAKE) -j1 -k $(addprefix signoff-run-,$(SIGNOFF_CONFIGURATIONS)) checks checks-160 GRADE=

.PHONY: $(addprefix signoff-run-,$(SIGNOFF_CONFIGURATIONS))
$(addprefix signoff-run-,$(SIGNOFF_CONFIGURATIONS)): signoff-run-%:
	signoff run signoff/$*.toml -j $(THREADS) $(SIGNOFF_FLAGS)

-include scripts/flat_timing.mk
-include scripts/handoff.mk
-include scripts/parasitics.mk
-include scripts/timing_classes.mk

# README picture, scaled from the routed top's picture.
doc/layout.png: $(BUILD)/viburnum/layout.png
	convert $< -resize 400x400 $@
