# G0 layout: the metal-only ECO on the routed F0 database

G0_LAYOUT := build/psync_g0
G0_ECO_SCRIPTS := flow/g0_eco.tcl flow/b0_common.tcl flow/eco_edit.tcl flow/common.tcl flow/setup.tcl \
	flow/settings.tcl flow/extract.tcl scripts/check_touched.py $(call settings,floorplan) $(call settings,route)
G0_MAKE_ENV = FLOW_SETTINGS="$(F0_SETTINGS)" MACRO_MASTERS="$(F0_MACROS)"
# The change may touch the beat data register's low half, the beat counter, its own nets
# and the tie nets of the spares it takes, nothing else.
G0_TOUCHED_RULES := --require u_fft_rx.beat_data 0-23 --require u_fft_rx.beat_count 0-13 --new g0_
G0_PROBE := $(G0_LAYOUT)/probe

.PHONY: g0 g0-xor g0-xor-probe g0-touched-probe g0-spares g0-spares-check g0-equiv g0-pins g0-hold g0-scan-gates g0-change-timing
g0: $(G0_LAYOUT)/final.gds

# F0's final.odb is written by the rule of its final.def and has no rule of its own, so
# this stage reads whatever F0 database stands there and never rebuilds F0.
$(G0_LAYOUT)/final.odb $(G0_LAYOUT)/final.def $(G0_LAYOUT)/final.v &: $(F0_LAYOUT)/final.odb $(G0_ECO_SCRIPTS) $(SDC)
	mkdir -p $(G0_LAYOUT)/logs $(G0_LAYOUT)/reports
	BUILD=$(G0_LAYOUT) F0_DB=$< $(G0_MAKE_ENV) TOUCHED_RULES="$(G0_TOUCHED_RULES)" \
		$(PNR_RUN) flow/g0_eco.tcl 2>&1 | tee $(G0_LAYOUT)/logs/g0_eco.log

$(G0_LAYOUT)/final.gds: $(G0_LAYOUT)/final.def flow/merge_gds.py
	MACRO_MASTERS="$(F0_MACROS)" python3 flow/merge_gds.py $< $@ 2>&1 | tee $(G0_LAYOUT)/logs/gds.log

# every layer of the cells unchanged against F0, the metal and via changes listed
g0-xor: $(G0_LAYOUT)/final.gds scripts/layer_xor.py
	$(KLAYOUT_PYTHON) scripts/layer_xor.py $(F0_LAYOUT)/final.gds $< 2>&1 | tee $(G0_LAYOUT)/reports/layer_xor.rpt

# The XOR must fail on a copy of G0 with one cell moved by a site, and on a missing file.
g0-xor-probe: $(G0_LAYOUT)/final.gds scripts/layer_xor.py scripts/move_cell_gds.py
	mkdir -p $(G0_PROBE)
	$(KLAYOUT_PYTHON) scripts/move_cell_gds.py $< $(G0_PROBE)/moved_cell.gds
	if $(KLAYOUT_PYTHON) scripts/layer_xor.py $(F0_LAYOUT)/final.gds $(G0_PROBE)/moved_cell.gds \
		> $(G0_PROBE)/moved_cell.rpt 2>&1; then \
		echo "g0-xor-probe: FAIL, the XOR passed a moved cell"; exit 1; fi
	tail -5 $(G0_PROBE)/moved_cell.rpt
	if $(KLAYOUT_PYTHON) scripts/layer_xor.py $(F0_LAYOUT)/final.gds $(G0_PROBE)/missing.gds \
		> $(G0_PROBE)/missing.rpt 2>&1; then \
		echo "g0-xor-probe: FAIL, the XOR passed a missing file"; exit 1; fi
	tail -2 $(G0_PROBE)/missing.rpt
	echo "g0-xor-probe: the XOR failed on both bad inputs"

