# ==========================================================================
# tile.mk: segment-cost tile from RTL to GDS and views
# ==========================================================================

TILE_BUILD ?= build/stx_tile
TILE_RTL   ?= rtl/stx_pkg.sv rtl/stx_recip.sv rtl/stx_icg.sv \
              $(sort $(wildcard rtl/stx_tile_*.sv)) rtl/stx_tile.sv

TILE_STAGE    = flow/common/stage.sh
TILE_OPENROAD = env TILE_BUILD=$(TILE_BUILD) nice openroad -threads 4 -no_init -no_splash -exit

# ---- synthesis
# The platform overwrites DONT_USE_CELLS, so the full list goes on the
# command line. DFFHQx4 has no scan twin, and RVT and SLVT stay out of
# synthesis so that only repair picks SLVT.
TILE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

TILE_ORFS = nice $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(abspath flow/stx_tile/config.mk) \
            NUM_CORES=4 \
            VERILOG_FILES="$(abspath $(TILE_RTL))" \
            SDC_FILE=$(abspath constraints/stx_tile.sdc) \
            DONT_USE_CELLS="$(TILE_DONT_USE) *_ASAP7_75t_R *_ASAP7_75t_SL" \
            WORK_HOME=$(abspath $(TILE_BUILD))/orfs \
            RESULTS_DIR=$(abspath $(TILE_BUILD))/synth \
            LOG_DIR=$(abspath $(TILE_BUILD))/logs/synth \
            REPORTS_DIR=$(abspath $(TILE_BUILD))/reports/synth \
            OBJECTS_DIR=$(abspath $(TILE_BUILD))/orfs/objects

.PHONY: tile-synth tile-floorplan tile-pdn tile-scan tile-place tile-check tile-early \
        tile-cts tile-route tile-eco tile-final tile-final-views

tile-synth:
	@$(TILE_STAGE) $(TILE_BUILD)/synth/1_synth.odb $(TILE_BUILD)/logs/1_synth.log \
	    $(TILE_RTL) flow/stx_tile/config.mk constraints/stx_tile.sdc -- \
	    sh -c '$(TILE_ORFS) clean_synth && $(TILE_ORFS) synth'

# ---- own stages
tile-floorplan: tile-synth
	@$(TILE_STAGE) $(TILE_BUILD)/2_floorplan.odb $(TILE_BUILD)/logs/2_floorplan.log \
	    $(TILE_BUILD)/synth/1_synth.odb flow/stx_tile/floorplan.tcl \
	    flow/stx_tile/floorplan.cfg flow/stx_tile/pin_order.txt \
	    flow/common/corners.tcl constraints/stx_tile.sdc -- \
	    $(TILE_OPENROAD) flow/stx_tile/floorplan.tcl

tile-pdn: tile-floorplan
	@$(TILE_STAGE) $(TILE_BUILD)/3_pdn.odb $(TILE_BUILD)/logs/3_pdn.log \
	    $(TILE_BUILD)/2_floorplan.odb flow/stx_tile/pdn.tcl -- \
	    $(TILE_OPENROAD) flow/stx_tile/pdn.tcl

tile-scan: tile-pdn
	@$(TILE_STAGE) $(TILE_BUILD)/4_scan.odb $(TILE_BUILD)/logs/4_scan.log \
	    $(TILE_BUILD)/3_pdn.odb flow/stx_tile/scan.tcl flow/common/scan.tcl \
	    flow/common/corners.tcl constraints/stx_tile.sdc -- \
	    $(TILE_OPENROAD) flow/stx_tile/scan.tcl

tile-place: tile-scan
	@$(TILE_STAGE) $(TILE_BUILD)/5_place.odb $(TILE_BUILD)/logs/5_place.log \
	    $(TILE_BUILD)/4_scan.odb flow/stx_tile/place.tcl flow/common/layout_image.py flow/common/supply_check.tcl \
	    flow/common/corners.tcl constraints/stx_tile.sdc -- \
	    $(TILE_OPENROAD) flow/stx_tile/place.tcl

