# Clock tree

source flow/load.tcl
open_stage 6_detail_place
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Take the SRAM clock pins off the clock nets
# The tree builder would give the SRAMs a macro tree of their own, balanced only roughly against the registers.
# They go back on the register tree's leaves once it is built.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {A_CLK B_CLK} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    lappend sram_clock_pins $iterm [[$iterm getNet] getName]
    puts "[$inst getName]/$pin taken off [[$iterm getNet] getName]"
    $iterm disconnect
  }
}
puts "SRAM clock pins taken off: [expr {[llength $sram_clock_pins] / 2}]"

# Split each clock gate's sinks by location
# A gate that fed its whole unit would sit a deep subtree above registers spread over the core, so its enable
# would have to arrive well ahead of theirs. Each group of at most CLOCK_GATE_SINKS sinks gets its own copy of the
# gate at its centre, with the same clock, enable and test enable.
proc split_sinks {sinks limit} {
  if {[llength $sinks] <= $limit} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks { lindex $sink 0 }]
  set ys [lmap sink $sinks { lindex $sink 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_sinks [lrange $sorted $half end] $limit]]
}

# Drive LOADS, a list of {x y iterm}, from NET through a tree of buffers by location
# Each level groups its loads by location under one buffer at their centre. The root buffer stands beside the
# driver, so that the long wires to the groups hang on it and not on a register or a small gate.
proc build_tree {net loads} {
  if {[llength $loads] < 2} {
    return 0
  }
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(ENABLE_BUFFER)]
  set driver [$net getFirstOutput]
  set levels 0
  while {[llength $loads] > 1} {
    set next {}
    set groups [split_sinks $loads $::env(ENABLE_FANOUT)]
    foreach group $groups {
      set buffer [odb::dbInst_create $block $master "tree_buffer_$::tree_buffers"]
      set branch [odb::dbNet_create $block "tree_net_$::tree_buffers"]
      set xs [lmap load $group { lindex $load 0 }]
      set ys [lmap load $group { lindex $load 1 }]
      set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
      set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
      if {[llength $groups] == 1 && $driver ne "NULL"} {
        lassign [[$driver getInst] getLocation] x y
      }
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      foreach load $group {
        set iterm [lindex $load 2]
        if {[$iterm getNet] ne "NULL"} {
          $iterm disconnect
        }
        $iterm connect $branch
      }
      [$buffer findITerm X] connect $branch
      lappend next [list $x $y [$buffer findITerm A]]
      incr ::tree_buffers
    }
    set loads $next
    incr levels
  }
  [lindex $loads 0 2] connect $net
  return $levels
}
set tree_buffers 0

set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(CLOCK_GATE_CELL)} {
    lappend gates $inst
  }
}
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend sinks [list $x $y $iterm]
  }

  # Keep a loop unit's registers under one copy
  # The tracker's two-cycle loop launches and captures between all of its registers, and copies of the gate on
  # separate branches of the gate tree put up to 0.35 ns between their leaves. One copy gives them one subtree.
  set limit $::env(CLOCK_GATE_SINKS)
  foreach unit $::env(CLOCK_GATE_WHOLE) {
    if {[string match $unit.* [$gate getName]]} {
      set limit [llength $sinks]
    }
  }

  set groups [split_sinks $sinks $limit]
  set enable_loads {}
  set index 0
  foreach group $groups {
    set xs [lmap sink $group { lindex $sink 0 }]
    set ys [lmap sink $group { lindex $sink 1 }]
    set x [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0)}]
    set y [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0)}]
    if {$index == 0} {
      $gate setLocation $x $y
      lappend enable_loads [list $x $y [$gate findITerm GATE]]
    } else {
      set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy_$index"]
      set net [odb::dbNet_create $block "[$gated getName]_copy_$index"]
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      foreach pin {CLK GATE SCE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      [$copy findITerm GCLK] connect $net
      foreach sink $group {
        set iterm [lindex $sink 2]
        $iterm disconnect
        $iterm connect $net
      }
      lappend enable_loads [list $x $y [$copy findITerm GATE]]
    }
    incr index
  }
  puts "[$gate getName]: [llength $sinks] sinks in [llength $groups] groups"

  # Drive the copies' enables through a tree by location
  # Left to repair_design, a widened enable net became a chain of small buffers across the unit, up to 3.8 ns long
  # to the farthest copy.
  if {[llength $enable_loads] < 2} continue
  set enable [[$gate findITerm GATE] getNet]
  set levels [build_tree $enable $enable_loads]
  puts "[$gate getName]: enable [$enable getName] drives [llength $groups] copies through $levels levels of buffers"
}

