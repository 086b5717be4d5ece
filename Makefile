FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
WORK_HOME = $(CURDIR)/build/flow
RESULTS = $(WORK_HOME)/results/asap7/cheonan_css/base

# the platform sets DONT_USE_CELLS itself, so the list is passed on the command line
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

# synthesis keeps registers on LVT and logic on RVT and leaves SLVT to repair
LVT_LOGIC = $(foreach group,A B F H I M N O X,$(group)*_ASAP7_75t_L)
SYNTH_DONT_USE = $(DONT_USE) SDF* $(LVT_LOGIC) *_ASAP7_75t_SL

ORFS = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK_HOME) \
       NUM_CORES=$(NUM_CORES)

.PHONY: synth floorplan gplace place timing tree cts groute route eco hold final ci clean hold-buffers

# A stage runs again only when the content of its inputs or of the stage before it changed.
# ORFS's own targets go by file dates, so its unconditional steps are called.
STAMPS = $(WORK_HOME)/stamps
STAGE = /usr/bin/python3 $(CURDIR)/flow/stage.py
DESIGN_FILES := $(shell /usr/bin/python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' design.json)

define stage
	@if $(STAGE) fresh $(STAMPS) $(1) $(2) $(3); then echo "$(1): inputs unchanged"; \
	else rm -f $(STAMPS)/$(1) && $(4) && $(STAGE) done $(STAMPS) $(1) $(2) $(3); fi
endef

SYNTH_INPUTS = design.json $(DESIGN_FILES) flow/config.mk flow/synth_canonicalize.tcl constraints/func.sdc
FLOORPLAN_INPUTS = flow/pins.tcl flow/scan_replace.tcl flow/macros.tcl flow/pdn.tcl
GPLACE_INPUTS = flow/scan_stitch.tcl flow/scan_en_tree.tcl flow/spares.tcl flow/spares_common.tcl
PLACE_INPUTS = flow/supplies.tcl flow/spares_fix.tcl flow/spares_common.tcl
CTS_INPUTS = flow/cts.mk flow/cts_prepare.tcl flow/cts_post.tcl flow/cts_shift.tcl constraints/func.sdc constraints/shift.sdc
REPAIR_INPUTS = flow/scan_order.tcl flow/scan_cones.tcl flow/cts_repair.tcl flow/shift_case.tcl constraints/shift.sdc
GROUTE_INPUTS = flow/route.mk flow/grt_sdc.tcl flow/grt_repair.tcl flow/shift_case.tcl constraints/shift.sdc
ROUTE_INPUTS = flow/route.mk
FINAL_INPUTS = flow/final_layers.tcl

synth:
	$(call stage,synth,-,$(SYNTH_INPUTS),$(ORFS) DONT_USE_CELLS="$(SYNTH_DONT_USE)" do-yosys-canonicalize do-yosys do-1_synth)

floorplan: synth
	$(call stage,floorplan,synth,$(FLOORPLAN_INPUTS),$(ORFS) DONT_USE_CELLS="$(DONT_USE)" do-floorplan)

gplace: floorplan
	$(call stage,gplace,floorplan,$(GPLACE_INPUTS),$(ORFS) DONT_USE_CELLS="$(DONT_USE)" do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)

place: gplace
	$(call stage,place,gplace,$(PLACE_INPUTS),$(ORFS) DONT_USE_CELLS="$(DONT_USE)" do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)

timing: place
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" TIMING_STAGE=3_place TIMING_REPORT=$(CURDIR)/runs/timing_place.txt run RUN_SCRIPT=$(CURDIR)/flow/timing_report.tcl

# bump sites for the [power] sources of the sign-off configuration
bumps: floorplan
	BUMPS_ODB=$(RESULTS)/2_floorplan.odb BUMPS_OUT=$(WORK_HOME)/bumps.toml openroad -no_splash -exit flow/bumps.tcl
	cat $(WORK_HOME)/bumps.toml

# The tree is built and balanced with the slow corner alone. A shift-mode session with both
# corners then delays the byte clocks' test leg and st_clk, which has no generated clock to
# mix the corners. Setup is then repaired at the slow corner, hold at the fast, the slow and
# the typical corner, shift-mode hold at the slow and the fast corner, and setup again at the
# slow corner, each in a session with that corner and mode alone. Functional hold is repaired
# at every corner that sign-off times: in run signoff6 the st_clk delay stages left twelve
# status outputs up to 6.9 ps short of hold at the slow corner after global routing, which the
# fast-corner session alone does not see.
# the platform names no typical corner for a run, so its files are given here
TYPICAL = TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)'
REPAIR = $(ORFS) DONT_USE_CELLS="$(DONT_USE)" run RUN_SCRIPT=$(CURDIR)/flow/cts_repair.tcl
TREE_STEPS = $(ORFS) DONT_USE_CELLS="$(DONT_USE)" CORNERS=slow do-4_1_cts && \
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" RUN_LOG_NAME_STEM=4_1_cts_shift run RUN_SCRIPT=$(CURDIR)/flow/cts_shift.tcl
# the scan chains are ordered along the tree's leaves before any repair, and every functional
# pin's fan-in must be the same before and after: $(1) database before, $(2) after, $(3) folder
define scan_cones
mkdir -p $(3) && \
( ODB=$(1) OUT=$(3)/before.txt openroad -no_splash -exit flow/scan_cones.tcl > $(3)/before.log 2>&1 & \
  ODB=$(2) OUT=$(3)/after.txt openroad -no_splash -exit flow/scan_cones.tcl > $(3)/after.log 2>&1 & wait ) && \
