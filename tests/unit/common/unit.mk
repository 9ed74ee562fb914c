# Kernel unit test rules

SHELL := /bin/bash
ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
HERE  := $(ROOT)/tests/unit/$(MODULE)
BUILD ?= $(ROOT)/build/unit/$(MODULE)
CLOCK_GATE ?= $(ROOT)/rtl/clock_gate.sv
CELL_MODEL := $(ROOT)/tests/unit/common/sg13g2_slgcp_1.sv
BINARY := $(BUILD)/obj/V$(MODULE)_tb
THREADS ?= 3

export TMPDIR := /tmp

.PHONY: test build clean FORCE
.NOTPARALLEL:

# Summarize every run
test: $(RUNS:%=$(BUILD)/%.result)
	@passed=$$(cat $^ | grep -c '^passed' || true); \
	echo "$(MODULE): $$passed of $(words $(RUNS)) runs passed"; \
	[ $$passed -eq $(words $(RUNS)) ]

# Generate the vectors and run once, with GENERATOR_NAME and PLUSARGS_NAME of run NAME
$(BUILD)/%.result: $(BINARY) FORCE
	@echo "== $(MODULE) $*"
	@python3 $(HERE)/gen_vectors.py $(GENERATOR_$*) --out $(BUILD)/$*
	@$(BINARY) +vectors=$(BUILD)/$* $(PLUSARGS_$*) | tee $(BUILD)/$*.log
	@if grep -q '^TEST PASS' $(BUILD)/$*.log; then echo passed > $@; else echo failed > $@; fi

build: $(BINARY)

$(BINARY): $(SOURCES) $(CELL_MODEL) $(HERE)/$(MODULE)_tb.sv
	@mkdir -p $(BUILD)
	@echo "== $(MODULE) build"
	@verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module $(MODULE)_tb -Mdir $(BUILD)/obj \
	  $(SOURCES) $(CELL_MODEL) $(HERE)/$(MODULE)_tb.sv > $(BUILD)/build.log 2>&1 || \
	  { tail -40 $(BUILD)/build.log; exit 1; }

clean:
	rm -rf $(BUILD)
