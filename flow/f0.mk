# Revision F0: E0 with seven 1024x64 banks, in C0's outline and pins

F0_LAYOUT := build/psync_f0
F0_SETTINGS := flow/settings/c0 flow/settings/d0 flow/settings/f0
# F0 drops into C0's slot, so it takes C0's signal pins from C0's placed layout.
F0_PIN_REFERENCE := $(C0_LAYOUT)/place.def
F0_MAKE = $(MAKE) --no-print-directory BUILD=$(F0_LAYOUT) FLOW_SETTINGS="$(F0_SETTINGS)" \
	PIN_REFERENCE=$(F0_PIN_REFERENCE) NETLIST=$(F0_LAYOUT)/synth/psync.v DESIGN_JSON=$(F0_JSON) \
	SYNTH_DIR=$(F0_LAYOUT)/synth CLOCK_GATING=1 MACRO_MASTERS="$(F0_MACROS)" -o $(F0_JSON)

.PHONY: f0 f0-synth f0-place f0-equiv f0-pins f0-offset-probe f0-scan-gates

# F0's sources are E0's RTL with F0's patch, synthesized with E0's clock gating.
f0-synth: $(F0_SRC)/.rtl
	$(MAKE) --no-print-directory -o $(F0_JSON) DESIGN_JSON=$(F0_JSON) SYNTH_DIR=$(F0_LAYOUT)/synth \
		CLOCK_GATING=1 $(F0_LAYOUT)/synth/psync.v

# As C0's, the floorplan rules are judged on the final layout.
f0: f0-synth c0-place
	$(F0_MAKE) gds picture region-fill
	$(F0_MAKE) check CHECK_DEF=$(F0_LAYOUT)/final.def

f0-place: f0-synth c0-place
	$(F0_MAKE) place region-fill

# any stage or report of F0, such as f0-grt or f0-timing
f0-%: f0-synth c0-place
	$(F0_MAKE) $*

# F0's abstract against C0's: the outline, every signal pin and the supply straps on the
# TopMetal1 pitch (VSS and VDD alternate every 30 um from 24.8 um) equal. The band straps
# over the VDD! pins of each level's own macros stand elsewhere in F0, and are listed.
f0-pins: views-c0 views-f0 scripts/compare_pins.py
	python3 scripts/compare_pins.py $(VIEWS)/c0/$(DESIGN).lef $(VIEWS)/f0/$(DESIGN).lef --strap-pitch 30 24.8

# The routed F0 netlist against F0's sources, every compare point proved.
# EQ_F0_NETLIST and EQ_F0_JOB name another netlist, such as the placed one.
EQ_F0_NETLIST ?= $(F0_LAYOUT)/final.v
EQ_F0_JOB ?= final
f0-equiv: f0-sources
	$(MAKE) --no-print-directory equiv-final DESIGN_JSON=$(F0_JSON) EQ_FINAL=$(EQ_F0_NETLIST) \
		EQ_DIR=$(F0_LAYOUT)/equivalence EQ_FINAL_JOB=$(EQ_F0_JOB)

# The floorplan stops on a channel off C0's offsets against the strap pitch: seen here on
# bank 6's channel moved 1.44 um west, as C0's east columns stood in its first layout.
OFFSET_PROBE := $(F0_LAYOUT)/offset_probe
f0-offset-probe: $(F0_LAYOUT)/synth/psync.v
	rm -rf $(OFFSET_PROBE)
	mkdir -p $(OFFSET_PROBE)/settings $(OFFSET_PROBE)/logs $(OFFSET_PROBE)/reports
	sed 's/{bank {6} 3587.82}/{bank {6} 3586.38}/' flow/settings/f0/floorplan.tcl > $(OFFSET_PROBE)/settings/floorplan.tcl
	! cmp -s flow/settings/f0/floorplan.tcl $(OFFSET_PROBE)/settings/floorplan.tcl
	if BUILD=$(OFFSET_PROBE) FLOW_SETTINGS="$(F0_SETTINGS) $(OFFSET_PROBE)/settings" NETLIST=$(F0_LAYOUT)/synth/psync.v \
		MACRO_MASTERS="$(F0_MACROS)" $(PNR_RUN) flow/floorplan.tcl > $(OFFSET_PROBE)/floorplan.log 2>&1; then \
		echo "f0-offset-probe: FAIL, the floorplan took a channel off the offsets"; exit 1; fi
	grep -F 'floorplan: the channel of bank 6 starts at 3586.38' $(OFFSET_PROBE)/floorplan.log \
		|| { tail -5 $(OFFSET_PROBE)/floorplan.log; echo "f0-offset-probe: FAIL, the floorplan stopped for another reason"; exit 1; }
	echo "f0-offset-probe: the floorplan stopped on the channel off the offsets"

# hand-off views, as for the other revisions, with F0's memories
$(VIEWS)/f0/%: MACRO_MASTERS := $(F0_MACROS)
$(eval $(call revision_views,f0,$(F0_LAYOUT)/final.odb))

# The scan step's clock gate check on F0's placed database: every gate's test enable on
# scan_en (the check itself was seen to fail on two bad E0 databases, make scan-gate-probe)
F0_SCAN_CHECK := $(F0_LAYOUT)/scan_check
f0-scan-gates:
	test -f $(F0_LAYOUT)/place.odb
	rm -rf $(F0_SCAN_CHECK)
	mkdir -p $(F0_SCAN_CHECK)
	cp $(F0_LAYOUT)/place.odb $(F0_SCAN_CHECK)/place.odb
	BUILD=$(F0_SCAN_CHECK) SCAN_CHECK_DB=$(F0_SCAN_CHECK)/place.odb MACRO_MASTERS="$(F0_MACROS)" $(PNR_RUN) flow/scan.tcl \
		> $(F0_SCAN_CHECK)/check.log 2>&1 || { tail -5 $(F0_SCAN_CHECK)/check.log; exit 1; }
	grep '^scan: [0-9]* clock gates, each' $(F0_SCAN_CHECK)/check.log

# Setup slack of each bank's read capture registers and their distance from the DOUT pins,
# on one stage's database (CAPTURE_STAGE) with placement parasitics
CAPTURE_STAGE ?= cts
.PHONY: f0-capture
f0-capture:
	CAPTURE_DB=$(F0_LAYOUT)/$(CAPTURE_STAGE).odb BUILD=$(F0_LAYOUT) FLOW_SETTINGS="$(F0_SETTINGS)" \
		MACRO_MASTERS="$(F0_MACROS)" $(PNR_RUN) scripts/capture_slack.tcl 2>&1 | grep -E '^capture|rror'
