# the including Makefile keeps its default goal, whether this file comes before or after it
CLOCK_GOAL := $(.DEFAULT_GOAL)

CLOCK_STAGE ?= 6_final
CHECK_REPORTS ?= $(CURDIR)/build/checks
CLOCK_REPORTS = $(CHECK_REPORTS)
CLOCK_SESSIONS = func_slow func_fast shift_slow shift_fast
CLOCK_RUN = $(ORFS) DONT_USE_CELLS="$(DONT_USE)" CLOCK_STAGE=$(CLOCK_STAGE) run RUN_SCRIPT=$(CURDIR)/flow/clock_report.tcl

OWN_CHECKS += check-clock
OWN_CHECKS_BAD += check-clock-bad check-clock-cover-bad

.PHONY: check-clock check-clock-bad check-clock-cover-bad

# Each mode and corner gets a session of its own, since with both corners loaded a divided
# clock takes the slow corner's delay up to its divider at the fast corner too. All four
# run even after one has failed, and their crossing tables make the skew report.
check-clock:
	@test -f $(RESULTS)/$(CLOCK_STAGE).odb || { echo "check-clock: no $(RESULTS)/$(CLOCK_STAGE).odb"; false; }
	@mkdir -p $(CLOCK_REPORTS)
	@rm -f $(foreach session,$(CLOCK_SESSIONS),$(CLOCK_REPORTS)/clock_$(session).*) $(CLOCK_REPORTS)/clock_skew.txt
	@failed=0; \
	for session in $(CLOCK_SESSIONS); do \
	  echo "check-clock: $$session"; \
	  $(CLOCK_RUN) CLOCK_MODE=$${session%_*} CORNERS=$${session#*_} RUN_LOG_NAME_STEM=clock_$$session \
	    CLOCK_REPORT=$(CLOCK_REPORTS)/clock_$$session.txt CLOCK_CROSSINGS=$(CLOCK_REPORTS)/clock_$$session.skew \
	    > $(CLOCK_REPORTS)/clock_$$session.log 2>&1 || failed=$$((failed + 1)); \
	  grep -s "^FAIL  \|^clock check" $(CLOCK_REPORTS)/clock_$$session.txt \
	    || echo "no report, see $(CLOCK_REPORTS)/clock_$$session.log"; \
	done; \
	{ echo "clock skew at the crossings among clk_ln, clk_h and clk_q, capture less launch arrival, in ps;"; \
	  echo "every timed path between two of them, a clock gate's enable captured at the gate's clock pin (func mode)"; \
	  echo; cat $(foreach session,$(CLOCK_SESSIONS),$(CLOCK_REPORTS)/clock_$(session).skew); \
	} > $(CLOCK_REPORTS)/clock_skew.txt || failed=$$((failed + 1)); \
	echo "check-clock: $$failed failed, reports in $(CLOCK_REPORTS)"; \
	test $$failed -eq 0

# eight buffers ahead of four clk_h pair registers of the lane 0 gearbox must break that
# domain's skew and the skew of the crossing from clk_ln into them
check-clock-bad:
	@test -f $(RESULTS)/$(CLOCK_STAGE).odb || { echo "check-clock-bad: no $(RESULTS)/$(CLOCK_STAGE).odb"; false; }
	@mkdir -p $(CLOCK_REPORTS)
	@rm -f $(CLOCK_REPORTS)/clock_bad.*
	! $(CLOCK_RUN) CLOCK_MODE=func CORNERS=slow RUN_LOG_NAME_STEM=clock_bad \
	  CLOCK_CASE=$(CURDIR)/tests/cases/clock_bad/delay_chain.tcl CLOCK_REPORT=$(CLOCK_REPORTS)/clock_bad.txt \
	  > $(CLOCK_REPORTS)/clock_bad.log 2>&1
	grep -q "^FAIL  clk_h skew .* latest u_gearbox0/pair_" $(CLOCK_REPORTS)/clock_bad.txt
	grep -q "^FAIL  clk_ln>clk_h skew .* -> u_gearbox0/pair_" $(CLOCK_REPORTS)/clock_bad.txt

# a flop on the clk_ln pin's net, ahead of the root mux, that samples a clk_h register must be
# found outside the trees, with its crossing from clk_h unmeasured
check-clock-cover-bad:
	@test -f $(RESULTS)/$(CLOCK_STAGE).odb || { echo "check-clock-cover-bad: no $(RESULTS)/$(CLOCK_STAGE).odb"; false; }
	@mkdir -p $(CLOCK_REPORTS)
	@rm -f $(CLOCK_REPORTS)/clock_cover_bad.*
	! $(CLOCK_RUN) CLOCK_MODE=func CORNERS=slow RUN_LOG_NAME_STEM=clock_cover_bad \
	  CLOCK_CASE=$(CURDIR)/tests/cases/clock_unmeasured/early_flop.tcl CLOCK_REPORT=$(CLOCK_REPORTS)/clock_cover_bad.txt \
	  > $(CLOCK_REPORTS)/clock_cover_bad.log 2>&1
	grep -q "^FAIL  1 clocked registers outside the five clock trees" $(CLOCK_REPORTS)/clock_cover_bad.txt
	grep -q "^FAIL  .* timed endpoints in clk_ln, clk_h and clk_q, .*; 1 launches or captures outside the trees" \
	  $(CLOCK_REPORTS)/clock_cover_bad.txt

# divider phase on the final netlist
# The divider, its reset synchronizer and the bypass muxes are simulated as laid out, in the
# whole final netlist with zero-delay cell models that Yosys writes from the kit's Liberty.
DIVIDER_NETLIST ?= $(RESULTS)/$(CLOCK_STAGE).v
DIVIDER_RUN ?= this build
DIVIDER_PHASE ?= build/divider_phase
DIVIDER_WORK = $(CLOCK_REPORTS)/divider_netlist
DIVIDER_KIT_LIBS = $(filter-out %_FAKE.lib,$(foreach vt,LVT RVT SLVT,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_*)))
SIM_BENCH ?= tb
DIVIDER_MODELS = $(DIVIDER_WORK)/cells.v tests/scan_shift/icg_cells.v $(wildcard $(SIM_BENCH)/macros/*.v)
DIVIDER_TRACE = $${PYTHON_EXE:-python3} tests/divider/phase_trace.py

OWN_CHECKS += check-divider-netlist
OWN_CHECKS_BAD += check-divider-netlist-bad

.PHONY: check-divider-netlist check-divider-netlist-bad

# cells without a function in Liberty (the clock gates) take their model from the scan bench
$(DIVIDER_WORK)/cells.v:
	@mkdir -p $(@D)
	yosys -q -p "read_liberty -ignore_miss_func $(DIVIDER_KIT_LIBS); write_verilog -noattr $@"

# $(1) name of the run, $(2) netlist
define divider_netlist
echo "netlist $(2)"; \
test -f $(2) || { echo "FAIL  no netlist"; exit 1; }; \
iverilog -g2012 -DNETLIST -s divider_tb -o $(DIVIDER_WORK)/$(1).vvp $(DIVIDER_MODELS) $(2) \
  tests/divider/divider_tb.sv > $(DIVIDER_WORK)/$(1)_compile.txt 2>&1 \
  || { cat $(DIVIDER_WORK)/$(1)_compile.txt; exit 1; }; \
vvp -n $(DIVIDER_WORK)/$(1).vvp +vcd=$(DIVIDER_WORK)/$(1).vcd
endef

check-divider-netlist: $(DIVIDER_WORK)/cells.v
	@( $(call divider_netlist,final,$(DIVIDER_NETLIST)) ) > $(CLOCK_REPORTS)/divider_netlist.txt 2>&1; \
	cat $(CLOCK_REPORTS)/divider_netlist.txt; \
	grep -q '^DIVIDER PASS' $(CLOCK_REPORTS)/divider_netlist.txt || exit 1; \
	$(DIVIDER_TRACE) $(DIVIDER_WORK)/final.vcd "$(DIVIDER_RUN)" $(DIVIDER_PHASE).txt $(DIVIDER_PHASE).png

# the h and q divider outputs are swapped at their bypass muxes, so clk_h runs at a quarter
# and clk_q at half the clk_ln rate
check-divider-netlist-bad: $(DIVIDER_WORK)/cells.v
	@test -f $(DIVIDER_NETLIST) || { echo "check-divider-netlist-bad: no $(DIVIDER_NETLIST)"; false; }
	$${PYTHON_EXE:-python3} tests/cases/divider_netlist_bad/swap_muxes.py $(DIVIDER_NETLIST) $(DIVIDER_WORK)/swapped.v
	@( $(call divider_netlist,swapped,$(DIVIDER_WORK)/swapped.v) ) > $(CLOCK_REPORTS)/divider_netlist_bad.txt 2>&1; \
	report=$(CLOCK_REPORTS)/divider_netlist_bad.txt; \
	if ! grep -q '^DIVIDER PASS' $$report \
	  && grep -q '^DIVIDER FAIL: power-up: clk_h rise 1 on E5, expected E3' $$report \
	  && grep -q '^DIVIDER FAIL: power-up: clk_q rise 1 on E3, expected E5' $$report; then \
	  echo "pass  the divider-phase check fails on the swapped mux inputs"; \
	else \
	  cat $$report; echo "FAIL  the divider-phase check did not fail on the swapped mux inputs"; exit 1; \
	fi

.DEFAULT_GOAL := $(CLOCK_GOAL)
