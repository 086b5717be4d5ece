SCAN_HOLD_STAGE ?= 6_final
SCAN_HOLD_ODB ?= $(RESULTS)/$(SCAN_HOLD_STAGE).odb
SCAN_HOLD_SPEF ?= $(RESULTS)/$(SCAN_HOLD_STAGE).spef
# the release's hold goal after extraction, in func and shift at SS, TT and FF
SCAN_HOLD_LIMIT_PS = 6
CHECK_REPORTS ?= $(CURDIR)/build/checks
SCAN_HOLD_REPORTS = $(CHECK_REPORTS)/scan_hold
SCAN_HOLD_CORNERS = slow typical fast

OWN_CHECKS += check-scan-hold
OWN_CHECKS_BAD += check-scan-hold-bad
.PHONY: check-scan-hold check-scan-hold-bad

# $(1) SCAN_HOLD_CASE (flops or sdc), $(2) report folder; the three corners run side by side,
# each in a session of its own
define scan_hold_run
mkdir -p $(2); \
test -f $(SCAN_HOLD_ODB) -a -f $(SCAN_HOLD_SPEF) || { echo "FAIL  no $(SCAN_HOLD_ODB) or $(SCAN_HOLD_SPEF)"; exit 1; }; \
for corner in $(SCAN_HOLD_CORNERS); do \
  ( $(ORFS) DONT_USE_CELLS="$(DONT_USE)" $(TYPICAL) CORNERS=$$corner SCAN_HOLD_ODB=$(SCAN_HOLD_ODB) \
      SCAN_HOLD_SPEF=$(SCAN_HOLD_SPEF) SCAN_HOLD_CASE=$(1) SCAN_HOLD_LIMIT_PS=$(SCAN_HOLD_LIMIT_PS) \
      RUN_LOG_NAME_STEM=scan_hold_$(1)_$$corner run RUN_SCRIPT=$(CURDIR)/tests/scan_hold.tcl \
      > $(2)/$$corner.log 2>&1; echo $$? > $(2)/$$corner.status ) & \
done; wait; \
failed=0; \
for corner in $(SCAN_HOLD_CORNERS); do \
  grep -E "^(scan hold|pass|FAIL|shift case)" $(2)/$$corner.log || { echo "FAIL  $$corner: no report"; tail -5 $(2)/$$corner.log; }; \
  grep -q "^scan hold .*: pass$$" $(2)/$$corner.log && test "$$(cat $(2)/$$corner.status)" = 0 || failed=$$((failed + 1)); \
done; \
echo "scan hold check: $$failed of 3 corners failed"; test $$failed -eq 0
endef

# every scan flop's SI pin and every scan port timed in shift at SS, TT and FF, hold at least
# SCAN_HOLD_LIMIT_PS and setup met
check-scan-hold:
	@mkdir -p $(CHECK_REPORTS)
	@( $(call scan_hold_run,flops,$(SCAN_HOLD_REPORTS)) ) > $(CHECK_REPORTS)/$@.txt 2>&1; \
	status=$$?; cat $(CHECK_REPORTS)/$@.txt; exit $$status

# the SDC's case value on the scan_en port, which leaves the flops behind the steering unit's
# clock gates untimed, must fail the check on the untimed inputs at every corner
check-scan-hold-bad:
	@mkdir -p $(CHECK_REPORTS)
	@( $(call scan_hold_run,sdc,$(SCAN_HOLD_REPORTS)/bad) ) > $(CHECK_REPORTS)/$@.txt 2>&1; \
	status=$$?; report=$(CHECK_REPORTS)/$@.txt; \
	if test $$status -ne 0 && test $$(grep -c "^FAIL  .*scan inputs untimed in shift" $$report) -eq 3; then \
	  echo "pass  the scan hold check fails on the SDC's case value at the port" >> $$report; cat $$report; \
	else \
	  echo "FAIL  the scan hold check did not fail on the SDC's case value at the port" >> $$report; cat $$report; exit 1; \
	fi