# Find the stall register and the buffers of its fanout
# Placement's repair left the stall a tree of small buffers whose wires double back across the core (in release
# 1.1 the inverted stall went 780 um west of the register and back). The buffers on the stall and on the inverted stall go,
# and each polarity gets a tree by location, with the inverters beside the register.
set stall {}
foreach inst [$block getInsts] {
  if {[string match u_stall_control.stall* [$inst getName]] && [[$inst getMaster] isSequential]} {
    lappend stall $inst
  }
}
if {[llength $stall] != 1} {
  error "Expected one register named u_stall_control.stall*, found [llength $stall]"
}
set stall [lindex $stall 0]

proc fanout_buffers {net} {
  set buffers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend buffers [$inst getName] {*}[fanout_buffers [[$inst findITerm X] getNet]]
    }
  }
  return $buffers
}

proc stall_loads {} {
  set loads {}
  foreach iterm [[[$::stall findITerm Q] getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Take buffers out in the database, their loads moved to their input
# remove_buffers falls back to every buffer in the design when it finds none of the names that it is given.
proc take_out_buffers {names} {
  set block [ord::get_db_block]
  foreach name $names {
    set buffer [$block findInst $name]
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm X] getNet]
    if {[llength [$output getBTerms]]} {
      error "$name drives a block pin"
    }
    odb::dbInst_destroy $buffer
    foreach iterm [$output getITerms] {
      $iterm disconnect
      $iterm connect $input
    }
    odb::dbNet_destroy $output
  }
}

set buffers [fanout_buffers [[$stall findITerm Q] getNet]]
take_out_buffers $buffers
set inverters {}
foreach iterm [stall_loads] {
  if {[string match sg13g2_inv_* [[[$iterm getInst] getMaster] getName]]} {
    lappend inverters [$iterm getInst]
  }
}
set inverted_buffers {}
foreach inverter $inverters {
  lappend inverted_buffers {*}[fanout_buffers [[$inverter findITerm Y] getNet]]
}
take_out_buffers $inverted_buffers
puts "[$stall getName]: [llength $buffers] buffers on the stall and [llength $inverted_buffers] on its\
  [llength $inverters] inverters removed"

# Drive the stall's loads through trees by location
lassign [$stall getLocation] stall_x stall_y
set loads {}
foreach iterm [stall_loads] {
  if {[lsearch -exact $inverters [$iterm getInst]] >= 0} continue
  lassign [[$iterm getInst] getLocation] x y
  lappend loads [list $x $y $iterm]
}
set levels [build_tree [[$stall findITerm Q] getNet] $loads]
puts "[$stall getName]: [llength $loads] loads through $levels levels of buffers"
foreach inverter $inverters {
  $inverter setLocation $stall_x $stall_y
  set net [[$inverter findITerm Y] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend loads [list $x $y $iterm]
  }
  set levels [build_tree $net $loads]
  puts "[$inverter getName]: [llength $loads] loads of the inverted stall through $levels levels of buffers"
}
puts "Tree buffers added: $tree_buffers"
global_connect

# Repair the nets that the copies and trees changed
estimate_parasitics -placement
repair_design
detailed_placement

# Build the tree
# Leaf clusters hold at most eight sinks, the library's fanout limit, within about 60 um, which is the spread of
# eight flops at this density. Buffers stand every 200 um along the trunks from the south clock pins, since at
# 100 um the trunk buffers drove little more than their next neighbour and added levels without need.
clock_tree_synthesis \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUFFER_DISTANCE) \
  -balance_levels \
  -repair_clock_nets

# Give each SRAM clock pin a leaf buffer of its own
# The tree builder splits each clock into a tree for the clock gates and one for the registers. The new buffer
# copies the nearest register leaf of the same clock whose parent net has room under the fanout limit, and shares
# that parent, so the SRAM is clocked at the registers' depth.
proc tree_root {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return [$net getName]
    }
    set net [[$driver findITerm A] getNet]
  }
}

set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} continue
  set leaf 1
  set registers 0
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[string match clkbuf* [[$iterm getInst] getName]]} {
      set leaf 0
    }
    if {[[$iterm getInst] findITerm SCD] ne "NULL"} {
      incr registers
    }
  }
  if {$leaf && $registers} {
    dict lappend leaves [tree_root [[$inst findITerm X] getNet]] $inst
  }
}

