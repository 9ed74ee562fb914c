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

# Run the testbench, coverage and mutants through sign-off
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out $(SIGNOFF_OUT)

# Everything that continuous integration runs
ci: model-test bench ci-flow check-floorplan-selftest
