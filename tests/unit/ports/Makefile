# SRAM port hazard test

SHELL := /bin/bash
ROOT  := $(abspath ../../..)
BUILD ?= $(ROOT)/build/unit/ports
THREADS ?= 3
SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELL_MODEL := $(ROOT)/tests/unit/common/sg13g2_slgcp_1.sv
MONITOR := $(ROOT)/tests/unit/ports/port_monitor.sv
DESIGN := $(ROOT)/design.json

# RTL files that stand in for the design's files of the same name
PORTS_RTL_OVERRIDE ?=

# The design's files and bench, as design.json lists them
design_list = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))$(1)))' $(DESIGN))
DESIGN_FILES := $(call design_list,["files"])
SOURCES := $(foreach file,$(DESIGN_FILES),$(or $(filter %/$(notdir $(file)),$(PORTS_RTL_OVERRIDE)),$(ROOT)/$(file)))
UNMATCHED := $(filter-out $(addprefix %/,$(notdir $(DESIGN_FILES))),$(PORTS_RTL_OVERRIDE))
$(if $(UNMATCHED),$(error PORTS_RTL_OVERRIDE names no design file: $(UNMATCHED)))
BENCH_FILES := $(addprefix $(ROOT)/,$(call design_list,["bench"]["files"]))
BENCH_TOP := $(call design_list,["bench"]["top"].split())
TIMESCALE := $(call design_list,["bench"].get("timescale","1ns/1ps").split())
MODELS = $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(SRAM_MODELS)/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
	$(SRAM_MODELS)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
	$(SRAM_MODELS)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
	$(CELL_MODEL)
BINARY := $(BUILD)/obj/V$(BENCH_TOP)
SOURCE_LIST := $(BUILD)/sources.txt

export TMPDIR := /tmp

.PHONY: test build runs clean FORCE
.NOTPARALLEL:

# Run the top-level bench once per run and summarize
# The bench's BENCH PASS says nothing of the ports, and Verilator exits with 0 after $finish whatever the monitor
# finds, so a run passes only with both monitors' summaries present and free of violations.
test: $(BINARY) $(BUILD)/runs.txt
	@total=0; passed=0; \
	while IFS=$$'\t' read -r name plusargs; do \
	  total=$$((total + 1)); \
	  log=$(BUILD)/$$name.log; \
	  echo "== ports $$name"; \
	  (cd $(ROOT) && $(BINARY) $$plusargs) > $$log 2>&1; status=$$?; \
	  grep -m 3 '^ERROR' $$log; \
	  echo "$$(grep -c '^ERROR' $$log) ERROR lines"; \
	  grep -E '^(PORTS|BENCH)' $$log; \
	  if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q '^BENCH FAIL' $$log && \
	     ! grep -q '^ERROR' $$log && ! grep -q '%Error' $$log && \
	     grep -q '^PORTS two-port .* 0 violations$$' $$log && \
	     grep -q '^PORTS error banks .* 0 violations$$' $$log && \
	     ! grep -q '^PORTS .* [1-9][0-9]* violations$$' $$log; then \
	    passed=$$((passed + 1)); echo "passed $$name"; \
	  else \
	    echo "failed $$name (exit $$status, log $$log)"; \
	  fi; \
	done < $(BUILD)/runs.txt; \
	echo "ports: $$passed of $$total runs passed"; \
	[ $$total -gt 0 ] && [ $$passed -eq $$total ]

# List the runs afresh each time
runs: $(BUILD)/runs.txt

$(BUILD)/runs.txt: FORCE
	@mkdir -p $(BUILD)
	@python3 runs.py --root $(ROOT) > $@.new && mv $@.new $@
	@echo "ports: $$(wc -l < $@) runs"

# Rebuild when the file list changes, as with an override
$(SOURCE_LIST): FORCE
	@mkdir -p $(BUILD)
	@echo $(SOURCES) | tr ' ' '\n' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

build: $(BINARY)

$(BINARY): $(SOURCE_LIST) $(SOURCES) $(BENCH_FILES) $(MODELS) $(MONITOR)
	@mkdir -p $(BUILD)
	@echo "== ports build"
	@verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --timescale $(TIMESCALE) \
	  --top-module $(BENCH_TOP) -Mdir $(BUILD)/obj \
	  $(SOURCES) $(MODELS) $(BENCH_FILES) $(MONITOR) > $(BUILD)/build.log 2>&1 || \
	  { tail -40 $(BUILD)/build.log; exit 1; }

clean:
	rm -rf $(BUILD)
