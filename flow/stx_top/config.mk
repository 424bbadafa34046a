# ==========================================================================
# config.mk: ORFS synthesis settings of the top level
# ==========================================================================

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

# ---- design
export DESIGN_NAME     = stx_top
export DESIGN_NICKNAME = stx_top
export PLATFORM        = asap7

export VERILOG_FILES ?= $(shell cd $(PROJECT_ROOT) && $(PYTHON_EXE) -c \
    'import glob, json; print(" ".join("$(PROJECT_ROOT)/" + name for pattern in json.load(open("designs/stx_top.json"))["files"] for name in sorted(glob.glob(pattern)) if not name.startswith("rtl/stx_tile")))')
export SDC_FILE      ?= $(PROJECT_ROOT)/constraints/stx_top.common.tcl

# ---- libraries
# LVT maps the logic, flops and clock gates. RVT is loaded for the port
# driver of the SDC and SLVT for repair after placement, so flow/top.mk
# keeps synthesis off both through DONT_USE_CELLS.
export CORNER       = WC
export ASAP7_USE_VT = LVT RVT SLVT

# ---- macros
FAKERAMS = fakeram7_64x256 fakeram_256x128 fakeram7_256x32 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach name,$(FAKERAMS),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(FAKERAMS),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
export GDS_ALLOW_EMPTY = fake.*

# The tile is a black box here, taken from its abstract and slow view in
# the folder that flow/top.mk names: views of the tile after its clock
# tree, or stand-ins with the RTL's ports.
TOP_TILE_VIEWS ?= build/stx_tile/views_cts
TILE_VIEWS = $(PROJECT_ROOT)/$(TOP_TILE_VIEWS)
export ADDITIONAL_LEFS += $(TILE_VIEWS)/stx_tile.lef
export ADDITIONAL_LIBS += $(firstword $(wildcard $(TILE_VIEWS)/stx_tile.lib) $(TILE_VIEWS)/stx_tile_slow.lib)

# ---- synthesis
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_HIERARCHICAL     = 0
export ADDER_MAP_FILE         =
export SYNTH_ARGS            ?= -noabc
export ABC_AREA              ?= 0
export ABC_CLOCK_PERIOD_IN_PS = 833

# The reciprocal table (512 x 17) and the small buffers are inferred as
# memories and mapped to logic and flops, which the stock limit refuses.
export SYNTH_MEMORY_MAX_BITS  = 16384
