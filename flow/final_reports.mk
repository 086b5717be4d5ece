# reports on a final database, by default the flow's own; FINAL_RESULTS names another run's
# results folder, and RUN_NAME copies the reports into runs/ under that run's name
FINAL_RESULTS ?= $(RESULTS)
FINAL_REPORTS = $(CURDIR)/build/reports
RUN_NAME ?=

.PHONY: pictures worst-paths

# the layout with its macros named, and the standard-cell density beside the macros
pictures:
	@test -f $(FINAL_RESULTS)/6_final.odb -a -f $(FINAL_RESULTS)/6_final.gds \
	  || { echo "pictures: no 6_final.odb and 6_final.gds in $(FINAL_RESULTS)"; false; }
	@mkdir -p $(FINAL_REPORTS)
	PICTURE_ODB=$(FINAL_RESULTS)/6_final.odb PICTURE_BOXES=$(FINAL_REPORTS)/final_boxes.txt \
	  openroad -no_splash -exit flow/picture.tcl > $(FINAL_REPORTS)/final_boxes.log 2>&1
	$${PYTHON_EXE:-python3} flow/final_pictures.py $(FINAL_REPORTS)/final_boxes.txt $(FINAL_RESULTS)/6_final.gds \
	  $(FINAL_REPORTS)/final_macros.png $(FINAL_REPORTS)/final_density.png
	$(if $(RUN_NAME),cp $(FINAL_REPORTS)/final_macros.png runs/$(RUN_NAME)_macros.png)
	$(if $(RUN_NAME),cp $(FINAL_REPORTS)/final_density.png runs/$(RUN_NAME)_density.png)

# Worst setup path at SS and hold path at FF per capturing clock, one session for each mode
# and corner. All four run even after one has failed.
WORST_SESSIONS = func_slow func_fast shift_slow shift_fast
WORST_RUN = $(ORFS) DONT_USE_CELLS="$(DONT_USE)" WORST_ODB=$(FINAL_RESULTS)/6_final.odb run \
  RUN_SCRIPT=$(CURDIR)/flow/worst_paths.tcl
WORST_SOURCE = $(if $(RUN_NAME),the final database of run $(RUN_NAME),$(FINAL_RESULTS)/6_final.odb)

worst-paths:
	@test -f $(FINAL_RESULTS)/6_final.odb || { echo "worst-paths: no $(FINAL_RESULTS)/6_final.odb"; false; }
	@mkdir -p $(FINAL_REPORTS)
	@rm -f $(FINAL_REPORTS)/worst_*
	@failed=0; \
	for session in $(WORST_SESSIONS); do \
	  echo "worst-paths: $$session"; \
	  $(WORST_RUN) WORST_MODE=$${session%_*} CORNERS=$${session#*_} RUN_LOG_NAME_STEM=worst_$$session \
	    WORST_REPORT=$(FINAL_REPORTS)/worst_$$session.txt > $(FINAL_REPORTS)/worst_$$session.log 2>&1 \
	    || { failed=$$((failed + 1)); echo "worst-paths: $$session failed, see $(FINAL_REPORTS)/worst_$$session.log"; }; \
	done; \
	{ echo "written by flow/worst_paths.tcl (make worst-paths) on $(WORST_SOURCE)"; \
	  for session in $(WORST_SESSIONS); do echo; cat $(FINAL_REPORTS)/worst_$$session.txt; done; \
	} > $(FINAL_REPORTS)/worst_paths.txt || failed=$$((failed + 1)); \
	echo "worst-paths: $$failed failed, excerpt in $(FINAL_REPORTS)/worst_paths.txt"; \
	test $$failed -eq 0
	$(if $(RUN_NAME),cp $(FINAL_REPORTS)/worst_paths.txt runs/worst_paths_$(RUN_NAME).txt)
