# reports on a final database, by default the flow's own; FINAL_RESULTS names another run's
# results folder, and RUN_NAME copies the reports into runs/ under that run's name
FINAL_RESULTS ?= $(RESULTS)
FINAL_REPORTS = $(CURDIR)/build/reports
RUN_NAME ?=

.PHONY: pictures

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
