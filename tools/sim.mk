# Simulation with poppy: bench runs with bound checkers, scan shift, four-state reset

saved_goal := $(.DEFAULT_GOAL)

SIM_DIR ?= build/sim
SIM_JOBS ?= 4
SIM_TIMEOUT ?= 120
SIM_SEED ?= 1
SIM_CACHE ?= $(SIM_DIR)/cache
SIM_BIND ?= tb/psync_bind.sv
SIM_BENCH_LIST ?= $(SIM_DIR)/bench/files.f
SIM_LAYOUT := $(or $(BUILD),build/psync)
SCAN_REPORT ?= $(SIM_LAYOUT)/reports/scan_chains.rpt

# design.json gives the sources, the bench and the first clock's period
DESIGN_JSON ?= design.json
sim_json = $(shell python3 -c 'import json; d = json.load(open("$(DESIGN_JSON)")); print($(1))' 2>/dev/null)
SIM_RTL ?= $(call sim_json," ".join(d["files"]))
SIM_BENCH_TOP = $(call sim_json,d["bench"]["top"])
SIM_BENCH_FILES = $(call sim_json," ".join(d["bench"]["files"]))
SIM_BENCH_INC = $(call sim_json," ".join(d["bench"]["inc"]))
SIM_PERIOD = $(call sim_json,d["clocks"][0]["period_ns"])

SIM_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
# the level's SRAM models, as design.json names its macros, and their shared core
SIM_MACRO_NAMES = $(call sim_json," ".join(d["macros"]))
SIM_MACROS = $(addprefix $(SIM_KIT)/sg13g2_sram/verilog/,$(addsuffix .v,$(SIM_MACRO_NAMES)) \
	RM_IHPSG13_1P_core_behavioral_bm_bist.v)
SIM_CELLS := $(addprefix $(SIM_KIT)/sg13g2_stdcell/verilog/,sg13g2_stdcell.v sg13g2_udp.v)
SIM_KIT_FILES = $(SIM_MACROS) $(SIM_CELLS)

POPPY = poppy sim --seed $(SIM_SEED) --build-threads 2 --threads 1 --cache $(SIM_CACHE)

# NETLIST from the command line only: the Makefile's own default is the
# synthesized netlist, which has no chains.
SIM_NETLIST := $(if $(filter command line,$(origin NETLIST)),$(NETLIST))
SCAN_NETLIST := $(or $(SIM_NETLIST),$(SIM_LAYOUT)/place.v)

sim_start = start=$$(date +%s.%N)
sim_seconds = $$(awk "BEGIN { printf \"%.1f\", $$(date +%s.%N) - $$start }")

SIM_MAKE = $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -s bench-run

.PHONY: bench-bind bench-run scan-shift xcheck

# tool, kit and sources, checked before any run
define sim_inputs
	command -v poppy > /dev/null || { echo "$(1): FAIL, poppy is not on PATH"; exit 1; }; \
	test -n "$(PDK_ROOT)" || { echo "$(1): FAIL, PDK_ROOT is not set"; exit 1; }; \
	for file in $(SIM_KIT_FILES) $(2); do \
		test -f $$file || { echo "$(1): FAIL, $$file is missing"; exit 1; }; \
	done
endef

# Only a run that exits 0 and ends on its pass line passes, because the bench's
# watchdog prints its failure and still finishes with exit 0. Netlist runs keep
# the simulator's warnings apart, since their summary comes last.
define sim_verdict
	last=$$(grep -v '^[[:space:]]*$$' $(1) | tail -n 1); \
	if [ $$status -eq 124 ]; then reason="timed out after $(SIM_TIMEOUT) s"; \
	elif [ $$status -ne 0 ]; then \
		reason="exit $$status, $$(grep -h '^$(subst PASS,FAIL,$(2))' $(1) | tail -n 1)"; \
		[ "$${reason##*, }" ] || reason="$$reason$$(cat $(1) $(3) | grep -v '^[[:space:]]*$$' | tail -n 1)"; \
	elif [ "$$last" != "$(2)" ]; then reason="last line: $$last"; \
	else reason=""; fi
endef

# bench runs

