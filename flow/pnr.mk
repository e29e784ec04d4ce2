floorplan-%: FORCE
	@$(MAKE) --no-print-directory LEVEL=$* floorplan

pdn-%: FORCE
	@$(MAKE) --no-print-directory LEVEL=$* pdn

place-%: FORCE
	@$(MAKE) --no-print-directory LEVEL=$* place

abstract-%: FORCE
	@$(MAKE) --no-print-directory LEVEL=$* abstract

cts-%: FORCE
	@$(MAKE) --no-print-directory LEVEL=$* cts

grt-%: FORCE
	@$(MAKE) --no-print-directory LEVEL=$* grt

route-%: FORCE
	@$(MAKE) --no-print-directory LEVEL=$* route

final-%: FORCE
	@$(MAKE) --no-print-directory LEVEL=$* final

gds-%: FORCE
	@$(MAKE) --no-print-directory LEVEL=$* gds

allocator-slack-%: FORCE
	@$(MAKE) --no-print-directory LEVEL=$* allocator-slack

check-floorplan-%: FORCE
	@$(MAKE) --no-print-directory LEVEL=$* check-floorplan

scan-flush-%: FORCE
	@$(MAKE) --no-print-directory LEVEL=$* scan-flush

# The bad case must fail the check item by item, so this target succeeds only
# when the check ran and failed.
check-floorplan-case: FORCE
	@mkdir -p build/cases
	@LEVEL=ingress PLACED=tests/cases/floorplan_bad.def TARGET_UTILIZATION=54 \
	  MACRO_HALO="1.08 0.54" MAX_ROUTING_LAYER=M7 PDN_PIN_LAYER=M5 \
	  openroad -exit -no_init scripts/check_floorplan.tcl > build/cases/check_floorplan.log 2>&1; \
	status=$$?; failed=$$(grep -c '^FAIL' build/cases/check_floorplan.log); \
	grep '^FAIL' build/cases/check_floorplan.log; \
	if [ $$status -eq 0 ] || [ $$failed -eq 0 ]; then \
	  echo "check_floorplan did not reject the bad case"; exit 1; \
	fi

# The bad top case places the partitions with the 12.096 um channels of the
# first outline, so this target succeeds only when the channel item fails.
check-floorplan-top-case: FORCE
	@mkdir -p build/cases
	@LEVEL=eider_xbar PLACED=tests/cases/floorplan_top_bad.def EXTRA_LEFS=tests/cases/floorplan_top_bad.lef \
	  MACRO_HALO="1.08 0.54" MAX_ROUTING_LAYER=M7 PDN_PIN_LAYER=M7 openroad -exit -no_init scripts/check_floorplan.tcl \
	  > build/cases/check_floorplan_top.log 2>&1; \
	status=$$?; grep '^FAIL' build/cases/check_floorplan_top.log; \
	if [ $$status -eq 0 ] || ! grep -q '^FAIL macro placement: .*channel west of u_ingress1 is 12.096 um' \
	    build/cases/check_floorplan_top.log; then \
	  echo "check_floorplan did not reject the 12.096 um channels"; exit 1; \
	fi

# The bad netlist keeps chain 0 whole and breaks chains 1 to 3 each in its own
# way, so this target succeeds only when the flush fails exactly those three.
scan-flush-case: FORCE
	@scripts/scan_flush.sh scan_case tests/cases/scan_flush_bad.v tests/cases/scan_flush_bad.rpt \
	  build/cases/scan_flush > /dev/null 2>&1; \
	status=$$?; log=build/cases/scan_flush/flush.log; \
	grep -E '^(PASS|FAIL)' $$log; \
	if [ $$status -eq 0 ] || [ $$(grep -c '^FAIL chain [123]:' $$log) -ne 3 ] \
	    || ! grep -q '^PASS chain 0:' $$log; then \
	  echo "scan_flush did not reject the bad case"; exit 1; \
	fi

