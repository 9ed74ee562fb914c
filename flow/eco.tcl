# Timing ECO on the routed database
# The routed wires are extracted, and slew, capacitance, setup and hold misses are repaired by sizing and
# buffering. Only new and changed cells move, and only the nets whose pins changed or moved are routed again.
# With nothing to repair the routed database is saved unchanged.

source flow/load.tcl
set ::clock_tree_built 1
open_stage 9_detail_route
set block [ord::get_db_block]
set report_folder $::env(FLOW_BUILD)/reports
set route_options [list -droute_end_iter $::env(ROUTE_ITERATIONS) -or_seed 1 -verbose 1]

# Time on extracted wires
# The fill comes out first: the repair refuses to start once cells have been removed after the parasitics were
# read. It goes back in at the end.
remove_fillers
define_process_corner -ext_model_index 0 X
proc extract_and_time {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(FLOW_BUILD)/reports/$name.spef
  write_spef $spef
  read_spef $spef
  set report $::env(FLOW_BUILD)/reports/$name.txt
  report_worst_slack -max > $report
  report_worst_slack -min >> $report
  report_tns >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 >> $report
  report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 >> $report
  file delete $spef
  puts [exec head -3 $report]
}
extract_and_time 10_eco_before

# Cells and connections before the repair
# A cell counts as changed when its master, location or orientation differs; a net when its pins differ.
proc cell_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_state $inst]
}
set nets_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set nets_before [$net getName] [net_pins $net]
  }
}

# Repair on the extracted wires
# The margins are those of the global route stage: sign-off reads capacitance 12% above the nominal extraction.
repair_design -slew_margin $::env(ROUTE_REPAIR_MARGIN) -cap_margin $::env(ROUTE_REPAIR_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_REPAIR_MARGIN) -max_passes $::env(SETUP_REPAIR_PASSES)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

# Legalize the new and changed cells only
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name] && [dict get $cells_before $name] eq [cell_state $inst]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# Nets to route again
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [cell_state $inst]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] ni {POWER GROUND} && (![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net])} {
    dict set touched $name $net
  }
}
# The detailed router cannot read back its own off-grid jogs at SRAM pins and ports (DRT-1010), so those nets are
# routed again too whenever anything else is.
set edge_nets [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set at_edge [expr {[llength [$net getBTerms]] > 0}]
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set at_edge 1
    }
  }
  if {$at_edge} {
    dict set edge_nets [$net getName] $net
  }
}
set cells_changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [cell_state $inst]} {
    incr cells_changed
  }
}
puts "ECO: $cells_changed new or changed cells, [dict size $touched] nets to route again"
if {$cells_changed == 0 && [dict size $touched] == 0} {
  puts "Nothing to repair on the extracted wires: the routed database is kept unchanged"
  filler_placement $::env(FILL_CELLS)
  save_stage 10_eco
  exit
}
puts "ECO: [dict size $edge_nets] nets at SRAM pins and ports routed again as well"
set touched [dict merge $touched $edge_nets]
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# Global routes for every net, with the resources of the global route stage
# The routed wires of untouched nets stay as they are, and the detailed router routes the rest along their guides.
set_global_routing_layer_adjustment Metal2 $::env(ROUTE_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(ROUTE_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-Metal5 $::env(ROUTE_ADJUST_UPPER)
global_route -congestion_iterations 50 -congestion_report_file $report_folder/10_eco_congestion.rpt

# Route the touched nets and repair their antennas, with the fill in place as in the detailed route stage
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
detailed_route -output_drc $report_folder/10_eco_route_drc.rpt {*}$route_options
for {set round 1} {$round <= $::env(ANTENNA_ROUNDS) && [check_antennas]} {incr round} {
  puts "Antenna repair, round $round"
  remove_fillers
  repair_antennas $::env(ANTENNA_CELL) -iterations 1 -ratio_margin $::env(ANTENNA_MARGIN)
  filler_placement $::env(FILL_CELLS)
  global_connect
  detailed_route -output_drc $report_folder/10_eco_route_drc.rpt {*}$route_options
}
check_antennas -report_file $report_folder/10_eco_antennas.txt
check_placement

extract_and_time 10_eco_after
save_stage 10_eco
