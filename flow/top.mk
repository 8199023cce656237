# Top level targets
TOP_ROOT     := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
TOP_WORK     ?= $(TOP_ROOT)/build/perm_top
# The thread count is pinned, since the placer, the tree builder and the
# router give other results at another count.
TOP_THREADS  ?= 14
FLOW_HOME    ?= /opt/orfs/flow

TOP_RESULTS  = $(TOP_WORK)/results/asap7/perm_top/base
TOP_SDC     ?= $(TOP_ROOT)/flow/constraints/perm_top_flow.sdc

# Tile abstract: the tile flow's own, or an early one from the placed tile
TILE_WORK         ?= $(TOP_ROOT)/build/perm_tile
TILE_RESULTS      ?= $(TILE_WORK)/results/asap7/perm_tile/base
TILE_ABSTRACT_DIR ?= $(TILE_RESULTS)
TILE_LEF      = $(TILE_ABSTRACT_DIR)/perm_tile.lef
TILE_LIB_SLOW = $(TILE_ABSTRACT_DIR)/perm_tile_slow.lib
TILE_LIB_FAST = $(TILE_ABSTRACT_DIR)/perm_tile_fast.lib
TILE_LIB_TYPICAL = $(TILE_ABSTRACT_DIR)/perm_tile_typical.lib

# The tile's list, less DFFASRHQN, which the shift clock generator needs for
# its asynchronous clear
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

TOP_FLOW_BASE = env TMPDIR=/tmp $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(TOP_ROOT)/flow/top/config.mk \
  WORK_HOME=$(TOP_WORK) \
  SDC_FILE=$(TOP_SDC) \
  DONT_USE_CELLS='$(TOP_DONT_USE)'

# Synthesis, floorplan and placement can read earlier tile views for a trial
# (TOP_PLACE_VIEWS, for example the clock tree stage's views of top-tile-cts).
# The clock tree and every later stage read the final views, because the
# insertion in the early views is estimated. The placed database keeps the
# LEF that it was placed with, so the clock tree rule compares it with the
# final one. The early LEF's obstructions end 11 nm short of the routed
# tile's, so a top for sign-off is placed on the final views. The later
# stages are called by their do- targets, because the flow's own targets
# depend on the Liberty files and would place the top again when the final
# views are newer than the placement.
TOP_PLACE_VIEWS ?= $(TILE_ABSTRACT_DIR)
TOP_FLOW_PLACE = $(TOP_FLOW_BASE) NUM_CORES=$(TOP_THREADS) \
  TILE_LEF=$(TOP_PLACE_VIEWS)/perm_tile.lef TILE_LIB_SLOW=$(TOP_PLACE_VIEWS)/perm_tile_slow.lib \
  TILE_LIB_FAST=$(TOP_PLACE_VIEWS)/perm_tile_fast.lib $(TOP_FLOW_ARGS)
TOP_FLOW = $(TOP_FLOW_BASE) NUM_CORES=$(TOP_THREADS) \
  TILE_LEF=$(TILE_LEF) TILE_LIB_SLOW=$(TILE_LIB_SLOW) TILE_LIB_FAST=$(TILE_LIB_FAST) \
  $(TOP_FLOW_ARGS)

.PHONY: top-tile-early top-synth top-floorplan top-bumps top-place top-report top-clean

ifeq ($(TILE_ABSTRACT_DIR),$(TILE_RESULTS))
$(TILE_LEF) $(TILE_LIB_SLOW) $(TILE_LIB_FAST) &:
	$(MAKE) --no-print-directory tile-abstract
endif

# Early abstract from the placed tile, one session a corner
TOP_TILE_EARLY_WORK    = $(TOP_WORK)/tile_early
TOP_TILE_EARLY_RESULTS = $(TOP_TILE_EARLY_WORK)/results/asap7/perm_tile/base
TOP_TILE_EARLY = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(TOP_ROOT)/flow/tile/config.mk WORK_HOME=$(TOP_TILE_EARLY_WORK) \
  NUM_CORES=$(TOP_THREADS) ABSTRACT_SOURCE=3_place

top-tile-early: $(TOP_TILE_EARLY_RESULTS)/perm_tile.lef

