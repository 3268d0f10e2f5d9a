# EXTRACTION RULES
# The model of the PDK's interconnect stack against the platform's and the kit's OpenRCX rules.
EXTRACTION = $(BUILD)/checks/extraction
EXTRACTION_ITF = $(PDK_ROOT)/ihp-sg13g2/libs.tech/parasitics/itf/sg13g2_typ.itf
EXTRACTION_PLATFORM_RULES = $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
EXTRACTION_KIT_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx
EXTRACTION_COMPARE = python3 scripts/interconnect_capacitance.py --platform-rules $(EXTRACTION_PLATFORM_RULES) \
	--kit-rules $(EXTRACTION_KIT_RULES)

.PHONY: extraction-compare extraction-reading case-interconnect-capacitance
extraction-compare:
	$(EXTRACTION_COMPARE) --itf $(EXTRACTION_ITF) --out $(EXTRACTION)

# Three Metal2 wires of 100 um at minimum spacing and one alone, extracted with each rule set, so
# that the SPEF shows how the extractor reads the tables.
EXTRACTION_READING_RULES = $(EXTRACTION_PLATFORM_RULES) $(EXTRACTION_KIT_RULES)/ihp-sg13g2.nom.magic.rules
extraction-reading:
	@mkdir -p $(EXTRACTION)/reading
	@for rules in $(EXTRACTION_READING_RULES); do \
		name=$$(basename $$rules .rules); \
		READING_TECH_LEF=$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef READING_RULES=$$rules \
		READING_SPEF=$(EXTRACTION)/reading/$$name.spef $(CHECK_OPENROAD) -exit -no_splash -no_init \
			scripts/rcx_reading.tcl > $(EXTRACTION)/reading/$$name.log 2>&1 \
			|| { tail -5 $(EXTRACTION)/reading/$$name.log; exit 1; }; \
		echo "$$name: $$(grep -c '^\*D_NET' $(EXTRACTION)/reading/$$name.spef) nets, total pF of a b c d:" \
			$$(grep '^\*D_NET' $(EXTRACTION)/reading/$$name.spef | cut -d' ' -f3); \
	done

# The ITF cut before Metal2, so the layer that the first geometry needs is missing.
case-interconnect-capacitance:
	@mkdir -p $(EXTRACTION)/case
	sed -f tests/cases/interconnect_capacitance/no_metal2.sed $(EXTRACTION_ITF) > $(EXTRACTION)/case/truncated.itf
	! cmp -s $(EXTRACTION_ITF) $(EXTRACTION)/case/truncated.itf
	@if $(EXTRACTION_COMPARE) --itf $(EXTRACTION)/case/truncated.itf > $(EXTRACTION)/case/case.log 2>&1; then \
		cat $(EXTRACTION)/case/case.log; echo "FAIL case interconnect-capacitance: the check passed"; exit 1; fi
	@grep "FAIL interconnect capacitance: layer Metal2 is not in" $(EXTRACTION)/case/case.log \
		|| { cat $(EXTRACTION)/case/case.log; echo "FAIL case interconnect-capacitance: not for the missing layer"; exit 1; }
	@echo "case interconnect-capacitance: failed as it should"

check-cases: case-interconnect-capacitance
