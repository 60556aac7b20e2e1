# Landing checks, run by .ci/run through `make ci`

CI_OUT ?= build/ci
CI_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: ci ci-function ci-flow ci-early ci-equiv ci-floorplan ci-eco-function ci-eco

ci: ci-function ci-flow ci-early ci-equiv ci-floorplan ci-eco-function ci-eco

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

# the patched design's testbench, coverage and mutants
ci-eco-function:
	$(MAKE) eco-src
	signoff run signoff/$(TOP)_eco.toml -j 6 --only $(CI_CHECKS) --out $(CI_OUT)/eco_function

# the functional ECO on the routed layout through its routing and gate, then its netlist against the patched RTL
ci-eco: ci-flow
	$(MAKE) eco-equiv
