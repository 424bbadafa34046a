# ==========================================================================
# top.mk: top-level stages to placement, and tile views
# ==========================================================================

TOP_BUILD      ?= build/stx_top
TOP_TILE_BUILD ?= $(TILE_BUILD)
TOP_RTL   ?= $(filter-out rtl/stx_tile%,$(sort $(wildcard rtl/*.sv)))

TOP_STAGE    = flow/common/stage.sh
TOP_OPENROAD = env TOP_BUILD=$(TOP_BUILD) TOP_TILE_BUILD=$(TOP_TILE_BUILD) TOP_TILE_VIEWS=$(TOP_EARLY_VIEWS) QT_QPA_PLATFORM=offscreen nice openroad -threads 4 -no_init -no_splash -exit
TOP_SDC      = constraints/stx_top.common.tcl constraints/stx_top.func.sdc constraints/stx_top.shift.sdc

# ---- tile views
# The top's stages through routing read views of the tile after its clock
# tree, so that they run beside the tile's routing and ECO. That abstract
# is the final one, since the tile's pins are fixed at its floorplan and
# its abstract blocks M1 to M6 over the whole outline. The threshold
# swaps, the final stage and sign-off read the final views, which
# flow/tile.mk writes with tile-final-views. CI's early checks take
# stand-ins of the planned outline with the RTL's ports
# (TOP_TILE_EARLY=placeholder).
TOP_TILE_EARLY  ?= cts
TOP_FINAL_VIEWS  = $(TOP_TILE_BUILD)/views
TOP_FINAL_FILES  = $(TOP_FINAL_VIEWS)/stx_tile.lef \
                   $(foreach corner,slow fast,$(TOP_FINAL_VIEWS)/stx_tile_$(corner).lib \
                                              $(TOP_FINAL_VIEWS)/stx_tile_$(corner)_early.lib)
ifeq ($(TOP_TILE_EARLY),placeholder)
TOP_EARLY_VIEWS  = $(TOP_BUILD)/placeholder
TOP_EARLY_FILES  = $(TOP_EARLY_VIEWS)/stx_tile.lef $(TOP_EARLY_VIEWS)/stx_tile.lib
TOP_TILE_TARGET  = top-placeholder
else
TOP_EARLY_VIEWS  = $(TOP_TILE_BUILD)/views_cts
TOP_EARLY_FILES  = $(TOP_EARLY_VIEWS)/stx_tile.lef \
                   $(foreach corner,slow fast typical,$(TOP_EARLY_VIEWS)/stx_tile_$(corner).lib \
                                                      $(TOP_EARLY_VIEWS)/stx_tile_$(corner)_early.lib)
TOP_TILE_TARGET  = tile-views
endif

.PHONY: tile-views top-placeholder top-synth top-floorplan top-pdn top-scan top-place top-pins \
        top-cts top-congestion top-route top-wires top-vt top-eco top-final

TILE_VIEWS_ODB = $(TOP_TILE_BUILD)/6_cts.odb
TILE_VIEWS_RUN = env TILE_VIEW_ODB=$(TILE_VIEWS_ODB) TILE_VIEW_DIR=$(TOP_EARLY_VIEWS) $(TOP_OPENROAD)

tile-views: tile-cts
	@$(TOP_STAGE) $(TOP_EARLY_VIEWS)/stx_tile.lef $(TOP_BUILD)/logs/tile_lef.log \
	    $(TILE_VIEWS_ODB) flow/stx_top/tile_views.tcl flow/views/outline_obstruction.tcl -- \
	    env TILE_VIEW=lef $(TILE_VIEWS_RUN) flow/stx_top/tile_views.tcl
	@for corner in slow fast typical; do \
	    $(TOP_STAGE) $(TOP_EARLY_VIEWS)/stx_tile_$${corner}_early.lib $(TOP_BUILD)/logs/tile_$$corner.log \
	        $(TILE_VIEWS_ODB) flow/stx_top/tile_views.tcl flow/views/timing_model.tcl \
	        flow/views/tile_limits.tcl constraints/stx_tile.sdc -- \
	        env TILE_VIEW=$$corner $(TILE_VIEWS_RUN) flow/stx_top/tile_views.tcl || exit 1; \
	done

top-placeholder:
	@$(TOP_STAGE) $(TOP_BUILD)/placeholder/stx_tile.lef $(TOP_BUILD)/logs/placeholder.log \
	    rtl/stx_pkg.sv rtl/stx_tile.sv flow/stx_top/tile_placeholder.py -- \
	    python3 flow/stx_top/tile_placeholder.py $(TOP_BUILD)/placeholder

# ---- synthesis
# The platform overwrites DONT_USE_CELLS, so the full list goes on the
# command line. DFFHQx4 has no scan twin, and RVT and SLVT stay out of
# synthesis so that only repair picks SLVT.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

TOP_ORFS = nice $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
           DESIGN_CONFIG=$(abspath flow/stx_top/config.mk) \
           NUM_CORES=4 \
           TOP_TILE_VIEWS=$(TOP_EARLY_VIEWS) TOP_BUILD=$(TOP_BUILD) \
           SDC_FILE=$(abspath constraints/stx_top.common.tcl) \
           DONT_USE_CELLS="$(TOP_DONT_USE) *_ASAP7_75t_R *_ASAP7_75t_SL" \
           WORK_HOME=$(abspath $(TOP_BUILD))/orfs \
           RESULTS_DIR=$(abspath $(TOP_BUILD))/synth \
           LOG_DIR=$(abspath $(TOP_BUILD))/logs/synth \
           REPORTS_DIR=$(abspath $(TOP_BUILD))/reports/synth \
           OBJECTS_DIR=$(abspath $(TOP_BUILD))/orfs/objects

top-synth: $(TOP_TILE_TARGET)
	@$(TOP_STAGE) $(TOP_BUILD)/1_synth.odb $(TOP_BUILD)/logs/1_synth.log \
	    $(TOP_RTL) designs/stx_top.json flow/stx_top/config.mk $(TOP_SDC) $(TOP_EARLY_FILES) -- \
	    sh -c '$(TOP_ORFS) clean_synth && $(TOP_ORFS) synth && \
	           cp $(TOP_BUILD)/synth/1_2_yosys.v $(TOP_BUILD)/synth/1_synth.v && \
	           cp $(TOP_BUILD)/synth/1_synth.odb $(TOP_BUILD)/1_synth.odb'

# ---- own stages
top-floorplan: top-synth
	@$(TOP_STAGE) $(TOP_BUILD)/2_floorplan.odb $(TOP_BUILD)/logs/2_floorplan.log \
	    $(TOP_BUILD)/1_synth.odb flow/stx_top/floorplan.tcl flow/pin_order.txt \
	    flow/stx_top/libraries.tcl flow/common/corners.tcl -- \
	    $(TOP_OPENROAD) flow/stx_top/floorplan.tcl

top-pdn: top-floorplan
	@$(TOP_STAGE) $(TOP_BUILD)/3_pdn.odb $(TOP_BUILD)/logs/3_pdn.log \
	    $(TOP_BUILD)/2_floorplan.odb flow/stx_top/pdn.tcl -- \
	    $(TOP_OPENROAD) flow/stx_top/pdn.tcl

top-scan: top-pdn
	@$(TOP_STAGE) $(TOP_BUILD)/4_scan.odb $(TOP_BUILD)/logs/4_scan.log \
	    $(TOP_BUILD)/3_pdn.odb flow/stx_top/scan.tcl flow/common/scan.tcl \
	    flow/stx_top/libraries.tcl flow/common/corners.tcl $(TOP_SDC) -- \
	    $(TOP_OPENROAD) flow/stx_top/scan.tcl

top-place: top-scan
	@$(TOP_STAGE) $(TOP_BUILD)/5_place.odb $(TOP_BUILD)/logs/5_place.log \
	    $(TOP_BUILD)/4_scan.odb flow/stx_top/place.tcl flow/stx_top/wire_rc.tcl flow/common/supply_check.tcl \
	    flow/stx_top/libraries.tcl flow/common/corners.tcl $(TOP_SDC) -- \
	    $(TOP_OPENROAD8) flow/stx_top/place.tcl

# ---- clock tree and routing
# Placement, the clock tree, the swaps and the final stage run eight
# threads, the detailed router ten, beside the tile's five. Each count is
# fixed, so that a run repeats.
TOP_OPENROAD8  = env TOP_BUILD=$(TOP_BUILD) TOP_TILE_BUILD=$(TOP_TILE_BUILD) TOP_TILE_VIEWS=$(TOP_EARLY_VIEWS) QT_QPA_PLATFORM=offscreen nice openroad -threads 8 -no_init -no_splash -exit
TOP_OPENROAD10 = env TOP_BUILD=$(TOP_BUILD) TOP_TILE_BUILD=$(TOP_TILE_BUILD) TOP_TILE_VIEWS=$(TOP_EARLY_VIEWS) QT_QPA_PLATFORM=offscreen nice openroad -threads 10 -no_init -no_splash -exit
# The stages on the routed database read the tile's final views. (Before
# this variable, an outer env ahead of TOP_OPENROAD8 named them, and the
# inner env's early views won: run C3's swaps read the clock-tree views.)
TOP_FINAL_OPENROAD8  = env TOP_BUILD=$(TOP_BUILD) TOP_TILE_BUILD=$(TOP_TILE_BUILD) TOP_TILE_VIEWS=$(TOP_FINAL_VIEWS) QT_QPA_PLATFORM=offscreen nice openroad -threads 8 -no_init -no_splash -exit
TOP_FINAL_OPENROAD10 = env TOP_BUILD=$(TOP_BUILD) TOP_TILE_BUILD=$(TOP_TILE_BUILD) TOP_TILE_VIEWS=$(TOP_FINAL_VIEWS) QT_QPA_PLATFORM=offscreen nice openroad -threads 10 -no_init -no_splash -exit

top-cts: top-place
	@$(TOP_STAGE) $(TOP_BUILD)/6_cts.odb $(TOP_BUILD)/logs/6_cts.log \
	    $(TOP_BUILD)/5_place.odb flow/stx_top/cts.tcl flow/stx_top/wire_rc.tcl \
	    flow/stx_top/libraries.tcl flow/common/corners.tcl $(TOP_SDC) -- \
	    $(TOP_OPENROAD8) flow/stx_top/cts.tcl

top-route: top-cts
	@$(TOP_STAGE) $(TOP_BUILD)/7_route.odb $(TOP_BUILD)/logs/7_route.log \
	    $(TOP_BUILD)/6_cts.odb flow/stx_top/route.tcl \
	    flow/stx_top/libraries.tcl flow/common/corners.tcl $(TOP_SDC) -- \
	    $(TOP_OPENROAD10) flow/stx_top/route.tcl

# ---- congestion
# Global route of the clock-tree database as the route stage runs it, with
# the router's table in the log and a map of the usage in each bin.
top-congestion: top-cts
	@$(TOP_STAGE) $(TOP_BUILD)/reports/congestion.csv $(TOP_BUILD)/logs/congestion.log \
	    $(TOP_BUILD)/6_cts.odb flow/stx_top/congestion.tcl -- \
	    env TOP_BUILD=$(TOP_BUILD) QT_QPA_PLATFORM=offscreen nice openroad -threads 4 \
	        -no_init -no_splash -gui flow/stx_top/congestion.tcl
	python3 flow/common/heatmap_png.py $(TOP_BUILD)/reports/congestion.csv \
	    $(TOP_BUILD)/reports/congestion.png 100
	@grep -A12 "Final congestion report" $(TOP_BUILD)/logs/congestion.log

# ---- wire estimates
# Placement and global-route parasitics of the clock-tree database, and
# their R and C per micron of net outline by length (flow/stx_top/wire_rc.tcl
# takes its values from this table).
top-wires: top-cts
	@$(TOP_STAGE) $(TOP_BUILD)/reports/wires/summary.txt $(TOP_BUILD)/logs/wires.log \
	    $(TOP_BUILD)/6_cts.odb flow/stx_top/wires.tcl -- \
	    env WIRES_ODB=$(TOP_BUILD)/6_cts.odb WIRES_OUT=$(TOP_BUILD)/reports/wires $(TOP_OPENROAD) flow/stx_top/wires.tcl
	python3 scripts/wire_rc.py $(TOP_BUILD)/reports/wires/nets.tsv \
	    placement=$(TOP_BUILD)/reports/wires/placement_slow.spef \
	    global=$(TOP_BUILD)/reports/wires/global_slow.spef \
	    $(if $(wildcard $(TOP_BUILD)/7_route.spef),extracted=$(TOP_BUILD)/7_route.spef)

# ---- threshold swaps on the routed database
# The swaps read the tile's final views, in place of the clock-tree views
# that the stages before them read. They move no pin, so they need no new
# routing, and the final top is made from their database.
top-vt: top-route tile-final-views
	@$(TOP_STAGE) $(TOP_BUILD)/7_vt.odb $(TOP_BUILD)/logs/7_vt.log \
	    $(TOP_BUILD)/7_route.odb $(TOP_BUILD)/7_route.spef flow/stx_top/vt.tcl flow/common/vt_eco.tcl \
	    flow/stx_top/libraries.tcl flow/common/corners.tcl $(TOP_SDC) $(TOP_FINAL_FILES) -- \
	    $(TOP_FINAL_OPENROAD8) flow/stx_top/vt.tcl

# ---- slew repeaters on the routed database
# Not part of the chain. A scripted ECO that puts repeaters on the nets
# whose extracted slew is within 10% of the limit and routes only their
# wires and their neighbours' again (flow/stx_top/eco.tcl). On run C3 its
# detailed route stalled at about 4,700 violations (runs/stx_e1.rst), so
# the final stage takes the swaps' database.
top-eco: top-vt
	@$(TOP_STAGE) $(TOP_BUILD)/8_eco.odb $(TOP_BUILD)/logs/8_eco.log \
	    $(TOP_BUILD)/7_vt.odb $(TOP_BUILD)/7_vt.spef flow/stx_top/eco.tcl flow/common/eco.tcl \
	    flow/common/vt_eco.tcl flow/stx_top/libraries.tcl flow/common/corners.tcl $(TOP_SDC) $(TOP_FINAL_FILES) -- \
	    $(TOP_FINAL_OPENROAD10) flow/stx_top/eco.tcl

# ---- final database and GDS
TOP_ROUTED = 7_vt.odb

top-final: top-vt
	@$(TOP_STAGE) $(TOP_BUILD)/final/final.gds $(TOP_BUILD)/logs/8_final.log \
	    $(TOP_BUILD)/$(TOP_ROUTED) flow/stx_top/finish.tcl \
	    $(TOP_FINAL_VIEWS)/stx_tile.lef $(TOP_TILE_BUILD)/final/final.gds -- \
	    env TOP_ROUTED=$(TOP_ROUTED) $(TOP_FINAL_OPENROAD8) flow/stx_top/finish.tcl

# ---- checks
top-pins: top-place
	python3 scripts/check_pins.py $(TOP_BUILD)/5_place.odb flow/pin_order.txt
