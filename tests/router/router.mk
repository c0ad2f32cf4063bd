ROUTER_BUILD ?= build/tests/router

.PHONY: test-router test-router-mutants
test-router:
	tests/router/run_bench.sh $(ROUTER_BUILD)

test-router-mutants:
	tests/router/run_mutants.sh $(ROUTER_BUILD)/mutants
