# Floorplan

source flow/load.tcl
open_stage 2_scan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach library [[ord::get_db] getLibs] {
  set site [$library findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# Sum cell and macro areas
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "Cell area %.0f um2, macro area %.0f um2" $cell_area $macro_area]

# Size the core
# The outline followed the netlist as floorplanned, after scan replacement and before any repair, until RTL freeze.
# Since then the core has the frozen size in CORE_SIZE.
if {[info exists ::env(CORE_SIZE)] && $::env(CORE_SIZE) ne ""} {
  lassign $::env(CORE_SIZE) core_width core_height
} else {
  set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
  set aspect $::env(CORE_ASPECT_RATIO)
  set core_area [expr {($cell_area + $macro_area) / $utilization}]
  set core_width [expr {round(sqrt($core_area * $aspect) / $site_width) * $site_width}]
  set core_height [expr {round($core_width / $aspect / $row_height) * $row_height}]
}
set margin_x [expr {round($::env(CORE_MARGIN) / $site_width) * $site_width}]
set margin_y [expr {round($::env(CORE_MARGIN) / $row_height) * $row_height}]
puts [format "Core %.2f x %.2f um, starting utilization %.2f%%" $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# Clear cell locations
# Tie cells get a location when they are split off in the scan stage, before any core exists.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus NONE
  }
}

# Routing tracks
# Metal1 to Metal5 tracks follow the cells' grid (0.48 um sites, 0.42 um in a 3.78 um row), which the platform's
# tracks miss.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Find an SRAM by its wrapper's instance name
proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "Expected one SRAM matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

# Side of an instance that its signal pins face
proc pin_side {inst} {
  set box [$inst getBBox]
  set distances [dict create west 0.0 east 0.0 south 0.0 north 0.0]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2.0}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2.0}]
    dict set distances west [expr {[dict get $distances west] + $x - [$box xMin]}]
    dict set distances east [expr {[dict get $distances east] + [$box xMax] - $x}]
    dict set distances south [expr {[dict get $distances south] + $y - [$box yMin]}]
    dict set distances north [expr {[dict get $distances north] + [$box yMax] - $y}]
  }
  return [lindex [lsort -real -stride 2 -index 1 $distances] 0]
}

# Place an SRAM and check that its pins face the logic
proc place_sram {inst x y orient facing} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu / $grid) * $grid}] [expr {round($y * $dbu / $grid) * $grid}]
  $inst setPlacementStatus FIRM
  set side [pin_side $inst]
  if {$side ne $facing} {
    error "[$inst getName] in $orient has its pins on the $side side, not $facing"
  }
  set box [$inst getBBox]
  puts [format "Placed %-40s %-5s at %8.2f %8.2f, pins face %s" [$inst getName] $orient \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] $side]
}

proc width_of {inst} {
  return [expr {[[$inst getMaster] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc height_of {inst} {
  return [expr {[[$inst getMaster] getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# SRAM rows
# Data flows west to east. The north row faces its pins south, and the south row is mirrored to face north, so
# each ping-pong pair stands opposite itself across the band with its read multiplexer in the middle.
set halo $::env(MACRO_HALO)
set core_left $margin_x
set core_bottom $margin_y
set core_right [expr {$margin_x + $core_width}]
set core_top [expr {$margin_y + $core_height}]
set north_row [lmap pattern {*u_burst_bank0* *u_error_bank0* *u_burst_power*} { find_macro $pattern }]
set south_row [lmap pattern {*u_burst_bank1* *u_error_bank1* *u_chan_power*} { find_macro $pattern }]
set chan_state [find_macro *u_chan_state*]

set north_width [expr {$halo * ([llength $north_row] - 1)}]
foreach inst $north_row {
  set north_width [expr {$north_width + [width_of $inst]}]
}
if {$north_width > $core_width} {
  error [format "The north row needs %.2f um, but the core is %.2f um wide" $north_width $core_width]
}

set x $core_left
foreach inst $north_row {
  place_sram $inst $x [expr {$core_top - [height_of $inst]}] R0 south
  set x [expr {$x + [width_of $inst] + $halo}]
}
set x $core_left
foreach inst $south_row {
  place_sram $inst $x $core_bottom MX north
  set x [expr {$x + [width_of $inst] + $halo}]
}

# Channel state SRAM
# It is rotated to face west at the east edge, below the end of the north row, since R90 turns the pin edge east.
set north_end [lindex $north_row end]
set chan_state_top [expr {[[$north_end getBBox] yMin] / double($dbu) - $halo}]
place_sram $chan_state [expr {$core_right - [height_of $chan_state]}] \
  [expr {$chan_state_top - [width_of $chan_state]}] R270 west

# Check that every SRAM is placed
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![$inst isPlaced]} {
    error "SRAM [$inst getName] has no place in the floorplan"
  }
}

# Halos and channels
# Each SRAM gets a hard placement blockage 40 um wide around it. Adjacent halos also cover the channels, which keeps
# the pin edges free for routing and hold buffers at the edge of the logic.
set core_box [$block getCoreArea]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set halo_dbu [expr {round($halo * $dbu)}]
  odb::dbBlockage_create $block \
    [expr {max([$box xMin] - $halo_dbu, [$core_box xMin])}] [expr {max([$box yMin] - $halo_dbu, [$core_box yMin])}] \
    [expr {min([$box xMax] + $halo_dbu, [$core_box xMax])}] [expr {min([$box yMax] + $halo_dbu, [$core_box yMax])}]
}
cut_rows -halo_width_x $halo -halo_width_y $halo

# Pin regions
# The burst stream enters on the west edge of the band, the record stream leaves on the east edge below the channel
# state SRAM, and everything else is on the south edge east of the south row.
set south_end [lindex $south_row end]
set band_bottom [expr {[[[lindex $south_row 0] getBBox] yMax] / double($dbu) + $halo}]
set band_top [expr {[[[lindex $north_row 0] getBBox] yMin] / double($dbu) - $halo}]
set record_top [expr {[[$chan_state getBBox] yMin] / double($dbu) - $halo}]
set south_left [expr {[[$south_end getBBox] xMax] / double($dbu) + $halo}]

set burst_pins [get_ports s_burst_*]
set record_pins [get_ports m_rec_*]
set south_pins {}
foreach port [get_ports *] {
  if {[lsearch -exact [concat $burst_pins $record_pins] $port] < 0} {
    lappend south_pins $port
  }
}
set_io_pin_constraint -pin_names $burst_pins -region left:$band_bottom-$band_top
set_io_pin_constraint -pin_names $record_pins -region right:$core_bottom-$record_top
set_io_pin_constraint -pin_names $south_pins -region bottom:$south_left-$core_right
place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V) -min_distance $::env(IO_PIN_PITCH)

save_stage 3_floorplan
