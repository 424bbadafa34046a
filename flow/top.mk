# ==========================================================================
# top.mk: top-level stages to placement, and tile views
# ==========================================================================

TOP_BUILD      ?= build/stx_top
TOP_TILE_BUILD ?= $(TILE_BUILD)
TOP_RTL   ?= $(filter-out rtl/stx_tile%,$(sort $(wildcard rtl/*.sv)))

TOP_STAGE    = flow/common/stage.sh
TOP_OPENROAD = env TOP_BUILD=$(TOP_BUILD) TOP_TILE_BUILD=$(TOP_TILE_BUILD) QT_QPA_PLATFORM=offscreen nice openroad -threads 4 -no_init -no_splash -exit
TOP_SDC      = constraints/stx_top.common.tcl constraints/stx_top.func.sdc constraints/stx_top.shift.sdc

# ---- tile views
# Once the tile is final, flow/tile.mk (included beside this file) writes
# its views with tile-final-views. Before that, tile-views here writes them
# from the placed tile, the abstract and one Liberty view a corner, each in
# a session of its own. Before the tile is placed, stand-ins of the planned
# outline with the RTL's ports take their place.
TOP_VIEWS       = $(TOP_TILE_BUILD)/views
TOP_TILE_PLACED = $(TOP_TILE_BUILD)/5_place.odb
TOP_TILE_FINAL  = $(TOP_TILE_BUILD)/final/final.odb

ifneq ($(wildcard $(TOP_TILE_FINAL)),)
TOP_TILE_VIEWS  = $(TOP_VIEWS)/stx_tile.lef $(TOP_VIEWS)/stx_tile_slow.lib
TOP_TILE_TARGET ?= tile-final-views
else ifneq ($(wildcard $(TOP_TILE_PLACED)),)
TOP_TILE_VIEWS  = $(TOP_VIEWS)/stx_tile.lef $(TOP_VIEWS)/stx_tile_slow.lib
TOP_TILE_TARGET ?= tile-views
else
TOP_TILE_VIEWS  = $(TOP_BUILD)/placeholder/stx_tile.lef $(TOP_BUILD)/placeholder/stx_tile.lib
TOP_TILE_TARGET ?= top-placeholder
endif

.PHONY: tile-views top-placeholder top-synth top-floorplan top-pdn top-scan top-place top-pins \
        top-cts top-congestion top-route top-eco top-vt top-fix top-final

tile-views:
	@$(TOP_STAGE) $(TOP_VIEWS)/stx_tile.lef $(TOP_BUILD)/logs/tile_lef.log \
	    $(TOP_TILE_PLACED) flow/stx_top/tile_views.tcl -- \
	    env TILE_VIEW=lef $(TOP_OPENROAD) flow/stx_top/tile_views.tcl
	@for corner in slow fast typical; do \
	    $(TOP_STAGE) $(TOP_VIEWS)/stx_tile_$$corner.lib $(TOP_BUILD)/logs/tile_$$corner.log \
	        $(TOP_TILE_PLACED) flow/stx_top/tile_views.tcl constraints/stx_tile.sdc -- \
	        env TILE_VIEW=$$corner $(TOP_OPENROAD) flow/stx_top/tile_views.tcl || exit 1; \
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
           TOP_TILE_BUILD=$(TOP_TILE_BUILD) \
           SDC_FILE=$(abspath constraints/stx_top.common.tcl) \
           DONT_USE_CELLS="$(TOP_DONT_USE) *_ASAP7_75t_R *_ASAP7_75t_SL" \
           WORK_HOME=$(abspath $(TOP_BUILD))/orfs \
           RESULTS_DIR=$(abspath $(TOP_BUILD))/synth \
           LOG_DIR=$(abspath $(TOP_BUILD))/logs/synth \
           REPORTS_DIR=$(abspath $(TOP_BUILD))/reports/synth \
           OBJECTS_DIR=$(abspath $(TOP_BUILD))/orfs/objects

top-synth: $(TOP_TILE_TARGET)
	@$(TOP_STAGE) $(TOP_BUILD)/1_synth.odb $(TOP_BUILD)/logs/1_synth.log \
	    $(TOP_RTL) designs/stx_top.json flow/stx_top/config.mk $(TOP_SDC) $(TOP_TILE_VIEWS) -- \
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
	    $(TOP_BUILD)/4_scan.odb flow/stx_top/place.tcl \
	    flow/stx_top/libraries.tcl flow/common/corners.tcl $(TOP_SDC) -- \
	    $(TOP_OPENROAD8) flow/stx_top/place.tcl

# ---- clock tree and routing
# Placement, the clock tree and the ECO stages run eight threads, the
# detailed router twelve. Each count is fixed, so that a run repeats.
TOP_OPENROAD8  = env TOP_BUILD=$(TOP_BUILD) TOP_TILE_BUILD=$(TOP_TILE_BUILD) QT_QPA_PLATFORM=offscreen nice openroad -threads 8 -no_init -no_splash -exit
TOP_OPENROAD12 = env TOP_BUILD=$(TOP_BUILD) TOP_TILE_BUILD=$(TOP_TILE_BUILD) QT_QPA_PLATFORM=offscreen nice openroad -threads 12 -no_init -no_splash -exit

top-cts: top-place
	@$(TOP_STAGE) $(TOP_BUILD)/6_cts.odb $(TOP_BUILD)/logs/6_cts.log \
	    $(TOP_BUILD)/5_place.odb flow/stx_top/cts.tcl \
	    flow/stx_top/libraries.tcl flow/common/corners.tcl $(TOP_SDC) -- \
	    $(TOP_OPENROAD8) flow/stx_top/cts.tcl

top-route: top-cts
	@$(TOP_STAGE) $(TOP_BUILD)/7_route.odb $(TOP_BUILD)/logs/7_route.log \
	    $(TOP_BUILD)/6_cts.odb flow/stx_top/route.tcl \
	    flow/stx_top/libraries.tcl flow/common/corners.tcl $(TOP_SDC) -- \
	    $(TOP_OPENROAD12) flow/stx_top/route.tcl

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

# ---- ECO on the routed database
top-eco: top-route
	@$(TOP_STAGE) $(TOP_BUILD)/7_eco.odb $(TOP_BUILD)/logs/7_eco.log \
	    $(TOP_BUILD)/7_route.odb $(TOP_BUILD)/7_route.spef flow/stx_top/eco.tcl flow/common/eco.tcl \
	    flow/stx_top/libraries.tcl flow/common/corners.tcl $(TOP_SDC) -- \
	    $(TOP_OPENROAD8) flow/stx_top/eco.tcl

# ---- threshold swaps on the routed database
# They follow the ECO stage, whose reroute buffers the nets that the
# extracted wires take over the slew limit. Swaps move no pin, so they need
# no new routing, and the final top is made from their database.
top-vt: top-eco
	@$(TOP_STAGE) $(TOP_BUILD)/7_vt.odb $(TOP_BUILD)/logs/7_vt.log \
	    $(TOP_BUILD)/7_eco.odb $(TOP_BUILD)/7_eco.spef flow/stx_top/vt.tcl flow/common/vt_eco.tcl \
	    flow/stx_top/libraries.tcl flow/common/corners.tcl $(TOP_SDC) -- \
	    $(TOP_OPENROAD8) flow/stx_top/vt.tcl

# ---- repeaters on long critical wires
top-fix: top-vt
	@$(TOP_STAGE) $(TOP_BUILD)/7_fix.odb $(TOP_BUILD)/logs/7_fix.log \
	    $(TOP_BUILD)/7_vt.odb $(TOP_BUILD)/7_vt.spef flow/stx_top/fix.tcl flow/common/eco.tcl \
	    flow/stx_top/libraries.tcl flow/common/corners.tcl $(TOP_SDC) -- \
	    $(TOP_OPENROAD8) flow/stx_top/fix.tcl

# ---- final database and GDS
TOP_ROUTED ?= 7_fix.odb

top-final: top-fix
	@$(TOP_STAGE) $(TOP_BUILD)/final/final.gds $(TOP_BUILD)/logs/8_final.log \
	    $(TOP_BUILD)/$(TOP_ROUTED) flow/stx_top/finish.tcl \
	    $(TOP_VIEWS)/stx_tile.lef $(TOP_TILE_BUILD)/final/final.gds -- \
	    env TOP_ROUTED=$(TOP_ROUTED) $(TOP_OPENROAD8) flow/stx_top/finish.tcl

# ---- checks
top-pins: top-place
	python3 scripts/check_pins.py $(TOP_BUILD)/5_place.odb flow/pin_order.txt