grep -q "^scan cones:" $(3)/before.log && grep -q "^scan cones:" $(3)/after.log && \
sort $(3)/before.txt > $(3)/before.sorted && sort $(3)/after.txt > $(3)/after.sorted && \
{ diff $(3)/before.sorted $(3)/after.sorted > $(3)/diff.txt; \
  changed=$$(grep -c '^>' $(3)/diff.txt); pins=$$(wc -l < $(3)/after.sorted); \
  if test $$changed -eq 0 -a $$pins -gt 0; then echo "scan cones: $$pins functional pins, fan-in unchanged"; \
  else echo "scan cones: FAIL  $$changed of $$pins functional pins changed fan-in ($(3)/diff.txt)"; false; fi; }
endef
REPAIR_STEPS = rm -f $(RESULTS)/4_cts.odb $(RESULTS)/4_1_cts_scan.odb && \
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" CORNERS=slow RUN_LOG_NAME_STEM=4_1_cts_scan run RUN_SCRIPT=$(CURDIR)/flow/scan_order.tcl && \
	test -f $(RESULTS)/4_1_cts_scan.odb && \
	$(call scan_cones,$(RESULTS)/4_1_cts_shift.odb,$(RESULTS)/4_1_cts_scan.odb,$(WORK_HOME)/scan_cones) && \
	$(REPAIR) CORNERS=slow REPAIR_CHECK=setup REPAIR_FROM=4_1_cts_scan REPAIR_TO=4_2_cts_setup RUN_LOG_NAME_STEM=4_2_cts_setup && \
	$(REPAIR) CORNERS=fast REPAIR_CHECK=hold REPAIR_FROM=4_2_cts_setup REPAIR_TO=4_3_cts_hold RUN_LOG_NAME_STEM=4_3_cts_hold && \
	$(REPAIR) CORNERS=slow REPAIR_CHECK=hold REPAIR_FROM=4_3_cts_hold REPAIR_TO=4_3_cts_hold_slow RUN_LOG_NAME_STEM=4_3_cts_hold_slow && \
	$(REPAIR) $(TYPICAL) CORNERS=typical REPAIR_CHECK=hold REPAIR_FROM=4_3_cts_hold_slow REPAIR_TO=4_3_cts_hold_typical RUN_LOG_NAME_STEM=4_3_cts_hold_typical && \
	$(REPAIR) CORNERS=slow REPAIR_CHECK=hold REPAIR_MODE=shift REPAIR_FROM=4_3_cts_hold_typical REPAIR_TO=4_3_cts_shift_slow RUN_LOG_NAME_STEM=4_3_cts_shift_slow && \
	$(REPAIR) CORNERS=fast REPAIR_CHECK=hold REPAIR_MODE=shift REPAIR_FROM=4_3_cts_shift_slow REPAIR_TO=4_3_cts_shift_fast RUN_LOG_NAME_STEM=4_3_cts_shift_fast && \
	$(REPAIR) CORNERS=slow REPAIR_CHECK=setup REPAIR_FROM=4_3_cts_shift_fast REPAIR_TO=4_cts RUN_LOG_NAME_STEM=4_4_cts_setup && \
	test -f $(RESULTS)/4_cts.odb

