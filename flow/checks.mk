ifndef LEVEL

CHECKS_DIR = build/checks

# four-state reset
# The netlist run reads the three levels' netlists, the top's with the
# partitions as instances. The placed run writes them from the databases
# under PLACED_DIR.
RESET_NETLISTS ?= build/eider_xbar/1_synth.v build/ingress/1_synth.v build/crossbar/1_synth.v
PLACED_DIR ?= build

reset-known: FORCE
	@scripts/reset_known.sh $(CHECKS_DIR)/reset_known/rtl rtl

reset-known-eco: eco-rtl
	@scripts/reset_known.sh $(CHECKS_DIR)/reset_known/eco rtl $(ECO_RTL)/*.sv

reset-known-netlist: synth-eider_xbar synth-ingress synth-crossbar
	@scripts/reset_known.sh $(CHECKS_DIR)/reset_known/netlist netlist $(RESET_NETLISTS)

reset-known-placed: FORCE
	@mkdir -p $(CHECKS_DIR)/reset_known/placed
	@for level in eider_xbar ingress crossbar; do \
	  printf 'read_db %s\nwrite_verilog %s\n' $(PLACED_DIR)/$$level/4_place.odb \
	    $(CHECKS_DIR)/reset_known/placed/$$level.v > $(CHECKS_DIR)/reset_known/placed/write_$$level.tcl; \
	  openroad -exit -no_init -threads 4 $(CHECKS_DIR)/reset_known/placed/write_$$level.tcl \
	    > $(CHECKS_DIR)/reset_known/placed/write_$$level.log 2>&1 \
	    || { tail -n 5 $(CHECKS_DIR)/reset_known/placed/write_$$level.log; exit 1; }; \
	done
	@scripts/reset_known.sh $(CHECKS_DIR)/reset_known/placed netlist \
	  $(foreach l,eider_xbar ingress crossbar,$(CHECKS_DIR)/reset_known/placed/$(l).v)

# The bad copy of ingress_credit loads its credit flop only after the hold-off
# count, without a reset, so rx_credit must be reported unknown after release.
reset-known-case: FORCE
	@mkdir -p build/cases
	@scripts/reset_known.sh build/cases/reset_known rtl tests/cases/reset_known_bad/ingress_credit.sv \
	  > build/cases/reset_known.log 2>&1; \
	status=$$?; grep -E '^(FAIL|RESET)' build/cases/reset_known.log | head -n 4; \
	if [ $$status -eq 0 ] || ! grep -q '^FAIL cycle .* rx_credit = ' build/cases/reset_known.log; then \
	  echo "reset_known did not reject the bad case"; exit 1; \
	fi

# grant to buffer write
latency: FORCE
	@scripts/latency.sh $(CHECKS_DIR)/latency

latency-eco: eco-rtl
	@scripts/latency.sh $(CHECKS_DIR)/latency_eco $(ECO_RTL)/*.sv

# The bad copy of xbar_plane adds a register ahead of the buffer, so every
# cell is written one cycle late and every row must fail.
latency-case: FORCE
	@mkdir -p build/cases
	@scripts/latency.sh build/cases/latency tests/cases/latency_bad/xbar_plane.sv > build/cases/latency.log 2>&1; \
	status=$$?; grep -E '^(FAIL|rows|LATENCY)' build/cases/latency.log | tail -n 4; \
	if [ $$status -eq 0 ] || ! grep -q '^rows 32, .* failures 32$$' build/cases/latency.log; then \
	  echo "latency did not reject the bad case"; exit 1; \
	fi

# The bad copy of the allocator lets both engines grant into a full buffer.
# The unicast run fills output 5 while its receiver holds its credits, so the
# bench must fail before those credits are released.
bench-full-case: FORCE
	@mkdir -p build/cases
	@scripts/bench.sh build/cases/bench_full "+test=unicast +seed=3" tests/cases/bench_full_bad/allocator.sv \
	  > build/cases/bench_full.log 2>&1; \
	status=$$?; grep -m 3 -E '^(ERROR|BENCH)' build/cases/bench_full.log; \
	first=$$(grep -n -m 1 '^ERROR' build/cases/bench_full.log | cut -d: -f1); \
	release=$$(grep -n -m 1 'receiver 5 returns credits' build/cases/bench_full.log | cut -d: -f1); \
	if [ $$status -eq 0 ] || [ -z "$$first" ] || [ -z "$$release" ] || [ $$first -gt $$release ]; then \
	  echo "the unicast bench did not reject the bad case"; exit 1; \
	fi

.PHONY: reset-known reset-known-eco reset-known-netlist reset-known-placed reset-known-case
.PHONY: latency latency-eco latency-case bench-full-case

# utilization and SLVT share
# Every level is read from one stage, and each partition counts once for
# every copy that the top places.
UTILIZATION_LEVELS ?= eider_xbar ingress crossbar
UTILIZATION_SOURCE ?= 4_place

utilization: FORCE
	@mkdir -p $(CHECKS_DIR)
	@DATABASES="$(foreach l,$(UTILIZATION_LEVELS),$(l) $(PLACED_DIR)/$(l)/$(UTILIZATION_SOURCE).odb)" \
	  openroad -exit -no_init scripts/utilization.tcl > $(CHECKS_DIR)/utilization.log 2>&1; \
	status=$$?; grep -v -E '^(\[INFO|OpenROAD|Features|This program|Components)' $(CHECKS_DIR)/utilization.log; \
	[ $$status -eq 0 ]

# The bad DEF has 4 SLVT cells among 10, so the level and the total must fail.
utilization-case: FORCE
	@mkdir -p build/cases
	@DATABASES="crossbar tests/cases/utilization_bad.def" \
	  openroad -exit -no_init scripts/utilization.tcl > build/cases/utilization.log 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL)' build/cases/utilization.log; \
	if [ $$status -eq 0 ] || ! grep -q '^FAIL slvt crossbar: 4 of 10 cells' build/cases/utilization.log \
	    || ! grep -q '^FAIL slvt overall' build/cases/utilization.log; then \
	  echo "utilization did not reject the bad case"; exit 1; \
	fi

.PHONY: utilization utilization-case

# flat timing
# The final netlists and parasitics are read by default. flat-timing-placed
# writes both from the placed databases instead, with parasitics estimated on
# the placement and ideal clocks, so the run can be tried before routing.
FLAT_SOURCE ?= 7_final
FLAT_TOP_NETLIST ?= build/eider_xbar/$(FLAT_SOURCE).v
FLAT_INGRESS_NETLIST ?= build/ingress/$(FLAT_SOURCE).v
FLAT_CROSSBAR_NETLIST ?= build/crossbar/$(FLAT_SOURCE).v
FLAT_TOP_SPEF ?= build/eider_xbar/$(FLAT_SOURCE).spef
FLAT_INGRESS_SPEF ?= build/ingress/$(FLAT_SOURCE).spef
FLAT_CROSSBAR_SPEF ?= build/crossbar/$(FLAT_SOURCE).spef
FLAT_VIEWS = $(CHECKS_DIR)/flat_timing/views

FLAT_OUT ?= $(CHECKS_DIR)/flat_timing
FLAT_SDC ?= constraints/eider_xbar.sdc

flat-timing: FORCE
	@FLAT_SDC=$(FLAT_SDC) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_INGRESS_NETLIST=$(FLAT_INGRESS_NETLIST) \
	  FLAT_CROSSBAR_NETLIST=$(FLAT_CROSSBAR_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
	  FLAT_INGRESS_SPEF=$(FLAT_INGRESS_SPEF) FLAT_CROSSBAR_SPEF=$(FLAT_CROSSBAR_SPEF) CLOCK_TREE_BUILT=1 \
	  scripts/flat_timing.sh $(FLAT_OUT)

flat-timing-eco: FORCE
	@$(MAKE) --no-print-directory flat-timing FLAT_OUT=$(CHECKS_DIR)/flat_timing_eco \
	  FLAT_TOP_NETLIST=build/eider_xbar_eco/$(FLAT_SOURCE).v FLAT_TOP_SPEF=build/eider_xbar_eco/$(FLAT_SOURCE).spef

flat-timing-metal: FORCE
	@$(MAKE) --no-print-directory flat-timing FLAT_OUT=$(CHECKS_DIR)/flat_timing_metal \
	  FLAT_TOP_NETLIST=build/eider_xbar_metal/$(FLAT_SOURCE).v FLAT_TOP_SPEF=build/eider_xbar_metal/$(FLAT_SOURCE).spef

# the same layouts under the constraints of the 1.0 GHz grade
flat-timing-1ghz: FORCE
	@$(MAKE) --no-print-directory flat-timing FLAT_OUT=$(CHECKS_DIR)/flat_timing_1ghz FLAT_SDC=constraints/eider_xbar_1ghz.sdc

flat-timing-1ghz-eco: FORCE
	@$(MAKE) --no-print-directory flat-timing FLAT_OUT=$(CHECKS_DIR)/flat_timing_1ghz_eco FLAT_SDC=constraints/eider_xbar_1ghz.sdc \
	  FLAT_TOP_NETLIST=build/eider_xbar_eco/$(FLAT_SOURCE).v FLAT_TOP_SPEF=build/eider_xbar_eco/$(FLAT_SOURCE).spef

flat-timing-1ghz-metal: FORCE
	@$(MAKE) --no-print-directory flat-timing FLAT_OUT=$(CHECKS_DIR)/flat_timing_1ghz_metal FLAT_SDC=constraints/eider_xbar_1ghz.sdc \
	  FLAT_TOP_NETLIST=build/eider_xbar_metal/$(FLAT_SOURCE).v FLAT_TOP_SPEF=build/eider_xbar_metal/$(FLAT_SOURCE).spef

flat-timing-placed: FORCE
	@mkdir -p $(FLAT_VIEWS)
	@for level in eider_xbar ingress crossbar; do \
	  DATABASE=$(PLACED_DIR)/$$level/4_place.odb VIEWS=$(FLAT_VIEWS)/$$level \
	    openroad -exit -no_init scripts/write_views.tcl > $(FLAT_VIEWS)/$$level.log 2>&1 \
	    || { tail -n 5 $(FLAT_VIEWS)/$$level.log; exit 1; }; \
	done
	@FLAT_TOP_NETLIST=$(FLAT_VIEWS)/eider_xbar.v FLAT_INGRESS_NETLIST=$(FLAT_VIEWS)/ingress.v \
	  FLAT_CROSSBAR_NETLIST=$(FLAT_VIEWS)/crossbar.v FLAT_TOP_SPEF=$(FLAT_VIEWS)/eider_xbar.spef \
	  FLAT_INGRESS_SPEF=$(FLAT_VIEWS)/ingress.spef FLAT_CROSSBAR_SPEF=$(FLAT_VIEWS)/crossbar.spef CLOCK_TREE_BUILT=0 \
	  scripts/flat_timing.sh $(CHECKS_DIR)/flat_timing_placed

.PHONY: flat-timing flat-timing-eco flat-timing-metal flat-timing-1ghz flat-timing-1ghz-eco \
        flat-timing-1ghz-metal flat-timing-placed

# The small case links u_crossbar to a netlist whose module has another name,
# then runs with a missing parasitics file and with a netlist that sta cannot
# read. Each run must fail for its own reason.
FLAT_CASE = tests/cases/flat_timing_bad
FLAT_CASE_VIEWS = build/cases/flat_timing_views

flat-timing-case: FORCE
	@$(FLAT_CASE)/make_spef.sh $(FLAT_CASE_VIEWS)
	@set -- "linked:of 5 partitions linked" "missing:missing $(FLAT_CASE_VIEWS)/absent.spef" \
	  "unreadable:sta ended with status"; \
	for run in "$$@"; do \
	  name=$${run%%:*}; reason=$${run#*:}; \
	  crossbar_spef=$(FLAT_CASE_VIEWS)/crossbar.spef; top_netlist=$(FLAT_CASE)/eider_xbar.v; \
	  [ $$name = missing ] && crossbar_spef=$(FLAT_CASE_VIEWS)/absent.spef; \
	  [ $$name = unreadable ] && top_netlist=$(FLAT_CASE_VIEWS)/eider_xbar.spef; \
	  FLAT_TOP_NETLIST=$$top_netlist FLAT_INGRESS_NETLIST=$(FLAT_CASE)/ingress.v \
	    FLAT_CROSSBAR_NETLIST=$(FLAT_CASE)/crossbar.v FLAT_TOP_SPEF=$(FLAT_CASE_VIEWS)/eider_xbar.spef \
	    FLAT_INGRESS_SPEF=$(FLAT_CASE_VIEWS)/ingress.spef FLAT_CROSSBAR_SPEF=$$crossbar_spef CLOCK_TREE_BUILT=0 \
	    scripts/flat_timing.sh build/cases/flat_timing_$$name > build/cases/flat_timing_$$name.log 2>&1; \
	  status=$$?; grep -m 2 '^FAIL' build/cases/flat_timing_$$name.log; \
	  if [ $$status -eq 0 ] || ! grep -q "^FAIL .*$$reason" build/cases/flat_timing_$$name.log; then \
	    echo "flat_timing did not reject the $$name case"; exit 1; \
	  fi; \
	done

.PHONY: flat-timing-case

# IR split (R14)
# The top's share of the static drop, read from the top's sign-off run
# (ir/NET.voltage.csv) over the top's own cells, and at the top's M6-M7 vias
# over each partition, where the partition's own run is fed. A feed via's drop
# is the current that the partition's own run draws at that feed point through
# the via's resistance in the top's analysis (ir/NET.current.csv, NET.tcl and
# the layout the run exported), and is added to the worst drop of the
# partition's own run. The current that the top's analysis crowds into each via
# from its single node is printed beside it, not judged. make signoff and the
# sign-off command's own default both write the top's run to eider_xbar-base.
IR_SPLIT_DIR ?= build/signoff/eider_xbar-base/ir
IR_SPLIT_DEF ?= $(IR_SPLIT_DIR)/../layout/final.def
IR_SPLIT_VIAS ?= ingress=signoff/ingress.sources.toml crossbar=signoff/crossbar.sources.toml
IR_SPLIT_OWN ?= ingress=build/signoff/ingress/ir crossbar=build/signoff/crossbar/ir
IR_SPLIT_PARTITIONS = u_crossbar,u_ingress0,u_ingress1,u_ingress2,u_ingress3

ir-split: FORCE
	@scripts/ir_split.py 0.7 1.5 $(IR_SPLIT_PARTITIONS) \
	  VDD=$(IR_SPLIT_DIR)/VDD.voltage.csv VSS=$(IR_SPLIT_DIR)/VSS.voltage.csv \
	  --def $(IR_SPLIT_DEF) --total 3 $(addprefix --vias ,$(IR_SPLIT_VIAS)) $(addprefix --own ,$(IR_SPLIT_OWN))

ir-split-eco: FORCE
	@$(MAKE) --no-print-directory ir-split IR_SPLIT_DIR=build/signoff/eider_xbar-eco/ir

ir-split-metal: FORCE
	@$(MAKE) --no-print-directory ir-split IR_SPLIT_DIR=build/signoff/eider_xbar-metal/ir

# the 1.0 GHz grade's runs, at its power
IR_SPLIT_OWN_1GHZ = ingress=build/signoff/ingress_1ghz/ir crossbar=build/signoff/crossbar_1ghz/ir

ir-split-1ghz: FORCE
	@$(MAKE) --no-print-directory ir-split IR_SPLIT_DIR=build/signoff/eider_xbar_1ghz-base/ir \
	  IR_SPLIT_OWN="$(IR_SPLIT_OWN_1GHZ)"

ir-split-1ghz-eco: FORCE
	@$(MAKE) --no-print-directory ir-split IR_SPLIT_DIR=build/signoff/eider_xbar_1ghz-eco/ir \
	  IR_SPLIT_OWN="$(IR_SPLIT_OWN_1GHZ)"

ir-split-1ghz-metal: FORCE
	@$(MAKE) --no-print-directory ir-split IR_SPLIT_DIR=build/signoff/eider_xbar_1ghz-metal/ir \
	  IR_SPLIT_OWN="$(IR_SPLIT_OWN_1GHZ)"

# The bad case has a top cell 3% under the supply and a line that is no
# number, so the top's own cells fail on both nets. At the feed vias, the
# partition's own run draws 10 mA at one VDD feed point (1.95% through its
# via, and 3.67% with the partition's own 12 mV), and one VSS feed point has
# no via in the analysis.
IR_SPLIT_CASE = tests/cases/ir_split_bad

ir-split-case: FORCE
	@mkdir -p build/cases
	@scripts/ir_split.py 0.7 1.5 u_crossbar VDD=$(IR_SPLIT_CASE)/VDD.voltage.csv \
	  VSS=$(IR_SPLIT_CASE)/VSS.voltage.csv --def $(IR_SPLIT_CASE)/final.def --total 3 \
	  --vias crossbar=$(IR_SPLIT_CASE)/crossbar.sources.toml --own crossbar=$(IR_SPLIT_CASE)/own \
	  > build/cases/ir_split.log 2>&1 || true; \
	cat build/cases/ir_split.log; \
	if ! grep -q '^FAIL ir VDD: worst drop .* 21.00 mV' build/cases/ir_split.log \
	    || ! grep -q '^FAIL ir VSS: unparsed line 3' build/cases/ir_split.log \
	    || ! grep -q '^FAIL ir VDD u_crossbar: top.s drop at the feed vias under the partition.s own currents worst 13.67 mV' build/cases/ir_split.log \
	    || ! grep -q '^FAIL ir VDD u_crossbar: worst feed via and partition .* = 25.67 mV' build/cases/ir_split.log \
	    || ! grep -q '^note ir VDD u_crossbar: sign-off.s single node .* puts 8.00 mA' build/cases/ir_split.log \
	    || ! grep -q '^FAIL ir VSS u_crossbar: no via voltage at 1 of 2 feed points' build/cases/ir_split.log; then \
	  echo "ir_split did not reject the bad case"; exit 1; \
	fi

# how the top's analysis feeds each partition's node (scripts/ir_nodes.py),
# with every pin point and its path in ir_nodes.detail
IR_NODES_DIR ?= build/signoff/eider_xbar-base/ir
IR_NODES_DEF ?= $(IR_NODES_DIR)/../layout/final.def
IR_NODES_LEFS ?= ingress=build/ingress/abstract/ingress.lef crossbar=build/crossbar/abstract/crossbar.lef

ir-nodes: FORCE
	@mkdir -p $(CHECKS_DIR)
	@scripts/ir_nodes.py $(IR_NODES_DIR) $(IR_NODES_DEF) $(IR_NODES_LEFS) $(addprefix --own ,$(IR_SPLIT_OWN)) \
	  --detail $(CHECKS_DIR)/ir_nodes.detail

# A current that is no number, a missing voltage file, and a node voltage
# that the currents do not give must each fail.
IR_NODES_CASE = tests/cases/ir_nodes_bad

ir-nodes-case: FORCE
	@mkdir -p build/cases
	@for dir in ir mismatch; do \
	  scripts/ir_nodes.py $(IR_NODES_CASE)/$$dir $(IR_NODES_CASE)/final.def block=$(IR_NODES_CASE)/block.lef; \
	done > build/cases/ir_nodes.log 2>&1 || true; \
	grep '^FAIL' build/cases/ir_nodes.log; \
	if ! grep -q '^FAIL ir_nodes VDD: unparsed line 5 of' build/cases/ir_nodes.log \
	    || ! grep -q '^FAIL ir_nodes VSS: cannot read .*/ir/VSS.voltage.csv' build/cases/ir_nodes.log \
	    || ! grep -q '^FAIL ir_nodes VDD: u_block VDD: rebuilt node drop differs' build/cases/ir_nodes.log; then \
	  echo "ir_nodes did not reject the bad case"; exit 1; \
	fi

