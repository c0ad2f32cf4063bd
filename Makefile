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
bench: $(LEVEL_TOP_FILE)
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench --out $(BUILD)/signoff/bench

function: $(LEVEL_TOP_FILE)
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function

# SIGN-OFF
# Each level from the sources to the routed database and GDS, then the whole sign-off run, the shift-mode power and
# drop through the second configuration, the func power and drop over the workload's window through the third, the
# IR maps of both modes from the last two, the hand-off views, the project's own checks, which the target named by
# PROJECT_CHECKS runs, and the mutants of the release 4.0 and 4.1 changes. Every step of every level runs, and any one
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
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/full || touch $(BUILD)/signoff/failed
	$(MAKE) ir-shift || touch $(BUILD)/signoff/failed
	$(MAKE) ir-window || touch $(BUILD)/signoff/failed
	$(MAKE) ir-maps || touch $(BUILD)/signoff/failed
	$(MAKE) views || touch $(BUILD)/signoff/failed
	$(MAKE) $(PROJECT_CHECKS) || touch $(BUILD)/signoff/failed
	$(MAKE) change-mutants || touch $(BUILD)/signoff/failed
	@test ! -e $(BUILD)/signoff/failed

# CHANGE MUTANTS
# Mutants of the logic that releases 4.0 and 4.1 changed, each planted in a copy of the sources, which the bench
# runs named beside it in the list must fail, while the unmutated copy passes them.
CHANGE_MUTANTS = tests/cases/change_mutants.txt

.PHONY: change-mutants
change-mutants: $(LEVEL_TOP_FILE)
	LEVEL=$(LEVEL) DESIGN=$(DESIGN_JSON) MUTANTS=$(CHANGE_MUTANTS) SCRATCH=$(BUILD)/change_mutants JOBS=$(SIGNOFF_JOBS) \
	  sh tests/change_mutants.sh

# WHOLE DRC DECK
# The kit's DRC deck with its extra rules, on the GDS that the sign-off run reads. The second configuration
# differs from the first in that setting alone. It runs for over an hour, so it stays out of make signoff and CI.
DRC_CONFIG = signoff/$(LEVEL)_drc.toml

.PHONY: drc-deck
drc-deck: gds
	signoff run $(DRC_CONFIG) -j $(SIGNOFF_JOBS) --only drc --out $(BUILD)/signoff/drc_deck

# CONTINUOUS INTEGRATION
# Unit benches, function with coverage and mutants, the change's mutants, and the whole flow through placement with
# its own checks, equivalence and the early sign-off, for etu and then for the derivative, whose steps run in makes
# of their own.
CI_STEPS = units check-programs function change-mutants
CI_PLACE_STEPS = place flow-faults equivalence early check-floorplan check-floorplan-fault check-reset-crossings-synth \
                 check-reset-crossings-fault
CI_DERIVATIVE_STEPS = function change-mutants
CI_DERIVATIVE_PLACE_STEPS = place equivalence early check-floorplan check-floorplan-fault check-reset-crossings-synth \
                            check-reset-crossings-fault

ci test: $(CI_STEPS)
	$(MAKE) $(CI_PLACE_STEPS)
	$(MAKE) LEVEL=etu_queue2 $(CI_DERIVATIVE_STEPS)
	$(MAKE) LEVEL=etu_queue2 $(CI_DERIVATIVE_PLACE_STEPS)
	@echo "ci: $(words $(CI_STEPS) $(CI_PLACE_STEPS)) steps of etu and $(words $(CI_DERIVATIVE_STEPS) $(CI_DERIVATIVE_PLACE_STEPS)) of etu_queue2 passed, 0 failed"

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
