FINAL_STAGE ?= 6_final
CHECK_REPORTS ?= $(CURDIR)/build/checks

OWN_CHECKS += check-spares
OWN_CHECKS_BAD += check-spares-bad
.PHONY: check-spares check-spares-bad spares-picture

# any stage from detailed placement on can be checked, e.g. SPARES_STAGE=4_cts
SPARES_STAGE ?= $(FINAL_STAGE)
SPARES_ODB ?= $(RESULTS)/$(SPARES_STAGE).odb
SPARES_LIST ?= $(RESULTS)/3_5_spares.txt
SPARES_WORK = $(CHECK_REPORTS)/spares
SPARES_HALO = $(shell sed -n 's/^export MACRO_PLACE_HALO *= *//p' flow/config.mk)

# $(1) database, $(2) damage script or nothing
define spare_check
echo "database $(1)"; \
test -f $(1) || { echo "FAIL  no database"; exit 1; }; \
test -f $(SPARES_LIST) || { echo "FAIL  no list of fixed spares $(SPARES_LIST)"; exit 1; }; \
SPARES_ODB=$(1) SPARES_LIST=$(SPARES_LIST) SPARES_CASE=$(2) MACRO_PLACE_HALO="$(SPARES_HALO)" \
  openroad -exit -no_init -no_splash tests/spares_check.tcl
endef

check-spares:
	@mkdir -p $(CHECK_REPORTS)
	@( $(call spare_check,$(SPARES_ODB),) ) > $(CHECK_REPORTS)/$@.txt 2>&1; \
	status=$$?; cat $(CHECK_REPORTS)/$@.txt; exit $$status

# a copy without the group nearest the core centre and with one flop's SE pin left
# floating; the check must fail on the missing cells, the loose pin and the reach
check-spares-bad:
	@mkdir -p $(SPARES_WORK)
	@( test -f $(SPARES_ODB) || { echo "FAIL  no database $(SPARES_ODB)"; exit 1; }; \
	  PLANT_DB=$(SPARES_ODB) PLANT_CASE=$(CURDIR)/tests/cases/spares_bad/damage.tcl PLANT_OUT=$(SPARES_WORK)/planted.odb \
	    openroad -exit -no_init -no_splash tests/plant_case.tcl | grep '^damaged' && \
	  $(call spare_check,$(SPARES_WORK)/planted.odb,) ) > $(CHECK_REPORTS)/$@.txt 2>&1; \
	status=$$?; report=$(CHECK_REPORTS)/$@.txt; \
	if test $$status -ne 0 && grep -q "^FAIL  15 spares missing" $$report \
	  && grep -q "^FAIL  1 spare inputs off their group's tie net .*_flop_1/SE" $$report \
	  && grep -q "^FAIL  coverage of " $$report && ! grep -q "^FAIL  .* spares moved" $$report; then \
	  echo "pass  the spare check fails on the removed group, the floating input and the reach" >> $$report; cat $$report; \
	else \
	  echo "FAIL  the spare check did not fail on the removed group, the floating input and the reach" >> $$report; \
	  cat $$report; exit 1; \
	fi

# placement picture with the spares in red
spares-picture:
	@mkdir -p $(SPARES_WORK)
	PICTURE_ODB=$(SPARES_ODB) PICTURE_BOXES=$(SPARES_WORK)/boxes.txt openroad -no_splash -exit flow/picture.tcl \
	  > $(SPARES_WORK)/boxes.log 2>&1
	SPARES_ODB=$(SPARES_ODB) SPARES_OUT=$(SPARES_WORK)/spares.txt openroad -no_splash -exit flow/handoff_spares.tcl \
	  > $(SPARES_WORK)/spares.log 2>&1
	$${PYTHON_EXE:-python3} flow/spares_picture.py $(SPARES_WORK)/boxes.txt $(SPARES_WORK)/spares.txt \
	  $(SPARES_WORK)/spares.png 1200
	@echo "spares-picture: $(SPARES_WORK)/spares.png"
