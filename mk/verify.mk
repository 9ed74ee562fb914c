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

# Shift a pattern through every scan chain of the netlist in SCAN_SHIFT_NETLIST
SCAN_SHIFT_NETLIST ?= $(FLOW_BUILD)/final.v

.PHONY: scan-shift
scan-shift:
	scripts/scan_shift_sim.sh $(SCAN_SHIFT_NETLIST)

# Report the clock tree and the stall register's slack on LAYOUT_DB, one session a corner
# With LAYOUT_SPEF empty, the scripts estimate parasitics from placement.
LAYOUT_DB ?= $(FLOW_BUILD)/final.odb
LAYOUT_SPEF ?= $(FLOW_BUILD)/final.spef

.PHONY: clock-tree-report stall-slack
clock-tree-report stall-slack:
	status=0; \
	for corner in slow fast; do \
	  echo "Corner $$corner"; \
	  CORNERS=$$corner LAYOUT_DB=$(LAYOUT_DB) LAYOUT_SPEF=$(LAYOUT_SPEF) \
	    $(OPENROAD) scripts/$(subst -,_,$@).tcl || status=1; \
	done; \
	exit $$status

# Time the final layout with its fill as grounded wires, setup at slow and hold at fast, one session a corner
FILL_BOXES ?= $(FLOW_BUILD)/final_fill.boxes

.PHONY: fill-timing
fill-timing:
	status=0; \
	for corner in slow fast; do \
	  echo "Corner $$corner"; \
	  CORNERS=$$corner LAYOUT_DB=$(LAYOUT_DB) FILL_BOXES=$(FILL_BOXES) $(OPENROAD) scripts/fill_timing.tcl \
	    2>&1 | tee $(LOGS)/fill_timing_$$corner.log || status=1; \
	done; \
	exit $$status

# Run the kit's density deck on the filled layout
# Every density rule but TM2.c fails the check on a marker. TM2.c, the global TopMetal2 minimum, counts the chip's
# straps and fill over the block, so it is reported and left to the chip.
DENSITY_GDS ?= $(FLOW_BUILD)/final_filled.gds
DENSITY_REPORT ?= $(FLOW_BUILD)/reports/density.txt

.PHONY: density
density:
	@test -n "$(PYTHON_EXE)" || { echo "PYTHON_EXE is not set: it names the Python with KLayout's module"; exit 1; }
	@mkdir -p $(LOGS)
	$(TIME) $(PYTHON_EXE) scripts/density.py $(DENSITY_GDS) --threads $(NUM_CORES) --work $(FLOW_BUILD)/density \
	  --report $(DENSITY_REPORT) 2>&1 | tee $(LOGS)/density.log

# Antenna check of the filled layout, with the SRAMs' own wires and gates
# Sign-off's antenna check sees an SRAM only through its LEF. This one runs a copy of the kit's antenna deck on the
# GDS in which a diode or driver counts for a layer only once that layer or one below it joins it to the gate, and
# fails on any marker (scripts/antenna_gds.py).
ANTENNA_GDS ?= $(FLOW_BUILD)/final_filled.gds
ANTENNA_REPORT ?= $(FLOW_BUILD)/reports/antenna_gds.txt

.PHONY: antenna-gds antenna-gds-selftest
antenna-gds:
	@test -n "$(PYTHON_EXE)" || { echo "PYTHON_EXE is not set: it names the Python with KLayout's module"; exit 1; }
	@mkdir -p $(LOGS)
	$(TIME) $(PYTHON_EXE) scripts/antenna_gds.py $(ANTENNA_GDS) --threads $(NUM_CORES) --work $(FLOW_BUILD)/antenna \
	  --report $(ANTENNA_REPORT) 2>&1 | tee $(LOGS)/antenna_gds.log

antenna-gds-selftest:
	scripts/antenna_gds_selftest.sh

# Run the testbench, mutants and coverage through sign-off
SIGNOFF_CORES ?= $(NUM_CORES)

bench:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)

# Everything that continuous integration runs
# The bench group needs only the sources, so it runs beside the flow up to global placement. The flow keeps its
# pinned thread count, so that it places as a whole run does, and sign-off gets the rest of CI's cores.
ci: model-test handoff-selftest fill-selftest antenna-gds-selftest
	$(MAKE) --no-print-directory -j2 SIGNOFF_CORES=$$(( $(CI_CORES) - $(NUM_CORES) > 1 ? $(CI_CORES) - $(NUM_CORES) : 1 )) \
	  bench global-place
	$(MAKE) --no-print-directory ci-checks

# Draw the layout picture of the final database
.PHONY: image
image: $(FLOW_BUILD)/final.odb
	IMAGE_DEF=$(FLOW_BUILD)/final.def IMAGE_PNG=runs/layout.png $(PYTHON_EXE) scripts/layout_image.py

# Report setup slack at slow by unit on a placed or routed stage, with wires estimated from placement
UNIT_SLACK_STAGE ?= 6_detail_place

.PHONY: unit-slack
unit-slack:
	CORNERS=slow LAYOUT_DB=$(FLOW_BUILD)/$(UNIT_SLACK_STAGE).odb \
	  UNIT_SLACK_REPORT=$(FLOW_BUILD)/reports/unit_slack_$(UNIT_SLACK_STAGE).txt $(OPENROAD) scripts/unit_slack.tcl
