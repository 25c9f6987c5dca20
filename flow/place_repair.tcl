# Placement clean-up before legalization

# Global placement and fanout repair can leave a few cells in the strip,
# whose rows belong to the port buffers. Lift each one to the first rows
# above the south history bank, because the legalizer would otherwise have
# to carry it further than its search window (DPL-0036).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strip [lindex [[$block findRegion strip] getBoundaries] 0]
set strip_cells [$block findGroup strip_cells]

# Find the bank above the strip
set lift_to ""
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] && [$box xMin] < [$strip xMax] && [$box xMax] > [$strip xMin]
      && [$box yMin] >= [$strip yMax]} {
    set lift_to [expr {[$box yMax] + round($::env(MACRO_HALO) * $dbu)}]
  }
}

# Lift every cell that is not a port buffer of the strip
set lifted 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getGroup] eq $strip_cells || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$x > [$strip xMin] && $x < [$strip xMax] && $y < [$strip yMax]} {
    $inst setLocation [$box xMin] $lift_to
    incr lifted
  }
}
puts "Strip: $lifted cells lifted above the south history bank"

# Move the cells that fanout repair left over a bank
source [file join [file dirname [file normalize [info script]]] bank_clear.tcl]

# Join the buffers that fanout repair added to the supply nets
global_connect
