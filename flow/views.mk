# ==========================================================================
# views.mk: hand-off views of stx_top and their read-back checks
# ==========================================================================

VIEWS_OUT     ?= build/views
VIEWS_WORK    ?= $(VIEWS_OUT)_work
VIEWS_THREADS ?= 2

VIEWS_TOP_ODB    = $(TOP_BUILD)/final/final.odb
VIEWS_TILE_ODB   = $(TILE_BUILD)/final/final.odb
VIEWS_TILE_VIEWS = $(TILE_BUILD)/views
VIEWS_CORNERS    = slow typical fast
VIEWS_MODES      = func shift

VIEWS_OPENROAD = nice openroad -threads $(VIEWS_THREADS) -no_init -no_splash -exit
VIEWS_STA      = nice sta -threads $(VIEWS_THREADS) -no_init -no_splash -exit
VIEWS_ENV      = env VIEWS_THREADS=$(VIEWS_THREADS) VIEWS_OUT=$(VIEWS_OUT) VIEWS_WORK=$(VIEWS_WORK) \
                 VIEWS_TOP_ODB=$(VIEWS_TOP_ODB) VIEWS_TILE_VIEWS=$(VIEWS_TILE_VIEWS) \
                 VIEWS_TOP_NETLIST=$(VIEWS_OUT)/stx_top.v VIEWS_TOP_SPEF=$(VIEWS_OUT)/stx_top_slow.spef

# A tool's output goes to its log, whose end is printed when it fails.
views_run = mkdir -p $(VIEWS_WORK)/logs && { $(2) > $(VIEWS_WORK)/logs/$(1).log 2>&1 || \
            { tail -n 20 $(VIEWS_WORK)/logs/$(1).log; echo "views: FAIL $(1) (log $(VIEWS_WORK)/logs/$(1).log)"; exit 1; }; }

VIEWS_FILES = $(VIEWS_OUT)/stx_top.gds $(VIEWS_OUT)/stx_top.lef \
              $(VIEWS_OUT)/stx_top.v $(VIEWS_OUT)/stx_tile.v \
              $(foreach level,stx_top stx_tile,$(VIEWS_OUT)/$(level)_slow.spef $(VIEWS_OUT)/$(level)_fast.spef) \
              $(foreach mode,$(VIEWS_MODES),$(VIEWS_OUT)/stx_top.$(mode).sdc) \
              $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_OUT)/stx_top_$(corner).lib $(VIEWS_OUT)/stx_top_$(corner)_early.lib)

.PHONY: views-check views-test
.SECONDARY: $(foreach mode,$(VIEWS_MODES),$(VIEWS_WORK)/sdc/$(mode)_pins.tsv)

# Every session loads the whole top, so the target is not meant for
# make -j on a shared machine.
views: $(VIEWS_FILES)
	@echo "views: $(words $(VIEWS_FILES)) files in $(VIEWS_OUT)"

# ---- copies
$(VIEWS_OUT)/stx_top.gds: $(TOP_BUILD)/final/final.gds
	mkdir -p $(@D)
	cp $< $@.part && mv $@.part $@

$(VIEWS_OUT)/stx_top.v: $(TOP_BUILD)/final/final.v
	mkdir -p $(@D)
	cp $< $@.part && mv $@.part $@

$(VIEWS_OUT)/stx_tile.v: $(TILE_BUILD)/final/final.v
	mkdir -p $(@D)
	cp $< $@.part && mv $@.part $@

# ---- parasitics
# The kit has one extraction rule set. Each level is extracted once and
# the file is written under both timing corners' names, which
# scripts/flat_timing.py takes as --top-spef $(VIEWS_OUT)/stx_top_{corner}.spef.
$(VIEWS_OUT)/stx_top_slow.spef: $(VIEWS_TOP_ODB) flow/views/extract.tcl
	mkdir -p $(@D)
	$(call views_run,extract_top,$(VIEWS_ENV) VIEWS_ODB=$< VIEWS_SPEF=$@.part $(VIEWS_OPENROAD) flow/views/extract.tcl)
	mv $@.part $@

