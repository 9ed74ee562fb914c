# Bokaro-INA sign-off configuration

include = ["signoff/bokaro_ina.limits.toml", "signoff/power_sources.toml"]
design = "design.json"

# Run time
# The flat layout has over 100,000 cells, so every tool gets three times its usual time.
patience = 3

# Layout decks
# The block has over 100,000 cells, so the kit's extra rules are left out, as a release run of a block of this size
# leaves them out too.
[decks]
extra_rules = false
# The kit's density deck stays out of sign-off for one rule that a block cannot pass: TM2.c, the global TopMetal2
# minimum, counts the chip's straps and fill over the block, and the specification gives TopMetal2 to the chip. It is
# the one density rule left to the chip. Every other rule of the deck, the 800 um windows, each layer's global
# minimum and maximum and the slit rules, is decided by the block's own shapes and fill, which the chip cannot change
# inside the macro. The project's own make density runs the whole deck on the filled GDS and fails on a marker of
# any of them. The deck's result on the release layout is recorded in runs/, and the fill stays in the GDS that DRC
# and LVS read.
density = false

# SRAM macros from the kit
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Modes
[[mode]]
name = "func"
sdc = ["flow/sdc/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/shift.sdc"]

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow replaces the flops by scan flops after synthesis and stitches the chains in layout, and the RTL ties scan_out low"

# Scan ports in functional mode
# The chains shift only in the shift mode, at 40 ns with the south edge's 7.7 ns. In the functional mode the scan
# pins are timed against clk at 8.51 ns, where 7.7 ns left 0.22 ns after uncertainty and the scan pin's setup time,
# so they take the clk-domain budget of the burst stream.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]

# Registers that synthesis moved
# The RTL check pairs registers by name. These groups have no bit-by-bit partner in the netlist, and what they feed
# rests on the check's random runs.
[[retimed]]
registers = [
  "u_spectrum_engine.u_fft.u_twiddle1.product_i_sum",
  "u_spectrum_engine.u_fft.u_twiddle1.product_i_carry",
  "u_spectrum_engine.u_fft.u_twiddle1.product_q_sum",
  "u_spectrum_engine.u_fft.u_twiddle1.product_q_carry",
  "u_spectrum_engine.u_fft.u_twiddle2.product_i_sum",
  "u_spectrum_engine.u_fft.u_twiddle2.product_i_carry",
  "u_spectrum_engine.u_fft.u_twiddle2.product_q_sum",
  "u_spectrum_engine.u_fft.u_twiddle2.product_q_carry",
  "u_spectrum_engine.u_levinson.product_i_sum",
  "u_spectrum_engine.u_levinson.product_i_carry",
  "u_spectrum_engine.u_levinson.product_q_sum",
  "u_spectrum_engine.u_levinson.product_q_carry"
]
reason = "carry-save pairs whose total alone is used: synthesis removed the constant low bits of the sum registers, and the pairs' bits do not match one by one"

[[retimed]]
registers = ["u_spectrum_engine.u_levinson.sum_i", "u_spectrum_engine.u_levinson.sum_q"]
reason = "synthesis keeps no flop for bits 33 and 34 of the accumulators, whose values other flops hold"

[[retimed]]
registers = ["u_spectrum_engine.u_fft.u_stage1.delay_line", "u_spectrum_engine.u_fft.u_stage3.delay_line"]
reason = "synthesis names the delay lines' flops by their place in the flattened array (delay_line[0][0] on), not by word and bit"

# Netlist structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "the lockup latch between the s_axil_aclk and clk parts of a scan chain, added by the flow"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp", "s_axil_rresp"]
reason = "every AXI4-Lite response is OKAY"

[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_wstrb",
         "s_axil_wdata[16]", "s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]", "s_axil_wdata[20]",
         "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]",
         "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]",
         "s_axil_wdata[31]"]
reason = "only the word address is decoded, the write strobes are ignored, and no writable register is wider than 16 bits"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "s_axil_aresetn"]
modes = ["func"]
reason = "outside pins, asserted and released through each domain's two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "s_axil_aresetn"]
modes = ["shift"]
reason = "test mode bypasses the synchronizers and the tester holds both resets inactive through the shift"

# Outline of release 2.0, fixed at its RTL freeze: die 2,228.16 x 1,493.10 um, 56% starting utilization at 1.5:1.
# The limits keep release 1.1's larger outline as the bound that both releases meet.
[[goal]]
figure = "die_area_um2"
max = 3327000

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final_filled.gds"

# Paced bursts beyond the design's twelve runs
# The design's bench holds the twelve runs that a bench may have, so the second paced short-burst case runs here.
[[extra_bench]]
top = "bokaro_ina_tb"
files = ["tb/bokaro_ina_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=alternating"]

# Coverage exclusions
[[coverage.exclude]]
module = "sram_2p"
text = ["if (b_capture_pending) begin", "if (b_capture_pending && !b_capture_select) begin",
        "if (b_capture_pending && b_capture_select) begin", "if (b_read_stage_2) begin",
        "assign b_pipe_read_data = b_present_select ? b_capture_1 : b_capture_0;"]
reason = "the burst power buffer, the only instance, ties port B to writes, so port B never reads for the pipeline"

[[coverage.exclude]]
module = "fft_twiddle"
text = ["return value[16] ? 16'h8000 : 16'h7FFF;"]
reason = "every sample that reaches a twiddle in the Welch and the lag transforms stays within 2^15 - 1 in magnitude, so its product with a twiddle of magnitude at most 1 fits 16 bits; the bound is worked by hand and a random search of the model found no overflow, but it is not formally proved"
