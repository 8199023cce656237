# Tile targets

TILE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
TILE_WORK ?= $(TILE_ROOT)/build/perm_tile
TILE_RESULTS ?= $(TILE_WORK)/results/asap7/perm_tile/base
# Thread counts are pinned, since the placer, the tree builder and the router
# give other results at another count: 8 up to the clock tree, 10 for the
# route and the ECO.
TILE_THREADS ?= 8
TILE_ROUTE_THREADS ?= 10
FLOW_HOME ?= /opt/orfs/flow

# The platform overwrites DONT_USE_CELLS, so the list goes on the command
# line. DFFHQx4 and DFFLQx4 have no scan twin and are kept out of mapping.
TILE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN*

# Run the flow's stages one at a time. Under the parallel make of CI the
# floorplan stage once stopped with no message, and a serial rerun passed.
TILE_FLOW = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(TILE_ROOT)/flow/tile/config.mk \
  WORK_HOME=$(TILE_WORK) \
  NUM_CORES=$(TILE_THREADS) \
  DONT_USE_CELLS='$(TILE_DONT_USE)' \
  $(TILE_FLOW_ARGS)

.PHONY: tile-synth tile-floorplan tile-place tile-cts tile-route tile-eco tile-final tile-abstract tile-clean

# Synthesis maps to all three threshold voltages. SLVT takes about a sixth
# of the cells and is held to its 28% share by scripts/checks/slvt_share.py.
tile-synth:
	$(TILE_FLOW) synth

tile-floorplan: tile-synth
	$(TILE_FLOW) floorplan

tile-place: tile-floorplan
	$(TILE_FLOW) place

tile-cts: tile-place
	$(TILE_FLOW) cts

tile-route: tile-cts
	$(TILE_FLOW) route NUM_CORES=$(TILE_ROUTE_THREADS)

# Repair the routed, filled tile by SLVT swaps, hold buffers moved off shared
# input segments and buffered scan outputs, and hand the result to the
# finishing stages as 5_route.odb. Extraction drops the router's patches, so
# the edits are found in one session and made in another. The edits are timed
# in the sign-off func mode, where the misses were. The routing layers are
# those of flow/tile/config.mk.
TILE_ECO_LOG = $(TILE_WORK)/logs/asap7/perm_tile/base/5_4_eco.log
TILE_ECO_ENV = env PERM_ECO_RESULTS=$(TILE_RESULTS) PERM_ECO_SDC=$(TILE_ROOT)/flow/constraints/perm_tile_func.sdc \
  PERM_ECO_PARASITICS=$(TILE_ROOT)/flow/tile/parasitics.tcl \
  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 FLOW_HOME=$(FLOW_HOME) \
  MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M6 MIN_CLK_ROUTING_LAYER=M4
TILE_ECO = $(TILE_ECO_ENV) PERM_ECO_EDITS=$(TILE_RESULTS)/5_4_eco_edits.txt \
  openroad -no_splash -threads $(TILE_ROUTE_THREADS) -exit
$(TILE_ECO_LOG): $(TILE_RESULTS)/5_3_fillcell.odb $(TILE_ROOT)/flow/tile/eco.tcl $(TILE_ROOT)/flow/tile/eco_apply.tcl \
  $(TILE_ROOT)/flow/tile/eco_edits.tcl $(TILE_ROOT)/flow/constraints/perm_tile_func.sdc
	$(TILE_ECO) $(TILE_ROOT)/flow/tile/eco.tcl > $@.tmp 2>&1
	$(TILE_ECO) $(TILE_ROOT)/flow/tile/eco_apply.tcl >> $@.tmp 2>&1
	mv $@.tmp $@
	grep "^ECO" $@

# Check the slews of the routed ECO, and swap the drivers of slow edges to SLVT
TILE_SLEW_LOG = $(TILE_WORK)/logs/asap7/perm_tile/base/5_5_slew.log
TILE_SLEW = $(TILE_ECO_ENV) PERM_ECO_INPUT=5_route PERM_ECO_STEPS=slew PERM_ECO_EDITS=$(TILE_RESULTS)/5_5_slew_edits.txt \
  openroad -no_splash -threads $(TILE_ROUTE_THREADS) -exit
$(TILE_SLEW_LOG): $(TILE_ECO_LOG)
	$(TILE_SLEW) $(TILE_ROOT)/flow/tile/eco.tcl > $@.tmp 2>&1
	$(TILE_SLEW) $(TILE_ROOT)/flow/tile/eco_apply.tcl >> $@.tmp 2>&1
	mv $@.tmp $@
	grep "^ECO" $@