bench-bind:
	@$(call sim_inputs,bench-bind,$(SIM_RTL) $(SIM_BENCH_FILES) $(SIM_BIND))
	@test -n "$(SIM_RTL)" -a -n "$(SIM_BENCH_TOP)" -a -n "$(SIM_PERIOD)" || { echo "bench-bind: FAIL, design.json unreadable"; exit 1; }
	@mkdir -p $(SIM_DIR)/bench $(dir $(SIM_BENCH_LIST))
	@{ echo +define+FUNCTIONAL; \
	   for dir in $(SIM_BENCH_INC); do echo -I $$dir; done; \
	   for file in $(SIM_BENCH_FILES) $(SIM_BIND) $(SIM_RTL) $(SIM_KIT_FILES); do echo $$file; done; \
	 } > $(SIM_BENCH_LIST)
	@python3 -c 'import json; print("\n".join(json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]))' \
		> $(SIM_DIR)/bench/runs.txt
	@test -s $(SIM_DIR)/bench/runs.txt || { echo "bench-bind: FAIL, design.json lists no runs"; exit 1; }
	@rm -f $(SIM_DIR)/bench/*.verdict $(SIM_DIR)/bench/*.log
	@# The first run fills the build cache alone, so the parallel runs build nothing.
	@# Each run leaves a verdict file, and a run without one counts as failed.
	@$(sim_start); \
	{ head -n 1 $(SIM_DIR)/bench/runs.txt | xargs -d '\n' -I {} $(SIM_MAKE) RUN='{}'; \
	  tail -n +2 $(SIM_DIR)/bench/runs.txt | xargs -d '\n' -P $(SIM_JOBS) -I {} $(SIM_MAKE) RUN='{}'; \
	} 2>&1 | grep -v '^make\[[0-9]*\]: \*\*\*'; \
	runs=$$(wc -l < $(SIM_DIR)/bench/runs.txt); \
	passed=$$(cat $(SIM_DIR)/bench/*.verdict 2> /dev/null | grep -c '^PASS$$'); \
	failed=$$((runs - passed)); \
	echo "bench-bind: $(sim_seconds) s for $$runs runs"; \
	echo "bench-bind: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# One run with the bound checkers, on the file list that bench-bind writes.
# Where the run gives results, every checker that watches a frame must have
# counted something.
bench-run:
	@test -n "$(RUN)" || { echo "bench-run: FAIL, no RUN given"; exit 1; }
	@test -f $(SIM_BENCH_LIST) || { echo "bench-run: FAIL, no $(SIM_BENCH_LIST) (make bench-bind writes it)"; exit 1; }
	@mkdir -p $(SIM_DIR)/bench
	@name=$$(echo '$(RUN)' | tr -d '+' | tr ' ' ','); \
	log=$(SIM_DIR)/bench/$$name.log; \
	$(sim_start); \
	timeout $(SIM_TIMEOUT) $(POPPY) -f $(SIM_BENCH_LIST) --top $(SIM_BENCH_TOP) \
		$(RUN) +period_ns=$(SIM_PERIOD) > $$log 2>&1; \
	status=$$?; \
	seconds=$(sim_seconds); \
	$(call sim_verdict,$$log,BENCH PASS); \
	results=$$(sed -n 's/^[0-9]* core cycles, \([0-9]*\) results.*/\1/p' $$log | tail -n 1); \
	counts=$$(sed -n 's/^bound checks: \([0-9]*\) store words, \([0-9]*\) DC products .*, \([0-9]*\) diff words, \([0-9]*\) loop steps$$/\1 \2 \3 \4/p' $$log | tail -n 1); \
	searches=$$(sed -n 's/^search time checked on \([0-9]*\) frames.*/\1/p' $$log | tail -n 1); \
	if [ -z "$$reason" ]; then \
		if [ -z "$$results" ] || [ -z "$$counts" ]; then reason="no results or bound checks line"; \
		elif [ $$results -gt 0 ]; then \
			set -- $$counts $${searches:-0}; \
			for count in "store words $$1" "DC products $$2" "diff words $$3" "loop steps $$4" "search times $$5"; do \
				[ "$${count##* }" -gt 0 ] || reason="$${reason:+$$reason, }no $${count% *}"; \
			done; \
		fi; \
	fi; \
	if [ -z "$$reason" ]; then \
		verdict=PASS; set -- $$counts $${searches:-0}; \
		detail="$$results results, checked $$1 store words, $$2 DC products, $$3 diff words, $$4 loop steps, $$5 search times"; \
	else verdict=FAIL; detail="$$reason"; fi; \
	echo $$verdict > $(SIM_DIR)/bench/$$name.verdict; \
	printf '%-24s %s %5s s  %s\n' "$$name" $$verdict $$seconds "$$detail"; \
	test $$verdict = PASS

