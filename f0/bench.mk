# F0 bench: bound checks, the bank checker's probe and the port comparison with E0

F0_BIND := $(F0_SRC)/tb/psync_bind.sv $(F0_SRC)/tb/psync_bind_b0.sv

.PHONY: bench-f0-bind f0-loop-limits f0-tb-probe f0-compare f0-compare-short f0-compare-probe

# F0's bench and bound checks, and E0's on its gates
bench-f0-bind: b0-sources e0-sources f0-sources
	$(MAKE) --no-print-directory bench-bind DESIGN_JSON=$(F0_JSON) SIM_DIR=$(F0_SIM_DIR) \
		SIM_BIND="$(F0_BIND) e0/psync_bind_e0.sv"

# The long loop-limit run, on the file list that bench-f0-bind writes
f0-loop-limits: f0-sources
	$(MAKE) --no-print-directory bench-run RUN='$(LOOP_LIMITS_RUN)' SIM_TIMEOUT=$(LOOP_LIMITS_TIMEOUT) \
		DESIGN_JSON=$(F0_JSON) SIM_DIR=$(F0_SIM_DIR)

# bank checker on the old decode

F0_TB_PROBE_DIR := build/sim_f0_tb_probe
F0_TB_PROBE_LOG := $(F0_TB_PROBE_DIR)/bench/test=b0.log
F0_TB_PROBE_CHECKER ?= $(B0_SRC)/tb/psync_bind_b0.sv
F0_BANK_MESSAGE := ^ERROR: $(F0_TB_PROBE_CHECKER):[0-9]+: bank [0-6] address [0-9]+ \(word [0-9]+\) written 0x[0-9a-f]{16}, expected 0x[0-9a-f]{16}$$
F0_DC_MESSAGE := ^BENCH FAIL at .*: DC product not seen cleared at Dx 3, 8 and 32$$

# F0's RTL and bench with B0's own bank checker, which takes word 512 x bank + addr[8:0].
# The b0 run must fail on that checker's word mismatches and on the DC product it
# never sees cleared, and on nothing else.
f0-tb-probe: b0-sources e0-sources f0-sources
	@rm -rf $(F0_TB_PROBE_DIR)
	@mkdir -p $(F0_TB_PROBE_DIR)
	@python3 -c 'import json; \
		design = json.load(open("$(F0_JSON)")); \
		design["bench"]["plusargs"] = ["+test=b0"]; \
		json.dump(design, open("$(F0_TB_PROBE_DIR)/design.json", "w"), indent=2)'
	@$(MAKE) --no-print-directory bench-bind DESIGN_JSON=$(F0_TB_PROBE_DIR)/design.json SIM_DIR=$(F0_TB_PROBE_DIR) \
		SIM_BIND="$(F0_SRC)/tb/psync_bind.sv $(F0_TB_PROBE_CHECKER)" > $(F0_TB_PROBE_DIR)/bench.txt 2>&1; \
	status=$$?; \
	grep -v '^make\[[0-9]*\]: \*\*\*' $(F0_TB_PROBE_DIR)/bench.txt; \
	fail() { echo "f0-tb-probe: FAIL, $$1"; exit 1; }; \
	test -s $(F0_TB_PROBE_LOG) || fail "no run log $(F0_TB_PROBE_LOG)"; \
	test $$status -ne 0 || fail "the run passed on the old decode"; \
	words=$$(grep -cE '$(F0_BANK_MESSAGE)' $(F0_TB_PROBE_LOG)); \
	dc=$$(grep -cE '$(F0_DC_MESSAGE)' $(F0_TB_PROBE_LOG)); \
	scopes=$$(grep -cE 'Scope: psync_tb\.dut\.gen_bank\[[0-6]\]\.u_bank\.u_bank_b0_checks\.bank_word$$' $(F0_TB_PROBE_LOG)); \
	others=$$(grep -E '^BENCH FAIL at ' $(F0_TB_PROBE_LOG) | grep -cvE '$(F0_DC_MESSAGE)'); \
	test $$words -gt 0 -a $$scopes -eq $$words || fail "$$words bank_word messages from $(F0_TB_PROBE_CHECKER), $$scopes in its scope"; \
	test $$dc -gt 0 || fail "no message of the DC product not seen cleared"; \
	test $$others -eq 0 || fail "$$others other bench failures: $$(grep -E '^BENCH FAIL at ' $(F0_TB_PROBE_LOG) | grep -vE '$(F0_DC_MESSAGE)' | head -n 1)"; \
	echo "f0-tb-probe: the old decode fails as it must, $$words bank_word messages, first: $$(grep -m 1 -oE 'bank [0-6] address .*' $(F0_TB_PROBE_LOG))"; \
	echo "f0-tb-probe: $$(grep -m 1 '^B0 bound checks:' $(F0_TB_PROBE_LOG))"; \
	echo "f0-tb-probe: $$(grep -m 1 -oE 'DC product not seen cleared.*' $(F0_TB_PROBE_LOG))"

