# Top-level route to the abstract: four abutted copies, their south and north pins to the top's edges and their
# chain pins pin to pin, routed by OpenROAD. Supply pins are left out.

ABSTRACT_LEF ?= views/$(TOP)/$(TOP).lef
ABSTRACT_ROUTE_OUT ?= $(BUILD_ROOT)/abstract_route

.PHONY: check-abstract-route test-abstract-route

check-abstract-route:
	python3 tests/abstract_route/route_check.py $(ABSTRACT_LEF) --work $(ABSTRACT_ROUTE_OUT)/check

# the check on the abstract and on a copy with one pin buried under an obstruction, which must fail
test-abstract-route:
	python3 tests/abstract_route/test_route_check.py $(ABSTRACT_LEF) --work $(BUILD_ROOT)