# The bad case places a cell whose Vt has no GDS in the merge and a memory
# that is not allowed to stay empty, so this target succeeds only when the
# merge fails on exactly those two and draws the other cell.
gds-merge-case: FORCE
	@mkdir -p build/cases
	@klayout -zz -r flow/gds.py -rd design=gds_missing_layout -rd def_file=tests/cases/gds_missing_layout.def \
	  -rd lef_files="$(addprefix $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
	    asap7sc7p5t_28_R_1x_220121a.lef fakeram_256x128.lef)" \
	  -rd gds_files="$(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds" -rd empty="fakeregfile_.*" \
	  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd out_file=build/cases/gds_missing_layout.gds \
	  > build/cases/gds_merge.log 2>&1; \
	status=$$?; grep '^error' build/cases/gds_merge.log; \
	if [ $$status -eq 0 ] || [ $$(grep -c '^error' build/cases/gds_merge.log) -ne 2 ] \
	    || ! grep -q '^error: INVx1_ASAP7_75t_R has no layout' build/cases/gds_merge.log \
	    || ! grep -q '^error: fakeram_256x128 has no layout' build/cases/gds_merge.log; then \
	  echo "the GDS merge did not reject the bad case"; exit 1; \
	fi

# The bad netlist has a NOR where the reference has a NAND ahead of its one
# register, so this target succeeds only when the ECO check finds exactly
# that register's next state different.
eco-check-case: FORCE
	@mkdir -p build/cases
	@python3 scripts/eco_points.py check tests/cases/eco_check_bad.v tests/cases/eco_check_reference.v \
	  $(PLATFORM_DIR)/lib/NLDM $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib > build/cases/eco_check.log 2>&1; \
	status=$$?; cat build/cases/eco_check.log; \
	if [ $$status -eq 0 ] || [ $$(grep -c '^FAIL' build/cases/eco_check.log) -ne 1 ] \
	    || ! grep -q '^FAIL differs: next state of state' build/cases/eco_check.log; then \
	  echo "the ECO check did not reject the bad case"; exit 1; \
	fi

# The bad top case keeps chain 0 through its partition and chain 2 on aclk
# whole, and breaks chains 1 and 3, so this target succeeds only when the
# flush fails exactly those two.
scan-flush-top-case: FORCE
	@scripts/scan_flush.sh scan_top_case tests/cases/scan_flush_top_bad.v tests/cases/scan_flush_top_bad.rpt \
	  build/cases/scan_flush_top tests/cases/scan_flush_part.v tests/cases/scan_flush_part.rpt \
	  > /dev/null 2>&1; \
	status=$$?; log=build/cases/scan_flush_top/flush.log; \
	grep -E '^(PASS|FAIL)' $$log; \
	if [ $$status -eq 0 ] || [ $$(grep -c '^FAIL chain [13]:' $$log) -ne 2 ] \
	    || [ $$(grep -c '^PASS chain [02]:' $$log) -ne 2 ]; then \
	  echo "scan_flush did not reject the bad top case"; exit 1; \
	fi

ifdef LEVEL

OPENROAD = openroad -exit -no_init -threads 4
OPENROAD_VERSION := $(shell openroad -version)
# The layout of every level is built to the constraints of the 1.0 GHz grade,
# which source the level's own constraints (constraints/LEVEL.sdc) with a
# 1000 ps period; the same layout is signed off under both grades.
SDC_FILE = constraints/$(DESIGN)_1ghz.sdc
SDC_FILES = $(SDC_FILE) constraints/$(DESIGN).sdc
VIEW_DIR = $(LEVEL_DIR)/abstract
PARTITION_LEFS = $(foreach p,$(PARTITIONS),$(dir $(LEVEL_DIR))$(p)/abstract/$(p).lef)
PARTITION_VIEWS = $(PARTITION_LEFS) \
                  $(foreach p,$(PARTITIONS),$(foreach c,SS FF,$(dir $(LEVEL_DIR))$(p)/abstract/$(p)_$(c).lib))
PARTITION_GDS = $(foreach p,$(PARTITIONS),$(dir $(LEVEL_DIR))$(p)/final.gds)
ABSTRACT_SOURCE ?= 7_final
# A level may wrap a stage script in one of its own.
PDN_SCRIPT ?= flow/pdn.tcl
GRT_SCRIPT ?= flow/grt.tcl
GRT_FILES ?=
ROUTE_SCRIPT ?= flow/route.tcl
ROUTE_INPUT ?= $(LEVEL_DIR)/5_grt.odb
ROUTE_FILES ?=
FINAL_SCRIPT ?= flow/final.tcl
# A level may also fix timing on its routed wires, in a stage between the
# detailed route and the final one, which then reads that stage's database.
FIX_SCRIPT ?=
FIX_FILES ?=
FINAL_INPUT = $(if $(FIX_SCRIPT),6_fix,6_route)

FLOORPLAN_VARIABLES = SDC_FILE DIE_AREA CORE_AREA MACRO_HALO PARTITIONS CHANNEL_WIDTH \
                      EDGE_MARGIN SPINE_HEIGHT ROW_GAP ALLOCATOR_DENSITY SCAN_CHAINS
PDN_VARIABLES = PDN_PIN_LAYER PDN_STRAP_PITCH PDN_SRAM_PITCH PDN_TOP_PITCH
PLACE_VARIABLES = SDC_FILE MAX_ROUTING_LAYER PLACE_DENSITY SYNTH_DONT_USE SCAN_CHAINS PLACE_SPARES
CTS_VARIABLES = SDC_FILE MAX_ROUTING_LAYER SYNTH_DONT_USE SETUP_MARGIN HOLD_MARGIN MACRO_CLOCK_LEAD \
                CLOCK_BALANCE CLOCK_LEAF_REACH
GRT_VARIABLES = SDC_FILE MAX_ROUTING_LAYER SYNTH_DONT_USE SETUP_MARGIN HOLD_MARGIN ROUTING_ADJUSTMENT
ROUTE_VARIABLES = MAX_ROUTING_LAYER $(ROUTE_EXTRA_VARIABLES)
FIX_VARIABLES = SDC_FILE HOLD_MARGIN MAX_ROUTING_LAYER $(FIX_EXTRA_VARIABLES)
FINAL_VARIABLES = SDC_FILE

STAGE_VARIABLES = SDC_FILE ABSTRACT_SOURCE TARGET_UTILIZATION \
                  $(FLOORPLAN_VARIABLES) $(PDN_VARIABLES) $(PLACE_VARIABLES) \
                  $(CTS_VARIABLES) $(GRT_VARIABLES) $(ROUTE_VARIABLES) $(FIX_VARIABLES) \
                  $(FINAL_VARIABLES)

# The top's settings reach a partition's make through the environment, and the
# partition views are built with them removed, so that each level's stamps see
# only its own settings.
export $(STAGE_VARIABLES)

# Run openroad on a stage script, with its log kept and shown on failure.
# $(call run,SCRIPT,LOG,OPTIONS)
define run
	@mkdir -p $(LEVEL_DIR)/logs $(LEVEL_DIR)/reports
	$(3) $(OPENROAD) $(1) > $(LEVEL_DIR)/logs/$(2).log 2>&1 \
	  || { tail -n 30 $(LEVEL_DIR)/logs/$(2).log; exit 1; }
endef

floorplan: $(LEVEL_DIR)/2_floorplan.odb
pdn: $(LEVEL_DIR)/3_pdn.odb
place: $(LEVEL_DIR)/4_place.odb
cts: $(LEVEL_DIR)/5_cts.odb
grt: $(LEVEL_DIR)/5_grt.odb
route: $(LEVEL_DIR)/6_route.odb
fix: $(LEVEL_DIR)/6_fix.odb
final: $(LEVEL_DIR)/7_final.odb
gds: $(LEVEL_DIR)/final.gds
abstract: $(VIEW_DIR)/$(DESIGN).lef $(foreach c,SS TT FF,$(VIEW_DIR)/$(DESIGN)_$(c).lib)

# partition views for the top
# The top is placed and routed on the partitions' timing views and outlines,
# which a placed partition can give (ABSTRACT_SOURCE=4_place). Only the top's
# GDS needs the partitions routed and drawn.
ifneq ($(PARTITIONS),)
$(LEVEL_DIR)/2_floorplan.hash $(LEVEL_DIR)/4_place.hash: partition-views

partition-views: FORCE
	@for p in $(PARTITIONS); do \
	  env $(foreach v,$(STAGE_VARIABLES),-u $v) \
	    $(MAKE) --no-print-directory LEVEL=$$p LEVEL_DIR=$(dir $(LEVEL_DIR))$$p \
	      ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) abstract || exit 1; \
	done