tree: place
	$(call stage,tree,place,$(CTS_INPUTS),$(TREE_STEPS))

cts: tree
	$(call stage,cts,tree,$(REPAIR_INPUTS),$(REPAIR_STEPS))

# global route and its repair at global-route parasitics, one corner a session (groute), then
# detailed route (route), so that a change can be judged at global route
GRT_REPAIR = $(ORFS) DONT_USE_CELLS="$(DONT_USE)" run RUN_SCRIPT=$(CURDIR)/flow/grt_repair.tcl
GROUTE_STEPS = $(ORFS) DONT_USE_CELLS="$(DONT_USE)" do-5_1_grt && \
	$(GRT_REPAIR) CORNERS=slow REPAIR_CHECK=setup REPAIR_FROM=5_1_grt REPAIR_TO=5_1_grt_setup RUN_LOG_NAME_STEM=5_1_grt_setup && \
	$(GRT_REPAIR) CORNERS=fast REPAIR_CHECK=hold REPAIR_FROM=5_1_grt_setup REPAIR_TO=5_1_grt_hold RUN_LOG_NAME_STEM=5_1_grt_hold && \
	$(GRT_REPAIR) CORNERS=slow REPAIR_CHECK=hold REPAIR_FROM=5_1_grt_hold REPAIR_TO=5_1_grt_hold_slow RUN_LOG_NAME_STEM=5_1_grt_hold_slow && \
	$(GRT_REPAIR) $(TYPICAL) CORNERS=typical REPAIR_CHECK=hold REPAIR_FROM=5_1_grt_hold_slow REPAIR_TO=5_1_grt_hold_typical RUN_LOG_NAME_STEM=5_1_grt_hold_typical && \
	$(GRT_REPAIR) CORNERS=slow REPAIR_CHECK=hold REPAIR_MODE=shift REPAIR_FROM=5_1_grt_hold_typical REPAIR_TO=5_1_grt_shift_slow RUN_LOG_NAME_STEM=5_1_grt_shift_slow && \
	$(GRT_REPAIR) CORNERS=fast REPAIR_CHECK=hold REPAIR_MODE=shift REPAIR_FROM=5_1_grt_shift_slow REPAIR_TO=5_1_grt_shift_fast RUN_LOG_NAME_STEM=5_1_grt_shift_fast && \
	rm -f $(RESULTS)/5_1_grt.odb && \
	$(GRT_REPAIR) CORNERS=slow REPAIR_CHECK=setup REPAIR_FROM=5_1_grt_shift_fast REPAIR_TO=5_1_grt RUN_LOG_NAME_STEM=5_1_grt_setup2
ROUTE_STEPS = $(ORFS) DONT_USE_CELLS="$(DONT_USE)" do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

groute: cts
	$(call stage,groute,cts,$(GROUTE_INPUTS),$(GROUTE_STEPS))

route: groute
	$(call stage,route,groute,$(ROUTE_INPUTS),$(ROUTE_STEPS))

# cells that a script placed take their row's orientation, and their nets are routed again
ECO_INPUTS = flow/eco_orient.tcl
eco: route
	$(call stage,eco,route,$(ECO_INPUTS),$(ORFS) DONT_USE_CELLS="$(DONT_USE)" ECO_FROM=5_3_fillcell ECO_TO=5_4_eco RUN_LOG_NAME_STEM=5_4_eco run RUN_SCRIPT=$(CURDIR)/flow/eco_orient.tcl)

# Hold is repaired again on the routed database with extracted parasitics, one corner and mode
# a session, in at most three rounds, each routed with every other net held and timed again at
# every corner (flow/hold_stage.py). It writes 5_route.odb, which the final steps read.
HOLD_INPUTS = flow/hold_stage.py flow/hold_extract.tcl flow/hold_timing.tcl flow/hold_repair.tcl \
  flow/clock_report.tcl flow/shift_case.tcl eco/held_route.py eco/held_route.tcl eco/held_guides.tcl \
  eco/held_corner_check.tcl constraints/func.sdc constraints/shift.sdc
