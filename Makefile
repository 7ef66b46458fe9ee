# PSYNC build: synthesis, floorplan, placement, clock tree, routing and the final layout

DESIGN := psync
BUILD ?= build/$(DESIGN)
NETLIST ?= $(BUILD)/synth/$(DESIGN).v
SDC ?= constraints/$(DESIGN).sdc
THREADS := 8
OPENROAD ?= openroad
export BUILD NETLIST SDC OPENROAD

SHELL := bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := all

# Content stamps. A stage depends on the stamp of its committed inputs, which is
# rewritten only when their contents change, so a new checkout with its build folder
# restored reruns only the stages whose inputs differ. Build products still go by date.
.PHONY: FORCE
stamp = $(BUILD)/stamps/$(1).sha256
define stamp_rule
$(call stamp,$(1)): FORCE
	@mkdir -p $$(@D)
	@{ echo "core period $(or $(CORE_PERIOD),8.333)"; sha256sum $(2); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "inputs of $(1) changed"; fi
endef

-include tools/synth.mk
include tools/pnr.mk
include tools/equivalence.mk
include tools/sim.mk
include eco/b0.mk
include flow/b0.mk
include flow/views.mk
include flow/c0.mk
include flow/d0.mk
include e0/sources.mk
include flow/e0.mk
include e0/bind_probe.mk
include e0/proof.mk
include f0/sources.mk
include flow/f0.mk
include f0/bench.mk
include f0/proofs.mk
include g0/sources.mk
include g0/bench.mk
include flow/g0.mk

SETUP := flow/setup.tcl flow/settings.tcl

# A level other than A0 names the folders of its own settings, which are read after A0's,
# and may name its functional core period (8.333 ns when unset).
FLOW_SETTINGS ?=
CORE_PERIOD ?=
export FLOW_SETTINGS CORE_PERIOD

# A level that must fit another's slot names that layout's placed DEF, whose signal
# pins it takes (PIN_REFERENCE). Its floorplan and placement follow that file's content.
# A0 keeps the pins that release 1.5 shipped, so a layout after an RTL change fits the
# chip that holds the earlier one.
PIN_REFERENCE ?= flow/pins/a0.def
export PIN_REFERENCE

# A level with other memories than A0's names their masters for the layout steps.
MACRO_MASTERS ?=
export MACRO_MASTERS
settings = flow/settings/$(1).tcl $(foreach dir,$(FLOW_SETTINGS),$(wildcard $(dir)/$(1).tcl))

STAGES := floorplan place cts grt route eco

.PHONY: all synth $(STAGES) final gds timing shift check picture clean
all: gds check picture

synth: $(NETLIST)
floorplan: $(BUILD)/floorplan.odb
place: $(BUILD)/place.odb
cts: $(BUILD)/cts.odb
grt: $(BUILD)/grt.odb
route: $(BUILD)/route.odb
eco: $(BUILD)/eco.odb
final: $(BUILD)/final.def
gds: $(BUILD)/final.gds

# Each stage reads the database of the one before it, so a change reruns the flow from
# the stage whose inputs it touches.
$(eval $(call stamp_rule,floorplan,$(SDC) $(SETUP) $(call settings,floorplan) flow/floorplan.tcl flow/pdn.tcl flow/scan.tcl $(PIN_REFERENCE)))
$(BUILD)/floorplan.odb: $(NETLIST) $(call stamp,floorplan)
	mkdir -p $(BUILD)/logs $(BUILD)/reports
	$(PNR_RUN) flow/floorplan.tcl 2>&1 | tee $(BUILD)/logs/floorplan.log

$(eval $(call stamp_rule,place,$(SETUP) $(call settings,place) flow/place.tcl flow/scan.tcl flow/spares.tcl flow/common.tcl $(PIN_REFERENCE)))
$(BUILD)/place.odb: $(BUILD)/floorplan.odb $(call stamp,place)
	$(PNR_RUN) flow/place.tcl 2>&1 | tee $(BUILD)/logs/place.log

$(eval $(call stamp_rule,cts,$(SETUP) $(call settings,place) $(call settings,cts) flow/cts.tcl flow/common.tcl))
$(BUILD)/cts.odb: $(BUILD)/place.odb $(call stamp,cts)
	$(PNR_RUN) flow/cts.tcl 2>&1 | tee $(BUILD)/logs/cts.log

$(eval $(call stamp_rule,grt,$(SETUP) $(call settings,route) flow/grt.tcl))
$(BUILD)/grt.odb: $(BUILD)/cts.odb $(call stamp,grt)
	$(PNR_RUN) flow/grt.tcl 2>&1 | tee $(BUILD)/logs/grt.log

$(eval $(call stamp_rule,route,$(SETUP) $(call settings,route) flow/route.tcl flow/common.tcl flow/extract.tcl))
$(BUILD)/route.odb: $(BUILD)/grt.odb $(call stamp,route)
	$(PNR_RUN) flow/route.tcl 2>&1 | tee $(BUILD)/logs/route.log

$(eval $(call stamp_rule,eco,$(SETUP) $(call settings,route) flow/eco.tcl flow/common.tcl flow/extract.tcl))
$(BUILD)/eco.odb: $(BUILD)/route.odb $(call stamp,eco)
	$(PNR_RUN) flow/eco.tcl 2>&1 | tee $(BUILD)/logs/eco.log

$(eval $(call stamp_rule,final,$(SETUP) flow/final.tcl))
$(BUILD)/final.def: $(BUILD)/eco.odb $(call stamp,final)
	$(PNR_RUN) flow/final.tcl 2>&1 | tee $(BUILD)/logs/final.log

$(eval $(call stamp_rule,gds,flow/merge_gds.py))
$(BUILD)/final.gds: $(BUILD)/final.def $(call stamp,gds)
	python3 flow/merge_gds.py $< $@ 2>&1 | tee $(BUILD)/logs/gds.log

# Routed timing as sign-off reads it, by mode and corner, reported only. TIMING_DB can
# name any routed database; the table goes to $(BUILD)/reports/NAME_timing.rpt.
TIMING_DB ?= $(BUILD)/eco.odb
timing:
	mkdir -p $(BUILD)/logs
	TIMING_DB=$(TIMING_DB) $(PNR_RUN) flow/timing.tcl 2>&1 | tee $(BUILD)/logs/timing.log
shift:
	mkdir -p $(BUILD)/logs
	TIMING_DB=$(TIMING_DB) MODES=shift $(PNR_RUN) flow/timing.tcl 2>&1 | tee $(BUILD)/logs/shift.log

check: $(BUILD)/place.odb scripts/check_floorplan.tcl
	$(OPENROAD) -exit -no_splash -threads $(THREADS) scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/logs/check_floorplan.log

picture: $(BUILD)/place.png $(BUILD)/final.png
$(BUILD)/place.png: $(BUILD)/place.odb scripts/picture.py
	python3 scripts/picture.py $(BUILD)/place.def $@
$(BUILD)/final.png: $(BUILD)/final.def scripts/picture.py
	python3 scripts/picture.py $< $@ 1600

# The whole sign-offs of A0 to G0, one after another, and beside them the project's own
# checks of the seven revisions: the region fill of C0 to F0 at placement, the floorplan,
# scan and spare rules on the routed layout, A0's and C0's signal pins against release
# 1.5's, the bound assertions and the long loop-limit run, the scan shift through every
# chain, the four-state reset check of the RTL and of the final netlist, TopMetal2
# spacing, the complete equivalence proof of the final netlist, for B0 the layer XOR
# against A0 with its probe and its sign-off's except list against the touched nets, for
# D0, E0 and F0 their abstracts' pins against C0's, for E0 the open-enable proof and the
# probes of that proof, of its gate properties and of the scan step's gate check, for F0
# the scan step's gate check, the probes of its channel offsets and bank checker, and its
# port activity against E0's with that comparison's probe, the survivor proofs and probes
# of E0 and F0, and for G0 its own bench runs and the probe of its bench patch, the layer
# XOR against F0, the reach check of the change with its probe, the list of spares, the
# except list of its sign-off, the pins against F0's, the input hold against F0's and the
# paths through the change. The clock arrivals, the input hold and those paths read each
# sign-off's parasitics, so they follow it. Every step runs and keeps its log in STEP_DIR,
# and the target fails if any step failed or left no status.
SIGNOFF_FLAGS ?=
SIGNOFF_OUT ?= build/signoff/psync
SIGNOFF_OUT_B0 ?= build/signoff/psync_b0
SIGNOFF_OUT_C0 ?= build/signoff/psync_c0
SIGNOFF_OUT_D0 ?= build/signoff/psync_d0
SIGNOFF_OUT_E0 ?= build/signoff/psync_e0
SIGNOFF_OUT_F0 ?= build/signoff/psync_f0
SIGNOFF_OUT_G0 ?= build/signoff/psync_g0
STEP_DIR ?= build/signoff/steps
export STEP_DIR
STEP := scripts/run_step.sh
OPENROAD_RUN = $(OPENROAD) -exit -no_splash -threads $(THREADS)
SIGNOFF_RUN_STEPS := a0-signoff a0-clocks b0-signoff b0-clocks c0-signoff c0-clocks d0-signoff d0-clocks \
	e0-signoff e0-clocks f0-signoff f0-clocks g0-signoff g0-clocks g0-hold g0-change-timing
SIGNOFF_CHECK_STEPS := a0-floorplan a0-pins-held a0-bind a0-loop-limits a0-scan a0-xcheck-rtl a0-xcheck-netlist a0-tm2 a0-equiv \
	b0-floorplan b0-bind b0-loop-limits b0-scan b0-xcheck-rtl b0-xcheck-netlist b0-tm2 b0-equiv b0-xor b0-xor-probe b0-except \
	c0-regions c0-floorplan c0-pins-held c0-scan c0-xcheck-netlist c0-tm2 c0-equiv \
	d0-regions d0-floorplan d0-bind d0-loop-limits d0-scan d0-xcheck-rtl d0-xcheck-netlist d0-tm2 d0-equiv d0-pins \
	e0-regions e0-floorplan e0-bind e0-bind-probe e0-open-proof e0-open-proof-probe e0-loop-limits e0-scan e0-scan-gates e0-xcheck-rtl \
	e0-xcheck-netlist e0-tm2 e0-equiv e0-pins \
	f0-regions f0-floorplan f0-offset-probe f0-bind f0-tb-probe f0-loop-limits f0-scan f0-scan-gates f0-xcheck-rtl \
	f0-xcheck-netlist f0-tm2 f0-equiv f0-pins f0-compare f0-compare-probe \
	e0-mutant-proofs e0-survivor-probes f0-mutant-proofs f0-survivor-probes mutant-proofs-gate-probe \
	g0-floorplan g0-bind g0-runs g0-tb-probe g0-loop-limits g0-scan g0-scan-gates g0-xcheck-rtl g0-xcheck-netlist \
	g0-tm2 g0-equiv g0-xor g0-xor-probe g0-touched-probe g0-spares g0-except g0-pins g0-mutant-proofs g0-survivor-probes

# The loop integrator reaches its limit only after 274 steps, about 8.7 million
# cycles, so this run stays out of the bench's regular list and gets a longer
# time limit (94 s on an idle machine). It reuses the file list of the bind run
# before it.
LOOP_LIMITS_RUN := +test=loop_limits +loop_steps=280 +loop_return=290
LOOP_LIMITS_TIMEOUT := 900

.PHONY: signoff signoff-runs signoff-checks
signoff: $(BUILD)/final.gds b0 b0-synth b0-sources c0 d0 e0 f0 g0 g0-synth g0-sources
	rm -rf $(STEP_DIR)
	$(MAKE) --no-print-directory -j2 signoff-runs signoff-checks
	scripts/step_summary.sh $(SIGNOFF_RUN_STEPS) $(SIGNOFF_CHECK_STEPS)

signoff-runs:
	$(STEP) a0-signoff signoff run signoff/psync.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)
	$(STEP) a0-clocks env CLOCK_DEF=$(BUILD)/final.def CLOCK_PARASITICS=$(SIGNOFF_OUT)/parasitics \
		CLOCK_OUT=$(BUILD)/reports/clocks $(OPENROAD_RUN) scripts/clock_report.tcl
	$(STEP) b0-signoff signoff run signoff/psync_b0.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT_B0)
	$(STEP) b0-clocks env CLOCK_DEF=$(B0_LAYOUT)/final.def CLOCK_PARASITICS=$(SIGNOFF_OUT_B0)/parasitics \
		CLOCK_OUT=$(B0_LAYOUT)/reports/clocks $(OPENROAD_RUN) scripts/clock_report.tcl
	$(STEP) c0-signoff signoff run signoff/psync_c0.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT_C0)
	$(STEP) c0-clocks env CLOCK_DEF=$(C0_LAYOUT)/final.def CLOCK_PARASITICS=$(SIGNOFF_OUT_C0)/parasitics \
		CLOCK_OUT=$(C0_LAYOUT)/reports/clocks $(OPENROAD_RUN) scripts/clock_report.tcl
	$(STEP) d0-signoff signoff run signoff/psync_d0.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT_D0)
	$(STEP) d0-clocks env CLOCK_DEF=$(D0_LAYOUT)/final.def CLOCK_PARASITICS=$(SIGNOFF_OUT_D0)/parasitics \
		CLOCK_OUT=$(D0_LAYOUT)/reports/clocks CORE_PERIOD=$(D0_PERIOD) $(OPENROAD_RUN) scripts/clock_report.tcl
	$(STEP) e0-signoff signoff run signoff/psync_e0.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT_E0)
	$(STEP) e0-clocks env CLOCK_DEF=$(E0_LAYOUT)/final.def CLOCK_PARASITICS=$(SIGNOFF_OUT_E0)/parasitics \
		CLOCK_OUT=$(E0_LAYOUT)/reports/clocks $(OPENROAD_RUN) scripts/clock_report.tcl
	$(STEP) f0-signoff signoff run signoff/psync_f0.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT_F0)
	$(STEP) f0-clocks env CLOCK_DEF=$(F0_LAYOUT)/final.def CLOCK_PARASITICS=$(SIGNOFF_OUT_F0)/parasitics \
		CLOCK_OUT=$(F0_LAYOUT)/reports/clocks CLOCK_SRAMS=9 MACRO_MASTERS="$(F0_MACROS)" \
		$(OPENROAD_RUN) scripts/clock_report.tcl
	$(STEP) g0-signoff signoff run signoff/psync_g0.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT_G0)
	$(STEP) g0-clocks env CLOCK_DEF=$(G0_LAYOUT)/final.def CLOCK_PARASITICS=$(SIGNOFF_OUT_G0)/parasitics \
		CLOCK_OUT=$(G0_LAYOUT)/reports/clocks CLOCK_SRAMS=9 MACRO_MASTERS="$(F0_MACROS)" \
		$(OPENROAD_RUN) scripts/clock_report.tcl
	$(STEP) g0-hold $(MAKE) --no-print-directory g0-hold SIGNOFF_OUT_F0=$(SIGNOFF_OUT_F0) SIGNOFF_OUT_G0=$(SIGNOFF_OUT_G0)
	$(STEP) g0-change-timing $(MAKE) --no-print-directory g0-change-timing SIGNOFF_OUT_G0=$(SIGNOFF_OUT_G0)

