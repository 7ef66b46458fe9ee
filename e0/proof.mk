# E0's RTL with every new clock gate held open, proved equal to the patched RTL

E0_OPEN_PROOF_DIR := $(E0_DIR)/open_proof
E0_OPEN_PROOF = python3 e0/open_proof.py --gold $(B0_SRC)/rtl --gate $(E0_SRC)/rtl

.PHONY: e0-open-proof e0-open-proof-probe

# Registers pair by name and SRAM macros are cut. The target fails unless every
# compare point is proved and every check on gates, pairs and clocks holds.
e0-open-proof: b0-sources e0-sources e0/open_proof.py
	mkdir -p $(E0_OPEN_PROOF_DIR)
	$(E0_OPEN_PROOF) --out $(E0_OPEN_PROOF_DIR)/proof 2>&1 | tee $(E0_OPEN_PROOF_DIR)/proof.txt

# The same proof on copies of E0's RTL that it must reject: a bit of a gated
# register inverted, the lane copy moved onto a kept gate, an extra register that
# reaches more than a gate enable, and a missing source file.
e0-open-proof-probe: b0-sources e0-sources e0/open_proof.py
	mkdir -p $(E0_OPEN_PROOF_DIR)
	$(E0_OPEN_PROOF) --out $(E0_OPEN_PROOF_DIR)/probe --probe 2>&1 | tee $(E0_OPEN_PROOF_DIR)/probe.txt
