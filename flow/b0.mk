# B0 layout: the metal-only ECO on the routed A0 database

A0_LAYOUT := build/psync
B0_LAYOUT := build/psync_b0
B0_ECO_SCRIPTS := flow/b0_eco.tcl flow/b0_common.tcl flow/eco_edit.tcl flow/common.tcl flow/setup.tcl flow/extract.tcl \
	flow/settings/floorplan.tcl flow/settings/route.tcl
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

.PHONY: b0 b0-xor b0-xor-probe b0-margin b0-spares
b0: $(B0_LAYOUT)/final.gds

# A0's final.odb is written by the rule of its final.def and has no rule of its own, so
# this stage reads whatever A0 database stands there and never rebuilds A0.
$(B0_LAYOUT)/final.odb $(B0_LAYOUT)/final.def $(B0_LAYOUT)/final.v &: $(A0_LAYOUT)/final.odb $(B0_ECO_SCRIPTS) $(SDC)
	mkdir -p $(B0_LAYOUT)/logs $(B0_LAYOUT)/reports
	BUILD=$(B0_LAYOUT) A0_DB=$< $(PNR_RUN) flow/b0_eco.tcl 2>&1 | tee $(B0_LAYOUT)/logs/b0_eco.log

$(B0_LAYOUT)/final.gds: $(B0_LAYOUT)/final.def flow/merge_gds.py
	python3 flow/merge_gds.py $< $@ 2>&1 | tee $(B0_LAYOUT)/logs/gds.log

# every layer of the cells unchanged against A0, the metal and via changes listed
b0-xor: $(B0_LAYOUT)/final.gds scripts/layer_xor.py
	$(KLAYOUT_PYTHON) scripts/layer_xor.py $(A0_LAYOUT)/final.gds $< 2>&1 | tee $(B0_LAYOUT)/reports/layer_xor.rpt

# The XOR must fail on a copy of B0 with one cell moved by a site, and on a missing file.
B0_PROBE := $(B0_LAYOUT)/probe
b0-xor-probe: $(B0_LAYOUT)/final.gds scripts/layer_xor.py scripts/move_cell_gds.py
	mkdir -p $(B0_PROBE)
	$(KLAYOUT_PYTHON) scripts/move_cell_gds.py $< $(B0_PROBE)/moved_cell.gds
	if $(KLAYOUT_PYTHON) scripts/layer_xor.py $(A0_LAYOUT)/final.gds $(B0_PROBE)/moved_cell.gds \
		> $(B0_PROBE)/moved_cell.rpt 2>&1; then \
		echo "b0-xor-probe: FAIL, the XOR passed a moved cell"; exit 1; fi
	tail -5 $(B0_PROBE)/moved_cell.rpt
	if $(KLAYOUT_PYTHON) scripts/layer_xor.py $(A0_LAYOUT)/final.gds $(B0_PROBE)/missing.gds \
		> $(B0_PROBE)/missing.rpt 2>&1; then \
		echo "b0-xor-probe: FAIL, the XOR passed a missing file"; exit 1; fi
	tail -2 $(B0_PROBE)/missing.rpt
	echo "b0-xor-probe: the XOR failed on both bad inputs"

# Slack on the changed paths, by default on the corner extractions that the ECO stage
# wrote. Another database needs its own (MARGIN_SPEF_SLOW, MARGIN_SPEF_FAST).
MARGIN_DB ?= $(B0_LAYOUT)/final.odb
MARGIN_SPEF_SLOW ?= $(B0_LAYOUT)/b0_slow.spef
MARGIN_SPEF_FAST ?= $(B0_LAYOUT)/b0_fast.spef
MARGIN_REPORT ?= $(B0_LAYOUT)/reports/b0_margin.rpt
b0-margin: $(MARGIN_DB)
	MARGIN_DB=$(MARGIN_DB) MARGIN_SPEF_SLOW=$(MARGIN_SPEF_SLOW) MARGIN_SPEF_FAST=$(MARGIN_SPEF_FAST) \
		MARGIN_REPORT=$(MARGIN_REPORT) $(PNR_RUN) flow/b0_margin.tcl 2>&1 | tail -3
	cat $(MARGIN_REPORT)

b0-spares: eco/spares_used.rst
eco/spares_used.rst: $(B0_LAYOUT)/final.odb scripts/spares_used.tcl
	SPARES_DB=$< SPARES_LIST=$@ $(PNR_RUN) scripts/spares_used.tcl 2>&1 | tail -3

# The [frozen] except list of B0's sign-off file against the ECO stage's touched-net
# report: b0-except writes it, b0-except-check fails on any difference.
B0_TOUCHED := $(B0_LAYOUT)/reports/b0_touched_nets.txt
.PHONY: b0-except b0-except-check
b0-except: $(B0_LAYOUT)/final.def scripts/frozen_except.py
	python3 scripts/frozen_except.py signoff/psync_b0.toml $(B0_TOUCHED) b0_
b0-except-check: $(B0_LAYOUT)/final.def scripts/frozen_except.py
	python3 scripts/frozen_except.py --check signoff/psync_b0.toml $(B0_TOUCHED) b0_