signoff-checks:
	$(STEP) a0-floorplan env CHECK_DEF=$(BUILD)/final.def $(OPENROAD_RUN) scripts/check_floorplan.tcl
	$(STEP) a0-pins-held python3 scripts/pin_reference.py check $(BUILD)/final.def flow/pins/a0.def
	$(STEP) a0-bind $(MAKE) --no-print-directory bench-bind
	$(STEP) a0-loop-limits $(MAKE) --no-print-directory bench-run RUN='$(LOOP_LIMITS_RUN)' SIM_TIMEOUT=$(LOOP_LIMITS_TIMEOUT)
	$(STEP) a0-scan $(MAKE) --no-print-directory scan-shift NETLIST=$(BUILD)/final.v
	$(STEP) a0-xcheck-rtl $(MAKE) --no-print-directory xcheck
	$(STEP) a0-xcheck-netlist $(MAKE) --no-print-directory xcheck NETLIST=$(BUILD)/final.v
	$(STEP) a0-tm2 python3 scripts/tm2_spacing.py $(BUILD)/final.gds
	$(STEP) a0-equiv $(MAKE) --no-print-directory equiv-final EQ_FINAL=$(BUILD)/final.v
	$(STEP) b0-floorplan env CHECK_DEF=$(B0_LAYOUT)/final.def $(OPENROAD_RUN) scripts/check_floorplan.tcl
	$(STEP) b0-bind $(MAKE) --no-print-directory bench-b0-bind
	$(STEP) b0-loop-limits $(MAKE) --no-print-directory bench-run RUN='$(LOOP_LIMITS_RUN)' SIM_TIMEOUT=$(LOOP_LIMITS_TIMEOUT) \
		DESIGN_JSON=$(B0_JSON) SIM_DIR=$(B0_SIM_DIR)
	$(STEP) b0-scan $(MAKE) --no-print-directory scan-shift NETLIST=$(B0_LAYOUT)/final.v SIM_DIR=build/sim_b0_scan
	$(STEP) b0-xcheck-rtl $(MAKE) --no-print-directory xcheck DESIGN_JSON=$(B0_JSON) SIM_DIR=build/sim_b0_xcheck
	$(STEP) b0-xcheck-netlist $(MAKE) --no-print-directory xcheck NETLIST=$(B0_LAYOUT)/final.v SIM_DIR=build/sim_b0_xcheck
	$(STEP) b0-tm2 python3 scripts/tm2_spacing.py $(B0_LAYOUT)/final.gds
	$(STEP) b0-equiv $(MAKE) --no-print-directory equiv-final-b0
	$(STEP) b0-xor $(MAKE) --no-print-directory b0-xor
	$(STEP) b0-xor-probe $(MAKE) --no-print-directory b0-xor-probe
	$(STEP) b0-except $(MAKE) --no-print-directory b0-except-check
	$(STEP) c0-regions $(MAKE) --no-print-directory c0-region-fill
	$(STEP) c0-floorplan env BUILD=$(C0_LAYOUT) CHECK_DEF=$(C0_LAYOUT)/final.def FLOW_SETTINGS=$(C0_SETTINGS) \
		$(OPENROAD_RUN) scripts/check_floorplan.tcl
	$(STEP) c0-pins-held python3 scripts/pin_reference.py check $(C0_LAYOUT)/final.def $(C0_PIN_REFERENCE)
	$(STEP) c0-scan $(MAKE) --no-print-directory scan-shift NETLIST=$(C0_LAYOUT)/final.v \
		SCAN_REPORT=$(C0_LAYOUT)/reports/scan_chains.rpt SIM_DIR=build/sim_c0_scan
	$(STEP) c0-xcheck-netlist $(MAKE) --no-print-directory xcheck NETLIST=$(C0_LAYOUT)/final.v DESIGN_JSON=$(B0_JSON) \
		SIM_DIR=build/sim_c0_xcheck
	$(STEP) c0-tm2 python3 scripts/tm2_spacing.py $(C0_LAYOUT)/final.gds
	$(STEP) c0-equiv $(MAKE) --no-print-directory c0-equiv
	$(STEP) d0-regions $(MAKE) --no-print-directory d0-region-fill
	$(STEP) d0-floorplan env BUILD=$(D0_LAYOUT) CHECK_DEF=$(D0_LAYOUT)/final.def FLOW_SETTINGS="$(D0_SETTINGS)" \
		$(OPENROAD_RUN) scripts/check_floorplan.tcl
	$(STEP) d0-bind $(MAKE) --no-print-directory bench-bind DESIGN_JSON=$(D0_JSON) SIM_DIR=$(D0_SIM_DIR) \
		SIM_BIND="$(B0_SRC)/tb/psync_bind.sv $(B0_SRC)/tb/psync_bind_b0.sv"
	$(STEP) d0-loop-limits $(MAKE) --no-print-directory bench-run RUN='$(LOOP_LIMITS_RUN)' SIM_TIMEOUT=$(LOOP_LIMITS_TIMEOUT) \
		DESIGN_JSON=$(D0_JSON) SIM_DIR=$(D0_SIM_DIR)
	$(STEP) d0-scan $(MAKE) --no-print-directory scan-shift NETLIST=$(D0_LAYOUT)/final.v \
		SCAN_REPORT=$(D0_LAYOUT)/reports/scan_chains.rpt SIM_DIR=build/sim_d0_scan
	$(STEP) d0-xcheck-rtl $(MAKE) --no-print-directory xcheck DESIGN_JSON=$(D0_JSON) SIM_DIR=build/sim_d0_xcheck
	$(STEP) d0-xcheck-netlist $(MAKE) --no-print-directory xcheck NETLIST=$(D0_LAYOUT)/final.v DESIGN_JSON=$(D0_JSON) \
		SIM_DIR=build/sim_d0_xcheck
	$(STEP) d0-tm2 python3 scripts/tm2_spacing.py $(D0_LAYOUT)/final.gds
	$(STEP) d0-equiv $(MAKE) --no-print-directory d0-equiv
	$(STEP) d0-pins $(MAKE) --no-print-directory d0-pins
	$(STEP) e0-regions $(MAKE) --no-print-directory e0-region-fill
	$(STEP) e0-floorplan env BUILD=$(E0_LAYOUT) CHECK_DEF=$(E0_LAYOUT)/final.def FLOW_SETTINGS="$(E0_SETTINGS)" \
		$(OPENROAD_RUN) scripts/check_floorplan.tcl
	$(STEP) e0-bind $(MAKE) --no-print-directory bench-e0-bind
	$(STEP) e0-bind-probe $(MAKE) --no-print-directory e0-bind-probe
	$(STEP) e0-open-proof $(MAKE) --no-print-directory e0-open-proof
	$(STEP) e0-open-proof-probe $(MAKE) --no-print-directory e0-open-proof-probe
	$(STEP) e0-loop-limits $(MAKE) --no-print-directory bench-run RUN='$(LOOP_LIMITS_RUN)' SIM_TIMEOUT=$(LOOP_LIMITS_TIMEOUT) \
		DESIGN_JSON=$(E0_JSON) SIM_DIR=$(E0_SIM_DIR)
	$(STEP) e0-scan $(MAKE) --no-print-directory scan-shift NETLIST=$(E0_LAYOUT)/final.v \
		SCAN_REPORT=$(E0_LAYOUT)/reports/scan_chains.rpt SIM_DIR=build/sim_e0_scan
	$(STEP) e0-scan-gates $(MAKE) --no-print-directory scan-gate-probe
	$(STEP) e0-xcheck-rtl $(MAKE) --no-print-directory xcheck DESIGN_JSON=$(E0_JSON) SIM_DIR=build/sim_e0_xcheck
	$(STEP) e0-xcheck-netlist $(MAKE) --no-print-directory xcheck NETLIST=$(E0_LAYOUT)/final.v DESIGN_JSON=$(E0_JSON) \
		SIM_DIR=build/sim_e0_xcheck
	$(STEP) e0-tm2 python3 scripts/tm2_spacing.py $(E0_LAYOUT)/final.gds
	$(STEP) e0-equiv $(MAKE) --no-print-directory e0-equiv
	$(STEP) e0-pins $(MAKE) --no-print-directory e0-pins
	$(STEP) f0-regions $(MAKE) --no-print-directory f0-region-fill
	$(STEP) f0-floorplan env BUILD=$(F0_LAYOUT) CHECK_DEF=$(F0_LAYOUT)/final.def FLOW_SETTINGS="$(F0_SETTINGS)" \
		$(OPENROAD_RUN) scripts/check_floorplan.tcl
	$(STEP) f0-offset-probe $(MAKE) --no-print-directory f0-offset-probe
	$(STEP) f0-bind $(MAKE) --no-print-directory bench-f0-bind
	$(STEP) f0-tb-probe $(MAKE) --no-print-directory f0-tb-probe
	$(STEP) f0-loop-limits $(MAKE) --no-print-directory f0-loop-limits
	$(STEP) f0-scan $(MAKE) --no-print-directory scan-shift NETLIST=$(F0_LAYOUT)/final.v DESIGN_JSON=$(F0_JSON) \
		SCAN_REPORT=$(F0_LAYOUT)/reports/scan_chains.rpt SIM_DIR=build/sim_f0_scan
	$(STEP) f0-scan-gates $(MAKE) --no-print-directory f0-scan-gates
	$(STEP) f0-xcheck-rtl $(MAKE) --no-print-directory xcheck DESIGN_JSON=$(F0_JSON) SIM_DIR=build/sim_f0_xcheck
	$(STEP) f0-xcheck-netlist $(MAKE) --no-print-directory xcheck NETLIST=$(F0_LAYOUT)/final.v DESIGN_JSON=$(F0_JSON) \
		SIM_DIR=build/sim_f0_xcheck
	$(STEP) f0-tm2 python3 scripts/tm2_spacing.py $(F0_LAYOUT)/final.gds
	$(STEP) f0-equiv $(MAKE) --no-print-directory f0-equiv
	$(STEP) f0-pins $(MAKE) --no-print-directory f0-pins
	$(STEP) f0-compare $(MAKE) --no-print-directory f0-compare
	$(STEP) f0-compare-probe $(MAKE) --no-print-directory f0-compare-probe
	$(STEP) e0-mutant-proofs $(MAKE) --no-print-directory e0-mutant-proofs
	$(STEP) e0-survivor-probes $(MAKE) --no-print-directory e0-survivor-probes
	$(STEP) f0-mutant-proofs $(MAKE) --no-print-directory f0-mutant-proofs
	$(STEP) f0-survivor-probes $(MAKE) --no-print-directory f0-survivor-probes
	$(STEP) mutant-proofs-gate-probe $(MAKE) --no-print-directory mutant-proofs-gate-probe
	$(STEP) g0-floorplan env BUILD=$(G0_LAYOUT) CHECK_DEF=$(G0_LAYOUT)/final.def FLOW_SETTINGS="$(F0_SETTINGS)" \
		$(OPENROAD_RUN) scripts/check_floorplan.tcl
	$(STEP) g0-bind $(MAKE) --no-print-directory bench-g0-bind
	$(STEP) g0-runs $(MAKE) --no-print-directory g0-runs
	$(STEP) g0-tb-probe $(MAKE) --no-print-directory g0-tb-probe
	$(STEP) g0-loop-limits $(MAKE) --no-print-directory g0-loop-limits
	$(STEP) g0-scan $(MAKE) --no-print-directory scan-shift NETLIST=$(G0_LAYOUT)/final.v DESIGN_JSON=$(G0_JSON) \
		SCAN_REPORT=$(F0_LAYOUT)/reports/scan_chains.rpt SIM_DIR=build/sim_g0_scan
	$(STEP) g0-scan-gates $(MAKE) --no-print-directory g0-scan-gates
	$(STEP) g0-xcheck-rtl $(MAKE) --no-print-directory xcheck DESIGN_JSON=$(G0_JSON) SIM_DIR=build/sim_g0_xcheck
	$(STEP) g0-xcheck-netlist $(MAKE) --no-print-directory xcheck NETLIST=$(G0_LAYOUT)/final.v DESIGN_JSON=$(G0_JSON) \
		SIM_DIR=build/sim_g0_xcheck
	$(STEP) g0-tm2 python3 scripts/tm2_spacing.py $(G0_LAYOUT)/final.gds
	$(STEP) g0-equiv $(MAKE) --no-print-directory g0-equiv
	$(STEP) g0-xor $(MAKE) --no-print-directory g0-xor
	$(STEP) g0-xor-probe $(MAKE) --no-print-directory g0-xor-probe
	$(STEP) g0-touched-probe $(MAKE) --no-print-directory g0-touched-probe
	$(STEP) g0-spares $(MAKE) --no-print-directory g0-spares-check
	$(STEP) g0-except $(MAKE) --no-print-directory g0-except-check
	$(STEP) g0-pins $(MAKE) --no-print-directory g0-pins
	$(STEP) g0-mutant-proofs $(MAKE) --no-print-directory g0-mutant-proofs
	$(STEP) g0-survivor-probes $(MAKE) --no-print-directory g0-survivor-probes

clean:
	rm -rf $(addprefix $(BUILD)/,$(addsuffix .*,$(STAGES) final)) $(BUILD)/place_global.odb $(BUILD)/logs $(BUILD)/reports
