.DEFAULT_GOAL := place

include tools/tools.mk
include flow/flow.mk
include model/model.mk
include tb/bench.mk

# The own checks read the back end's layout.
CHECK_CLOCK_DEF = $(LAYOUT_DIR)/$(FINAL_STAGE).def
CHECK_FINAL_DEF = $(LAYOUT_DIR)/$(FINAL_STAGE).def
CHECK_FINAL_NETLIST = $(LAYOUT_DIR)/$(FINAL_STAGE).v
CHECK_SPEF_slow = $(LAYOUT_DIR)/$(FINAL_STAGE)_slow.spef
CHECK_SPEF_fast = $(LAYOUT_DIR)/$(FINAL_STAGE)_fast.spef
include scripts/checks.mk

SIGNOFF_JOBS ?= 8

.PHONY: bench function ci test signoff

# FUNCTION
# The bench on the RTL with the lock check, then coverage and mutants.
bench: $(LEVEL_TOP_FILE) $(ECO_SOURCES)
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench --out $(BUILD)/signoff/bench

function: $(LEVEL_TOP_FILE) $(ECO_SOURCES)
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function

# SIGN-OFF
# Each level from the frozen sources to release 3.0's routed database, held to its digests, the metal-only patch
# and GDS, then the whole sign-off run, the shift-mode power and drop through the second configuration, the func
# power and drop over the workload's window through the third, the IR maps of both modes from the last two, the
# hand-off views, the project's own checks, which the target named by PROJECT_CHECKS runs, the mutants of the
# release 3.1 change and the interface rows that the RTL misses. Every step of every level runs, and any one
# failing fails the target.
PROJECT_CHECKS ?= checks
SIGNOFF_LEVELS ?= $(LEVELS)

.PHONY: signoff-level
signoff:
	@failed=""; for level in $(SIGNOFF_LEVELS); do \
		$(MAKE) LEVEL=$$level signoff-level || failed="$$failed $$level"; \
	done; \
	test -z "$$failed" || { echo "signoff: failed at$$failed"; exit 1; }

signoff-level: gds
	@mkdir -p $(BUILD)/signoff
	@rm -f $(BUILD)/signoff/failed
	$(MAKE) check-base || touch $(BUILD)/signoff/failed
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/full || touch $(BUILD)/signoff/failed
	$(MAKE) ir-shift || touch $(BUILD)/signoff/failed
	$(MAKE) ir-window || touch $(BUILD)/signoff/failed
	$(MAKE) ir-maps || touch $(BUILD)/signoff/failed
	$(MAKE) views || touch $(BUILD)/signoff/failed
	$(MAKE) $(PROJECT_CHECKS) || touch $(BUILD)/signoff/failed
	$(MAKE) patch-mutants || touch $(BUILD)/signoff/failed
	$(MAKE) check-write-edges || touch $(BUILD)/signoff/failed
	@test ! -e $(BUILD)/signoff/failed

# PATCH MUTANTS
# Mutants of the release 3.1 change, each in a copy of the patched sources, which the bench's revision run must
# fail, while the unmutated copy passes.
.PHONY: patch-mutants
patch-mutants: $(ECO_SOURCES)
	LEVEL=$(LEVEL) SOURCE_DIR=$(ECO_SOURCE_DIR) DESIGN=$(ECO_DESIGN_JSON) SCRATCH=$(BUILD)/patch_mutants JOBS=$(SIGNOFF_JOBS) \
	  sh tests/patch_mutants.sh

# INTERFACE ROWS THAT THE RTL MISSES
# The bench's write_edges test alone, through sign-off's bench check. Its rows stay open in tb/pending until the
# next base-layer revision meets them; a run without a verdict fails.
WRITE_EDGES_RESULT = $(BUILD)/checks/write_edges.txt

.PHONY: check-write-edges
check-write-edges: $(ECO_SOURCES)
	@mkdir -p $(dir $(WRITE_EDGES_RESULT))
	LEVEL=$(LEVEL) DESIGN=$(ECO_DESIGN_JSON) SCRATCH=$(BUILD)/write_edges RESULT=$(WRITE_EDGES_RESULT) JOBS=$(SIGNOFF_JOBS) \
	  sh tests/write_edges.sh
	$(call check_passed_or_open,$(WRITE_EDGES_RESULT),write-edges)

# WHOLE DRC DECK
# The kit's DRC deck with its extra rules, on the GDS that the sign-off run reads. The second configuration
# differs from the first in that setting alone. It runs for over an hour, so it stays out of make signoff and CI.
DRC_CONFIG = signoff/$(LEVEL)_drc.toml

.PHONY: drc-deck
drc-deck: gds
	signoff run $(DRC_CONFIG) -j $(SIGNOFF_JOBS) --only drc --out $(BUILD)/signoff/drc_deck

# CONTINUOUS INTEGRATION
# Function on the patched sources, then etu's metal-only patch on the rebuilt release 3.0 database with sign-off's
# frozen and equivalence checks, and the whole flow through placement from the patched sources with its own checks,
# equivalence and the early sign-off, for etu and then for the derivative, whose steps run in makes of their own.
CI_STEPS = units check-programs function check-write-edges patch-check
CI_PLACE_STEPS = place flow-faults equivalence early check-floorplan check-floorplan-fault
CI_DERIVATIVE_PLACE_STEPS = place equivalence early check-floorplan check-floorplan-fault

.PHONY: patch-check
ci test: $(CI_STEPS)
	$(MAKE) SOURCES=patched $(CI_PLACE_STEPS)
	$(MAKE) LEVEL=etu_queue2 function check-write-edges
	$(MAKE) LEVEL=etu_queue2 SOURCES=patched $(CI_DERIVATIVE_PLACE_STEPS)
	@echo "ci: $(words $(CI_STEPS) $(CI_PLACE_STEPS)) steps of etu and $(words function check-write-edges $(CI_DERIVATIVE_PLACE_STEPS)) of etu_queue2 passed, 0 failed"

# The patched layout against its start and against the resynthesized patched RTL.
patch-check: $(LAYOUT_DIR)/$(FINAL_STAGE).odb
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only frozen,equiv --out $(BUILD)/signoff/patch_check

# UNIT BENCHES
include tests/router/router.mk

.PHONY: units test-seq-mutants
units: test-router
	python3 tests/asm/test_rv32i_asm.py
	python3 tests/seq/run_tests.py
	tests/host/run
	$(MAKE) -C tests/periph

test-seq-mutants:
	python3 tests/seq/mutants.py

include flow/views.mk
