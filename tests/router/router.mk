ROUTER_BUILD ?= build/tests/router
ROUTER_THREADS ?= 4

.PHONY: test-router test-router-mutants
test-router:
	tests/router/run_bench.sh $(ROUTER_BUILD) $(ROUTER_THREADS)

test-router-mutants:
	tests/router/run_mutants.sh $(ROUTER_BUILD)/mutants $(ROUTER_THREADS)