$(TOP_TILE_EARLY_RESULTS)/perm_tile.lef $(TOP_TILE_EARLY_RESULTS)/perm_tile_slow.lib $(TOP_TILE_EARLY_RESULTS)/perm_tile_fast.lib &: $(TILE_RESULTS)/3_place.odb
	mkdir -p $(TOP_TILE_EARLY_RESULTS)
	cp $(TILE_RESULTS)/3_place.odb $(TILE_RESULTS)/3_place.sdc $(TOP_TILE_EARLY_RESULTS)/
	$(TOP_TILE_EARLY) do-generate_abstract CORNERS=fast
	$(TOP_TILE_EARLY) do-generate_abstract CORNERS=slow
	@echo "early tile abstract: $(TOP_TILE_EARLY_RESULTS)"

# Views from the tile's clock tree stage, for the top's trial runs, one
# session a corner, with the final views' constraints and estimated wires
TOP_TILE_CTS_RESULTS = $(TOP_ROOT)/build/perm_top/tile_cts
.PHONY: top-tile-cts
top-tile-cts: $(TOP_TILE_CTS_RESULTS)/perm_tile.lef

$(TOP_TILE_CTS_RESULTS)/perm_tile.lef $(TOP_TILE_CTS_RESULTS)/perm_tile_slow.lib $(TOP_TILE_CTS_RESULTS)/perm_tile_fast.lib &: $(TILE_RESULTS)/4_cts.odb
	mkdir -p $(TOP_TILE_CTS_RESULTS)
	for corner in slow typical fast; do \
	  PERM_VIEW_CORNER=$$corner PERM_VIEW_STAGE=4_cts PERM_VIEW_OUT=$(TOP_TILE_CTS_RESULTS) $(TILE_VIEW) \
	    > $(TOP_TILE_CTS_RESULTS)/views_$$corner.log 2>&1 || exit 1; \
	  tail -n 1 $(TOP_TILE_CTS_RESULTS)/views_$$corner.log; \
	done

# Synthesis, floorplan and placement
top-synth: $(if $(filter $(TILE_ABSTRACT_DIR),$(TOP_PLACE_VIEWS)),$(TILE_LEF) $(TILE_LIB_SLOW) $(TILE_LIB_FAST))
ifeq ($(TOP_PLACE_VIEWS),$(TOP_TILE_CTS_RESULTS))
	$(MAKE) --no-print-directory tile-cts
	$(MAKE) --no-print-directory top-tile-cts
endif
	test -f $(TOP_PLACE_VIEWS)/perm_tile.lef
	$(TOP_FLOW_PLACE) synth
	cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_WORK)/synth.v
	@echo "top netlist: $(TOP_WORK)/synth.v"

top-floorplan: top-synth
	$(TOP_FLOW_PLACE) floorplan
	cp $(TOP_RESULTS)/2_floorplan.odb $(TOP_WORK)/floorplan.odb
	@echo "top floorplan: $(TOP_WORK)/floorplan.odb"

# Bump sites on the M9 straps for the IR analysis
top-bumps: top-floorplan
	openroad -python -exit $(TOP_ROOT)/flow/top/bump_sources.py \
	  --odb $(TOP_WORK)/floorplan.odb --out $(TOP_ROOT)/flow/top/power_sources.toml

top-place: top-floorplan
	$(TOP_FLOW_PLACE) place
	cp $(TOP_RESULTS)/3_place.odb $(TOP_WORK)/placed.odb
	@echo "top placement: $(TOP_WORK)/placed.odb"

# Clock tree, routing and the final database
.PHONY: top-cts top-route top-final
top-cts: top-place
	$(MAKE) --no-print-directory $(TOP_RESULTS)/4_1_cts.odb

$(TOP_RESULTS)/4_1_cts.odb: $(TOP_RESULTS)/3_place.odb $(TILE_LEF) $(TILE_LIB_SLOW) $(TILE_LIB_FAST)
	cmp $(TOP_PLACE_VIEWS)/perm_tile.lef $(TILE_LEF) || \
	  { echo "the placed top holds another tile LEF than the final one: place it again"; exit 1; }
	$(TOP_FLOW) do-cts

