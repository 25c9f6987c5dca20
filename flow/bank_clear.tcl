# Cells over the banks

# Move every cell whose centre lies over a bank, or between it and a near core
# edge, to the bank's side facing the channel. Repair places its buffers on the
# straight line between driver and loads, and one deep inside a bank lies beyond
# the legalizer's search window of 100 rows (DPL-0036).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
set moved 0
foreach bank [$block getInsts] {
  if {![[$bank getMaster] isBlock]} {
    continue
  }
  set bank_box [$bank getBBox]

  # Take in the strip out to the die edge where the bank's halo leaves no row
  # Route-19's global-route repair placed two wire repeaters on the core's top
  # edge above a north bank, which is out of the legalizer's reach as well.
  set bottom [$bank_box yMin]
  set top [$bank_box yMax]
  if {[$bank_box yMin] - [$core yMin] <= 2 * $halo} {
    set bottom [$die yMin]
  }
  if {[$core yMax] - [$bank_box yMax] <= 2 * $halo} {
    set top [$die yMax]
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced] || [$inst isFixed]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x <= [$bank_box xMin] || $x >= [$bank_box xMax] || $y <= $bottom || $y >= $top} {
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
