# Structural timing proofs

PROOFS_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PROOF_TILE_ODB ?= $(PROOFS_ROOT)/build/perm_tile/results/asap7/perm_tile/base/6_final.odb
PROOF_TOP_ODB  ?= $(PROOFS_ROOT)/build/perm_top/results/asap7/perm_top/base/6_final.odb

.PHONY: shift-ports

# Prove the shift false paths on functional ports at both levels
# Both levels run even when the first fails, so that one pass names every pin.
shift-ports:
	@status=0; \
	openroad -python -exit $(PROOFS_ROOT)/tests/timing/shift_ports.py \
	  --odb $(PROOF_TILE_ODB) --level tile || status=1; \
	openroad -python -exit $(PROOFS_ROOT)/tests/timing/shift_ports.py \
	  --odb $(PROOF_TOP_ODB) --level top || status=1; \
	exit $$status

# Prove that the clock controllers wait three cycles after taking the fall of
# scan_en, which the capture SDCs' multicycle on scan_en rests on
.PHONY: capture-entry-proof
capture-entry-proof:
	bash $(PROOFS_ROOT)/tests/formal/capture_entry.sh
