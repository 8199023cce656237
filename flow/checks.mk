# Project checks beside sign-off

SHELL := /bin/bash

CHECKS_ROOT     := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHECKS_MAKEFILE := $(abspath $(firstword $(MAKEFILE_LIST)))
CHECKS_DIR      ?= $(CHECKS_ROOT)/build/checks
CHECKS_THREADS  ?= 2

# Final databases and their views
CHECK_TILE_RESULTS  ?= $(CHECKS_ROOT)/build/perm_tile/results/asap7/perm_tile/base
CHECK_TOP_RESULTS   ?= $(CHECKS_ROOT)/build/perm_top/results/asap7/perm_top/base
CHECK_TILE_ODB      ?= $(CHECK_TILE_RESULTS)/6_final.odb
CHECK_TOP_ODB       ?= $(CHECK_TOP_RESULTS)/6_final.odb
CHECK_TILE_SPEF     ?= $(CHECK_TILE_RESULTS)/6_final.spef
CHECK_TOP_SPEF      ?= $(CHECK_TOP_RESULTS)/6_final.spef
CHECK_TILE_NETLIST  ?= $(CHECK_TILE_RESULTS)/6_final.v
CHECK_TOP_NETLIST   ?= $(CHECK_TOP_RESULTS)/6_final.v
CHECK_TILE_LIB_SLOW ?= $(CHECK_TILE_RESULTS)/perm_tile_slow.lib
CHECK_TILE_LIB_FAST ?= $(CHECK_TILE_RESULTS)/perm_tile_fast.lib

# Every SDC of both levels, sign-off modes and flow
CHECK_CONSTRAINTS ?= $(CHECKS_ROOT)/flow/constraints
CHECK_TILE_SDC    ?= $(addprefix $(CHECK_CONSTRAINTS)/perm_tile_,func.sdc shift.sdc capture.sdc flow.sdc)
CHECK_TOP_SDC     ?= $(addprefix $(CHECK_CONSTRAINTS)/perm_top_,func.sdc shift.sdc capture.sdc flow.sdc)

CHECK_CAPTURE_LEVELS ?= rtl tile top

OWN_CHECKS = idle-power shift-ir slvt clock-slew floorplan four-state capture-pulses mutant-widths

.PHONY: own-checks $(addprefix own-,$(OWN_CHECKS))

# Run every check, even after a failure, and count the results
own-checks:
	@mkdir -p $(CHECKS_DIR); passed=0; failed=""; \
	for check in $(OWN_CHECKS); do \
	  echo "== own-$$check"; \
	  if $(MAKE) --no-print-directory -C $(CHECKS_ROOT) -f $(CHECKS_MAKEFILE) own-$$check; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed="$$failed $$check"; \
	  fi; \
	done; \
	echo "own checks: $$passed passed, failed:$${failed:- none}"; \
	test -z "$$failed"

# Idle against peak power, and shift-mode IR drop, through sign-off variants
own-idle-power:
	@mkdir -p $(CHECKS_DIR)
	set -o pipefail; cd $(CHECKS_ROOT) && python3 scripts/checks/idle_power.py \
	  --tile-odb $(CHECK_TILE_ODB) --top-odb $(CHECK_TOP_ODB) \
	  --out $(CHECKS_DIR)/idle_power --jobs $(CHECKS_THREADS) 2>&1 | tee $(CHECKS_DIR)/idle_power.log

own-shift-ir:
	@mkdir -p $(CHECKS_DIR)
	set -o pipefail; cd $(CHECKS_ROOT) && python3 scripts/checks/shift_ir.py \
	  --tile-odb $(CHECK_TILE_ODB) --top-odb $(CHECK_TOP_ODB) \
	  --out $(CHECKS_DIR)/shift_ir --jobs $(CHECKS_THREADS) 2>&1 | tee $(CHECKS_DIR)/shift_ir.log

