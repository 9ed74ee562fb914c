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
export CORNERS = slow fast typ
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
# Each chain takes an eighth of the core, about 280 um wide, in ten columns of about 125 flops.
export SCAN_COLUMNS = 10

# Floorplan
export CORE_UTILIZATION = 56
export CORE_ASPECT_RATIO = 1.5
# Core fixed at RTL freeze, width and height in um, from 56% of the frozen netlist's area as floorplanned. Release 1.1
# had 2253.12 x 1500.66 um.
export CORE_SIZE = 2208.00 1470.42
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
# Timing-driven placement keeps the tracker loop and the other long paths short. The placed worst slack was
# -1.38 ns without it and -0.02 ns with it.
export TIMING_DRIVEN_PLACEMENT = 1
export PLACE_REPAIR_TIMING = 1
export SETUP_REPAIR_MARGIN = 0.0
export SETUP_REPAIR_PASSES = 100

# Clock tree
export CLOCK_GATE_CELL = sg13g2_slgcp_1
export CLOCK_GATE_SINKS = 64
# Units whose clock gate keeps every sink under one copy, for a loop that launches and captures across the unit
export CLOCK_GATE_WHOLE = u_tracker
# Buffer and fanout of the trees that carry the stall and each gate's enable
export ENABLE_BUFFER = sg13g2_buf_8
export ENABLE_FANOUT = 8
export CTS_ROOT_BUFFER = sg13g2_buf_16
export CTS_BUFFERS = sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUFFER_DISTANCE = 200
# Largest lead, in ns at slow, of a clk leaf's earliest sink over the clock's latest sink, with the clock wires
# estimated as Metal4. It leaves 0.1 ns of the 0.5 ns skew limit to routing and the ECO.
export CLOCK_LEAF_WINDOW = 0.40
export HOLD_REPAIR_MARGIN = 0.1

# Routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export ROUTE_ADJUST_METAL2 = 0.65
export ROUTE_ADJUST_METAL3 = 0.5
export ROUTE_ADJUST_UPPER = 0.15
# Slew and capacitance margin of the repair at global route, in percent. Sign-off's maximum RC is 1.12 times the
# nominal extraction, and the routed wires came out up to 10% longer than the global ones on a few nets: at 20%,
# one u_fold net reached 2.78 ns of slew against 2.51 and one SRAM output 68.4 fF against 64 (runs/clean_signoff.rst).
export ROUTE_REPAIR_MARGIN = 30
# Hold margin of the repair at global route on the paths between the clocks and into the SRAMs, in ns. At 0.1
# their worst hold slack read +0.09 ns on global-route estimates and -0.058 ns at sign-off's fast corner after
# routing (runs/clean_signoff.rst), a shift of 0.15 ns; 0.2 leaves about 0.04 ns at sign-off on that shift.
export ROUTE_HOLD_MARGIN = 0.2
export ANTENNA_CELL = sg13g2_antennanp
# At 20 the detailed route needed two rounds of antenna repair of about 25 minutes each.
export ANTENNA_MARGIN = 30
export ROUTE_ITERATIONS = 64
export ANTENNA_ROUNDS = 3
# An SRAM input whose driver is farther than this from its pin gets a buffer beside its diode. An SRAM's own wire
# takes up to 82 of the antenna limit of 200 on an input, and a wire of the minimum width 0.2 um adds about 1 a
# micron on its gate of 0.2 um2, so the pin's wire must stay under about 118 um. The buffer stands 41 to 75 um from
# the pin.
export SRAM_INPUT_REACH = 80
# The buffer's input gate of 0.21 um2 takes about 213 um of wire of the minimum width before the antenna limit, so
# repeaters stand at most 120 um apart on the way from a far driver, which leaves room for detours.
export SRAM_INPUT_REPEAT = 120
export SRAM_INPUT_BUFFER = sg13g2_buf_2
# A gate that an SRAM output drives needs a diode on its net within this distance, which leaves room for the
# legalisation of the diode placed beside it and lets neighbouring gates on one net share a diode.
export SRAM_LOAD_REACH = 20
# Fill cells alone, since the decap cells' Metal1 breaks the kit's rules
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# Timing ECO on the routed database
# Sign-off times slow on 1.12 times the nominal extraction, so the ECO scales its slow extraction by the same.
export ECO_MAX_RC = 1.12
# Slew and capacitance margin in percent for the nets the ECO adds, whose wires are estimated at nominal RC
export ECO_REPAIR_MARGIN = 12
# Setup margin in ns at slow. The nets of the cells that the repair sizes or adds lose their extracted wires and are
# estimated from placement and without fill until they are routed again. At 0.06 ns the repair read +0.062 ns and the
# extraction of its routed result with its own fill -0.135 ns, an error of 0.2 ns, so the margin is that error and the
# 0.03 ns that the estimate needed without fill, rounded up.
export ECO_SETUP_MARGIN = 0.25
# Latest clock arrival that the ECO's clock delays may reach, in ns after the earliest register's at slow. It keeps
# 0.03 ns of the 0.5 ns skew limit of the clock tree's own check.
export ECO_SKEW_LIMIT = 0.47
# Hold margin at fast in ns, on the nominal extraction, which read 0.018 ns more slack than sign-off on the
# read-back paths into s_axil_rdata
export ECO_HOLD_MARGIN = 0.05

# Timing-aware fill
# The fill keeps a larger space from the wires of paths whose setup slack at slow, with a first fill on ground, is
# below this window in ns. The window and the spaces (scripts/fill.py) are derived in the specification's floorplan
# section.
export CRITICAL_WINDOW = 0.3

# Drop analysis
# The chip's TopMetal2 straps over the block, each rail, as the integration notes state
export POWER_SOURCE_PITCH = 100

# Layout
export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)
