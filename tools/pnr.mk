# Place and route: laypnr, which takes OpenROAD's commands and Tcl.
PNR ?= laypnr
PNR_RUN = $(PNR) -exit -no_splash -threads $(THREADS)

# Fill of every placement region at the first global placement, from the placement
# log: 24 lane regions and the west, spine and east regions, none over 50%.
REGION_COUNT ?= 27
.PHONY: region-fill
region-fill: $(BUILD)/place.odb tools/region_fill.py
	python3 tools/region_fill.py $(BUILD)/logs/place.log --regions $(REGION_COUNT)
