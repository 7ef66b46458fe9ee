# Survivor proofs and probes on E0's and F0's RTL

MUTANT_PROOFS = python3 tests/formal/mutant_proofs.py
SURVIVOR_PROBES = python3 tests/formal/survivor_probes.py --jobs $(SIM_JOBS)

.PHONY: e0-mutant-proofs f0-mutant-proofs mutant-proofs-gate-probe e0-survivor-probes f0-survivor-probes

# A0's four proofs on each level's RTL, with scan_en low and the clock gates modelled
e0-mutant-proofs: e0-sources
	$(MUTANT_PROOFS) --rtl-dir $(E0_SRC)/rtl --out build/formal/mutants_e0

f0-mutant-proofs: $(F0_SRC)/.rtl
	$(MUTANT_PROOFS) --rtl-dir $(F0_SRC)/rtl --out build/formal/mutants_f0

# The pass counter's proof on E0's RTL must fail when the mutant's write gate also
# stays shut for odd words, which shows that the gated registers are compared.
mutant-proofs-gate-probe: e0-sources
	@mkdir -p build/formal; \
	$(MUTANT_PROOFS) --rtl-dir $(E0_SRC)/rtl --out build/formal/mutants_gate_probe --only store_passes_left \
		--mutant-edit '.enable      (wr_valid),' '.enable      (wr_valid & ~wr_index[0]),' \
		> build/formal/mutants_gate_probe.txt 2>&1; \
	status=$$?; cat build/formal/mutants_gate_probe.txt; \
	if [ $$status -ne 0 ] && grep -q '^store_passes_left *FAIL  FAIL' build/formal/mutants_gate_probe.txt; then \
		echo "mutant-proofs-gate-probe: the proof failed as it must"; \
	else \
		echo "mutant-proofs-gate-probe: FAIL, the proof did not fail on a shut gate"; exit 1; \
	fi

# Each survivor written into a copy of the level's RTL, run on the level's bench
# with its bound checks
e0-survivor-probes: b0-sources e0-sources
	$(SURVIVOR_PROBES) --level e0 --out build/formal/survivor_probes

f0-survivor-probes: b0-sources e0-sources f0-sources
	$(SURVIVOR_PROBES) --level f0 --out build/formal/survivor_probes
