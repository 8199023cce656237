# Hand-off views of both levels

SHELL := /bin/bash

HANDOFF_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
HANDOFF_MAKE    := $(abspath $(lastword $(MAKEFILE_LIST)))
HANDOFF_SCRIPTS := $(HANDOFF_ROOT)/scripts/handoff
HANDOFF_DIR     ?= $(HANDOFF_ROOT)/build/handoff
HANDOFF_WORK    ?= $(HANDOFF_ROOT)/build/handoff_work
FLOW_HOME       ?= /opt/orfs/flow

# Sessions run on one thread each, two at a time, beside the flow runs.
HANDOFF_JOBS ?= 2

# Final databases and the flows' own files
# Set the databases to an earlier stage to try the steps before the final
# ones exist; such a stage has no routing, so its parasitics must be
# estimated (HANDOFF_PARASITICS=estimate) and it has no GDS.
HANDOFF_TILE_RESULTS ?= $(HANDOFF_ROOT)/build/perm_tile/results/asap7/perm_tile/base
HANDOFF_TOP_RESULTS  ?= $(HANDOFF_ROOT)/build/perm_top/results/asap7/perm_top/base
HANDOFF_TILE_ODB     ?= $(HANDOFF_TILE_RESULTS)/6_final.odb
HANDOFF_TOP_ODB      ?= $(HANDOFF_TOP_RESULTS)/6_final.odb
HANDOFF_TILE_GDS     ?= $(HANDOFF_TILE_RESULTS)/6_final.gds
HANDOFF_TOP_GDS      ?= $(HANDOFF_TOP_RESULTS)/6_final.gds
HANDOFF_TILE_CHAINS  ?= $(HANDOFF_TILE_RESULTS)/scan_chains.txt
HANDOFF_TOP_CHAINS   ?= $(HANDOFF_TOP_RESULTS)/scan_chains.txt
HANDOFF_TILE_VIEWS   ?= $(HANDOFF_TILE_RESULTS)
HANDOFF_PARASITICS   ?= extract
HANDOFF_TOP_SLEWS    ?= 0 80 200 400

HANDOFF_LEVELS  = perm_tile perm_top
HANDOFF_CORNERS = slow typical fast
HANDOFF_MODES   = func shift capture

HANDOFF_ENV = env FLOW_HOME=$(FLOW_HOME) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 HANDOFF_DIR=$(HANDOFF_DIR) \
  HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_TILE_VIEWS=$(HANDOFF_DIR)/perm_tile HANDOFF_PARASITICS=$(HANDOFF_PARASITICS)
HANDOFF_OPENROAD = openroad -no_init -no_splash -threads 1 -exit
HANDOFF_STA      = sta -no_init -no_splash -threads 1 -exit

handoff_odb = $(if $(filter perm_tile,$(1)),$(HANDOFF_TILE_ODB),$(HANDOFF_TOP_ODB))
handoff_gds = $(if $(filter perm_tile,$(1)),$(HANDOFF_TILE_GDS),$(HANDOFF_TOP_GDS))
handoff_chains = $(if $(filter perm_tile,$(1)),$(HANDOFF_TILE_CHAINS),$(HANDOFF_TOP_CHAINS))
handoff_wires = $(HANDOFF_ROOT)/flow/$(if $(filter perm_tile,$(1)),tile,top)/parasitics.tcl
handoff_tile_libs_perm_top = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/perm_tile/perm_tile_$(corner).lib \
  $(HANDOFF_DIR)/perm_tile/perm_tile_$(corner)_early.lib)

.PHONY: handoff handoff-views handoff-check handoff-ports handoff-clean

handoff-clean:
	rm -rf $(HANDOFF_DIR)/perm_tile $(HANDOFF_DIR)/perm_top $(HANDOFF_WORK)

ifneq ($(abspath $(firstword $(MAKEFILE_LIST))),$(HANDOFF_MAKE))

# Run the hand-off in a make of its own
# Its rules then never meet the flows' rules, so that a missing file of a
# level can never start a flow run.
handoff handoff-views handoff-check handoff-ports:
	$(MAKE) --no-print-directory -f $(HANDOFF_MAKE) -j $(HANDOFF_JOBS) $@

else

