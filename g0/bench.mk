# G0 bench: bound checks, G0's own runs and the probes of the bench patch

G0_BIND := $(G0_SRC)/tb/psync_bind.sv $(G0_SRC)/tb/psync_bind_b0.sv e0/psync_bind_e0.sv
F0_BENCH_BIND := $(F0_SRC)/tb/psync_bind.sv $(F0_SRC)/tb/psync_bind_b0.sv e0/psync_bind_e0.sv

.PHONY: bench-g0-bind g0-runs g0-loop-limits g0-tb-probe

# Every run with a DC product checked must also have checked the product below DC.
# Argument: bench folder.
define g0_below_counts
	@missing=0; \
	for log in $(1)/*.log; do \
		counts=$$(sed -n 's/^bound checks: [0-9]* store words, \([0-9]*\) DC products .*, \([0-9]*\) products below DC .*/\1 \2/p' $$log | tail -n 1); \
		set -- $$counts 0 0; \
		if [ -z "$$counts" ] || [ $$1 -gt 0 -a $$2 -eq 0 ]; then \
			echo "$$(basename $$log .log): FAIL, no product below DC checked"; missing=$$((missing + 1)); \
		fi; \
	done; \
	test $$missing -eq 0
endef

# G0's bench and bound checks, and E0's on its gates
bench-g0-bind: g0-sources
	$(MAKE) --no-print-directory bench-bind DESIGN_JSON=$(G0_JSON) SIM_DIR=$(G0_SIM_DIR) SIM_BIND="$(G0_BIND)"
	$(call g0_below_counts,$(G0_SIM_DIR)/bench)

# The long loop-limit run, on the file list that bench-g0-bind writes
g0-loop-limits: g0-sources
	$(MAKE) --no-print-directory bench-run RUN='$(LOOP_LIMITS_RUN)' SIM_TIMEOUT=$(LOOP_LIMITS_TIMEOUT) \
		DESIGN_JSON=$(G0_JSON) SIM_DIR=$(G0_SIM_DIR)

# G0's own runs: the frames of tests/cases/g0_cases.lst (+test=g0). The held bench has no
# such test, so psync_tb_g0.sv is compiled first and switches on psync_tb_g0.svh.
G0_RUNS_DIR := build/sim_g0_runs
G0_RUNS := +test=g0

