# Landing checks, run by .ci/run through `make ci`

CI_CHECKS ?= lock,design,bench,coverage,mutants
CI_JOBS ?= 3

.PHONY: ci ci-macro ci-function ci-flow ci-early ci-equiv ci-floorplan ci-powerup ci-flag-edge ci-repair-cases $(addprefix ci-,$(MACROS))

# both macros side by side, each through its own checks
ci: $(addprefix ci-,$(MACROS))

$(addprefix ci-,$(MACROS)): ci-%:
	+$(call design_make,$*) ci-macro

ci-macro: ci-function ci-flow ci-early ci-equiv ci-floorplan ci-powerup ci-flag-edge ci-repair-cases

# testbench, design rules, coverage and mutants on the RTL
ci-function:
	signoff run signoff/$(TOP).toml -j $(CI_JOBS) --only $(CI_CHECKS) --out $(CI_OUT)/function

# the full-size layout through detailed routing with its gate
ci-flow:
	+$(MAKE) --no-print-directory gds

# constraints and taps on the placed design
ci-early: ci-flow
	signoff run signoff/$(TOP).toml --early $(CHECK_PLACED_DEF) --out $(CI_OUT)/early

# the last netlist of the flow against the RTL
ci-equiv: ci-flow
	+$(MAKE) --no-print-directory equiv

# floorplan and scan targets on the placed design
ci-floorplan: ci-flow
	+$(MAKE) --no-print-directory check-floorplan

# every bench run from random power-up states of the RTL and its memories
ci-powerup:
	+$(MAKE) --no-print-directory powerup

# the high-water flag set at a snapshot's own edge, on the status unit alone, and its bad input
ci-flag-edge:
	+$(MAKE) --no-print-directory flag-edge test-flag-edge

# the short-block and output-rate runs, which must fail on the RTL of release 1.5
ci-repair-cases:
	+$(MAKE) --no-print-directory test-repair-cases
