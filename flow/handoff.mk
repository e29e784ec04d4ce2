# hand-off views of the slice
# The chip reads the slice, either revision, through an abstract LEF, Liberty
# at SS, TT and FF and a standalone SDC for each mode, corner and speed grade.
# These targets read the finished levels and their sign-off runs and never
# rebuild a stage, so they run after make signoff. A missing input fails them.
HANDOFF_VIEWS_DIR = build/handoff-views
HANDOFF_VIEW_LEVELS = eider_xbar eider_xbar_eco eider_xbar_metal
HANDOFF_SDC_LEVELS = ingress crossbar eider_xbar eider_xbar_eco eider_xbar_metal
HANDOFF_CORNERS = SS TT FF
HANDOFF_MODES = func shift
# The 900 MHz files keep the names of release 1.0, and the 1.0 GHz files carry
# the grade after the design (eider_xbar_1ghz_func_SS.sdc).
HANDOFF_GRADES = 900mhz 1ghz
SIGNOFF_DIR ?= build/signoff
HANDOFF_SDC_CASE = tests/cases/handoff_sdc_bad

ifndef LEVEL

handoff-views: FORCE
	@for level in $(HANDOFF_VIEW_LEVELS); do \
	  $(MAKE) --no-print-directory LEVEL=$$level handoff-views-level || exit 1; \
	done

# Every revision must show the chip the same block as the base.
handoff-views-check: FORCE
	@failed=0; \
	for level in $(filter-out eider_xbar,$(HANDOFF_VIEW_LEVELS)); do \
	  scripts/compare_views.py eider_xbar $(HANDOFF_VIEWS_DIR)/eider_xbar $(HANDOFF_VIEWS_DIR)/$$level \
	    $(HANDOFF_CORNERS) || failed=1; \
	done; \
	exit $$failed

# The bad ECO views (written by tests/cases/handoff_views_bad/write_views.py)
# move one pin, drop its clock arc and flip the sense of the reset arc to
# another pin, so this target succeeds only when the check finds exactly those
# changes, and passes the base views against themselves.
HANDOFF_VIEWS_CASE = tests/cases/handoff_views_bad

handoff-views-case: FORCE
	@mkdir -p build/cases
	@scripts/compare_views.py eider_xbar $(HANDOFF_VIEWS_CASE)/base $(HANDOFF_VIEWS_CASE)/base SS \
	  > build/cases/handoff_views_same.log 2>&1 \
	  || { cat build/cases/handoff_views_same.log; echo "compare_views rejected equal views"; exit 1; }
	@scripts/compare_views.py eider_xbar $(HANDOFF_VIEWS_CASE)/base $(HANDOFF_VIEWS_CASE)/eco SS \
	  > build/cases/handoff_views.log 2>&1; \
	status=$$?; log=build/cases/handoff_views.log; grep '^FAIL' $$log; \
	if [ $$status -eq 0 ] || [ $$(grep -c '^FAIL' $$log) -ne 4 ] \
	    || ! grep -q '^FAIL lef: pin tx_data\[1\] differs' $$log \
	    || ! grep -q '^FAIL SS: arc missing in .*: pin tx_data\[1\] related clk rising_edge' $$log \
	    || ! grep -q '^FAIL SS: arc missing in .*: pin tx_valid\[0\] related rst_n combinational positive_unate' $$log \
	    || ! grep -q '^FAIL SS: arc not in .*: pin tx_valid\[0\] related rst_n combinational negative_unate' $$log; then \
	  echo "compare_views did not reject the bad case"; exit 1; \
	fi

handoff-sdc: FORCE
	@for grade in $(HANDOFF_GRADES); do \
	  for level in $(HANDOFF_SDC_LEVELS); do \
	    $(MAKE) --no-print-directory LEVEL=$$level HANDOFF_GRADE=$$grade handoff-sdc-level || exit 1; \
	  done; \
	done

# Every level is checked at both grades, even after one fails, each against
# the sign-off run of its own grade.
handoff-sdc-check: FORCE
	@failed=0; \
	for grade in $(HANDOFF_GRADES); do \
	  for level in $(HANDOFF_SDC_LEVELS); do \
	    $(MAKE) --no-print-directory LEVEL=$$level HANDOFF_GRADE=$$grade handoff-sdc-check-level || failed=1; \
	  done; \
	done; \
	exit $$failed

# The bad SDCs are the top's functional SDC at SS with aclk removed, with
# both clock periods 0.45% too long, and with the sign-off command's SDC
# procedures sourced and a load read from the environment. The first must fail on constraints that
# match nothing and on unclocked registers, the second on its setup slack
# alone, the third as no plain SDC. All are made from the SDC that
# handoff-sdc writes. The 1.0 GHz check must also refuse a folder of the
# 1.0 GHz run's name that holds the 900 MHz run, and a run that is missing.
handoff-sdc-case: FORCE
	@$(MAKE) --no-print-directory LEVEL=eider_xbar handoff-sdc-case-level

