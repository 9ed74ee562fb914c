# Power grid

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Find the SRAM masters and the rotated instances
set sram_masters {}
set rotated {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  lappend sram_masters [$master getName]
  if {[$inst getOrient] ni {R0 R180 MX MY}} {
    lappend rotated $inst
  }
}
set sram_masters [lsort -unique $sram_masters]

# Strap offset
# The TopMetal1 straps also serve the rotated SRAMs, whose VDD! bars reach only 38.8 um in from the pin edge. The
# offset puts a VDD strap in the middle of that band, and every rotated SRAM must then have one.
set strap_pitch 75.6
set strap_width 2.2
set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set strap_offset 13.6
foreach inst $rotated {
  set band_left -1e9
  set band_right 1e9
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ne "VDD!"} continue
    foreach geometry [$iterm getGeometries] {
      set shape [lindex $geometry 1]
      set band_left [expr {max($band_left, [$shape xMin] / double($dbu))}]
      set band_right [expr {min($band_right, [$shape xMax] / double($dbu))}]
    }
  }
  if {$band_right - $band_left < 2 * $strap_width} {
    error "[$inst getName] has no VDD! band wide enough for a TopMetal1 strap"
  }
  set center [expr {($band_left + $band_right) / 2.0}]
  if {$inst eq [lindex $rotated 0]} {
    set strap_offset [expr {round(fmod($center - $core_left, $strap_pitch) * 100) / 100.0}]
  }
  set miss [expr {fmod($center - $core_left - $strap_offset + $strap_pitch, $strap_pitch)}]
  if {min($miss, $strap_pitch - $miss) > ($band_right - $band_left) / 2.0 - $strap_width} {
    error "No VDD strap falls within the VDD! band of [$inst getName]"
  }
  puts [format "VDD! band of %s from %.2f to %.2f um" [$inst getName] $band_left $band_right]
}

# Core grid
# Metal1 rails join TopMetal1 straps directly. The straps are the block's supply pins, and the chip's TopMetal2 grid
# lands on them.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -spacing 5.0 -pitch $strap_pitch \
  -offset $strap_offset -starts_with POWER
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Upright SRAMs
# Metal5 stripes cross the Metal4 supply bars. VDD! reaches only 38.8 um in from the pin edge (47 um on the two-port
# macro), so the pair pitch stays under that to put a VDD stripe within the band in either orientation.
define_pdn_grid -name sram -macro -cells $sram_masters -orient {R0 R180 MX MY} -halo {2 2 2 2} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 2.0 -pitch 30.0 -offset 4.0 -starts_with POWER
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# Rotated SRAMs
# Turned a quarter, the Metal4 bars run east to west like Metal5, so the core's TopMetal1 straps join them by stacked
# vias.
define_pdn_grid -name sram_rotated -macro -cells $sram_masters -orient {R90 R270 MXR90 MYR90} -halo {2 2 2 2}
add_pdn_connect -grid sram_rotated -layers {Metal4 TopMetal1}
