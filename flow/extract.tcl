# Extraction for the timing ECO

source flow/load.tcl
source flow/fill_wires.tcl
set ::clock_tree_built 1
open_stage $::env(EXTRACT_STAGE)
set spef $::env(FLOW_BUILD)/$::env(EXTRACT_STAGE)
define_process_corner -ext_model_index 0 X

# Extract at nominal without fill, or at sign-off's maximum RC with fill
# The extractor rewrites every wire into ordered paths, which the detailed router reads back wrongly, so it runs in a
# session of its own and leaves the routed database as it is. Setup is repaired with the fill of the routed layout,
# and hold without fill, as sign-off times it.
if {[info exists ::env(EXTRACT_FILL)]} {
  add_fill_wires $::env(EXTRACT_FILL)
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set factor $::env(ECO_MAX_RC)
  adjust_rc -res_factor $factor -cc_factor $factor -gndc_factor $factor
  write_spef $spef.max.spef
  puts "Wrote $spef.max.spef with the fill as grounded wires"
} else {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef.nominal.spef
  puts "Wrote $spef.nominal.spef"
}
