# Timing with the metal fill

proc fail {message} {
  puts "FILL-TIMING FAIL: $message"
  exit 1
}

# Take one corner a session, setup at slow and hold at fast
if {[llength $::env(CORNERS)] != 1} {
  fail "load one corner, not $::env(CORNERS)"
}
set corner [lindex $::env(CORNERS) 0]
set check [dict get {slow max fast min} $corner]
set check_name [dict get {max setup min hold} $check]
source flow/load.tcl
source flow/fill_wires.tcl

# Read the layout and put the fill on ground
# An empty FILL_BOXES times the layout without fill, for comparison with sign-off.
set database $::env(LAYOUT_DB)
set boxes $::env(FILL_BOXES)
foreach file [list $database flow/sdc/func.sdc] {
  if {![file exists $file]} {
    fail "missing $file"
  }
}
puts "Reading $database at corner $corner"
read_db $database
if {$boxes eq ""} {
  puts "No fill given, timing the layout without fill"
} elseif {[file exists $boxes] && [file mtime $boxes] < [file mtime $database]} {
  fail "$boxes is older than $database, so it may hold the fill of another layout: run make fill"
} elseif {[catch {add_fill_wires $boxes} message]} {
  fail $message
}

# Extract at sign-off's capacitance for the corner
# Sign-off scales the extracted capacitance by 1.12 at slow and 0.88 at fast and keeps the resistance, so this
# check does the same.
set factor [dict get {slow 1.12 fast 0.88} $corner]
set spef $::env(FLOW_BUILD)/fill_timing_$corner.spef
if {[catch {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
  write_spef $spef
} message]} {
  fail "extraction: $message"
}
set ::clock_tree_built 1
read_sdc flow/sdc/func.sdc
read_spef $spef
file delete $spef

# Time every endpoint of the functional mode
set paths [find_timing_paths -path_delay $check -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0.1]
set negative 0
set total 0.0
foreach path $paths {
  set slack [get_property $path slack]
  if {![string is double -strict $slack]} {
    fail "no $check_name slack to [get_full_name [get_property $path endpoint]]"
  }
  if {$slack < 0} {
    incr negative
    set total [expr {$total + $slack}]
  }
}
set worst [sta::worst_slack_cmd $check]
if {![string is double -strict $worst]} {
  fail "no worst $check_name slack at $corner"
}
set worst [expr {$worst * 1e9}]
puts [format "Worst %s slack at %s %s: %.3f ns, %d endpoints below zero, total %.3f ns" $check_name $corner \
  [expr {$boxes eq "" ? "without fill" : "with the fill grounded"}] $worst $negative $total]
report_checks -path_delay $check -group_path_count 5 -format full_clock_expanded -fields {slew cap} -digits 3

if {$worst < 0} {
  fail [format "%s slack of %.3f ns at %s, %d endpoints below zero" $check_name $worst $corner $negative]
}
puts "FILL-TIMING PASS: $check_name at $corner"
