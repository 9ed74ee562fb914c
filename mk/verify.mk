# Verification targets

SIGNOFF_OUT ?= build/signoff_ci
UNIT_TESTS = $(sort $(dir $(wildcard tests/unit/*/Makefile)))

.PHONY: model-test cases unit-tests bench ci

# Run the reference model's self-test
model-test:
	python3 model/test_model.py

# Regenerate the testbench cases and fail if they differ from the committed ones
cases:
	python3 tests/gen_cases.py
	git diff --exit-code -- tests/cases

# Run every unit test against the reference model
unit-tests:
	for test in $(UNIT_TESTS); do \
	  echo "Unit test $$test"; \
	  $(MAKE) --no-print-directory -C $$test || exit 1; \
	done

# Check the control outputs for X and Z after reset, on the RTL or on the netlist given in FOUR_STATE_FILES
.PHONY: four-state
four-state:
	scripts/four_state_sim.sh $(FOUR_STATE_FILES)

# Run the testbench, coverage and mutants through sign-off
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out $(SIGNOFF_OUT)

# Everything that continuous integration runs
ci: model-test bench ci-flow check-floorplan-selftest

# Draw the layout picture of the placed design
.PHONY: image
image: $(FLOW_BUILD)/6_detail_place.odb
	IMAGE_DB=$< IMAGE_DEF=$(FLOW_BUILD)/image.def openroad -exit -no_init scripts/layout_image.tcl
	IMAGE_DEF=$(FLOW_BUILD)/image.def IMAGE_PNG=runs/placement.png $(PYTHON_EXE) scripts/layout_image.py
