# FFT unit test

MODULE := fft64

SOURCES = $(ROOT)/rtl/booth.sv $(ROOT)/rtl/fft64.sv $(ROOT)/rtl/fft_butterfly.sv $(ROOT)/rtl/fft_twiddle.sv $(ROOT)/rtl/tracker_compressor.sv $(CLOCK_GATE)

RUNS = stall30 stall0 stall70 burst

GENERATOR_stall30 = --seed 1 --frames 400
PLUSARGS_stall30  = +seed=1 +stall=30 +gap=30

GENERATOR_stall0 = --seed 2 --frames 400
PLUSARGS_stall0  = +seed=2 +stall=0 +gap=50

GENERATOR_stall70 = --seed 3 --frames 200
PLUSARGS_stall70  = +seed=3 +stall=70 +gap=20

GENERATOR_burst = --seed 4 --frames 300
PLUSARGS_burst  = +seed=4 +stall=10 +gap=0

include ../common/unit.mk
