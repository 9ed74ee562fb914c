# Wires of the near-critical paths, for the timing-aware fill

# The layout in LAYOUT_DB is timed in the functional mode at slow, on sign-off's maximum capacitance, with a first
# fill (FILL_BOXES) tied to ground. Every net on a path whose setup slack is below CRITICAL_WINDOW ns is taken, but
# for the clock nets, and its routed wire rectangles are written to CRITICAL_BOXES as the layer and corners in
# nanometres, one a line, the fill rectangles' format. The fill then keeps a larger space from them
# (scripts/fill.py --avoid). The nets' names go to CRITICAL_BOXES.nets. The window and the space are derived in the
# specification's floorplan section.

proc fail {message} {
  puts "CRITICAL-NETS FAIL: $message"
  exit 1
}

if {$::env(CORNERS) ne "slow"} {
  fail "load the slow corner alone, not $::env(CORNERS)"
}
foreach name {LAYOUT_DB FILL_BOXES CRITICAL_WINDOW CRITICAL_BOXES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set window $::env(CRITICAL_WINDOW)
if {![string is double -strict $window] || $window <= 0} {
  fail "CRITICAL_WINDOW is '$window', not a positive number of ns"
}
source flow/load.tcl
source flow/fill_wires.tcl
foreach file [list $::env(LAYOUT_DB) $::env(FILL_BOXES) flow/sdc/func.sdc] {
  if {![file exists $file]} {
    fail "missing $file"
  }
}
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]

# Extract with the fill on ground, at sign-off's capacitance for slow
# The fill wires stay in this session alone; no database is written.
if {[catch {add_fill_wires $::env(FILL_BOXES)} message]} {
  fail $message
}
set spef $::env(CRITICAL_BOXES).spef
if {[catch {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  adjust_rc -res_factor 1.0 -cc_factor 1.12 -gndc_factor 1.12
  write_spef $spef
} message]} {
  fail "extraction: $message"
}
set ::clock_tree_built 1
read_sdc flow/sdc/func.sdc
read_spef $spef
file delete $spef

# Nets of the paths inside the window
# Each endpoint's worst path is read. The clock network's nets are left out: they carry launch and capture alike.
set clock_nets [dict create]
foreach net [sta::find_all_clk_nets] {
  dict set clock_nets [$net getName] 1
}
if {![dict size $clock_nets]} {
  fail "no clock net found"
}
set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $window]
set nets [dict create]
set endpoints 0
foreach path $paths {
  set slack [get_property $path slack]
  if {![string is double -strict $slack]} {
    fail "no setup slack to [get_full_name [get_property $path endpoint]]"
  }
  incr endpoints
  foreach pin [[$path path] pins] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || $net eq "NULL"} { continue }
    set db_net [sta::sta_to_db_net $net]
    if {$db_net eq "NULL" || $db_net eq ""} {
      fail "net [get_full_name $net] of a timed path is not in the database"
    }
    set name [$db_net getName]
    if {[dict exists $nets $name] || [dict exists $clock_nets $name]} { continue }
    if {[$db_net isSpecial] || [$db_net getSigType] in {CLOCK POWER GROUND}} { continue }
    dict set nets $name $db_net
  }
}
# The worst slack is read after the paths, since reading it frees them.
set worst [sta::worst_slack_cmd max]
if {![string is double -strict $worst]} {
  fail "no worst setup slack at slow"
}
puts [format "Worst setup slack at slow with the first fill on ground: %.3f ns" [expr {$worst * 1e9}]]
puts [format "%d endpoints below %.3f ns, %d nets on their worst paths" $endpoints $window [dict size $nets]]

# Write the nets' routed rectangles
set scale [expr {1000.0 / [$block getDbUnitsPerMicron]}]
set out [open $::env(CRITICAL_BOXES).new w]
set counts [dict create]
set unrouted 0
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    incr unrouted
    continue
  }
  set iterator [odb::dbWirePathItr]
  $iterator begin $wire
  set wire_path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  while {[$iterator getNextPath $wire_path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} { continue }
      set layer [[$shape getTechLayer] getName]
      set corners [lmap value [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] {
        expr {round($value * $scale)}
      }]
      puts $out "$layer [join $corners]"
      dict incr counts $layer
    }
  }
}
close $out
if {$unrouted} {
  fail "$unrouted of the nets have no routed wire"
}
if {[dict size $nets] && ![dict size $counts]} {
  fail "the [dict size $nets] nets gave no wire rectangle"
}
file rename -force $::env(CRITICAL_BOXES).new $::env(CRITICAL_BOXES)
set names [open $::env(CRITICAL_BOXES).nets w]
puts $names [join [lsort [dict keys $nets]] \n]
close $names
dict for {layer count} [lsort -stride 2 -index 0 $counts] {
  puts "Critical wires on $layer: $count rectangles"
}
puts "Wrote $::env(CRITICAL_BOXES)"
