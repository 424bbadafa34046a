# ==========================================================================
# Makefile: Porphyry-STX tests, flow and sign-off
# ==========================================================================

SHELL := /bin/bash
export TMPDIR := /tmp

.PHONY: all ci ci-steps test model-test cases-check unit-tests turnaround \
        bench function early top-early ci-lanes signoff release signoff-tile signoff-top own-checks check-pins \
        views clean

all: test

# ==========================================================================
# Tests
# ==========================================================================

model-test:
	python3 model/test_stx_model.py

cases-check:
	python3 model/gen_cases.py --check

unit-tests:
	bash tests/tile/run.sh
	bash tests/units/run.sh
	bash tests/cdc/run.sh
	bash tests/hub/run.sh
	bash tests/ir_sum/run.sh
	bash tests/supply/run.sh
	bash tests/stage/run.sh

turnaround:
	bash tests/turnaround/run.sh

test: model-test cases-check unit-tests turnaround

# ---- sign-off function group
bench:
	signoff run signoff/stx_top.toml --only lock,design,bench \
	    --out build/signoff/stx_top.bench

function:
	signoff run signoff/stx_top.toml --only lock,design,bench,mutants,coverage -j 6 \
	    --out build/signoff/stx_top.function

# ==========================================================================
# Flow
# ==========================================================================

include flow/tile.mk
include flow/top.mk
include flow/checks.mk
include flow/views.mk

top-early: top-synth
	signoff run signoff/stx_top.toml --early $(TOP_BUILD)/synth/1_synth.v \
	    --out build/signoff/stx_top.early

early: tile-early top-early

# The pins are placed at the floorplan, so CI checks their order there.
check-pins: top-floorplan
	python3 scripts/check_pins.py $(TOP_BUILD)/2_floorplan.odb flow/pin_order.txt

# ==========================================================================
# Sign-off
# ==========================================================================

# make -k signoff rebuilds both levels to GDS, then runs the sign-off
# command on each and the project's own checks on the final databases.
SIGNOFF_OUT  ?= build/signoff
FINAL_TILE    = $(TILE_BUILD)/final
FINAL_TOP     = $(TOP_BUILD)/final
FINAL_CHECKS  = TILE_BUILD=$(TILE_BUILD) TOP_BUILD=$(TOP_BUILD) \
                CHECK_TILE_ODB=$(FINAL_TILE)/final.odb CHECK_TOP_ODB=$(FINAL_TOP)/final.odb \
                CHECK_TILE_ROUTED_ODB=$(FINAL_TILE)/final.odb \
                SCAN_TILE_NETLIST=$(FINAL_TILE)/final.v SCAN_TOP_NETLIST=$(FINAL_TOP)/final.v \
                XPROP_NETLIST="$(FINAL_TOP)/final.v $(FINAL_TILE)/final.v" \
                IR_TILE_REPORT=$(SIGNOFF_OUT)/stx_tile/report.json \
                IR_TOP_REPORT=$(SIGNOFF_OUT)/stx_top/report.json
OWN_CHECKS = xprop scan-flush-tile scan-flush-top vt-tile vt-top \
             floorplan-tile-routed floorplan-top flat-timing

# Each sign-off run takes the cores given; --record goes in SIGNOFF_FLAGS.
SIGNOFF_FLAGS ?=
signoff-tile:
	signoff run signoff/stx_tile.toml -D build=$(TILE_BUILD) -j 4 $(SIGNOFF_FLAGS) \
	    --out $(SIGNOFF_OUT)/stx_tile

signoff-top:
	signoff run signoff/stx_top.toml -D build=$(TOP_BUILD) -D tile=$(TILE_BUILD) -j 8 \
	    $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/stx_top

own-checks:
	$(MAKE) -k $(OWN_CHECKS) $(FINAL_CHECKS)

# A release run applies the release bars to the databases that make
# signoff judged. It compares its figures with runs/signoff.csv, which the
# sign-off command writes only in a run without the bars, so make signoff
# runs first with SIGNOFF_FLAGS=--record. The top's run follows the
# tile's, as in make signoff.
RELEASE_OUT ?= build/signoff/release
release:
	$(MAKE) signoff-tile SIGNOFF_FLAGS=--release SIGNOFF_OUT=$(RELEASE_OUT)
	$(MAKE) signoff-top SIGNOFF_FLAGS=--release SIGNOFF_OUT=$(RELEASE_OUT)

# Order: the top's stages through routing run beside the tile's routing
# and ECO, on views of the tile's clock tree. The tile's sign-off runs
# beside the top's last stages, and the top's starts once the tile's has
# passed, since it counts each tile copy with the power of the tile's own
# run and its levels check needs that run's PASS. The own checks and the
# top's hand-off views run beside the top's sign-off; the drop sum and the
# views' read-back read what those runs wrote.
.PHONY: signoff-tile-final signoff-top-after-tile own-checks-final views-final
signoff-tile-final: tile-final-views
	$(MAKE) signoff-tile

signoff-top-after-tile: signoff-tile-final top-final
	$(MAKE) signoff-top

own-checks-final: top-final
	$(MAKE) own-checks

views-final: top-final
	$(MAKE) views

signoff:
	status=0; \
	$(MAKE) -k -j 4 signoff-top-after-tile own-checks-final views-final || status=1; \
	$(MAKE) -k ir-sum views-check $(FINAL_CHECKS) || status=1; \
	exit $$status

# ==========================================================================
# Continuous integration
# ==========================================================================

# One make target a step. The lanes run side by side, each in its order:
# the function group takes six threads, and the tile's and the top's flow
# lanes four each.
CI_LANE_TESTS    = model-test cases-check unit-tests turnaround xprop
CI_LANE_FUNCTION = function
CI_LANE_FLOW     = tile-place tile-check vt-tile tile-early
CI_LANE_TOP      = ci-top-early ci-check-pins
CI_STEPS         = $(CI_LANE_TESTS) $(CI_LANE_FUNCTION) $(CI_LANE_FLOW) $(CI_LANE_TOP)

# The top's early checks take stand-ins of the tile's views, so that they
# need neither its clock tree nor its lane, in a build folder of their own.
CI_TOP = TOP_TILE_EARLY=placeholder TOP_BUILD=build/ci/stx_top

.PHONY: ci-top-early ci-check-pins
ci-top-early:
	$(MAKE) top-early $(CI_TOP)

ci-check-pins:
	$(MAKE) check-pins $(CI_TOP)

ci-steps:
	@echo $(CI_STEPS)

ci-lanes:
	@echo $(CI_LANE_TESTS)
	@echo $(CI_LANE_FUNCTION)
	@echo $(CI_LANE_FLOW)
	@echo $(CI_LANE_TOP)

ci:
	bash .ci/run

clean:
	rm -rf build/stx_tile build/stx_top build/signoff
