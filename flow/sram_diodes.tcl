# Antenna diodes at the SRAM inputs
# check_antennas sees an SRAM only through its LEF, so it counts neither the gates nor the wire inside the macro on
# each input, and that wire alone takes up to 41% of the technology's limit of 200. Each SRAM input therefore gets
# an antenna diode of its own in the row nearest its pin, just outside the macro's halo, where the net's route leaves
# the logic for the pin. A wire that the router brings to the pin then meets the diode on a lower metal than the
# long runs of the net, and the project's own check on the GDS (make antenna-gds) counts the SRAM's wire.

# SRAM instances of the block
proc sram_insts {} {
  set srams {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend srams $inst
    }
  }
  return $srams
}

# Input pins of an SRAM that a net drives
proc sram_inputs {inst} {
  set iterms {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend iterms $iterm
    }
  }
  return $iterms
}

# Centre of a pin or an instance, in database units
proc box_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Place a diode beside each SRAM input and connect it to the input's net
# Each diode starts in the first row outside the halo, opposite its pin, and detailed placement then moves it and
# its neighbours to free sites.
proc place_sram_diodes {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $::env(ANTENNA_CELL)]
  if {$master eq "NULL"} {
    error "no antenna cell $::env(ANTENNA_CELL) in the libraries"
  }
  set width [$master getWidth]
  set height [$master getHeight]
  set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
  set core [$block getCoreArea]
  set count 0
  foreach inst [sram_insts] {
    set box [$inst getBBox]
    foreach iterm [sram_inputs $inst] {
      lassign [box_centre [$iterm getBBox]] px py
      # The pin's edge is the one nearest its centre
      set sides [list \
        [expr {$py - [$box yMin]}] south \
        [expr {[$box yMax] - $py}] north \
        [expr {$px - [$box xMin]}] west \
        [expr {[$box xMax] - $px}] east]
      set side [lindex [lsort -real -stride 2 -index 0 $sides] 1]
      switch $side {
        south { set x [expr {$px - $width / 2}]; set y [expr {[$box yMin] - $halo - $height}] }
        north { set x [expr {$px - $width / 2}]; set y [expr {[$box yMax] + $halo}] }
        west { set x [expr {[$box xMin] - $halo - $width}]; set y [expr {$py - $height / 2}] }
        east { set x [expr {[$box xMax] + $halo}]; set y [expr {$py - $height / 2}] }
      }
      set x [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}]
      set y [expr {min(max($y, [$core yMin]), [$core yMax] - $height)}]
      set diode [odb::dbInst_create $block $master "sram_antenna_$count"]
      odb::dbITerm_connect [$diode findITerm A] [$iterm getNet]
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
      incr count
    }
  }
  global_connect
  detailed_placement
  puts "Placed $count antenna diodes at the SRAM inputs"
  return $count
}

# Report each SRAM input with the nearest diode on its net, and return the number of inputs without one
# The distance is from the pin's centre to the diode's, along x and y.
proc report_sram_diodes {file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set missing 0
  set inputs 0
  set farthest 0.0
  set out [open $file w]
  puts $out [format "%-60s %-24s %10s" "SRAM input" "diode" "distance_um"]
  foreach inst [sram_insts] {
    foreach iterm [sram_inputs $inst] {
      incr inputs
      lassign [box_centre [$iterm getBBox]] px py
      set nearest ""
      set distance 0.0
      foreach other [[$iterm getNet] getITerms] {
        set diode [$other getInst]
        if {[[$diode getMaster] getName] ne $::env(ANTENNA_CELL)} continue
        lassign [box_centre [$diode getBBox]] dx dy
        set d [expr {(abs($dx - $px) + abs($dy - $py)) / double($dbu)}]
        if {$nearest eq "" || $d < $distance} {
          set nearest [$diode getName]
          set distance $d
        }
      }
      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      if {$nearest eq ""} {
        incr missing
        puts $out [format "%-60s %-24s %10s" $pin none -]
      } else {
        set farthest [expr {max($farthest, $distance)}]
        puts $out [format "%-60s %-24s %10.2f" $pin $nearest $distance]
      }
    }
  }
  close $out
  puts [format "SRAM inputs: %d, without a diode on their net: %d, farthest diode %.2f um from its pin" \
    $inputs $missing $farthest]
  return $missing
}
