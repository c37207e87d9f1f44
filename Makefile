# stishovite-ciu build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := help

export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR ?= /tmp
NUM_CORES ?= 4
BUILD := build
OPENROAD := openroad -exit -no_init -threads $(NUM_CORES)

# Cells kept from synthesis: the platform's own list, the scan flops and
# clock gates that the flow places itself, and DFFHQx4, which has no scan twin.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

STAGE_SCRIPTS := flow/settings.tcl flow/scripts/libraries.tcl flow/scripts/scan.tcl
# The top's stages hash the top's own settings as well (flow/top_settings.tcl)
TOP_STAGE_SCRIPTS := $(STAGE_SCRIPTS) flow/top_settings.tcl

# Run a stage only when the content of its inputs or its command changed.
# $(1) stamp, $(2) input files, $(3) command
define run_stage
	@mkdir -p $(dir $(1))
	@hash=$$( { sha256sum $(2); echo '$(subst ','"'"',$(3))'; } | sha256sum | cut -d' ' -f1 ); \
	if [ -f $(1) ] && [ "$$(cat $(1))" = "$$hash" ]; then \
	    echo "$(basename $(notdir $(1))): inputs unchanged"; \
	else \
	    rm -f $(1); \
	    echo "$(basename $(notdir $(1))): running"; \
	    $(3) && echo $$hash > $(1); \
	fi
endef

# Fail on a constraint that matches nothing
define check_sdc_log
	@if grep -E '\[WARNING STA-[0-9]+\].*not found' $(1); then \
	    echo "Constraints: the lines above match nothing"; exit 1; \
	fi
endef

.PHONY: help
help:
	@echo "Tile:  make tile-synth tile-floorplan tile-pdn tile-place tile-cts tile-grt tile-ports tile-route tile-eco-grt tile-eco tile-eco-vt tile-final tile-gds tile-views"
	@echo "       make tile-route-estimate tile-picture tile-picture-routed tile-views-early"
	@echo "Top:   make top-synth top-floorplan top-pdn top-place top-cts top-ports top-grt top-hold top-cross top-route top-final top-gds top-views"
	@echo "       make top-eco-grt top-eco top-eco2-grt top-eco2 top-eco3-grt top-rail-vias top-eco3 top-mesh (TOP_FINAL_FROM=route skips them)"
	@echo "       make top-power-sources check-power-sources top-route-estimate top-picture top-picture-strip top-picture-strip-routed"
	@echo "CI:    make ci-flow check-floorplan"

# Tile

TILE := $(BUILD)/ciu_tile
TILE_RTL := $(sort $(wildcard rtl/tile/*.v)) rtl/common/ciu_clock_gate.v
TILE_SDC := constraints/ciu_tile.func.sdc constraints/ciu_tile.shift.sdc constraints/ciu_tile.common.sdc
TILE_ORFS := $(abspath $(TILE))/orfs
TILE_ORFS_RESULTS := $(TILE_ORFS)/results/asap7/ciu_tile/base
TILE_ROUTE_SCRIPTS := $(STAGE_SCRIPTS) flow/scripts/figures.tcl

.PHONY: tile-synth tile-floorplan tile-pdn tile-place tile-cts tile-grt tile-ports tile-route tile-eco-grt tile-eco tile-eco-vt tile-final tile-gds tile-views
.PHONY: tile-route-estimate tile-picture tile-picture-routed tile-views-early

tile-synth:
	$(call run_stage,$(TILE)/1_synth.stamp,$(TILE_RTL) $(TILE_SDC) flow/tile/config.mk,\
	    rm -rf $(TILE_ORFS) && mkdir -p $(TILE)/reports $(TILE)/logs && \
	    $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/tile/config.mk) \
	        WORK_HOME=$(TILE_ORFS) FLOW_VARIANT=base NUM_CORES=$(NUM_CORES) \
	        DONT_USE_CELLS='$(SYNTH_DONT_USE)' synth 2>&1 | tee $(TILE)/logs/1_synth.log && \
	    cp $(TILE_ORFS_RESULTS)/1_2_yosys.v $(TILE)/1_synth.v && \
	    cp $(TILE_ORFS)/reports/asap7/ciu_tile/base/synth_stat.txt $(TILE)/reports/1_synth_stat.txt)

tile-floorplan: tile-synth
	$(call run_stage,$(TILE)/2_floorplan.stamp,$(TILE)/1_synth.v flow/scripts/tile_floorplan.tcl $(STAGE_SCRIPTS),\
	    NETLIST=$(TILE)/1_synth.v OUTPUT=$(TILE)/2_floorplan.odb \
	    $(OPENROAD) flow/scripts/tile_floorplan.tcl 2>&1 | tee $(TILE)/logs/2_floorplan.log)

tile-pdn: tile-floorplan
	$(call run_stage,$(TILE)/3_pdn.stamp,$(TILE)/2_floorplan.odb flow/scripts/tile_pdn.tcl $(STAGE_SCRIPTS),\
	    INPUT=$(TILE)/2_floorplan.odb OUTPUT=$(TILE)/3_pdn.odb \
	    $(OPENROAD) flow/scripts/tile_pdn.tcl 2>&1 | tee $(TILE)/logs/3_pdn.log)

tile-place: tile-pdn
	$(call run_stage,$(TILE)/4_place.stamp,$(TILE)/3_pdn.odb flow/scripts/place.tcl $(STAGE_SCRIPTS) $(TILE_SDC),\
	    LEVEL=tile INPUT=$(TILE)/3_pdn.odb SDC=constraints/ciu_tile.func.sdc OUTPUT=$(TILE)/4_place.odb REPORTS=$(TILE)/reports \
	    $(OPENROAD) flow/scripts/place.tcl 2>&1 | tee $(TILE)/logs/4_place.log)
	$(call check_sdc_log,$(TILE)/logs/4_place.log)

tile-cts: tile-place
	$(call run_stage,$(TILE)/5_cts.stamp,$(TILE)/4_place.odb flow/scripts/cts.tcl $(TILE_ROUTE_SCRIPTS) $(TILE_SDC),\
	    INPUT=$(TILE)/4_place.odb SDC=constraints/ciu_tile.func.sdc OUTPUT=$(TILE)/5_cts.odb REPORTS=$(TILE)/reports \
	    $(OPENROAD) flow/scripts/cts.tcl 2>&1 | tee $(TILE)/logs/5_cts.log)
	$(call check_sdc_log,$(TILE)/logs/5_cts.log)

tile-grt: tile-cts
	$(call run_stage,$(TILE)/6_grt.stamp,$(TILE)/5_cts.odb flow/scripts/grt.tcl $(TILE_ROUTE_SCRIPTS) $(TILE_SDC),\
	    INPUT=$(TILE)/5_cts.odb SDC=constraints/ciu_tile.func.sdc OUTPUT=$(TILE)/6_grt.odb REPORTS=$(TILE)/reports \
	    $(OPENROAD) flow/scripts/grt.tcl 2>&1 | tee $(TILE)/logs/6_grt.log)
	$(call check_sdc_log,$(TILE)/logs/6_grt.log)

# Buffers for the input ports under case analysis, on the global routes.
# Placement buffers them already (place.tcl), and this stage then passes
# the database through unchanged.
tile-ports: tile-grt
	$(call run_stage,$(TILE)/6_ports.stamp,$(TILE)/6_grt.odb flow/scripts/port_buffers.tcl $(STAGE_SCRIPTS) $(TILE_SDC),\
	    LEVEL=tile INPUT=$(TILE)/6_grt.odb SDC=constraints/ciu_tile.func.sdc OUTPUT=$(TILE)/6_ports.odb \
	    $(OPENROAD) flow/scripts/port_buffers.tcl 2>&1 | tee $(TILE)/logs/6_ports.log)

# The router sets its own thread count (tile_route_threads). The route runs
# in one call: a second call on a partial database redid pin access, which
# left 1,054 markers at the pins and stopped on a pin without access
# (DRT-1231, run tile-8).
tile-route: tile-ports
	$(call run_stage,$(TILE)/6_route.stamp,$(TILE)/6_ports.odb flow/scripts/route.tcl flow/scripts/route_common.tcl $(STAGE_SCRIPTS),\
	    INPUT=$(TILE)/6_ports.odb OUTPUT=$(TILE)/6_route.odb REPORTS=$(TILE)/reports \
	    $(OPENROAD) flow/scripts/route.tcl 2>&1 | tee $(TILE)/logs/6_route.log)

# Timing, hold and tie fan-out ECO on the routed tile, with the extracted
# wires of both corners, in two stages: the repair and its global route
# (6_eco_grt.odb), then the detailed route. The route takes every signal
# wire off and routes again on the guides (eco_reroute in settings.tcl): a
# route of the changed nets alone diverged in run tile-9 and again in run
# tile-16 (925,682 markers at 30% of its first pass, with every kept wire
# in the database).
tile-eco-grt: tile-route
	$(call run_stage,$(TILE)/6_eco_grt.stamp,$(TILE)/6_route.odb flow/scripts/eco.tcl $(STAGE_SCRIPTS) $(TILE_SDC),\
	    LEVEL=tile ECO_STOP=grt INPUT=$(TILE)/6_route.odb SDC=constraints/ciu_tile.func.sdc OUTPUT_GRT=$(TILE)/6_eco_grt.odb \
	    REPORTS=$(TILE)/reports \
	    $(OPENROAD) flow/scripts/eco.tcl 2>&1 | tee $(TILE)/logs/6_eco_grt.log)
	$(call check_sdc_log,$(TILE)/logs/6_eco_grt.log)

tile-eco: tile-eco-grt
	$(call run_stage,$(TILE)/6_eco.stamp,$(TILE)/6_eco_grt.odb flow/scripts/eco_route.tcl flow/scripts/route_common.tcl $(STAGE_SCRIPTS),\
	    LEVEL=tile INPUT=$(TILE)/6_eco_grt.odb OUTPUT=$(TILE)/6_eco.odb REPORTS=$(TILE)/reports \
	    $(OPENROAD) flow/scripts/eco_route.tcl 2>&1 | tee $(TILE)/logs/6_eco.log)

# Threshold swaps on the ECO's routed tile, which keep every wire: setup
# repaired by swaps alone on the extracted wires (eco_vt.tcl, two sessions)
tile-eco-vt: tile-eco
	$(call run_stage,$(TILE)/6_eco-vt.stamp,$(TILE)/6_eco.odb flow/scripts/eco_vt.tcl $(STAGE_SCRIPTS) $(TILE_SDC),\
	    ECO_VT_STEP=plan LEVEL=tile INPUT=$(TILE)/6_eco.odb SDC=constraints/ciu_tile.func.sdc SWAPS=$(TILE)/reports/6_eco_vt_swaps.txt \
	    REPORTS=$(TILE)/reports $(OPENROAD) flow/scripts/eco_vt.tcl 2>&1 | tee $(TILE)/logs/6_eco_vt_plan.log && \
	    ECO_VT_STEP=apply LEVEL=tile INPUT=$(TILE)/6_eco.odb SWAPS=$(TILE)/reports/6_eco_vt_swaps.txt OUTPUT=$(TILE)/6_eco-vt.odb \
	    $(OPENROAD) flow/scripts/eco_vt.tcl 2>&1 | tee $(TILE)/logs/6_eco_vt_apply.log)
	$(call check_sdc_log,$(TILE)/logs/6_eco_vt_plan.log)

# The final stage takes the threshold-swap ECO's database (run tile-16),
# or with TILE_FINAL_FROM=route the first route's, or with eco the full
# ECO's before its swaps.
TILE_FINAL_FROM ?= eco-vt
tile-final: tile-$(TILE_FINAL_FROM)
	$(call run_stage,$(TILE)/6_final.stamp,$(TILE)/6_$(TILE_FINAL_FROM).odb flow/scripts/final.tcl $(STAGE_SCRIPTS),\
	    INPUT=$(TILE)/6_$(TILE_FINAL_FROM).odb FINAL=$(TILE)/6_final \
	    $(OPENROAD) flow/scripts/final.tcl 2>&1 | tee $(TILE)/logs/6_final.log)

tile-gds: tile-final
	$(call run_stage,$(TILE)/6_gds.stamp,$(TILE)/6_final.def flow/scripts/gds.py,\
	    DEF=$(TILE)/6_final.def GDS=$(TILE)/6_final.gds klayout -b -r flow/scripts/gds.py 2>&1 | tee $(TILE)/logs/6_gds.log)

tile-views: tile-final
	$(call run_stage,$(TILE)/views.stamp,$(TILE)/6_final.odb $(TILE)/6_final.SS.spef flow/scripts/views.tcl $(STAGE_SCRIPTS) $(TILE_SDC),\
	    mkdir -p $(TILE)/views && \
	    cp $(TILE)/6_final.v $(TILE)/views/ciu_tile.v && \
	    for view in SS:slow TT:typical FF:fast; do \
	        CORNER=$${view%:*} ROLE=$${view#*:} INPUT=$(TILE)/6_final.odb SPEF=$(TILE)/6_final.$${view%:*}.spef \
	        SDC=constraints/ciu_tile.func.sdc VIEWS=$(TILE)/views \
	        $(OPENROAD) flow/scripts/views.tcl 2>&1 | tee $(TILE)/logs/views_$${view#*:}.log || exit 1; \
	    done)

# Early views from the tile's clock tree database, on placement estimates,
# for a first pass at the top while the tile is routed (TILE_VIEWS_DIR)
tile-views-early: tile-cts
	$(call run_stage,$(TILE)/views_early.stamp,$(TILE)/5_cts.odb flow/scripts/views.tcl $(STAGE_SCRIPTS) $(TILE_SDC),\
	    mkdir -p $(TILE)/views_early && \
	    for view in SS:slow TT:typical FF:fast; do \
	        CORNER=$${view%:*} ROLE=$${view#*:} INPUT=$(TILE)/5_cts.odb \
	        SDC=constraints/ciu_tile.func.sdc VIEWS=$(TILE)/views_early \
	        $(OPENROAD) flow/scripts/views.tcl 2>&1 | tee $(TILE)/logs/views_early_$${view#*:}.log || exit 1; \
	    done)

tile-route-estimate: tile-place
	LEVEL=tile INPUT=$(TILE)/4_place.odb SDC=constraints/ciu_tile.func.sdc REPORTS=$(TILE)/reports \
	    $(OPENROAD) flow/scripts/route_estimate.tcl 2>&1 | tee $(TILE)/logs/route_estimate.log

tile-picture: tile-place
	INPUT=$(TILE)/4_place.odb IMAGE=doc/figures/ciu_tile_placed.png XDG_RUNTIME_DIR=$(TMPDIR) \
	    QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/scripts/picture.tcl 2>&1 | tee $(TILE)/logs/picture.log

tile-picture-routed: tile-final
	INPUT=$(TILE)/6_final.odb IMAGE=doc/figures/ciu_tile_routed.png XDG_RUNTIME_DIR=$(TMPDIR) \
	    QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/scripts/picture.tcl 2>&1 | tee $(TILE)/logs/picture_routed.log

# Top

TOP := $(BUILD)/ciu_top

# The tile's views that the top is built on. A first pass at the top may
# start on views written from an unrouted tile (views.tcl without a SPEF)
# with TILE_VIEWS_DIR set to their folder and TOP_TILE_DEP empty; the
# stages are redone once the routed tile's views differ in content.
TILE_VIEWS_DIR ?= $(TILE)/views
TOP_TILE_DEP ?= tile-views
TOP_RTL := $(sort $(wildcard rtl/top/*.v)) $(wildcard rtl/common/*.v)
TOP_SDC := constraints/ciu_top.func.sdc constraints/ciu_top.shift.sdc constraints/ciu_top.common.sdc
TOP_ORFS := $(abspath $(TOP))/orfs
TOP_ORFS_RESULTS := $(TOP_ORFS)/results/asap7/ciu_top/base
TILE_VIEWS := $(TILE_VIEWS_DIR)/ciu_tile.lef $(TILE_VIEWS_DIR)/ciu_tile_slow.lib
PLATFORM_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
TOP_EXTRA_LIBS := $(PLATFORM_LIB)/fakeram7_64x256.lib $(PLATFORM_LIB)/fakeram_256x64.lib $(TILE_VIEWS_DIR)/ciu_tile_slow.lib

.PHONY: top-synth top-floorplan top-pdn top-place top-cts top-ports top-grt top-hold top-cross top-route top-eco-grt top-eco top-eco2-grt top-eco2 top-eco3-grt top-rail-vias top-eco3 top-mesh
.PHONY: top-final top-gds top-power-sources check-power-sources
.PHONY: top-route-estimate top-picture top-picture-strip top-picture-strip-routed

# The netlist alone, without ORFS's database step, so that the top's
# synthesis needs no tile views and can run beside the tile. The command
# names no views folder, so that early and routed views share one netlist.
top-synth:
	$(call run_stage,$(TOP)/1_synth.stamp,$(TOP_RTL) $(TILE_RTL) $(TOP_SDC) flow/top/config.mk,\
	    rm -rf $(TOP_ORFS) && mkdir -p $(TOP)/reports $(TOP)/logs && \
	    $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/top/config.mk) \
	        WORK_HOME=$(TOP_ORFS) FLOW_VARIANT=base NUM_CORES=$(NUM_CORES) \
	        DONT_USE_CELLS='$(SYNTH_DONT_USE)' $(TOP_ORFS_RESULTS)/1_2_yosys.v 2>&1 | tee $(TOP)/logs/1_synth.log && \
	    cp $(TOP_ORFS_RESULTS)/1_2_yosys.v $(TOP)/1_synth.v && \
	    cp $(TOP_ORFS)/reports/asap7/ciu_top/base/synth_stat.txt $(TOP)/reports/1_synth_stat.txt)

top-floorplan: top-synth $(TOP_TILE_DEP)
	$(call run_stage,$(TOP)/2_floorplan.stamp,$(TOP)/1_synth.v $(TILE_VIEWS) flow/scripts/top_floorplan.tcl flow/scripts/top_straps.tcl $(TOP_STAGE_SCRIPTS),\
	    NETLIST=$(TOP)/1_synth.v TILE_LEF=$(TILE_VIEWS_DIR)/ciu_tile.lef OUTPUT=$(TOP)/2_floorplan.odb \
	    EXTRA_LIBS='$(TOP_EXTRA_LIBS)' \
	    $(OPENROAD) flow/scripts/top_floorplan.tcl 2>&1 | tee $(TOP)/logs/2_floorplan.log)

top-pdn: top-floorplan
	$(call run_stage,$(TOP)/3_pdn.stamp,$(TOP)/2_floorplan.odb flow/scripts/top_pdn.tcl flow/scripts/top_straps.tcl $(TOP_STAGE_SCRIPTS),\
	    INPUT=$(TOP)/2_floorplan.odb OUTPUT=$(TOP)/3_pdn.odb \
	    $(OPENROAD) flow/scripts/top_pdn.tcl 2>&1 | tee $(TOP)/logs/3_pdn.log)

top-place: top-pdn
	$(call run_stage,$(TOP)/4_place.stamp,$(TOP)/3_pdn.odb flow/scripts/top_place.tcl flow/scripts/place.tcl $(TOP_STAGE_SCRIPTS) $(TOP_SDC),\
	    LEVEL=top INPUT=$(TOP)/3_pdn.odb SDC=constraints/ciu_top.func.sdc OUTPUT=$(TOP)/4_place.odb REPORTS=$(TOP)/reports \
	    EXTRA_LIBS='$(TOP_EXTRA_LIBS)' \
	    $(OPENROAD) flow/scripts/top_place.tcl 2>&1 | tee $(TOP)/logs/4_place.log)
	$(call check_sdc_log,$(TOP)/logs/4_place.log)

# Top stages after placement, with both corners of the SRAMs and tiles
TOP_ROUTE_SCRIPTS := $(TOP_STAGE_SCRIPTS) flow/scripts/figures.tcl flow/scripts/route_common.tcl
TILE_TIMING_VIEWS := $(TILE_VIEWS_DIR)/ciu_tile_slow.lib $(TILE_VIEWS_DIR)/ciu_tile_fast.lib \
    $(TILE_VIEWS_DIR)/ciu_tile_slow.latency $(TILE_VIEWS_DIR)/ciu_tile_fast.latency
SRAM_LIBS := $(PLATFORM_LIB)/fakeram7_64x256.lib $(PLATFORM_LIB)/fakeram_256x64.lib
TOP_LIBS_ENV := SRAM_LIBS='$(SRAM_LIBS)' TILE_VIEWS=$(TILE_VIEWS_DIR)
SRAM_LEFS := $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef

# The two-corner stages leave out the paths between clk and aclk
# (exclude_mixed_corner_crossings in libraries.tcl). Each stage from the
# tree on therefore times its database again with one corner loaded at a
# time, and appends those figures to its log ($(1) stage, $(2) parasitics).
TOP_CORNER_ENV := SDC=constraints/ciu_top.func.sdc REPORTS=$(TOP)/reports $(TOP_LIBS_ENV)
top_corner_figures = for role in slow fast; do ROLE=$$role STAGE=$(1) INPUT=$(TOP)/$(1).odb PARASITICS=$(2) $(TOP_CORNER_ENV) \
    $(OPENROAD) flow/scripts/top_corner.tcl 2>&1 | tee -a $(TOP)/logs/$(1).log || exit 1; done

top-cts: top-place $(TOP_TILE_DEP)
	$(call run_stage,$(TOP)/5_cts.stamp,$(TOP)/4_place.odb flow/scripts/top_cts.tcl flow/scripts/top_corner.tcl $(TOP_ROUTE_SCRIPTS) $(TOP_SDC) $(TILE_TIMING_VIEWS),\
	    INPUT=$(TOP)/4_place.odb SDC=constraints/ciu_top.func.sdc OUTPUT=$(TOP)/5_cts.odb REPORTS=$(TOP)/reports $(TOP_LIBS_ENV) \
	    $(OPENROAD) flow/scripts/top_cts.tcl 2>&1 | tee $(TOP)/logs/5_cts.log && \
	    $(call top_corner_figures,5_cts,placement))
	$(call check_sdc_log,$(TOP)/logs/5_cts.log)

# Buffers for the input ports under case analysis (see tile-ports)
top-ports: top-cts
	$(call run_stage,$(TOP)/5_ports.stamp,$(TOP)/5_cts.odb flow/scripts/port_buffers.tcl $(TOP_STAGE_SCRIPTS) $(TOP_SDC) $(TILE_TIMING_VIEWS),\
	    LEVEL=top INPUT=$(TOP)/5_cts.odb SDC=constraints/ciu_top.func.sdc OUTPUT=$(TOP)/5_ports.odb $(TOP_LIBS_ENV) \
	    $(OPENROAD) flow/scripts/port_buffers.tcl 2>&1 | tee $(TOP)/logs/5_ports.log)

top-grt: top-ports
	$(call run_stage,$(TOP)/6_grt.stamp,$(TOP)/5_ports.odb flow/scripts/top_grt.tcl flow/scripts/top_corner.tcl $(TOP_ROUTE_SCRIPTS) $(TOP_SDC) $(TILE_TIMING_VIEWS),\
	    INPUT=$(TOP)/5_ports.odb SDC=constraints/ciu_top.func.sdc OUTPUT=$(TOP)/6_grt.odb REPORTS=$(TOP)/reports $(TOP_LIBS_ENV) \
	    $(OPENROAD) flow/scripts/top_grt.tcl 2>&1 | tee $(TOP)/logs/6_grt.log && \
	    $(call top_corner_figures,6_grt,global_routing))
	$(call check_sdc_log,$(TOP)/logs/6_grt.log)

# Hold on the global routes: delay chains at the input ports, then every
# other endpoint, from the database that the global route stage writes
top-hold: top-grt
	$(call run_stage,$(TOP)/6_hold.stamp,$(TOP)/6_grt.odb flow/scripts/top_hold.tcl flow/scripts/port_hold.tcl flow/scripts/hold_mend.tcl flow/scripts/top_corner.tcl $(TOP_ROUTE_SCRIPTS) $(TOP_SDC) $(TILE_TIMING_VIEWS),\
	    HOLD_STEP=ports INPUT=$(TOP)/6_grt.odb SDC=constraints/ciu_top.func.sdc OUTPUT=$(TOP)/6_hold_ports.odb REPORTS=$(TOP)/reports $(TOP_LIBS_ENV) \
	    $(OPENROAD) flow/scripts/top_hold.tcl 2>&1 | tee $(TOP)/logs/6_hold_ports.log && \
	    HOLD_STEP=repair INPUT=$(TOP)/6_hold_ports.odb SDC=constraints/ciu_top.func.sdc OUTPUT=$(TOP)/6_hold.odb REPORTS=$(TOP)/reports $(TOP_LIBS_ENV) \
	    $(OPENROAD) flow/scripts/top_hold.tcl 2>&1 | tee $(TOP)/logs/6_hold.log && \
	    $(call top_corner_figures,6_hold,global_routing))
	$(call check_sdc_log,$(TOP)/logs/6_hold_ports.log)
	$(call check_sdc_log,$(TOP)/logs/6_hold.log)

# The paths between clk and aclk, repaired on the global routes with one
# corner loaded at a time (top_corner.tcl): hold at FF, keeping a setup
# margin for SS, then setup and hold at SS, keeping the FF hold buffers,
# then FF timed again on the result
top-cross: top-hold
	$(call run_stage,$(TOP)/6_cross.stamp,$(TOP)/6_hold.odb flow/scripts/top_corner.tcl flow/scripts/hold_mend.tcl $(TOP_ROUTE_SCRIPTS) $(TOP_SDC) $(TILE_TIMING_VIEWS),\
	    ROLE=fast REPAIR=hold STAGE=6_cross INPUT=$(TOP)/6_hold.odb OUTPUT=$(TOP)/6_cross_fast.odb $(TOP_CORNER_ENV) \
	    $(OPENROAD) flow/scripts/top_corner.tcl 2>&1 | tee $(TOP)/logs/6_cross_fast.log && \
	    ROLE=slow REPAIR=setup_hold STAGE=6_cross INPUT=$(TOP)/6_cross_fast.odb OUTPUT=$(TOP)/6_cross.odb $(TOP_CORNER_ENV) \
	    $(OPENROAD) flow/scripts/top_corner.tcl 2>&1 | tee $(TOP)/logs/6_cross.log && \
	    ROLE=fast STAGE=6_cross INPUT=$(TOP)/6_cross.odb $(TOP_CORNER_ENV) \
	    $(OPENROAD) flow/scripts/top_corner.tcl 2>&1 | tee -a $(TOP)/logs/6_cross.log)
	$(call check_sdc_log,$(TOP)/logs/6_cross_fast.log)
	$(call check_sdc_log,$(TOP)/logs/6_cross.log)

# The router sets its own thread count (top_route_threads). The route runs
# in one call: a second call on a partial database redid pin access, which
# left 1,054 markers at the pins and stopped on a pin without access
# (DRT-1231, run tile-8).
top-route: top-cross
	$(call run_stage,$(TOP)/6_route.stamp,$(TOP)/6_cross.odb flow/scripts/top_route.tcl flow/scripts/route_common.tcl $(TOP_STAGE_SCRIPTS),\
	    INPUT=$(TOP)/6_cross.odb OUTPUT=$(TOP)/6_route.odb REPORTS=$(TOP)/reports \
	    $(OPENROAD) flow/scripts/top_route.tcl 2>&1 | tee $(TOP)/logs/6_route.log)

# ECO on the routed top: slew, capacitance, setup and hold repaired on the
# extracted wires with both corners loaded, then the changed nets' global
# route (top_eco.tcl), and the detailed route on the guides (eco_route.tcl)
top-eco-grt: top-route
	$(call run_stage,$(TOP)/6_eco_grt.stamp,$(TOP)/6_route.odb flow/scripts/top_eco.tcl $(TOP_STAGE_SCRIPTS) $(TOP_SDC) $(TILE_TIMING_VIEWS),\
	    mkdir -p $(TOP)/reports/6_eco && \
	    INPUT=$(TOP)/6_route.odb SDC=constraints/ciu_top.func.sdc OUTPUT=$(TOP)/6_eco_grt.odb \
	    REPORTS=$(TOP)/reports/6_eco $(TOP_LIBS_ENV) $(OPENROAD) flow/scripts/top_eco.tcl 2>&1 | tee $(TOP)/logs/6_eco_grt.log)
	$(call check_sdc_log,$(TOP)/logs/6_eco_grt.log)

# TOP_ECO_REROUTE: all takes every signal wire off and routes again on the
# guides, changed the nets of new, resized and moved cells alone
TOP_ECO_REROUTE ?= all
top-eco: top-eco-grt
	$(call run_stage,$(TOP)/6_eco.stamp,$(TOP)/6_eco_grt.odb flow/scripts/eco_route.tcl flow/scripts/route_common.tcl $(TOP_STAGE_SCRIPTS),\
	    LEVEL=top ECO_REROUTE=$(TOP_ECO_REROUTE) INPUT=$(TOP)/6_eco_grt.odb OUTPUT=$(TOP)/6_eco.odb REPORTS=$(TOP)/reports/6_eco \
	    $(OPENROAD) flow/scripts/eco_route.tcl 2>&1 | tee $(TOP)/logs/6_eco.log)

# Second ECO round on the routed top, one corner a session (FF, then SS on
# the FF session's database), and one detailed route on the guides
# (top_eco_corner.tcl, eco_route.tcl)
TOP_ECO2_SCRIPTS := flow/scripts/top_eco_corner.tcl flow/scripts/figures.tcl flow/scripts/hold_mend.tcl $(TOP_STAGE_SCRIPTS) $(TOP_SDC) $(TILE_TIMING_VIEWS)
top-eco2-grt: top-eco
	$(call run_stage,$(TOP)/6_eco2_grt.stamp,$(TOP)/6_eco.odb $(TOP_ECO2_SCRIPTS),\
	    mkdir -p $(TOP)/reports/6_eco2 && \
	    ROLE=fast INPUT=$(TOP)/6_eco.odb SDC=constraints/ciu_top.func.sdc OUTPUT=$(TOP)/6_eco2_fast.odb \
	    REPORTS=$(TOP)/reports/6_eco2 $(TOP_LIBS_ENV) $(OPENROAD) flow/scripts/top_eco_corner.tcl 2>&1 | tee $(TOP)/logs/6_eco2_fast.log && \
	    ROLE=slow INPUT=$(TOP)/6_eco2_fast.odb SDC=constraints/ciu_top.func.sdc OUTPUT=$(TOP)/6_eco2_grt.odb \
	    REPORTS=$(TOP)/reports/6_eco2 $(TOP_LIBS_ENV) $(OPENROAD) flow/scripts/top_eco_corner.tcl 2>&1 | tee $(TOP)/logs/6_eco2_slow.log)
	$(call check_sdc_log,$(TOP)/logs/6_eco2_fast.log)
	$(call check_sdc_log,$(TOP)/logs/6_eco2_slow.log)

top-eco2: top-eco2-grt
	$(call run_stage,$(TOP)/6_eco2.stamp,$(TOP)/6_eco2_grt.odb flow/scripts/eco_route.tcl flow/scripts/route_common.tcl $(TOP_STAGE_SCRIPTS),\
	    LEVEL=top ECO_REROUTE=all INPUT=$(TOP)/6_eco2_grt.odb OUTPUT=$(TOP)/6_eco2.odb REPORTS=$(TOP)/reports/6_eco2 \
	    $(OPENROAD) flow/scripts/eco_route.tcl 2>&1 | tee $(TOP)/logs/6_eco2.log)

# Third ECO round on the routed top, one corner a session (FF, then SS on
# the FF session's database), with the resizer sizing on the extracted
# wires, and one detailed route on the guides (top_eco_extracted.tcl,
# eco_route.tcl)
TOP_ECO3_SCRIPTS := flow/scripts/top_eco_extracted.tcl flow/scripts/figures.tcl flow/scripts/hold_mend.tcl $(TOP_STAGE_SCRIPTS) $(TOP_SDC) $(TILE_TIMING_VIEWS)
top-eco3-grt: top-eco2
	$(call run_stage,$(TOP)/6_eco3_grt.stamp,$(TOP)/6_eco2.odb $(TOP_ECO3_SCRIPTS),\
	    mkdir -p $(TOP)/reports/6_eco3 && \
	    ROLE=fast INPUT=$(TOP)/6_eco2.odb SDC=constraints/ciu_top.func.sdc OUTPUT=$(TOP)/6_eco3_fast.odb \
	    REPORTS=$(TOP)/reports/6_eco3 $(TOP_LIBS_ENV) $(OPENROAD) flow/scripts/top_eco_extracted.tcl 2>&1 | tee $(TOP)/logs/6_eco3_fast.log && \
	    ROLE=slow INPUT=$(TOP)/6_eco3_fast.odb SDC=constraints/ciu_top.func.sdc OUTPUT=$(TOP)/6_eco3_grt.odb \
	    REPORTS=$(TOP)/reports/6_eco3 $(TOP_LIBS_ENV) $(OPENROAD) flow/scripts/top_eco_extracted.tcl 2>&1 | tee $(TOP)/logs/6_eco3_slow.log)
	$(call check_sdc_log,$(TOP)/logs/6_eco3_fast.log)
	$(call check_sdc_log,$(TOP)/logs/6_eco3_slow.log)

# Join the first rail past each SRAM's halo to the M5 straps, on the ECO's
# database before its full route (top_rail_vias.tcl)
top-rail-vias: top-eco3-grt
	$(call run_stage,$(TOP)/6_eco3_rails.stamp,$(TOP)/6_eco3_grt.odb flow/scripts/top_rail_vias.tcl $(TOP_STAGE_SCRIPTS),\
	    INPUT=$(TOP)/6_eco3_grt.odb OUTPUT=$(TOP)/6_eco3_rails.odb \
	    $(OPENROAD) flow/scripts/top_rail_vias.tcl 2>&1 | tee $(TOP)/logs/6_eco3_rails.log)

top-eco3: top-rail-vias
	$(call run_stage,$(TOP)/6_eco3.stamp,$(TOP)/6_eco3_rails.odb flow/scripts/eco_route.tcl flow/scripts/route_common.tcl $(TOP_STAGE_SCRIPTS),\
	    LEVEL=top ECO_REROUTE=all INPUT=$(TOP)/6_eco3_rails.odb OUTPUT=$(TOP)/6_eco3.odb REPORTS=$(TOP)/reports/6_eco3 \
	    $(OPENROAD) flow/scripts/eco_route.tcl 2>&1 | tee $(TOP)/logs/6_eco3.log)

# The M8 and M9 mesh on a 5 um pitch, on the last ECO round's routed
# database (TOP_MESH_FROM: eco3, eco2 or eco); the route uses no layer above
# M7 (top_mesh.tcl)
TOP_MESH_FROM ?= eco3
top-mesh: top-$(TOP_MESH_FROM)
	$(call run_stage,$(TOP)/6_mesh.stamp,$(TOP)/6_$(TOP_MESH_FROM).odb flow/scripts/top_mesh.tcl $(TOP_STAGE_SCRIPTS),\
	    INPUT=$(TOP)/6_$(TOP_MESH_FROM).odb OUTPUT=$(TOP)/6_mesh.odb \
	    $(OPENROAD) flow/scripts/top_mesh.tcl 2>&1 | tee $(TOP)/logs/6_mesh.log)

# The final stage takes the routed top's ECO database with its mesh, or
# with TOP_FINAL_FROM=eco the ECO's, or route the first route's
TOP_FINAL_FROM ?= mesh
top-final: top-$(TOP_FINAL_FROM)
	$(call run_stage,$(TOP)/6_final.stamp,$(TOP)/6_$(TOP_FINAL_FROM).odb flow/scripts/final.tcl $(TOP_STAGE_SCRIPTS),\
	    INPUT=$(TOP)/6_$(TOP_FINAL_FROM).odb FINAL=$(TOP)/6_final \
	    $(OPENROAD) flow/scripts/final.tcl 2>&1 | tee $(TOP)/logs/6_final.log)

# The SRAMs are black boxes in the GDS, as their kit gives no layout
top-gds: top-final tile-gds
	$(call run_stage,$(TOP)/6_gds.stamp,$(TOP)/6_final.def $(TILE)/6_final.gds $(TILE_VIEWS_DIR)/ciu_tile.lef flow/scripts/gds.py,\
	    TOP=ciu_top DEF=$(TOP)/6_final.def GDS=$(TOP)/6_final.gds MACRO_LEFS='$(TILE_VIEWS_DIR)/ciu_tile.lef $(SRAM_LEFS)' \
	    MACRO_GDS=$(TILE)/6_final.gds BLACK_BOXES='fakeram7_64x256 fakeram_256x64' \
	    klayout -b -r flow/scripts/gds.py 2>&1 | tee $(TOP)/logs/6_gds.log)

# Bump sources for the top's IR drop, written into signoff/ from the final
# grid
top-power-sources: top-final
	INPUT=$(TOP)/6_final.odb OUTPUT=signoff/ciu_top.power.toml $(OPENROAD) scripts/power_sources.tcl 2>&1 | tee $(TOP)/logs/power_sources.log

# The committed bump sources must be those of the routed top's grid and die
check-power-sources:
	CHECK=1 INPUT=$(TOP)/6_final.odb OUTPUT=signoff/ciu_top.power.toml $(OPENROAD) scripts/power_sources.tcl 2>&1 | tee $(TOP)/logs/power_sources_check.log

top-route-estimate: top-place
	LEVEL=top INPUT=$(TOP)/4_place.odb SDC=constraints/ciu_top.func.sdc REPORTS=$(TOP)/reports \
	    EXTRA_LIBS='$(TOP_EXTRA_LIBS)' \
	    $(OPENROAD) flow/scripts/route_estimate.tcl 2>&1 | tee $(TOP)/logs/route_estimate.log

top-picture: top-place
	INPUT=$(TOP)/4_place.odb IMAGE=doc/figures/ciu_top_placed.png XDG_RUNTIME_DIR=$(TMPDIR) \
	    QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/scripts/picture.tcl 2>&1 | tee $(TOP)/logs/picture.log

# The strip's centre, from column 1's stack SRAMs to column 2's even stack
# SRAM, with the pin gap
top-picture-strip: top-place
	INPUT=$(TOP)/4_place.odb IMAGE=doc/figures/ciu_top_strip.png AREA='200 0 380 90' WIDTH=700 XDG_RUNTIME_DIR=$(TMPDIR) \
	    QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/scripts/picture.tcl 2>&1 | tee $(TOP)/logs/picture_strip.log

# The same part of the routed top
top-picture-strip-routed: top-final
	INPUT=$(TOP)/6_final.odb IMAGE=doc/figures/ciu_top_strip_routed.png AREA='200 0 380 90' WIDTH=700 XDG_RUNTIME_DIR=$(TMPDIR) \
	    QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/scripts/picture.tcl 2>&1 | tee $(TOP)/logs/picture_strip_routed.log

# Checks

.PHONY: ci-flow check-floorplan check-floorplan-top

# The tile through global placement and legalization, without timing
# repair, then the floorplan check on that database
ci-flow: tile-pdn
	$(call run_stage,$(TILE)/ci/4_place.stamp,$(TILE)/3_pdn.odb flow/scripts/place.tcl $(STAGE_SCRIPTS) $(TILE_SDC),\
	    mkdir -p $(TILE)/ci && \
	    LEVEL=tile PLACE_MODE=ci INPUT=$(TILE)/3_pdn.odb SDC=constraints/ciu_tile.func.sdc OUTPUT=$(TILE)/ci/4_place.odb REPORTS=$(TILE)/ci \
	    $(OPENROAD) flow/scripts/place.tcl 2>&1 | tee $(TILE)/logs/ci_place.log)
	$(call check_sdc_log,$(TILE)/logs/ci_place.log)
	LEVEL=tile INPUT=$(TILE)/ci/4_place.odb $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(TILE)/logs/ci_check_floorplan.log

check-floorplan: tile-place
	LEVEL=tile INPUT=$(TILE)/4_place.odb $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(TILE)/logs/check_floorplan.log

check-floorplan-top: top-place
	LEVEL=top INPUT=$(TOP)/4_place.odb $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(TOP)/logs/check_floorplan.log

# Own sign-off scripts

-include flow/checks.mk flow/checks_layout.mk flow/handoff.mk

# Abstract views of the top, one corner a session, for the GPU's
# integration: LEF, Liberty for each corner and the netlist
top-views: top-final
	$(call run_stage,$(TOP)/views.stamp,$(TOP)/6_final.odb $(TOP)/6_final.SS.spef flow/scripts/views.tcl $(TOP_STAGE_SCRIPTS) $(TOP_SDC) $(TILE_TIMING_VIEWS),\
	    mkdir -p $(TOP)/views && \
	    cp $(TOP)/6_final.v $(TOP)/views/ciu_top.v && \
	    for view in SS:slow TT:typical FF:fast; do \
	        DESIGN=ciu_top CORNER=$${view%:*} ROLE=$${view#*:} INPUT=$(TOP)/6_final.odb SPEF=$(TOP)/6_final.$${view%:*}.spef \
	        SDC=constraints/ciu_top.func.sdc VIEWS=$(TOP)/views $(TOP_LIBS_ENV) \
	        $(OPENROAD) flow/scripts/views.tcl 2>&1 | tee $(TOP)/logs/views_$${view#*:}.log || exit 1; \
	    done)

# Whole sign-off: every level to GDS, signoff and the own scripts
.PHONY: signoff
signoff:
	bash scripts/signoff_all.sh


# Tests

.PHONY: test
test:
	bash scripts/run_tests.sh
