# Remodulator unit test

MODULE := remodulator

# Set RTL to test another copy of the sources, with its own BUILD
RTL ?= $(ROOT)/rtl
CLOCK_GATE = $(RTL)/clock_gate.sv
SOURCES = $(wildcard $(RTL)/booth.sv) $(RTL)/remodulator.sv $(wildcard $(RTL)/tracker_compressor.sv) $(CLOCK_GATE)

STALL_OFFSETS = 0 1 2 3 4 5 6 7

RUNS = stall30 stall0 stall70 scale scale_stall30 extremes extremes_stall30 saturate saturate_stall50 \
       $(STALL_OFFSETS:%=offset%) sweep overlap overlap_stall30

GENERATOR_stall30 = --seed 1 --bursts 300
PLUSARGS_stall30  = +seed=1 +stall=30

GENERATOR_stall0 = --seed 2 --bursts 300
PLUSARGS_stall0  = +seed=2 +stall=0

GENERATOR_stall70 = --seed 3 --bursts 150
PLUSARGS_stall70  = +seed=3 +stall=70

# Every modulation's scale, from tiny taps to full scale
GENERATOR_scale = --mode scale --seed 4 --bursts 48
PLUSARGS_scale  = +seed=4 +stall=0

GENERATOR_scale_stall30 = --mode scale --seed 5 --bursts 48
PLUSARGS_scale_stall30  = +seed=5 +stall=30

# Extreme levels in every window against extreme taps
GENERATOR_extremes = --mode extremes --seed 6
PLUSARGS_extremes  = +seed=6 +stall=0

GENERATOR_extremes_stall30 = --mode extremes --seed 7
PLUSARGS_extremes_stall30  = +seed=7 +stall=30

# Clamp edges and rounding ties found by search
GENERATOR_saturate = --mode saturate --seed 8 --bursts 6
PLUSARGS_saturate  = +seed=8 +stall=0

GENERATOR_saturate_stall50 = --mode saturate --seed 9 --bursts 6
PLUSARGS_saturate_stall50  = +seed=9 +stall=50

# One stall cycle at each offset after every symbol, with garbage on the inputs while stalled
$(foreach offset,$(STALL_OFFSETS),\
  $(eval GENERATOR_offset$(offset) = --mode saturate,random --seed 1$(offset) --bursts 3)\
  $(eval PLUSARGS_offset$(offset) = +seed=1$(offset) +stall_offset=$(offset) +overlap +scramble))

GENERATOR_sweep = --mode scale,saturate --seed 20 --bursts 16
PLUSARGS_sweep  = +seed=20 +stall_sweep +scramble

# Bursts that start while the last one drains, mostly with another modulation
GENERATOR_overlap = --seed 21 --bursts 150
PLUSARGS_overlap  = +seed=21 +stall=0 +overlap

GENERATOR_overlap_stall30 = --mode saturate,random --seed 22 --bursts 6
PLUSARGS_overlap_stall30  = +seed=22 +stall=30 +overlap +scramble

include ../common/unit.mk

# Run the unit test on each mutant of MUTANTS, and fail on a survivor or a mutant that does not apply
MUTANTS ?= $(HERE)/mutants_scaled_sum.txt

.PHONY: mutants
mutants:
	$(HERE)/mutants.sh $(MUTANTS) $(RTL)
