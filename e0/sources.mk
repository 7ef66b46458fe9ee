# Revision E0: C0's function, outline and pins with the idle registers clock gated

E0_DIR := build/psync_e0
E0_SRC := $(E0_DIR)/src
E0_JSON := e0/design.json
E0_RTL_PATCH := e0/rtl.patch
E0_SIM_DIR ?= build/sim_e0

.PHONY: e0-sources bench-e0-bind e0-loop-limits

e0-sources: $(E0_SRC)/.rtl

# E0's RTL is B0's patched RTL patched once more, staged as B0's is: a fresh
# copy is patched, a hunk that needs fuzz fails, and only changed files are written.
$(E0_SRC)/.rtl: $(E0_RTL_PATCH) $(B0_SRC)/.rtl
	staging=$$(mktemp -d); \
	trap 'rm -rf $$staging' EXIT; \
	cp -R $(B0_SRC)/rtl $$staging/ || exit 1; \
	patch -d $$staging -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- < $(E0_RTL_PATCH) \
		|| { echo "e0-sources: FAIL, $(E0_RTL_PATCH) does not apply to $(B0_SRC)/rtl"; exit 1; }; \
	mkdir -p $(E0_SRC)/rtl && rsync -rc --delete $$staging/rtl/ $(E0_SRC)/rtl/
	touch $@

# B0's bench and bound assertions, and E0's own on its gates
bench-e0-bind: b0-sources e0-sources
	$(MAKE) --no-print-directory bench-bind DESIGN_JSON=$(E0_JSON) SIM_DIR=$(E0_SIM_DIR) \
		SIM_BIND="$(B0_SRC)/tb/psync_bind.sv $(B0_SRC)/tb/psync_bind_b0.sv e0/psync_bind_e0.sv"

# The long loop-limit run, on the file list that bench-e0-bind writes
e0-loop-limits: e0-sources
	$(MAKE) --no-print-directory bench-run RUN='$(LOOP_LIMITS_RUN)' SIM_TIMEOUT=$(LOOP_LIMITS_TIMEOUT) \
		DESIGN_JSON=$(E0_JSON) SIM_DIR=$(E0_SIM_DIR)

# Cycles of the workload run in which each unit's registers are idle, counted by
# a monitor bound beside the bench. IDLE_JSON names the level (the patched RTL by
# default), and the monitor writes build/sim_idle/idle_counts.txt.
IDLE_JSON ?= $(B0_JSON)
IDLE_SIM_DIR := build/sim_idle
.PHONY: idle-shares
idle-shares: b0-sources e0-sources scripts/idle_monitor.sv
	rm -f $(IDLE_SIM_DIR)/idle_counts.txt
	$(MAKE) --no-print-directory bench-bind DESIGN_JSON=$(IDLE_JSON) SIM_DIR=$(IDLE_SIM_DIR) \
		SIM_BIND="$(B0_SRC)/tb/psync_bind.sv $(B0_SRC)/tb/psync_bind_b0.sv scripts/idle_monitor.sv"
	$(MAKE) --no-print-directory bench-run DESIGN_JSON=$(IDLE_JSON) SIM_DIR=$(IDLE_SIM_DIR) \
		RUN='+test=workload +idle_counts'
	test -s $(IDLE_SIM_DIR)/idle_counts.txt || { echo "idle-shares: FAIL, no counts written"; exit 1; }
	cat $(IDLE_SIM_DIR)/idle_counts.txt