# Gather, read back and compare
# The read-back and the comparison go on past a failed session, so that each
# record is complete.
handoff:
	$(MAKE) --no-print-directory -f $(HANDOFF_MAKE) handoff-views
	status=0; \
	$(MAKE) --no-print-directory -f $(HANDOFF_MAKE) -k handoff-check || status=1; \
	$(MAKE) --no-print-directory -f $(HANDOFF_MAKE) -k handoff-ports || status=1; \
	echo "hand-off views and records: $(HANDOFF_DIR)"; \
	exit $$status

handoff-views: $(foreach level,$(HANDOFF_LEVELS), \
  $(addprefix $(HANDOFF_DIR)/$(level)/$(level),.gds .lef .v _scan_chains.txt \
    $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner)_early.lib _$(corner).spef) \
    $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc)))

define handoff_level
# Copy the database once
# Every session of the level then reads the same database, even while the
# flow writes its results.
$(HANDOFF_WORK)/$(1)/$(1).odb: $(call handoff_odb,$(1))
	mkdir -p $$(@D) $(HANDOFF_DIR)/$(1)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(1).gds: $(call handoff_gds,$(1))
	mkdir -p $$(@D)
	cp $$< $$@

# Write the netlist and the parasitics of each corner
$(HANDOFF_DIR)/$(1)/$(1).v $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(1)_$(corner).spef) &: \
  $(HANDOFF_WORK)/$(1)/$(1).odb $(HANDOFF_SCRIPTS)/export.tcl $(if $(filter perm_top,$(1)),$(HANDOFF_DIR)/perm_tile/perm_tile_slow.lib)
	set -o pipefail; $(HANDOFF_ENV) HANDOFF_LEVEL=$(1) HANDOFF_ODB=$$< HANDOFF_OUT=$(HANDOFF_DIR)/$(1) \
	  HANDOFF_WIRE_SETTINGS=$(call handoff_wires,$(1)) \
	  $(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/export.tcl 2>&1 | tee $(HANDOFF_WORK)/$(1)/export.log | grep '^handoff'

# Resolve each mode's constraints on the level
$(HANDOFF_DIR)/$(1)/$(1)_%.sdc: $(HANDOFF_ROOT)/flow/constraints/$(1)_%.sdc $(HANDOFF_DIR)/$(1)/$(1)_slow.spef \
  $(HANDOFF_SCRIPTS)/resolve_sdc.tcl $(if $(filter perm_top,$(1)),$(HANDOFF_DIR)/perm_tile/perm_tile_slow.lib)
	set -o pipefail; $(HANDOFF_ENV) HANDOFF_LEVEL=$(1) HANDOFF_MODE=$$* HANDOFF_ODB=$(HANDOFF_WORK)/$(1)/$(1).odb \
	  HANDOFF_SPEF=$(HANDOFF_DIR)/$(1)/$(1)_slow.spef HANDOFF_SOURCE_SDC=$$< HANDOFF_OUT=$(HANDOFF_DIR)/$(1) \
	  HANDOFF_DATABASE=$(call handoff_odb,$(1)) \
	  $(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/resolve_sdc.tcl 2>&1 | tee $(HANDOFF_WORK)/$(1)/sdc_$$*.log | grep '^handoff'

# Describe the scan chains and hold them to the flow's list
$(HANDOFF_DIR)/$(1)/$(1)_scan_chains.txt: $(HANDOFF_WORK)/$(1)/$(1).odb $(HANDOFF_DIR)/$(1)/$(1)_shift.sdc \
  $(call handoff_chains,$(1)) $(HANDOFF_SCRIPTS)/scan_chains.py
	set -o pipefail; openroad -python -no_splash -exit $(HANDOFF_SCRIPTS)/scan_chains.py \
	  --odb $$< --source $(call handoff_odb,$(1)) --level $(1) --flow-chains $(call handoff_chains,$(1)) --shift-sdc $(HANDOFF_DIR)/$(1)/$(1)_shift.sdc \
	  $(if $(filter perm_top,$(1)),--tile-chains $(HANDOFF_TILE_CHAINS)) --out $$@ 2>&1 \
	  | tee $(HANDOFF_WORK)/$(1)/scan.log | grep '^scan'

# Read back the abstract and timing views
$(HANDOFF_WORK)/$(1)/readback_views.txt: $(addprefix $(HANDOFF_DIR)/$(1)/$(1),.lef \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner)_early.lib)) \
  $(HANDOFF_SCRIPTS)/readback_views.tcl
	-$(HANDOFF_ENV) HANDOFF_LEVEL=$(1) HANDOFF_RECORD=$$@ \
	  $(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/readback_views.tcl > $$@.log 2>&1

# Read back the layout against the abstract
$(HANDOFF_WORK)/$(1)/readback_gds.txt: $(addprefix $(HANDOFF_DIR)/$(1)/$(1),.gds .lef) $(HANDOFF_SCRIPTS)/readback_gds.py
	-klayout -b -rd level=$(1) -rd gds=$(HANDOFF_DIR)/$(1)/$(1).gds -rd lef=$(HANDOFF_DIR)/$(1)/$(1).lef \
	  -rd record=$$@ -r $(HANDOFF_SCRIPTS)/readback_gds.py > $$@.log 2>&1

# Read back each mode at each corner
# Each mode is read once more at SS with the clock gates mended.
$(HANDOFF_WORK)/$(1)/readback_%.txt: $(addprefix $(HANDOFF_DIR)/$(1)/$(1),.v _slow.spef _func.sdc _shift.sdc _capture.sdc) \
  $(HANDOFF_SCRIPTS)/readback_timing.tcl $$(handoff_tile_libs_$(1))
	-$(HANDOFF_ENV) HANDOFF_LEVEL=$(1) HANDOFF_MODE=$$(word 1,$$(subst _, ,$$*)) HANDOFF_CORNER=$$(word 2,$$(subst _, ,$$*)) \
	  HANDOFF_MEND=$$(if $$(word 3,$$(subst _, ,$$*)),1,0) HANDOFF_RECORD=$$@ \
	  $(HANDOFF_STA) $(HANDOFF_SCRIPTS)/readback_timing.tcl > $$@.log 2>&1

# Gather the level's record and fail on any fault
.PHONY: handoff-check-$(1)
handoff-check-$(1): $(HANDOFF_WORK)/$(1)/readback_views.txt $(HANDOFF_WORK)/$(1)/readback_gds.txt \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/$(1)/readback_$(mode)_$(corner).txt) \
    $(HANDOFF_WORK)/$(1)/readback_$(mode)_slow_mended.txt)
	python3 $(HANDOFF_SCRIPTS)/readback_record.py --level $(1) --out $(HANDOFF_DIR)/$(1)/$(1)_readback.txt $$^