# Trim the clock balance on a first global route, in place in 4_cts.odb
TOP_TRIM_LOG = $(TOP_WORK)/logs/asap7/perm_top/base/4_2_clock_trim.log
$(TOP_TRIM_LOG): $(TOP_RESULTS)/4_1_cts.odb $(TOP_ROOT)/flow/top/clock_trim.tcl $(TOP_ROOT)/flow/top/clock_balance.tcl
	$(TOP_FLOW) run RUN_SCRIPT=$(TOP_ROOT)/flow/top/clock_trim.tcl RUN_LOG_NAME_STEM=4_2_clock_trim
	@grep -q "Clock balance: after padding" $@ || { rm -f $@; echo "clock trim did not finish"; exit 1; }

# Global route alone, to judge a run before its detailed route
.PHONY: top-grt
top-grt: top-cts
	$(MAKE) --no-print-directory $(TOP_TRIM_LOG)
	$(TOP_FLOW) do-5_1_grt

top-route: top-cts
	$(MAKE) --no-print-directory $(TOP_RESULTS)/5_3_fillcell.odb

$(TOP_RESULTS)/5_3_fillcell.odb: $(TOP_TRIM_LOG)
	$(TOP_FLOW) do-route

# Set each tile's clock on the routed wires and buffer the hold misses that
# are left, on the routed, filled top, then route the top again on its kept
# global route (flow/top/eco_clock.tcl, flow/top/tile_clock.tcl,
# flow/top/eco_route.tcl). The result is 5_3_clock.odb.
TOP_CLOCK_ECO_LOG = $(TOP_WORK)/logs/asap7/perm_top/base/5_3_clock_eco.log
TOP_CLOCK_ECO = env PERM_ECO_RESULTS=$(TOP_RESULTS) PERM_ECO_SDC=$(TOP_SDC) \
  PERM_ECO_PARASITICS=$(TOP_ROOT)/flow/top/parasitics.tcl PERM_ECO_EDITS=$(TOP_RESULTS)/5_3_clock_edits.txt \
  PERM_ECO_TCL=$(TOP_ROOT)/flow/tile/eco.tcl PERM_ECO_EDITS_TCL=$(TOP_ROOT)/flow/tile/eco_edits.tcl \
  PERM_ECO_LIBS_SLOW=$(TILE_LIB_SLOW) PERM_ECO_LIBS_FAST=$(TILE_LIB_FAST) \
  PERM_CLOCK_DELAY_CELL=BUFx8_ASAP7_75t_L PERM_ECO_INPUT=5_3_fillcell PERM_ECO_OUTPUT=5_3_clock \
  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 FLOW_HOME=$(FLOW_HOME) \
  MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 MIN_CLK_ROUTING_LAYER=M4 \
  openroad -no_splash -threads $(TOP_THREADS) -exit
TOP_CLOCK_ECO_FILES = $(addprefix $(TOP_ROOT)/flow/top/,eco_clock.tcl tile_clock.tcl eco_clock_edits.tcl eco_route.tcl) \
  $(TOP_ROOT)/flow/tile/eco.tcl $(TOP_ROOT)/flow/tile/eco_edits.tcl
$(TOP_CLOCK_ECO_LOG): $(TOP_RESULTS)/5_3_fillcell.odb $(TOP_CLOCK_ECO_FILES) $(TOP_SDC)
	$(TOP_CLOCK_ECO) $(TOP_ROOT)/flow/top/eco_clock.tcl > $@.tmp 2>&1
	$(TOP_CLOCK_ECO) $(TOP_ROOT)/flow/top/eco_route.tcl >> $@.tmp 2>&1
	grep -q "ECO route: wrote 5_3_clock.odb" $@.tmp
	mv $@.tmp $@
	grep "^Tile clock\|^Hold:\|^ECO route" $@

.PHONY: top-clock-eco
top-clock-eco: top-route
	$(MAKE) --no-print-directory $(TOP_CLOCK_ECO_LOG)

