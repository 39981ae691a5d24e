# Picture of the ECO's cells over the 1.0 placement

ECO_PICTURE_PYTHON  ?= $(or $(PYTHON_EXE),python3)
ECO_PICTURE_FILE    ?= doc/layout-eco-1.1.png
ECO_PICTURE_SUMMARY ?= $(THERMAL_WORK)/layout-eco-1.1.txt
ECO_PICTURE_LEFS    := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(MACRO_LEFS)
ECO_PICTURE_INPUTS   = $(WORK)/final.def $(THERMAL_WORK)/final.def $(THERMAL_PATCH)/record.txt \
                       $(THERMAL_PATCH)/edits.tcl $(ECO_PICTURE_LEFS)

.PHONY: thermal-eco-picture

# Reads finished builds of both releases and builds neither
thermal-eco-picture:
	@for input in $(ECO_PICTURE_INPUTS); do \
	  test -s $$input || { echo "thermal-eco-picture: $$input is missing"; exit 1; }; \
	done
	$(ECO_PICTURE_PYTHON) scripts/eco_picture.py --before $(WORK)/final.def --after $(THERMAL_WORK)/final.def \
	  --patch $(THERMAL_PATCH) $(foreach lef,$(ECO_PICTURE_LEFS),--lef $(lef)) --width 900 \
	  --title "Release 1.1: cells of the thermal ECO over the 1.0 placement" \
	  --image $(ECO_PICTURE_FILE) --summary $(ECO_PICTURE_SUMMARY)
