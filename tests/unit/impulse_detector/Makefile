# Impulse detector unit test

MODULE := impulse_detector

SOURCES = $(ROOT)/rtl/impulse_detector.sv $(CLOCK_GATE)

RUNS = stall30 stall0 stall70

GENERATOR_stall30 = --seed 1 --bursts 200
PLUSARGS_stall30  = +seed=1 +stall=30

GENERATOR_stall0 = --seed 2 --bursts 200
PLUSARGS_stall0  = +seed=2 +stall=0

GENERATOR_stall70 = --seed 3 --bursts 100
PLUSARGS_stall70  = +seed=3 +stall=70

include ../common/unit.mk
