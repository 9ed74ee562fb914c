# Bokaro-INA scan shift mode

# Shift clocks
# The chip bypasses its divider in test mode, so both clock ports carry the same 25 MHz shift clock in phase.
create_clock -name clk -period 40.0 [get_ports clk]
create_generated_clock -name s_axil_aclk -source [get_ports clk] -divide_by 1 [get_ports s_axil_aclk]

# Test ports held on
# The tester holds scan enable and test mode high for the whole shift.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source flow/sdc/common.sdc

# Ports on clk
set outside [at_mean_arrival clk]
set core_inputs [get_ports {s_burst_tdata[*] s_burst_tvalid s_burst_tlast m_rec_tready scan_in[*] scan_en test_mode}]
set core_outputs [get_ports {s_burst_tready m_rec_tdata[*] m_rec_tvalid m_rec_tlast scan_out[*]}]
set_input_delay {*}$outside -max 7.7 $core_inputs
set_input_delay {*}$outside -min 0.0 $core_inputs
set_output_delay {*}$outside -max 7.7 $core_outputs
set_output_delay {*}$outside -min 0.0 $core_outputs

# Ports on s_axil_aclk
set outside [at_mean_arrival s_axil_aclk]
set axi_inputs [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid
  s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set axi_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready
  s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid irq}]
set_input_delay {*}$outside -max 7.7 $axi_inputs
set_input_delay {*}$outside -min 0.0 $axi_inputs
set_output_delay {*}$outside -max 7.7 $axi_outputs
set_output_delay {*}$outside -min 0.0 $axi_outputs
