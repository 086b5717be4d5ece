# The cts stage compares every functional pin's fan-in before and after the scan order
# (scan_cones in the Makefile). Its twin moves one register's D pin on a copy of the ordered
# database, and the comparison must fail on exactly that pin.
CHECK_REPORTS ?= $(CURDIR)/build/checks
SCAN_CONES_BAD = $(CHECK_REPORTS)/scan_cones_bad

OWN_CHECKS_BAD += check-scan-cones-bad
.PHONY: check-scan-cones-bad

check-scan-cones-bad:
	@mkdir -p $(SCAN_CONES_BAD)
	@( test -f $(RESULTS)/4_1_cts_shift.odb -a -f $(RESULTS)/4_1_cts_scan.odb \
	    || { echo "FAIL  no 4_1_cts_shift.odb or 4_1_cts_scan.odb"; exit 1; }; \
	  CONES_IN=$(RESULTS)/4_1_cts_scan.odb CONES_OUT=$(SCAN_CONES_BAD)/moved.odb \
	    openroad -no_splash -exit tests/cases/scan_cones_bad/move_load.tcl > $(SCAN_CONES_BAD)/move.log 2>&1 \
	    || { tail -5 $(SCAN_CONES_BAD)/move.log; exit 1; }; \
	  grep "^move load" $(SCAN_CONES_BAD)/move.log; \
	  $(call scan_cones,$(RESULTS)/4_1_cts_shift.odb,$(SCAN_CONES_BAD)/moved.odb,$(SCAN_CONES_BAD)); \
	  echo "comparison status $$?" \
	) > $(CHECK_REPORTS)/$@.txt 2>&1; report=$(CHECK_REPORTS)/$@.txt; \
	if grep -q "^scan cones: FAIL  1 of .* functional pins changed fan-in" $$report \
	  && grep -q "^comparison status 1" $$report; then \
	  echo "pass  the fan-in comparison fails on the moved D pin" >> $$report; cat $$report; \
	else \
	  echo "FAIL  the fan-in comparison did not fail on the moved D pin" >> $$report; cat $$report; exit 1; \
	fi
