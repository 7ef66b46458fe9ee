# B0 sources, synthesis and bench: the A0 sources patched in the build folder

B0_DIR := build/psync_b0
B0_SRC := $(B0_DIR)/src
B0_JSON := eco/design.json
B0_RTL_PATCH := eco/rtl.patch
B0_TB_PATCH := eco/tb.patch
B0_SIM_DIR ?= build/sim_b0

.PHONY: b0-sources b0-synth b0-cases b0-runs bench-b0-bind

b0-sources: $(B0_SRC)/.rtl $(B0_SRC)/.tb

# Each folder is patched on a fresh copy, and only the files whose content
# changed are written, so a bench change leaves the RTL and the netlist alone.
# A hunk that needs fuzz counts as failed.
define b0_patch
	staging=$$(mktemp -d); \
	trap 'rm -rf $$staging' EXIT; \
	cp -R $(1) $$staging/ || exit 1; \
	patch -d $$staging -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- < $(2) \
		|| { echo "b0-sources: FAIL, $(2) does not apply"; exit 1; }; \
	mkdir -p $(B0_SRC)/$(1) && rsync -rc --delete $$staging/$(1)/ $(B0_SRC)/$(1)/
	touch $@
endef

$(B0_SRC)/.rtl: $(B0_RTL_PATCH) $(wildcard rtl/*)
	$(call b0_patch,rtl,$(B0_RTL_PATCH))

$(B0_SRC)/.tb: $(B0_TB_PATCH) $(wildcard tb/*)
	$(call b0_patch,tb,$(B0_TB_PATCH))

# The design file also lists the bench runs, which do not touch synthesis, so
# a new run rebuilds no netlist.
b0-synth: $(B0_SRC)/.rtl
	$(MAKE) --no-print-directory -o $(B0_JSON) DESIGN_JSON=$(B0_JSON) SYNTH_DIR=$(B0_DIR)/synth \
		$(B0_DIR)/synth/psync.v

# The generator writes the A0 and the B0 cases together.
b0-cases:
	python3 model/gen_cases.py

# Every A0 run is also a B0 run, on the same sources and bench files.
b0-runs:
	@python3 -c 'import json, sys; \
		a0, b0 = (json.load(open(name))["bench"] for name in ("design.json", "$(B0_JSON)")); \
		missing = [run for run in a0["plusargs"] if run not in b0["plusargs"]]; \
		files = [name.split("/")[-1] for name in b0["files"]] != [name.split("/")[-1] for name in a0["files"]]; \
		print("b0-runs: FAIL, $(B0_JSON) lacks " + " ".join(missing) if missing else \
		      "b0-runs: FAIL, $(B0_JSON) lists other bench files than design.json" if files else \
		      "b0-runs: every A0 run is listed"); \
		sys.exit(1 if missing or files else 0)'

# The bound assertions of A0 and the B0 checkers of the patched bench.
bench-b0-bind: b0-runs b0-sources
	$(MAKE) --no-print-directory bench-bind DESIGN_JSON=$(B0_JSON) SIM_DIR=$(B0_SIM_DIR) \
		SIM_BIND="$(B0_SRC)/tb/psync_bind.sv $(B0_SRC)/tb/psync_bind_b0.sv"
