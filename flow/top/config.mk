# Control top synthesis

PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)

export DESIGN_NAME = ciu_top
export DESIGN_NICKNAME = ciu_top
export PLATFORM = asap7

# Sources
TOP_SOURCES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/top/*.v))
TILE_SOURCES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/tile/*.v))
export VERILOG_FILES = $(TOP_SOURCES) \
    $(PROJECT_ROOT)/rtl/common/ciu_clock_gate.v \
    $(PROJECT_ROOT)/rtl/common/ciu_sram_64x256.v \
    $(PROJECT_ROOT)/rtl/common/ciu_sram_256x64.v \
    $(sort $(wildcard $(PROJECT_ROOT)/rtl/models/*.v)) \
    $(TILE_SOURCES)
export SDC_FILE = $(PROJECT_ROOT)/constraints/ciu_top.func.sdc

# Take the tiles and the SRAMs as black boxes from their RTL. Yosys crashes
# in its FSM pass when their Liberty views are read as white boxes, so the
# views are left to the floorplan stage.
export SYNTH_BLACKBOXES = ciu_tile fakeram7_64x256 fakeram_256x64
TILE_VIEWS ?= $(PROJECT_ROOT)/build/ciu_tile/views
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
    $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
    $(TILE_VIEWS)/ciu_tile.lef

# Map at the slow corner, LVT first so that flops and clock buffers are LVT
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# Synthesize flat, without FSM extraction. Yosys crashes in fsm_extract on
# the hit return's round-robin pointer, and the hierarchical script runs that
# pass without SYNTH_ARGS. The stock adder map and the generic ABC pass of
# synth gave slower logic at this clock. The separator keeps the instance
# paths that the constraints name (aclk_gate/gate).
export SYNTH_HIERARCHICAL = 0
# Each column's base reset register stays its own flip-flop. Flat, the four
# and the strip's merged into one, which drove all four columns (-91.5 ps
# from column 2's copy to column 3's manager at placement, run top-17).
export SYNTH_KEEP_MODULES = ciu_reset_stage
export SYNTH_HIER_SEPARATOR = /
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc -nofsm
export SKIP_REPORT_METRICS = 1
