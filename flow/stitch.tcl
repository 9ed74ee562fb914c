# Scan chain stitching

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(DFT_CHAINS)
set columns $::env(SCAN_COLUMNS)

# Clock port behind a clock pin, through clock gates and buffers
proc clock_port {net} {
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    return [clock_port [$input getNet]]
  }
  error "Clock net [$net getName] has no driver"
}

# Collect the scan flops by clock
set flops [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  set port [clock_port [[$inst findITerm CLK] getNet]]
  dict lappend flops $port $inst
}
dict for {port members} $flops {
  puts "Scan flops on $port: [llength $members]"
}
if {[lsort [dict keys $flops]] ne {clk s_axil_aclk}} {
  error "Expected scan flops on clk and s_axil_aclk, found [dict keys $flops]"
}

# Pair each synchronizer's first stage with its second
# A chain must not end on a first stage, and its scan output must not fan out past the second, so the two stay
# neighbours and share the first stage's output net.
set follower [dict create]
foreach reset {rst_n s_axil_aresetn} {
  foreach iterm [[[$block findBTerm $reset] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] ne "D"} continue
    set first [$iterm getInst]
    set second {}
    foreach load [[[$first findITerm Q] getNet] getITerms] {
      if {[[$load getMTerm] getName] eq "D"} {
        lappend second [$load getInst]
      }
    }
    if {[llength $second] != 1} {
      error "Synchronizer stage [$first getName] drives [llength $second] flops"
    }
    dict set follower [lindex $second 0] $first
    puts "Synchronizer [$first getName] -> [[lindex $second 0] getName]"
  }
}
if {[dict size $follower] != 2} {
  error "Expected two reset synchronizers, found [dict size $follower]"
}

# Units of one flop, or a synchronizer pair at its second stage's place
proc units {members} {
  set result {}
  foreach inst $members {
    if {[dict exists $::follower_of $inst]} continue
    lassign [$inst getLocation] x y
    set unit [list $inst]
    if {[dict exists $::follower $inst]} {
      set unit [list [dict get $::follower $inst] $inst]
    }
    lappend result [list $x $y $unit]
  }
  return $result
}
set follower_of [dict create]
dict for {second first} $follower {
  dict set follower_of $first $second
}

# Order units up and down in columns, starting and ending at the south edge
proc serpentine {units columns} {
  set sorted [lsort -integer -index 0 $units]
  set count [llength $sorted]
  set order {}
  for {set column 0} {$column < $columns} {incr column} {
    set first [expr {$column * $count / $columns}]
    set last [expr {($column + 1) * $count / $columns - 1}]
    set direction [expr {$column % 2 ? "-decreasing" : "-increasing"}]
    foreach unit [lsort -integer -index 1 $direction [lrange $sorted $first $last]] {
      lappend order {*}[lindex $unit 2]
    }
  }
  return $order
}

# Share the flops out evenly
set axi_units [units [dict get $flops s_axil_aclk]]
set core_units [lsort -integer -index 0 [units [dict get $flops clk]]]
set total 0
dict for {port members} $flops {
  incr total [llength $members]
}
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend lengths [expr {($chain + 1) * $total / $chain_count - $chain * $total / $chain_count}]
}

