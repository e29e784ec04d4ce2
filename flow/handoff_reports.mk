ifndef LEVEL

# hand-off reports
# Read from the finished levels and their sign-off runs, after make signoff.
# Nothing here rebuilds a stage. Revision base is build/eider_xbar with run
# eider_xbar-base, revision eco is build/eider_xbar_eco with run eider_xbar-eco.
# At 1.0 GHz (base-1ghz and eco-1ghz, in folders base_1ghz and eco_1ghz) the
# runs are eider_xbar_1ghz-base and eider_xbar_1ghz-eco, with the partitions'
# ingress_1ghz and crossbar_1ghz. Revision metal (the metal-only ECO) is
# build/eider_xbar_metal with runs eider_xbar-metal and eider_xbar_1ghz-metal.
HANDOFF_REPORTS_DIR ?= build/handoff-reports
HANDOFF_REPORTS = base eco metal base-1ghz eco-1ghz metal-1ghz
HANDOFF_PARTITIONS = u_crossbar,u_ingress0,u_ingress1,u_ingress2,u_ingress3
handoff_revision = $(firstword $(subst -, ,$(1)))
handoff_level = $(if $(filter eco,$(call handoff_revision,$(1))),eider_xbar_eco,$(if $(filter metal,$(call handoff_revision,$(1))),eider_xbar_metal,eider_xbar))
handoff_grade = $(if $(filter %-1ghz,$(1)),_1ghz)

# pin-order view of both revisions, held to the neighbor's order and to each
# other
pin-order: FORCE
	@for revision in base eco metal; do \
	  mkdir -p $(HANDOFF_REPORTS_DIR)/$$revision; \
	  rm -f $(HANDOFF_REPORTS_DIR)/$$revision/pins.csv; \
	  level=$$(case $$revision in base) echo eider_xbar;; *) echo eider_xbar_$$revision;; esac); \
	  DATABASE=build/$$level/7_final.odb TABLE=$(HANDOFF_REPORTS_DIR)/$$revision/pins.csv \
	    openroad -exit -no_init -threads 4 scripts/pin_table.tcl > $(HANDOFF_REPORTS_DIR)/$$revision/pins.log 2>&1; \
	  status=$$?; tail -n 1 $(HANDOFF_REPORTS_DIR)/$$revision/pins.log; \
	  if [ $$status -ne 0 ] || [ ! -s $(HANDOFF_REPORTS_DIR)/$$revision/pins.csv ]; then \
	    echo "no pin table of $$revision"; exit 1; \
	  fi; \
	done
	@failed=0; \
	for revision in eco metal; do \
	  tclsh scripts/pin_order_check.tcl $(HANDOFF_REPORTS_DIR)/base/pins.csv $(HANDOFF_REPORTS_DIR)/$$revision/pins.csv \
	    || failed=1; \
	done; \
	exit $$failed

# The bad table is the ECO's with rx_valid[3] and tx_valid[4] swapped. It
# must fail the neighbor's order at exactly those two places, and differ from
# the base revision's table in exactly those two rows.
pin-order-case: FORCE
	@mkdir -p build/cases
	@tclsh scripts/pin_order_check.tcl tests/cases/pin_order_bad.csv > build/cases/pin_order.log 2>&1; \
	status=$$?; grep '^FAIL' build/cases/pin_order.log; \
	if [ $$status -eq 0 ] || [ $$(grep -c '^FAIL' build/cases/pin_order.log) -ne 1 ] \
	    || ! grep -q "^FAIL neighbor's order .* 2 off the rule .*position 136 .* holds tx_valid\[4\], expected rx_valid\[3\].*position 137 .* holds rx_valid\[3\], expected tx_valid\[4\]" build/cases/pin_order.log; then \
	  echo "pin_order_check did not reject the swapped pins"; exit 1; \
	fi
	@DATABASE=build/eider_xbar/7_final.odb TABLE=build/cases/pin_order_base.csv \
	  openroad -exit -no_init -threads 4 scripts/pin_table.tcl > build/cases/pin_table.log 2>&1 \
	  || { tail -n 5 build/cases/pin_table.log; exit 1; }
	@tclsh scripts/pin_order_check.tcl build/cases/pin_order_base.csv tests/cases/pin_order_bad.csv \
	  > build/cases/pin_order_revisions.log 2>&1; \
	status=$$?; grep '^FAIL' build/cases/pin_order_revisions.log; \
	if [ $$status -eq 0 ] || ! grep -q '^FAIL tests/cases/pin_order_bad.csv against .* 2 differ' build/cases/pin_order_revisions.log; then \
	  echo "pin_order_check did not tell the revisions apart"; exit 1; \
	fi

# pins of both revisions against release 1.0
# The reference tables are scripts/release_pins.py's from run C1's LEF and
# pin-order view, which are the same in both revisions. A pin that moves or
# changes layer, direction or use, or one renamed, added or dropped, fails.
RELEASE_PINS_REFERENCE = signoff/release-1.0
RELEASE_PINS_DIR = build/release-pins

