# Timing repair after the clock tree

# Read the constraints again with the tree in place, so that the port
# budgets count from the registers' mean clock arrival.
set ::clock_tree_built 1
source $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block [ord::get_db_block]
source $::env(HOOK_DIR)/remove_buffer_chains.tcl

# Split clock nets over the kit's fanout limit
# Where a branch's registers lie close together, the tree builder drives
# up to 32 leaf buffers from one root buffer. Each such net gets a level
# of buffers, one for each group of at most 8 loads taken in order of
# position, placed at the middle of its group.
set fanout_limit 8
set split_master [[ord::get_db] findMaster sg13g2_buf_16]
set split_buffers 0
set split_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] <= $fanout_limit} {
    continue
  }
  set loads [lsort -command {apply {{a b} {
    lassign [$a getAvgXY] found ax ay
    lassign [$b getAvgXY] found bx by
    expr {$ax == $bx ? $ay - $by : $ax - $bx}
  }}} $loads]
  set groups [expr {int(ceil([llength $loads] / double($fanout_limit)))}]
  if {$groups > $fanout_limit} {
    continue
  }
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $loads [expr {$group * $fanout_limit}] [expr {($group + 1) * $fanout_limit - 1}]]
    set buffer [odb::dbInst_create $block $split_master clock_split_$split_buffers]
    set split_net [odb::dbNet_create $block clock_split_net_$split_buffers]
    $split_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $split_net
    lassign {0 0} x_sum y_sum
    foreach iterm $members {
      lassign [$iterm getAvgXY] found x y
      set x_sum [expr {$x_sum + $x}]
      set y_sum [expr {$y_sum + $y}]
      $iterm disconnect
      $iterm connect $split_net
    }
    $buffer setLocation [expr {round($x_sum / [llength $members])}] [expr {round($y_sum / [llength $members])}]
    $buffer setPlacementStatus PLACED
    incr split_buffers
  }
  incr split_nets
}
puts "Clock fanout: $split_nets nets split with $split_buffers buffers"
estimate_parasitics -placement

# Repair setup, then hold with the flow's margin
repair_timing_helper
remove_buffer_chains
detailed_placement
global_connect
report_worst_slack -max
report_worst_slack -min

# Hold every clock tree cell
# Every buffer that drives a clock net is marked so that resizing and
# buffer removal skip it in every later stage, the ECO included. The mark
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

