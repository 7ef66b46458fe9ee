# PSYNC build: synthesis, floorplan and placement

DESIGN := psync
BUILD ?= build/$(DESIGN)
NETLIST ?= $(BUILD)/synth/$(DESIGN).v
SDC ?= constraints/$(DESIGN).sdc
THREADS := 8
OPENROAD ?= openroad
export BUILD NETLIST SDC

SHELL := bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

-include tools/synth.mk
include tools/pnr.mk
include tools/eqcheck.mk
include tools/sim.mk

FLOW := flow/setup.tcl $(wildcard flow/settings/*.tcl)

.PHONY: all synth floorplan place check picture clean
all: place check picture

synth: $(NETLIST)
floorplan: $(BUILD)/floorplan.odb
place: $(BUILD)/place.odb

$(BUILD)/floorplan.odb: $(NETLIST) $(SDC) $(FLOW) flow/floorplan.tcl flow/pdn.tcl flow/scan.tcl
	mkdir -p $(BUILD)/logs $(BUILD)/reports
	$(PNR_RUN) flow/floorplan.tcl 2>&1 | tee $(BUILD)/logs/floorplan.log

$(BUILD)/place.odb: $(BUILD)/floorplan.odb $(FLOW) flow/place.tcl flow/scan.tcl flow/spares.tcl
	$(PNR_RUN) flow/place.tcl 2>&1 | tee $(BUILD)/logs/place.log

check: $(BUILD)/place.odb scripts/check_floorplan.tcl
	$(OPENROAD) -exit -no_splash -threads $(THREADS) scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/logs/check_floorplan.log

picture: $(BUILD)/place.png
$(BUILD)/place.png: $(BUILD)/place.odb scripts/picture.py
	python3 scripts/picture.py $(BUILD)/place.def $@

clean:
	rm -rf $(BUILD)/floorplan.* $(BUILD)/place.* $(BUILD)/place_global.odb $(BUILD)/logs $(BUILD)/reports
