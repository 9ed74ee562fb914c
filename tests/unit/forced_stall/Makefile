# Forced stall test

SHELL := /bin/bash
ROOT  := $(abspath ../../..)
BUILD ?= $(ROOT)/build/unit/forced_stall
PORTS := $(ROOT)/tests/unit/ports
MONITOR := $(PORTS)/port_monitor.sv $(ROOT)/tests/unit/forced_stall/stall_forcing.sv
RUN_LIST := $(ROOT)/tests/unit/forced_stall/runs.list
BINARY := $(BUILD)/obj/Vbokaro_ina_tb
STALL_SEED ?= 1
STALL_PERCENT ?= 30

export TMPDIR := /tmp

.PHONY: test build clean FORCE
.NOTPARALLEL:

# Run each listed run with the stall forced and summarize
# A run passes only with BENCH PASS and all three summaries free of violations. The forcing monitor counts a run with
# error writes as a violation when no stall landed on a held write.
test: build $(BUILD)/runs.txt
	@total=0; passed=0; \
	while IFS=$$'\t' read -r name plusargs; do \
	  total=$$((total + 1)); \
	  log=$(BUILD)/$$name.log; \
	  echo "== forced stall $$name"; \
	  (cd $(ROOT) && $(BINARY) $$plusargs +stall_seed=$(STALL_SEED) +stall_percent=$(STALL_PERCENT)) > $$log 2>&1; status=$$?; \
	  grep -m 3 '^ERROR' $$log; \
	  echo "$$(grep -c '^ERROR' $$log) ERROR lines"; \
	  grep -E '^(STALLS|BENCH)' $$log; \
	  if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q '^BENCH FAIL' $$log && \
	     ! grep -q '^ERROR' $$log && ! grep -q '%Error' $$log && \
	     grep -q '^PORTS two-port .* 0 violations$$' $$log && \
	     grep -q '^PORTS error banks .* 0 violations$$' $$log && \
	     grep -q '^STALLS .* 0 violations$$' $$log && \
	     ! grep -qE '^(PORTS|STALLS) .* [1-9][0-9]* violations$$' $$log; then \
	    passed=$$((passed + 1)); echo "passed $$name"; \
	  else \
	    echo "failed $$name (exit $$status, log $$log)"; \
	  fi; \
	done < $(BUILD)/runs.txt; \
	echo "forced stall: $$passed of $$total runs passed"; \
	[ $$total -gt 0 ] && [ $$passed -eq $$total ]

# List the runs afresh each time
$(BUILD)/runs.txt: FORCE
	@mkdir -p $(BUILD)
	@python3 $(PORTS)/runs.py --root $(ROOT) --list $(RUN_LIST) > $@.new && mv $@.new $@
	@echo "forced stall: $$(wc -l < $@) runs"

# Build the top-level bench as the port test does, with the forcing monitor bound in as well
build:
	@$(MAKE) --no-print-directory -C $(PORTS) build BUILD=$(BUILD) MONITOR="$(MONITOR)"

clean:
	rm -rf $(BUILD)
