# Revision D0: C0's layout and function with the core clock at 130 MHz

D0_LAYOUT := build/psync_d0
D0_JSON := d0/design.json
D0_PERIOD := 7.692
D0_SETTINGS := flow/settings/c0 flow/settings/d0
D0_SIM_DIR ?= build/sim_d0
# D0 drops into C0's slot, so it takes C0's signal pins from C0's placed layout.
D0_PIN_REFERENCE := $(C0_LAYOUT)/place.def
D0_MAKE = $(MAKE) --no-print-directory BUILD=$(D0_LAYOUT) FLOW_SETTINGS="$(D0_SETTINGS)" CORE_PERIOD=$(D0_PERIOD) \
	PIN_REFERENCE=$(D0_PIN_REFERENCE) NETLIST=$(D0_LAYOUT)/synth/psync.v DESIGN_JSON=$(D0_JSON) \
	SYNTH_DIR=$(D0_LAYOUT)/synth -o $(D0_JSON)

.PHONY: d0 d0-synth d0-place d0-equiv

# D0's sources are B0's patched RTL, synthesized again at D0's period.
d0-synth: $(B0_SRC)/.rtl
	$(MAKE) --no-print-directory -o $(D0_JSON) DESIGN_JSON=$(D0_JSON) SYNTH_DIR=$(D0_LAYOUT)/synth \
		CORE_PERIOD=$(D0_PERIOD) $(D0_LAYOUT)/synth/psync.v

# As C0's, the floorplan rules are judged on the final layout.
d0: d0-synth c0-place
	$(D0_MAKE) gds picture region-fill
	$(D0_MAKE) check CHECK_DEF=$(D0_LAYOUT)/final.def

d0-place: d0-synth c0-place
	$(D0_MAKE) place region-fill

# D0's abstract against C0's: the outline and every pin, supplies too, equal
.PHONY: d0-pins
d0-pins: views-c0 views-d0 scripts/compare_pins.py
	python3 scripts/compare_pins.py $(VIEWS)/c0/$(DESIGN).lef $(VIEWS)/d0/$(DESIGN).lef

# any stage or report of D0, such as d0-grt or d0-timing
d0-%: d0-synth c0-place
	$(D0_MAKE) $*

# The routed D0 netlist against the patched sources, every compare point proved.
# EQ_D0_NETLIST and EQ_D0_JOB name another netlist, such as the placed one.
EQ_D0_NETLIST ?= $(D0_LAYOUT)/final.v
EQ_D0_JOB ?= final
d0-equiv: b0-sources
	$(MAKE) --no-print-directory equiv-final DESIGN_JSON=$(D0_JSON) EQ_FINAL=$(EQ_D0_NETLIST) \
		EQ_DIR=$(D0_LAYOUT)/equivalence EQ_FINAL_JOB=$(EQ_D0_JOB)

# hand-off views, as for the other revisions
$(eval $(call revision_views,d0,$(D0_LAYOUT)/final.odb,$(D0_PERIOD)))
