# the including Makefile keeps its default goal, whether this file comes before or after it
SIM_GOAL := $(.DEFAULT_GOAL)

# design, bench and cases under test, the frozen design's unless a caller names others
DESIGN_JSON ?= design.json
SIM_BENCH ?= tb
SIM_CASES ?= tests/cases
SIM_DIR ?= build/sim
SIM_REPORTS ?= build/checks
SIM_RTL := $(shell /usr/bin/python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
SIM_CLOCK_GEN = $(filter %/clock_gen.sv,$(SIM_RTL))
SIM_MODELS = $(wildcard $(SIM_BENCH)/macros/*.v) $(SIM_BENCH)/cells/asap7_cells.v
IVERILOG = iverilog -g2012

# rst_n is released at cycle 16, and the first packets leave link A near cycle 4,300 and link B
# near cycle 4,900, so 7,000 cycles take a whole packet through each link
FOURSTATE_ARGS = +lanes=$(SIM_CASES)/workload/lanes.hex +cycles=7000

OWN_CHECKS += check-fourstate check-divider
OWN_CHECKS_BAD += check-fourstate-bad check-divider-bad

.PHONY: check-fourstate check-fourstate-bad check-divider check-divider-bad

# compile
$(SIM_DIR)/fourstate.vvp: tests/fourstate/fourstate_tb.sv $(DESIGN_JSON) $(SIM_RTL) $(SIM_MODELS)
	@mkdir -p $(SIM_DIR)
	$(IVERILOG) -o $@ -s fourstate_tb $< $(SIM_RTL) $(SIM_MODELS) > $(SIM_DIR)/fourstate_compile.txt 2>&1 \
	  || { cat $(SIM_DIR)/fourstate_compile.txt; false; }

$(SIM_DIR)/divider.vvp: tests/divider/divider_tb.sv $(DESIGN_JSON) $(SIM_RTL) $(SIM_MODELS)
	@mkdir -p $(SIM_DIR)
	$(IVERILOG) -o $@ -s divider_tb $< $(SIM_RTL) $(SIM_MODELS) > $(SIM_DIR)/divider_compile.txt 2>&1 \
	  || { cat $(SIM_DIR)/divider_compile.txt; false; }

# the bad divider is the clock generator with its q register on the wrong phase
$(SIM_DIR)/divider_bad/clock_gen.sv: $(SIM_CLOCK_GEN) $(SIM_CASES)/divider_bad/clock_gen.patch
	@mkdir -p $(@D)
	patch -s -r - -o - $(SIM_CLOCK_GEN) $(SIM_CASES)/divider_bad/clock_gen.patch > $@ || { rm -f $@; false; }

$(SIM_DIR)/divider_bad.vvp: tests/divider/divider_tb.sv $(DESIGN_JSON) $(SIM_DIR)/divider_bad/clock_gen.sv $(SIM_RTL) $(SIM_MODELS)
	$(IVERILOG) -o $@ -s divider_tb $< $(patsubst $(SIM_CLOCK_GEN),$(SIM_DIR)/divider_bad/clock_gen.sv,$(SIM_RTL)) \
	  $(SIM_MODELS) > $(SIM_DIR)/divider_bad_compile.txt 2>&1 || { cat $(SIM_DIR)/divider_bad_compile.txt; false; }

# checks
check-fourstate: $(SIM_DIR)/fourstate.vvp
	@mkdir -p $(SIM_REPORTS)
	vvp -n $< $(FOURSTATE_ARGS) > $(SIM_REPORTS)/fourstate.txt 2>&1 || true
	@grep -v '^FOURSTATE X' $(SIM_REPORTS)/fourstate.txt
	grep -q '^FOURSTATE PASS' $(SIM_REPORTS)/fourstate.txt

# rst_n is never asserted, so the block starts unknown and must fail the check
check-fourstate-bad: $(SIM_DIR)/fourstate.vvp
	@mkdir -p $(SIM_REPORTS)
	vvp -n $< $$(cat $(SIM_CASES)/fourstate_bad/plusargs) > $(SIM_REPORTS)/fourstate_bad.txt 2>&1 || true
	! grep -q '^FOURSTATE PASS' $(SIM_REPORTS)/fourstate_bad.txt
	grep -q '^FOURSTATE FAIL: st_clk unknown' $(SIM_REPORTS)/fourstate_bad.txt
	grep -q '^FOURSTATE FAIL: dsa_valid unknown' $(SIM_REPORTS)/fourstate_bad.txt
	grep -q '^FOURSTATE FAIL: st_irq unknown' $(SIM_REPORTS)/fourstate_bad.txt

check-divider: $(SIM_DIR)/divider.vvp
	@mkdir -p $(SIM_REPORTS)
	vvp -n $< > $(SIM_REPORTS)/divider_phase.txt 2>&1 || true
	@cat $(SIM_REPORTS)/divider_phase.txt
	grep -q '^DIVIDER PASS' $(SIM_REPORTS)/divider_phase.txt

check-divider-bad: $(SIM_DIR)/divider_bad.vvp
	@mkdir -p $(SIM_REPORTS)
	vvp -n $< > $(SIM_REPORTS)/divider_bad.txt 2>&1 || true
	! grep -q '^DIVIDER PASS' $(SIM_REPORTS)/divider_bad.txt
	grep -q '^DIVIDER FAIL: power-up: clk_q rise 0 on E2, expected E1' $(SIM_REPORTS)/divider_bad.txt
	grep -q '^DIVIDER FAIL: power-up: clk_q rise at .* without a clk_h rise' $(SIM_REPORTS)/divider_bad.txt

.DEFAULT_GOAL := $(SIM_GOAL)