.PHONY: ir-split ir-split-eco ir-split-metal ir-split-1ghz ir-split-1ghz-eco ir-split-1ghz-metal ir-split-case ir-nodes ir-nodes-case

# macro power
# Each level's power at the workload as sign-off's power check carries it
# (every macro's typical Liberty power plus the limits' macro_mw, and each
# partition at its own run's power), and with the specification's macro
# figures alone, from power/instances.tsv of each sign-off run.
MACRO_POWER_LIMITS = signoff/ingress.limits.toml signoff/crossbar.limits.toml
MACRO_POWER_LEVELS ?= ingress=build/signoff/ingress crossbar=build/signoff/crossbar \
  eider_xbar=build/signoff/eider_xbar-base eider_xbar_eco=build/signoff/eider_xbar-eco

macro-power: FORCE
	@scripts/macro_power.py $(addprefix --limits ,$(MACRO_POWER_LIMITS)) $(MACRO_POWER_LEVELS)

# The bad case has a partition whose report leaves its macro's adder out of
# the total, and a top with a line that is no number.
MACRO_POWER_CASE = tests/cases/macro_power_bad

macro-power-case: FORCE
	@mkdir -p build/cases
	@scripts/macro_power.py --limits $(MACRO_POWER_CASE)/block.limits.toml \
	  block=$(MACRO_POWER_CASE)/block top=$(MACRO_POWER_CASE)/top > build/cases/macro_power.log 2>&1 || true; \
	cat build/cases/macro_power.log; \
	if ! grep -q '^FAIL block: 3.500 mW as carried (sign-off power_mw 1.500)' build/cases/macro_power.log \
	    || ! grep -q '^FAIL top: unparsed line 3 of' build/cases/macro_power.log; then \
	  echo "macro_power did not reject the bad case"; exit 1; \
	fi