# Close the routed top and hand it to the finishing stages as 5_route.odb
# (flow/top/eco_close.tcl). The tile's ECO session swaps the cells of
# failing setup paths, and the drivers of slow edges, to SLVT; a swap keeps
# footprint and pins. The misses that a swap cannot mend then get new cells:
# a buffer ahead of a late capture register's clock pin, a buffer midway on a
# far pin over the slew limit, and the smallest buffer that meets hold on a
# tile pin. With any new cell, eco_apply.tcl routes the whole top again on
# its kept placement, as the clock and hold stage does. The sessions time the
# top with the flow SDC, because under the func mode's case analysis OpenSTA
# passes no edge through the spine's clock gates (their test enable is held),
# and a first try saw 863 ps of setup slack on the few registers left timed.
TOP_ECO_LOG = $(TOP_WORK)/logs/asap7/perm_top/base/5_4_eco.log
TOP_ECO = env PERM_ECO_RESULTS=$(TOP_RESULTS) PERM_ECO_SDC=$(TOP_SDC) \
  PERM_ECO_PARASITICS=$(TOP_ROOT)/flow/top/parasitics.tcl PERM_ECO_EDITS=$(TOP_RESULTS)/5_4_eco_edits.txt \
  PERM_ECO_TCL=$(TOP_ROOT)/flow/tile/eco.tcl \
  PERM_ECO_STEPS='swap slew' PERM_ECO_LIBS_SLOW=$(TILE_LIB_SLOW) PERM_ECO_LIBS_FAST=$(TILE_LIB_FAST) PERM_ECO_INPUT=5_3_clock \
  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 FLOW_HOME=$(FLOW_HOME) \
  MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 MIN_CLK_ROUTING_LAYER=M4 \
  openroad -no_splash -threads $(TOP_THREADS) -exit
$(TOP_ECO_LOG): $(TOP_CLOCK_ECO_LOG) $(TOP_ROOT)/flow/top/eco_close.tcl $(TOP_ROOT)/flow/tile/eco.tcl \
  $(TOP_ROOT)/flow/tile/eco_apply.tcl $(TOP_ROOT)/flow/tile/eco_edits.tcl $(TOP_SDC)
	rm -f $(TOP_RESULTS)/5_4_eco_drc.rpt
	$(TOP_ECO) $(TOP_ROOT)/flow/top/eco_close.tcl > $@.tmp 2>&1
	grep -q "^Close: [0-9]* edits written" $@.tmp
	$(TOP_ECO) $(TOP_ROOT)/flow/tile/eco_apply.tcl >> $@.tmp 2>&1
	test ! -s $(TOP_RESULTS)/5_4_eco_drc.rpt || { echo "the closing ECO's route left violations"; exit 1; }
	mv $@.tmp $@
	grep "^ECO\|^Close" $@

.PHONY: top-eco
top-eco: top-clock-eco
	$(MAKE) --no-print-directory $(TOP_ECO_LOG)

top-final: top-eco
	$(MAKE) --no-print-directory $(TOP_RESULTS)/6_final.gds

$(TOP_RESULTS)/6_final.gds: $(TOP_ECO_LOG) $(TILE_RESULTS)/6_final.gds
	$(TOP_FLOW) do-finish do-gds

# Timing, congestion and a picture of the placed top
top-report:
	mkdir -p $(TOP_WORK)/report
	env TMPDIR=/tmp TOP_WORK=$(TOP_WORK) TOP_RESULTS=$(TOP_RESULTS) TILE_LIB_SLOW=$(TILE_LIB_SLOW) \
	  openroad -threads $(TOP_THREADS) -no_init -exit $(TOP_ROOT)/flow/top/report_place.tcl \
	  | tee $(TOP_WORK)/report/place.log
	env QT_QPA_PLATFORM=offscreen TOP_IMAGE_ODB=$(TOP_WORK)/placed.odb TOP_IMAGE=$(TOP_WORK)/report/placed.png \
	  openroad -no_init -exit $(TOP_ROOT)/flow/top/layout_image.tcl
	@echo "top report: $(TOP_WORK)/report"

top-clean:
	rm -rf $(TOP_WORK)/results $(TOP_WORK)/logs $(TOP_WORK)/objects $(TOP_WORK)/reports
