# Clock tree insertion delay and skew

# Limits in ns, by clock
set skew_limit {clk 0.5 s_axil_aclk 0.5}
set insertion_limit {clk 3.0 s_axil_aclk 3.0}

proc fail {message} {
  puts "CLOCK-TREE FAIL: $message"
  exit 1
}

# Take one corner a session
# Pin arrivals carry no corner, so the make target starts a session for each corner, as sign-off times them.
if {[llength $::env(CORNERS)] != 1} {
  fail "load one corner, not $::env(CORNERS)"
}
set corner [lindex $::env(CORNERS) 0]
source flow/load.tcl

# Read the layout, constraints and parasitics
set database [expr {[info exists ::env(LAYOUT_DB)] ? $::env(LAYOUT_DB) : "$::env(FLOW_BUILD)/final.odb"}]
set spef [expr {[info exists ::env(LAYOUT_SPEF)] ? $::env(LAYOUT_SPEF) : "$::env(FLOW_BUILD)/final.spef"}]
foreach file [list $database $spef flow/sdc/func.sdc] {
  if {$file ne "" && ![file exists $file]} {
    fail "missing $file"
  }
}
puts "Reading $database at corner $corner"
read_db $database
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc flow/sdc/func.sdc
if {$spef ne ""} {
  puts "Reading $spef"
  read_spef $spef
} else {
  puts "No SPEF given, estimating parasitics from placement"
  estimate_parasitics -placement
}

# Count the SRAM clock pins in the database
set sram_pins 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {A_CLK B_CLK} {
    if {[$inst findITerm $pin] ne "NULL"} {
      incr sram_pins
    }
  }
}

# Measure the late latency of the rising edge at every register and SRAM clock pin
set pins [all_registers -clock_pins]
puts "Measuring [llength $pins] clock pins"
set latencies [dict create]
set register_arrival [dict create]
set sram_found 0
set unclocked {}
foreach pin $pins {
  set name [get_full_name $pin]
  set kind register
  if {[[[ord::get_db] findMaster [get_property [get_cells -of_objects $pin] ref_name]] isBlock]} {
    set kind SRAM
    incr sram_found
  }
  set clocks [get_property $pin clocks]
  set arrival [get_property $pin arrival_max_rise]
  if {[llength $clocks] != 1 || ![[lindex $clocks 0] is_propagated] || ![string is double -strict $arrival]} {
    lappend unclocked "$name ([llength $clocks] clocks, arrival $arrival)"
    continue
  }
  dict lappend latencies [get_name [lindex $clocks 0]] [list $arrival $name $kind]
  dict set register_arrival [get_full_name [get_cells -of_objects $pin]] $arrival
}
if {$sram_found != $sram_pins} {
  fail "$sram_pins SRAM clock pins in the database, $sram_found among the register clock pins"
}
if {[llength $unclocked]} {
  puts "[llength $unclocked] clock pins without one propagated clock:"
  foreach line [lrange $unclocked 0 9] {
    puts "  $line"
  }
  fail "[llength $unclocked] clock pins at $corner have no propagated clock"
}

# Report each clock and judge it against the limits
set failures {}
foreach clock {clk s_axil_aclk} {
  if {![dict exists $latencies $clock]} {
    fail "no clock pin on $clock"
  }
  set sorted [lsort -real -index 0 [dict get $latencies $clock]]
  set values [lmap entry $sorted { lindex $entry 0 }]
  set earliest [lindex $values 0]
  set latest [lindex $values end]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set skew [expr {$latest - $earliest}]
  set srams [lsearch -all -inline -index 2 $sorted SRAM]
  puts [format "Corner %s, clock %s: %d pins, %d of them SRAM" $corner $clock [llength $sorted] [llength $srams]]
  puts [format "  insertion delay min %.3f max %.3f mean %.3f ns, skew %.3f ns" $earliest $latest $mean $skew]
  if {[llength $srams]} {
    puts [format "  SRAM pins from %.3f to %.3f ns" [lindex $srams 0 0] [lindex $srams end 0]]
  }
  puts "  earliest:"
  foreach entry [lrange $sorted 0 4] {
    puts [format "    %.3f %s %s" {*}$entry]
  }
  puts "  latest:"
  foreach entry [lreverse [lrange $sorted end-4 end]] {
    puts [format "    %.3f %s %s" {*}$entry]
  }
  if {$skew > [dict get $skew_limit $clock]} {
    lappend failures [format "%s skew %.3f ns exceeds %.3f ns" $clock $skew [dict get $skew_limit $clock]]
  }
  if {$latest > [dict get $insertion_limit $clock]} {
    lappend failures [format "%s insertion delay %.3f ns exceeds %.3f ns" $clock $latest \
      [dict get $insertion_limit $clock]]
  }
}

# Report the tracker loop
# Every register of u_tracker counts as a loop register. The spread is over their clock pins, and a path's skew is
# its capture register's late arrival less its launch register's, without the pessimism that timing removes.
set loop_registers [lsort [lmap cell [get_cells u_tracker.*] {
  if {![dict exists $register_arrival [get_full_name $cell]]} continue
  if {[get_property $cell ref_name] eq $::env(CLOCK_GATE_CELL)} continue
  get_full_name $cell
}]]
if {![llength $loop_registers]} {
  fail "no clocked register under u_tracker"
}
set loop_values [lmap name $loop_registers { dict get $register_arrival $name }]
set loop_earliest [tcl::mathfunc::min {*}$loop_values]
set loop_latest [tcl::mathfunc::max {*}$loop_values]
puts [format "Tracker loop at %s: %d registers, clock arrival %.3f to %.3f ns, spread %.3f ns" $corner \
  [llength $loop_registers] $loop_earliest $loop_latest [expr {$loop_latest - $loop_earliest}]]

set check [dict get {slow max fast min} $corner]
set loop_cells [get_cells $loop_registers]
set loop_paths [find_timing_paths -from $loop_cells -to $loop_cells -path_delay $check -scenes $corner \
  -group_path_count 20 -endpoint_path_count 1 -unique_paths_to_endpoint]
if {![llength $loop_paths]} {
  fail "no timed path between the tracker's registers at $corner"
}
set loop_skews {}
puts [format "  worst %d %s paths in the loop (slack, skew, launch, capture):" [llength $loop_paths] \
  [dict get {max setup min hold} $check]]
foreach path $loop_paths {
  set launch [get_full_name [get_cells -of_objects [get_property $path startpoint]]]
  set capture [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
  set skew [expr {[dict get $register_arrival $capture] - [dict get $register_arrival $launch]}]
  lappend loop_skews $skew
  if {[llength $loop_skews] <= 5} {
    puts [format "    %.3f %+.3f %s %s" [get_property $path slack] $skew $launch $capture]
  }
}
puts [format "  skew on those paths from %+.3f to %+.3f ns" [tcl::mathfunc::min {*}$loop_skews] \
  [tcl::mathfunc::max {*}$loop_skews]]

if {[llength $failures]} {
  fail "at $corner, [join $failures {, }]"
}
puts "CLOCK-TREE PASS at $corner"
