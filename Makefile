LEVELS = ingress crossbar eider_xbar

export FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7

all:

# A stage target such as synth-ingress runs make again with LEVEL set, so
# that each level reads its own settings under the same variable names.
ifdef LEVEL
LEVEL_DIR = build/$(LEVEL)
include flow/$(LEVEL)/settings.mk
endif

# content stamps
# build/ outlives the checkout, and a fresh checkout gives every file a new
# date, so a stage is rerun when the hash of its inputs changes, not on dates.
# $(call stamp,FILES,TEXT) writes the hash of FILES and TEXT to the target and
# touches it only when the hash differs from the last run.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

include flow/eco.mk
include flow/synth.mk
-include flow/pnr.mk
include flow/checks.mk
include flow/masks.mk
include flow/axi_split.mk
include flow/signoff.mk
include flow/handoff.mk
include flow/handoff_reports.mk
include flow/formal.mk

clean-%:
	rm -rf build/$*

.PHONY: all FORCE
FORCE:

# landing checks, as .ci/run calls them
ci: FORCE
	scripts/ci.sh

# RTL coverage of every bench run at each level
coverage: eco-rtl
	scripts/coverage.sh

# The bad case holds a coverage file cut short in its last record, so this
# target succeeds only when the table refuses it.
coverage-case: FORCE
	@mkdir -p build/cases
	@scripts/coverage_table.py tests/cases/coverage_bad=designs/crossbar.json > build/cases/coverage.log 2>&1; \
	status=$$?; cat build/cases/coverage.log; \
	if [ $$status -eq 0 ] || ! grep -q 'unparsed line' build/cases/coverage.log; then \
	  echo "coverage_table did not reject the bad case"; exit 1; \
	fi

.PHONY: ci coverage