# Mend the last few ps of setup and hold on the routed tile, which the full
# route of the ECO had moved: SLVT swaps, a delayed capture clock, and a
# buffer or slower thresholds on short hold paths. A netlist edit routes the
# whole tile again.
TILE_TIMING_LOG = $(TILE_WORK)/logs/asap7/perm_tile/base/5_6_timing.log
TILE_TIMING = $(TILE_ECO_ENV) PERM_ECO_INPUT=5_route PERM_ECO_STEPS='swap clock hold' PERM_ECO_EDITS=$(TILE_RESULTS)/5_6_timing_edits.txt \
  openroad -no_splash -threads $(TILE_ROUTE_THREADS) -exit
$(TILE_TIMING_LOG): $(TILE_SLEW_LOG)
	$(TILE_TIMING) $(TILE_ROOT)/flow/tile/eco.tcl > $@.tmp 2>&1
	$(TILE_TIMING) $(TILE_ROOT)/flow/tile/eco_apply.tcl >> $@.tmp 2>&1
	mv $@.tmp $@
	grep "^ECO" $@

tile-eco: tile-route
	$(MAKE) --no-print-directory $(TILE_ECO_LOG)
	$(MAKE) --no-print-directory $(TILE_SLEW_LOG)
	$(MAKE) --no-print-directory $(TILE_TIMING_LOG)

tile-final: tile-eco
	$(TILE_FLOW) finish

# Write each corner's timing view in a session of its own, so that no view
# takes another corner's clock-to-output. Each corner is also written at four
# input slews and joined into setup and hold tables over the slew, because a
# view timed at an ideal input slew read 104 ps kinder than flat timing on a
# tile input that the top drove at 420 ps. A second session at each corner
# and slew measures the derate inside the tile on each input, which the
# timing model leaves out, and the merge adds it to the setup and hold tables.
TILE_VIEW_SLEWS ?= 0 80 200 400
TILE_VIEW = env PERM_VIEW_RESULTS=$(TILE_RESULTS) PERM_VIEW_SDC=$(TILE_ROOT)/flow/constraints/perm_tile_flow.sdc \
  PERM_VIEW_PARASITICS=$(TILE_ROOT)/flow/tile/parasitics.tcl PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 FLOW_HOME=$(FLOW_HOME) \
  openroad -no_splash -threads 1 -exit $(TILE_ROOT)/flow/tile/write_views.tcl

tile-abstract: tile-final
	$(MAKE) --no-print-directory tile-views

# The views alone, from the finished tile
.PHONY: tile-views
tile-views:
	mkdir -p $(TILE_WORK)/logs $(TILE_WORK)/views
	pids=; for corner in slow typical fast; do \
	  for slew in $(TILE_VIEW_SLEWS); do \
	    mkdir -p $(TILE_WORK)/views/$${corner}_$$slew; \
	    PERM_VIEW_CORNER=$$corner PERM_VIEW_SLEW=$$slew PERM_VIEW_OUT=$(TILE_WORK)/views/$${corner}_$$slew \
	      $(TILE_VIEW) > $(TILE_WORK)/logs/views_$${corner}_$$slew.log 2>&1 & pids="$$pids $$!"; \
	  done; \
	done; \
	failed=0; for pid in $$pids; do wait $$pid || failed=1; done; test $$failed = 0
	pids=; for corner in slow typical fast; do \
	  for slew in $(TILE_VIEW_SLEWS); do \
	    PERM_VIEW_DERATES=1 PERM_VIEW_CORNER=$$corner PERM_VIEW_SLEW=$$slew PERM_VIEW_OUT=$(TILE_WORK)/views/$${corner}_$$slew \
	      $(TILE_VIEW) > $(TILE_WORK)/logs/derates_$${corner}_$$slew.log 2>&1 & pids="$$pids $$!"; \
	  done; \
	done; \
	failed=0; for pid in $$pids; do wait $$pid || failed=1; done; test $$failed = 0
	for corner in slow typical fast; do \
	  tail -n 1 $(TILE_WORK)/logs/views_$${corner}_0.log; \
	  tail -n 1 $(TILE_WORK)/logs/derates_$${corner}_0.log; \
	  python3 $(TILE_ROOT)/flow/tile/merge_views.py --max-transition 320 --out $(TILE_RESULTS)/perm_tile_$$corner.lib \
	    $(foreach slew,$(TILE_VIEW_SLEWS),--derate $(slew)=$(TILE_WORK)/views/$${corner}_$(slew)/perm_tile_$${corner}_ocv.txt) \
	    $(foreach slew,$(TILE_VIEW_SLEWS),$(slew)=$(TILE_WORK)/views/$${corner}_$(slew)/perm_tile_$$corner.lib) || exit 1; \
	done
	cp $(TILE_WORK)/views/slow_0/perm_tile.lef $(TILE_RESULTS)/perm_tile.lef

tile-clean:
	rm -rf $(TILE_WORK)
