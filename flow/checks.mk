# ==========================================================================
# checks.mk: reset X, scan shift and threshold-flavour checks
# ==========================================================================

CHECKS_BUILD    ?= build/checks
CHECKS_OPENROAD  = nice openroad -threads 2 -no_init -no_splash -exit

CHECK_TILE_ODB  ?= build/stx_tile/5_place.odb
CHECK_TOP_ODB   ?= build/stx_top/5_place.odb

.PHONY: xprop scan-flush-tile scan-flush-top vt-tile vt-top check-inputs-tile check-inputs-top \
        flat-timing flat-timing-dev ir-sum \
        floorplan-top floorplan-tile-routed

check-inputs-tile:
	@test -f $(CHECK_TILE_ODB) || { echo "checks: FAIL: $(CHECK_TILE_ODB) is missing (make tile-place)"; exit 1; }

check-inputs-top: check-inputs-tile
	@test -f $(CHECK_TOP_ODB) || { echo "checks: FAIL: $(CHECK_TOP_ODB) is missing (make top-place)"; exit 1; }

# ---- cell models
# The kit models RVT cells only. The scratch copy repeats every cell and
# primitive under the LVT and SLVT names, and gives flop and latch outputs
# 10 ps so that a zero-delay clock tree cannot race the data.
KIT_CELL_DIR    = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_CELL_MODELS = $(sort $(wildcard $(KIT_CELL_DIR)/asap7sc7p5t_*.v)) $(wildcard $(KIT_CELL_DIR)/empty.v)
CHECK_CELLS     = $(CHECKS_BUILD)/cells/asap7_cells.v

$(CHECK_CELLS): $(KIT_CELL_MODELS)
	@test -n "$(KIT_CELL_MODELS)" || { echo "checks: FAIL: no cell models in $(KIT_CELL_DIR)"; exit 1; }
	mkdir -p $(@D)
	for vt in R L SL; do \
	    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" -e "s/altos_/altos_$${vt}_/g" \
	        -e 's/^\(\s*\)buf (\(QN\?\),/\1buf #0.01 (\2,/' $(KIT_CELL_MODELS) || exit 1; \
	done > $@.part
	mv $@.part $@

# ---- four-state reset
# XPROP_NETLIST takes netlists in place of the RTL, the top's with the
# tile's, each written from its database with tests/scan/write_netlist.tcl.
XPROP_RTL     ?= rtl
XPROP_NETLIST ?=

xprop: $(if $(XPROP_NETLIST),$(CHECK_CELLS))
	env XPROP_RTL=$(XPROP_RTL) XPROP_NETLIST="$(XPROP_NETLIST)" XPROP_CELLS=$(CHECK_CELLS) \
	    XPROP_BUILD=$(CHECKS_BUILD)/xprop/$(if $(XPROP_NETLIST),netlist,rtl) bash tests/xprop/run.sh

# ---- scan shift
# A netlist named on the command line is taken as it is; otherwise it is
# written from the database.
SCAN_TILE_NETLIST ?=
SCAN_TOP_NETLIST  ?=
scan_tile_netlist  = $(or $(SCAN_TILE_NETLIST),$(CHECKS_BUILD)/scan/stx_tile.v)
scan_top_netlist   = $(or $(SCAN_TOP_NETLIST),$(CHECKS_BUILD)/scan/stx_top.v)

SCAN_TOP_NONSCAN = u_comp_rst.meta* u_comp_rst.settled* u_fab_rst.meta* u_fab_rst.settled*

scan-flush-tile: $(CHECK_CELLS) $(if $(SCAN_TILE_NETLIST),,check-inputs-tile)
	mkdir -p $(CHECKS_BUILD)/scan/tile
	$(if $(SCAN_TILE_NETLIST),,env CHECK_ODB=$(CHECK_TILE_ODB) CHECK_NETLIST=$(scan_tile_netlist) \
	    $(CHECKS_OPENROAD) tests/scan/write_netlist.tcl)
	python3 scripts/scan_flush.py --top stx_tile --netlist $(scan_tile_netlist) \
	    --cells $(CHECK_CELLS) --chains 2 --out $(CHECKS_BUILD)/scan/tile

scan-flush-top: $(CHECK_CELLS) $(if $(SCAN_TOP_NETLIST),,check-inputs-top) \
                $(if $(SCAN_TILE_NETLIST),,check-inputs-tile)
	mkdir -p $(CHECKS_BUILD)/scan/top
	$(if $(SCAN_TOP_NETLIST),,env CHECK_ODB=$(CHECK_TOP_ODB) CHECK_NETLIST=$(scan_top_netlist) \
	    $(CHECKS_OPENROAD) tests/scan/write_netlist.tcl)
	$(if $(SCAN_TILE_NETLIST),,env CHECK_ODB=$(CHECK_TILE_ODB) CHECK_NETLIST=$(scan_tile_netlist) \
	    $(CHECKS_OPENROAD) tests/scan/write_netlist.tcl)
	python3 scripts/scan_flush.py --top stx_top \
	    --netlist $(scan_top_netlist) --netlist $(scan_tile_netlist) \
	    --cells $(CHECK_CELLS) $(addprefix --models ,$(wildcard tb/macros/*.sv)) --chains 17 \
	    --hold scan_mode=1 --hold comp_rst_n=1 --hold fab_rst_n=1 \
	    $(addprefix --allow-nonscan ,$(SCAN_TOP_NONSCAN)) --out $(CHECKS_BUILD)/scan/top

# ---- threshold flavours
vt-tile: check-inputs-tile
	python3 scripts/check_vt.py $(CHECK_TILE_ODB)

vt-top: check-inputs-top
	python3 scripts/check_vt.py $(CHECK_TOP_ODB) --levels stx_tile=$(CHECK_TILE_ODB)

# ---- floorplans
# Each check fails by itself on a missing database.
CHECK_TILE_ROUTED_ODB ?= build/stx_tile/final/final.odb

floorplan-top:
	$(CHECKS_OPENROAD) -python scripts/check_top_floorplan.py --odb $(CHECK_TOP_ODB)

floorplan-tile-routed:
	$(CHECKS_OPENROAD) -python scripts/check_floorplan.py stx_tile --routed $(CHECK_TILE_ROUTED_ODB)

# ---- flat timing
# Both levels in one sta session a corner and mode, each tile copy with the
# tile's SPEF. The SPEFs are those of the last routed stage of each level.
FLAT_OUT ?= $(CHECKS_BUILD)/flat_timing

flat-timing:
	python3 scripts/flat_timing.py --out $(FLAT_OUT) \
	    --top-netlist $(TOP_BUILD)/final/final.v --top-spef $(TOP_BUILD)/$(TOP_ROUTED:.odb=.spef) \
	    --tile-netlist $(TILE_BUILD)/final/final.v --tile-spef $(TILE_BUILD)/$(TILE_ROUTED:.odb=.spef) \
	    --tile-odb $(TILE_BUILD)/$(TILE_ROUTED)

flat-timing-dev:
	python3 scripts/flat_timing.py --development --out $(FLAT_OUT)_dev

# ---- drop of both levels by rail
# The tile's rails hang from the top's, so their drops add.
IR_TILE_REPORT ?= build/signoff/stx_tile/report.json
IR_TOP_REPORT  ?= build/signoff/stx_top/report.json

ir-sum:
	python3 scripts/ir_sum.py --tile $(IR_TILE_REPORT) --top $(IR_TOP_REPORT)