# the held-net route runs on a fixed number of threads, so that the stage repeats exactly
HOLD_ROUTE_CORES = 8
HOLD_STAGE = FLOW_HOME=$(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK_HOME) \
  DONT_USE="$(DONT_USE)" NUM_CORES=$(NUM_CORES) HOLD_ROUTE_CORES=$(HOLD_ROUTE_CORES) \
  /usr/bin/python3 $(CURDIR)/flow/hold_stage.py 5_4_eco 5_route $(WORK_HOME)/hold
hold: eco
	$(call stage,hold,eco,$(HOLD_INPUTS),$(HOLD_STAGE))

final: hold
	$(call stage,final,hold,$(FINAL_INPUTS),$(ORFS) DONT_USE_CELLS="$(DONT_USE)" do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds)
	$(MAKE) --no-print-directory pictures

# pictures and worst paths of a final database
include flow/final_reports.mk

# Hold buffers of each repair session by endpoint class, one entry a session as
# database:its input:corner:mode. The post-route hold stage reads 5_4_eco and writes 5_route;
# a session whose databases are absent is left out with a note.
HOLD_SESSIONS = 4_3_cts_hold:4_2_cts_setup:fast:func 4_3_cts_hold_slow:4_3_cts_hold:slow:func \
	4_3_cts_hold_typical:4_3_cts_hold_slow:typical:func 4_3_cts_shift_slow:4_3_cts_hold_typical:slow:shift \
	4_3_cts_shift_fast:4_3_cts_shift_slow:fast:shift 5_1_grt_hold:5_1_grt_setup:fast:func \
	5_1_grt_hold_slow:5_1_grt_hold:slow:func 5_1_grt_hold_typical:5_1_grt_hold_slow:typical:func \
	5_1_grt_shift_slow:5_1_grt_hold_typical:slow:shift 5_1_grt_shift_fast:5_1_grt_shift_slow:fast:shift \
	5_route:5_4_eco:fast:func
hold-buffers:
	@printf 'session\tmode\tcorner\tbuffers\tmacro_input\tcrossing\tlink_output\tchain_hop\tscan_port\tother\n' \
	  > $(WORK_HOME)/hold_buffers.tsv
	@for entry in $(HOLD_SESSIONS); do \
	  set -- $$(echo $$entry | tr : ' '); \
	  if ! test -f $(RESULTS)/$$1.odb || ! test -f $(RESULTS)/$$2.odb; then \
	    echo "hold buffers: $$1 left out, no $$1.odb or $$2.odb"; continue; \
	  fi; \
	  $(ORFS) DONT_USE_CELLS="$(DONT_USE)" $(TYPICAL) CORNERS=$$3 REPAIR_MODE=$$4 HOLD_SESSION=$$1 HOLD_BEFORE=$$2 \
	    HOLD_TABLE=$(WORK_HOME)/hold_buffers.tsv RUN_LOG_NAME_STEM=hold_$$1 run \
	    RUN_SCRIPT=$(CURDIR)/flow/hold_buffers.tcl > /dev/null || exit 1; \
	  grep -q "^$$1	" $(WORK_HOME)/hold_buffers.tsv || { echo "hold buffers: $$1 gave no row"; exit 1; }; \
	done
	@awk -F '\t' 'NR > 1 { for (i = 4; i <= NF; i++) sum[i] += $$i; n = NF } \
	  END { printf "all\t-\t-"; for (i = 4; i <= n; i++) printf "\t%d", sum[i]; printf "\n" }' \
	  $(WORK_HOME)/hold_buffers.tsv >> $(WORK_HOME)/hold_buffers.tsv
	@column -t $(WORK_HOME)/hold_buffers.tsv

include flow/handoff.mk

