# Flat timing across the levels

FLAT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLAT_WORK ?= $(FLAT_ROOT)/build/flat_timing

# Final netlists of both levels
FLAT_TILE_RESULTS ?= $(or $(TILE_RESULTS),$(FLAT_ROOT)/build/perm_tile/results/asap7/perm_tile/base)
FLAT_TOP_RESULTS  ?= $(or $(TOP_RESULTS),$(FLAT_ROOT)/build/perm_top/results/asap7/perm_top/base)
FLAT_TILE_NETLIST ?= $(FLAT_TILE_RESULTS)/6_final.v
FLAT_TOP_NETLIST  ?= $(FLAT_TOP_RESULTS)/6_final.v

# Parasitics
# Sign-off extracts each level afresh and judges that extraction, so its SPEF
# is read where it exists and the flow's otherwise. {corner} becomes the
# corner name in each session.
FLAT_SIGNOFF_DIR ?= $(FLAT_ROOT)/build/signoff
FLAT_TILE_SPEF ?= $(if $(wildcard $(FLAT_SIGNOFF_DIR)/perm_tile/parasitics/*.spef),$(FLAT_SIGNOFF_DIR)/perm_tile/parasitics/{corner}.spef,$(FLAT_TILE_RESULTS)/6_final.spef)
FLAT_TOP_SPEF  ?= $(if $(wildcard $(FLAT_SIGNOFF_DIR)/perm_top/parasitics/*.spef),$(FLAT_SIGNOFF_DIR)/perm_top/parasitics/{corner}.spef,$(FLAT_TOP_RESULTS)/6_final.spef)

# Sessions
FLAT_MODES         ?= func shift capture
FLAT_CORNERS       ?= slow typical fast
FLAT_JOBS          ?= 2
FLAT_ALLOW_NO_SPEF ?= 0

.PHONY: flat-timing

flat-timing:
	env FLAT_WORK=$(FLAT_WORK) \
	  FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
	  FLAT_TILE_SPEF='$(FLAT_TILE_SPEF)' FLAT_TOP_SPEF='$(FLAT_TOP_SPEF)' \
	  FLAT_MODES='$(FLAT_MODES)' FLAT_CORNERS='$(FLAT_CORNERS)' \
	  FLAT_JOBS=$(FLAT_JOBS) FLAT_ALLOW_NO_SPEF=$(FLAT_ALLOW_NO_SPEF) \
	  bash $(FLAT_ROOT)/scripts/flat_timing.sh
