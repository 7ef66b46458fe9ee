# Synthesis with gatesyn

# An include leaves the default goal to the Makefile.
saved_goal := $(.DEFAULT_GOAL)

SYNTH_DIR ?= build/psync/synth
SYNTH_THREADS ?= 4
DESIGN_JSON ?= design.json
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))' 2>/dev/null)
# the SRAM macros that design.json names, whose views synthesis and the proofs read
SYNTH_MACROS := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["macros"]))' 2>/dev/null)

.PHONY: synth synth-sizes

synth: $(SYNTH_DIR)/psync.v

# Clock gating of the remaining enable registers, for E0 only (CLOCK_GATING=1). Unset, the
# command line and the stamp stay as the other levels had them.
CLOCK_GATING ?=
synth_gating := $(filter 1,$(CLOCK_GATING))

# Synthesis reruns when the sources, their list, LANES, the core period, clock gating, the
# macros, the constraints or this script change in content, not in date. The stamp lies beside the folder,
# which each run empties.
SYNTH_STAMP := $(SYNTH_DIR).sha256
$(SYNTH_STAMP): FORCE
	@mkdir -p $(@D)
	@{ echo "$(RTL_FILES) $(LANES) $(CORE_PERIOD)$(if $(synth_gating), clock gating) $(SYNTH_MACROS)"; \
	   sha256sum $(RTL_FILES) constraints/psync.sdc tools/synth.tcl; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "synthesis inputs changed"; fi

# Without LANES the parameter of the RTL stands.
$(SYNTH_DIR)/psync.v: $(SYNTH_STAMP)
	test -n "$(RTL_FILES)" || { echo "$(DESIGN_JSON) lists no RTL files"; exit 1; }
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	SYNTH_MACROS="$(SYNTH_MACROS)" $(if $(synth_gating),CLOCK_GATING=1 )gatesyn tools/synth.tcl $(SYNTH_DIR) $(or $(LANES),default) $(SYNTH_THREADS) $(RTL_FILES) \
		> $(SYNTH_DIR)/synth.log 2>&1 || { tail -40 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E "FLOW-04[0-2]|PROOF-001" $(SYNTH_DIR)/synth.log || true
	cat $(SYNTH_DIR)/units.txt

# cell counts at each lane count the specification allows
synth-sizes:
	for lanes in 24 32 48; do \
		$(MAKE) --no-print-directory LANES=$$lanes SYNTH_DIR=build/psync/synth_lanes$$lanes \
			build/psync/synth_lanes$$lanes/psync.v || exit 1; \
	done
	grep -H total build/psync/synth_lanes*/units.txt

.DEFAULT_GOAL := $(saved_goal)
