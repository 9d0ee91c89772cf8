# Latacunga-DFE build

SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
NUM_CORES ?= 6

ifeq ($(FLOW_HOME),)
$(error FLOW_HOME must point at the ORFS flow directory)
endif

# ----------------------------------------------------------------------------
# dfe_tile
# ----------------------------------------------------------------------------

TILE_VARIANT ?= base
TILE_WORK = build/dfe_tile
TILE_RESULTS = $(TILE_WORK)/results/asap7/dfe_tile/$(TILE_VARIANT)

# The platform overwrites DONT_USE_CELLS, so the tile's list is given here. It
# adds DFFHQx4, which has no scan twin, and leaves out the platform's ICG* so
# that the root clock gate can be sized.
TILE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_ASAP7_75t_*

TILE_ORFS = $(MAKE) --no-print-directory --file=$(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/dfe_tile/config.mk WORK_HOME=$(TILE_WORK) FLOW_VARIANT=$(TILE_VARIANT) \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(TILE_DONT_USE)'

.PHONY: tile-synth tile-floorplan tile-place-gp tile-place tile-cts tile-grt tile-route tile-final tile-report \
	tile-views tile-handoff tile-picture tile-check tile-ci

# Stages rerun when the project's own scripts for them change, which the ORFS
# makefile does not track.
TILE_RTL = rtl/dfe_pkg.sv rtl/dfe_clock_gate.sv $(wildcard rtl/dfe_tile*.sv designs/dfe_tile.json)

$(TILE_RESULTS)/1_synth.odb: $(TILE_RTL) constraints/dfe_tile_func.sdc flow/dfe_tile/config.mk \
		flow/common/clock_gate.tcl flow/common/clock_gate_map.v
	$(TILE_ORFS) clean_synth
	$(TILE_ORFS) synth

$(TILE_RESULTS)/2_floorplan.odb: $(TILE_RESULTS)/1_synth.odb \
		flow/dfe_tile/floorplan.tcl flow/common/scan_swap.tcl flow/dfe_tile/pdn.tcl
	$(TILE_ORFS) do-floorplan

$(TILE_RESULTS)/3_3_place_gp.odb: $(TILE_RESULTS)/2_floorplan.odb \
		flow/dfe_tile/pins_and_chains.tcl flow/common/scan_stitch.tcl flow/common/spare_cells.tcl
	$(TILE_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

tile-synth: $(TILE_RESULTS)/1_synth.odb

tile-floorplan: $(TILE_RESULTS)/2_floorplan.odb

tile-place-gp: $(TILE_RESULTS)/3_3_place_gp.odb

$(TILE_RESULTS)/3_place.odb: $(TILE_RESULTS)/3_3_place_gp.odb
	$(TILE_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

tile-place: $(TILE_RESULTS)/3_place.odb

$(TILE_RESULTS)/4_cts.odb: $(TILE_RESULTS)/3_place.odb flow/common/pre_cts.tcl flow/common/clock_wires.tcl \
		flow/common/post_cts.tcl
	$(TILE_ORFS) do-cts

tile-cts: $(TILE_RESULTS)/4_cts.odb

$(TILE_RESULTS)/5_1_grt.odb: $(TILE_RESULTS)/4_cts.odb
	$(TILE_ORFS) do-5_1_grt

$(TILE_RESULTS)/5_route.odb: $(TILE_RESULTS)/5_1_grt.odb
	$(TILE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(TILE_RESULTS)/6_final.odb: $(TILE_RESULTS)/5_route.odb
	$(TILE_ORFS) do-finish

$(TILE_RESULTS)/6_final.gds: $(TILE_RESULTS)/6_final.odb
	$(TILE_ORFS) do-gds

tile-grt: $(TILE_RESULTS)/5_1_grt.odb

tile-route: $(TILE_RESULTS)/5_route.odb

tile-final: $(TILE_RESULTS)/6_final.gds

# Setup and hold at each corner, and clock pin slew at the typical one, on the
# final database and its SPEF.
tile-report: $(TILE_RESULTS)/6_final.odb
	for corner in slow fast typical; do \
	  $(TILE_ORFS) run RUN_SCRIPT=flow/common/report_corner.tcl RUN_LOG_NAME_STEM=report_$$corner \
	    CORNERS=$$corner REPORT_DB=$< REPORT_SPEF=$(TILE_RESULTS)/6_final.spef; \
	done

# Liberty for each corner in a session of its own, and the abstract, from the
# database named by TILE_VIEW_SOURCE. The top's section names these files. The clock
# port gets the edge that a buffer beside the pin gives at SS (the specification's
# clock edges).
CLOCK_PIN_EDGE = 15
# Each data input of a view is timed at the bound of its edge range that is worse for the
# view's check, and carries the upper bound as max_transition (the specification's
# interface budgets): the slow and typical views at PIN_EDGE_LIMIT, the fast one ideal.
PIN_EDGE_LIMIT = 200
VIEW_EDGE = VIEW_PIN_SLEW_LIMIT=$(PIN_EDGE_LIMIT) VIEW_INPUT_TRANSITION=$$(test $$corner = fast && echo 0 || echo $(PIN_EDGE_LIMIT))
TILE_VIEW_SOURCE ?= 6_final
TILE_VIEW_CLOCKS = $(if $(filter 3_%,$(TILE_VIEW_SOURCE)),ideal,propagated)
TILE_VIEW_SPEF = $(if $(filter 6_final,$(TILE_VIEW_SOURCE)),$(TILE_RESULTS)/6_final.spef)

tile-views: $(TILE_RESULTS)/$(TILE_VIEW_SOURCE).odb flow/common/write_views.tcl flow/common/input_budgets.tcl
	lef=$(TILE_RESULTS)/dfe_tile.lef; \
	for corner in slow fast; do \
	  $(TILE_ORFS) run RUN_SCRIPT=flow/common/write_views.tcl VIEW_CLOCK_TRANSITION=$(CLOCK_PIN_EDGE) $(VIEW_EDGE) RUN_LOG_NAME_STEM=views_$$corner \
	    VIEW_HOLD_FLOOR=$$(test $$corner = fast && echo 1 || echo 0) \
	    CORNERS=$$corner VIEW_DB=$< VIEW_SDC=constraints/dfe_tile_func.sdc VIEW_CLOCKS=$(TILE_VIEW_CLOCKS) \
	    VIEW_SPEF=$(TILE_VIEW_SPEF) VIEW_DIR=$(TILE_RESULTS) VIEW_LEF=$$lef; \
	  lef=; \
	done

# GDS, netlist (6_final.v) and SPEF (6_final.spef) come with the final stage.
tile-handoff: tile-final
	$(MAKE) --no-print-directory tile-views TILE_VIEW_SOURCE=6_final

# Routed layout for runs/, cut to 32 colours to keep the committed file small.
tile-picture: $(TILE_RESULTS)/6_final.odb
	QT_QPA_PLATFORM=offscreen PICTURE_DB=$< PICTURE=$(TILE_WORK)/dfe_tile_route.png \
	  openroad -gui -no_splash flow/dfe_tile/picture.tcl
	convert $(TILE_WORK)/dfe_tile_route.png -colors 32 PNG8:runs/dfe_tile_route.png

# Constraints in both modes, then legality and supplies, on the placed tile.
tile-check: $(TILE_RESULTS)/3_3_place_gp.odb
	for mode in func shift; do \
	  $(TILE_ORFS) run RUN_SCRIPT=flow/common/check_constraints.tcl RUN_LOG_NAME_STEM=check_$$mode \
	    CHECK_DB=$< CHECK_SDC=constraints/dfe_tile_$$mode.sdc; \
	done
	$(TILE_ORFS) run RUN_SCRIPT=flow/common/check_layout.tcl RUN_LOG_NAME_STEM=check_layout CHECK_DB=$<

tile-ci: tile-check

# ----------------------------------------------------------------------------
# dfe_top
# ----------------------------------------------------------------------------

TOP_VARIANT ?= base
TOP_CORES ?= 12
TOP_WORK = build/dfe_top
TOP_RESULTS = $(TOP_WORK)/results/asap7/dfe_top/$(TOP_VARIANT)

# The top sees each tile through the tile flow's abstract and timing views, and its
# die follows from the tile outline.
TOP_TILE_VIEWS ?= $(TILE_RESULTS)
TOP_TILE_FILES = $(addprefix $(TOP_TILE_VIEWS)/,dfe_tile.lef dfe_tile_slow.lib dfe_tile_fast.lib)

TOP_ORFS = $(MAKE) --no-print-directory --file=$(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/dfe_top/config.mk WORK_HOME=$(TOP_WORK) FLOW_VARIANT=$(TOP_VARIANT) \
	NUM_CORES=$(TOP_CORES) DONT_USE_CELLS='$(TILE_DONT_USE)' TILE_RESULTS=$(abspath $(TOP_TILE_VIEWS))

.PHONY: top-synth top-floorplan top-place-gp top-place top-cts top-grt top-route top-final top-eco top-report \
	top-tile-snapshot top-tile-typical top-check top-feed-points top-picture top-route-picture top-ci

TOP_RTL = $(filter-out rtl/dfe_tile%,$(wildcard rtl/*.sv))

$(TOP_TILE_FILES):
	@echo "dfe_top: $@ is missing; the tile flow writes it" >&2
	@exit 1

$(TOP_RESULTS)/1_synth.odb: $(TOP_RTL) constraints/dfe_top_func.sdc flow/dfe_top/config.mk \
		flow/common/clock_gate.tcl flow/common/clock_gate_map.v $(TOP_TILE_FILES)
	$(TOP_ORFS) clean_synth
	$(TOP_ORFS) synth

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/1_synth.odb flow/common/scan_swap.tcl \
		flow/dfe_top/outline.tcl flow/dfe_top/pins.tcl flow/dfe_top/floorplan.tcl \
		flow/dfe_top/pdn.tcl flow/dfe_top/m7_reserve.tcl flow/dfe_top/layer_rc.tcl \
		flow/dfe_top/fastroute.tcl
	$(TOP_ORFS) do-floorplan

$(TOP_RESULTS)/3_3_place_gp.odb: $(TOP_RESULTS)/2_floorplan.odb \
		flow/dfe_top/post_place.tcl flow/dfe_top/scan_chains.tcl flow/dfe_top/broadcast.tcl \
		flow/common/scan_stitch.tcl flow/common/global_connect.tcl
	$(TOP_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

top-synth: $(TOP_RESULTS)/1_synth.odb

top-floorplan: $(TOP_RESULTS)/2_floorplan.odb

top-place-gp: $(TOP_RESULTS)/3_3_place_gp.odb

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/3_3_place_gp.odb flow/common/spare_cells.tcl
	$(TOP_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb flow/dfe_top/pre_cts.tcl flow/dfe_top/post_cts.tcl \
		flow/dfe_top/clock_branches.tcl flow/dfe_top/clock_procs.tcl flow/dfe_top/clock_split.tcl flow/common/pre_cts.tcl \
		flow/common/clock_wires.tcl flow/common/post_cts.tcl flow/dfe_top/cts_repair.tcl
	$(TOP_ORFS) do-4_1_cts
	$(TOP_ORFS) run RUN_SCRIPT=flow/dfe_top/cts_repair.tcl RUN_LOG_NAME_STEM=4_2_cts_repair

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb flow/dfe_top/post_grt.tcl
	$(TOP_ORFS) do-5_1_grt

$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_1_grt.odb
	$(TOP_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(TOP_RESULTS)/6_final.odb: $(TOP_RESULTS)/5_route.odb
	$(TOP_ORFS) do-finish

# The tile's GDS is merged in, and the memories stay empty cells.
$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/6_final.odb $(TOP_TILE_VIEWS)/6_final.gds
	$(TOP_ORFS) do-gds

top-place: $(TOP_RESULTS)/3_place.odb

top-cts: $(TOP_RESULTS)/4_cts.odb

top-grt: $(TOP_RESULTS)/5_1_grt.odb

top-route: $(TOP_RESULTS)/5_route.odb

top-final: $(TOP_RESULTS)/6_final.gds

# ECO on the routed top, timed on its extracted parasitics. It writes the routed database
# of the eco variant, which is then finished and streamed as usual. The clock slew session
# (eco_clock.tcl) runs first, routed and extracted again, and the slew and hold repair then
# runs on its database and parasitics. ECO_CLOCK=0 leaves the clock session out, as the
# flow did up to the clean build at ba9be93.
TOP_ECO_VARIANT ?= eco
TOP_ECO_RESULTS = $(TOP_WORK)/results/asap7/dfe_top/$(TOP_ECO_VARIANT)
ECO_CLOCK ?= 1
ifeq ($(ECO_CLOCK),1)
ECO_INPUTS = ECO_DB=$(abspath $(TOP_ECO_RESULTS)/5_3_clock.odb) ECO_SPEF=$(abspath $(TOP_ECO_RESULTS)/5_3_clock.spef) \
  ECO_AFTER_CLOCK=1
ECO_CLOCK_SPEF = $(TOP_ECO_RESULTS)/5_3_clock.spef
else
ECO_INPUTS = ECO_DB=$(abspath $(TOP_RESULTS)/5_route.odb) ECO_SPEF=$(abspath $(TOP_RESULTS)/6_final.spef)
ECO_CLOCK_SPEF =
endif

$(TOP_ECO_RESULTS)/5_3_clock.spef: $(TOP_RESULTS)/6_final.odb flow/dfe_top/eco_clock.tcl flow/dfe_top/clock_procs.tcl \
		flow/dfe_top/split_nodes.tcl
	mkdir -p $(TOP_ECO_RESULTS)
	$(TOP_ORFS) FLOW_VARIANT=$(TOP_ECO_VARIANT) run RUN_SCRIPT=flow/dfe_top/eco_clock.tcl RUN_LOG_NAME_STEM=5_3_eco_clock \
	  ECO_DB=$(abspath $(TOP_RESULTS)/5_route.odb) ECO_SPEF=$(abspath $(TOP_RESULTS)/6_final.spef)

$(TOP_ECO_RESULTS)/5_route.odb: $(TOP_RESULTS)/6_final.odb flow/dfe_top/eco.tcl flow/dfe_top/split_nodes.tcl $(ECO_CLOCK_SPEF)
	mkdir -p $(TOP_ECO_RESULTS)
	cp $(TOP_RESULTS)/5_route.sdc $(TOP_ECO_RESULTS)/5_route.sdc
	$(TOP_ORFS) FLOW_VARIANT=$(TOP_ECO_VARIANT) run RUN_SCRIPT=flow/dfe_top/eco.tcl RUN_LOG_NAME_STEM=5_4_eco $(ECO_INPUTS)

$(TOP_ECO_RESULTS)/6_final.gds: $(TOP_ECO_RESULTS)/5_route.odb
	$(TOP_ORFS) FLOW_VARIANT=$(TOP_ECO_VARIANT) do-finish do-gds

top-eco: $(TOP_ECO_RESULTS)/6_final.gds

# The routed top is built and signed off against a copy of the routed tile's views and of
# the tile's passing sign-off report, so that a later tile run cannot change them under the
# top's layout. Build the top with TOP_TILE_VIEWS=$(TOP_WORK)/tile_views after this.
TILE_SIGNOFF ?= build/signoff_tile_full
top-tile-snapshot: $(TILE_RESULTS)/6_final.gds
	mkdir -p $(TOP_WORK)/tile_views
	cp -p $(addprefix $(TILE_RESULTS)/,dfe_tile.lef dfe_tile_slow.lib dfe_tile_fast.lib \
	  6_final.gds 6_final.odb 6_final.v 6_final.spef 6_final.sdc) $(TOP_WORK)/tile_views/
	cp -p $(TILE_SIGNOFF)/report.json $(TOP_WORK)/tile_views/tile_signoff_report.json

# Sign-off reads every macro at the typical corner too, so the tile gets a typical view
# beside the two that the tile flow writes.
top-tile-typical: $(TOP_TILE_VIEWS)/6_final.odb
	corner=typical; $(TILE_ORFS) WORK_HOME=$(TOP_WORK)/tile_typical run RUN_SCRIPT=flow/common/write_views.tcl VIEW_CLOCK_TRANSITION=$(CLOCK_PIN_EDGE) $(VIEW_EDGE) \
	  RUN_LOG_NAME_STEM=views_typical CORNERS=typical VIEW_DB=$< VIEW_SDC=constraints/dfe_tile_func.sdc \
	  VIEW_CLOCKS=propagated VIEW_SPEF=$(TOP_TILE_VIEWS)/6_final.spef VIEW_DIR=$(TOP_TILE_VIEWS)

# setup and hold at each corner on the final database and its SPEF
top-report: $(TOP_RESULTS)/6_final.odb
	for corner in slow fast; do \
	  $(TOP_ORFS) run RUN_SCRIPT=flow/common/report_corner.tcl RUN_LOG_NAME_STEM=report_$$corner \
	    CORNERS=$$corner REPORT_DB=$< REPORT_SPEF=$(TOP_RESULTS)/6_final.spef; \
	done

# Constraints in both modes, legality and supplies, then the floorplan and scan targets,
# on the placed top.
top-check: $(TOP_RESULTS)/3_3_place_gp.odb
	for mode in func shift; do \
	  $(TOP_ORFS) run RUN_SCRIPT=flow/common/check_constraints.tcl RUN_LOG_NAME_STEM=check_$$mode \
	    CHECK_DB=$< CHECK_SDC=constraints/dfe_top_$$mode.sdc; \
	done
	$(TOP_ORFS) run RUN_SCRIPT=flow/dfe_top/check_grid.tcl RUN_LOG_NAME_STEM=check_grid CHECK_DB=$<
	openroad -python -no_splash scripts/floorplan_check.py $< flow/dfe_top/config.mk

# Bump feed points for the [power] sources of the sign-off configuration.
top-feed-points: $(TOP_RESULTS)/2_floorplan.odb
	FEED_DB=$< FEED_OUT=$(TOP_WORK)/feed_points.toml openroad -exit -no_splash flow/dfe_top/feed_points.tcl

top-picture: $(TOP_RESULTS)/3_3_place_gp.odb
	QT_QPA_PLATFORM=offscreen PICTURE_DB=$< PICTURE=$(TOP_WORK)/dfe_top_place_gp.png \
	  openroad -gui -no_splash flow/dfe_top/picture.tcl

# Routed layout for runs/, cut to 32 colours to keep the committed file small.
top-route-picture: $(TOP_RESULTS)/6_final.odb
	QT_QPA_PLATFORM=offscreen PICTURE_DB=$< PICTURE=$(TOP_WORK)/dfe_top_route.png \
	  openroad -gui -no_splash flow/dfe_top/route_picture.tcl
	convert $(TOP_WORK)/dfe_top_route.png -resize 1400x -colors 32 PNG8:runs/dfe_top_route.png

top-ci: top-check

# ----------------------------------------------------------------------------
# project checks
# ----------------------------------------------------------------------------

.PHONY: ci ci-tile-views ci-early-top model-test cases function early early-tile early-top fourstate

model-test:
	python3 -m pytest -q model/test_model.py

# The committed cases must be exactly what the model writes.
cases:
	python3 model/make_cases.py --directory build/cases_check
	python3 model/make_tile_cases.py --directory build/cases_check
	diff -r --exclude=README.rst tests/cases build/cases_check
	python3 model/make_gate_cases.py --directory build/extra_check
	for file in build/extra_check/*.hex; do cmp $$file tests/extra/$$(basename $$file); done
	test $$(ls tests/extra/*.hex | wc -l) -eq $$(ls build/extra_check/*.hex | wc -l)

# The margin bench's vectors, in a folder of their own, must be exactly what the model writes.
MARGIN_CHECK ?= build/margin_check
.PHONY: margin-cases
margin-cases:
	rm -rf $(MARGIN_CHECK)
	python3 model/make_margin_cases.py --directory $(MARGIN_CHECK)
	diff -r tests/extra/margin $(MARGIN_CHECK)

function:
	signoff run signoff/dfe_tile.toml --only lock,design,bench,coverage,mutants --out build/signoff_ci_tile
	signoff run signoff/dfe_top.toml --only lock,design,bench,coverage,mutants --out build/signoff_ci_top

early-tile: $(TILE_RESULTS)/3_3_place_gp.odb
	signoff run signoff/dfe_tile.toml --early $< --out build/signoff_early_tile

early-top: $(TOP_RESULTS)/1_synth.odb
	signoff run signoff/dfe_top.toml --early $(TOP_RESULTS)/1_2_yosys.v --out build/signoff_early_top

early: early-tile early-top

fourstate:
	scripts/fourstate.sh

# CI places only the tile, so the top synthesizes and is checked against views of the
# placed tile, kept apart from the routed tile's snapshot.
CI_TILE_VIEWS = build/ci_tile_views
ci-tile-views: $(TILE_RESULTS)/3_3_place_gp.odb
	$(MAKE) --no-print-directory tile-views TILE_VIEW_SOURCE=3_3_place_gp
	mkdir -p $(CI_TILE_VIEWS)
	corner=typical; $(TILE_ORFS) run RUN_SCRIPT=flow/common/write_views.tcl VIEW_CLOCK_TRANSITION=$(CLOCK_PIN_EDGE) $(VIEW_EDGE) RUN_LOG_NAME_STEM=views_typical \
	  CORNERS=typical VIEW_DB=$< VIEW_SDC=constraints/dfe_tile_func.sdc VIEW_CLOCKS=ideal \
	  VIEW_SPEF= VIEW_DIR=$(abspath $(CI_TILE_VIEWS))
	cp $(addprefix $(TILE_RESULTS)/,dfe_tile.lef dfe_tile_slow.lib dfe_tile_fast.lib) $(CI_TILE_VIEWS)/

ci-early-top: ci-tile-views
	$(MAKE) --no-print-directory top-synth TOP_TILE_VIEWS=$(CI_TILE_VIEWS)
	signoff run signoff/dfe_top.toml -D tile_views=$(CI_TILE_VIEWS) --early $(TOP_RESULTS)/1_2_yosys.v \
	  --out build/signoff_early_top

ci: model-test cases margin-cases function tile-ci early-tile ci-early-top fourstate

# ----------------------------------------------------------------------------
# hand-off and sign-off
# ----------------------------------------------------------------------------

.PHONY: views signoff own-checks

VIEWS = build/views
TOP_SNAPSHOT = $(TOP_WORK)/tile_views
# The hand-off comes from the top's ECO database, which is the one signed off.
TOP_FINAL = $(TOP_ECO_RESULTS)

# GDS, LEF, Liberty (slow, fast and typical, each from a session of its own), netlist, SPEF
# and the SDC of each mode for both levels, the tile's from the snapshot that the top was
# built against and the top's from its ECO database, which is the one signed off. The top's
# abstract leaves the reserved M7 tracks open and has its supply pins on the M9 straps alone,
# where the bumps land. The SDCs are the project's own, with the reference pins that
# at_mean_arrival picks on the final database at SS, FF and TT written in, since the timer's
# write_sdc drops the reference pin and a chip timer has no sign-off installation. Each one
# is then read in a plain sta session and must give the flow's port delays.
views: tile-handoff top-eco
	mkdir -p $(VIEWS)/dfe_tile $(VIEWS)/dfe_top
	cp $(addprefix $(TOP_SNAPSHOT)/,6_final.gds dfe_tile.lef dfe_tile_slow.lib dfe_tile_fast.lib \
	  dfe_tile_typical.lib 6_final.v 6_final.spef) $(VIEWS)/dfe_tile/
	lef=$(abspath $(VIEWS))/dfe_top/dfe_top.lef; \
	for corner in slow fast typical; do \
	  $(TOP_ORFS) TILE_RESULTS=$(abspath $(TOP_SNAPSHOT)) run RUN_SCRIPT=flow/common/write_views.tcl VIEW_CLOCK_TRANSITION=$(CLOCK_PIN_EDGE) $(VIEW_EDGE) \
	    TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $(abspath $(TOP_SNAPSHOT))/dfe_tile_typical.lib $$(MEMORY_LIBS)' \
	    RUN_LOG_NAME_STEM=views_$$corner CORNERS=$$corner VIEW_DB=$(TOP_FINAL)/6_final.odb \
	    VIEW_SDC=constraints/dfe_top_func.sdc VIEW_CLOCKS=propagated VIEW_SPEF=$(abspath $(TOP_FINAL))/6_final.spef \
	    VIEW_DIR=$(abspath $(VIEWS))/dfe_top VIEW_LEF=$$lef \
	    VIEW_LEF_RESERVED_LAYER=M7 VIEW_LEF_SUPPLY_LAYER=M9; \
	  lef=; \
	done
	cp $(addprefix $(TOP_FINAL)/,6_final.gds 6_final.v 6_final.spef) $(VIEWS)/dfe_top/
	for mode in func shift; do \
	  $(TILE_ORFS) run RUN_SCRIPT=flow/common/handoff_sdc.tcl RUN_LOG_NAME_STEM=handoff_sdc_$$mode \
	    CORNERS='slow fast typical' HANDOFF_DB=$(TOP_SNAPSHOT)/6_final.odb HANDOFF_SPEF=$(TOP_SNAPSHOT)/6_final.spef \
	    HANDOFF_SDC=constraints/dfe_tile_$$mode.sdc HANDOFF_OUT=$(VIEWS)/dfe_tile/dfe_tile_$$mode.sdc; \
	  $(TOP_ORFS) TILE_RESULTS=$(abspath $(TOP_SNAPSHOT)) run RUN_SCRIPT=flow/common/handoff_sdc.tcl \
	    TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $(abspath $(TOP_SNAPSHOT))/dfe_tile_typical.lib $$(MEMORY_LIBS)' \
	    RUN_LOG_NAME_STEM=handoff_sdc_$$mode CORNERS='slow fast typical' \
	    HANDOFF_DB=$(TOP_FINAL)/6_final.odb HANDOFF_SPEF=$(TOP_FINAL)/6_final.spef \
	    HANDOFF_SDC=constraints/dfe_top_$$mode.sdc HANDOFF_OUT=$(VIEWS)/dfe_top/dfe_top_$$mode.sdc; \
	done
	scripts/handoff_sdc_check.sh build/own_checks/handoff_sdc/dfe_tile dfe_tile $(TOP_SNAPSHOT)/6_final.odb \
	  $(VIEWS)/dfe_tile/6_final.v $(VIEWS)/dfe_tile/6_final.spef $(VIEWS)/dfe_tile
	scripts/handoff_sdc_check.sh build/own_checks/handoff_sdc/dfe_top dfe_top $(TOP_FINAL)/6_final.odb \
	  $(VIEWS)/dfe_top/6_final.v $(VIEWS)/dfe_top/6_final.spef $(VIEWS)/dfe_top $(VIEWS)/dfe_tile
	find $(VIEWS) -type f | sort

# Own checks of the targets that signoff does not measure, on the final files. They are
# independent, so make -j runs them side by side; each one fails the build on a miss.
OWN_CHECKS = own-vt own-m7 own-flat own-clock own-clock-tile own-scan-tile own-scan-top own-fourstate \
	own-exceptions own-floorplan own-gate-sim
.PHONY: own-checks $(OWN_CHECKS)
own-checks: $(OWN_CHECKS)

own-vt:
	python3 scripts/vt_share.py $(TILE_RESULTS)/6_final.odb
	python3 scripts/vt_share.py $(TOP_FINAL)/6_final.odb

own-m7:
	python3 scripts/m7_tracks.py $(TOP_FINAL)/6_final.odb --lef $(VIEWS)/dfe_top/dfe_top.lef

own-flat:
	scripts/flat_timing.sh paths build/own_checks/flat $(TOP_FINAL)/6_final.v $(TOP_FINAL)/6_final.spef \
	  $(TOP_SNAPSHOT)/6_final.v $(TOP_SNAPSHOT)/6_final.spef

own-clock:
	scripts/flat_timing.sh clock build/own_checks/clock $(TOP_FINAL)/6_final.v $(TOP_FINAL)/6_final.spef \
	  $(TOP_SNAPSHOT)/6_final.v $(TOP_SNAPSHOT)/6_final.spef

own-clock-tile:
	scripts/flat_timing.sh clock-tile build/own_checks/clock_tile $(TILE_RESULTS)/6_final.v \
	  $(TILE_RESULTS)/6_final.spef

own-scan-tile:
	scripts/scan_shift.sh tile build/own_checks/scan_tile $(TILE_RESULTS)/6_final.v

own-scan-top:
	scripts/scan_shift.sh top build/own_checks/scan_top $(TOP_FINAL)/6_final.v $(TOP_SNAPSHOT)/6_final.v

own-fourstate:
	scripts/fourstate.sh

own-exceptions:
	python3 scripts/exception_check.py tile $(TILE_RESULTS)/6_final.v
	python3 scripts/exception_check.py top $(TOP_FINAL)/6_final.v $(TOP_SNAPSHOT)/6_final.v

own-gate-sim:
	scripts/gate_sim.sh build/own_checks/gate_sim $(TOP_FINAL)/6_final.v $(TOP_SNAPSHOT)/6_final.v

own-floorplan:
	openroad -python -no_splash scripts/floorplan_check.py $(TOP_FINAL)/6_final.odb flow/dfe_top/config.mk
	openroad -python -no_splash scripts/floorplan_check.py $(TILE_RESULTS)/6_final.odb flow/dfe_tile/config.mk

# Release 2.0 targets against the release 1.2 baseline in runs/: power over the workload
# window at TT with the gate-level activity of both final netlists, cells by origin, and
# the table of the specification's targets, which fails on a miss.
RELEASE_WORK = build/release
.PHONY: release-targets
release-targets:
	mkdir -p $(RELEASE_WORK)
	POWER_JOBS=4 scripts/power.sh $(RELEASE_WORK)/power $(TILE_RESULTS) $(TOP_FINAL) $(TOP_SNAPSHOT)
	python3 scripts/unit_cells.py final $(TILE_RESULTS)/6_final.odb $(TOP_FINAL)/6_final.odb \
	  --json $(RELEASE_WORK)/cells.json > $(RELEASE_WORK)/cells.rst
	python3 scripts/release_targets.py runs/baseline_1_2_power.json $(RELEASE_WORK)/power/power.json \
	  runs/baseline_1_2_cells.json $(RELEASE_WORK)/cells.json

# From a clean checkout: the tile to GDS and its sign-off, the top against a snapshot of that
# tile, its ECO and its sign-off, the views, the own checks on the ECO database and the
# release targets. A build step that fails stops the target; a failed sign-off, view, own
# check or target does not stop the ones after it, and the target fails at the end, naming
# each one that failed. After the ECO, the top's sign-off (8 jobs), the views with the own
# checks after them (4 jobs) and the release targets (4 jobs) read only finished files and
# write to folders of their own, so they run side by side.
signoff:
	mkdir -p build && rm -f build/signoff_failed
	$(MAKE) --no-print-directory tile-handoff
	signoff run signoff/dfe_tile.toml --out build/signoff_tile_full || echo dfe_tile >> build/signoff_failed
	$(MAKE) --no-print-directory top-tile-snapshot
	$(MAKE) --no-print-directory top-tile-typical TOP_TILE_VIEWS=$(TOP_SNAPSHOT)
	$(MAKE) --no-print-directory top-eco TOP_TILE_VIEWS=$(TOP_SNAPSHOT)
	$(MAKE) --no-print-directory -j3 signoff-top signoff-views-own signoff-release TOP_TILE_VIEWS=$(TOP_SNAPSHOT)
	@if [ -s build/signoff_failed ]; then echo "make signoff: failed: $$(tr '\n' ' ' < build/signoff_failed)"; \
	  rm -f build/signoff_failed; exit 1; fi
	@echo "make signoff: both sign-offs, the views, every own check and the release targets passed"

# The three parts of make signoff after the ECO; each notes its failure for make signoff.
.PHONY: signoff-top signoff-views-own signoff-release
signoff-top:
	signoff run signoff/dfe_top.toml -D variant=eco --out build/signoff_top_full || echo dfe_top >> build/signoff_failed

signoff-views-own:
	$(MAKE) --no-print-directory views || echo views >> build/signoff_failed
	$(MAKE) --no-print-directory -j4 --keep-going own-checks || echo own-checks >> build/signoff_failed

signoff-release:
	$(MAKE) --no-print-directory release-targets || echo release-targets >> build/signoff_failed