# scan shift

scan-shift:
	@$(call sim_inputs,scan-shift,tb/psync_scan_tb.sv $(SCAN_NETLIST) $(SCAN_REPORT))
	@mkdir -p $(SIM_DIR)/scan
	@# Every line of the chain report must parse; chains 0 to 15 once each.
	@awk 'NF == 0 { next } \
		$$1 == "chain" && $$2 ~ /^[0-9]+$$/ && $$3 ~ /^clk_(core|fe)$$/ && $$4 ~ /^[0-9]+$$/ && $$5 == "flops" { \
			if ($$2 in seen) { print "scan-shift: FAIL, chain " $$2 " twice in $(SCAN_REPORT)"; bad = 1; exit 1 } \
			seen[$$2] = 1; args = args " +length" $$2 "=" $$4; if ($$3 == "clk_fe") mask += 2 ^ $$2; next } \
		{ print "scan-shift: FAIL, unparsed line in $(SCAN_REPORT): " $$0; bad = 1; exit 1 } \
		END { if (bad) exit 1; for (chain = 0; chain < 16; chain++) if (!(chain in seen)) { \
			print "scan-shift: FAIL, chain " chain " missing from $(SCAN_REPORT)"; exit 1 } \
			printf "%s +fe_mask=%x\n", args, mask }' $(SCAN_REPORT) > $(SIM_DIR)/scan/chains.args \
		|| { cat $(SIM_DIR)/scan/chains.args; exit 1; }
	@$(sim_start); \
	timeout $(SIM_TIMEOUT) $(POPPY) -nospecify +define+FUNCTIONAL --top psync_scan_tb \
		tb/psync_scan_tb.sv $(SCAN_NETLIST) $(SIM_KIT_FILES) $$(cat $(SIM_DIR)/scan/chains.args) \
		> $(SIM_DIR)/scan/scan.log 2> $(SIM_DIR)/scan/scan.err; \
	status=$$?; \
	$(call sim_verdict,$(SIM_DIR)/scan/scan.log,SCAN PASS,$(SIM_DIR)/scan/scan.err); \
	seconds=$(sim_seconds); \
	grep '^chain ' $(SIM_DIR)/scan/scan.log; \
	grep '^SCAN FAIL' $(SIM_DIR)/scan/scan.log | head -n 12; \
	if [ -z "$$reason" ]; then echo "scan-shift $(SCAN_NETLIST): PASS in $$seconds s"; \
	else echo "scan-shift $(SCAN_NETLIST): FAIL, $$reason ($$seconds s)"; exit 1; fi

# four-state reset, on the RTL and on NETLIST when given

xcheck:
	@$(call sim_inputs,xcheck,tb/psync_xcheck_tb.sv $(SIM_RTL) $(SIM_NETLIST))
	@test -n "$(SIM_RTL)" || { echo "xcheck: FAIL, design.json lists no RTL"; exit 1; }
	@mkdir -p $(SIM_DIR)/xcheck
	@failed=0; \
	for design in rtl $(if $(SIM_NETLIST),netlist); do \
		if [ $$design = rtl ]; then sources="$(SIM_RTL)"; options=""; label=rtl; \
		else sources="$(SIM_NETLIST)"; options=-nospecify; label="netlist $(SIM_NETLIST)"; fi; \
		log=$(SIM_DIR)/xcheck/$$design.log; \
		$(sim_start); \
		timeout $(SIM_TIMEOUT) $(POPPY) $$options +define+FUNCTIONAL --top psync_xcheck_tb \
			tb/psync_xcheck_tb.sv $$sources $(SIM_KIT_FILES) > $$log 2> $${log%.log}.err; \
		status=$$?; \
		$(call sim_verdict,$$log,XCHECK PASS,$${log%.log}.err); \
		seconds=$(sim_seconds); \
		grep -E '^XCHECK FAIL|bad in' $$log | head -n 20; \
		if [ -z "$$reason" ]; then echo "xcheck $$label: PASS in $$seconds s"; \
		else echo "xcheck $$label: FAIL, $$reason ($$seconds s)"; failed=1; fi; \
	done; \
	test $$failed -eq 0

.DEFAULT_GOAL := $(saved_goal)
