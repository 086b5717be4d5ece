SCAN_EN_STAGE ?= 6_final
SCAN_EN_ODB ?= $(RESULTS)/$(SCAN_EN_STAGE).odb
SCAN_EN_SPEF ?= $(wildcard $(RESULTS)/$(SCAN_EN_STAGE).spef)
SCAN_EN_PROPAGATED ?= $(if $(filter 4_% 5_% 6_%,$(SCAN_EN_STAGE)),1,0)
CHECK_REPORTS ?= $(CURDIR)/build/checks
SCAN_EN_REPORTS = $(CHECK_REPORTS)
SCAN_EN_RUN = $(ORFS) DONT_USE_CELLS="$(DONT_USE)" CORNERS=slow SCAN_EN_ODB=$(SCAN_EN_ODB) \
  SCAN_EN_SPEF=$(SCAN_EN_SPEF) SCAN_EN_PROPAGATED=$(SCAN_EN_PROPAGATED) \
  run RUN_SCRIPT=$(CURDIR)/flow/scan_en_report.tcl

OWN_CHECKS += check-scan-en
OWN_CHECKS_BAD += check-scan-en-bad

.PHONY: check-scan-en check-scan-en-bad

# depth, transition, arrival and slack of the scan_en tree, slow corner, shift mode
check-scan-en:
	@mkdir -p $(SCAN_EN_REPORTS)
	@$(SCAN_EN_RUN) RUN_LOG_NAME_STEM=scan_en_report > $(SCAN_EN_REPORTS)/$@.log 2>&1; \
	status=$$?; sed -n '/^scan_en on/,/^scan_en report/p' $(SCAN_EN_REPORTS)/$@.log > $(SCAN_EN_REPORTS)/$@.txt; \
	cat $(SCAN_EN_REPORTS)/$@.txt; \
	test -s $(SCAN_EN_REPORTS)/$@.txt || tail -5 $(SCAN_EN_REPORTS)/$@.log; exit $$status

# every SE pin back on the port's net, which must fail on the transition and the depth
check-scan-en-bad:
	@mkdir -p $(SCAN_EN_REPORTS)
	@$(SCAN_EN_RUN) SCAN_EN_CASE=$(CURDIR)/tests/cases/scan_en_bad/direct_drive.tcl \
	  RUN_LOG_NAME_STEM=scan_en_report_bad > $(SCAN_EN_REPORTS)/$@.log 2>&1; \
	status=$$?; report=$(SCAN_EN_REPORTS)/$@.txt; \
	sed -n '/^damaged/p;/^scan_en on/,/^scan_en report/p' $(SCAN_EN_REPORTS)/$@.log > $$report; \
	if test $$status -ne 0 && grep -q "^FAIL  every SE pin lies at the same buffer depth" $$report \
	  && grep -q "^FAIL  tree transition" $$report; then \
	  echo "pass  the scan_en report fails on the directly driven net" >> $$report; cat $$report; \
	else \
	  echo "FAIL  the scan_en report did not fail on the directly driven net" >> $$report; cat $$report; exit 1; \
	fi
