# Remodulator unit test

MODULE := remodulator

SOURCES = $(ROOT)/rtl/booth.sv $(ROOT)/rtl/remodulator.sv $(ROOT)/rtl/tracker_compressor.sv $(CLOCK_GATE)

RUNS = stall30 stall0 stall70

GENERATOR_stall30 = --seed 1 --bursts 300
PLUSARGS_stall30  = +seed=1 +stall=30

GENERATOR_stall0 = --seed 2 --bursts 300
PLUSARGS_stall0  = +seed=2 +stall=0

GENERATOR_stall70 = --seed 3 --bursts 150
PLUSARGS_stall70  = +seed=3 +stall=70

include ../common/unit.mk