$(PARTITION_GDS): partition-gds ;

partition-gds: FORCE
	@for p in $(PARTITIONS); do \
	  env $(foreach v,$(STAGE_VARIABLES),-u $v) \
	    $(MAKE) --no-print-directory LEVEL=$$p LEVEL_DIR=$(dir $(LEVEL_DIR))$$p gds || exit 1; \
	done
endif

$(LEVEL_DIR)/2_floorplan.hash: FORCE
	$(call stamp,flow/floorplan.tcl flow/scan_swap.tcl flow/$(DESIGN)/floorplan.tcl $(SDC_FILES) $(PARTITION_VIEWS),$(OPENROAD_VERSION) $(foreach v,$(FLOORPLAN_VARIABLES),$v=$($v)))

$(LEVEL_DIR)/2_floorplan.odb: $(LEVEL_DIR)/1_synth.v $(LEVEL_DIR)/2_floorplan.hash
	$(call run,flow/floorplan.tcl,2_floorplan)
	@cat $(LEVEL_DIR)/reports/2_floorplan.rpt

$(LEVEL_DIR)/3_pdn.hash: FORCE
	$(call stamp,$(sort flow/pdn.tcl $(PDN_SCRIPT)),$(OPENROAD_VERSION) $(foreach v,$(PDN_VARIABLES),$v=$($v)))