# port comparison with E0

# Every run of F0's list goes on E0's RTL and bench and on F0's, with the same seed and
# the port monitor bound beside the bench. The monitor writes build/FOLDER/traces/TEST.trace
# for +port_trace=FOLDER, so each run of the list must have its own test name.
F0_COMPARE_SEED ?= 1
F0_COMPARE_SHORT := workload b0
F0_COMPARE_RTL := --rtl $(E0_SRC)/rtl/psync.sv --rtl $(F0_SRC)/rtl/psync.sv
F0_PORT_BIND_E0 := $(B0_SRC)/tb/psync_bind.sv $(B0_SRC)/tb/psync_bind_b0.sv f0/port_monitor.sv
F0_PORT_BIND_F0 := $(F0_BIND) f0/port_monitor.sv

# Arguments: target, folder suffix, tests (none for every run of the list)
define f0_compare
	@rm -rf build/sim_e0_ports$(2) build/sim_f0_ports$(2)
	@mkdir -p build/sim_e0_ports$(2)/traces build/sim_f0_ports$(2)/traces
	@python3 -c 'import json, re, sys; \
		runs = json.load(open("$(F0_JSON)"))["bench"]["plusargs"]; \
		tests = [(re.findall(r"\+test=(\S+)", run) or ["workload"])[-1] for run in runs]; \
		twice = sorted({test for test in tests if tests.count(test) > 1}); \
		wanted = "$(3)".split() or tests; \
		missing = [test for test in wanted if test not in tests]; \
		twice and sys.exit("$(1): FAIL, more than one run of test " + " ".join(twice) + " in $(F0_JSON)"); \
		missing and sys.exit("$(1): FAIL, no run of test " + " ".join(missing) + " in $(F0_JSON)"); \
		chosen = [run for run, test in zip(runs, tests) if test in wanted]; \
		sides = (("e0", "$(E0_JSON)"), ("f0", "$(F0_JSON)")); \
		designs = [(side, json.load(open(source))) for side, source in sides]; \
		[design["bench"].update(plusargs=[run + " +port_trace=sim_" + side + "_ports$(2)" for run in chosen]) \
			for side, design in designs]; \
		[json.dump(design, open("build/sim_" + side + "_ports$(2)/design.json", "w"), indent=2) for side, design in designs]; \
		open("build/sim_f0_ports$(2)/tests.txt", "w").write("".join(test + "\n" for test in wanted))'
	@sides=""; \
	$(MAKE) --no-print-directory bench-bind DESIGN_JSON=build/sim_e0_ports$(2)/design.json \
		SIM_DIR=build/sim_e0_ports$(2) SIM_SEED=$(F0_COMPARE_SEED) SIM_BIND="$(F0_PORT_BIND_E0)" || sides="$$sides E0"; \
	$(MAKE) --no-print-directory bench-bind DESIGN_JSON=build/sim_f0_ports$(2)/design.json \
		SIM_DIR=build/sim_f0_ports$(2) SIM_SEED=$(F0_COMPARE_SEED) SIM_BIND="$(F0_PORT_BIND_F0)" || sides="$$sides F0"; \
	runs=0; differ=0; \
	for test in $$(cat build/sim_f0_ports$(2)/tests.txt); do \
		runs=$$((runs + 1)); \
		python3 scripts/port_compare.py $(F0_COMPARE_RTL) --name $$test \
			build/sim_e0_ports$(2)/traces/$$test.trace build/sim_f0_ports$(2)/traces/$$test.trace \
			|| differ=$$((differ + 1)); \
	done; \
	echo "$(1): $$((runs - differ)) of $$runs runs equal at every port and edge"; \
	[ -z "$$sides" ] || echo "$(1): FAIL, bench runs failed on$$sides"; \
	test $$differ -eq 0 -a -z "$$sides"
endef

