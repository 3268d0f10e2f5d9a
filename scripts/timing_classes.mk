# PATH CLASSES
# The worst setup path of each path class in flat timing at the slow corner, with each grade's
# functional SDC on the same layout.
TIMING_CLASS_SDC_140 = constraints/viburnum_func.sdc
TIMING_CLASS_SDC_160 = constraints/viburnum_func_160.sdc

.PHONY: timing-classes
timing-classes: $(FLAT_SPEF)
	@mkdir -p $(BUILD)/checks
	@for grade in 140 160; do \
		sdc=$(TIMING_CLASS_SDC_140); [ $$grade = 160 ] && sdc=$(TIMING_CLASS_SDC_160); \
		FLAT_CLASSES=1 FLAT_MODE=func FLAT_CORNER=slow FLAT_SDC=$$sdc \
		FLAT_PAD_LIBS="$(call FLAT_PAD_LIBS,slow_1p08V_3p0V_125C)" $(FLAT_RUN) > $(BUILD)/checks/timing_classes_$$grade.log 2>&1 \
			|| { tail -3 $(BUILD)/checks/timing_classes_$$grade.log; exit 1; }; \
		echo "$$grade MHz:"; grep -h "^class\|^FAIL" $(BUILD)/checks/timing_classes_$$grade.log; \
	done