$(LEVEL_DIR)/3_pdn.odb: $(LEVEL_DIR)/2_floorplan.odb $(LEVEL_DIR)/3_pdn.hash
	$(call run,$(PDN_SCRIPT),3_pdn)

$(LEVEL_DIR)/4_place.hash: FORCE
	$(call stamp,flow/place.tcl flow/scan_stitch.tcl $(PLACE_SPARES) $(SDC_FILES) $(filter %.lib,$(PARTITION_VIEWS)),$(OPENROAD_VERSION) $(foreach v,$(PLACE_VARIABLES),$v=$($v)))

# The placement picture needs the GUI, which runs without a display.
$(LEVEL_DIR)/4_place.odb: $(LEVEL_DIR)/3_pdn.odb $(LEVEL_DIR)/4_place.hash
	$(call run,-gui flow/place.tcl,4_place,QT_QPA_PLATFORM=offscreen)
	@cat $(LEVEL_DIR)/reports/4_place.rpt

$(LEVEL_DIR)/5_cts.hash: FORCE
	$(call stamp,flow/cts.tcl flow/libraries.tcl flow/stage_report.tcl $(SDC_FILES) $(filter %.lib,$(PARTITION_VIEWS)),$(OPENROAD_VERSION) $(foreach v,$(CTS_VARIABLES),$v=$($v)))

$(LEVEL_DIR)/5_cts.odb: $(LEVEL_DIR)/4_place.odb $(LEVEL_DIR)/5_cts.hash
	$(call run,flow/cts.tcl,5_cts)
	@sed -n '1,/^Design area/p' $(LEVEL_DIR)/reports/5_cts.rpt

$(LEVEL_DIR)/5_grt.hash: FORCE
	$(call stamp,$(sort flow/grt.tcl $(GRT_SCRIPT)) $(GRT_FILES) flow/libraries.tcl flow/stage_report.tcl $(SDC_FILES) $(filter %.lib,$(PARTITION_VIEWS)),$(OPENROAD_VERSION) $(foreach v,$(GRT_VARIABLES),$v=$($v)))

