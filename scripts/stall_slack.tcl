# Stall register slack

proc fail {message} {
  puts "STALL-SLACK FAIL: $message"
  exit 1
}

# Take one corner a session, setup at slow and hold at fast
# The make target starts a session for each corner, as sign-off times them.
if {[llength $::env(CORNERS)] != 1} {
  fail "load one corner, not $::env(CORNERS)"
}
set corner [lindex $::env(CORNERS) 0]
set check [dict get {slow max fast min} $corner]
set check_name [dict get {max setup min hold} $check]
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

# Find the stall register
set found {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match u_stall_control.stall* [$inst getName]] && [[$inst getMaster] isSequential]} {
    lappend found [$inst getName]
  }
}
if {[llength $found] != 1} {
  fail "expected one register named u_stall_control.stall*, found [llength $found]: $found"
}
set register [get_cells [lindex $found 0]]
set output [get_pins -of_objects $register -filter "direction == output"]
if {[llength $output] != 1} {
  fail "[lindex $found 0] has [llength $output] outputs"
}
puts "Stall register [lindex $found 0] ([get_property $register ref_name])"

# List the endpoints in its fanout
# Antenna diodes hang on the nets as loads without a timing check, so they are counted apart.
set fanout {}
set diodes 0
foreach pin [get_fanout -from $output -endpoints_only -flat -trace_arcs all] {
  if {[string match *antenna* [get_property [get_cells -of_objects $pin] ref_name]]} {
    incr diodes
  } else {
    lappend fanout $pin
  }
}
puts "[llength $fanout] endpoints in the fanout, besides $diodes antenna diodes"
if {![llength $fanout]} {
  fail "the stall register drives no endpoint"
}

# Time every path from it
set paths [find_timing_paths -from $register -path_delay $check -scenes $corner -group_path_count 1000000 \
  -endpoint_path_count 1 -unique_paths_to_endpoint]
set results {}
set kinds [dict create]
foreach path $paths {
  set endpoint [get_property $path endpoint]
  set slack [get_property $path slack]
  if {![string is double -strict $slack]} {
    fail "no $check_name slack to [get_full_name $endpoint]"
  }
  lappend results [list $slack [get_full_name $endpoint] [get_name [get_property $path endpoint_clock]]]
  dict incr kinds [regsub {\[\d+\]$} [get_property $endpoint lib_pin_name] {}]
}
puts "[llength $results] endpoints timed for $check_name at $corner"
puts "  by pin: [join [lmap {pin count} [lsort -stride 2 $kinds] { string cat $pin " " $count }] {, }]"
if {[llength $results] != [llength $fanout]} {
  fail "[llength $fanout] endpoints in the fanout, but [llength $results] timed paths"
}

# Report the worst five
set results [lsort -real -index 0 $results]
puts [format "Worst %s slack at %s: %.3f ns" $check_name $corner [lindex $results 0 0]]
foreach result [lrange $results 0 4] {
  puts [format "  %.3f %s (%s)" {*}$result]
}

# Count the negative slacks
set negative 0
foreach result $results {
  if {[lindex $result 0] < 0} {
    incr negative
  }
}
if {$negative} {
  fail "$negative of [llength $results] endpoints have negative $check_name slack at $corner"
}
puts "STALL-SLACK PASS: $check_name at $corner"
