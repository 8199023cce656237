# Top level flow settings

PERM_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_HOOKS := $(PERM_ROOT)/flow/top

export PLATFORM        = asap7
export DESIGN_NAME     = perm_top
export DESIGN_NICKNAME = perm_top

# Tile abstract
TILE_ABSTRACT_DIR ?= $(PERM_ROOT)/build/perm_tile/results/asap7/perm_tile/base
TILE_LEF          ?= $(TILE_ABSTRACT_DIR)/perm_tile.lef
TILE_LIB_SLOW     ?= $(TILE_ABSTRACT_DIR)/perm_tile_slow.lib
TILE_LIB_FAST     ?= $(TILE_ABSTRACT_DIR)/perm_tile_fast.lib
export ADDITIONAL_LEFS = $(TILE_LEF)
export ADDITIONAL_LIBS = $(TILE_LIB_SLOW)
TILE_GDS          ?= $(TILE_ABSTRACT_DIR)/6_final.gds
export ADDITIONAL_GDS = $(TILE_GDS)

# Sources
# The tiles come in as their abstract, and the three wrappers as their cell versions.
TOP_RTL_DIR ?= $(PERM_ROOT)/rtl
TOP_RTL := $(filter-out %/perm_pkg.sv %/perm_clock_gate.sv %/perm_clock_mux.sv %/perm_sync.sv,$(sort $(wildcard $(TOP_RTL_DIR)/*.sv)))
export VERILOG_FILES = $(TOP_RTL_DIR)/perm_pkg.sv $(TOP_RTL) $(sort $(wildcard $(PERM_ROOT)/flow/synth/cells/*.sv))
export SDC_FILE     ?= $(PERM_ROOT)/flow/constraints/perm_top_flow.sdc
export PERM_SDC      = $(SDC_FILE)

# Libraries and corners, as in the tile
export ASAP7_USE_VT   = LVT RVT SLVT
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TILE_LIB_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TILE_LIB_FAST)

# Synthesis, with the tile's script
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_SCRIPT           = $(PERM_ROOT)/flow/synth/synth.tcl
# The top's first route read -110 ps at global route before repair with the
# logic mapped for 900 ps: the spine's wires need more of the period.
export ABC_CLOCK_PERIOD_IN_PS = 800
export PERM_ICG_CELL          = ICGx2_ASAP7_75t_L
export PERM_ICG_MIN_FLOPS     = 8

# Outline and scan flops
# Every flop becomes a scan flop except those of the clock controllers and of
# the shift clock generator, which run on the free clocks.
export PRE_FLOORPLAN_TCL  = $(TOP_HOOKS)/outline.tcl
# The spine's cells get the band at 21%. At 27% (30 um) the trial global
# route overflowed by 3,922 on M2, M4 and M6 beside the spine's centre.
export TOP_SPINE_DENSITY  = 0.21
export POST_FLOORPLAN_TCL = $(TOP_HOOKS)/scan_swap.tcl
export PERM_SCAN_EXCLUDE  = u_spine_clocks.u_core_controller.* u_spine_clocks.u_ring_controller.* u_spine_clocks.u_shift_clock_gen.*

# Tiles, pins and power grid
export MACRO_PLACEMENT_TCL  = $(TOP_HOOKS)/place_tiles.tcl
export POST_MACRO_PLACE_TCL = $(TOP_HOOKS)/place_pins.tcl
export TOP_ROW_HALO_X       = 1.08
export TOP_ROW_HALO_Y       = 0.54
export MACRO_ROWS_HALO_X    = $(TOP_ROW_HALO_X)
export MACRO_ROWS_HALO_Y    = $(TOP_ROW_HALO_Y)
export PDN_TCL              = $(TOP_HOOKS)/pdn.tcl

# Routing layers; M8 and M9 carry power only
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PRE_GLOBAL_PLACE_TCL  = $(TOP_HOOKS)/spine_fence.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_HOOKS)/scan_stitch.tcl
# Setup is repaired once the slew repair has buffered the long spine nets,
# which it does in chains that cross the whole spine.
export POST_RESIZE_TCL       = $(TOP_HOOKS)/repair_place.tcl
export PRE_DETAIL_PLACE_TCL  = $(TOP_HOOKS)/spine_release.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_HOOKS)/connect_supplies.tcl
# The spine band is sized for its cells at TOP_SPINE_DENSITY. The target stays
# near it, so that the cells fill the whole band instead of packing into its
# middle (at 0.40 they left both ends empty).
export PLACE_DENSITY         = 0.26
# Timing-driven global placement keeps no buffers: they would join no fence
# and be pushed out of the spine into the channels.
export GPL_KEEP_OVERFLOW     = 0
export SKIP_REPORT_METRICS   = 1

# Clock tree
export LAYER_PARASITICS_FILE  = $(TOP_HOOKS)/parasitics.tcl
export CTS_BUF_LIST           = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(TOP_HOOKS)/pre_cts.tcl
export POST_CTS_TCL           = $(TOP_HOOKS)/post_cts.tcl
# The core clock's branches and the tiles are balanced after the tree to one
# insertion target, with chains of this cell (clock_balance.tcl).
export PERM_TOP_HOOKS        = $(TOP_HOOKS)
export PERM_CLOCK_DELAY_CELL = BUFx8_ASAP7_75t_L
# Tile output nets longer than 60 um get a buffer at the pin (post_cts.tcl).
export PERM_TILE_PIN_BUFFER        = BUFx4f_ASAP7_75t_L
export PERM_TILE_PIN_BUFFER_LENGTH = 60
# Repair to 30 ps of setup and 15 ps of hold. Run 5 repaired to zero and lost
# 50 ps of setup from the tree's estimate to global route, and its sign-off
# read -0.8 ps of hold at FF after a 10 ps margin.
export SETUP_SLACK_MARGIN     = 30
export HOLD_SLACK_MARGIN      = 15
# Slew and capacitance repair to 80% of the limits (65% at global route, in
# pre_grt.tcl). With no margin, the first
# routed top had 354 pins over the 320 ps slew limit at SS (worst 422 ps)
# after extraction and the 5% derates.
export SLEW_MARGIN            = 20
export CAP_MARGIN             = 20

# Routing
export MIN_CLK_ROUTING_LAYER = M4
export PRE_GLOBAL_ROUTE_TCL  = $(TOP_HOOKS)/pre_grt.tcl

# Final report
export PRE_FINAL_REPORT_TCL = $(TOP_HOOKS)/pre_final_report.tcl