# The reach check must fail on a report that names a net of another unit, a protected
# input net, or lacks one of the cleared beat data nets.
G0_TOUCHED := $(G0_LAYOUT)/reports/g0_touched_nets.txt
G0_PROTECTED := $(G0_LAYOUT)/reports/g0_protected_nets.txt
g0-touched-probe: $(G0_LAYOUT)/final.def scripts/check_touched.py
	mkdir -p $(G0_PROBE)
	python3 scripts/check_touched.py $(G0_TOUCHED) $(G0_PROTECTED) $(G0_TOUCHED_RULES)
	{ cat $(G0_TOUCHED); echo "u_peak.probe_net u_peak.group_magnitude[76]"; } > $(G0_PROBE)/other_unit.txt
	{ cat $(G0_TOUCHED); echo "$$(grep -m 1 . $(G0_PROTECTED)) u_fft_rx.beat_sos"; } > $(G0_PROBE)/protected.txt
	grep -v ' u_fft_rx\.beat_data\[5\]$$' $(G0_TOUCHED) > $(G0_PROBE)/missing_bit.txt
	for probe in other_unit protected missing_bit; do \
		if python3 scripts/check_touched.py $(G0_PROBE)/$$probe.txt $(G0_PROTECTED) $(G0_TOUCHED_RULES) \
			> $(G0_PROBE)/$$probe.rpt 2>&1; then \
			echo "g0-touched-probe: FAIL, the check passed the $$probe report"; exit 1; fi; \
		tail -1 $(G0_PROBE)/$$probe.rpt; \
	done
	echo "g0-touched-probe: the check failed on all three bad reports"

g0-spares: g0/spares_used.rst
g0/spares_used.rst: $(G0_LAYOUT)/final.odb scripts/spares_used.tcl
	SPARES_DB=$< SPARES_LIST=$@ SPARES_LEVEL=G0 $(PNR_RUN) scripts/spares_used.tcl 2>&1 | tail -3

# The routed G0 netlist against G0's sources, every compare point proved
g0-equiv: g0-sources
	$(MAKE) --no-print-directory equiv-final DESIGN_JSON=$(G0_JSON) EQ_FINAL=$(G0_LAYOUT)/final.v \
		EQ_DIR=$(G0_LAYOUT)/equivalence EQ_FINAL_JOB=final

# G0's abstract against F0's: the same outline, pins and straps
g0-pins: views-f0 views-g0 scripts/compare_pins.py
	python3 scripts/compare_pins.py $(VIEWS)/f0/$(DESIGN).lef $(VIEWS)/g0/$(DESIGN).lef

$(VIEWS)/g0/%: MACRO_MASTERS := $(F0_MACROS)
$(eval $(call revision_views,g0,$(G0_LAYOUT)/final.odb))

# The list of spares written again from the database must equal the committed one.
g0-spares-check: $(G0_LAYOUT)/final.odb scripts/spares_used.tcl
	SPARES_DB=$< SPARES_LIST=$(G0_LAYOUT)/reports/spares_used.rst SPARES_LEVEL=G0 $(PNR_RUN) scripts/spares_used.tcl 2>&1 | tail -1
	diff g0/spares_used.rst $(G0_LAYOUT)/reports/spares_used.rst
	echo "g0-spares-check: g0/spares_used.rst lists the spares of the database"

# The scan step's clock gate check on G0's final database: the change adds no gate and
# moves no test enable.
G0_SCAN_CHECK := $(G0_LAYOUT)/scan_check
g0-scan-gates: $(G0_LAYOUT)/final.odb
	rm -rf $(G0_SCAN_CHECK)
	mkdir -p $(G0_SCAN_CHECK)
	cp $< $(G0_SCAN_CHECK)/place.odb
	BUILD=$(G0_SCAN_CHECK) SCAN_CHECK_DB=$(G0_SCAN_CHECK)/place.odb MACRO_MASTERS="$(F0_MACROS)" $(PNR_RUN) flow/scan.tcl \
		> $(G0_SCAN_CHECK)/check.log 2>&1 || { tail -5 $(G0_SCAN_CHECK)/check.log; exit 1; }
	grep '^scan: [0-9]* clock gates, each' $(G0_SCAN_CHECK)/check.log

