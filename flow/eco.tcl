# Timing ECO on the routed database

source flow/load.tcl
set ::clock_tree_built 1
set build $::env(FLOW_BUILD)
set report_folder $build/reports
set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
open_stage $input
set block [ord::get_db_block]
set started [clock seconds]

# Remove the fill
# The repair refuses to start once cells are removed after the parasitics are read, so the fill comes out first.
# It goes back before the detailed route.
remove_fillers

# Read the extracted wires
# Slow is timed on sign-off's maximum RC, the extraction scaled by ECO_MAX_RC, with the fill of the routed layout
# as grounded wires. Sign-off's extraction reads no fill, so the repair leaves setup slack for it. Fast and typical
# keep the nominal extraction without fill, and the hold margin covers their shift to sign-off.
# The estimate comes first, so that every net the repair changes is estimated from its placement. Without it,
# those nets lost their extracted wires and were timed as wire loads, and the repair's own figures read 0.6 ns
# better than the extraction of its result.
estimate_parasitics -placement
set spef $build/$input
read_spef -corner slow $spef.max.spef
foreach corner {fast typ} {
  read_spef -corner $corner $spef.nominal.spef
}
file delete $spef.nominal.spef $spef.max.spef

# Report timing by corner
proc report_timing_to {name} {
  set report $::env(FLOW_BUILD)/reports/$name.txt
  report_worst_slack -max > $report
  report_worst_slack -min >> $report
  report_tns >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 >> $report
  report_checks -path_delay min -corner fast -group_path_count 40 -endpoint_path_count 1 >> $report
  puts [exec head -5 $report]
}
report_timing_to ${output}_before

# Record cells and connections
# A cell counts as changed when its master, location or orientation differs, a net when its pins differ.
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
  if {![$net isSpecial]} {
    dict set nets_before [$net getName] [net_pins $net]
  }
}

# Repair on the extracted wires
# The global router follows every change, so that the nets the repair touches get guides of their own, and the
# guides of the other nets stay those their wires were routed along.
set_global_routing_layer_adjustment Metal2 $::env(ROUTE_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(ROUTE_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-Metal5 $::env(ROUTE_ADJUST_UPPER)
global_route -start_incremental

# Load the guides into the global router
# On a database with detailed wires, the incremental start sets up the router's grid but loads no routes, and a
# repair on a routed design builds each rebuffered net's tree from the router's routes. Without this, every net
# that the repair had not yet changed read as unrouted, and the second round stopped with RSZ-0074 (a tree that
# reached only the loads in the driver's own grid cell).
if {![grt::have_routes]} {
  error "the global router read no routes from the guides of $input"
}

# Hold nets over the fanout limit by their diodes alone
# The repair counts an antenna diode as a fanout load and sign-off does not. On the run of c60ed6b every net over
# the limit of 8 was over it by its diodes alone, and the buffers that the repair added there cost the stall path to
# the clock gates 0.6 ns. Those nets are kept out of the repair. Taking the diodes off instead stops the repair
# (EST-0104).
set fanout_limit 8
set held_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net isDoNotTouch]} { continue }
  set loads 0
  set diodes 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { continue }
    incr loads
    if {[[[$iterm getInst] getMaster] getName] eq $::env(ANTENNA_CELL)} { incr diodes }
  }
  if {$loads > $fanout_limit && $loads - $diodes <= $fanout_limit} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
puts "ECO: [llength $held_nets] nets over the fanout limit by their diodes alone, kept out of the repair"
repair_design -slew_margin $::env(ECO_REPAIR_MARGIN) -cap_margin $::env(ECO_REPAIR_MARGIN)
foreach net $held_nets {
  $net setDoNotTouch 0
}

# Repair setup, without rebuffering once the rebuffering stops
# On a routed design the repair legalizes each cell that it resizes, and may move it to another row. The global
# router can then route the cell's net to another grid cell than the one that its pin is read in, and rebuffering
# that net stops the repair with RSZ-0074. The repair keeps what it did and goes on without rebuffering.
proc repair_setup {} {
  set options [list -setup -setup_margin $::env(ECO_SETUP_MARGIN) -max_passes $::env(SETUP_REPAIR_PASSES) \
    -skip_buffer_removal]
  if {[catch {repair_timing {*}$options} message]} {
    if {![string match *RSZ-0074* $message]} {
      error $message
    }
    puts "ECO: the setup repair stopped with $message, so it goes on without rebuffering"
    repair_timing {*}$options -skip_buffering
  }
}
repair_setup

