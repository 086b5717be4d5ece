# hand-off views of the final layout, in build/handoff
HANDOFF_STAGE ?= 6_final
HANDOFF_DIR = $(CURDIR)/build/handoff
HANDOFF_LOGS = $(HANDOFF_DIR)/logs
HANDOFF_VIEWS = func_slow func_typical func_fast shift_slow shift_typical shift_fast

# the platform names no typical corner for a run, so its files are given here
HANDOFF_RUN = $(ORFS) DONT_USE_CELLS="$(DONT_USE)" HANDOFF_STAGE=$(HANDOFF_STAGE) HANDOFF_DIR=$(HANDOFF_DIR) \
  TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' run

.PHONY: handoff handoff-abstract handoff-models handoff-files handoff-spares

handoff: handoff-abstract handoff-models handoff-files handoff-spares
	@ls -l $(HANDOFF_DIR)

handoff-abstract:
	@test -f $(RESULTS)/$(HANDOFF_STAGE).odb || { echo "handoff: no $(RESULTS)/$(HANDOFF_STAGE).odb"; false; }
	@mkdir -p $(HANDOFF_LOGS)
	$(HANDOFF_RUN) RUN_SCRIPT=$(CURDIR)/flow/handoff_abstract.tcl RUN_LOG_NAME_STEM=handoff_abstract \
	  > $(HANDOFF_LOGS)/abstract.log 2>&1 || { tail -20 $(HANDOFF_LOGS)/abstract.log; false; }

# ASAP7 has one set of extraction rules, so the final SPEF serves every corner. Each view is
# written in a session with its corner and mode alone: with more corners loaded, the fast
# view would get the slow corner's delays. The four sessions run side by side.
handoff-models:
	@test -f $(RESULTS)/$(HANDOFF_STAGE).spef || { echo "handoff: no $(RESULTS)/$(HANDOFF_STAGE).spef"; false; }
	@mkdir -p $(HANDOFF_LOGS)
	@for view in $(HANDOFF_VIEWS); do \
	  echo "handoff: timing model $$view"; \
	  ( $(HANDOFF_RUN) RUN_SCRIPT=$(CURDIR)/flow/handoff_model.tcl RUN_LOG_NAME_STEM=handoff_$$view \
	    HANDOFF_MODE=$${view%_*} CORNERS=$${view#*_} HANDOFF_SPEF=$(RESULTS)/$(HANDOFF_STAGE).spef \
	    > $(HANDOFF_LOGS)/$$view.log 2>&1; echo $$? > $(HANDOFF_LOGS)/$$view.status ) & \
	done; wait; \
	failed=0; \
	for view in $(HANDOFF_VIEWS); do \
	  if [ "$$(cat $(HANDOFF_LOGS)/$$view.status)" != 0 ]; then \
	    failed=$$((failed + 1)); tail -20 $(HANDOFF_LOGS)/$$view.log; \
	  fi; \
	done; \
	test $$failed -eq 0

handoff-files:
	@mkdir -p $(HANDOFF_DIR)
	cp $(RESULTS)/$(HANDOFF_STAGE).gds $(HANDOFF_DIR)/cheonan_css.gds
	cp $(RESULTS)/$(HANDOFF_STAGE).def $(HANDOFF_DIR)/cheonan_css.def
	cp $(RESULTS)/$(HANDOFF_STAGE).spef $(HANDOFF_DIR)/cheonan_css_ss.spef
	ln -f $(HANDOFF_DIR)/cheonan_css_ss.spef $(HANDOFF_DIR)/cheonan_css_tt.spef
	ln -f $(HANDOFF_DIR)/cheonan_css_ss.spef $(HANDOFF_DIR)/cheonan_css_ff.spef
	cp constraints/func.sdc $(HANDOFF_DIR)/cheonan_css_func.sdc
	cp constraints/shift.sdc $(HANDOFF_DIR)/cheonan_css_shift.sdc

# the spares' names, cells, positions and tie nets, for a metal-only change
handoff-spares:
	@test -f $(RESULTS)/$(HANDOFF_STAGE).odb || { echo "handoff: no $(RESULTS)/$(HANDOFF_STAGE).odb"; false; }
	@mkdir -p $(HANDOFF_LOGS)
	SPARES_ODB=$(RESULTS)/$(HANDOFF_STAGE).odb SPARES_OUT=$(HANDOFF_DIR)/cheonan_css_spares.txt \
	  openroad -no_splash -exit flow/handoff_spares.tcl > $(HANDOFF_LOGS)/spares.log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/spares.log; false; }
