# the including Makefile keeps its default goal, whether this file comes before or after it
CLOCK_GOAL := $(.DEFAULT_GOAL)

CLOCK_STAGE ?= 6_final
CLOCK_REPORTS = $(CURDIR)/build/checks
CLOCK_SESSIONS = func_slow func_fast shift_slow shift_fast
CLOCK_RUN = $(ORFS) DONT_USE_CELLS="$(DONT_USE)" CLOCK_STAGE=$(CLOCK_STAGE) run RUN_SCRIPT=$(CURDIR)/flow/clock_report.tcl

OWN_CHECKS += check-clock
OWN_CHECKS_BAD += check-clock-bad

.PHONY: check-clock check-clock-bad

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
	{ echo "clock skew at the crossings among clk_ln, clk_h and clk_q, capture less launch arrival, in ps"; \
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

.DEFAULT_GOAL := $(CLOCK_GOAL)
