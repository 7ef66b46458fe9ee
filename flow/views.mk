# Hand-off views of each revision

VIEWS ?= build/views
VIEW_CORNERS := slow typ fast
VIEW_MODES := func shift
VIEW_SCRIPTS := flow/views.tcl flow/common.tcl flow/settings/route.tcl
# sessions run side by side under make -j, so each takes at most four threads
VIEW_THREADS := $(if $(filter 1 2 3,$(THREADS)),$(THREADS),4)

.PHONY: views views-a0 views-b0 views-c0 views-d0 views-e0 views-f0 views-g0
views: views-a0 views-b0 views-c0 views-d0 views-e0 views-f0 views-g0

# One revision's views: $(1) is its folder name, $(2) its routed database and $(3) its
# functional core period, if not 8.333 ns. A revision whose database is missing fails
# here rather than starting its layout.
define revision_views
$(eval folder := $(VIEWS)/$(1))
$(eval database := $(folder)/work/database.sha256)
$(eval files := $(addprefix $(folder)/$(DESIGN),.gds .lef .v \
	$(foreach corner,$(VIEW_CORNERS),_$(corner).lib _shift_$(corner).lib _$(corner).spef) \
	$(foreach mode,$(VIEW_MODES),_$(mode).sdc)))

views-$(1): $(if $(wildcard $(2)),$(folder)/logs/check.log)
	@test -f $(2) || { echo "views: $(2) is missing, so the $(1) views cannot be written" >&2; exit 1; }
	@cat $(folder)/SHA256SUMS

$(folder)/%: THREADS := $(VIEW_THREADS)
$(folder)/%: CORE_PERIOD := $(3)

# The views follow the database through a stamp of its contents. Naming the database
# as a prerequisite would let make rerun the layout rule behind it, for example the B0
# change in a new checkout, whose layout scripts are newer than the database.
$(database): FORCE
	@mkdir -p $$(@D)
	@test -f $(2) || { echo "views: $(2) is missing" >&2; exit 1; }
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(folder)/work/timing.sdc: $(SDC)
	mkdir -p $$(@D)
	sed '/^[[:space:]]*set_driving_cell/d' $$< > $$@
	if grep -n set_driving_cell $$@; then echo "views: a driving cell is left in $$@" >&2; exit 1; fi

# Extraction reads the DEF that the layout wrote with the database, as sign-off does.
$(addprefix $(folder)/$(DESIGN)_,$(addsuffix .spef,$(VIEW_CORNERS))) &: $(database) $(VIEW_SCRIPTS)
	mkdir -p $(folder)/logs $(folder)/work
	test -f $(dir $(2))final.def
	VIEW=extract VIEWS=$(folder) VIEW_DEF=$(dir $(2))final.def \
		$(OPENROAD) -exit -no_splash -threads $(VIEW_THREADS) flow/views.tcl > $(folder)/logs/extract.log 2>&1 \
		|| { tail -20 $(folder)/logs/extract.log; exit 1; }

# Timing models, one corner and one mode a session. The functional models keep their
# first names, psync_<corner>.lib, and the shift models are psync_shift_<corner>.lib.
$(addprefix $(folder)/$(DESIGN)_,$(addsuffix .lib,$(VIEW_CORNERS))): \
$(folder)/$(DESIGN)_%.lib: $(database) $(folder)/$(DESIGN)_%.spef $(folder)/work/timing.sdc $(VIEW_SCRIPTS)
	VIEW=$$* VIEW_MODE=func VIEWS=$(folder) VIEW_DATABASE=$(2) VIEW_SDC=$(folder)/work/timing.sdc \
		$$(PNR_RUN) flow/views.tcl > $(folder)/logs/$$*.log 2>&1 || { tail -20 $(folder)/logs/$$*.log; exit 1; }

$(addprefix $(folder)/$(DESIGN)_shift_,$(addsuffix .lib,$(VIEW_CORNERS))): \
$(folder)/$(DESIGN)_shift_%.lib: $(database) $(folder)/$(DESIGN)_%.spef $(folder)/work/timing.sdc $(VIEW_SCRIPTS)
	VIEW=$$* VIEW_MODE=shift VIEWS=$(folder) VIEW_DATABASE=$(2) VIEW_SDC=$(folder)/work/timing.sdc \
		$$(PNR_RUN) flow/views.tcl > $(folder)/logs/shift_$$*.log 2>&1 || { tail -20 $(folder)/logs/shift_$$*.log; exit 1; }

$(folder)/$(DESIGN)_%.sdc: $(database) $(SDC) $(folder)/$(DESIGN)_slow.spef $(folder)/$(DESIGN)_fast.spef $(VIEW_SCRIPTS)
	VIEW=$$* VIEWS=$(folder) VIEW_DATABASE=$(2) \
		$$(PNR_RUN) flow/views.tcl > $(folder)/logs/$$*.log 2>&1 || { tail -20 $(folder)/logs/$$*.log; exit 1; }

$(folder)/$(DESIGN).lef $(folder)/$(DESIGN).v &: $(database) $(VIEW_SCRIPTS)
	mkdir -p $(folder)/logs
	VIEW=abstract VIEWS=$(folder) VIEW_DATABASE=$(2) \
		$$(PNR_RUN) flow/views.tcl > $(folder)/logs/abstract.log 2>&1 || { tail -20 $(folder)/logs/abstract.log; exit 1; }

# The GDS is merged after the database is written, so an older one is stale.
$(folder)/$(DESIGN).gds: $(database)
	mkdir -p $$(@D)
	test -f $(dir $(2))final.gds
	if [ $(dir $(2))final.gds -ot $(2) ]; then echo "views: $(dir $(2))final.gds is older than $(2)" >&2; exit 1; fi
	cp $(dir $(2))final.gds $$@

$(folder)/logs/check.log: $(files) $(VIEW_SCRIPTS)
	VIEW=check VIEWS=$(folder) $(OPENROAD) -exit -no_splash -threads $(VIEW_THREADS) flow/views.tcl > $$@ 2>&1 \
		|| { cat $$@; exit 1; }
	grep '^views:' $$@
	cd $(folder) && sha256sum $(notdir $(files)) > SHA256SUMS
endef

$(eval $(call revision_views,a0,build/psync/final.odb))
$(eval $(call revision_views,b0,build/psync_b0/final.odb))
$(eval $(call revision_views,c0,build/psync_c0/final.odb))
