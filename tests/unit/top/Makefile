# Top smoke test

SHELL := /bin/bash
ROOT  := $(abspath ../../..)
BUILD ?= $(ROOT)/build/unit/top
THREADS ?= 3
SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELL_MODEL := $(ROOT)/tests/unit/common/sg13g2_slgcp_1.sv

# The design's files, as design.json lists them
SOURCES ?= $(addprefix $(ROOT)/,$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ROOT)/design.json))
MODELS = $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(SRAM_MODELS)/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
	$(SRAM_MODELS)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
	$(SRAM_MODELS)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
	$(CELL_MODEL)
BINARY := $(BUILD)/obj/Vtop_tb

# Runs: seed and the share of cycles with the record stream held or the burst stream idle
RUNS = held30 free held70
SEED_held30 = 1
PLUSARGS_held30 = +hold=30 +gap=10
SEED_free = 2
PLUSARGS_free = +hold=0 +gap=0
SEED_held70 = 3
PLUSARGS_held70 = +hold=70 +gap=40

export TMPDIR := /tmp

.PHONY: test build clean FORCE
.NOTPARALLEL:

# Summarize every run
test: $(RUNS:%=$(BUILD)/%.result)
	@passed=$$(cat $^ | grep -c '^passed' || true); \
	echo "top: $$passed of $(words $(RUNS)) runs passed"; \
	[ $$passed -eq $(words $(RUNS)) ]

# Generate the case and run once
$(BUILD)/%.result: $(BINARY) FORCE
	@echo "== top $*"
	@mkdir -p $(BUILD)/$*
	@python3 gen_cases.py --seed $(SEED_$*) --out $(BUILD)/$*
	@$(if $(ORACLE),python3 $(ORACLE) --seed $(SEED_$*) --out $(BUILD)/$* &&) true
	@cd $(BUILD)/$* && $(BINARY) +seed=$(SEED_$*) $(PLUSARGS_$*) | tee $(BUILD)/$*.log
	@if grep -q '^TEST PASS' $(BUILD)/$*.log; then echo passed > $@; else echo failed > $@; fi

build: $(BINARY)

$(BINARY): $(SOURCES) top_tb.sv
	@mkdir -p $(BUILD)
	@echo "== top build"
	@verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
	  --top-module top_tb -Mdir $(BUILD)/obj \
	  $(SOURCES) $(MODELS) top_tb.sv > $(BUILD)/build.log 2>&1 || \
	  { tail -40 $(BUILD)/build.log; exit 1; }

clean:
	rm -rf $(BUILD)
