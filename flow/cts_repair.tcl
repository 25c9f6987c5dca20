# Timing repair after the clock tree

# Read the constraints again with the tree in place, so that the port
# budgets count from the registers' mean clock arrival.
set ::clock_tree_built 1
source $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block [ord::get_db_block]
source $::env(HOOK_DIR)/remove_buffer_chains.tcl

# Repair setup, then hold with the flow's margin
repair_timing_helper
remove_buffer_chains
detailed_placement
global_connect
report_worst_slack -max
report_worst_slack -min

# Hold every clock tree cell
# Every buffer that drives a clock net is marked so that resizing and
# buffer removal skip it in every later stage, and the ECO's plan leaves
# it out. The mark
# is set after this stage's repair, because repair_timing stopped with
# EST-0104 when it was set before. global_connect skips a marked cell, so
# the supplies are connected first. The clock gates are only held in
# place: the kit has one size of them, and a marked gate keeps repair
# from buffering its enable (RSZ-3006).
global_connect
set held 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  if {[$inst isBlock]} {
    continue
  }
  $inst setPlacementStatus FIRM
  if {[string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
    continue
  }
  $inst setDoNotTouch 1
  incr held
}
puts "Clock tree: $held buffers held"