g0-runs: g0-sources g0/psync_tb_g0.sv g0/psync_tb_g0.svh
	@mkdir -p $(G0_RUNS_DIR)
	@python3 -c 'import json; \
		design = json.load(open("$(G0_JSON)")); \
		design["bench"]["files"] = ["g0/psync_tb_g0.sv"] + design["bench"]["files"]; \
		design["bench"]["inc"] = design["bench"]["inc"] + ["g0"]; \
		design["bench"]["plusargs"] = "$(G0_RUNS)".split(","); \
		json.dump(design, open("$(G0_RUNS_DIR)/design.json", "w"), indent=2)'
	$(MAKE) --no-print-directory bench-bind DESIGN_JSON=$(G0_RUNS_DIR)/design.json SIM_DIR=$(G0_RUNS_DIR) \
		SIM_BIND="$(G0_BIND)"
	$(call g0_below_counts,$(G0_RUNS_DIR)/bench)
	@for log in $(G0_RUNS_DIR)/bench/*.log; do \
		grep -m 1 '^G0 bound checks: [1-9][0-9]* frames' $$log \
			|| { echo "$$(basename $$log .log): FAIL, no G0 bound checks line"; exit 1; }; \
	done

# The bench patch seen failing both ways on +test=mixed, whose frames give the same
# results on F0 and G0, since carrier 16,384 is not on a winning pilot grid. F0's bench
# on G0's RTL expects both DC products as formed at the store's write port and the
# product below DC at the bank. G0's bench on F0's RTL expects zero in both. Each run
# must fail on those store words only (3,576 to 3,584), with at least one message on a
# word below 3,584, and on nothing else.
G0_PROBE_RUN := +test=mixed
G0_PROBE_LOG = build/sim_g0_probe_$(1)/bench/$(subst +,,$(G0_PROBE_RUN)).log
G0_PROBE_WORDS := (357[6-9]|358[0-4])
G0_STORE_MESSAGE := store word $(G0_PROBE_WORDS) written 0x[0-9a-f]{16}, expected 0x[0-9a-f]{16}
G0_BANK_MESSAGE := bank [0-6] address [0-9]+ \(word (357[6-9]|358[0-3])\) written 0x[0-9a-f]{16}, expected 0x[0-9a-f]{16}
G0_SLOT_MESSAGE := DC product 0x[0-9a-f]{4} at word 3584 slot 0, expected
G0_BELOW_MESSAGE := product below DC 0x[0-9a-f]{4} at word (357[6-9]|358[0-3]) slot [0-3], expected 0
G0_LOW_WORD := (word (357[6-9]|358[0-3])\b|at word (357[6-9]|358[0-3]) slot)
G0_PROBE_MESSAGES := $(G0_STORE_MESSAGE)|$(G0_BANK_MESSAGE)|$(G0_SLOT_MESSAGE)|$(G0_BELOW_MESSAGE)|BENCH FAIL$$

# Arguments: probe name, bench folder, bound checkers, RTL design file, fewest messages of
# the checker of the product below DC (F0's bench has none)
define g0_tb_probe
	@rm -rf build/sim_g0_probe_$(1)
	@mkdir -p build/sim_g0_probe_$(1)
	@python3 -c 'import json; \
		design = json.load(open("$(4)")); \
		design["bench"]["files"] = [name.replace("$(G0_SRC)/tb/", "$(2)/") for name in json.load(open("$(G0_JSON)"))["bench"]["files"]]; \
		design["bench"]["inc"] = ["$(2)"]; \
		design["bench"]["plusargs"] = ["$(G0_PROBE_RUN)"]; \
		json.dump(design, open("build/sim_g0_probe_$(1)/design.json", "w"), indent=2)'
	@$(MAKE) --no-print-directory bench-bind DESIGN_JSON=build/sim_g0_probe_$(1)/design.json \
		SIM_DIR=build/sim_g0_probe_$(1) SIM_BIND="$(3)" > build/sim_g0_probe_$(1)/bench.txt 2>&1; \
	status=$$?; \
	log='$(call G0_PROBE_LOG,$(1))'; \
	grep -v '^make\[[0-9]*\]: \*\*\*' build/sim_g0_probe_$(1)/bench.txt; \
	fail() { echo "g0-tb-probe $(1): FAIL, $$1"; exit 1; }; \
	test -s "$$log" || fail "no run log $$log"; \
	test $$status -ne 0 || fail "the run passed"; \
	errors=$$(grep -c '^ERROR: ' "$$log"); \
	store=$$(grep -cE '^ERROR: .*: $(G0_STORE_MESSAGE)$$' "$$log"); \
	bank=$$(grep -cE '^ERROR: .*: $(G0_BANK_MESSAGE)$$' "$$log"); \
	slot=$$(grep -cE '^ERROR: .*: $(G0_SLOT_MESSAGE)' "$$log"); \
	below=$$(grep -cE '^ERROR: .*: $(G0_BELOW_MESSAGE)' "$$log"); \
	summary=$$(grep -cE '^ERROR: .*psync_tb\.sv:[0-9]+: BENCH FAIL$$' "$$log"); \
	low=$$(grep -E '^ERROR: ' "$$log" | grep -cE '$(G0_LOW_WORD)'); \
	others=$$((errors - store - bank - slot - below - summary)); \
	checks=$$(grep -c '^BENCH FAIL at ' "$$log"); \
	test $$store -gt 0 -a $$bank -gt 0 -a $$slot -gt 0 || fail "$$store store word, $$bank bank word and $$slot DC slot messages"; \
	test $$low -gt 0 || fail "no message on a word below 3,584"; \
	test $$below -ge $(5) || fail "no message of the checker of the product below DC"; \
	test $$others -eq 0 || fail "$$others other messages, first: $$(grep -E '^ERROR: ' "$$log" | grep -vE '$(G0_PROBE_MESSAGES)' | head -n 1)"; \
	test $$checks -eq 0 || fail "$$checks bench checks failed, first: $$(grep -m 1 '^BENCH FAIL at ' "$$log")"; \
	echo "g0-tb-probe $(1): fails as it must, $$store store word, $$bank bank word, $$slot DC slot and $$below below-DC messages, $$low of them below word 3,584"; \
	echo "g0-tb-probe $(1): first: $$(grep -m 1 -E '^ERROR: ' "$$log" | sed 's/^ERROR: [^ ]*: //')"; \
	echo "g0-tb-probe $(1): first below word 3,584: $$(grep -E '^ERROR: ' "$$log" | grep -m 1 -E '$(G0_LOW_WORD)' | sed 's/^ERROR: [^ ]*: //')"
endef

g0-tb-probe: g0-sources
	$(call g0_tb_probe,f0_bench,$(F0_SRC)/tb,$(F0_BENCH_BIND),$(G0_JSON),0)
	$(call g0_tb_probe,f0_rtl,$(G0_SRC)/tb,$(G0_BIND),$(F0_JSON),1)

# F0's survivor proofs on G0's RTL, and each survivor of G0's draw run against G0's bench
.PHONY: g0-mutant-proofs g0-survivor-probes
g0-mutant-proofs: $(G0_SRC)/.rtl
	$(MUTANT_PROOFS) --rtl-dir $(G0_SRC)/rtl --out build/formal/mutants_g0

g0-survivor-probes: b0-sources e0-sources f0-sources g0-sources
	$(SURVIVOR_PROBES) --level g0 --out build/formal/survivor_probes
