FINAL_STAGE ?= 6_final
CHECK_REPORTS ?= $(CURDIR)/build/checks

OWN_CHECKS += check-scan check-util
OWN_CHECKS_BAD += check-scan-bad check-util-bad
.PHONY: check-scan check-scan-bad check-util check-util-bad

# kit views, slow corner
SCAN_KIT = $(FLOW_HOME)/platforms/asap7
SCAN_MACROS = $(shell sed -n 's/^MACRO_NAMES *= *//p' flow/config.mk)
SCAN_KIT_LEFS = $(SCAN_KIT)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(SCAN_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(SCAN_MACROS),$(SCAN_KIT)/lef/$(macro).lef)
SCAN_CELL_LIBS = $(filter-out %_FAKE.lib,$(foreach vt,LVT RVT SLVT,$(wildcard $(SCAN_KIT)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_*)))
SCAN_MACRO_LIBS = $(foreach macro,$(SCAN_MACROS),$(SCAN_KIT)/lib/NLDM/$(macro).lib)

# scan shift simulation
SCAN_WORK = $(CHECK_REPORTS)/scan
SCAN_NETLIST ?= $(RESULTS)/$(FINAL_STAGE).v
SCAN_SDC ?= $(RESULTS)/$(FINAL_STAGE).sdc

# cells without a function are left out here; the ICG cells get their model from tests/
$(SCAN_WORK)/cells.v:
	mkdir -p $(SCAN_WORK)
	yosys -q -p "read_liberty -ignore_miss_func $(SCAN_CELL_LIBS); write_verilog -noattr $@"

$(SCAN_WORK)/macros.v:
	mkdir -p $(SCAN_WORK)
	yosys -q -p "read_liberty -lib $(SCAN_MACRO_LIBS); write_verilog -blackboxes $@"

# chain lengths that the scan check expects besides the balance within each clock, as
# clock=flops or clock=fewest-most, none by default
SCAN_LENGTHS ?=

# $(1) work folder, $(2) damage script or nothing
define scan_trace
echo "netlist $(SCAN_NETLIST)"; \
test -f $(SCAN_NETLIST) || { echo "FAIL  no netlist"; exit 1; }; \
test -f $(SCAN_SDC) || { echo "FAIL  no constraints $(SCAN_SDC)"; exit 1; }; \
mkdir -p $(1); \
SCAN_LEFS="$(SCAN_KIT_LEFS)" SCAN_LIBS="$(SCAN_CELL_LIBS) $(SCAN_MACRO_LIBS)" SCAN_NETLIST=$(SCAN_NETLIST) \
  SCAN_SDC=$(SCAN_SDC) SCAN_CASE=$(2) SCAN_DAMAGED=$(1)/damaged.v SCAN_CHAINS=$(1)/chains.txt \
  SCAN_LENGTHS="$(SCAN_LENGTHS)" openroad -exit -no_init -no_splash -threads 4 tests/scan_shift/trace.tcl \
  > $(1)/trace.log 2>&1
endef

# $(1) work folder, $(2) damage script or nothing, $(3) netlist to simulate
# The shift simulation runs even when the lengths fail, so that a report shows both.
define scan_shift
$(call scan_trace,$(1),$(2)); \
status=$$?; \
grep -E '^(damaged|chain|balance|unchained|pass|FAIL|scan trace)' $(1)/trace.log; \
test $$status -eq 0 || { tail -5 $(1)/trace.log; exit 1; }; \
iverilog -g2012 -s scan_shift_tb -o $(1)/shift.vvp $(SCAN_WORK)/cells.v $(SCAN_WORK)/macros.v \
  tests/scan_shift/icg_cells.v $(3) tests/scan_shift/scan_shift_tb.sv && \
vvp -n $(1)/shift.vvp +chains=$(1)/chains.txt; \
status=$$?; \
if grep -q '^FAIL' $(1)/trace.log; then echo "scan chains: lengths fail"; exit 1; fi; \
exit $$status
endef