.PHONY: macro-power macro-power-case

# every own check of the finished design, beside the sign-off runs; all run
# even when one fails
own-checks: FORCE
	@failed=0; \
	for check in reset-known reset-known-eco latency latency-eco axi-split \
	    "reset-known-netlist RESET_NETLISTS='$(foreach l,eider_xbar ingress crossbar,build/$(l)/7_final.v)'" \
	    "reset-known-netlist RESET_NETLISTS='$(foreach l,eider_xbar_eco ingress crossbar,build/$(l)/7_final.v)'" \
	    "utilization UTILIZATION_SOURCE=7_final" \
	    "reset-known-netlist RESET_NETLISTS='$(foreach l,eider_xbar_metal ingress crossbar,build/$(l)/7_final.v)'" \
	    "utilization UTILIZATION_SOURCE=7_final UTILIZATION_LEVELS='eider_xbar_eco ingress crossbar'" \
	    "utilization UTILIZATION_SOURCE=7_final UTILIZATION_LEVELS='eider_xbar_metal ingress crossbar'" \
	    flat-timing flat-timing-eco flat-timing-metal flat-timing-1ghz flat-timing-1ghz-eco \
	    flat-timing-1ghz-metal ir-split ir-split-eco ir-split-metal ir-split-1ghz ir-split-1ghz-eco \
	    ir-split-1ghz-metal mask-diff; do \
	  eval $(MAKE) --no-print-directory $$check || { echo "own check failed: $$check"; failed=1; }; \
	done; \
	exit $$failed

