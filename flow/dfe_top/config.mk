# dfe_top: eight hardened tiles around the memory spine

export DESIGN_NAME = dfe_top
export DESIGN_NICKNAME = dfe_top
export PLATFORM = asap7

TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(TOP_FLOW_DIR)/../..)

# tile views, written by the tile flow
TILE_RESULTS ?= $(PROJECT_DIR)/build/dfe_tile/results/asap7/dfe_tile/base
export TILE_LEF ?= $(TILE_RESULTS)/dfe_tile.lef
TILE_LIB_SLOW ?= $(TILE_RESULTS)/dfe_tile_slow.lib
TILE_LIB_FAST ?= $(TILE_RESULTS)/dfe_tile_fast.lib

MEMORIES = fakeregfile_128x64 fakeram_256x128 fakeram7_64x28
MEMORY_LIBS = $(foreach name,$(MEMORIES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
export ADDITIONAL_LEFS = $(TILE_LEF) $(foreach name,$(MEMORIES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(TILE_LIB_SLOW) $(MEMORY_LIBS)
export ADDITIONAL_GDS = $(TILE_RESULTS)/6_final.gds
export GDS_ALLOW_EMPTY = fake.*

# synthesis, at the slow corner; dfe_tile and the memories are black boxes from their
# Liberty, so the tile's RTL stays out
export VERILOG_FILES ?= $(PROJECT_DIR)/rtl/dfe_pkg.sv \
  $(filter-out $(PROJECT_DIR)/rtl/dfe_pkg.sv $(PROJECT_DIR)/rtl/dfe_tile%,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
export SDC_FILE ?= $(PROJECT_DIR)/constraints/dfe_top_func.sdc
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export SYNTH_CANONICALIZE_TCL = $(PROJECT_DIR)/flow/common/clock_gate.tcl

# timing repair at both corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TILE_LIB_SLOW) $(MEMORY_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TILE_LIB_FAST) $(MEMORY_LIBS)

# floorplan: the die follows from the tile outline
ifneq ($(wildcard $(TILE_LEF)),)
export DIE_AREA := $(shell tclsh $(TOP_FLOW_DIR)/outline.tcl $(TILE_LEF))
export CORE_AREA := $(DIE_AREA)
endif
export PRE_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/common/scan_swap.tcl
export FOOTPRINT_TCL = $(TOP_FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/floorplan.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW_DIR)/m7_reserve.tcl
export LAYER_PARASITICS_FILE = $(TOP_FLOW_DIR)/layer_rc.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export FASTROUTE_TCL = $(TOP_FLOW_DIR)/fastroute.tcl

# placement
# The placer's routability mode reads the tiles' blocked M1 to M6 as congestion that
# moving cells cannot relieve, inflates cells for minutes and reverts. Global routing
# overflow at placement came out lower without it.
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/post_place.tcl
# Spare cells go in after the chains are stitched, because the chain script takes every
# scan flop and traces its clock to a port.
export PRE_RESIZE_TCL = $(PROJECT_DIR)/flow/common/spare_cells.tcl
export POST_RESIZE_TCL = $(PROJECT_DIR)/flow/common/global_connect.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/common/global_connect.tcl

# Clock tree from the south pin, with the tiles balanced on their Liberty insertion delay.
# The memory clock pins are taken off before the tree is built and hung on the register
# tree afterwards, so that the tree builder does not give them a macro tree of their own.
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/pre_cts.tcl
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW_DIR)/post_cts.tcl
export FLOW_SDC = $(SDC_FILE)
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 10

# The kit's hold buffers, smallest first. DONT_USE_CELLS bars every *xp* cell, and the
# hold repair after the tree and the input row port buffers may use these four.
export HOLD_CELLS = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R

# Global route: the hook repairs in place of the flow, with the hold buffers for hold
# only, and moves buffers that legalization put off their nets' paths back onto them
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/post_grt.tcl

# The stage reports are not read, and skipping them saves about half a minute a stage.
export SKIP_REPORT_METRICS = 1
