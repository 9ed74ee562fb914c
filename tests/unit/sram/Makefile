# SRAM wrapper unit test

SHELL := /bin/bash
ROOT  := $(abspath ../../..)
BUILD ?= $(ROOT)/build/unit/sram
THREADS ?= 3
SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SOURCES = $(ROOT)/rtl/sram_1p.sv $(ROOT)/rtl/sram_2p.sv
MODELS = $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(SRAM_MODELS)/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
	$(SRAM_MODELS)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
	$(SRAM_MODELS)/RM_IHPSG13_2P_256x32_c2_bm_bist.v
BINARY := $(BUILD)/obj/Vsram_tb

# Runs: seed, stalled share of cycles, busy share of pipeline cycles and share of two-port read-backs that meet a
# write of their word on the other port
RUNS = stall30 stall0 stall70 busy100 collide
PLUSARGS_stall30 = +seed=1 +stall=30 +busy=60
PLUSARGS_stall0 = +seed=2 +stall=0 +busy=60
PLUSARGS_stall70 = +seed=3 +stall=70 +busy=80
PLUSARGS_busy100 = +seed=4 +stall=20 +busy=100
PLUSARGS_collide = +seed=5 +stall=20 +busy=60 +collide=50

export TMPDIR := /tmp

.PHONY: test build clean FORCE
.NOTPARALLEL:

# Summarize every run
test: $(RUNS:%=$(BUILD)/%.result)
	@passed=$$(cat $^ | grep -c '^passed' || true); \
	echo "sram: $$passed of $(words $(RUNS)) runs passed"; \
	[ $$passed -eq $(words $(RUNS)) ]

$(BUILD)/%.result: $(BINARY) FORCE
	@echo "== sram $*"
	@$(BINARY) $(PLUSARGS_$*) | tee $(BUILD)/$*.log
	@if grep -q '^TEST PASS' $(BUILD)/$*.log; then echo passed > $@; else echo failed > $@; fi

build: $(BINARY)

$(BINARY): $(SOURCES) sram_tb.sv
	@mkdir -p $(BUILD)
	@echo "== sram build"
	@verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
	  --top-module sram_tb -Mdir $(BUILD)/obj $(SOURCES) $(MODELS) sram_tb.sv > $(BUILD)/build.log 2>&1 || \
	  { tail -40 $(BUILD)/build.log; exit 1; }

clean:
	rm -rf $(BUILD)
