# Antenna diodes and buffers at the SRAM inputs
# check_antennas sees an SRAM only through its LEF, so it counts neither the gates nor the wire inside the macro on
# each input, and that wire alone takes up to 41% of the technology's limit of 200. Each SRAM input therefore gets
# an antenna diode of its own in the row nearest its pin, just outside the macro's halo, and an input whose driver
# is far from its pin also gets a buffer there, so that the wire on the pin stays short. Each gate that an SRAM
# output drives gets a diode beside it as well, since the SRAM's driver joins that net only on the SRAM's pin layer.
# The project's own check on the GDS (make antenna-gds) counts the SRAM's wire and gates.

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
# its neighbours to free sites. A wire that the router brings to the pin meets the diode where it leaves the logic.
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

# Gates that the SRAM outputs drive
# Each load of an SRAM output's net other than a block or a diode, once for each instance.
proc sram_output_loads {} {
  set loads {}
  foreach inst [sram_insts] {
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      set seen {}
      foreach load [$net getITerms] {
        set load_inst [$load getInst]
        set master [$load_inst getMaster]
        if {![$load isInputSignal] || [$master isBlock] || [$master getName] eq $::env(ANTENNA_CELL)} continue
        if {[lsearch -exact $seen $load_inst] >= 0} continue
        lappend seen $load_inst
        lappend loads [list $net $load_inst]
      }
    }
  }
  return $loads
}

# The antenna diode on a net nearest an instance, and its distance in database units, or nothing
proc diode_near {net inst} {
  lassign [box_centre [$inst getBBox]] ix iy
  set nearest {}
  foreach other [$net getITerms] {
    set diode [$other getInst]
    if {[[$diode getMaster] getName] ne $::env(ANTENNA_CELL)} continue
    lassign [box_centre [$diode getBBox]] dx dy
    set d [expr {abs($dx - $ix) + abs($dy - $iy)}]
    if {$nearest eq "" || $d < [lindex $nearest 1]} {
      set nearest [list $diode $d]
    }
  }
  return $nearest
}

# Place a diode beside each gate that an SRAM output drives
# The SRAM's output driver joins the net only through the SRAM's own metal up to its pin, so on the lower layers of
# the net the gates that it drives stand without a driver's diffusion. Each such gate whose net has no diode within
# SRAM_LOAD_REACH um gets one of its own, on its right in the same row. Detailed placement, which the caller runs,
# then moves it and its neighbours to free sites.
proc place_sram_output_diodes {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $::env(ANTENNA_CELL)]
  if {$master eq "NULL"} {
    error "no antenna cell $::env(ANTENNA_CELL) in the libraries"
  }
  set reach [expr {$::env(SRAM_LOAD_REACH) * $dbu}]
  set core [$block getCoreArea]
  set count 0
  set placed 0
  foreach load [sram_output_loads] {
    lassign $load net inst
    set nearest [diode_near $net $inst]
    if {$nearest ne "" && [lindex $nearest 1] <= $reach} continue
    while {[$block findInst "sram_output_antenna_$count"] ne "NULL"} {
      incr count
    }
    set diode [odb::dbInst_create $block $master "sram_output_antenna_$count"]
    odb::dbITerm_connect [$diode findITerm A] $net
    set box [$inst getBBox]
    set x [expr {min([$box xMax], [$core xMax] - [$master getWidth])}]
    $diode setLocation $x [$box yMin]
    $diode setPlacementStatus PLACED
    incr placed
  }
  global_connect
  puts "Placed $placed antenna diodes beside gates that the SRAM outputs drive"
  return $placed
}

