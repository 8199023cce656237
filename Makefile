# Darningo-PERM build and checks
SHELL := /bin/bash
.DEFAULT_GOAL := bench

export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR ?= /tmp
SIGNOFF_CORES ?= 2

# Dates by content
# A build folder kept under another checkout keeps its stages: each file of
# the checkout takes back the date at which its content was first built
# (scripts/input_dates.py), so that make builds a stage again only when an
# input's content changed. The outermost make does this once.
ifeq ($(MAKELEVEL),0)
INPUT_DATES := $(shell python3 $(CURDIR)/scripts/input_dates.py --root $(CURDIR) --manifest $(CURDIR)/build/input_dates.json)
ifneq ($(.SHELLSTATUS),0)
$(error $(INPUT_DATES))
endif
endif

include flow/tile.mk
include flow/top.mk
include flow/checks.mk
include flow/proofs.mk
include flow/flat.mk
include flow/reports.mk
include flow/handoff.mk
include flow/formal.mk

.PHONY: bench bench-widths unit model check-floorplan check-placement early signoff ci

# Simulation
bench:
	signoff run signoff/perm_top.toml -j $(SIGNOFF_CORES) --only design,bench

bench-widths:
	bash tb/run_widths.sh

unit:
	@passed=0; failed=0; \
	for test in tests/unit/*/run.sh; do \
	  echo "== $$test"; \
	  if bash $$test; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "FAIL $$test"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

model:
	python3 -m pytest -q model

# Floorplan and scan targets on the placed tile and the newest top database
TOP_CHECK_ODB ?= $(firstword $(wildcard $(TOP_WORK)/placed.odb) $(TOP_WORK)/floorplan.odb)

TILE_FLOW_SDC  = $(CURDIR)/flow/constraints/perm_tile_flow.sdc
CHECK_FLOORPLAN = openroad -python -exit scripts/check_floorplan.py --tile-odb $(TILE_RESULTS)/3_place.odb

check-floorplan:
	$(CHECK_FLOORPLAN) --top-odb $(TOP_CHECK_ODB) --bumps flow/top/power_sources.toml

# Unconstrained endpoints, unmatched constraints, illegal macros and loose supplies
check-placement:
	$(CHECK_FLOORPLAN) --sanity --tile-sdc $(TILE_FLOW_SDC) \
	  $(if $(wildcard $(TOP_WORK)/placed.odb),--top-odb $(TOP_WORK)/placed.odb --top-sdc $(TOP_SDC) --tile-lib $(TILE_LIB_SLOW))

# Constraints and taps before routing
early:
	signoff run signoff/perm_tile.toml -j $(SIGNOFF_CORES) --early $(TILE_RESULTS)/3_place.odb
	signoff run signoff/perm_top.toml -j $(SIGNOFF_CORES) --early $(TOP_WORK)/synth.v

# Every level from a clean checkout: both flows, the sign-off command at both
# levels, then the project's own checks on the final databases. The tile's
# sign-off runs beside the top's flow, and the top's sign-off beside the own
# checks. Flat timing and the synchronizer clock check read the top
# sign-off's extraction, and the IR and hold reports its hold reports, so all
# three follow it. Every stream runs to its end after another fails, and the
# target fails if any did. Each stream logs to build/signoff_logs.
SIGNOFF_RUN_CORES ?= 8
SIGNOFF_TILE_CORES ?= 2
SIGNOFF_LOGS = $(CURDIR)/build/signoff_logs
SIGNOFF_STREAMS = signoff-tile signoff-top-flow
SIGNOFF_FINAL_STREAMS = signoff-top-run signoff-checks

.PHONY: $(SIGNOFF_STREAMS) $(SIGNOFF_FINAL_STREAMS)
signoff:
	mkdir -p $(SIGNOFF_LOGS)
	$(MAKE) --no-print-directory tile-abstract
	status=0; \
	$(MAKE) --no-print-directory -k -j2 $(SIGNOFF_STREAMS) || status=1; \
	$(MAKE) --no-print-directory -k -j2 $(SIGNOFF_FINAL_STREAMS) || status=1; \
	grep -h "^SIGNOFF\|^own checks\|^flat:\|^ir_hold_reports: [PF]\|^capture_sync_clock: [PF]\|^stream" $(SIGNOFF_LOGS)/*.log; \
	exit $$status

# A stream's recipe logs to its own file and names its end
signoff_stream = mkdir -p $(SIGNOFF_LOGS); set -o pipefail; { $(1); } 2>&1 | tee $(SIGNOFF_LOGS)/$(2).log > /dev/null \
  && echo "stream $(2): done" | tee -a $(SIGNOFF_LOGS)/$(2).log \
  || { echo "stream $(2): FAILED" | tee -a $(SIGNOFF_LOGS)/$(2).log; exit 1; }

signoff-tile:
	$(call signoff_stream,signoff run signoff/perm_tile.toml -j $(SIGNOFF_TILE_CORES),tile_signoff)

signoff-top-flow:
	$(call signoff_stream,$(MAKE) --no-print-directory top-final,top_flow)

signoff-top-run:
	$(call signoff_stream,signoff run signoff/perm_top.toml -j $(SIGNOFF_RUN_CORES) \
	  && $(MAKE) --no-print-directory -k -j2 flat-timing ir-hold-reports capture-sync-clock FLAT_JOBS=3 CHECKS_THREADS=2,top_signoff)

signoff-checks:
	$(call signoff_stream,status=0; $(MAKE) --no-print-directory own-checks CHECKS_THREADS=2 || status=1; \
	  $(MAKE) --no-print-directory scan-shift-final || status=1; \
	  $(MAKE) --no-print-directory shift-ports || status=1; \
	  $(MAKE) --no-print-directory capture-entry-proof || status=1; exit $$status,own_checks)

# Flush every chain of both final netlists
.PHONY: scan-shift-final
scan-shift-final:
	test -f $(TILE_RESULTS)/6_final.odb -a -f $(TOP_RESULTS)/6_final.odb
	bash tests/sim/scan_shift.sh tile top

# Continuous integration
# Each step logs to its own file and leaves a stamp, so that independent steps
# can run side by side (CI_JOBS) and the summary counts them all.
CI_DIR  := $(TOP_WORK)/ci
CI_JOBS ?= 1

define ci_step
.PHONY: ci-$(1)
ci-$(1): $(addprefix ci-,$(2))
	@mkdir -p $(CI_DIR)
	@if ! $(foreach step,$(2),test -e $(CI_DIR)/$(step).ok &&) true; then \
	  echo "FAIL $(1): an earlier step failed"; touch $(CI_DIR)/$(1).fail; \
	else \
	  echo "== $(1) started"; \
	  if ( $(3) ) > $(CI_DIR)/$(1).log 2>&1; then \
	    echo "PASS $(1)"; touch $(CI_DIR)/$(1).ok; \
	  else \
	    echo "FAIL $(1), last lines of $(CI_DIR)/$(1).log:"; tail -n 25 $(CI_DIR)/$(1).log; touch $(CI_DIR)/$(1).fail; \
	  fi; \
	fi
endef

comma := ,
CI_TOP_ARGS = TILE_ABSTRACT_DIR=$(TOP_TILE_EARLY_RESULTS) TOP_PLACE_VIEWS=$(TOP_TILE_EARLY_RESULTS)

CI_SIGNOFF = signoff run -j $(SIGNOFF_CORES)
CI_SIGNOFF_MUTANTS = signoff run -j 4

$(eval $(call ci_step,top-bench,,$(CI_SIGNOFF) --out $(CI_DIR)/top-bench.signoff signoff/perm_top.toml --only lock$(comma)design$(comma)bench))
$(eval $(call ci_step,tile-bench,,$(CI_SIGNOFF) --out $(CI_DIR)/tile-bench.signoff signoff/perm_tile.toml --only lock$(comma)design$(comma)bench))
$(eval $(call ci_step,top-mutants,top-bench,$(CI_SIGNOFF_MUTANTS) --out $(CI_DIR)/top-mutants.signoff signoff/perm_top.toml --only mutants))
$(eval $(call ci_step,tile-mutants,tile-bench,$(CI_SIGNOFF_MUTANTS) --out $(CI_DIR)/tile-mutants.signoff signoff/perm_tile.toml --only mutants))
$(eval $(call ci_step,top-coverage,top-bench,$(CI_SIGNOFF_MUTANTS) --out $(CI_DIR)/top-coverage.signoff signoff/perm_top.toml --only coverage))
$(eval $(call ci_step,capture-entry,,$(MAKE) --no-print-directory capture-entry-proof))
$(eval $(call ci_step,tile-place,,$(MAKE) --no-print-directory tile-place))
$(eval $(call ci_step,tile-check,tile-place,$(CHECK_FLOORPLAN) --sanity --tile-sdc $(TILE_FLOW_SDC)))
$(eval $(call ci_step,tile-early,tile-place,$(CI_SIGNOFF) --out $(CI_DIR)/tile-early.signoff signoff/perm_tile.toml --early $(TILE_RESULTS)/3_place.odb))
$(eval $(call ci_step,top-synth,tile-place,$(MAKE) --no-print-directory top-tile-early top-synth $(CI_TOP_ARGS)))
$(eval $(call ci_step,top-early,top-synth,$(CI_SIGNOFF) --out $(CI_DIR)/top-early.signoff signoff/perm_top.toml --early $(TOP_WORK)/synth.v))
$(eval $(call ci_step,top-floorplan,top-synth,$(MAKE) --no-print-directory top-floorplan $(CI_TOP_ARGS)))
$(eval $(call ci_step,floorplan-check,top-floorplan,$(MAKE) --no-print-directory check-floorplan TOP_CHECK_ODB=$(TOP_WORK)/floorplan.odb))

CI_STEPS = top-bench tile-bench top-mutants tile-mutants top-coverage capture-entry tile-place tile-check tile-early top-synth top-early top-floorplan floorplan-check

ci:
	@rm -rf $(CI_DIR)
	@$(MAKE) --no-print-directory -j $(CI_JOBS) $(addprefix ci-,$(CI_STEPS))
	@passed=$$(ls $(CI_DIR)/*.ok 2>/dev/null | wc -l); \
	failed=$$(ls $(CI_DIR)/*.fail 2>/dev/null | wc -l); \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0 -a $$passed -eq $(words $(CI_STEPS))
