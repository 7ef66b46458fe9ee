# Equivalence of netlists with the RTL, by eqcheck (include after synth.mk)

saved_goal := $(.DEFAULT_GOAL)

EQ_DIR ?= build/psync/eqcheck
EQ_THREADS ?= 4
EQ_WALL ?= 3600
EQ_NETLIST ?= build/psync/placed.v
EQ_STAGES ?= $(SYNTH_DIR)/stages
EQ_LIB_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref
# the standard cells and the level's SRAMs, as design.json names them (SYNTH_MACROS)
EQ_LIBS := $(EQ_LIB_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach macro,$(SYNTH_MACROS),$(EQ_LIB_DIR)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
comma := ,
EQ_LIBERTY := $(subst ' ','$(comma) ',$(foreach lib,$(EQ_LIBS),'$(lib)'))

.PHONY: equiv-synth equiv-scan equiv-final equiv-final-b0

# eqcheck refuses inputs in its working folder and paths through links, so each
# job gets a fresh folder with copies of its inputs one level below.
# Arguments: job folder, options of the reference, job template (the folder's name by default).
define eqcheck_reference
	test -n "$(RTL_FILES)" || { echo "$(DESIGN_JSON) lists no RTL files"; exit 1; }
	rm -rf $(EQ_DIR)/$(1)
	mkdir -p $(EQ_DIR)/$(1)/in
	gatesyn ref --top psync $(addprefix --lib ,$(EQ_LIBS)) $(if $(LANES),-G LANES=$(LANES)) $(2) \
		-o $(EQ_DIR)/$(1)/in/ref.v --findings $(EQ_DIR)/$(1)/in/findings.txt $(RTL_FILES) \
		> $(EQ_DIR)/$(1)/ref.log 2>&1 || { cat $(EQ_DIR)/$(1)/ref.log; exit 1; }
	sed -e "s|@LIBERTY@|$(EQ_LIBERTY)|" -e "s|@THREADS@|$(EQ_THREADS)|" -e "s|@WALL@|$(EQ_WALL)|" \
		tools/eqcheck/$(or $(3),$(1)).yaml > $(EQ_DIR)/$(1)/job.yaml
endef

# Only exit 0 passes; 2 (no answer) fails like a difference.
define eqcheck_run
	cd $(EQ_DIR)/$(1) && { eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
		grep -h "Verdict" run.log || tail -20 run.log; \
		echo "eqcheck $(1): exit $$status"; exit $$status; }
endef

equiv-synth: $(SYNTH_DIR)/psync.v
	$(call eqcheck_reference,synth)
	cp -r $(EQ_STAGES) $(EQ_DIR)/synth/in/stages
	cp $(SYNTH_DIR)/psync.v $(EQ_DIR)/synth/in/psync.v
	$(call eqcheck_run,synth)

# The scan outputs are taken off both designs, and scan_en is held low.
equiv-scan: $(EQ_NETLIST)
	$(call eqcheck_reference,scan,--remove-port scan_out)
	cp -r $(EQ_STAGES) $(EQ_DIR)/scan/in/stages
	tools/eqcheck/drop_ports.py $(EQ_NETLIST) $(EQ_DIR)/scan/in/psync.v psync scan_out
	$(call eqcheck_run,scan)
	tools/eqcheck/complete.py $(EQ_DIR)/scan/report.json $(EQ_DIR)/scan/in/psync.v

# Routed netlist against the RTL, as equiv-scan. It passes only when the report
# shows every compare point proved and no assumption beyond the expected ones.
EQ_FINAL ?= build/psync/final.v
EQ_FINAL_JOB ?= final

equiv-final: $(EQ_FINAL)
	$(call eqcheck_reference,$(EQ_FINAL_JOB),--remove-port scan_out,final)
	tools/eqcheck/drop_ports.py $(EQ_FINAL) $(EQ_DIR)/$(EQ_FINAL_JOB)/in/psync.v psync scan_out
	$(call eqcheck_run,$(EQ_FINAL_JOB))
	tools/eqcheck/complete.py $(EQ_DIR)/$(EQ_FINAL_JOB)/report.json $(EQ_DIR)/$(EQ_FINAL_JOB)/in/psync.v

# B0: the ECO netlist against the patched sources (make b0-sources)
EQ_B0_DESIGN ?= eco/design.json
EQ_B0_FINAL ?= build/psync_b0/final.v
EQ_B0_DIR ?= build/psync_b0/eqcheck
EQ_B0_SOURCES ?= b0-sources

equiv-final-b0: $(EQ_B0_SOURCES)
	test -f $(EQ_B0_DESIGN) || { echo "no B0 design file $(EQ_B0_DESIGN)"; exit 1; }
	$(MAKE) --no-print-directory equiv-final DESIGN_JSON=$(EQ_B0_DESIGN) EQ_FINAL=$(EQ_B0_FINAL) \
		EQ_DIR=$(EQ_B0_DIR) EQ_FINAL_JOB=final-b0

.DEFAULT_GOAL := $(saved_goal)
