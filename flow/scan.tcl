# Scan flop replacement

source flow/load.tcl

# Read the netlist
foreach lef [list $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_verilog $::env(FLOW_BUILD)/synth.v
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)
set_dont_use $::env(DONT_USE_CELLS)

# Give each tied pin its own tie cell
foreach tie [list $::env(TIELO_CELL_AND_PORT) $::env(TIEHI_CELL_AND_PORT)] {
  lassign $tie cell port
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 0 $library/$cell/$port
}

# Remove synthesis buffers
if {$::env(REMOVE_ABC_BUFFERS)} {
  remove_buffers
}

# Replace flops by scan flops
set_dft_config -max_chains $::env(DFT_CHAINS) -clock_mixing clock_mix
report_dft_config
scan_replace

save_stage 2_scan
