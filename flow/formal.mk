# Formal checks of the mutant survivors

FORMAL_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FORMAL_WORK  ?= $(FORMAL_ROOT)/build/formal_mutants
FORMAL_LIMIT ?= 1500

.PHONY: formal-mutants

# Prove each survivor equal to the original, and see every check fail on a bad input
formal-mutants:
	@mkdir -p $(FORMAL_WORK)
	set -o pipefail; python3 $(FORMAL_ROOT)/tests/formal/formal_mutants.py \
	  --work $(FORMAL_WORK) --limit $(FORMAL_LIMIT) 2>&1 | tee $(FORMAL_WORK)/formal_mutants.log
