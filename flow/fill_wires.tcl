# Metal fill as grounded wires

# Add the fill rectangles to the ground net
# The rectangles are in nanometres. The extractor reads no fill shapes, but it reads supply wires as grounded neighbours. The rectangles go onto VSS
# in the session alone, which times the fill as if it were tied to ground, an upper bound on the delay of fill that
# floats. No database with them is ever written.
proc add_fill_wires {path} {
  if {![file exists $path]} {
    error "no fill rectangles: $path is missing"
  }
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set ground [$block findNet VSS]
  if {$ground eq "NULL"} {
    error "the block has no net VSS"
  }
  set swire [odb::dbSWire_create $ground ROUTED]
  set scale [expr {[$block getDbUnitsPerMicron] / 1000.0}]
  set layers [dict create]
  set counts [dict create]
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {[llength $line] != 5} {
      close $file
      error "cannot read the fill rectangle '$line' in $path"
    }
    lassign $line name left bottom right top
    if {![dict exists $layers $name]} {
      set layer [$tech findLayer $name]
      if {$layer eq "NULL"} {
        close $file
        error "unknown layer $name in $path"
      }
      dict set layers $name $layer
    }
    set corners [lmap value [list $left $bottom $right $top] { expr {round($value * $scale)} }]
    odb::dbSBox_create $swire [dict get $layers $name] {*}$corners FILLWIRE
    dict incr counts $name
  }
  close $file
  if {![dict size $counts]} {
    error "no fill rectangles in $path"
  }
  dict for {name count} $counts {
    puts "Fill on $name: $count rectangles as grounded wires"
  }
}
