# Bokaro-INA build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := place
.DELETE_ON_ERROR:

# Flow settings and kit
include flow/config.mk
export PLATFORM_DIR = $(FLOW_HOME)/platforms/$(PLATFORM)
include $(PLATFORM_DIR)/config.mk

# Run-time settings
# Threads are pinned so that placement repeats from run to run. Yosys's abc hangs where TERM is unset and TMPDIR
# is long.
export NUM_CORES = 12
export TMPDIR = /tmp
export TERM ?= xterm
export FLOW_BUILD ?= build/flow

# RTL sources
DESIGN_JSON ?= design.json
DESIGN_FILES = python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))'
RTL_FILES ?= $(if $(wildcard $(DESIGN_JSON)),$(shell $(DESIGN_FILES) $(DESIGN_JSON)),$(wildcard rtl/*.sv))

OPENROAD = openroad -exit -no_init -threads $(NUM_CORES)
TIME = /usr/bin/time -f 'Elapsed %e s, peak memory %M KB'
ORFS_WORK = $(FLOW_BUILD)/orfs
ORFS = env -u DONT_USE_CELLS $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(CURDIR)/$(ORFS_WORK) VERILOG_FILES="$(abspath $(RTL_FILES))" NUM_CORES=$(NUM_CORES)
ORFS_RESULTS = $(ORFS_WORK)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base
SDC_FILES = $(wildcard flow/sdc/*.sdc)
LOGS = $(FLOW_BUILD)/logs

.PHONY: FORCE synth synth-units scan floorplan grid global-place detail-place place clock-tree global-route detail-route routed-fill eco-fill eco final gds fill views power-sources signoff ci-flow check-flow check-floorplan \
	check-floorplan-selftest early clean-flow run-tcl ci-checks handoff handoff-selftest fill-selftest pin-map own-checks signoff-run release

# Stage keys
# A stage reruns when the content of its inputs or the value of its settings changes, not their dates. Each key
# holds the checksums and settings, and is rewritten only when they differ.
define stage_key
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); echo '$(strip $(2))'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Stage key changed: $(notdir $@)"; fi
endef

# Synthesis
SYNTH_SETTINGS = $(RTL_FILES) $(LIB_FILES) $(SYNTH_HDL_FRONTEND) $(ABC_AREA) $(SYNTH_ARGS) $(ABC_CLOCK_PERIOD_IN_PS) \
	$(sort $(DONT_USE_CELLS))

$(FLOW_BUILD)/keys/synth.key: FORCE
	$(call stage_key,$(RTL_FILES) $(SDC_FILES),$(SYNTH_SETTINGS))

# The flow's two synthesis goals run one after the other even under make -j, since do-yosys reads what
# do-yosys-canonicalize writes but does not depend on it.
$(FLOW_BUILD)/synth.v: $(FLOW_BUILD)/keys/synth.key
	@mkdir -p $(LOGS)
	@test -n "$(RTL_FILES)" || { echo "No RTL files: neither $(DESIGN_JSON) nor rtl/*.sv"; exit 1; }
	$(ORFS) clean_synth
	$(TIME) $(ORFS) -j1 do-yosys-canonicalize do-yosys
	cp $(ORFS_RESULTS)/1_2_yosys.v $@

$(FLOW_BUILD)/reports/synth_cells.txt: $(FLOW_BUILD)/synth.v flow/synth_report.tcl
	@mkdir -p $(dir $@)
	$(OPENROAD) flow/synth_report.tcl 2>&1 | tee $(LOGS)/synth_report.log

synth: $(FLOW_BUILD)/synth.v $(FLOW_BUILD)/reports/synth_cells.txt

# Cell count by unit
# A second synthesis keeps each unit at the top, and each part of the spectrum engine, as a module of its own, so
# that its mapped cells can be counted. Logic is not merged across their ports there, so the total comes out above
# the flat netlist's. The kept modules are named after their instance paths in the canonical RTLIL, and each $ is
# doubled for the flow's make.
UNITS_BUILD = $(FLOW_BUILD)/units
KEPT_UNITS = sed -n 's/^module \\\(.*\$$$(DESIGN_NAME)\.\(u_[^.]*\|u_spectrum_engine\.u_[^.]*\)\)$$/\1/p'

$(UNITS_BUILD)/synth.v: ORFS_WORK = $(UNITS_BUILD)/orfs
$(UNITS_BUILD)/synth.v: $(FLOW_BUILD)/keys/synth.key
	@mkdir -p $(LOGS)
	$(ORFS) clean_synth
	$(ORFS) do-yosys-canonicalize
	keep=$$($(KEPT_UNITS) $(ORFS_RESULTS)/1_1_yosys_canonicalize.rtlil | grep -v '^clock_gate' | sed 's/\$$/$$$$/' | tr '\n' ' '); \
	  test -n "$$keep" || { echo "No unit modules in $(ORFS_RESULTS)/1_1_yosys_canonicalize.rtlil"; exit 1; }; \
	  $(TIME) $(ORFS) SYNTH_KEEP_MODULES="$$keep" do-yosys 2>&1 | tee $(LOGS)/synth_units.log
	cp $(ORFS_RESULTS)/1_2_yosys.v $@

$(UNITS_BUILD)/reports/synth_units.txt: $(UNITS_BUILD)/synth.v flow/synth_report.tcl
	@mkdir -p $(dir $@)
	FLOW_BUILD=$(UNITS_BUILD) SYNTH_HIERARCHICAL=1 $(OPENROAD) flow/synth_report.tcl 2>&1 | tee $(LOGS)/synth_units_report.log

synth-units: $(UNITS_BUILD)/reports/synth_units.txt

# Scan flop replacement
$(FLOW_BUILD)/keys/scan.key: $(FLOW_BUILD)/synth.v $(FLOW_BUILD)/reports/synth_cells.txt FORCE
	$(call stage_key,$< flow/scan.tcl flow/load.tcl $(SDC_FILES),$(DFT_CHAINS) $(REMOVE_ABC_BUFFERS) $(CORNERS))

$(FLOW_BUILD)/2_scan.odb: $(FLOW_BUILD)/keys/scan.key
	$(TIME) $(OPENROAD) flow/scan.tcl 2>&1 | tee $(LOGS)/2_scan.log

scan: $(FLOW_BUILD)/2_scan.odb

# Floorplan
FLOORPLAN_SETTINGS = $(CORE_UTILIZATION) $(CORE_ASPECT_RATIO) $(CORE_SIZE) $(CORE_MARGIN) $(MACRO_HALO) $(IO_PLACER_H) \
	$(IO_PLACER_V) $(IO_PIN_PITCH)

$(FLOW_BUILD)/keys/floorplan.key: $(FLOW_BUILD)/2_scan.odb FORCE
	$(call stage_key,$< flow/floorplan.tcl flow/load.tcl,$(FLOORPLAN_SETTINGS))

$(FLOW_BUILD)/3_floorplan.odb: $(FLOW_BUILD)/keys/floorplan.key
	$(TIME) $(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(LOGS)/3_floorplan.log

floorplan: $(FLOW_BUILD)/3_floorplan.odb

# Power grid
$(FLOW_BUILD)/keys/grid.key: $(FLOW_BUILD)/3_floorplan.odb FORCE
	$(call stage_key,$< flow/grid.tcl flow/pdn.tcl flow/load.tcl,)

$(FLOW_BUILD)/4_grid.odb: $(FLOW_BUILD)/keys/grid.key
	$(TIME) $(OPENROAD) flow/grid.tcl 2>&1 | tee $(LOGS)/4_grid.log

grid: $(FLOW_BUILD)/4_grid.odb

# Global placement
$(FLOW_BUILD)/keys/global_place.key: $(FLOW_BUILD)/4_grid.odb FORCE
	$(call stage_key,$< flow/global_place.tcl flow/stitch.tcl flow/load.tcl $(SDC_FILES), \
	  $(PLACE_DENSITY) $(TIMING_DRIVEN_PLACEMENT) $(DFT_CHAINS) $(SCAN_COLUMNS))

$(FLOW_BUILD)/5_global_place.odb: $(FLOW_BUILD)/keys/global_place.key
	$(TIME) $(OPENROAD) flow/global_place.tcl 2>&1 | tee $(LOGS)/5_global_place.log

global-place: $(FLOW_BUILD)/5_global_place.odb

# Detailed placement
$(FLOW_BUILD)/keys/detail_place.key: $(FLOW_BUILD)/5_global_place.odb FORCE
	$(call stage_key,$< flow/detail_place.tcl flow/load.tcl $(SDC_FILES), \
	  $(PLACE_REPAIR_TIMING) $(SETUP_REPAIR_MARGIN) $(SETUP_REPAIR_PASSES))

$(FLOW_BUILD)/6_detail_place.odb: $(FLOW_BUILD)/keys/detail_place.key
	$(TIME) $(OPENROAD) flow/detail_place.tcl 2>&1 | tee $(LOGS)/6_detail_place.log

detail-place place: $(FLOW_BUILD)/6_detail_place.odb

# Clock tree
CTS_SETTINGS = $(CLOCK_GATE_CELL) $(CLOCK_GATE_SINKS) $(CLOCK_GATE_WHOLE) $(ENABLE_BUFFER) $(ENABLE_FANOUT) $(CLOCK_LEAF_WINDOW) $(CTS_ROOT_BUFFER) $(CTS_BUFFERS) $(CTS_CLUSTER_SIZE) $(CTS_CLUSTER_DIAMETER) $(CTS_BUFFER_DISTANCE) \
	$(SETUP_REPAIR_MARGIN) $(SETUP_REPAIR_PASSES) $(HOLD_REPAIR_MARGIN)

$(FLOW_BUILD)/keys/clock_tree.key: $(FLOW_BUILD)/6_detail_place.odb FORCE
	$(call stage_key,$< flow/clock_tree.tcl flow/load.tcl $(SDC_FILES),$(CTS_SETTINGS))

$(FLOW_BUILD)/7_clock_tree.odb: $(FLOW_BUILD)/keys/clock_tree.key
	$(TIME) $(OPENROAD) flow/clock_tree.tcl 2>&1 | tee $(LOGS)/7_clock_tree.log

clock-tree: $(FLOW_BUILD)/7_clock_tree.odb

# Global route
ROUTE_SETTINGS = $(MACRO_HALO) $(SRAM_INPUT_REACH) $(SRAM_INPUT_REPEAT) $(SRAM_INPUT_BUFFER) $(SRAM_LOAD_REACH) \
	$(ROUTE_REPAIR_MARGIN) \
	$(ROUTE_ADJUST_METAL2) $(ROUTE_ADJUST_METAL3) $(ROUTE_ADJUST_UPPER) $(ANTENNA_CELL) $(ANTENNA_MARGIN) $(FILL_CELLS) \
	$(SETUP_REPAIR_MARGIN) $(SETUP_REPAIR_PASSES) $(ROUTE_HOLD_MARGIN)

$(FLOW_BUILD)/keys/global_route.key: $(FLOW_BUILD)/7_clock_tree.odb FORCE
	$(call stage_key,$< flow/global_route.tcl flow/sram_diodes.tcl flow/load.tcl $(SDC_FILES),$(ROUTE_SETTINGS))

$(FLOW_BUILD)/8_global_route.odb: $(FLOW_BUILD)/keys/global_route.key
	$(TIME) $(OPENROAD) flow/global_route.tcl 2>&1 | tee $(LOGS)/8_global_route.log

global-route: $(FLOW_BUILD)/8_global_route.odb

# Detailed route
$(FLOW_BUILD)/keys/detail_route.key: $(FLOW_BUILD)/8_global_route.odb FORCE
	$(call stage_key,$< flow/detail_route.tcl flow/load.tcl,$(ROUTE_ITERATIONS) $(ANTENNA_ROUNDS) $(ANTENNA_CELL) \
	  $(ANTENNA_MARGIN) $(FILL_CELLS))

$(FLOW_BUILD)/9_detail_route.odb: $(FLOW_BUILD)/keys/detail_route.key
	$(TIME) $(OPENROAD) flow/detail_route.tcl 2>&1 | tee $(LOGS)/9_detail_route.log

detail-route: $(FLOW_BUILD)/9_detail_route.odb

# Fill of a routed layout
# The ECO repairs setup on wires that see the fill, so each routed database that a round starts from is streamed and
# filled as the final one will be. The stream goes through a flow variant of its own, so that it leaves the final
# layout's files alone, and only the fill's rectangles are kept. The fill is timing-aware: a first fill is timed on
# the database, and the second keeps a larger space from the wires of the paths that came within CRITICAL_WINDOW of
# their limit.
ROUTED_VARIANT = routed
ROUTED_RESULTS = $(ORFS_WORK)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/$(ROUTED_VARIANT)
ROUTED_LOGS = $(ORFS_WORK)/logs/$(PLATFORM)/$(DESIGN_NICKNAME)/$(ROUTED_VARIANT)
FILL_INPUTS = scripts/fill.py flow/critical_nets.tcl flow/fill_wires.tcl flow/load.tcl flow/sdc/func.sdc

# timing_aware_fill GDS DATABASE OUTPUT PREFIX: fill GDS twice into OUTPUT, timing DATABASE with the first fill, and
# leave the second fill's rectangles in PREFIX.boxes and the near-critical wires in PREFIX_critical.boxes
define timing_aware_fill
	@test -n "$(PYTHON_EXE)" || { echo "PYTHON_EXE is not set: it names the Python with KLayout's module"; exit 1; }
	$(TIME) $(PYTHON_EXE) scripts/fill.py $(1) $(4)_first.gds --threads $(NUM_CORES) --boxes $(4)_first.boxes \
	  2>&1 | tee $(LOGS)/$(notdir $(4))_first.log
	rm -f $(4)_first.gds
	$(TIME) env LAYOUT_DB=$(2) FILL_BOXES=$(4)_first.boxes CRITICAL_BOXES=$(4)_critical.boxes \
	  $(OPENROAD_SLOW) flow/critical_nets.tcl 2>&1 | tee $(LOGS)/$(notdir $(4))_critical.log
	$(TIME) $(PYTHON_EXE) scripts/fill.py $(1) $(3) --threads $(NUM_CORES) --avoid $(4)_critical.boxes \
	  --boxes $(4).boxes.new 2>&1 | tee $(LOGS)/$(notdir $(4)).log
	mv $(4).boxes.new $(4).boxes
	rm -f $(4)_first.boxes
endef
OPENROAD_SLOW = env CORNERS=slow CRITICAL_WINDOW=$(CRITICAL_WINDOW) $(OPENROAD)

# routed_fill STAGE NUMBER: stream the database of STAGE and leave its fill in NUMBER_fill.boxes
define routed_fill
	@test -n "$(PYTHON_EXE)" || { echo "PYTHON_EXE is not set: it names the Python with KLayout's module"; exit 1; }
	mkdir -p $(ROUTED_RESULTS) $(ROUTED_LOGS)
	STREAM_STAGE=$(1) STREAM_DEF=$(ROUTED_RESULTS)/6_final.def $(OPENROAD) flow/stream_def.tcl \
	  2>&1 | tee $(LOGS)/$(2)_stream_def.log
	$(TIME) $(ORFS) FLOW_VARIANT=$(ROUTED_VARIANT) do-gds 2>&1 | tee $(LOGS)/$(2)_gds.log
	$(call timing_aware_fill,$(ROUTED_RESULTS)/6_final.gds,$(FLOW_BUILD)/$(1).odb,$(FLOW_BUILD)/$(2)_filled.gds,$(FLOW_BUILD)/$(2)_fill)
	rm -f $(FLOW_BUILD)/$(2)_filled.gds
endef

$(FLOW_BUILD)/keys/routed_fill.key: $(FLOW_BUILD)/9_detail_route.odb FORCE
	$(call stage_key,$< flow/stream_def.tcl $(FILL_INPUTS),$(ADDITIONAL_GDS) $(CRITICAL_WINDOW))

$(FLOW_BUILD)/9_fill.boxes: $(FLOW_BUILD)/keys/routed_fill.key
	$(call routed_fill,9_detail_route,9)

routed-fill: $(FLOW_BUILD)/9_fill.boxes

# Timing ECO on the routed wires, in two rounds
# Each round repairs what is left on the extracted wires, with the fill of the database that it starts from, and
# copies that database through when nothing needs repair. The nets that a round changes are timed without fill
# until they are routed again, so the second round starts from the first one's routed result and its own fill. The
# final stage reads the second round's output.
ECO_INPUTS = flow/eco.tcl flow/sram_diodes.tcl flow/extract.tcl flow/fill_wires.tcl flow/load.tcl $(SDC_FILES)
ECO_SETTINGS = $(SRAM_INPUT_REACH) $(SRAM_LOAD_REACH) $(ECO_MAX_RC) $(ECO_REPAIR_MARGIN) $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(ECO_SKEW_LIMIT) \
	$(SETUP_REPAIR_MARGIN) $(SETUP_REPAIR_PASSES) $(ROUTE_ADJUST_METAL2) $(ROUTE_ADJUST_METAL3) $(ROUTE_ADJUST_UPPER) \
	$(ROUTE_ITERATIONS) $(ANTENNA_ROUNDS) $(ANTENNA_CELL) $(ANTENNA_MARGIN) $(FILL_CELLS)

# eco_round INPUT FILL OUTPUT: repair the database of stage INPUT with the fill rectangles FILL into stage OUTPUT
# The wires are extracted in sessions of their own, since the extractor rewrites them into paths that the detailed
# router reads back wrongly.
define eco_round
	$(TIME) env EXTRACT_STAGE=$(1) $(OPENROAD) flow/extract.tcl 2>&1 | tee $(LOGS)/$(3)_extract.log
	$(TIME) env EXTRACT_STAGE=$(1) EXTRACT_FILL=$(2) $(OPENROAD) flow/extract.tcl 2>&1 | tee $(LOGS)/$(3)_extract_fill.log
	$(TIME) env ECO_INPUT=$(1) ECO_OUTPUT=$(3) $(OPENROAD) flow/eco.tcl 2>&1 | tee $(LOGS)/$(3).log
endef

$(FLOW_BUILD)/keys/eco.key: $(FLOW_BUILD)/9_detail_route.odb $(FLOW_BUILD)/9_fill.boxes FORCE
	$(call stage_key,$(filter-out FORCE,$^) $(ECO_INPUTS),$(ECO_SETTINGS))

$(FLOW_BUILD)/10_eco.odb: $(FLOW_BUILD)/keys/eco.key
	$(call eco_round,9_detail_route,$(FLOW_BUILD)/9_fill.boxes,10_eco)

$(FLOW_BUILD)/keys/eco_fill.key: $(FLOW_BUILD)/10_eco.odb FORCE
	$(call stage_key,$< flow/stream_def.tcl $(FILL_INPUTS),$(ADDITIONAL_GDS) $(CRITICAL_WINDOW))

$(FLOW_BUILD)/10_fill.boxes: $(FLOW_BUILD)/keys/eco_fill.key
	$(call routed_fill,10_eco,10)

$(FLOW_BUILD)/keys/eco_2.key: $(FLOW_BUILD)/10_eco.odb $(FLOW_BUILD)/10_fill.boxes FORCE
	$(call stage_key,$(filter-out FORCE,$^) $(ECO_INPUTS),$(ECO_SETTINGS))

$(FLOW_BUILD)/10_eco_2.odb: $(FLOW_BUILD)/keys/eco_2.key
	$(call eco_round,10_eco,$(FLOW_BUILD)/10_fill.boxes,10_eco_2)

eco-fill: $(FLOW_BUILD)/10_fill.boxes
eco: $(FLOW_BUILD)/10_eco_2.odb

# Final database, netlist, abstract, SPEF and SDC
$(FLOW_BUILD)/keys/final.key: $(FLOW_BUILD)/10_eco_2.odb FORCE
	$(call stage_key,$< flow/final.tcl flow/load.tcl $(SDC_FILES),)

$(FLOW_BUILD)/final.odb: $(FLOW_BUILD)/keys/final.key
	$(TIME) $(OPENROAD) flow/final.tcl 2>&1 | tee $(LOGS)/11_final.log

# Layout streamed by the flow's KLayout script
# The script finds the LEF files relative to the DEF's folder, so the DEF goes into the flow's results folder first.
$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/final.odb
	mkdir -p $(ORFS_RESULTS)
	cp $(FLOW_BUILD)/final.def $(ORFS_RESULTS)/6_final.def
	$(TIME) $(ORFS) do-gds 2>&1 | tee $(LOGS)/12_gds.log
	cp $(ORFS_RESULTS)/6_final.gds $@

final: $(FLOW_BUILD)/final.odb
gds: $(FLOW_BUILD)/final.gds

# Activ, GatPoly and metal fill
# The fill goes into the streamed layout's top cell alone, and sign-off reads the filled GDS. It is timing-aware, as
# the routed layout's is. The database keeps no fill, so sign-off's extraction and the timing views leave its
# capacitance out, and the fill timing check below times it from the rectangles.
$(FLOW_BUILD)/keys/fill.key: $(FLOW_BUILD)/final.gds $(FLOW_BUILD)/final.odb FORCE
	$(call stage_key,$(filter-out FORCE,$^) $(FILL_INPUTS),$(CRITICAL_WINDOW))

$(FLOW_BUILD)/final_filled.gds: $(FLOW_BUILD)/keys/fill.key
	$(call timing_aware_fill,$(FLOW_BUILD)/final.gds,$(FLOW_BUILD)/final.odb,$@,$(FLOW_BUILD)/final_fill)

fill: $(FLOW_BUILD)/final_filled.gds

# Fill self-test
fill-selftest:
	scripts/fill_selftest.sh

# Liberty view and timing report of each corner for the chip top
# Each corner reads sign-off's extraction, which sign-off names after the corner's cell library.
upper = $(shell echo $(1) | tr a-z A-Z)
signoff_corner = $(patsubst sg13g2_stdcell_%.lib,%,$(notdir $(firstword $($(call upper,$(1))_LIB_FILES))))

views: $(FLOW_BUILD)/final.odb
	for pair in $(foreach corner,$(CORNERS),$(corner):$(call signoff_corner,$(corner))); do \
	  corner=$${pair%%:*}; \
	  VIEW_CORNER=$$corner VIEW_SPEF=$(SIGNOFF_FULL_OUT)/parasitics/$${pair#*:}.spef \
	    $(OPENROAD) flow/views.tcl 2>&1 | tee $(LOGS)/12_views_$$corner.log || exit 1; \
	done

# Views for the chip top
# They are written from the final database and the whole sign-off run's output, after the Liberty views, into
# HANDOFF_DIR, a few sessions at a time.
HANDOFF_DIR ?= build/handoff
HANDOFF_JOBS ?= 3

handoff:
	@mkdir -p $(LOGS)
	HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_JOBS=$(HANDOFF_JOBS) SIGNOFF_OUT=$(SIGNOFF_FULL_OUT) \
	  SIGNOFF_CONFIG=$(SIGNOFF_CONFIG) scripts/handoff.sh 2>&1 | tee $(LOGS)/handoff.log

# Hand-off manifest self-test
handoff-selftest:
	scripts/handoff_selftest.sh

# Pin map of the integration notes, from the abstract of a hand-off
# Name the run that made the abstract, as the notes name it (PIN_MAP_RUN='the clean-checkout run of commit X').
pin-map:
	@test -n "$(PIN_MAP_RUN)" || { echo "Name the run that made $(HANDOFF_DIR) in PIN_MAP_RUN"; exit 1; }
	python3 scripts/pin_map.py $(HANDOFF_DIR)/lef/pins.tsv --run "$(PIN_MAP_RUN)" --output doc/pin_map.rst

# Supply feed points for sign-off's drop analysis
# The committed file follows the outline, so it is written again whenever the grid moves.
power-sources: $(FLOW_BUILD)/4_grid.odb
	POWER_SOURCES=signoff/power_sources.toml $(OPENROAD) scripts/power_sources.tcl

# Flow checks
CHECKED ?= $(FLOW_BUILD)/5_global_place.odb

check-flow: $(CHECKED)
	for mode in func shift; do \
	  CHECK_MODE=$$mode $(OPENROAD) flow/check.tcl 2>&1 | tee $(LOGS)/check_flow_$$mode.log || exit 1; \
	done

check-floorplan: $(CHECKED)
	$(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

check-floorplan-selftest: $(CHECKED)
	scripts/check_floorplan_selftest.sh

# Sign-off constraints and taps before routing
SIGNOFF_CONFIG ?= signoff/bokaro_ina.toml

early: $(CHECKED)
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) --early $(FLOW_BUILD)/5_global_place.odb

# Whole sign-off from a clean checkout
# It rebuilds every stage to the filled layout, then runs sign-off and the project's own checks. It takes hours, so it
# runs outside continuous integration. The feed points for the drop analysis are written again first, since they
# follow the outline. Every check runs even if an earlier one fails, and the target fails at the end if any did.
SIGNOFF_FULL_OUT ?= build/signoff/full

# The project's own checks on the final layout, each run even if an earlier one fails
own-checks:
	status=0; \
	$(MAKE) --no-print-directory check-floorplan || status=1; \
	$(MAKE) --no-print-directory four-state FOUR_STATE_FILES=$(FLOW_BUILD)/final.v || status=1; \
	$(MAKE) --no-print-directory scan-shift || status=1; \
	$(MAKE) --no-print-directory clock-tree-report || status=1; \
	$(MAKE) --no-print-directory stall-slack || status=1; \
	$(MAKE) --no-print-directory fill-timing || status=1; \
	$(MAKE) --no-print-directory density || status=1; \
	$(MAKE) --no-print-directory antenna-gds || status=1; \
	exit $$status

signoff-run:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --record --out $(SIGNOFF_FULL_OUT)

# The own checks need only the final database and netlist, so they run beside sign-off. The views read sign-off's
# parasitics, and the hand-off its report, so they come after it.
signoff: fill
	$(MAKE) --no-print-directory power-sources
	status=0; \
	$(MAKE) --no-print-directory -j2 --output-sync=target -k signoff-run own-checks || status=1; \
	$(MAKE) --no-print-directory views || status=1; \
	$(MAKE) --no-print-directory handoff || status=1; \
	exit $$status

# Release run on the output of make signoff
# It runs every check again with the release bars, on the same database and layout, and records its verdict in the
# hand-off manifest beside the sign-off run's, failing or not. The target fails unless the run passes. Sign-off compares
# a release run's figures with runs/signoff.csv, which make signoff's run has just written, and refuses --record here.
SIGNOFF_RELEASE_OUT ?= build/signoff/release

release:
	@mkdir -p $(LOGS)
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --release --out $(SIGNOFF_RELEASE_OUT) 2>&1 \
	  | tee $(LOGS)/release.log; \
	[ "$${PIPESTATUS[0]}" -eq 0 ] || status=1; \
	python3 scripts/handoff_manifest.py release $(HANDOFF_DIR) --report $(SIGNOFF_RELEASE_OUT)/report.json \
	  --config $(SIGNOFF_CONFIG) --odb $(FLOW_BUILD)/final.odb || status=1; \
	python3 scripts/handoff_manifest.py check $(HANDOFF_DIR) --corners $(CORNERS) --release || status=1; \
	exit $$status

# Continuous integration
# The checks run on the database that the first step placed, even if the sources change meanwhile. They run two at a
# time on half of CI's cores each, which changes nothing in them, since none of them places.
CI_CORES ?= 15
CHECK_CORES = $(shell echo $$(( $(CI_CORES) > 3 ? $(CI_CORES) / 2 : 1 )))

ci-flow:
	$(MAKE) --no-print-directory global-place
	$(MAKE) --no-print-directory ci-checks

ci-checks:
	$(MAKE) --no-print-directory -j2 --output-sync=target CHECKED= NUM_CORES=$(CHECK_CORES) \
	  check-flow early check-floorplan check-floorplan-selftest

clean-flow:
	rm -rf $(FLOW_BUILD)

# Session with the flow's settings, for a script of your own
run-tcl:
	$(OPENROAD) $(SCRIPT)

# Bench and model targets
# Other parts of the project add their targets in mk/*.mk.
-include $(wildcard mk/*.mk)