# ---- clock tree and routing
# These stages run five threads.
TILE_OPENROAD5 = env TILE_BUILD=$(TILE_BUILD) nice openroad -threads 5 -no_init -no_splash -exit

tile-cts: tile-place
	@$(TILE_STAGE) $(TILE_BUILD)/6_cts.odb $(TILE_BUILD)/logs/6_cts.log \
	    $(TILE_BUILD)/5_place.odb flow/stx_tile/cts.tcl \
	    flow/common/corners.tcl constraints/stx_tile.sdc -- \
	    $(TILE_OPENROAD5) flow/stx_tile/cts.tcl

tile-route: tile-cts
	@$(TILE_STAGE) $(TILE_BUILD)/7_route.odb $(TILE_BUILD)/logs/7_route.log \
	    $(TILE_BUILD)/6_cts.odb flow/stx_tile/route.tcl \
	    flow/common/corners.tcl constraints/stx_tile.sdc -- \
	    $(TILE_OPENROAD5) flow/stx_tile/route.tcl

# ---- ECO on the routed database
# Slew, setup and hold repair on the extracted wires of the route stage.
tile-eco: tile-route
	@$(TILE_STAGE) $(TILE_BUILD)/7_eco.odb $(TILE_BUILD)/logs/7_eco.log \
	    $(TILE_BUILD)/7_route.odb $(TILE_BUILD)/7_route.spef flow/stx_tile/eco.tcl flow/common/eco.tcl \
	    flow/common/corners.tcl constraints/stx_tile.sdc -- \
	    $(TILE_OPENROAD5) flow/stx_tile/eco.tcl

# ---- final database, GDS and views
# The final tile is made from the ECO stage's database. Its router ends with
# 705 markers that the sign-off routing check does not count (runs/
# stx_tile_ir.rst, run T4); TILE_ROUTED=7_route.odb takes the route stage's.
TILE_ROUTED ?= 7_eco.odb

tile-final: $(if $(filter 7_eco.odb,$(TILE_ROUTED)),tile-eco,tile-route)
	@$(TILE_STAGE) $(TILE_BUILD)/final/final.gds $(TILE_BUILD)/logs/8_final.log \
	    $(TILE_BUILD)/$(TILE_ROUTED) flow/stx_tile/finish.tcl -- \
	    env TILE_ROUTED=$(TILE_ROUTED) $(TILE_OPENROAD5) flow/stx_tile/finish.tcl

tile-final-views: tile-final
	@$(TILE_STAGE) $(TILE_BUILD)/views/stx_tile.lef $(TILE_BUILD)/logs/9_views_lef.log \
	    $(TILE_BUILD)/final/final.odb flow/stx_tile/views.tcl flow/views/outline_obstruction.tcl -- \
	    env TILE_VIEW=lef $(TILE_OPENROAD5) flow/stx_tile/views.tcl
	@for corner in slow fast typical; do \
	    $(TILE_STAGE) $(TILE_BUILD)/views/stx_tile_$${corner}_early.lib $(TILE_BUILD)/logs/9_views_$$corner.log \
	        $(TILE_BUILD)/final/final.odb flow/stx_tile/views.tcl flow/views/timing_model.tcl \
	        flow/views/tile_limits.tcl constraints/stx_tile.sdc -- \
	        env TILE_VIEW=$$corner $(TILE_OPENROAD5) flow/stx_tile/views.tcl || exit 1; \
	done

# ---- checks
tile-check: tile-place
	nice openroad -python -no_splash -exit scripts/check_floorplan.py stx_tile \
	    --odb $(TILE_BUILD)/5_place.odb --start $(TILE_BUILD)/4_scan.odb

tile-early: tile-place
	signoff run signoff/stx_tile.toml --early $(TILE_BUILD)/5_place.odb \
	    --out $(TILE_BUILD)/signoff_early