# the change's corner of the layout, with the spares that it took in green
G0_PICTURE_WINDOW := 1800,380,2900,1180
$(G0_LAYOUT)/change.png: $(G0_LAYOUT)/final.def g0/spares_used.rst scripts/picture.py
	awk '$$1 == "*" && $$3 ~ /^spare_/ { print $$3 }' g0/spares_used.rst > $(G0_LAYOUT)/reports/spares_taken.txt
	test -s $(G0_LAYOUT)/reports/spares_taken.txt
	python3 scripts/picture.py $< $@ 1600 $(G0_PICTURE_WINDOW) $(G0_LAYOUT)/reports/spares_taken.txt

# Hold at every register that an fft_* input reaches, G0 against F0, on each one's
# sign-off parasitics, one corner a session. The change moves no fft_* net, but its wires
# shift their coupling: its new wires pass the registers' clock branches, and old wires
# that it reroutes can leave the input nets. A loss of more than 20 ps, or any negative
# slack, fails; run 037's G0 lost at most 2.9 ps at fast and 9.3 ps at slow.
G0_HOLD_TOLERANCE := 0.020
SIGNOFF_OUT_F0 ?= build/signoff/psync_f0
SIGNOFF_OUT_G0 ?= build/signoff/psync_g0
G0_HOLD := $(G0_LAYOUT)/reports/input_hold
hold_report = env HOLD_CORNER=$(3) HOLD_DEF=$(1)/final.def HOLD_PARASITICS=$(2)/parasitics \
	MACRO_MASTERS="$(F0_MACROS)" HOLD_OUT=$(G0_HOLD)/$(4)_$(3).rpt $(OPENROAD_RUN) scripts/input_hold.tcl

g0-hold: $(G0_LAYOUT)/final.def scripts/input_hold.tcl scripts/compare_hold.py
	mkdir -p $(G0_HOLD)
	$(call hold_report,$(F0_LAYOUT),$(SIGNOFF_OUT_F0),fast,f0)
	$(call hold_report,$(G0_LAYOUT),$(SIGNOFF_OUT_G0),fast,g0)
	python3 scripts/compare_hold.py $(G0_HOLD)/f0_fast.rpt $(G0_HOLD)/g0_fast.rpt --tolerance $(G0_HOLD_TOLERANCE)
	$(call hold_report,$(F0_LAYOUT),$(SIGNOFF_OUT_F0),slow,f0)
	$(call hold_report,$(G0_LAYOUT),$(SIGNOFF_OUT_G0),slow,g0)
	python3 scripts/compare_hold.py $(G0_HOLD)/f0_slow.rpt $(G0_HOLD)/g0_slow.rpt --tolerance $(G0_HOLD_TOLERANCE)

# Paths through the change's own nets, from the counter and the beat data register into
# the differential stage, in both modes at every corner on the sign-off's parasitics
G0_THROUGH := $(G0_LAYOUT)/reports/change_timing.rpt
g0-change-timing: $(G0_LAYOUT)/final.def scripts/through_slack.tcl
	rm -f $(G0_THROUGH)
	for mode in func shift; do for corner in slow typ fast; do \
		THROUGH_CORNER=$$corner THROUGH_MODE=$$mode THROUGH_DEF=$< THROUGH_PARASITICS=$(SIGNOFF_OUT_G0)/parasitics \
			THROUGH_NETS='g0_*' MACRO_MASTERS="$(F0_MACROS)" $(OPENROAD_RUN) scripts/through_slack.tcl \
			> $(G0_LAYOUT)/logs/through_$${mode}_$${corner}.log 2>&1 || { tail -3 $(G0_LAYOUT)/logs/through_$${mode}_$${corner}.log; exit 1; }; \
		grep '^through' $(G0_LAYOUT)/logs/through_$${mode}_$${corner}.log >> $(G0_THROUGH); \
	done; done
	cat $(G0_THROUGH)

# The [frozen] except list of G0's sign-off file against the ECO stage's touched-net
# report, as for B0
.PHONY: g0-except g0-except-check
g0-except: $(G0_LAYOUT)/final.def scripts/frozen_except.py
	python3 scripts/frozen_except.py signoff/psync_g0.toml $(G0_TOUCHED) g0_
g0-except-check: $(G0_LAYOUT)/final.def scripts/frozen_except.py
	python3 scripts/frozen_except.py --check signoff/psync_g0.toml $(G0_TOUCHED) g0_