.PHONY: handoff-views handoff-views-check handoff-views-case handoff-sdc handoff-sdc-check handoff-sdc-case

else

HANDOFF_LEVEL_DIR = $(HANDOFF_VIEWS_DIR)/$(LEVEL)
HANDOFF_GRADE ?= 900mhz
ifeq ($(filter $(HANDOFF_GRADE),$(HANDOFF_GRADES)),)
$(error no speed grade $(HANDOFF_GRADE): one of $(HANDOFF_GRADES))
endif
GRADE_SUFFIX = $(if $(filter 1ghz,$(HANDOFF_GRADE)),_1ghz)
GRADE_SDC = constraints/$(DESIGN)$(GRADE_SUFFIX).sdc
GRADE_SDC_NAME = $(DESIGN)$(GRADE_SUFFIX)
HANDOFF_PARTITION_VIEWS = $(foreach p,$(PARTITIONS),$(foreach c,$(HANDOFF_CORNERS),\
                            $(dir $(LEVEL_DIR))$(p)/abstract/$(p)_$(c).lib))
HANDOFF_INPUTS = $(LEVEL_DIR)/7_final.odb $(LEVEL_DIR)/7_final.spef $(LEVEL_DIR)/7_final.v \
                 $(HANDOFF_PARTITION_VIEWS)
SIGNOFF_RUN = $(SIGNOFF_DIR)/$(DESIGN)$(GRADE_SUFFIX)$(if $(filter eider_xbar,$(LEVEL)),-base)$(if $(filter eider_xbar_eco,$(LEVEL)),-eco)$(if $(filter eider_xbar_metal,$(LEVEL)),-metal)

handoff-inputs: FORCE
	@for file in $(HANDOFF_INPUTS); do \
	  [ -s $$file ] || { echo "FAIL $(LEVEL): missing $$file"; exit 1; }; \
	done

# Each corner is written in a session of its own, because with several loaded
# the fast view gets the slow clock-to-output. Both revisions name the cell
# after the top, since the chip instantiates either one as eider_xbar.
handoff-views-level: handoff-inputs
	@mkdir -p $(HANDOFF_LEVEL_DIR)/logs
	@rm -f $(HANDOFF_LEVEL_DIR)/$(DESIGN).lef
	@for corner in $(HANDOFF_CORNERS); do \
	  rm -f $(HANDOFF_LEVEL_DIR)/$(DESIGN)_$$corner.lib; \
	  start=$$(date +%s); \
	  VIEW_DIR=$(HANDOFF_LEVEL_DIR) LIBRARY=$(LEVEL) CORNER=$$corner \
	    $(OPENROAD) flow/handoff_views.tcl > $(HANDOFF_LEVEL_DIR)/logs/views_$$corner.log 2>&1 \
	    || { tail -n 20 $(HANDOFF_LEVEL_DIR)/logs/views_$$corner.log; exit 1; }; \
	  [ -s $(HANDOFF_LEVEL_DIR)/$(DESIGN)_$$corner.lib ] \
	    || { echo "FAIL $(LEVEL): no $$corner Liberty"; exit 1; }; \
	  echo "$(LEVEL) $$corner views written in $$(( $$(date +%s) - start )) s"; \
	done
	@[ -s $(HANDOFF_LEVEL_DIR)/$(DESIGN).lef ] || { echo "FAIL $(LEVEL): no LEF"; exit 1; }

# The port budgets count from the register nearest the mean clock arrival,
# which is another register at each corner, so the SDC is written for each
# mode and corner, in a session with that corner alone as sign-off reads it.
# The grade's own constraints are read, not the build's (SDC_FILE).
handoff-sdc-level: handoff-inputs
	@mkdir -p $(HANDOFF_LEVEL_DIR)/logs
	@for mode in $(HANDOFF_MODES); do \
	  for corner in $(HANDOFF_CORNERS); do \
	    start=$$(date +%s); \
	    name=$(GRADE_SDC_NAME)_$${mode}_$$corner; \
	    rm -f $(HANDOFF_LEVEL_DIR)/$$name.sdc; \
	    GRADE_SDC=$(GRADE_SDC) MODE=$$mode CORNER=$$corner OUT=$(HANDOFF_LEVEL_DIR)/$$name.sdc \
	      $(OPENROAD) flow/handoff_sdc.tcl > $(HANDOFF_LEVEL_DIR)/logs/sdc_$$name.log 2>&1 \
	      || { tail -n 20 $(HANDOFF_LEVEL_DIR)/logs/sdc_$$name.log; exit 1; }; \
	    echo "$(LEVEL) $(HANDOFF_GRADE) $$mode $$corner SDC written in $$(( $$(date +%s) - start )) s"; \
	  done; \
	done

