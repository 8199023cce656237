# Tile flow settings

PERM_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TILE_HOOKS := $(PERM_ROOT)/flow/tile

export PLATFORM        = asap7
export DESIGN_NAME     = perm_tile
export DESIGN_NICKNAME = perm_tile

# Sources
# Only the tile's own modules are listed, so that spine edits leave the tile
# built. The three wrappers are replaced by their cell versions.
TILE_RTL_DIR ?= $(PERM_ROOT)/rtl
TILE_MODULES = perm_tile*.sv perm_route_solver.sv perm_solver_*.sv perm_benes_stages.sv perm_ring_node.sv perm_config_crossing.sv
TILE_RTL := $(sort $(wildcard $(addprefix $(TILE_RTL_DIR)/,$(TILE_MODULES))))
export VERILOG_FILES = $(TILE_RTL_DIR)/perm_pkg.sv $(TILE_RTL) $(sort $(wildcard $(PERM_ROOT)/flow/synth/cells/*.sv))
export SDC_FILE      = $(PERM_ROOT)/flow/constraints/perm_tile_flow.sdc
export PERM_SDC      = $(SDC_FILE)

# Libraries and corners
export ASAP7_USE_VT    = LVT RVT SLVT
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES)

# Synthesis
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_SCRIPT           = $(PERM_ROOT)/flow/synth/synth.tcl
export ABC_CLOCK_PERIOD_IN_PS = 900
export PERM_ICG_CELL          = ICGx2_ASAP7_75t_L
export PERM_ICG_MIN_FLOPS     = 8

# Floorplan
export PRE_FLOORPLAN_TCL  = $(TILE_HOOKS)/outline.tcl
export FOOTPRINT_TCL      = $(TILE_HOOKS)/pins.tcl
export POST_FLOORPLAN_TCL = $(TILE_HOOKS)/scan_swap.tcl
export TAPCELL_TCL        = $(TILE_HOOKS)/tapcell.tcl
export PDN_TCL            = $(TILE_HOOKS)/pdn.tcl
export PERM_UTILIZATION   = 52
export PERM_ASPECT        = 0.88
export PERM_MARGIN        = 1.08
export PERM_TAP_DISTANCE  = 25

# Placement
export PLACE_DENSITY_LB_ADDON = 0.10
export POST_GLOBAL_PLACE_TCL  = $(TILE_HOOKS)/scan_stitch.tcl
export POST_RESIZE_TCL        = $(TILE_HOOKS)/repair_place.tcl
export POST_DETAIL_PLACE_TCL  = $(TILE_HOOKS)/connect_supplies.tcl
export PERM_CHAINS            = 2

# Clock tree
export LAYER_PARASITICS_FILE  = $(TILE_HOOKS)/parasitics.tcl
export CTS_BUF_LIST           = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(TILE_HOOKS)/post_cts.tcl
export HOLD_SLACK_MARGIN      = 10

# Reports
# The stock metrics report runs report_checks from inputs that gate the clock
# ahead of its reference pin, which did not end in 25 minutes at global route.
export SKIP_REPORT_METRICS = 1

# Routing
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M6
export MIN_CLK_ROUTING_LAYER = M4