# Cell and clock checks on the final databases
own-slvt:
	@mkdir -p $(CHECKS_DIR)
	set -o pipefail; openroad -python -exit $(CHECKS_ROOT)/scripts/checks/slvt_share.py \
	  --tile-odb $(CHECK_TILE_ODB) --top-odb $(CHECK_TOP_ODB) 2>&1 | tee $(CHECKS_DIR)/slvt.log

own-clock-slew:
	@mkdir -p $(CHECKS_DIR)
	set -o pipefail; python3 $(CHECKS_ROOT)/scripts/checks/clock_slew.py \
	  --tile-sdc $(CHECK_TILE_SDC) --top-sdc $(CHECK_TOP_SDC) \
	  --tile-odb $(CHECK_TILE_ODB) --top-odb $(CHECK_TOP_ODB) \
	  --tile-spef=$(CHECK_TILE_SPEF) --top-spef=$(CHECK_TOP_SPEF) \
	  --tile-lib-slow=$(CHECK_TILE_LIB_SLOW) --tile-lib-fast=$(CHECK_TILE_LIB_FAST) \
	  --threads $(CHECKS_THREADS) 2>&1 | tee $(CHECKS_DIR)/clock_slew.log

# Utilisation, channels and shift edges; a skipped item counts as a failure here
own-floorplan:
	@mkdir -p $(CHECKS_DIR)
	set -o pipefail; cd $(CHECKS_ROOT) && openroad -python -exit scripts/check_floorplan.py \
	  --tile-odb $(CHECK_TILE_ODB) --top-odb $(CHECK_TOP_ODB) --bumps flow/top/power_sources.toml \
	  2>&1 | tee $(CHECKS_DIR)/floorplan.log
	@grep -q " failed, 0 skipped$$" $(CHECKS_DIR)/floorplan.log || { echo "own-floorplan: FAIL, items were skipped"; exit 1; }

# Simulations
own-four-state:
	@mkdir -p $(CHECKS_DIR)
	set -o pipefail; bash $(CHECKS_ROOT)/tests/sim/four_state.sh 2>&1 | tee $(CHECKS_DIR)/four_state.log

own-capture-pulses:
	@mkdir -p $(CHECKS_DIR)
	set -o pipefail; TILE_NETLIST=$(CHECK_TILE_NETLIST) TOP_NETLIST=$(CHECK_TOP_NETLIST) \
	  bash $(CHECKS_ROOT)/tests/sim/capture_pulses.sh $(CHECK_CAPTURE_LEVELS) 2>&1 | tee $(CHECKS_DIR)/capture_pulses.log

# The launch-space survivor of the sign-off mutants, caught at W = 8
own-mutant-widths:
	@mkdir -p $(CHECKS_DIR)
	set -o pipefail; BENCH_JOBS=$(CHECKS_THREADS) MUTANT_WORK=$(CHECKS_DIR)/mutant_widths \
	  bash $(CHECKS_ROOT)/tests/sim/mutant_tests.sh 2>&1 | tee $(CHECKS_DIR)/mutant_widths.log

# Shift- and func-mode drop at SS and FF, and the hold reports of the full
# sign-off runs, for the hand-off
.PHONY: ir-hold-reports
ir-hold-reports:
	@mkdir -p $(CHECKS_DIR)
	set -o pipefail; cd $(CHECKS_ROOT) && python3 scripts/checks/ir_hold_reports.py \
	  --tile-odb $(CHECK_TILE_ODB) --top-odb $(CHECK_TOP_ODB) \
	  --out $(CHECKS_ROOT)/build/handoff/reports --jobs $(CHECKS_THREADS) 2>&1 | tee $(CHECKS_DIR)/ir_hold_reports.log

# The core controller's scan_en synchronizer takes its clock less than 100 ps
# after the mean core_clk register arrival, as the top's capture constraints
# (Capture entry) count on, at each corner of the top's sign-off extraction
.PHONY: capture-sync-clock
capture-sync-clock:
	@mkdir -p $(CHECKS_DIR)
	set -o pipefail; bash $(CHECKS_ROOT)/scripts/checks/capture_sync_clock.sh 2>&1 | tee $(CHECKS_DIR)/capture_sync_clock.log
