# Change 1 after release 1.0: the lane lock-loss interrupt, as an ECO on the release's final
# database. The frozen design (rtl/, tb/, constraints/ and the flow) is never edited: the
# patches in eco/ are applied to a copy in build/eco1/src, which is synthesized with the
# release's synthesis script, and the netlist change is applied to the release's final database
# by the scripted stages below.

ECO1_DIR = $(CURDIR)/build/eco1
ECO1_SRC = build/eco1/src
ECO1_WORK = $(ECO1_DIR)/flow
ECO1_RESULTS = $(ECO1_WORK)/results/asap7/cheonan_css/base
ECO1_STAMPS = $(ECO1_WORK)/stamps
ECO1_PATCHES = eco/status.patch $(sort $(filter-out eco/status.patch,$(wildcard eco/*.patch)))
ECO1_COPIED = $(sort $(wildcard rtl/*.sv tb/*.sv model/*.py) $(shell find tests/cases -type f 2>/dev/null))

# The ECO's stages run on a fixed number of threads whatever NUM_CORES is, so that they repeat
# exactly: four, and ten for detailed routing.
ECO1_CORES = 4
ECO1_ROUTE_CORES = 10
ECO1_ORFS = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ECO1_WORK) \
       NUM_CORES=$(ECO1_CORES)
ECO1_DESIGN_FILES := $(shell /usr/bin/python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' eco/design.json)

.PHONY: eco1-src eco1-synth eco1-model

# the patched copy: the frozen RTL, bench, model and cases with every patch of eco/ applied
eco1-src:
	@if $(STAGE) fresh $(ECO1_STAMPS) src - $(ECO1_COPIED) $(ECO1_PATCHES); then echo "eco1-src: inputs unchanged"; \
	else rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC)/tests && \
	  cp -r rtl tb model $(ECO1_SRC)/ && cp -r tests/cases $(ECO1_SRC)/tests/ && \
	  rm -rf $(ECO1_SRC)/model/__pycache__ && \
	  for p in $(ECO1_PATCHES); do echo "eco1-src: $$p"; patch -s -p1 -d $(ECO1_SRC) < $$p || exit 1; done && \
	  $(STAGE) done $(ECO1_STAMPS) src - $(ECO1_COPIED) $(ECO1_PATCHES); fi

# the patched model's unit tests, and every case of the copy against what that model writes
eco1-model: eco1-src
	cd $(ECO1_SRC)/model && $${PYTHON_EXE:-python3} -m unittest -q test_model
	$${PYTHON_EXE:-python3} $(ECO1_SRC)/model/make_cases.py --check > /dev/null

# the release's synthesis script on the patched copy, run again when the copy's RTL changes
ECO1_SYNTH_INPUTS = $(ECO1_DESIGN_FILES) flow/config.mk flow/synth_canonicalize.tcl constraints/func.sdc
eco1-synth: eco1-src
	@if $(STAGE) fresh $(ECO1_STAMPS) synth - $(ECO1_SYNTH_INPUTS); \
	then echo "eco1-synth: inputs unchanged"; \
	else rm -f $(ECO1_STAMPS)/synth && \
	  $(ECO1_ORFS) DONT_USE_CELLS="$(SYNTH_DONT_USE)" VERILOG_FILES="$(addprefix $(CURDIR)/,$(ECO1_DESIGN_FILES))" \
	    do-yosys-canonicalize do-yosys do-1_synth && \
	  $(STAGE) done $(ECO1_STAMPS) synth - $(ECO1_SYNTH_INPUTS); fi

# the ECO list: new registers and gates of the patched synthesis, against the release's netlist
ECO1_LIST = $(ECO1_DIR)/list/eco1.list
ECO1_STAGE = $(ECO1_ORFS) DONT_USE_CELLS="$(DONT_USE)" ECO_LIST=$(ECO1_LIST) run
.PHONY: eco1-list eco1-netlist eco1-hold eco1-route eco1-final eco1

eco1-list: eco1-synth final
	@mkdir -p $(ECO1_DIR)/list
	@if $(STAGE) fresh $(ECO1_STAMPS) list synth eco/eco1_list.py eco/netlist.py $(RESULTS)/6_final.v; \
	then echo "eco1-list: inputs unchanged"; \
	else rm -f $(ECO1_STAMPS)/list && \
	  echo 'read_db $(ECO1_RESULTS)/1_synth.odb' > $(ECO1_DIR)/list/flat.tcl && \
	  echo 'write_verilog $(ECO1_DIR)/list/synth_flat.v' >> $(ECO1_DIR)/list/flat.tcl && \
	  openroad -no_splash -exit $(ECO1_DIR)/list/flat.tcl > $(ECO1_DIR)/list/flat.log 2>&1 && \
	  $${PYTHON_EXE:-python3} eco/eco1_list.py $(ECO1_DIR)/list/synth_flat.v $(RESULTS)/6_final.v $(ECO1_LIST) && \
	  diff -u eco/eco1.list $(ECO1_LIST) && \
	  $(STAGE) done $(ECO1_STAMPS) list synth eco/eco1_list.py eco/netlist.py $(RESULTS)/6_final.v; fi

# the cells and connections on a copy of the release's final database
eco1-netlist: eco1-list
	@if $(STAGE) fresh $(ECO1_STAMPS) netlist list eco/eco1_netlist.tcl $(RESULTS)/6_final.odb; \
	then echo "eco1-netlist: inputs unchanged"; \
	else rm -f $(ECO1_STAMPS)/netlist && \
	  cp $(RESULTS)/6_final.odb $(ECO1_RESULTS)/eco1_0_release.odb && \
	  cp $(RESULTS)/6_final.sdc $(ECO1_RESULTS)/eco1_0_release.sdc && \
	  $(ECO1_STAGE) ECO_FROM=eco1_0_release ECO_TO=eco1_1_netlist RUN_LOG_NAME_STEM=eco1_1_netlist \
	    RUN_SCRIPT=$(CURDIR)/eco/eco1_netlist.tcl && \
	  $(STAGE) done $(ECO1_STAMPS) netlist list eco/eco1_netlist.tcl $(RESULTS)/6_final.odb; fi

# hold on the new paths, in the release's order of corners and modes
ECO1_HOLD = $(ECO1_STAGE) $(TYPICAL) RUN_SCRIPT=$(CURDIR)/eco/eco1_repair.tcl
ECO1_HOLD_STEPS = \
	$(ECO1_HOLD) CORNERS=fast ECO_FROM=eco1_1_netlist ECO_TO=eco1_2_hold_fast RUN_LOG_NAME_STEM=eco1_2_hold_fast && \
	$(ECO1_HOLD) CORNERS=slow ECO_FROM=eco1_2_hold_fast ECO_TO=eco1_2_hold_slow RUN_LOG_NAME_STEM=eco1_2_hold_slow && \
	$(ECO1_HOLD) CORNERS=typical ECO_FROM=eco1_2_hold_slow ECO_TO=eco1_2_hold_typical RUN_LOG_NAME_STEM=eco1_2_hold_typical && \
	$(ECO1_HOLD) CORNERS=slow REPAIR_MODE=shift ECO_FROM=eco1_2_hold_typical ECO_TO=eco1_2_shift_slow RUN_LOG_NAME_STEM=eco1_2_shift_slow && \
	$(ECO1_HOLD) CORNERS=fast REPAIR_MODE=shift ECO_FROM=eco1_2_shift_slow ECO_TO=eco1_2_shift_fast RUN_LOG_NAME_STEM=eco1_2_shift_fast
eco1-hold: eco1-netlist
	@if $(STAGE) fresh $(ECO1_STAMPS) hold netlist eco/eco1_repair.tcl constraints/func.sdc constraints/shift.sdc; \
	then echo "eco1-hold: inputs unchanged"; \
	else rm -f $(ECO1_STAMPS)/hold && $(ECO1_HOLD_STEPS) && \
	  $(STAGE) done $(ECO1_STAMPS) hold netlist eco/eco1_repair.tcl constraints/func.sdc constraints/shift.sdc; fi

# Global routing of any repair buffer's nets, then detailed routing of the nets without wires
# alone, in a scratch design read from DEF where every other net is special wiring
# (eco1_route.py, eco1_route.tcl); their wires are copied into the ECO database
# (eco1_copy_wires.py). Then fill, and the release's final steps: extraction, reports and GDS.
ECO1_ROUTE_INPUTS = eco/eco1.list eco/eco1_guides.tcl eco/eco1_route.py eco/eco1_route.tcl eco/eco1_route_check.py \
  eco/eco1_copy_wires.py eco/eco1_corner_fix.py eco/eco1_corner_check.tcl eco/eco1_fill.tcl
# Rounds of routing: the routed nets that the route check finds too near a held shape are routed
# again in the next round, every other net held, with a nub outside each corner that they came
# too near. A second round did not converge (runs/eco1.rst), so the stage routes once and
# reports the pairs that are left. The router keeps the layer's spacing from the held wires but
# not the corner rule; eco1_corner_fix.py then runs the router's checker over the routed nets'
# area and mends each corner marker on a routed net with a patch that extends the routed shape
# beside the other, taking back any patch that brings a new marker.
ECO1_ROUTE_ROUNDS = 1
ECO1_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_32x46.lef fakeregfile_128x64.lef \
  fakeram_256x64.lef fakeregfile_64x64.lef)
ECO1_HELD = $(ECO1_DIR)/route
eco1-route: eco1-hold
	@if $(STAGE) fresh $(ECO1_STAMPS) route hold $(ECO1_ROUTE_INPUTS); \
	then echo "eco1-route: inputs unchanged"; \
	else rm -f $(ECO1_STAMPS)/route && rm -rf $(ECO1_HELD) && mkdir -p $(ECO1_HELD) && \
	  : > $(ECO1_HELD)/again.txt && : > $(ECO1_HELD)/nubs.txt && \
	  $(ECO1_STAGE) ECO_FROM=eco1_2_shift_fast ECO_TO=eco1_3_guides RUN_LOG_NAME_STEM=eco1_3_guides \
	    RUN_SCRIPT=$(CURDIR)/eco/eco1_guides.tcl && \
	  from=$(ECO1_RESULTS)/eco1_3_guides.odb && \
	  for round in $(ECO1_ROUTE_ROUNDS); do \
	    openroad -python -no_splash -exit eco/eco1_route.py $$from $(ECO1_HELD)/held.def \
	      $(ECO1_HELD)/held.guide $(ECO1_HELD)/nets_$$round.txt eco/eco1.list $(ECO1_HELD)/again.txt \
	      $(ECO1_HELD)/nubs.txt \
	      > $(ECO1_HELD)/held_$$round.log 2>&1 || { tail -5 $(ECO1_HELD)/held_$$round.log; exit 1; }; \
	    grep "eco route: [0-9]" $(ECO1_HELD)/held_$$round.log; \
	    ECO_LEFS="$(ECO1_LEFS)" ECO_HELD_DEF=$(ECO1_HELD)/held.def ECO_HELD_GUIDES=$(ECO1_HELD)/held.guide \
	      ECO_THREADS=$(ECO1_ROUTE_CORES) ECO_DRC_REPORT=$(ECO1_HELD)/drc_$$round.rpt ECO_ROUTED_ODB=$(ECO1_HELD)/routed.odb \
	      openroad -no_splash -exit eco/eco1_route.tcl > $(ECO1_HELD)/route_$$round.log 2>&1 \
	      || { tail -5 $(ECO1_HELD)/route_$$round.log; exit 1; }; \
	    grep "Number of violations" $(ECO1_HELD)/route_$$round.log | tail -1; \
	    openroad -python -no_splash -exit eco/eco1_copy_wires.py $(ECO1_HELD)/routed.odb $$from \
	      $(ECO1_HELD)/round_$$round.odb $(ECO1_HELD)/nets_$$round.txt > $(ECO1_HELD)/copy_$$round.log 2>&1 \
	      || { tail -5 $(ECO1_HELD)/copy_$$round.log; exit 1; }; \
	    from=$(ECO1_HELD)/round_$$round.odb; \
	    status=0; openroad -python -no_splash -exit eco/eco1_route_check.py $(ECO1_HELD)/routed.odb \
	      $(ECO1_HELD)/nets_$$round.txt $(ECO1_HELD)/nubs.txt $(ECO1_HELD)/conflicts_$$round.txt \
	      > $(ECO1_HELD)/check_$$round.log 2>&1 || status=$$?; \
	    tail -1 $(ECO1_HELD)/check_$$round.log; \
	    cat $(ECO1_HELD)/conflicts_$$round.txt >> $(ECO1_HELD)/nubs.txt; \
	    awk '{print $$1}' $(ECO1_HELD)/conflicts_$$round.txt | sort -u > $(ECO1_HELD)/again.txt; \
	    test $$status -eq 0 && break; \
	    test $$status -eq 3 || { tail -5 $(ECO1_HELD)/check_$$round.log; exit 1; }; \
	  done && \
	  { test $$status -eq 0 || echo "eco1-route: pairs too near are left after $(words $(ECO1_ROUTE_ROUNDS)) rounds (check_*.log)"; } && \
	  cat $(ECO1_HELD)/nets_*.txt | sort -u > $(ECO1_HELD)/nets_routed.txt && \
	  status=0; CORNER_THREADS=$(ECO1_CORES) openroad -python -no_splash -exit eco/eco1_corner_fix.py $$from \
	    $(ECO1_HELD)/nets_routed.txt $(ECO1_HELD)/corner.odb $(ECO1_HELD)/corner.rpt > $(ECO1_HELD)/corner.log 2>&1 \
	    || status=$$?; \
	  grep "^corner fix: [0-9]" $(ECO1_HELD)/corner.log; \
	  test $$status -eq 0 || test $$status -eq 3 || { tail -5 $(ECO1_HELD)/corner.log; exit 1; }; \
	  { test $$status -eq 0 || echo "eco1-route: corner markers are left after the corner fix (corner.rpt)"; } && \
	  cp $(ECO1_HELD)/corner.odb $(ECO1_RESULTS)/eco1_4_route.odb && \
	  $(ECO1_STAGE) ECO_FROM=eco1_4_route ECO_TO=5_route RUN_LOG_NAME_STEM=eco1_5_fill \
	    RUN_SCRIPT=$(CURDIR)/eco/eco1_fill.tcl && \
	  cp $(ECO1_RESULTS)/eco1_0_release.sdc $(ECO1_RESULTS)/5_route.sdc && \
	  $(STAGE) done $(ECO1_STAMPS) route hold $(ECO1_ROUTE_INPUTS); fi

eco1-final: eco1-route
	@if $(STAGE) fresh $(ECO1_STAMPS) final route $(FINAL_INPUTS); \
	then echo "eco1-final: inputs unchanged"; \
	else rm -f $(ECO1_STAMPS)/final $(ECO1_RESULTS)/6_*.odb && \
	  $(ECO1_ORFS) DONT_USE_CELLS="$(DONT_USE)" do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds && \
	  $(STAGE) done $(ECO1_STAMPS) final route $(FINAL_INPUTS); fi

eco1: eco1-final

# the worst path into st_irq and into each new register, before (release) and after (ECO):
# setup at SS, hold at FF
ECO1_TIMING = $(ECO1_ORFS) DONT_USE_CELLS="$(DONT_USE)" run RUN_SCRIPT=$(CURDIR)/eco/eco1_timing.tcl
.PHONY: eco1-timing eco1-picture
eco1-timing:
	@mkdir -p $(ECO1_DIR)/reports
	@for corner in slow fast; do \
	  $(ECO1_TIMING) CORNERS=$$corner TIMING_ODB=$(RESULTS)/6_final.odb RUN_LOG_NAME_STEM=eco1_timing_before_$$corner \
	    TIMING_REPORT=$(ECO1_DIR)/reports/timing_before_$$corner.txt > $(ECO1_DIR)/reports/timing_before_$$corner.log 2>&1 || exit 1; \
	  $(ECO1_TIMING) CORNERS=$$corner TIMING_ODB=$(ECO1_RESULTS)/6_final.odb RUN_LOG_NAME_STEM=eco1_timing_after_$$corner \
	    TIMING_REPORT=$(ECO1_DIR)/reports/timing_after_$$corner.txt > $(ECO1_DIR)/reports/timing_after_$$corner.log 2>&1 || exit 1; \
	done
	@cd $(ECO1_DIR)/reports && for file in timing_before_slow timing_after_slow timing_before_fast timing_after_fast; do \
	  echo "$${file#timing_}:"; cat $$file.txt; echo; done | tee timing.txt

# the ECO region, new cells filled
eco1-picture:
	@mkdir -p $(ECO1_DIR)/reports
	PICTURE_ODB=$(ECO1_RESULTS)/6_final.odb PICTURE_RELEASED=$(ECO1_RESULTS)/eco1_released.txt \
	  PICTURE_BOXES=$(ECO1_DIR)/reports/eco1_boxes.txt openroad -no_splash -exit eco/eco1_picture.tcl \
	  > $(ECO1_DIR)/reports/eco1_boxes.log 2>&1
	$${PYTHON_EXE:-python3} eco/eco1_picture.py $(ECO1_DIR)/reports/eco1_boxes.txt $(ECO1_RESULTS)/6_final.gds \
	  $(ECO1_DIR)/reports/eco1_region.png

# own checks on the ECO
# The targets of tests/*.mk run with the ECO's results, hand-off views and patched copy, and
# write their reports into build/eco1/checks. Review case E1 puts two new registers into each
# clk_q chain and leaves the other chains as they were at release 1.0.
ECO1_CHECKS = $(ECO1_DIR)/checks
ECO1_HANDOFF = $(ECO1_DIR)/handoff
ECO1_SCAN_LENGTHS ?= clk_ln=465 clk_h=620-621 clk_q=514 clk_dsa=98 clk_dsb=98
ECO1_CHECK_VARIABLES = WORK_HOME=$(ECO1_WORK) RESULTS=$(ECO1_RESULTS) HANDOFF_DIR=$(ECO1_HANDOFF) \
  CHECK_REPORTS=$(ECO1_CHECKS) SIM_REPORTS=build/eco1/checks SIM_DIR=build/eco1/sim \
  DESIGN_JSON=eco/design.json SIM_BENCH=$(ECO1_SRC)/tb SIM_CASES=$(ECO1_SRC)/tests/cases \
  DIVIDER_PHASE=build/eco1/divider_phase SCAN_LENGTHS="$(ECO1_SCAN_LENGTHS)"

.PHONY: eco1-own-all eco1-own-checks eco1-own-checks-bad eco1-handoff eco1-scan-table eco1-floorplan \
  eco1-floorplan-bad

eco1-own-all eco1-own-checks eco1-own-checks-bad: eco1-src
	@mkdir -p $(ECO1_CHECKS)
	$(MAKE) --no-print-directory $(patsubst eco1-%,%,$@) $(ECO1_CHECK_VARIABLES)

# one own check on the ECO, such as eco1-check-scan
eco1-check-%: eco1-src
	@mkdir -p $(ECO1_CHECKS)
	$(MAKE) --no-print-directory check-$* $(ECO1_CHECK_VARIABLES)

# hand-off views of the ECO's final database, with the recipes of the release
eco1-handoff:
	$(MAKE) --no-print-directory handoff WORK_HOME=$(ECO1_WORK) RESULTS=$(ECO1_RESULTS) HANDOFF_DIR=$(ECO1_HANDOFF)

# chain table of the integration notes from the ECO's final netlist; SCAN_TABLE_RUN names the run
eco1-scan-table:
	@mkdir -p $(ECO1_CHECKS)
	$(MAKE) --no-print-directory scan-table $(ECO1_CHECK_VARIABLES) SCAN_TABLE=$(ECO1_DIR)/scan_chains.rst

# the floorplan and scan check of the flow on the ECO's final database, and on a mutated copy
# that it must reject as ci-floorplan-bad does
ECO1_FLOORPLAN = $(ECO1_ORFS) DONT_USE_CELLS="$(DONT_USE)" CHECK_STAGE=6_final run \
  RUN_SCRIPT=$(CURDIR)/tests/floorplan_check.tcl

eco1-floorplan:
	@test -f $(ECO1_RESULTS)/6_final.odb || { echo "eco1-floorplan: no $(ECO1_RESULTS)/6_final.odb"; false; }
	@mkdir -p $(ECO1_CHECKS)
	@$(ECO1_FLOORPLAN) RUN_LOG_NAME_STEM=floorplan_check > $(ECO1_CHECKS)/floorplan.log 2>&1; \
	status=$$?; grep "^FAIL\|^pass  chains of\|flops outside\|^floorplan check" $(ECO1_CHECKS)/floorplan.log \
	  || tail -5 $(ECO1_CHECKS)/floorplan.log; exit $$status

eco1-floorplan-bad:
	@test -f $(ECO1_RESULTS)/6_final.odb || { echo "eco1-floorplan-bad: no $(ECO1_RESULTS)/6_final.odb"; false; }
	@mkdir -p $(ECO1_CHECKS)
	! $(ECO1_FLOORPLAN) RUN_LOG_NAME_STEM=floorplan_check_bad CHECK_CASE=$(CURDIR)/tests/cases/floorplan_bad/mutate.tcl \
	  > $(ECO1_CHECKS)/floorplan_bad.log 2>&1
	grep -q "FAIL  .* keeps R0 or MY" $(ECO1_CHECKS)/floorplan_bad.log
	grep -q "FAIL  die and core outline" $(ECO1_CHECKS)/floorplan_bad.log
	grep -q "FAIL  pins on their interface's edge.*rx0_data\[0\] (east)" $(ECO1_CHECKS)/floorplan_bad.log
	grep -q "FAIL  chain 0 reaches" $(ECO1_CHECKS)/floorplan_bad.log
	grep -q "FAIL  1 supply pins off their net" $(ECO1_CHECKS)/floorplan_bad.log
	@echo "pass  the floorplan check fails on the turned macro, the taller die, the moved pin, the cut chain and the loose supply"