# Time the level's ports from its netlist and from its view
$(HANDOFF_WORK)/$(1)/ports_%.tsv: $(addprefix $(HANDOFF_DIR)/$(1)/$(1),.v _slow.spef \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner)_early.lib)) \
  $(HANDOFF_SCRIPTS)/port_timing.tcl $$(handoff_tile_libs_$(1))
	set -o pipefail; $(HANDOFF_ENV) HANDOFF_LEVEL=$(1) HANDOFF_SIDE=$$(word 1,$$(subst _, ,$$*)) \
	  HANDOFF_CORNER=$$(word 2,$$(subst _, ,$$*)) HANDOFF_OUT=$(HANDOFF_WORK)/$(1) \
	  $(HANDOFF_STA) $(HANDOFF_SCRIPTS)/port_timing.tcl 2>&1 | tee $(HANDOFF_WORK)/$(1)/ports_$$*.log | grep '^ports'
	mv $(HANDOFF_WORK)/$(1)/$(1)_$$*.tsv $$@

.PHONY: handoff-ports-$(1)
handoff-ports-$(1): $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/$(1)/ports_netlist_$(corner).tsv $(HANDOFF_WORK)/$(1)/ports_view_$(corner).tsv)
	failed=0; for corner in $(HANDOFF_CORNERS); do \
	  python3 $(HANDOFF_SCRIPTS)/compare_ports.py --level $(1) --corner $$$$corner \
	    --netlist $(HANDOFF_WORK)/$(1)/ports_netlist_$$$$corner.tsv --view $(HANDOFF_WORK)/$(1)/ports_view_$$$$corner.tsv \
	    --out $(HANDOFF_WORK)/$(1)/ports_$$$$corner.txt > /dev/null || failed=1; \
	  cat $(HANDOFF_WORK)/$(1)/ports_$$$$corner.txt; echo; \
	done > $(HANDOFF_DIR)/$(1)/$(1)_port_timing.txt; \
	grep -E '^(Worst|verdict)' $(HANDOFF_DIR)/$(1)/$(1)_port_timing.txt; \
	test $$$$failed = 0
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))