check-scan: $(SCAN_WORK)/cells.v $(SCAN_WORK)/macros.v
	@( $(call scan_shift,$(SCAN_WORK)/final,,$(SCAN_NETLIST)) ) > $(CHECK_REPORTS)/$@.txt 2>&1; \
	status=$$?; cat $(CHECK_REPORTS)/$@.txt; exit $$status

# chain 3 loses a flop from its path, a flop of chain 9 loses its shift enable and chain 12
# skips two flops, and the check must fail on exactly these: chains 3 and 9 in the shift
# simulation, chain 12 on the balance of clk_q
check-scan-bad: $(SCAN_WORK)/cells.v $(SCAN_WORK)/macros.v
	@( $(call scan_shift,$(SCAN_WORK)/bad,$(CURDIR)/tests/cases/scan_bad/damage.tcl,$(SCAN_WORK)/bad/damaged.v) ) \
	  > $(CHECK_REPORTS)/$@.txt 2>&1; \
	status=$$?; report=$(CHECK_REPORTS)/$@.txt; \
	if test $$status -ne 0 && grep -q "^chain  3 .*FAIL" $$report && grep -q "^chain  9 .*FAIL" $$report \
	  && grep -q "2 of 16 chains fail" $$report && grep -q "^FAIL  chains of clk_q differ by 2 flops" $$report \
	  && [ $$(grep -c "^FAIL  chains of .* differ by" $$report) -eq 1 ]; then \
	  echo "pass  the scan check fails on chains 3 and 9 and on the clk_q balance alone" >> $$report; cat $$report; \
	else \
	  echo "FAIL  the scan check did not fail on chains 3 and 9 and on the clk_q balance alone" >> $$report; \
	  cat $$report; exit 1; \
	fi

# chain table of the integration notes, from the trace of the final netlist; SCAN_TABLE_RUN
# names the run in its title
SCAN_TABLE ?= $(CHECK_REPORTS)/scan_chains.rst
SCAN_TABLE_RUN ?=
.PHONY: scan-table
scan-table:
	@mkdir -p $(SCAN_WORK)
	@( $(call scan_trace,$(SCAN_WORK)/table,) ) > $(SCAN_WORK)/table.txt 2>&1 \
	  || { cat $(SCAN_WORK)/table.txt; tail -5 $(SCAN_WORK)/table/trace.log; false; }
	$${PYTHON_EXE:-python3} tests/scan_shift/chain_table.py $(SCAN_WORK)/table/chains.txt "$(SCAN_TABLE_RUN)" \
	  $(patsubst $(CURDIR)/%,%,$(SCAN_NETLIST)) $(SCAN_TABLE)

# SLVT share and utilization
UTIL_ODB ?= $(RESULTS)/$(FINAL_STAGE).odb

define util_share
echo "database $(UTIL_ODB)"; \
test -f $(UTIL_ODB) || { echo "FAIL  no database"; exit 1; }; \
UTIL_ODB=$(UTIL_ODB) UTIL_CASE=$(1) openroad -exit -no_init -no_splash tests/util_share.tcl
endef

check-util:
	@mkdir -p $(CHECK_REPORTS)
	@( $(call util_share,) ) > $(CHECK_REPORTS)/$@.txt 2>&1; \
	status=$$?; cat $(CHECK_REPORTS)/$@.txt; exit $$status

check-util-bad:
	@mkdir -p $(CHECK_REPORTS)
	@( $(call util_share,$(CURDIR)/tests/cases/util_bad/swap_slvt.tcl) ) > $(CHECK_REPORTS)/$@.txt 2>&1; \
	status=$$?; report=$(CHECK_REPORTS)/$@.txt; \
	if test $$status -ne 0 && grep -q "^FAIL  SLVT share" $$report; then \
	  echo "pass  the SLVT check fails on the swapped cells" >> $$report; cat $$report; \
	else \
	  echo "FAIL  the SLVT check did not fail on the swapped cells" >> $$report; cat $$report; exit 1; \
	fi
