# dfe_tile on ASAP7, read by the ORFS makefile from the project root

export DESIGN_NAME = dfe_tile
export DESIGN_NICKNAME = dfe_tile
export PLATFORM = asap7

TILE_FLOW = flow/dfe_tile
COMMON_FLOW = flow/common

# sources
ifneq ($(wildcard designs/dfe_tile.json),)
export VERILOG_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/dfe_tile.json"))["files"]))')
else
export VERILOG_FILES = rtl/dfe_pkg.sv rtl/dfe_clock_gate.sv $(sort $(wildcard rtl/dfe_tile*.sv))
endif
export SDC_FILE = constraints/dfe_tile_func.sdc
ifneq ($(FF_TAPS),)
export VERILOG_TOP_PARAMS = FF_TAPS $(FF_TAPS)
endif

# synthesis, mapped at the slow corner
# The first Vt named gives the flops and the clock buffers. With the stock adder
# map the full adders become FAx1 cells, which are slow at SS, so ABC maps them.
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export SYNTH_CANONICALIZE_TCL = $(COMMON_FLOW)/clock_gate.tcl

# timing repair at both corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# floorplan: scan swap and outline, grid to M6
export PRE_FLOORPLAN_TCL = $(TILE_FLOW)/floorplan.tcl
export PDN_TCL = $(TILE_FLOW)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# placement: pins and scan chains after the first pass, spare cells before the
# second, supplies after each step
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TILE_FLOW)/pins_and_chains.tcl
export PRE_GLOBAL_PLACE_TCL = $(COMMON_FLOW)/spare_cells.tcl
export POST_GLOBAL_PLACE_TCL = $(COMMON_FLOW)/global_connect.tcl
export POST_RESIZE_TCL = $(COMMON_FLOW)/global_connect.tcl
export POST_DETAIL_PLACE_TCL = $(COMMON_FLOW)/global_connect.tcl

# The placer counts 63% with its allowance for pin area, so the density target
# sits just above that.
export PLACE_DENSITY = 0.65

# clock tree from the root gate, on LVT buffers to keep insertion under the
# 250 ps share, with repair against the built tree in the hook
export PRE_CTS_TCL = $(COMMON_FLOW)/pre_cts.tcl
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(COMMON_FLOW)/post_cts.tcl
export FLOW_SDC = $(SDC_FILE)

# Flat timing read hold inside a block 4 to 6 ps worse than the block alone,
# so hold is repaired to 10 ps.
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 10

# typical corner, read only by the report of clock pin slew
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES)