handoff-check: $(addprefix handoff-check-,$(HANDOFF_LEVELS))
handoff-ports: $(addprefix handoff-ports-,$(HANDOFF_LEVELS))

# Tile abstract and views, as the tile flow wrote them
$(HANDOFF_DIR)/perm_tile/perm_tile.lef: $(HANDOFF_TILE_VIEWS)/perm_tile.lef
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/perm_tile/perm_tile_%.lib: $(HANDOFF_TILE_VIEWS)/perm_tile_%.lib $(HANDOFF_SCRIPTS)/supply_pins.py
	mkdir -p $(@D)
	cp $< $@.tmp
	python3 $(HANDOFF_SCRIPTS)/supply_pins.py --lib $@.tmp
	mv $@.tmp $@

# Tile clock-to-output, one corner a session
# The tile flow writes no early view, so the hand-off measures the tile's
# earliest clock-to-output itself, on the same database and constraints.
define handoff_tile_outputs
$(HANDOFF_WORK)/perm_tile/views/perm_tile_$(1)_outputs.txt: $(HANDOFF_WORK)/perm_tile/perm_tile.odb \
  $(HANDOFF_DIR)/perm_tile/perm_tile_$(1).spef $(HANDOFF_ROOT)/flow/constraints/perm_tile_flow.sdc \
  $(call handoff_wires,perm_tile) $(HANDOFF_SCRIPTS)/tile_outputs.tcl $(HANDOFF_SCRIPTS)/clock_to_output.tcl
	mkdir -p $$(@D)
	set -o pipefail; $(HANDOFF_ENV) HANDOFF_CORNER=$(1) HANDOFF_OUTPUTS=$$@.tmp HANDOFF_ODB=$(HANDOFF_WORK)/perm_tile/perm_tile.odb \
	  HANDOFF_SPEF=$(HANDOFF_DIR)/perm_tile/perm_tile_$(1).spef HANDOFF_WIRE_SETTINGS=$(call handoff_wires,perm_tile) \
	  HANDOFF_SOURCE_SDC=$(HANDOFF_ROOT)/flow/constraints/perm_tile_flow.sdc \
	  $(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/tile_outputs.tcl 2>&1 | tee $$(@D)/outputs_$(1).log | grep '^handoff'
	mv $$@.tmp $$@
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_tile_outputs,$(corner))))