# Report each gate that an SRAM output drives with the nearest diode on its net
# The proc returns the number of gates without a diode on their net. Legalisation may move a diode beyond
# SRAM_LOAD_REACH, and the report counts those gates apart.
proc report_sram_output_diodes {file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set missing 0
  set far 0
  set gates 0
  set farthest 0.0
  set out [open $file w]
  puts $out [format "%-60s %-40s %-28s %10s" "gate" "net" "diode" "diode_um"]
  foreach load [sram_output_loads] {
    lassign $load net inst
    incr gates
    set nearest [diode_near $net $inst]
    if {$nearest eq ""} {
      incr missing
      puts $out [format "%-60s %-40s %-28s %10s" [$inst getName] [$net getName] none -]
      continue
    }
    set d [expr {[lindex $nearest 1] / double($dbu)}]
    set farthest [expr {max($farthest, $d)}]
    if {$d > $::env(SRAM_LOAD_REACH)} {
      incr far
    }
    puts $out [format "%-60s %-40s %-28s %10.2f" [$inst getName] [$net getName] [[lindex $nearest 0] getName] $d]
  }
  close $out
  puts [format "Gates that SRAM outputs drive: %d, without a diode on their net: %d, with the nearest diode over %s um\
    away: %d, farthest diode %.2f um" $gates $missing $::env(SRAM_LOAD_REACH) $far $farthest]
  return $missing
}

# Buffer each SRAM input whose driver is far from its pin
# A diode protects the pin only on the layers at and above the one that joins it to the pin's wire, and the router
# may join it by a higher metal than a long run from the pin, which then counts in full with the SRAM's own wire. So
# an input whose driver lies more than SRAM_INPUT_REACH um from its pin (along x and y) gets a buffer beside its
# diode, which then drives the pin and the diode alone. The pin's wire is then no longer than the way from that
# buffer. The rows by the halo are full of the SRAMs' diodes and buffers, so a diode that the antenna repair adds
# for the buffer's input may find a free site only tens of microns away and be joined above a long Metal2 run.
# Repeaters at most SRAM_INPUT_REPEAT um apart on the straight line from the driver therefore keep every wire into
# the buffer short enough for its gate without a diode.
proc buffer_far_sram_inputs {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $::env(SRAM_INPUT_BUFFER)]
  if {$master eq "NULL"} {
    error "no buffer cell $::env(SRAM_INPUT_BUFFER) in the libraries"
  }
  set reach [expr {$::env(SRAM_INPUT_REACH) * $dbu}]
  set repeat [expr {$::env(SRAM_INPUT_REPEAT) * $dbu}]
  set count 0
  set repeaters 0
  foreach inst [sram_insts] {
    foreach iterm [sram_inputs $inst] {
      set net [$iterm getNet]
      lassign [box_centre [$iterm getBBox]] px py
      set driver [net_driver $net]
      if {$driver eq ""} {
        error "the net [$net getName] of SRAM input [$inst getName]/[[$iterm getMTerm] getName] has no driver"
      }
      lassign [box_centre $driver] dx dy
      if {abs($dx - $px) + abs($dy - $py) <= $reach} continue
      set diode [nearest_diode $iterm]
      if {$diode eq ""} {
        error "SRAM input [$inst getName]/[[$iterm getMTerm] getName] has no antenna diode on its net"
      }
      set buffer [odb::dbInst_create $block $master "sram_input_buffer_$count"]
      set pin_net [odb::dbNet_create $block "sram_input_buffer_net_$count"]
      $iterm disconnect
      odb::dbITerm_connect $iterm $pin_net
      set diode_pin [$diode findITerm A]
      $diode_pin disconnect
      odb::dbITerm_connect $diode_pin $pin_net
      odb::dbITerm_connect [$buffer findITerm X] $pin_net
      set x [[$diode getBBox] xMax]
      set y [[$diode getBBox] yMin]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      # Repeaters on the straight line from the driver, so that no wire into the buffer is longer than the repeat
      set steps [expr {int(ceil((abs($dx - $x) + abs($dy - $y)) / double($repeat)))}]
      set source_net $net
      for {set step 1} {$step < $steps} {incr step} {
        set repeater [odb::dbInst_create $block $master "sram_input_repeater_${count}_$step"]
        set repeater_net [odb::dbNet_create $block "sram_input_repeater_net_${count}_$step"]
        odb::dbITerm_connect [$repeater findITerm A] $source_net
        odb::dbITerm_connect [$repeater findITerm X] $repeater_net
        $repeater setLocation [expr {round($dx + ($x - $dx) * $step / double($steps))}] \
          [expr {round($dy + ($y - $dy) * $step / double($steps))}]
        $repeater setPlacementStatus PLACED
        set source_net $repeater_net
        incr repeaters
      }
      odb::dbITerm_connect [$buffer findITerm A] $source_net
      incr count
    }
  }
  global_connect
  detailed_placement
  puts "Buffered $count SRAM inputs whose drivers were over $::env(SRAM_INPUT_REACH) um from their pins, with\
    $repeaters repeaters at most $::env(SRAM_INPUT_REPEAT) um apart on the way"
  return $count
}

