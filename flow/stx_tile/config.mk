# ==========================================================================
# config.mk: ORFS synthesis settings of the segment-cost tile
# ==========================================================================

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

# ---- design
export DESIGN_NAME     = stx_tile
export DESIGN_NICKNAME = stx_tile
export PLATFORM        = asap7

export VERILOG_FILES ?= $(PROJECT_ROOT)/rtl/stx_pkg.sv \
                        $(PROJECT_ROOT)/rtl/stx_recip.sv \
                        $(PROJECT_ROOT)/rtl/stx_icg.sv \
                        $(sort $(wildcard $(PROJECT_ROOT)/rtl/stx_tile_*.sv)) \
                        $(PROJECT_ROOT)/rtl/stx_tile.sv
export SDC_FILE      ?= $(PROJECT_ROOT)/constraints/stx_tile.sdc

# ---- libraries
# LVT maps the logic, flops and clock gates. RVT is loaded for the port
# driver of the SDC and SLVT for repair after placement, so synthesis
# must not pick either (see DONT_USE_CELLS in flow/tile.mk).
export CORNER       = WC
export ASAP7_USE_VT = LVT RVT SLVT

# ---- synthesis
# Judged by placed slack at SS in functional mode, Yosys's own ABC pass
# with the speed script did best: 40 ps, against 15 ps with -noabc and
# 22 ps with the area script (ABC_AREA = 1, 5% less area).
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_HIERARCHICAL     = 0
export ADDER_MAP_FILE         =
export SYNTH_ARGS            ?=
export ABC_AREA              ?= 0
export ABC_CLOCK_PERIOD_IN_PS = 833

# The row state (32 x 120 bits) and the reciprocal table are flops and
# logic by design, so the memory guard is raised above them.
export SYNTH_MEMORY_MAX_BITS = 16384
