# Core clock trunk

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set trunk_cell sg13g2_buf_16
set trunk_step 600.0

# Estimate clock wires on Metal4 and Metal5
# The upper levels of the tree are routed there, and the platform's
# default clock estimate is four times their resistance.
set_wire_rc -clock -layers {Metal4 Metal5}

# Find the channel between the delay-line rows
set south_top 0
set north_bottom [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_2048x64_c2_bm_bist"} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    set south_top [expr {max($south_top, [$box yMax])}]
  } else {
    set north_bottom [expr {min($north_bottom, [$box yMin])}]
  }
}
set trunk_y [expr {($south_top + $north_bottom) / 2.0 / $dbu}]

source $::env(HOOK_DIR)/clock_groups.tcl

set clk_net [$block findNet clk]
lassign [clock_sinks $clk_net] clk_gates clk_sinks
set x_min [$core xMax]
set x_max [$core xMin]
foreach iterm $clk_sinks {
  lassign [$iterm getAvgXY] found x y
  set x_min [expr {min($x_min, $x)}]
  set x_max [expr {max($x_max, $x)}]
}
set tap_x [expr {($x_min + $x_max) / 2.0 / $dbu}]
puts [format "Clock trunk: %d sinks and %d clock gates on clk, tap at x %.1f um" \
  [llength $clk_sinks] [llength $clk_gates] $tap_x]

# Place the trunk buffers along the channel
# The port sits at the southwest corner beside a bank, where no rows are
# left, so the first buffer stands in the channel's southwest corner, the
# nearest rows to the port, and the rest follow east along the channel's
# middle at even steps up to the tap. The tool appends a number to each
# name given.
set trunk_x0 [expr {[$core xMin] / double($dbu) + 10.0}]
set first_y [expr {$south_top / double($dbu) + 25.0}]
set segments [expr {max(1, int(ceil(($tap_x - $trunk_x0) / $trunk_step)))}]
set step [expr {($tap_x - $trunk_x0) / $segments}]
set net_name clk
set trunk_buffers {}
for {set index 0} {$index <= $segments} {incr index} {
  set x [expr {$trunk_x0 + $index * $step}]
  set y [expr {$index == 0 ? $first_y : $trunk_y}]
  set name clk_trunk_$index
  set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $trunk_cell -net $net_name \
    -location [list $x $y] -buffer_name $name -net_name $name]]
  lappend trunk_buffers $buffer
  set net_name [[[$buffer findITerm X] getNet] getName]
  puts [format "Clock trunk: %s at (%.1f, %.1f) drives %s" [$buffer getName] $x $y $net_name]
}

# Route the port wire at double width
# It is the tree's longest unbuffered wire, 640 um up the west edge from
# the port's own driver, beside the bank where no rows are left. The
# trunk nets along the channel keep the default rule: at double width
# and spacing they overflowed the channel's global routing.
create_ndr -name clock_port -width {Metal4:Metal5 0.4} -spacing {Metal4:Metal5 0.42}
assign_ndr -ndr clock_port -net clk

# Feed the APB clock from above the strip
# The pclk pin lies in the south strip, whose rows belong to the port
# buffers, so the root of the pclk tree is moved to the middle of its
# registers in column 4.
set pclk_net [$block findNet pclk]
lassign [clock_sinks $pclk_net] pclk_gates pclk_sinks
set x_sum 0.0
set y_sum 0.0
foreach iterm $pclk_sinks {
  lassign [$iterm getAvgXY] found x y
  set x_sum [expr {$x_sum + $x}]
  set y_sum [expr {$y_sum + $y}]
}
set pclk_x [expr {$x_sum / [llength $pclk_sinks] / $dbu}]
set pclk_y [expr {$y_sum / [llength $pclk_sinks] / $dbu}]
set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $trunk_cell -net pclk \
  -location [list $pclk_x $pclk_y] -buffer_name pclk_feed -net_name pclk_feed]]
lappend trunk_buffers $buffer
puts [format "Clock trunk: %s at (%.1f, %.1f) for %d pclk sinks" [$buffer getName] \
  $pclk_x $pclk_y [llength $pclk_sinks]]

set clone_span 300.0

# Feed the ungated registers by region
# The registers that hang on the tap directly are spread over the whole
# die, and their own tree ends in long leaf wires. Each group of them
# gets a buffer at its middle, which the tree builder balances like a
# clock gate.
set feed_master [[ord::get_db] findMaster sg13g2_buf_16]
set tap_net [$block findNet $net_name]
set registers {}
foreach iterm [$tap_net getITerms] {
  if {![$iterm isInputSignal] || [[$iterm getInst] isBlock]} {
    continue
  }
  if {[string match sg13g2_slgcp* [[[$iterm getInst] getMaster] getName]]} {
    continue
  }
  lappend registers $iterm
}
set number 0
foreach group [split_group $registers $clone_span $dbu 1] {
  set name "clk_region_feed_$number"
  set feed [odb::dbInst_create $block $feed_master $name]
  set feed_net [odb::dbNet_create $block "clk_region_$number"]
  $feed_net setSigType CLOCK
  [$feed findITerm A] connect $tap_net
  [$feed findITerm X] connect $feed_net
  set x_sum 0.0
  set y_sum 0.0
  foreach sink $group {
    $sink disconnect
    $sink connect $feed_net
    lassign [$sink getAvgXY] found x y
    set x_sum [expr {$x_sum + $x}]
    set y_sum [expr {$y_sum + $y}]
  }
  $feed setLocation [expr {round($x_sum / [llength $group])}] [expr {round($y_sum / [llength $group])}]
  $feed setPlacementStatus PLACED
  lappend trunk_buffers $feed
  incr number
}
puts "Clock trunk: [llength $registers] ungated registers fed by $number regional buffers"

# Give each clock gate a strong root buffer at its output
# The tree builder puts a branch's root at its own topology point, up to
# 300 um from the gate, and the gate's drive-1 output took 0.4 ns into
# that wire. A buffer beside the gate drives the wire instead, and the
# tree builder starts below it.
set root_master [[ord::get_db] findMaster sg13g2_buf_16]
set roots 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  set buffer [odb::dbInst_create $block $root_master "[$inst getName]_root"]
  set root_net [odb::dbNet_create $block "[$gated getName]_root"]
  $root_net setSigType CLOCK
  foreach iterm [$gated getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $root_net
    }
  }
  [$buffer findITerm A] connect $gated
  [$buffer findITerm X] connect $root_net
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
  lappend trunk_buffers $buffer
  incr roots
}
puts "Clock trunk: $roots clock gates given a root buffer"

# Legalize the trunk and hold it in place
# The tree builder skips a net whose driver was added by timing repair, so
# the trunk buffers are marked as part of the netlist. Each trunk net has
# one load, so the tree builder passes through the trunk and starts at the
# tap, where it balances the gated branches against the rest.
detailed_placement
foreach buffer $trunk_buffers {
  $buffer setPlacementStatus FIRM
  $buffer setSourceType NETLIST
}
global_connect
