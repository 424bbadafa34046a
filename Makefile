# ==========================================================================
# Makefile: Porphyry-STX tests, flow and sign-off
# ==========================================================================

SHELL := /bin/bash
export TMPDIR := /tmp

.PHONY: all ci ci-steps test model-test cases-check unit-tests turnaround \
        bench function early top-early signoff signoff-tile signoff-top check-pins \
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

signoff-tile:
	signoff run signoff/stx_tile.toml

signoff-top:
	signoff run signoff/stx_top.toml

signoff: signoff-tile signoff-top

# ==========================================================================
# Continuous integration
# ==========================================================================

# One make target a step, in this order.
CI_STEPS = model-test cases-check unit-tests turnaround xprop function \
           tile-place tile-check vt-tile tile-early top-early check-pins

ci-steps:
	@echo $(CI_STEPS)

ci:
	bash .ci/run

clean:
	rm -rf build/stx_tile build/stx_top build/signoff
