# Landing checks, run by .ci/run through `make ci`

CI_OUT ?= build/ci
CI_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: ci ci-function ci-flow ci-early ci-equiv ci-floorplan ci-powerup

ci: ci-function ci-flow ci-early ci-equiv ci-floorplan ci-powerup

# testbench, design rules, coverage and mutants on the RTL
ci-function:
	signoff run signoff/$(TOP).toml -j 6 --only $(CI_CHECKS) --out $(CI_OUT)/function

# the full-size flow through detailed routing, with its own gate
ci-flow:
	$(MAKE) route

# constraints and taps on the placed design
ci-early: ci-flow
	signoff run signoff/$(TOP).toml --early $(FLOW_OUT)/3_place.def --out $(CI_OUT)/early

# the last netlist of the flow against the RTL
ci-equiv: ci-flow
	$(MAKE) equiv

# floorplan and scan targets on the placed design
ci-floorplan: ci-flow
	$(MAKE) check-floorplan

# every bench run from random power-up states of the RTL and its memories
ci-powerup:
	$(MAKE) powerup
