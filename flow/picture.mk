# floorplan picture from the routed DEF
# The caption names the run, taken from a build folder named flow-X unless
# PICTURE_RUN is given, and the picture is refused when neither names one.
PICTURE_RUN ?= $(patsubst flow-%,%,$(filter flow-%,$(notdir $(FLOW))))
PYTHON_EXE ?= python3

.PHONY: picture-floorplan
picture-floorplan: $(FLOW)/final/dvmp.def flow/floorplan_picture.py
	mkdir -p $(PICTURES)
	$(PYTHON_EXE) flow/floorplan_picture.py $(FLOW)/final/dvmp.def $(PICTURES)/floorplan.png "$(PICTURE_RUN)"