$(LEVEL_DIR)/5_grt.odb: $(LEVEL_DIR)/5_cts.odb $(LEVEL_DIR)/5_grt.hash
	$(call run,$(GRT_SCRIPT),5_grt)
	@grep -A 14 'GRT-0096' $(LEVEL_DIR)/logs/5_grt.log | tail -n 15
	@sed -n '1,/^Design area/p' $(LEVEL_DIR)/reports/5_grt.rpt

$(LEVEL_DIR)/6_route.hash: FORCE
	$(call stamp,$(sort flow/route.tcl $(ROUTE_SCRIPT)) $(ROUTE_FILES),$(OPENROAD_VERSION) $(foreach v,$(ROUTE_VARIABLES),$v=$($v)))

$(LEVEL_DIR)/6_route.odb: $(ROUTE_INPUT) $(LEVEL_DIR)/6_route.hash
	$(call run,$(ROUTE_SCRIPT),6_route)
	@cat $(LEVEL_DIR)/reports/6_route.rpt

ifneq ($(FIX_SCRIPT),)
$(LEVEL_DIR)/6_fix.hash: FORCE
	$(call stamp,$(FIX_SCRIPT) $(FIX_FILES) flow/extract.tcl flow/libraries.tcl flow/stage_report.tcl $(SDC_FILES) $(filter %.lib,$(PARTITION_VIEWS)),$(OPENROAD_VERSION) $(foreach v,$(FIX_VARIABLES),$v=$($v)))

$(LEVEL_DIR)/6_fix.odb: $(LEVEL_DIR)/6_route.odb $(LEVEL_DIR)/6_fix.hash
	$(call run,flow/extract.tcl,6_extract)
	$(call run,$(FIX_SCRIPT),6_fix)
	@cat $(LEVEL_DIR)/reports/6_fix.rpt
	@sed -n '1,6p' $(LEVEL_DIR)/reports/6_fix_before.rpt
endif

$(LEVEL_DIR)/7_final.hash: FORCE
	$(call stamp,$(sort flow/final.tcl $(FINAL_SCRIPT)) flow/libraries.tcl flow/stage_report.tcl $(SDC_FILES) $(filter %.lib,$(PARTITION_VIEWS)),$(OPENROAD_VERSION) $(foreach v,$(FINAL_VARIABLES),$v=$($v)))

# The layout picture needs the GUI, which runs without a display.
$(LEVEL_DIR)/7_final.odb: $(LEVEL_DIR)/$(FINAL_INPUT).odb $(LEVEL_DIR)/7_final.hash
	$(call run,-gui $(FINAL_SCRIPT),7_final,QT_QPA_PLATFORM=offscreen)
	@sed -n '1,/^Design area/p' $(LEVEL_DIR)/reports/7_final.rpt