.PHONY: own-checks

# sign-off figures of both grades side by side, for the README
grade-table: FORCE
	@scripts/grade_table.py build/signoff

grade-table-case: FORCE
	@mkdir -p build/cases
	@scripts/grade_table.py tests/cases/grade_table_bad > build/cases/grade_table.log 2>&1; \
	status=$$?; grep '^FAIL' build/cases/grade_table.log | head -n 2; \
	if [ $$status -eq 0 ] || ! grep -q '^FAIL .*ingress/report.json' build/cases/grade_table.log \
	    || [ $$(grep -c '^FAIL' build/cases/grade_table.log) -ne 10 ]; then \
	  echo "grade_table did not reject the bad case"; exit 1; \
	fi

.PHONY: grade-table grade-table-case

endif

# partition feed points for the drop analysis (R14)
# The generated files are committed under signoff/, so that a partition's
# sign-off reads them without the top's build. Rerun after a change to either
# power grid, and commit the result.
partition-sources: FORCE
	@$(MAKE) --no-print-directory pdn-eider_xbar
	@TOP_DB=build/eider_xbar/3_pdn.odb OUT_DIR=signoff PARTITIONS="ingress crossbar" \
	  openroad -exit -no_init scripts/partition_sources.tcl > build/eider_xbar/logs/partition_sources.log 2>&1 \
	  || { grep '^FAIL' build/eider_xbar/logs/partition_sources.log || tail -n 20 build/eider_xbar/logs/partition_sources.log; exit 1; }
	@grep 'feed points' build/eider_xbar/logs/partition_sources.log

# The top's floorplan has no straps yet, so every partition must fail.
partition-sources-case: FORCE
	@$(MAKE) --no-print-directory floorplan-eider_xbar
	@mkdir -p build/cases/partition_sources
	@TOP_DB=build/eider_xbar/2_floorplan.odb OUT_DIR=build/cases/partition_sources PARTITIONS="ingress crossbar" \
	  openroad -exit -no_init scripts/partition_sources.tcl > build/cases/partition_sources.log 2>&1; \
	status=$$?; grep '^FAIL' build/cases/partition_sources.log; \
	if [ $$status -eq 0 ] || [ $$(grep -c '^FAIL' build/cases/partition_sources.log) -lt 10 ]; then \
	  echo "partition_sources did not reject the bad case"; exit 1; \
	fi

.PHONY: partition-sources partition-sources-case
