# Revision G0: a metal-only respin of F0 that stores both products of the DC carrier as zero

G0_DIR := build/psync_g0
G0_SRC := $(G0_DIR)/src
G0_JSON := g0/design.json
G0_RTL_PATCH := g0/rtl.patch
G0_TB_PATCH := g0/tb.patch
G0_SIM_DIR ?= build/sim_g0

.PHONY: g0-sources g0-synth

g0-sources: $(G0_SRC)/.rtl $(G0_SRC)/.tb

# As F0's: a fresh copy of the folder before is patched, a hunk that needs fuzz fails,
# and only changed files are written.
# Arguments: folder, the copy it starts from, patch.
define g0_patch
	staging=$$(mktemp -d); \
	trap 'rm -rf $$staging' EXIT; \
	cp -R $(2)/$(1) $$staging/ || exit 1; \
	patch -d $$staging -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- < $(3) \
		|| { echo "g0-sources: FAIL, $(3) does not apply to $(2)/$(1)"; exit 1; }; \
	mkdir -p $(G0_SRC)/$(1) && rsync -rc --delete $$staging/$(1)/ $(G0_SRC)/$(1)/
	touch $@
endef

# G0's RTL is F0's RTL with G0's patch: the low half of the beat data output cleared on
# beat 8,192.
$(G0_SRC)/.rtl: $(G0_RTL_PATCH) $(F0_SRC)/.rtl
	$(call g0_patch,rtl,$(F0_SRC),$(G0_RTL_PATCH))

# G0's bench is F0's with G0's patch: the store checkers expect both DC products as zero
# and the runs read G0's expected files.
$(G0_SRC)/.tb: $(G0_TB_PATCH) $(F0_SRC)/.tb
	$(call g0_patch,tb,$(F0_SRC),$(G0_TB_PATCH))

# G0's own synthesis of its RTL, with F0's clock gating, for the sign-off's logic checks;
# the layout is F0's routed database with the ECO.
g0-synth: $(G0_SRC)/.rtl
	$(MAKE) --no-print-directory -o $(G0_JSON) DESIGN_JSON=$(G0_JSON) SYNTH_DIR=$(G0_DIR)/synth \
		CLOCK_GATING=1 $(G0_DIR)/synth/psync.v