set index 0
foreach {iterm root} $sram_clock_pins {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  foreach leaf [dict get $leaves $root] {
    set parent [[$leaf findITerm A] getNet]
    if {[llength [$parent getITerms]] - 1 >= $::env(CTS_CLUSTER_SIZE)} continue
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  if {$nearest eq ""} {
    error "No register leaf of $root has room beside it for [[$iterm getInst] getName]"
  }
  set parent [[$nearest findITerm A] getNet]
  set buffer [odb::dbInst_create $block [$nearest getMaster] "clkbuf_sram_$index"]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "clknet_sram_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm X] connect $net
  $iterm connect $net
  set loads [expr {[llength [$parent getITerms]] - 1}]
  puts [format "%s/%s on %s beside %s (%.0f um), %d loads on %s" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$buffer getName] [$nearest getName] [expr {$nearest_distance / double($dbu)}] \
    $loads [$parent getName]]
  if {$loads > $::env(CTS_CLUSTER_SIZE)} {
    error "[$parent getName] drives $loads loads"
  }
  incr index
}

# Split tree nets over the fanout limit
# The builder can leave a subtree root driving more than eight buffers. Its loads are split by location into
# groups of eight at most, each behind a copy of the driving buffer.
set split 0
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} continue
  set net [[$inst findITerm X] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set box [$iterm getBBox]
    lappend loads [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
  }
  if {[llength $loads] <= $::env(CTS_CLUSTER_SIZE)} continue
  foreach group [split_sinks $loads $::env(CTS_CLUSTER_SIZE)] {
    set xs [lmap load $group { lindex $load 0 }]
    set ys [lmap load $group { lindex $load 1 }]
    set buffer [odb::dbInst_create $block [$inst getMaster] "clkbuf_split_$split"]
    set branch [odb::dbNet_create $block "clknet_split_$split"]
    $branch setSigType CLOCK
    $buffer setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
      [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $buffer setPlacementStatus PLACED
    foreach load $group {
      set iterm [lindex $load 2]
      $iterm disconnect
      $iterm connect $branch
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    incr split
  }
  puts "[$net getName]: [llength $loads] loads split behind [llength [split_sinks $loads $::env(CTS_CLUSTER_SIZE)]] buffers"
}
global_connect

# Match the s_axil_aclk tree to the clk tree
# The tree builder balances each clock alone, but every path between the two clocks is timed as synchronous and
# the chip delivers them within 100 ps at the ports. Buffers of the tree's own kind go between the s_axil_aclk port
# and its tree until its mean insertion delay at the slow corner reaches that of clk.
set_propagated_clock [all_clocks]

# Time the clock wires as Metal4 while balancing
# The kit's clock wire resistance, near Metal2's, weighs long clock wires too heavily. On the final layout of
# 109161c, placement estimates with it put the clk leaves within 0.418 ns at slow where the extraction read 0.547 ns,
# and left the tracker's and the FFT's leaves early; an estimate with Metal4's resistance and capacitance read
# 0.520 ns and followed the extraction leaf by leaf with a slope of 0.99 and 0.023 ns rms. The kit's values come back
# for the repairs below.
set_wire_rc -clock -layer Metal4
estimate_parasitics -placement

proc mean_latency {clock} {
  set values {}
  dict for {pin corners} [dict get [::clock_arrival::latencies] $clock] {
    lappend values [dict get $corners slow]
  }
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc add_port_buffer {port index} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_ROOT_BUFFER)] "clkbuf_balance_$index"]
  set net [odb::dbNet_create $block "clknet_balance_$index"]
  $net setSigType CLOCK
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm X] connect $net
  set box [$bterm getBBox]
  $buffer setLocation [$box xMin] [expr {[[$block getCoreArea] yMin]}]
  $buffer setPlacementStatus PLACED
}

# The first buffer also takes the port's long net off the tree and sharpens its slope, so it adds less delay than
# each further buffer. The stage delay is therefore measured on the second buffer. Measured on the first, the count
# came out high: at the clock tree stage of 109161c the tree read 2.89 ns against clk's 2.34 ns, and at its final
# layout 3.024 ns against 2.159 ns at slow, with a latest sink over the 3.0 ns insertion limit.
set target [mean_latency clk]
add_port_buffer s_axil_aclk 0
estimate_parasitics -placement
set first [mean_latency s_axil_aclk]
add_port_buffer s_axil_aclk 1
estimate_parasitics -placement
set second [mean_latency s_axil_aclk]
set stage [expr {$second - $first}]
set count [expr {max(2, 2 + round(($target - $second) / $stage))}]
for {set index 2} {$index < $count} {incr index} {
  add_port_buffer s_axil_aclk $index
}
estimate_parasitics -placement
puts [format "s_axil_aclk mean insertion delay %.2f ns with %d buffers of %.3f ns, clk %.2f ns" \
  [expr {[mean_latency s_axil_aclk] * 1e9}] $count [expr {$stage * 1e9}] [expr {$target * 1e9}]]

