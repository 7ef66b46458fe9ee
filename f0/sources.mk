# Revision F0: E0 with the product store in seven 1024x64 SRAMs

F0_DIR := build/psync_f0
F0_SRC := $(F0_DIR)/src
F0_JSON := f0/design.json
F0_RTL_PATCH := f0/rtl.patch
F0_TB_PATCH := f0/tb.patch
F0_SIM_DIR ?= build/sim_f0
# F0's memories, for the layout steps and the views
F0_MACROS := RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist

.PHONY: f0-sources

f0-sources: $(F0_SRC)/.rtl $(F0_SRC)/.tb

# As B0's and E0's: a fresh copy of the folder before is patched, a hunk that needs
# fuzz fails, and only changed files are written.
# Arguments: folder, the copy it starts from, patch.
define f0_patch
	staging=$$(mktemp -d); \
	trap 'rm -rf $$staging' EXIT; \
	cp -R $(2)/$(1) $$staging/ || exit 1; \
	patch -d $$staging -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- < $(3) \
		|| { echo "f0-sources: FAIL, $(3) does not apply to $(2)/$(1)"; exit 1; }; \
	mkdir -p $(F0_SRC)/$(1) && rsync -rc --delete $$staging/$(1)/ $(F0_SRC)/$(1)/
	touch $@
endef

# F0's RTL is E0's RTL with F0's patch: the 1024x64 wrapper, the bank count and select,
# and the read mux of seven banks.
$(F0_SRC)/.rtl: $(F0_RTL_PATCH) $(E0_SRC)/.rtl
	$(call f0_patch,rtl,$(E0_SRC),$(F0_RTL_PATCH))

# F0's bench is B0's with F0's patch, which changes only B0's bank checker.
$(F0_SRC)/.tb: $(F0_TB_PATCH) $(B0_SRC)/.tb
	$(call f0_patch,tb,$(B0_SRC),$(F0_TB_PATCH))