# the project's own checks; each tests/*.mk adds its targets to OWN_CHECKS and the
# demonstrations that they fail on a damaged input to OWN_CHECKS_BAD
OWN_CHECKS =
OWN_CHECKS_BAD =
include $(sort $(wildcard tests/*.mk))

# every check runs even after an earlier one failed, and the last line counts them
define run_all
	@passed=0; failed=0; \
	for step in $(1); do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "$(2): $$step failed"; fi; \
	done; \
	echo "$(2): $$passed passed, $$failed failed"; test $$failed -eq 0
endef

# the same, side by side, each step's output kept in build/checks and shown at the end
define run_side_by_side
	@mkdir -p build/checks; \
	for step in $(1); do \
	  ( $(MAKE) --no-print-directory $$step > build/checks/$$step.log 2>&1; echo $$? > build/checks/$$step.status ) & \
	done; wait; \
	passed=0; failed=0; \
	for step in $(1); do \
	  cat build/checks/$$step.log; \
	  if [ "$$(cat build/checks/$$step.status)" = 0 ]; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "$(2): $$step failed"; fi; \
	done; \
	echo "$(2): $$passed passed, $$failed failed"; test $$failed -eq 0
endef

# The own checks share built models, so they run one after another, beside the sign-off.
.PHONY: signoff own-all own-checks own-checks-bad signoff-run
signoff: final handoff
	$(call run_side_by_side,own-all signoff-run,signoff)

own-all:
	$(call run_all,own-checks own-checks-bad,own checks)

own-checks:
	$(call run_all,$(OWN_CHECKS),own checks)

own-checks-bad:
	$(call run_all,$(OWN_CHECKS_BAD),own checks on damaged inputs)

# SIGNOFF_FLAGS=--record renews runs/signoff.csv; without it the run is compared with the file
SIGNOFF_FLAGS ?=
signoff-run: bench-cases
	signoff run signoff/cheonan_css.toml $(SIGNOFF_FLAGS)

# The locked testbench reads its cases from build/eco1/src/tests/cases, the folder of release
# 1.1's patched copy, so that folder is made a link to tests/cases before the bench runs.
.PHONY: bench-cases
bench-cases:
	@mkdir -p build/eco1/src/tests
	@rm -rf build/eco1/src/tests/cases && ln -s $(CURDIR)/tests/cases build/eco1/src/tests/cases

CHECK = $(ORFS) DONT_USE_CELLS="$(DONT_USE)" CHECK_STAGE=3_3_place_gp run RUN_SCRIPT=$(CURDIR)/tests/floorplan_check.tcl

CI_STEPS = ci-signoff ci-model ci-sims ci-flow ci-early ci-floorplan ci-floorplan-bad
.PHONY: $(CI_STEPS)

ci:
	$(call run_all,$(CI_STEPS),ci)

ci-signoff: bench-cases
	signoff run signoff/cheonan_css.toml --only lock,design,bench,coverage,mutants

# the reference model's unit tests, and the bench cases compared with what the model writes
ci-model:
	cd model && $${PYTHON_EXE:-python3} -m unittest -q test_model
	$${PYTHON_EXE:-python3} model/make_cases.py --check > /dev/null

# the four-state and divider-phase simulations need no layout
ci-sims:
	$(MAKE) --no-print-directory check-fourstate check-fourstate-bad check-divider check-divider-bad

ci-flow: gplace

ci-early:
	signoff run signoff/cheonan_css.toml --early $(RESULTS)/3_3_place_gp.odb

ci-floorplan:
	$(CHECK)

# the check must catch a turned macro, a taller die, a pin on the wrong edge, a broken chain
# and a cell without supply
ci-floorplan-bad:
	! $(CHECK) CHECK_CASE=$(CURDIR)/tests/cases/floorplan_bad/mutate.tcl > $(WORK_HOME)/floorplan_bad.log 2>&1
	grep -q "FAIL  .* keeps R0 or MY" $(WORK_HOME)/floorplan_bad.log
	grep -q "FAIL  die and core outline" $(WORK_HOME)/floorplan_bad.log
	grep -q "FAIL  pins on their interface's edge.*rx0_data\[0\] (east)" $(WORK_HOME)/floorplan_bad.log
	grep -q "FAIL  chain 0 reaches" $(WORK_HOME)/floorplan_bad.log
	grep -q "FAIL  1 supply pins off their net" $(WORK_HOME)/floorplan_bad.log

clean:
	rm -rf $(WORK_HOME)
