# Power grid

# Supply connections
# VDDARRAY! is the SRAM array supply and joins VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Cell rails on Metal1 join the TopMetal1 stripes directly, which are also
# the block's supply pins. Metal5 stays free for signals outside the macros.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 3.2 -pitch 75.6 -offset 18.0 -spacing 34.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grids
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strap_width 6.0
set strap_pitch 60.0

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }

  # Find the band that the VDD! stubs reach from the pin edge
  set master_height [expr {[$master getHeight] / double($dbu)}]
  set band 0.0
  foreach mpin [[$master findMTerm VDD!] getMPins] {
    foreach box [$mpin getGeometry] {
      set top [expr {[$box yMax] / double($dbu)}]
      if {$top < $master_height / 2} {
        set band [expr {max($band, $top)}]
      }
    }
  }
  if {$band == 0.0} {
    utl::error FLW 911 "[$master getName] shows no VDD! stubs at its pin edge"
  }

  # Put one VDD strap across the middle of that band
  # R0 has the band at the bottom of the instance, MX at the top. The
  # VSS straps fall half a pitch away, clear of the band.
  set box [$inst getBBox]
  set inst_y0 [expr {[$box yMin] / double($dbu)}]
  set inst_height [expr {[$box getDY] / double($dbu)}]
  if {[$inst getOrient] eq "R0"} {
    set strap_middle [expr {$band / 2}]
  } elseif {[$inst getOrient] eq "MX"} {
    set strap_middle [expr {$inst_height - $band / 2}]
  } else {
    utl::error FLW 912 "[$inst getName] has orientation [$inst getOrient], expected R0 or MX"
  }
  set offset [expr {round(fmod($strap_middle, $strap_pitch) * 100) / 100.0}]
  set grid "sram_[$inst getId]"
  regsub -all {[][\\.^$*+?(){}|]} [$inst getName] {\\&} pattern

  define_pdn_grid -macro -name $grid -instances [list ^$pattern\$] -voltage_domains CORE \
    -halo {2.0 2.0 2.0 2.0}
  add_pdn_stripe -grid $grid -layer Metal5 -width $strap_width -pitch $strap_pitch \
    -spacing [expr {$strap_pitch / 2 - $strap_width}] -offset $offset -starts_with POWER
  add_pdn_connect -grid $grid -layers {Metal4 Metal5}
  add_pdn_connect -grid $grid -layers {Metal5 TopMetal1}
  puts [format "Grid: %s %s, VDD strap at %.2f um above the instance edge, stub band %.3f um" \
    [$inst getName] [$inst getOrient] $strap_middle $band]
}
