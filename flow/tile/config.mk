# Clip tile synthesis

PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)

export DESIGN_NAME = ciu_tile
export DESIGN_NICKNAME = ciu_tile
export PLATFORM = asap7

# Sources
TILE_SOURCES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/tile/*.v))
export VERILOG_FILES = $(TILE_SOURCES) $(PROJECT_ROOT)/rtl/common/ciu_clock_gate.v
export SDC_FILE = $(PROJECT_ROOT)/constraints/ciu_tile.func.sdc

# Map at the slow corner, LVT first so that flops and clock buffers are LVT.
# With SLVT as well, synthesis alone took 30.7% of the cells into SLVT,
# above the specification's 28%, so SLVT is left to later repair.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT

# Keep module boundaries for the per-module cell count. The stock adder map
# and the generic ABC pass of synth gave slower multipliers at this clock.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SKIP_REPORT_METRICS = 1
