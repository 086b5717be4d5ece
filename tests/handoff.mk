CHECK_REPORTS ?= $(CURDIR)/build/checks
HANDOFF_CHECKS = $(CHECK_REPORTS)/handoff
HANDOFF_TOLERANCE_PS = 10
HANDOFF_KIT_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM

OWN_CHECKS += check-handoff
OWN_CHECKS_BAD += check-handoff-bad
.PHONY: check-handoff check-handoff-bad

# $(1) view (mode_corner), $(2) work folder, $(3) folder of the models
# The flat layout is timed in a session with that corner and mode alone. The wrapper then
# reads the model pair, max for late and min for early, with the kit's buffers for the drivers.
define handoff_timing
view=$(1); mode=$${view%_*}; corner=$${view#*_}; \
kit=$$(echo $$corner | sed 's/slow/SS/; s/typical/TT/; s/fast/FF/'); \
model=$(3)/cheonan_css_$${mode}_$$(echo $$kit | tr A-Z a-z); \
mkdir -p $(2)/$$view; \
test -f $${model}_max.lib -a -f $${model}_min.lib || { echo "FAIL  $$view: no $${model}_max.lib or _min.lib"; exit 1; }; \
$(ORFS) DONT_USE_CELLS="$(DONT_USE)" HANDOFF_STAGE=$(HANDOFF_STAGE) run RUN_SCRIPT=$(CURDIR)/tests/handoff_flat.tcl \
  RUN_LOG_NAME_STEM=handoff_check_$$view CHECK_MODE=$$mode CORNERS=$$corner CHECK_DIR=$(2)/$$view \
  HANDOFF_SPEF=$(RESULTS)/$(HANDOFF_STAGE).spef TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' \
  > $(2)/$$view/flat.log 2>&1 || { tail -5 $(2)/$$view/flat.log; echo "FAIL  $$view: flat timing did not finish"; exit 1; }; \
CHECK_DIR=$(2)/$$view CHECK_VIEW=$$view CHECK_TOP=cheonan_css_wrapper CHECK_TOLERANCE_PS=$(HANDOFF_TOLERANCE_PS) \
  CHECK_CELL_LIBS="$(HANDOFF_KIT_LIBS)/asap7sc7p5t_INVBUF_RVT_$${kit}_nldm_220122.lib.gz" \
  CHECK_MODEL_MAX=$${model}_max.lib CHECK_MODEL_MIN=$${model}_min.lib \
  sta -no_init -no_splash -exit tests/handoff_wrapper.tcl > $(2)/$$view/wrapper.log 2>&1; \
status=$$?; grep "^pass\|^FAIL" $(2)/$$view/wrapper.log || tail -5 $(2)/$$view/wrapper.log; exit $$status
endef

define handoff_abstract
test -f $(HANDOFF_DIR)/cheonan_css.lef || { echo "FAIL  no $(HANDOFF_DIR)/cheonan_css.lef"; exit 1; }; \
CHECK_ODB=$(RESULTS)/$(HANDOFF_STAGE).odb CHECK_LEF=$(1) \
  openroad -exit -no_init -no_splash tests/handoff_lef.tcl
endef

check-handoff:
	@mkdir -p $(HANDOFF_CHECKS)
	@( failed=0; \
	  $(call handoff_abstract,$(HANDOFF_DIR)/cheonan_css.lef) || failed=$$((failed + 1)); \
	  for view in $(HANDOFF_VIEWS); do \
	    ( $(call handoff_timing,$$view,$(HANDOFF_CHECKS),$(HANDOFF_DIR)) ) || failed=$$((failed + 1)); \
	  done; \
	  echo "hand-off check: $$failed failed, reports in $(HANDOFF_CHECKS)"; test $$failed -eq 0 \
	) > $(HANDOFF_CHECKS)/$@.txt 2>&1; status=$$?; cat $(HANDOFF_CHECKS)/$@.txt; exit $$status

# a pin moved along its edge in the abstract, and a setup arc of the slow func model made
# 30 ps easier, must fail the check on exactly these
HANDOFF_BAD = $(HANDOFF_CHECKS)/bad
check-handoff-bad:
	@mkdir -p $(HANDOFF_BAD)/views
	@( tclsh tests/cases/handoff_bad/move_pin.tcl $(HANDOFF_DIR)/cheonan_css.lef $(HANDOFF_BAD)/views/cheonan_css.lef && \
	  $(call handoff_abstract,$(HANDOFF_BAD)/views/cheonan_css.lef); \
	  echo "abstract status $$?"; \
	  cp $(HANDOFF_DIR)/cheonan_css_func_ss_*.lib $(HANDOFF_BAD)/views/ && \
	  tclsh tests/cases/handoff_bad/ease_setup.tcl $(HANDOFF_BAD)/views/cheonan_css_func_ss_max.lib \
	    $(HANDOFF_BAD)/views/cheonan_css_func_ss_min.lib && \
	  ( $(call handoff_timing,func_slow,$(HANDOFF_BAD),$(HANDOFF_BAD)/views) ); \
	  echo "timing status $$?" \
	) > $(HANDOFF_CHECKS)/$@.txt 2>&1; \
	report=$(HANDOFF_CHECKS)/$@.txt; \
	if grep -q "^abstract status 1" $$report && grep -q "^FAIL  .* signal pins .*rx0_data\[0\] at" $$report \
	  && [ $$(grep -c "^FAIL" $$report) -eq 2 ] && grep -q "^timing status 1" $$report \
	  && grep -q "^FAIL  func_slow: 1 port checks more than .*dsa_ready setup" $$report; then \
	  echo "pass  the hand-off check fails on the moved pin and the eased setup arc alone" >> $$report; cat $$report; \
	else \
	  echo "FAIL  the hand-off check did not fail on the moved pin and the eased setup arc alone" >> $$report; cat $$report; exit 1; \
	fi