handoff-sdc-check-level: handoff-inputs
	@scripts/check_sdc.py --level $(LEVEL) --design $(DESIGN) --grade '$(GRADE_SUFFIX)' --sdc $(HANDOFF_LEVEL_DIR) \
	  --signoff $(SIGNOFF_RUN) --out $(HANDOFF_LEVEL_DIR)/sdc_check$(GRADE_SUFFIX)

handoff-sdc-case-level: handoff-inputs
	@[ -s $(HANDOFF_LEVEL_DIR)/$(DESIGN)_func_SS.sdc ] \
	  || { echo "missing $(HANDOFF_LEVEL_DIR)/$(DESIGN)_func_SS.sdc: run make handoff-sdc first"; exit 1; }
	@mkdir -p build/cases/handoff_sdc
	@for case in $(HANDOFF_SDC_CASE)/*.sed; do \
	  name=$$(basename $$case .sed); \
	  mkdir -p build/cases/handoff_sdc/$$name; \
	  sed -f $$case $(HANDOFF_LEVEL_DIR)/$(DESIGN)_func_SS.sdc \
	    > build/cases/handoff_sdc/$$name/$(DESIGN)_func_SS.sdc || exit 1; \
	  if cmp -s $(HANDOFF_LEVEL_DIR)/$(DESIGN)_func_SS.sdc build/cases/handoff_sdc/$$name/$(DESIGN)_func_SS.sdc; then \
	    echo "$$case changed nothing"; exit 1; \
	  fi; \
	done
	@for name in no_aclk long_period sourced; do \
	  scripts/check_sdc.py --level $(LEVEL) --design $(DESIGN) --sdc build/cases/handoff_sdc/$$name \
	    --signoff $(SIGNOFF_RUN) --out build/cases/handoff_sdc/$$name/check --modes func --corners SS \
	    > build/cases/handoff_sdc/$$name.log 2>&1; \
	  echo "$$? $$name" > build/cases/handoff_sdc/$$name.status; \
	done
	@log=build/cases/handoff_sdc/no_aclk.log; grep '^FAIL' $$log | head -n 4; \
	if grep -q '^0 ' build/cases/handoff_sdc/no_aclk.status || ! grep -q '^FAIL func SS: constraint warning' $$log \
	    || ! grep -q '^FAIL func SS: rejected: unclocked register/latch pins' $$log; then \
	  echo "check_sdc did not reject the SDC without aclk"; exit 1; \
	fi
	@log=build/cases/handoff_sdc/long_period.log; grep '^FAIL' $$log; \
	if grep -q '^0 ' build/cases/handoff_sdc/long_period.status || [ $$(grep -c '^FAIL' $$log) -ne 1 ] \
	    || ! grep -q '^FAIL func SS: setup slack' $$log; then \
	  echo "check_sdc did not reject the SDC with the long periods"; exit 1; \
	fi
	@log=build/cases/handoff_sdc/sourced.log; grep '^FAIL' $$log | head -n 3; \
	if grep -q '^0 ' build/cases/handoff_sdc/sourced.status || ! grep -q '^FAIL func SS: .*: source is no SDC command' $$log \
	    || ! grep -q '^FAIL func SS: .*: reads a variable' $$log; then \
	  echo "check_sdc did not reject the SDC that sources a file"; exit 1; \
	fi
	@rm -rf build/cases/handoff_sdc/runs
	@mkdir -p build/cases/handoff_sdc/runs
	@ln -s $(abspath $(SIGNOFF_RUN)) build/cases/handoff_sdc/runs/$(DESIGN)_1ghz-base
	@for run in $(DESIGN)_1ghz-base missing; do \
	  scripts/check_sdc.py --level $(LEVEL) --design $(DESIGN) --grade _1ghz --sdc $(HANDOFF_LEVEL_DIR) \
	    --signoff build/cases/handoff_sdc/runs/$$run --out build/cases/handoff_sdc/runs/check \
	    > build/cases/handoff_sdc/run_$$run.log 2>&1 && { echo "check_sdc took run $$run"; exit 1; }; \
	  grep '^FAIL' build/cases/handoff_sdc/run_$$run.log; \
	done; \
	grep -q "^FAIL $(LEVEL)_1ghz: no sign-off figures: .* holds run $(notdir $(SIGNOFF_RUN)), not $(DESIGN)_1ghz-base" \
	  build/cases/handoff_sdc/run_$(DESIGN)_1ghz-base.log \
	  || { echo "check_sdc did not refuse the 900 MHz run in place of the 1.0 GHz run"; exit 1; }; \
	grep -q "^FAIL $(LEVEL)_1ghz: no sign-off figures: .*No such file" build/cases/handoff_sdc/run_missing.log \
	  || { echo "check_sdc did not fail on the missing run"; exit 1; }

.PHONY: handoff-inputs handoff-views-level handoff-sdc-level handoff-sdc-check-level handoff-sdc-case-level

endif