# GDS
# The kit ships no layout for its fake memories, so they stay empty cells,
# which sign-off takes as black boxes. A partition is drawn from its own GDS.
GDS_ALLOW_EMPTY = fakeram_.*|fakeregfile_.*
GDS_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
           $(foreach vt,$(SYNTH_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(subst SLVT,SL,$(subst RVT,R,$(subst LVT,L,$(vt))))_1x_220121a.lef) \
           $(foreach m,$(SYNTH_MACROS),$(PLATFORM_DIR)/lef/$(m).lef) \
           $(PARTITION_LEFS)
GDS_FILES = $(foreach vt,$(SYNTH_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(subst SLVT,SL,$(subst RVT,R,$(subst LVT,L,$(vt))))_220121a.gds) \
            $(wildcard $(foreach m,$(SYNTH_MACROS),$(PLATFORM_DIR)/gds/$(m).gds)) \
            $(PARTITION_GDS)

$(LEVEL_DIR)/final.gds: $(LEVEL_DIR)/7_final.odb flow/gds.py $(PARTITION_GDS)
	@mkdir -p $(LEVEL_DIR)/logs
	klayout -zz -r flow/gds.py -rd design=$(DESIGN) -rd def_file=$(LEVEL_DIR)/7_final.def \
	  -rd lef_files="$(abspath $(GDS_LEFS))" -rd gds_files="$(GDS_FILES)" \
	  -rd empty="$(GDS_ALLOW_EMPTY)" -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd out_file=$@ > $(LEVEL_DIR)/logs/final_gds.log 2>&1 \
	  || { tail -n 20 $(LEVEL_DIR)/logs/final_gds.log; rm -f $@; exit 1; }
	@grep -E '^(note|error)' $(LEVEL_DIR)/logs/final_gds.log | sort | uniq -c

# The views are written again when their source stage changes, even to an
# older database, so that views of a placed partition never pass for routed
# ones or the other way round.
$(VIEW_DIR)/source.hash: FORCE
	$(call stamp,flow/abstract.tcl,$(ABSTRACT_SOURCE))

# Each corner is written in a session of its own, because with both loaded the
# fast view gets the slow clock-to-output.
VIEW_INPUTS = $(LEVEL_DIR)/$(ABSTRACT_SOURCE).odb $(VIEW_DIR)/source.hash flow/abstract.tcl flow/sdc_copy.tcl $(SDC_FILES)

$(VIEW_DIR)/$(DESIGN).lef $(VIEW_DIR)/$(DESIGN)_SS.lib &: $(VIEW_INPUTS)
	$(call run,flow/abstract.tcl,abstract_SS,CORNER=SS)

$(VIEW_DIR)/$(DESIGN)_FF.lib: $(VIEW_INPUTS)
	$(call run,flow/abstract.tcl,abstract_FF,CORNER=FF)

# sign-off's power and drop analysis of the top reads the typical view
$(VIEW_DIR)/$(DESIGN)_TT.lib: $(VIEW_INPUTS)
	$(call run,flow/abstract.tcl,abstract_TT,CORNER=TT)

check-floorplan: $(LEVEL_DIR)/4_place.odb
	@PLACED=$(LEVEL_DIR)/4_place.odb openroad -exit -no_init scripts/check_floorplan.tcl \
	  > $(LEVEL_DIR)/logs/check_floorplan.log 2>&1 \
	  || { grep '^FAIL' $(LEVEL_DIR)/logs/check_floorplan.log || tail -n 20 $(LEVEL_DIR)/logs/check_floorplan.log; exit 1; }
	@grep -c '^PASS' $(LEVEL_DIR)/logs/check_floorplan.log | xargs echo "check_floorplan $(LEVEL): items passed:"

# At the top the partitions' chains are flushed too, through their placed
# netlists.
SCAN_DB ?= $(LEVEL_DIR)/4_place.odb
SCAN_REPORT ?= $(LEVEL_DIR)/reports/4_place_scan.rpt

scan-flush: $(SCAN_DB)
	@scripts/scan_flush.sh $(DESIGN) $(SCAN_DB) $(SCAN_REPORT) \
	  $(LEVEL_DIR)/scan_flush \
	  $(foreach p,$(PARTITIONS),$(dir $(LEVEL_DIR))$(p)/4_place.odb $(dir $(LEVEL_DIR))$(p)/reports/4_place_scan.rpt)

.PHONY: floorplan pdn place cts grt route fix final gds abstract check-floorplan scan-flush partition-views \
        partition-gds

endif

ifdef LEVEL
allocator-slack: $(LEVEL_DIR)/4_place.odb
	@mkdir -p $(LEVEL_DIR)/logs
	@openroad -exit -no_init -threads 4 scripts/allocator_slack.tcl > $(LEVEL_DIR)/logs/allocator_slack.log 2>&1 \
	  || { tail -n 20 $(LEVEL_DIR)/logs/allocator_slack.log; exit 1; }
	@grep '^allocator step slack' $(LEVEL_DIR)/logs/allocator_slack.log

.PHONY: allocator-slack
endif
