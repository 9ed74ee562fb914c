# Register block unit test

SHELL := /bin/bash
ROOT  := $(abspath ../../..)
BUILD ?= $(ROOT)/build/unit/registers
THREADS ?= 3
SOURCES ?= $(ROOT)/rtl/reset_sync.sv $(ROOT)/rtl/registers.sv
BINARY := $(BUILD)/obj/Vregisters_tb

RUNS = core_reset

export TMPDIR := /tmp

.PHONY: test build clean FORCE
.NOTPARALLEL:

# Summarize every run
test: $(RUNS:%=$(BUILD)/%.result)
	@passed=$$(cat $^ | grep -c '^passed' || true); \
	echo "registers: $$passed of $(words $(RUNS)) runs passed"; \
	[ $$passed -eq $(words $(RUNS)) ]

$(BUILD)/%.result: $(BINARY) FORCE
	@echo "== registers $*"
	@$(BINARY) | tee $(BUILD)/$*.log
	@if grep -q '^TEST PASS' $(BUILD)/$*.log; then echo passed > $@; else echo failed > $@; fi

build: $(BINARY)

$(BINARY): $(SOURCES) registers_tb.sv
	@mkdir -p $(BUILD)
	@echo "== registers build"
	@verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --top-module registers_tb -Mdir $(BUILD)/obj $(SOURCES) registers_tb.sv > $(BUILD)/build.log 2>&1 || \
	  { tail -40 $(BUILD)/build.log; exit 1; }

clean:
	rm -rf $(BUILD)
