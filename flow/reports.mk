# Reports on the top's runs

SHELL := /bin/bash

REPORT_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
REPORT_DIR     ?= $(REPORT_ROOT)/build/reports
REPORT_THREADS ?= 4
REPORT_CORNERS ?= SS FF

# Final top, sign-off parasitics and tile views
REPORT_ODB        ?= $(REPORT_ROOT)/build/perm_top/results/asap7/perm_top/base/6_final.odb
REPORT_SPEF_DIR   ?= $(REPORT_ROOT)/build/signoff/perm_top/parasitics
REPORT_SDC        ?= $(REPORT_ROOT)/flow/constraints/perm_top_func.sdc
REPORT_TILE_VIEWS ?= $(or $(TILE_RESULTS),$(REPORT_ROOT)/build/perm_tile/results/asap7/perm_tile/base)

# Libraries of a corner, in the order that sign-off reads them
REPORT_LIB_DIR      ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/lib/NLDM
REPORT_LIB_FAMILIES  = AO_%_nldm_211120.lib.gz INVBUF_%_nldm_220122.lib.gz OA_%_nldm_211120.lib.gz \
  SEQ_%_nldm_220123.lib SIMPLE_%_nldm_211120.lib.gz
report_view = $(REPORT_TILE_VIEWS)/perm_tile_$(if $(filter SS,$(1)),slow,$(if $(filter FF,$(1)),fast,typical)).lib
report_libs = $(foreach vt,RVT LVT SLVT,$(foreach family,$(REPORT_LIB_FAMILIES), \
  $(REPORT_LIB_DIR)/asap7sc7p5t_$(subst %,$(vt)_$(1),$(family)))) $(call report_view,$(1))

# One session a report and corner
define report_target
.PHONY: report-$(subst _,-,$(1))-$(2)
report-$(subst _,-,$(1))-$(2):
	@mkdir -p $(REPORT_DIR)
	set -o pipefail; env REPORT_ODB=$(REPORT_ODB) REPORT_SPEF=$(REPORT_SPEF_DIR)/$(2).spef \
	  REPORT_LIBS='$(strip $(call report_libs,$(2)))' REPORT_SDC=$(REPORT_SDC) \
	  REPORT_CORNER=$(2) REPORT_OUT=$(REPORT_DIR)/$(1)_$(2).tsv \
	  openroad -no_splash -no_init -threads $(REPORT_THREADS) -exit $(REPORT_ROOT)/scripts/report_$(1).tcl \
	  2>&1 | tee $(REPORT_DIR)/$(1)_$(2).log
endef
$(foreach corner,$(REPORT_CORNERS),$(foreach report,tile_nets clock_insertion, \
  $(eval $(call report_target,$(report),$(corner)))))

.PHONY: report-tile-nets report-clock-insertion
report-tile-nets: $(addprefix report-tile-nets-,$(REPORT_CORNERS))
report-clock-insertion: $(addprefix report-clock-insertion-,$(REPORT_CORNERS))

# Top pins by edge and layer, for the integration notes
.PHONY: pin-map
pin-map:
	@mkdir -p $(REPORT_DIR)
	rm -f $(REPORT_DIR)/pin_map.rst
	set -o pipefail; openroad -python -no_splash -threads 1 -exit $(REPORT_ROOT)/scripts/handoff/pin_map.py \
	  --odb $(REPORT_ODB) --out $(REPORT_DIR)/pin_map.rst 2>&1 | tee $(REPORT_DIR)/pin_map.log