# Delay the clocks of registers that still fail
# The tracker's loop registers hang on copies of one clock gate whose leaves arrive up to 0.35 ns apart, so a
# register on an early leaf can miss setup while it launches with slack to spare. Such a register gets up to two
# buffers between its clock pin and its leaf, each of the size that leaves the best of its capture and launch
# slack, where its hold slack stays above the hold margin and its clock stays within the skew limit of the
# earliest register.
proc pin_slack {pin property} {
  set value [get_property [get_pins $pin] $property]
  if {![string is double -strict $value] || abs($value) > 1e6} { return 1e9 }
  return $value
}
proc register_slacks {inst} {
  set name [$inst getName]
  set capture 1e9
  set hold 1e9
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && $pin ni {CLK RESET_B} && [$iterm getNet] ne "NULL"} {
      set capture [expr {min($capture, [pin_slack $name/$pin slack_max])}]
      set hold [expr {min($hold, [pin_slack $name/$pin slack_min])}]
    }
  }
  return [list $capture [pin_slack $name/Q slack_max] $hold [pin_slack $name/CLK arrival_max_rise]]
}
proc add_clock_buffer {inst cell} {
  # Give the buffer and its net different prefixes
  # insert_buffer appends its own count to each name, and with one prefix for both an instance and a net came out
  # with the same name (clock_delay_037312), which no Verilog reader takes.
  set net [[$inst findITerm CLK] getNet]
  lassign [$inst getLocation] x y
  insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] -load_pins [get_pins [$inst getName]/CLK] \
    -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name clock_delay_buffer_ \
    -net_name clock_delay_net_
  return [[[[$inst findITerm CLK] getNet] getFirstOutput] getInst]
}
proc delay_capture_clocks {margin hold_margin skew_limit} {
  set registers {}
  set earliest 1e9
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && [$inst findITerm Q] ne "NULL"} {
      lappend registers $inst
      set earliest [expr {min($earliest, [pin_slack [$inst getName]/CLK arrival_max_rise])}]
    }
  }
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13*"] -filter "name =~ *_CLK"] {
    set earliest [expr {min($earliest, [pin_slack [get_full_name $pin] arrival_max_rise])}]
  }
  set failing {}
  foreach inst $registers {
    set capture [lindex [register_slacks $inst] 0]
    if {$capture < $margin} { lappend failing [list $capture $inst] }
  }
  set latest [expr {$earliest + $skew_limit}]
  set count 0
  foreach entry [lsort -real -index 0 $failing] {
    set inst [lindex $entry 1]
    set name [$inst getName]
    lassign [register_slacks $inst] capture launch hold latency
    set start_capture $capture
    set start_launch $launch
    for {set stage 1} {$stage <= 2 && $capture < $margin} {incr stage} {
      set best_cell ""
      set best_worst [expr {min($capture, $launch)}]
      foreach cell {sg13g2_buf_1 sg13g2_buf_4} {
        set buffer [add_clock_buffer $inst $cell]
        lassign [register_slacks $inst] new_capture new_launch new_hold new_latency
        set worst [expr {min($new_capture, $new_launch)}]
        if {$new_hold >= $hold_margin && $new_latency <= $latest && $worst > $best_worst + 0.005} {
          set best_cell $cell
          set best_worst $worst
        }
        remove_buffers [list [$buffer getName]]
      }
      if {$best_cell eq ""} { break }
      add_clock_buffer $inst $best_cell
      incr count
      lassign [register_slacks $inst] capture launch hold latency
    }
    puts "Clock delay: $name, capture [format %.3f $start_capture] to [format %.3f $capture],\
      launch [format %.3f $start_launch] to [format %.3f $launch], clock at [format %.3f $latency] ns"
  }
  puts "Clock delay: $count buffers, latest clock allowed at [format %.3f $latest] ns"
  return $count
}
if {[delay_capture_clocks $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN) $::env(ECO_SKEW_LIMIT)]} {
  repair_setup
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
report_timing_to ${output}_repaired

# Antenna diodes beside gates that the repair has put on the SRAM outputs
source flow/sram_diodes.tcl
place_sram_output_diodes

# Legalize new and changed cells only
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name] \
        && [dict get $cells_before $name] eq [cell_state $inst]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# Find the nets to route again
