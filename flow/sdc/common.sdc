# Bokaro-INA constraints common to every mode

source /opt/signoff/sdc.tcl

# Clock uncertainty
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Skew between the clock ports
# The two clocks reach their ports through separate branches of the chip tree, and the integration notes allow
# 100 ps between them, so paths between the clocks carry that on top of the block's own uncertainty.
foreach {from to} {clk s_axil_aclk s_axil_aclk clk} {
  set_clock_uncertainty -setup 0.35 -from [get_clocks $from] -to [get_clocks $to]
  set_clock_uncertainty -hold 0.15 -from [get_clocks $from] -to [get_clocks $to]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drivers and loads
set clock_ports [get_ports {clk s_axil_aclk}]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X $clock_ports
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

# Reset pins
# rst_n and s_axil_aresetn are asynchronous at the pins and are released through two-flop synchronizers, so they
# get no input delay. The bound keeps the pin-to-synchronizer wire, and the bypass in test mode, within one cycle
# of the mode's core clock, and the hold check is removed because an asynchronous input has no hold relation to
# the clock. In shift the tester holds both pins, so the bypass paths get the 40 ns shift period.
set reset_ports [get_ports {rst_n s_axil_aresetn}]
set_max_delay [get_property [get_clocks clk] period] -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports
