# PATH CLASSES
# The worst setup path of each path class in flat timing at the slow corner, with each grade's
# functional SDC on the same layout.
TIMING_CLASS_SDC_140 = constraints/viburnum_func.sdc
TIMING_CLASS_SDC_160 = constraints/viburnum_func_160.sdc
TIMING_CLASS_OUT = $(BUILD)/checks

.PHONY: timing-classes
timing-classes: $(FLAT_SPEF)
	@mkdir -p $(TIMING_CLASS_OUT)
	@status=0; for grade in 140 160; do \
		sdc=$(TIMING_CLASS_SDC_140); [ $$grade = 160 ] && sdc=$(TIMING_CLASS_SDC_160); \
		FLAT_CLASSES=1 FLAT_MODE=func FLAT_CORNER=slow FLAT_SDC=$$sdc \
		FLAT_PAD_LIBS="$(call FLAT_PAD_LIBS,slow_1p08V_3p0V_125C)" $(FLAT_RUN) > $(TIMING_CLASS_OUT)/timing_classes_$$grade.log 2>&1 \
			|| status=1; \
		echo "$$grade MHz:"; grep -h "^class\|^FAIL\|^PASS" $(TIMING_CLASS_OUT)/timing_classes_$$grade.log \
			|| { tail -3 $(TIMING_CLASS_OUT)/timing_classes_$$grade.log; status=1; }; \
	done; \
	exit $$status

# A core clock of 4 ns must fail the classes.
.PHONY: case-timing-classes
case-timing-classes:
	$(call expect_failure,timing_classes,$(MAKE) --no-print-directory timing-classes \
		TIMING_CLASS_SDC_140=tests/cases/flat_timing/fast_core_clock.sdc TIMING_CLASS_OUT=$(CASES)/timing_classes,FAIL classes:)

check-cases: case-timing-classes