# Delay the earliest leaves of clk
# The builder balances the gate tree against the register tree coarsely. At the release 2.0 outline a few register
# leaves came out 0.575 ns ahead of the deepest gated ones, over the 0.5 ns limit. A leaf whose earliest sink is
# more than CLOCK_LEAF_WINDOW ahead of the clock's latest sink gets a copy of itself in front, while its own latest
# sink stays behind the clock's, and the leaves are measured again after each round.
proc clk_leaves {} {
  set leaves [dict create]
  foreach pin [all_registers -clock_pins] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne "clk"} continue
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} continue
    set name [$driver getName]
    if {[dict exists $leaves $name]} {
      lassign [dict get $leaves $name] earliest latest
      dict set leaves $name [list [expr {min($earliest, $arrival)}] [expr {max($latest, $arrival)}]]
    } else {
      dict set leaves $name [list $arrival $arrival]
    }
  }
  return $leaves
}

set leaf_delays 0
for {set round 1} {$round <= 3} {incr round} {
  estimate_parasitics -placement
  set leaves [clk_leaves]
  set latest 0
  dict for {name range} $leaves {
    set latest [expr {max($latest, [lindex $range 1])}]
  }
  set step 0.15
  set delayed 0
  dict for {name range} $leaves {
    lassign $range earliest leaf_latest
    if {$earliest >= $latest - $::env(CLOCK_LEAF_WINDOW) || $leaf_latest + $step > $latest} continue
    set leaf [$block findInst $name]
    set input [[$leaf findITerm A] getNet]
    set buffer [odb::dbInst_create $block [$leaf getMaster] "clkbuf_delay_$leaf_delays"]
    set net [odb::dbNet_create $block "clknet_delay_$leaf_delays"]
    $net setSigType CLOCK
    lassign [$leaf getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$leaf findITerm A] disconnect
    [$buffer findITerm A] connect $input
    [$buffer findITerm X] connect $net
    [$leaf findITerm A] connect $net
    incr leaf_delays
    incr delayed
  }
  puts [format "Leaf delay round %d: latest clk sink %.3f ns, %d leaves delayed" $round $latest $delayed]
  if {$delayed == 0} break
}

# Legalize the tree buffers
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
detailed_placement

# Read the constraints again on the built tree
# Port budgets now count from the mean clock arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# Give each SRAM input a net of its own
# The macros need up to 0.91 ns of hold at their inputs at the slow corner. Where a macro pin shares its net with
# logic, such as the error word that feeds both error banks and the impulse detector, hold repair would delay the
# logic too, so the pin gets a buffer beside it first and takes the hold delay alone.
set isolated 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [llength [get_pins -of_objects $net -filter "direction == input"]] < 2} {
      continue
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver ne "" && [string match "*tie*" [get_property [get_cells -of_objects $driver] ref_name]]} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found x y
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    insert_buffer -buffer_cell sg13g2_buf_1 -net [get_full_name $net] -load_pins $pin \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name sram_input_$isolated -net_name sram_input_net_$isolated
    incr isolated
  }
}
puts "SRAM input pins given a buffer of their own: $isolated"
detailed_placement

# Repair setup, then hold
repair_timing -setup -setup_margin $::env(SETUP_REPAIR_MARGIN) -max_passes $::env(SETUP_REPAIR_PASSES)
repair_timing -hold -hold_margin $::env(HOLD_REPAIR_MARGIN)
detailed_placement
check_placement -verbose
global_connect

# Timing after the tree
estimate_parasitics -placement
set report $::env(FLOW_BUILD)/reports/7_clock_tree.txt
report_worst_slack -max > $report
report_worst_slack -min >> $report
report_tns >> $report
report_clock_skew >> $report
report_checks -path_delay max -corner slow -format full_clock_expanded >> $report
report_checks -path_delay min -corner fast -format full_clock_expanded >> $report
puts [exec head -3 $report]

save_stage 7_clock_tree
