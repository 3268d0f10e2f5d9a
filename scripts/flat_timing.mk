# FLAT TIMING
# The top with every double column's own netlist and parasitics, each mode at the slow and fast corners.
FLAT_TOP_DIR = $(BUILD)/viburnum
FLAT_COLUMN_DIR = $(BUILD)/double_column
FLAT_PAD_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_$(1).lib
FLAT_STAGE ?= eco
FLAT_RUN = FLAT_STAGE=$(FLAT_STAGE) FLAT_TOP=$(FLAT_TOP_DIR) FLAT_COLUMN=$(FLAT_COLUMN_DIR) $(STA) scripts/flat_timing.tcl

.PHONY: check-flat-timing case-flat-timing
check-flat-timing:
	@mkdir -p $(BUILD)/checks
	FLAT_MODE=func FLAT_CORNER=slow FLAT_PAD_LIBS="$(call FLAT_PAD_LIBS,slow_1p08V_3p0V_125C)" $(FLAT_RUN) > $(BUILD)/checks/flat_func_slow.log 2>&1 \
		&& grep -h "flat timing" $(BUILD)/checks/flat_func_slow.log || { tail -3 $(BUILD)/checks/flat_func_slow.log; exit 1; }
	FLAT_MODE=func FLAT_CORNER=fast FLAT_PAD_LIBS="$(call FLAT_PAD_LIBS,fast_1p32V_3p6V_m40C)" $(FLAT_RUN) > $(BUILD)/checks/flat_func_fast.log 2>&1 \
		&& grep -h "flat timing" $(BUILD)/checks/flat_func_fast.log || { tail -3 $(BUILD)/checks/flat_func_fast.log; exit 1; }
	FLAT_MODE=shift FLAT_CORNER=slow FLAT_PAD_LIBS="$(call FLAT_PAD_LIBS,slow_1p08V_3p0V_125C)" $(FLAT_RUN) > $(BUILD)/checks/flat_shift_slow.log 2>&1 \
		&& grep -h "flat timing" $(BUILD)/checks/flat_shift_slow.log || { tail -3 $(BUILD)/checks/flat_shift_slow.log; exit 1; }
	FLAT_MODE=shift FLAT_CORNER=fast FLAT_PAD_LIBS="$(call FLAT_PAD_LIBS,fast_1p32V_3p6V_m40C)" $(FLAT_RUN) > $(BUILD)/checks/flat_shift_fast.log 2>&1 \
		&& grep -h "flat timing" $(BUILD)/checks/flat_shift_fast.log || { tail -3 $(BUILD)/checks/flat_shift_fast.log; exit 1; }

# A core clock of 4 ns must fail.
case-flat-timing:
	@mkdir -p $(BUILD)/checks
	! FLAT_MODE=func FLAT_CORNER=slow FLAT_SDC=tests/cases/flat_timing/fast_core_clock.sdc \
		FLAT_PAD_LIBS="$(call FLAT_PAD_LIBS,slow_1p08V_3p0V_125C)" $(FLAT_RUN) > $(BUILD)/checks/flat_case.log 2>&1
	grep -h "FAIL flat timing" $(BUILD)/checks/flat_case.log