release-pins: FORCE
	@for revision in base eco metal; do \
	  mkdir -p $(RELEASE_PINS_DIR)/$$revision; \
	  rm -f $(RELEASE_PINS_DIR)/$$revision/*.csv; \
	  level=$$(case $$revision in base) echo eider_xbar;; *) echo eider_xbar_$$revision;; esac); \
	  scripts/release_pins.py lef $(HANDOFF_VIEWS_DIR)/$$level/eider_xbar.lef \
	    $(RELEASE_PINS_DIR)/$$revision/lef_pins.csv || exit 1; \
	  scripts/release_pins.py order $(HANDOFF_REPORTS_DIR)/$$revision/pins.csv \
	    $(RELEASE_PINS_DIR)/$$revision/pin_order.csv || exit 1; \
	done
	@scripts/release_pins.py compare \
	  $(foreach r,base eco metal,$(RELEASE_PINS_REFERENCE)/eider_xbar_lef_pins.csv $(RELEASE_PINS_DIR)/$(r)/lef_pins.csv \
	    $(RELEASE_PINS_REFERENCE)/eider_xbar_pin_order.csv $(RELEASE_PINS_DIR)/$(r)/pin_order.csv)

# The bad case holds five signal pins and three shapes of each supply cut
# from C1's LEF and pin-order view, and the same with tx_data[448] one M5 track
# (48 nm) east and rx_valid[3] named rx_vld[3]. The cut tables must equal
# themselves, and the bad ones must fail at exactly those two pins in both.
RELEASE_PINS_CASE = tests/cases/release_pins_bad

release-pins-case: FORCE
	@mkdir -p build/cases/release_pins
	@for view in base bad; do \
	  scripts/release_pins.py lef $(RELEASE_PINS_CASE)/$$view.lef build/cases/release_pins/$${view}_lef.csv \
	    > /dev/null || exit 1; \
	  scripts/release_pins.py order $(RELEASE_PINS_CASE)/$${view}_pins.csv build/cases/release_pins/$${view}_order.csv \
	    > /dev/null || exit 1; \
	done
	@scripts/release_pins.py compare build/cases/release_pins/base_lef.csv build/cases/release_pins/base_lef.csv \
	  build/cases/release_pins/base_order.csv build/cases/release_pins/base_order.csv \
	  > build/cases/release_pins_same.log 2>&1 \
	  || { cat build/cases/release_pins_same.log; echo "release_pins rejected equal tables"; exit 1; }
	@scripts/release_pins.py compare build/cases/release_pins/base_lef.csv build/cases/release_pins/bad_lef.csv \
	  build/cases/release_pins/base_order.csv build/cases/release_pins/bad_order.csv \
	  > build/cases/release_pins.log 2>&1; \
	status=$$?; log=build/cases/release_pins.log; grep '^FAIL' $$log; \
	if [ $$status -eq 0 ] || [ $$(grep -c '^FAIL' $$log) -ne 6 ] \
	    || [ $$(grep -c '^FAIL .*: pin tx_data\[448\] differs: ' $$log) -ne 2 ] \
	    || [ $$(grep -c '^FAIL .*: pin rx_valid\[3\] missing' $$log) -ne 2 ] \
	    || [ $$(grep -c '^FAIL .*: pin rx_vld\[3\] not in the reference' $$log) -ne 2 ]; then \
	  echo "release_pins did not reject the bad case"; exit 1; \
	fi

# timing, clocks, slew and capacitance, IR drop and power of each revision
# at each grade; all four are written even when one fails
handoff-reports: FORCE
	@failed=0; \
	for report in $(HANDOFF_REPORTS); do \
	  $(MAKE) --no-print-directory handoff-reports-$$report || failed=1; \
	done; \
	exit $$failed

$(addprefix handoff-reports-,$(HANDOFF_REPORTS)): handoff-reports-%: FORCE
	@mkdir -p $(HANDOFF_REPORTS_DIR)/$(subst -,_,$*)
	@rm -f $(addprefix $(HANDOFF_REPORTS_DIR)/$(subst -,_,$*)/,timing.txt clocks.txt electrical.txt ir.txt power.txt)
	@scripts/handoff_timing.sh $* build/$(call handoff_level,$*) $(HANDOFF_REPORTS_DIR)/$(subst -,_,$*)/paths \
	  constraints/eider_xbar$(call handoff_grade,$*).sdc
	@scripts/handoff_reports.py --revision $* \
	  --run build/signoff/eider_xbar$(call handoff_grade,$*)-$(call handoff_revision,$*) \
	  --partition-runs ingress=build/signoff/ingress$(call handoff_grade,$*),crossbar=build/signoff/crossbar$(call handoff_grade,$*) \
	  --partitions $(HANDOFF_PARTITIONS) \
	  --paths $(HANDOFF_REPORTS_DIR)/$(subst -,_,$*)/paths --out $(HANDOFF_REPORTS_DIR)/$(subst -,_,$*)

# The bad run's timing table stops before its end line, as a run cut short
# leaves it, so no report may be written from it.
handoff-reports-case: FORCE
	@mkdir -p build/cases
	@scripts/handoff_reports.py --revision bad --run tests/cases/handoff_reports_bad \
	  --partition-runs crossbar=tests/cases/handoff_reports_bad --partitions u_crossbar \
	  --paths tests/cases/handoff_reports_bad --out build/cases/handoff_reports > build/cases/handoff_reports.log 2>&1; \
	status=$$?; cat build/cases/handoff_reports.log; \
	if [ $$status -eq 0 ] || ! grep -q '^FAIL bad: .*sta.tsv ends early' build/cases/handoff_reports.log \
	    || [ -e build/cases/handoff_reports/timing.txt ]; then \
	  echo "handoff_reports did not reject the bad run"; exit 1; \
	fi

.PHONY: pin-order pin-order-case release-pins release-pins-case handoff-reports $(addprefix handoff-reports-,$(HANDOFF_REPORTS)) handoff-reports-case

endif
