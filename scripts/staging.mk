# TESTBENCH STAGING
# A revision of the locked testbench stands in tb/next until the lock takes it. Its design descriptions
# differ from the configurations' own in the bench files alone, and its runs are evidence for the lock,
# never sign-off.
# The staging configurations' file names differ from the main ones, since a pending row covers every
# configuration whose file has its name.
STAGING_CONFIGS = double_column double_column_160 viburnum viburnum_160
STAGING_DESIGN = python3 scripts/staging_design.py --bench tb --staging tb/next
STAGING_CHECKS = lock,design,bench,coverage,gatesim,mutants

.PHONY: staging-design check-staging-design staging-runs case-staging-design
staging-design:
	@for config in $(STAGING_CONFIGS); do \
		$(STAGING_DESIGN) designs/$$config.json --out designs/next/$$config.json || exit 1; \
	done

check-staging-design:
	@status=0; \
	for config in $(STAGING_CONFIGS); do \
		$(STAGING_DESIGN) designs/$$config.json --out designs/next/$$config.json --check || status=1; \
	done; \
	exit $$status

# Each double column run goes before its top, one at a time.
staging-runs:
	@status=0; \
	for config in $(STAGING_CONFIGS); do \
		signoff run signoff/next/next_$$config.toml --only $(STAGING_CHECKS) -j $(THREADS) \
			--out $(BUILD)/signoff/next/$$config || status=1; \
	done; \
	exit $$status

# A staged description left on the locked bench file.
case-staging-design:
	@mkdir -p $(CASES)/staging
	sed 's|"tb/next/viburnum_tb.sv"|"tb/viburnum_tb.sv"|' designs/next/viburnum_160.json > $(CASES)/staging/viburnum_160.json
	! cmp -s designs/next/viburnum_160.json $(CASES)/staging/viburnum_160.json
	$(call expect_failure,staging_design_stale,$(STAGING_DESIGN) designs/viburnum_160.json \
		--out $(CASES)/staging/viburnum_160.json --check,viburnum_160.json differs from what designs/viburnum_160.json gives)
check-cases: case-staging-design