# Take the flops nearest the scan pins as chain ends
# In functional mode the scan ports keep the south edge's 7.7 ns budget, which leaves under a nanosecond between a
# pin and its chain, so each chain starts and ends on the free single flop nearest its pins. The last chain starts
# on an s_axil_aclk flop, since those lead it. A chain ends on a flop with a reset, so that no scan output is
# unknown after reset.
proc pin_center {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc has_reset {inst} {
  set net [[$inst findITerm RESET_B] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match *tiehi* [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

proc take_nearest {list_name pin {reset_only 0}} {
  upvar $list_name units
  lassign [pin_center $pin] x y
  set best -1
  set index 0
  foreach unit $units {
    set single [expr {[llength [lindex $unit 2]] == 1}]
    if {$single && (!$reset_only || [has_reset [lindex $unit 2 0]])} {
      set distance [expr {abs([lindex $unit 0] - $x) + abs([lindex $unit 1] - $y)}]
      if {$best < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    incr index
  }
  set unit [lindex $units $best]
  set units [lreplace $units $best $best]
  return [lindex $unit 2 0]
}

set heads {}
set tails {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  if {$chain == $chain_count - 1} {
    lappend heads [take_nearest axi_units "scan_in\[$chain\]"]
  } else {
    lappend heads [take_nearest core_units "scan_in\[$chain\]"]
  }
  lappend tails [take_nearest core_units "scan_out\[$chain\]" 1]
}

# Split the core flops into strips from west to east
# The last chain takes the s_axil_aclk flops first, so it gets fewer core flops, and every chain leaves room for
# its two ends.
set axi_flops [llength [dict get $flops s_axil_aclk]]
set strips {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set want [expr {[lindex $lengths $chain] - 2}]
  if {$chain == $chain_count - 1} {
    set want [expr {[lindex $lengths $chain] - 1 - $axi_flops}]
  }
  set strip {}
  set taken 0
  while {$taken < $want && $start < [llength $core_units]} {
    set unit [lindex $core_units $start]
    lappend strip $unit
    incr taken [llength [lindex $unit 2]]
    incr start
  }
  lappend strips $strip
}
if {$start != [llength $core_units]} {
  error "[expr {[llength $core_units] - $start}] core flop units were left out of the chains"
}

# Connect a pin to a net, dropping any earlier connection
proc attach {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# Output net of a flop or latch, made if the output is unused
proc output_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# Lockup latch, open while the launching clock is low
# It holds the last s_axil_aclk flop's value through the high phase, so the first clk flop after it cannot take
# the new value early whatever the skew between the two trees.
proc lockup_latch {chain launch} {
  set block [ord::get_db_block]
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dllrq_1] "scan_lockup_$chain"]
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] "scan_lockup_tie_$chain"]
  lassign [$launch getLocation] x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  set tie_net [odb::dbNet_create $block "scan_lockup_high_$chain"]
  attach $tie L_HI $tie_net
  attach $latch RESET_B $tie_net
  attach $latch D [output_net $launch]
  attach $latch GATE_N [[$launch findITerm CLK] getNet]
  return $latch
}

# Stitch each chain
set scan_enable [[$block findBTerm scan_en] getNet]
set report [open $::env(FLOW_BUILD)/reports/scan_chains.txt w]
puts $report "chain position instance clock x_um y_um"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set cells {}
  set core_cells [concat [serpentine [lindex $strips $chain] $columns] [list [lindex $tails $chain]]]
  if {$chain == $chain_count - 1} {
    set cells [concat [list [lindex $heads $chain]] [serpentine $axi_units 2]]
  } else {
    set core_cells [concat [list [lindex $heads $chain]] $core_cells]
  }

  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set position 0
  set previous {}
  foreach inst [concat $cells $core_cells] {
    if {$previous ne "" && [lsearch -exact $cells $previous] >= 0 && [lsearch -exact $cells $inst] < 0} {
      set latch [lockup_latch $chain $previous]
      set net [output_net $latch]
      puts "Chain $chain: lockup latch after [$previous getName]"
    }
    attach $inst SCD $net
    attach $inst SCE $scan_enable
    set net [output_net $inst]
    lassign [$inst getLocation] x y
    set port [clock_port [[$inst findITerm CLK] getNet]]
    puts $report [format "%d %d %s %s %.2f %.2f" $chain $position [$inst getName] $port \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    set previous $inst
    incr position
  }

  # Drive the scan output from the last flop
  # The RTL ties the output low, so the tie cell and its net go.
  set output [$block findBTerm "scan_out\[$chain\]"]
  set tied [$output getNet]
  foreach iterm [$tied getITerms] {
    if {[[[$iterm getInst] getMaster] getName] ne "sg13g2_tielo"} {
      error "scan_out\[$chain\] is driven by [[$iterm getInst] getName], not a tie cell"
    }
    odb::dbInst_destroy [$iterm getInst]
  }
  if {[llength [$net getBTerms]]} {
    error "Chain $chain ends on [$previous getName], whose output is already a port"
  }
  $output disconnect
  odb::dbNet_destroy $tied
  $output connect $net
  puts "Chain $chain: $position flops"
}
close $report