# Top views, one corner and input slew a session
# Each corner is joined into setup and hold tables over the input slew, as the
# tile's views are. A second session at each slew measures the derate of
# every input, which the join adds to its setup and hold tables.
define handoff_top_view
$(HANDOFF_WORK)/perm_top/views/$(1)_$(2)/perm_top_$(1).lib $(HANDOFF_WORK)/perm_top/views/$(1)_$(2)/perm_top_$(1)_outputs.txt &: \
  $(HANDOFF_WORK)/perm_top/perm_top.odb $(HANDOFF_DIR)/perm_top/perm_top_$(1).spef \
  $(HANDOFF_DIR)/perm_tile/perm_tile_$(1).lib $(HANDOFF_DIR)/perm_tile/perm_tile_$(1)_early.lib \
  $(HANDOFF_ROOT)/flow/constraints/perm_top_flow.sdc $(HANDOFF_SCRIPTS)/top_views.tcl $(HANDOFF_SCRIPTS)/clock_to_output.tcl
	mkdir -p $$(@D)
	set -o pipefail; $(HANDOFF_ENV) HANDOFF_CORNER=$(1) HANDOFF_SLEW=$(2) HANDOFF_OUT=$$(@D) \
	  HANDOFF_ODB=$(HANDOFF_WORK)/perm_top/perm_top.odb HANDOFF_SPEF=$(HANDOFF_DIR)/perm_top/perm_top_$(1).spef \
	  HANDOFF_SOURCE_SDC=$(HANDOFF_ROOT)/flow/constraints/perm_top_flow.sdc \
	  $(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/top_views.tcl 2>&1 | tee $$(@D)/views.log | grep '^handoff'

$(HANDOFF_WORK)/perm_top/views/$(1)_$(2)/perm_top_$(1)_ocv.txt: $(HANDOFF_WORK)/perm_top/perm_top.odb \
  $(HANDOFF_DIR)/perm_top/perm_top_$(1).spef \
  $(HANDOFF_DIR)/perm_tile/perm_tile_$(1).lib $(HANDOFF_DIR)/perm_tile/perm_tile_$(1)_early.lib \
  $(HANDOFF_ROOT)/flow/constraints/perm_top_flow.sdc $(HANDOFF_SCRIPTS)/top_views.tcl $(HANDOFF_SCRIPTS)/clock_to_output.tcl
	mkdir -p $$(@D)
	set -o pipefail; $(HANDOFF_ENV) HANDOFF_DERATES=1 HANDOFF_CORNER=$(1) HANDOFF_SLEW=$(2) HANDOFF_OUT=$$(@D) \
	  HANDOFF_ODB=$(HANDOFF_WORK)/perm_top/perm_top.odb HANDOFF_SPEF=$(HANDOFF_DIR)/perm_top/perm_top_$(1).spef \
	  HANDOFF_SOURCE_SDC=$(HANDOFF_ROOT)/flow/constraints/perm_top_flow.sdc \
	  $(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/top_views.tcl 2>&1 | tee $$(@D)/derates.log | grep '^handoff'
endef
$(foreach corner,$(HANDOFF_CORNERS),$(foreach slew,$(HANDOFF_TOP_SLEWS), \
  $(eval $(call handoff_top_view,$(corner),$(slew)))))

# Join each corner's slews with the derates
# The join fails on an input without a measured derate. merge_views.py would
# only warn and keep that input's plain values, which are kinder than the
# netlist.
define handoff_top_lib
$(HANDOFF_DIR)/perm_top/perm_top_$(1).lib: $(foreach slew,$(HANDOFF_TOP_SLEWS),$(HANDOFF_WORK)/perm_top/views/$(1)_$(slew)/perm_top_$(1).lib \
  $(HANDOFF_WORK)/perm_top/views/$(1)_$(slew)/perm_top_$(1)_ocv.txt) $(HANDOFF_ROOT)/flow/tile/merge_views.py $(HANDOFF_SCRIPTS)/supply_pins.py
	set -o pipefail; python3 $(HANDOFF_ROOT)/flow/tile/merge_views.py --max-transition 320 --out $$@.tmp \
	  $(foreach slew,$(HANDOFF_TOP_SLEWS),--derate $(slew)=$(HANDOFF_WORK)/perm_top/views/$(1)_$(slew)/perm_top_$(1)_ocv.txt) \
	  $(foreach slew,$(HANDOFF_TOP_SLEWS),$(slew)=$(HANDOFF_WORK)/perm_top/views/$(1)_$(slew)/perm_top_$(1).lib) \
	  | tee $(HANDOFF_WORK)/perm_top/views/merge_$(1).log
	! grep 'no measured derate' $(HANDOFF_WORK)/perm_top/views/merge_$(1).log
	python3 $(HANDOFF_SCRIPTS)/supply_pins.py --lib $$@.tmp
	mv $$@.tmp $$@
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_top_lib,$(corner))))

$(HANDOFF_DIR)/perm_top/perm_top.lef: $(HANDOFF_WORK)/perm_top/views/slow_$(firstword $(HANDOFF_TOP_SLEWS))/perm_top_slow.lib
	cp $(<D)/perm_top.lef $@

# Early views, for min
# Each is the late view with every clock-to-output table moved to the
# output's earliest path. The top's output arcs do not depend on the input
# slew, so the first slew's session serves.
handoff_outputs_perm_tile = $(HANDOFF_WORK)/perm_tile/views/perm_tile_$(1)_outputs.txt
handoff_outputs_perm_top = $(HANDOFF_WORK)/perm_top/views/$(1)_$(firstword $(HANDOFF_TOP_SLEWS))/perm_top_$(1)_outputs.txt
define handoff_early_view
$(HANDOFF_DIR)/$(1)/$(1)_$(2)_early.lib: $(HANDOFF_DIR)/$(1)/$(1)_$(2).lib $(call handoff_outputs_$(1),$(2)) \
  $(HANDOFF_SCRIPTS)/early_view.py
	set -o pipefail; python3 $(HANDOFF_SCRIPTS)/early_view.py --late $$< --outputs $(call handoff_outputs_$(1),$(2)) \
	  --out $$@.tmp | tee $(HANDOFF_WORK)/$(1)/early_$(2).log
	mv $$@.tmp $$@
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_early_view,$(level),$(corner)))))

endif
