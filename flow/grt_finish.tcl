# Repair after global routing

# Take out the buffer chains that setup repair strung
# The joined nets are routed again, because the design repair below builds
# its parasitics from the global routes and stops on a net without one
# (RSZ-0074).
source $::env(HOOK_DIR)/remove_buffer_chains.tcl
global_route -start_incremental
remove_buffer_chains
global_route -end_incremental

# Recover power on paths with slack to spare
# The floor and its derivation are in the specification (Power).
# The changed cells' nets are routed again afterwards. The estimator
# keeps each swap as an invalid net until a placement estimate clears it,
# and the next repair otherwise stops (EST-0104).
source $::env(HOOK_DIR)/power_recovery.tcl
global_route -start_incremental
recover_power $::env(POWER_RECOVERY_FLOOR) $::env(POWER_RECOVERY_SLEW) $::env(RESULTS_DIR)/5_1_power_recovery.txt
global_route -end_incremental
estimate_parasitics -placement

# Repair slew and capacitance after the last buffering
# Setup repair at global routing resizes and buffers after the design
# repair that precedes it, and left sg13g2_buf_8 outputs above the 0.3 pF
# design limit. One more design repair on the global-route parasitics
# closes that, and the changed nets are routed again.
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental
global_connect

# Size the clock tree's roots and leaves again on the global routes
# The tree sized them on the placement estimate, which misses the detours
# that global routing takes around the banks. A root's routed slew reached
# 2.36 times its estimate in route-14, so each root and leaf takes the
# next size while its slew at its loads on the global-route estimate at
# the slow corner exceeds the same limits. The limits are derived in the
# specification (Clocking).
set clock_slew_limits [dict create leaf $::env(CLOCK_SLEW_LIMIT) root $::env(CLOCK_ROOT_SLEW_LIMIT)]
set clock_sizes {}
foreach name {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} {
  lappend clock_sizes [[ord::get_db] findMaster $name]
}
set clock_buffers {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {_(leaf|root)(_\d+)?$} [$inst getName] -> level] && [lsearch $clock_sizes [$inst getMaster]] >= 0} {
    lappend clock_buffers $inst $level
  }
}
global_route -start_incremental
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set clock_resized {}
for {set round 1} {$round <= 3} {incr round} {
  set resized 0
  foreach {inst level} $clock_buffers {
    set worst 0.0
    foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins [$inst getName]/X]] -filter "direction == input"] {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    set step [lsearch $clock_sizes [$inst getMaster]]
    if {$worst > [dict get $clock_slew_limits $level] && $step < [llength $clock_sizes] - 1} {
      # The tree's cells are marked do not touch, so the mark is lifted for the swap
      set held [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $inst setPlacementStatus PLACED
      $inst swapMaster [lindex $clock_sizes [expr {$step + 1}]]
      $inst setDoNotTouch $held
      dict set clock_resized [$inst getName] [[$inst getMaster] getName]
      incr resized
    }
  }
  estimate_parasitics -global_routing
  puts "Clock sizes on global routes: round $round, $resized roots and leaves sized up"
  if {$resized == 0} {
    break
  }
}
dict for {name master} $clock_resized {
  puts "Clock sizes on global routes: $name now $master"
}
detailed_placement
foreach {inst level} $clock_buffers {
  $inst setPlacementStatus FIRM
}
global_route -end_incremental
global_connect
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
