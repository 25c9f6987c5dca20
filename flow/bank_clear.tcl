# Cells over the banks

# Move every cell whose centre lies over a bank to the bank's side facing the
# channel. Repair places its buffers on the straight line between driver and
# loads, and one deep inside a bank lies beyond the legalizer's search window
# of 100 rows (DPL-0036).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set core [$block getCoreArea]
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
set moved 0
foreach bank [$block getInsts] {
  if {![[$bank getMaster] isBlock]} {
    continue
  }
  set bank_box [$bank getBBox]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced] || [$inst isFixed]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x <= [$bank_box xMin] || $x >= [$bank_box xMax] || $y <= [$bank_box yMin] || $y >= [$bank_box yMax]} {
      continue
    }
    if {([$bank_box yMin] + [$bank_box yMax]) / 2 < $core_middle} {
      set new_y [expr {[$bank_box yMax] + $halo}]
    } else {
      set new_y [expr {[$bank_box yMin] - $halo - [$box getDY]}]
    }
    $inst setLocation [$box xMin] $new_y
    incr moved
  }
}
puts "Banks: $moved cells moved to the channel side of their bank"
