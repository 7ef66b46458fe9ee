# Revision C0: B0's patched RTL laid out again in a smaller outline

C0_LAYOUT := build/psync_c0
C0_SETTINGS := flow/settings/c0
# C0 keeps the pins of release 1.5, which D0 to G0 share.
C0_PIN_REFERENCE := flow/pins/c0.def
C0_MAKE = $(MAKE) --no-print-directory BUILD=$(C0_LAYOUT) FLOW_SETTINGS=$(C0_SETTINGS) \
	PIN_REFERENCE=$(C0_PIN_REFERENCE) NETLIST=$(B0_DIR)/synth/psync.v DESIGN_JSON=$(B0_JSON) \
	SYNTH_DIR=$(B0_DIR)/synth -o $(B0_JSON)

.PHONY: c0 c0-place c0-%
# C0's outline comes from A0's final cell area, so its floorplan rules are judged on
# the final layout.
c0: b0-synth
	$(C0_MAKE) gds picture region-fill
	$(C0_MAKE) check CHECK_DEF=$(C0_LAYOUT)/final.def

c0-place: b0-synth
	$(C0_MAKE) place region-fill

# any stage or report of C0, such as c0-grt or c0-timing
c0-%: b0-synth
	$(C0_MAKE) $*

# The routed C0 netlist against the patched sources, every compare point proved.
# EQ_C0_NETLIST and EQ_C0_JOB name another netlist, such as the placed one.
EQ_C0_NETLIST ?= $(C0_LAYOUT)/final.v
EQ_C0_JOB ?= final
.PHONY: c0-equiv
c0-equiv: b0-sources
	$(MAKE) --no-print-directory equiv-final DESIGN_JSON=$(B0_JSON) EQ_FINAL=$(EQ_C0_NETLIST) \
		EQ_DIR=$(C0_LAYOUT)/equivalence EQ_FINAL_JOB=$(EQ_C0_JOB)
