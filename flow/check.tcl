# Placed design checks

source flow/load.tcl
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$::env(FLOW_BUILD)/5_global_place.odb"}]
set mode $::env(CHECK_MODE)
read_db $database
source $::env(PLATFORM_DIR)/setRC.tcl
puts "Checking $database in mode $mode"

set failures 0
set passes 0
proc result {ok message} {
  if {$ok} {
    incr ::passes
    puts "PASS $message"
  } else {
    incr ::failures
    puts "FAIL $message"
  }
}

# Treat a name that matches nothing as an error
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command ::loose_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [::loose_COMMAND {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      error "COMMAND $args matches nothing"
    }
    return $found
  }]
}

# Read the mode's constraints
set sdc_file [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "flow/sdc/$mode.sdc"}]
set read_ok [expr {![catch {read_sdc $sdc_file} message]}]
result $read_ok "$sdc_file reads with every name matched[expr {$read_ok ? {} : ": $message"}]"

# Look for unconstrained endpoints and unclocked registers
# Until the chains are stitched the scan data and scan enable pins of the scan flops are left open, so those pins
# are counted apart. The reset pins keep a set_max_delay with their hold check cut, which check_setup reports as
# unconstrained, so an endpoint with a finite setup slack counts as bounded.
set block [ord::get_db_block]
set open_scan_pins 0
foreach inst [$block getInsts] {
  foreach pin {SCD SCE} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
      incr open_scan_pins
    }
  }
}
if {$read_ok} {
  set report $::env(FLOW_BUILD)/reports/check_setup_$mode.txt
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $report
  set channel [open $report]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  set scan_lines 0
  set bounded 0
  set unconstrained 0
  set other {}
  foreach line $lines {
    if {[regexp {^\s+\S+/(SCD|SCE)$} $line]} {
      incr scan_lines
    } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
      set pin [::loose_get_pins -quiet [string map {[ \\[ ] \\]} $name]]
      if {[llength $pin] == 1 && [get_property $pin slack_max] ne "INF"} {
        incr bounded
      } else {
        lappend other $line
      }
    } elseif {![regexp {^Warning: There (?:are|is) (\d+) unconstrained endpoints?\.$} $line -> unconstrained]} {
      lappend other $line
    }
  }
  puts "$open_scan_pins scan pins wait for stitching, $scan_lines of them reported as unconstrained"
  puts "$bounded endpoints are bounded for setup alone"
  result [expr {![llength $other] && $unconstrained == $scan_lines + $bounded && $scan_lines <= $open_scan_pins}] \
    "check_setup in $mode is clean apart from open scan pins ([llength $other] other lines in $report)"
  foreach line [lrange $other 0 19] {
    puts "  $line"
  }
}

# Macros are legal
set dbu [$block getDbUnitsPerMicron]
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
result [expr {[llength $macros] > 0}] "[llength $macros] SRAM macros found"
foreach inst $macros {
  set name [$inst getName]
  set master [$inst getMaster]
  set box [$inst getBBox]
  set origin [$inst getOrigin]
  result [expr {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}}] "$name is fixed ([$inst getPlacementStatus])"
  result [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] &&
    [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}] "$name lies inside the core"
  result [expr {[lindex $origin 0] % $grid == 0 && [lindex $origin 1] % $grid == 0}] "$name is on the manufacturing grid"
  set orient [$inst getOrient]
  set allowed [expr {$orient eq "R0" ||
    ($orient in {MX MY R180} && [$master getSymmetryX] && [$master getSymmetryY]) ||
    ($orient eq "MX" && [$master getSymmetryX]) || ($orient eq "MY" && [$master getSymmetryY]) ||
    ($orient in {R90 R270 MXR90 MYR90} && [$master getSymmetryR90])}]
  result $allowed "$name orientation $orient is allowed by its LEF"
  foreach other $macros {
    if {[string compare [$other getName] $name] <= 0} continue
    set other_box [$other getBBox]
    set overlap [expr {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
      [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]}]
    result [expr {!$overlap}] "$name does not overlap [$other getName]"
  }
}

# Every supply reaches the grid
foreach net {VDD VSS} {
  result [expr {![catch {check_power_grid -net $net -floorplanning} message]}] "$net grid is connected"
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
      result 0 "[$inst getName]/[[$iterm getMTerm] getName] is on a supply net of its kind"
    }
  }
}
foreach net {VDD VSS} {
  set vias($net) {}
  foreach wire [[$block findNet $net] getSWires] {
    foreach shape [$wire getWires] {
      if {![$shape isVia]} continue
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getBlockVia]
      }
      lappend vias($net) [[$via getBottomLayer] getName] $shape
    }
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  foreach net {VDD VSS} {
    set nearby($net) {}
    foreach {bottom shape} $vias($net) {
      if {[$shape xMin] < [$box xMax] && [$box xMin] < [$shape xMax] &&
          [$shape yMin] < [$box yMax] && [$box yMin] < [$shape yMax]} {
        lappend nearby($net) $bottom $shape
      }
    }
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
    set net [[$iterm getNet] getName]
    set reached 0
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer pin
      foreach {bottom shape} $nearby($net) {
        if {$bottom eq [$layer getName] &&
            [$shape xMin] < [$pin xMax] && [$pin xMin] < [$shape xMax] &&
            [$shape yMin] < [$pin yMax] && [$pin yMin] < [$shape yMax]} {
          incr reached
        }
      }
    }
    result [expr {$reached > 0}] "[$inst getName]/[[$iterm getMTerm] getName] meets the grid at $reached vias"
  }
}

puts "$passes passed, $failures failed"
if {$failures} {
  exit 1
}