f0-compare: b0-sources e0-sources f0-sources f0/port_monitor.sv scripts/port_compare.py
	$(call f0_compare,f0-compare,,)

# the workload reads and writes every bank and the DC word, and the b0 run clears a DC
# product that moves the result
f0-compare-short: b0-sources e0-sources f0-sources f0/port_monitor.sv scripts/port_compare.py
	$(call f0_compare,f0-compare-short,_short,$(F0_COMPARE_SHORT))

# The comparison on bad copies of the short run's b0 trace from F0, against E0's: one
# output bit flipped in one edge, the end line cut off, the file cut inside a line, a
# line dropped, an unparsable line, one edge fewer, an empty file and a missing one.
# Each must fail with its own message, and the unchanged pair must pass.
F0_PROBE_DIR := build/sim_f0_ports_probe
F0_PROBE_REFERENCE := build/sim_e0_ports_short/traces/b0.trace
F0_PROBE_SOURCE := build/sim_f0_ports_short/traces/b0.trace
F0_PROBE_FLIP_PORT := res_lock
F0_PROBE_CASES := unchanged flip cut partial dropped unparsable shorter empty missing

f0-compare-probe: f0-compare-short
	@rm -rf $(F0_PROBE_DIR)
	@mkdir -p $(F0_PROBE_DIR)
	@failed=0; \
	source=$(F0_PROBE_SOURCE); \
	lines=$$(wc -l < $$source); \
	middle=$$((lines / 2)); \
	for probe in $(F0_PROBE_CASES); do \
		trace=$(F0_PROBE_DIR)/$$probe.trace; \
		case $$probe in \
		unchanged) cp $$source $$trace; expected='PASS, [0-9]+ edges' ;; \
		flip) python3 -c 'import sys; \
				source, trace, port, line = sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4]); \
				lines = open(source).readlines(); \
				ports = [(field.split(":")[0], int(field.split(":")[1])) for field in lines[1].split()[1:]]; \
				total = sum(width for _, width in ports); \
				names = [name for name, _ in ports]; \
				offset = sum(width for _, width in ports[:names.index(port)]); \
				tag, value = lines[line - 1].split(); \
				bit = total - 1 - offset; \
				lines[line - 1] = "%s %0*x\n" % (tag, len(value), int(value, 16) ^ (1 << bit)); \
				open(trace, "w").writelines(lines)' $$source $$trace $(F0_PROBE_FLIP_PORT) $$middle; \
			expected="FAIL, 1 of [0-9]+ edges differ, first at edge $$((middle - 2)) \(.*line $$middle\): $(F0_PROBE_FLIP_PORT) 0x[01] in the reference, 0x[01] in the candidate$$" ;; \
		cut) head -n -1 $$source > $$trace; expected='is truncated: no end line after [0-9]+ edges$$' ;; \
		partial) head -c $$(( $$(stat -c %s $$source) - 100 )) $$source > $$trace; \
			expected='is truncated: line [0-9]+ is cut off$$' ;; \
		dropped) sed "$${middle}d" $$source > $$trace; expected='end line counts [0-9]+ edges, the file holds [0-9]+$$' ;; \
		unparsable) sed "$${middle}s/ / g/" $$source > $$trace; \
			expected="line $$middle: (unparsed line|[0-9]+ digits, [0-9]+ expected)" ;; \
		shorter) { head -n -2 $$source; echo "end $$((lines - 4))"; } > $$trace; \
			expected='FAIL, unequal length: [0-9]+ edges in .*, [0-9]+ in ' ;; \
		empty) : > $$trace; expected='is empty$$' ;; \
		missing) expected='is missing or unreadable' ;; \
		esac; \
		result=$$(python3 scripts/port_compare.py $(F0_COMPARE_RTL) --name $$probe $(F0_PROBE_REFERENCE) $$trace); \
		status=$$?; \
		if [ $$probe = unchanged ]; then good=$$((status == 0)); else good=$$((status == 1)); fi; \
		if [ $$good -eq 1 ] && echo "$$result" | grep -qE -- "$$expected"; then \
			echo "f0-compare-probe $$probe: as expected, $$result"; \
		else \
			echo "f0-compare-probe $$probe: FAIL, exit $$status without /$$expected/: $$result"; failed=$$((failed + 1)); \
		fi; \
	done; \
	echo "f0-compare-probe: $$(( $(words $(F0_PROBE_CASES)) - failed )) of $(words $(F0_PROBE_CASES)) cases as expected"; \
	test $$failed -eq 0
