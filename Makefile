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

.PHONY: synth floorplan gplace place timing cts route final ci clean

# ORFS synthesizes again whenever a source is newer, so the later stages call its
# unconditional steps and never synthesize with the wrong list of cells
synth:
	$(ORFS) DONT_USE_CELLS="$(SYNTH_DONT_USE)" synth

floorplan: synth
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" do-floorplan

gplace: floorplan
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

place: gplace
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

timing: place
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" TIMING_STAGE=3_place TIMING_REPORT=$(CURDIR)/runs/timing_place.txt run RUN_SCRIPT=$(CURDIR)/flow/timing_report.tcl

cts route final:
	@echo "make $@: not part of the flow yet" >&2
	@false

CHECK = $(ORFS) DONT_USE_CELLS="$(DONT_USE)" CHECK_STAGE=3_3_place_gp run RUN_SCRIPT=$(CURDIR)/tests/floorplan_check.tcl

# every step runs even after an earlier one failed, and the last line counts them
CI_STEPS = ci-signoff ci-flow ci-early ci-floorplan ci-floorplan-bad
.PHONY: $(CI_STEPS)

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "ci: $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

ci-signoff:
	signoff run signoff/cheonan_css.toml --only lock,design,bench,mutants

ci-flow: gplace

ci-early:
	signoff run signoff/cheonan_css.toml --early $(RESULTS)/3_3_place_gp.odb

ci-floorplan:
	$(CHECK)

# the check must catch a turned macro, a pin on the wrong edge, a broken chain and a
# cell without supply
ci-floorplan-bad:
	! $(CHECK) CHECK_CASE=$(CURDIR)/tests/cases/floorplan_bad/mutate.tcl > $(WORK_HOME)/floorplan_bad.log 2>&1
	grep -q "FAIL  .* keeps R0 or MY" $(WORK_HOME)/floorplan_bad.log
	grep -q "FAIL  pins on their interface's edge" $(WORK_HOME)/floorplan_bad.log
	grep -q "FAIL  chain 0 reaches" $(WORK_HOME)/floorplan_bad.log
	grep -q "FAIL  1 supply pins off their net" $(WORK_HOME)/floorplan_bad.log

clean:
	rm -rf $(WORK_HOME)
