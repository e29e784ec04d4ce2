ifndef LEVEL

# masks changed by the metal ECO
# The partitions route to M6 and the top to M7, so a metal-only revision may
# change V1 to M7 and nothing below.
MASK_BASE ?= build/eider_xbar/final.gds
MASK_ECO ?= build/eider_xbar_metal/final.gds
MASK_ALLOWED ?= V1,M2,V2,M3,V3,M4,V4,M5,V5,M6,V6,M7
MASK_REPORT ?= $(dir $(MASK_ECO))reports/mask_diff.rpt

mask-diff: FORCE
	@mkdir -p $(dir $(MASK_REPORT))
	@python3 scripts/mask_diff.py $(MASK_BASE) $(MASK_ECO) --allowed $(MASK_ALLOWED) --kit $(PLATFORM_DIR)/KLayout \
	  > $(MASK_REPORT) 2>&1; \
	status=$$?; grep -E '^(differing masks|compared in|PASS|FAIL)' $(MASK_REPORT) || tail -n 5 $(MASK_REPORT); \
	exit $$status

# The case's layouts are written by tests/cases/mask_diff_bad/make_cases.py.
# The bad revision adds a poly line beside the M2 and V1 changes of the good
# one, so this target succeeds only when the good pair passes and the bad pair
# fails on Gate alone.
MASK_CASE = build/cases/mask_diff

mask-diff-case: FORCE
	@mkdir -p $(MASK_CASE)
	@python3 tests/cases/mask_diff_bad/make_cases.py $(MASK_CASE)
	@python3 scripts/mask_diff.py $(MASK_CASE)/base.gds $(MASK_CASE)/good_eco.gds --allowed $(MASK_ALLOWED) \
	  --kit $(PLATFORM_DIR)/KLayout > build/cases/mask_diff_good.log 2>&1; \
	good=$$?; \
	python3 scripts/mask_diff.py $(MASK_CASE)/base.gds $(MASK_CASE)/bad_eco.gds --allowed $(MASK_ALLOWED) \
	  --kit $(PLATFORM_DIR)/KLayout > build/cases/mask_diff_bad.log 2>&1; \
	bad=$$?; grep -E '^(PASS|FAIL)' build/cases/mask_diff_good.log build/cases/mask_diff_bad.log; \
	if [ $$good -ne 0 ] || ! grep -q '^PASS only allowed masks differ: M2, V1$$' build/cases/mask_diff_good.log \
	    || [ $$bad -eq 0 ] || [ $$(grep -c '^FAIL' build/cases/mask_diff_bad.log) -ne 1 ] \
	    || ! grep -q '^FAIL masks outside the allowed list differ: Gate$$' build/cases/mask_diff_bad.log; then \
	  echo "mask_diff did not pass the good pair and reject the bad pair on Gate"; exit 1; \
	fi

.PHONY: mask-diff mask-diff-case

endif