$(VIEWS_OUT)/stx_tile_slow.spef: $(VIEWS_TILE_ODB) flow/views/extract.tcl
	mkdir -p $(@D)
	$(call views_run,extract_tile,$(VIEWS_ENV) VIEWS_ODB=$< VIEWS_SPEF=$@.part $(VIEWS_OPENROAD) flow/views/extract.tcl)
	mv $@.part $@

$(VIEWS_OUT)/%_fast.spef: $(VIEWS_OUT)/%_slow.spef
	cp $< $@.part && mv $@.part $@

# ---- abstract
$(VIEWS_OUT)/stx_top.lef: $(VIEWS_TOP_ODB) flow/views/abstract.tcl
	mkdir -p $(@D)
	$(call views_run,abstract,$(VIEWS_ENV) VIEWS_LEF=$@.part $(VIEWS_OPENROAD) flow/views/abstract.tcl)
	mv $@.part $@

# ---- constraints
# The original of each mode is read on the final netlist first. That
# session lists the register clock pins that the port budgets count from
# and records the slack figures that views-check compares the standalone
# file against.
VIEWS_SDC_INPUTS = $(VIEWS_OUT)/stx_top.v $(VIEWS_OUT)/stx_top_slow.spef \
                   $(VIEWS_TILE_VIEWS)/stx_tile_slow.lib $(VIEWS_TILE_VIEWS)/stx_tile_fast.lib \
                   constraints/stx_top.common.tcl flow/views/sdc_figures.tcl flow/views/load_top.tcl

$(VIEWS_WORK)/sdc/%_pins.tsv: constraints/stx_top.%.sdc $(VIEWS_SDC_INPUTS)
	mkdir -p $(@D)
	$(call views_run,sdc_$*_original,$(VIEWS_ENV) VIEWS_SDC=$< VIEWS_PINS=$@.part \
	    VIEWS_FIGURES=$(@D)/$*_original.tsv $(VIEWS_STA) flow/views/sdc_figures.tcl)
	mv $@.part $@

$(VIEWS_OUT)/stx_top.%.sdc: $(VIEWS_WORK)/sdc/%_pins.tsv scripts/expand_sdc.tcl \
                            constraints/stx_top.%.sdc constraints/stx_top.common.tcl
	tclsh scripts/expand_sdc.tcl $* $< $@

# ---- Liberty
# Functional mode, one corner a session, which writes the late view and
# then the early one.
$(VIEWS_OUT)/stx_top_%_early.lib: $(VIEWS_TOP_ODB) $(VIEWS_OUT)/stx_top_slow.spef $(VIEWS_OUT)/stx_top.func.sdc \
                                  $(VIEWS_TILE_VIEWS)/stx_tile_%.lib $(VIEWS_TILE_VIEWS)/stx_tile_%_early.lib \
                                  flow/views/liberty.tcl flow/views/timing_model.tcl
	$(call views_run,liberty_$*,$(VIEWS_ENV) VIEWS_CORNER=$* $(VIEWS_OPENROAD) flow/views/liberty.tcl)

$(VIEWS_OUT)/stx_top_%.lib: $(VIEWS_OUT)/stx_top_%_early.lib
	@test -f $@

# ==========================================================================
# Read-back checks
# ==========================================================================

VIEWS_CHECK = python3 scripts/check_views.py --views $(VIEWS_OUT) --work $(VIEWS_WORK) \
              --tile-views $(VIEWS_TILE_VIEWS) --threads $(VIEWS_THREADS)

views-check:
	$(VIEWS_CHECK)

# Each check once on a view spoilt in a scratch folder, and once on the
# good view.
views-test:
	env VIEWS_OUT=$(VIEWS_OUT) VIEWS_WORK=$(VIEWS_WORK) VIEWS_TILE_VIEWS=$(VIEWS_TILE_VIEWS) \
	    VIEWS_THREADS=$(VIEWS_THREADS) bash tests/views/run.sh
