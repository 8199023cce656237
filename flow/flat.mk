# Flat timing across the levels

FLAT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLAT_WORK ?= $(FLAT_ROOT)/build/flat_timing

# Netlists and parasitics
# Sign-off extracts each level afresh and judges that extraction, so its SPEF
# is read where it exists, with the netlist written beside it. Otherwise the
# flow's final netlist and SPEF are read. In a SPEF path, {corner} becomes
# slow, typical or fast, and {process} becomes SS, TT or FF, the names of
# sign-off's corners.
FLAT_TILE_RESULTS ?= $(or $(TILE_RESULTS),$(FLAT_ROOT)/build/perm_tile/results/asap7/perm_tile/base)
FLAT_TOP_RESULTS  ?= $(or $(TOP_RESULTS),$(FLAT_ROOT)/build/perm_top/results/asap7/perm_top/base)
FLAT_SIGNOFF_DIR  ?= $(FLAT_ROOT)/build/signoff
flat_signoff = $(wildcard $(FLAT_SIGNOFF_DIR)/$(1)/parasitics/*.spef)

FLAT_TILE_NETLIST ?= $(if $(call flat_signoff,perm_tile),$(FLAT_SIGNOFF_DIR)/perm_tile/layout/final.v,$(FLAT_TILE_RESULTS)/6_final.v)
FLAT_TILE_SPEF    ?= $(if $(call flat_signoff,perm_tile),$(FLAT_SIGNOFF_DIR)/perm_tile/parasitics/{process}.spef,$(FLAT_TILE_RESULTS)/6_final.spef)
FLAT_TOP_NETLIST  ?= $(if $(call flat_signoff,perm_top),$(FLAT_SIGNOFF_DIR)/perm_top/layout/final.v,$(FLAT_TOP_RESULTS)/6_final.v)
FLAT_TOP_SPEF     ?= $(if $(call flat_signoff,perm_top),$(FLAT_SIGNOFF_DIR)/perm_top/parasitics/{process}.spef,$(FLAT_TOP_RESULTS)/6_final.spef)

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