set changed_cells 0
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [cell_state $inst]} {
    continue
  }
  incr changed_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && (![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net])} {
    dict set touched $name $net
  }
}
puts "ECO: $changed_cells new or changed cells, [dict size $touched] nets to route again"

# Pass the routed database through when nothing changed
# The extraction and the fill removal live only in this session, so the input file is copied as it is.
if {$changed_cells == 0 && [dict size $touched] == 0} {
  file copy -force $build/$input.odb $build/$output.odb
  puts "Nothing to repair: $build/$output.odb is a copy of $input.odb"
  exit
}

# Remove the wires of the touched nets
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
# The incremental route keeps every other net's wires as they were detailed-routed, and a rerouted net can then
# find a grid cell over the capacity that the layer adjustments leave, though the real tracks have room. The
# detailed router, which sees the tracks, decides, and the round stops if its route leaves a violation.
global_route -end_incremental -congestion_report_file $report_folder/${output}_congestion.rpt -allow_congestion

# Route the nets without wires
# The detailed router keeps the wires it reads and routes only the nets that have none.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
set route_options [list -droute_end_iter $::env(ROUTE_ITERATIONS) -or_seed 1 -verbose 1]

# Compute pin access over the block
# A pattern stored for one cell fits only that cell's track offset. Given to a resized cell elsewhere, it can put an
# access point outside the net's guides (DRT-0218), so the route computes pin access as the detailed-route stage does.
detailed_route -output_drc $report_folder/${output}_route_drc.rpt {*}$route_options

# Repair antennas on the new wires
# A round runs as the detailed-route stage's rounds do, with pin access computed again over the block. A diode that
# took a stored pattern stopped the router in its guide processing (an assertion in GuideProcessor::coverPins,
# runs/eco_trial.rst), since a stored pattern fits only the track offset of the cell it came from.
set antenna_options [list -droute_end_iter $::env(ROUTE_ITERATIONS) -or_seed 1 -verbose 1]
for {set round 1} {$round <= $::env(ANTENNA_ROUNDS) && [check_antennas]} {incr round} {
  puts "Antenna repair, round $round"
  remove_fillers
  repair_antennas $::env(ANTENNA_CELL) -iterations 1 -ratio_margin $::env(ANTENNA_MARGIN)
  filler_placement $::env(FILL_CELLS)
  global_connect
  detailed_route -output_drc $report_folder/${output}_route_drc.rpt {*}$antenna_options
}
check_antennas -report_file $report_folder/${output}_antennas.txt
if {![file exists $report_folder/${output}_route_drc.rpt] || [file size $report_folder/${output}_route_drc.rpt]} {
  error "the detailed route left violations, or wrote no report: $report_folder/${output}_route_drc.rpt"
}
report_sram_diodes $report_folder/${output}_sram_diodes.txt
if {[report_sram_output_diodes $report_folder/${output}_sram_output_diodes.txt]} {
  error "a gate that an SRAM output drives has no antenna diode on its net"
}
check_placement

save_stage $output

# Extract and time the result without fill
# The extractor rewrites the wires into ordered paths, so it runs after the database is saved. The result's own fill
# is timed after the final stage.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $build/$output
write_spef $spef.nominal.spef
set factor $::env(ECO_MAX_RC)
adjust_rc -res_factor $factor -cc_factor $factor -gndc_factor $factor
write_spef $spef.max.spef
read_spef -corner slow $spef.max.spef
foreach corner {fast typ} {
  read_spef -corner $corner $spef.nominal.spef
}
report_timing_to ${output}_after
file delete $spef.nominal.spef $spef.max.spef
puts "ECO: [expr {[clock seconds] - $started}] s"
