# Revision E0: C0's function, outline and pins at lower power, by clock gating

E0_LAYOUT := build/psync_e0
# The peak search's registers stand as in D0. With C0's spread, E0's first layout met
# setup by only 0.037 ns, on a lane copy into a group register 580 um away.
E0_SETTINGS := flow/settings/c0 flow/settings/d0
# E0 drops into C0's slot, so it takes C0's signal pins from C0's placed layout.
E0_PIN_REFERENCE := $(C0_LAYOUT)/place.def
E0_MAKE = $(MAKE) --no-print-directory BUILD=$(E0_LAYOUT) FLOW_SETTINGS="$(E0_SETTINGS)" \
	PIN_REFERENCE=$(E0_PIN_REFERENCE) NETLIST=$(E0_LAYOUT)/synth/psync.v DESIGN_JSON=$(E0_JSON) \
	SYNTH_DIR=$(E0_LAYOUT)/synth CLOCK_GATING=1 -o $(E0_JSON)

.PHONY: e0 e0-synth e0-place e0-equiv e0-pins scan-gate-probe

# E0's sources are C0's patched RTL with the clock gates of E0's patch. Synthesis
# gates the enables of the remaining registers at C0's period.
e0-synth: $(E0_SRC)/.rtl
	$(MAKE) --no-print-directory -o $(E0_JSON) DESIGN_JSON=$(E0_JSON) SYNTH_DIR=$(E0_LAYOUT)/synth \
		CLOCK_GATING=1 $(E0_LAYOUT)/synth/psync.v

# As C0's, the floorplan rules are judged on the final layout.
e0: e0-synth c0-place
	$(E0_MAKE) gds picture region-fill
	$(E0_MAKE) check CHECK_DEF=$(E0_LAYOUT)/final.def

e0-place: e0-synth c0-place
	$(E0_MAKE) place region-fill

# E0's abstract against C0's: the outline and every pin, supplies too, equal
e0-pins: views-c0 views-e0 scripts/compare_pins.py
	python3 scripts/compare_pins.py $(VIEWS)/c0/$(DESIGN).lef $(VIEWS)/e0/$(DESIGN).lef

# any stage or report of E0, such as e0-grt or e0-timing
e0-%: e0-synth c0-place
	$(E0_MAKE) $*

# The routed E0 netlist against E0's sources, every compare point proved.
# EQ_E0_NETLIST and EQ_E0_JOB name another netlist, such as the placed one.
EQ_E0_NETLIST ?= $(E0_LAYOUT)/final.v
EQ_E0_JOB ?= final
e0-equiv: e0-sources
	$(MAKE) --no-print-directory equiv-final DESIGN_JSON=$(E0_JSON) EQ_FINAL=$(EQ_E0_NETLIST) \
		EQ_DIR=$(E0_LAYOUT)/equivalence EQ_FINAL_JOB=$(EQ_E0_JOB)

# The scan step's clock gate check, seen to pass on E0's placed database and to fail
# on it with a gate's test enable moved to test_mode, and with a plain gate added.
SCAN_PROBE := $(E0_LAYOUT)/scan_probe
SCAN_PROBE_GATE := u_cfg.u_load_gate.u_cell
SCAN_CHECK = BUILD=$(SCAN_PROBE) SCAN_CHECK_DB=$(SCAN_PROBE)/place.odb $(PNR_RUN) flow/scan.tcl
scan-gate-probe: e0-place
	rm -rf $(SCAN_PROBE)
	mkdir -p $(SCAN_PROBE)
	cp $(E0_LAYOUT)/place.odb $(SCAN_PROBE)/place.odb
	$(SCAN_CHECK) > $(SCAN_PROBE)/clean.log 2>&1 || { tail -5 $(SCAN_PROBE)/clean.log; \
		echo "scan-gate-probe: FAIL, the check fails on E0's placed database"; exit 1; }
	grep '^scan: [0-9]* clock gates, each' $(SCAN_PROBE)/clean.log
	if SCAN_CHECK_MOVE='$(SCAN_PROBE_GATE)' $(SCAN_CHECK) > $(SCAN_PROBE)/moved.log 2>&1; then \
		echo "scan-gate-probe: FAIL, the check passed a test enable on test_mode"; exit 1; fi
	grep -F '$(SCAN_PROBE_GATE) has its test enable on test_mode' $(SCAN_PROBE)/moved.log \
		|| { tail -5 $(SCAN_PROBE)/moved.log; \
		echo "scan-gate-probe: FAIL, the check stopped for another reason"; exit 1; }
	if SCAN_CHECK_PLAIN=sg13g2_lgcp_1 $(SCAN_CHECK) > $(SCAN_PROBE)/plain.log 2>&1; then \
		echo "scan-gate-probe: FAIL, the check passed a plain clock gate"; exit 1; fi
	grep -F 'scan_probe_gate is a sg13g2_lgcp_1' $(SCAN_PROBE)/plain.log \
		|| { tail -5 $(SCAN_PROBE)/plain.log; \
		echo "scan-gate-probe: FAIL, the check stopped for another reason"; exit 1; }
	echo "scan-gate-probe: the check failed on both bad databases"

# hand-off views, as for the other revisions
$(eval $(call revision_views,e0,$(E0_LAYOUT)/final.odb))

# Cells and hold buffers in the pair channels of one database (CHANNEL_DB), reported
# for C0's and E0's trees and final layouts
CHANNEL_DB ?= $(E0_LAYOUT)/cts.odb
.PHONY: channel-cells
channel-cells:
	CHANNEL_DB=$(CHANNEL_DB) $(PNR_RUN) scripts/channel_cells.tcl 2>&1 | grep -E '^channel|rror'
