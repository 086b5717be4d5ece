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

ECO1_ORFS = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ECO1_WORK) \
       NUM_CORES=$(NUM_CORES)
ECO1_DESIGN_FILES := $(shell /usr/bin/python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' eco/design.json)

.PHONY: eco1-src eco1-synth

# the patched copy: the frozen RTL, bench, model and cases with every patch of eco/ applied
eco1-src:
	@if $(STAGE) fresh $(ECO1_STAMPS) src - $(ECO1_COPIED) $(ECO1_PATCHES); then echo "eco1-src: inputs unchanged"; \
	else rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC)/tests && \
	  cp -r rtl tb model $(ECO1_SRC)/ && cp -r tests/cases $(ECO1_SRC)/tests/ && \
	  rm -rf $(ECO1_SRC)/model/__pycache__ && \
	  for p in $(ECO1_PATCHES); do echo "eco1-src: $$p"; patch -s -p1 -d $(ECO1_SRC) < $$p || exit 1; done && \
	  $(STAGE) done $(ECO1_STAMPS) src - $(ECO1_COPIED) $(ECO1_PATCHES); fi

# the release's synthesis script on the patched copy
eco1-synth: eco1-src
	@if $(STAGE) fresh $(ECO1_STAMPS) synth src eco/design.json flow/config.mk flow/synth_canonicalize.tcl constraints/func.sdc; \
	then echo "eco1-synth: inputs unchanged"; \
	else rm -f $(ECO1_STAMPS)/synth && \
	  $(ECO1_ORFS) DONT_USE_CELLS="$(SYNTH_DONT_USE)" VERILOG_FILES="$(addprefix $(CURDIR)/,$(ECO1_DESIGN_FILES))" \
	    do-yosys-canonicalize do-yosys do-1_synth && \
	  $(STAGE) done $(ECO1_STAMPS) synth src eco/design.json flow/config.mk flow/synth_canonicalize.tcl constraints/func.sdc; fi