# The box of a net's driver: an output pin or a block pin, or nothing
proc net_driver {net} {
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getBBox]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getBBox]
    }
  }
  return ""
}

# The antenna diode on an SRAM input's net nearest its pin, or nothing
proc nearest_diode {iterm} {
  lassign [box_centre [$iterm getBBox]] px py
  set nearest ""
  set distance 0
  foreach other [[$iterm getNet] getITerms] {
    set diode [$other getInst]
    if {[[$diode getMaster] getName] ne $::env(ANTENNA_CELL)} continue
    lassign [box_centre [$diode getBBox]] dx dy
    set d [expr {abs($dx - $px) + abs($dy - $py)}]
    if {$nearest eq "" || $d < $distance} {
      set nearest $diode
      set distance $d
    }
  }
  return $nearest
}

# Report each SRAM input with the nearest diode and the driver of its net
# Distances are from the pin's centre, along x and y. The proc returns the number of inputs without a diode on their
# net or with a driver beyond SRAM_INPUT_REACH.
proc report_sram_diodes {file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set missing 0
  set far 0
  set inputs 0
  set farthest_diode 0.0
  set farthest_driver 0.0
  set out [open $file w]
  puts $out [format "%-60s %-24s %10s %10s" "SRAM input" "diode" "diode_um" "driver_um"]
  foreach inst [sram_insts] {
    foreach iterm [sram_inputs $inst] {
      incr inputs
      lassign [box_centre [$iterm getBBox]] px py
      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      set driver [net_driver [$iterm getNet]]
      if {$driver eq ""} {
        set driver_text -
        incr far
      } else {
        lassign [box_centre $driver] dx dy
        set d [expr {(abs($dx - $px) + abs($dy - $py)) / double($dbu)}]
        set farthest_driver [expr {max($farthest_driver, $d)}]
        set driver_text [format %.2f $d]
        if {$d > $::env(SRAM_INPUT_REACH)} {
          incr far
        }
      }
      set diode [nearest_diode $iterm]
      if {$diode eq ""} {
        incr missing
        puts $out [format "%-60s %-24s %10s %10s" $pin none - $driver_text]
      } else {
        lassign [box_centre [$diode getBBox]] dx dy
        set d [expr {(abs($dx - $px) + abs($dy - $py)) / double($dbu)}]
        set farthest_diode [expr {max($farthest_diode, $d)}]
        puts $out [format "%-60s %-24s %10.2f %10s" $pin [$diode getName] $d $driver_text]
      }
    }
  }
  close $out
  puts [format "SRAM inputs: %d, without a diode on their net: %d, farthest diode %.2f um from its pin" \
    $inputs $missing $farthest_diode]
  puts [format "SRAM inputs with a driver over %s um from the pin: %d, farthest driver %.2f um" \
    $::env(SRAM_INPUT_REACH) $far $farthest_driver]
  return [expr {$missing + $far}]
}
