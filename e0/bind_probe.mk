# E0's bound gate checks seen failing on early-closing enables and broken bindings

E0_PROBE_DIR := $(E0_DIR)/probe
E0_PROBE_BIND := $(B0_SRC)/tb/psync_bind.sv $(B0_SRC)/tb/psync_bind_b0.sv
E0_PROBES := beat product packer write din copy peak_group strip best root quarter bcast_group vector timing \
	count_unbound count_unread

# the shortest bench run with results, which every gate takes part in
E0_PROBE_RUN := +test=shifts

E0_PROBE_SCRIPT = E0_SRC=$(E0_SRC) E0_PROBE_DIR=$(E0_PROBE_DIR) E0_PROBE_RUN='$(E0_PROBE_RUN)' bash e0/bind_probe.sh

.PHONY: e0-bind-probe

# Each probe is a copy of E0's RTL with one enable edited, or of the checks with one
# binding broken, run on E0's bench and bound checks. It passes only when the run fails
# with the message the probe names and with no other gate's, and the target fails if
# any probe does not.
e0-bind-probe: b0-sources e0-sources e0/psync_bind_e0.sv e0/bind_probe.sh
	@failed=0; \
	for probe in $(E0_PROBES); do \
		if ! $(E0_PROBE_SCRIPT) prepare $$probe; then failed=$$((failed + 1)); continue; fi; \
		$(MAKE) --no-print-directory bench-bind DESIGN_JSON=$(E0_PROBE_DIR)/$$probe/design.json \
			SIM_DIR=$(E0_PROBE_DIR)/$$probe/sim \
			SIM_BIND="$(E0_PROBE_BIND) $(E0_PROBE_DIR)/$$probe/psync_bind_e0.sv" \
			> $(E0_PROBE_DIR)/$$probe/bench.log 2>&1; \
		$(E0_PROBE_SCRIPT) judge $$probe $$? || failed=$$((failed + 1)); \
	done; \
	echo "e0-bind-probe: $$(( $(words $(E0_PROBES)) - failed )) of $(words $(E0_PROBES)) probes failed as they must"; \
	test $$failed -eq 0
