# Bokaro-INA flow settings

# Design
export DESIGN_NAME = bokaro_ina
export DESIGN_NICKNAME = bokaro_ina
export PLATFORM = ihp-sg13g2
export SDC_FILE = flow/sdc/flow.sdc
export SYNTH_HDL_FRONTEND = slang

# Corners and SRAM views
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export SRAM_MACROS = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_SLOW_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
# With ADDITIONAL_LIBS set, the slang front end takes the SRAMs from Liberty as black boxes.
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)

# Synthesis
# Map at the slow corner, where the clock must close.
export LIB_FILES = $(SLOW_LIB_FILES)
export ABC_CLOCK_PERIOD_IN_PS = 8510
export ABC_AREA = 1
export SYNTH_ARGS = -noabc
export SYNTH_REPEATABLE_BUILD = 1

# Scan replacement
# Synthesis buffers go before the scan flops come in, so that the floorplan sees the netlist before any repair.
export REMOVE_ABC_BUFFERS = 1
export DFT_CHAINS = 8

# Floorplan
export CORE_UTILIZATION = 56
export CORE_ASPECT_RATIO = 1.5
export CORE_MARGIN = 10
export MACRO_HALO = 40
export PLACE_SITE = CoreSite

# Pins
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal2
export IO_PIN_PITCH = 2.4

# Power grid
export PDN_TCL = flow/pdn.tcl

# Placement
export PLACE_DENSITY = 0.62
export TIMING_DRIVEN_PLACEMENT = 0
export PLACE_REPAIR_TIMING = 1
export SETUP_REPAIR_MARGIN = 0.0
export SETUP_REPAIR_PASSES = 3

# Routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
