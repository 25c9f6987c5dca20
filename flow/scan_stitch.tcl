# Scan chain stitching

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 8
set pclk_chains 1
set band_height 20.0

# Sort the scan flops by clock domain
# Synchronizer flops are kept apart so that no chain ends on one.
set domain_flops [dict create clk {} pclk {}]
set synchronizer_flops {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set domain [lsort -unique [lmap clock [get_property $pin clocks] {get_name $clock}]]
  if {$domain ni {clk pclk}} {
    utl::error FLW 931 "[$inst getName] is clocked by '$domain', not by exactly one of clk and pclk"
  }
  set output [[$inst findITerm Q] getNet]
  if {[regexp {u_(reset_)?sync} "[$inst getName] [$output getName]"]} {
    lappend synchronizer_flops $inst
  }
  lassign [$inst getLocation] x y
  dict lappend domain_flops $domain [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $inst]
}

# Order one chain as a loop from the south edge: north through its west
# half and back south through its east half, in bands that alternate
# direction, so that each link stays short.
proc order_chain {flops band_height} {
  set flops [lsort -real -index 0 $flops]
  set half [expr {[llength $flops] / 2}]
  set order {}
  foreach part [list [lrange $flops 0 [expr {$half - 1}]] [lrange $flops $half end]] \
      direction {1 -1} {
    set bands [dict create]
    foreach flop $part {
      dict lappend bands [expr {int(floor([lindex $flop 1] / $band_height))}] $flop
    }
    set band_order [lsort -integer [dict keys $bands]]
    if {$direction < 0} {
      set band_order [lreverse $band_order]
    }
    set turn 0
    foreach band $band_order {
      set row [lsort -real -index 0 [dict get $bands $band]]
      if {$turn % 2} {
        set row [lreverse $row]
      }
      lappend order {*}[lmap flop $row {lindex $flop 2}]
      incr turn
    }
  }
  return $order
}

# Split each domain into strips of equal flop count, west to east
set chains {}
foreach domain {pclk clk} first [list 0 $pclk_chains] count [list $pclk_chains [expr {$chain_count - $pclk_chains}]] {
  set flops [lsort -real -index 0 [dict get $domain_flops $domain]]
  if {[llength $flops] < $count} {
    utl::error FLW 932 "$domain has [llength $flops] scan flops for $count chains"
  }
  for {set index 0} {$index < $count} {incr index} {
    set from [expr {$index * [llength $flops] / $count}]
    set to [expr {($index + 1) * [llength $flops] / $count - 1}]
    dict set chains [expr {$first + $index}] [order_chain [lrange $flops $from $to] $band_height]
  }
}

# Move the last ordinary flop of each chain to its end
foreach chain [dict keys $chains] {
  set order [dict get $chains $chain]
  for {set last [expr {[llength $order] - 1}]} {$last >= 0} {incr last -1} {
    if {[lindex $order $last] ni $synchronizer_flops} {
      break
    }
  }
  if {$last < 0} {
    utl::error FLW 933 "chain $chain holds only synchronizer flops"
  }
  set flop [lindex $order $last]
  dict set chains $chain [concat [lreplace $order $last $last] [list $flop]]
}

# Find scan_en behind its port buffer
set scan_en_net [[$block findBTerm scan_en] getNet]
foreach iterm [$scan_en_net getITerms] {
  if {[string match sg13g2_buf* [[[$iterm getInst] getMaster] getName]]} {
    set scan_en_net [[[$iterm getInst] findITerm X] getNet]
    break
  }
}

# Connect scan_in, the links and scan_out
set buffer_master [[ord::get_db] findMaster sg13g2_buf_1]
set gate_master [[ord::get_db] findMaster sg13g2_and2_1]
set port_buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set buffer_rise [expr {round(20.0 * $dbu)}]
set strip_cells [$block findGroup strip_cells]
foreach chain [lsort -integer [dict keys $chains]] {
  set order [dict get $chains $chain]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set port_net [$scan_in getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $port_net
  }

  # Buffer scan_in beside its pin in the strip, as buffer_ports did for the
  # other ports while this one still drove nothing
  set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
  set input [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm X] connect $input
  set pin [[lindex [$scan_in getBPins] 0] getBBox]
  $buffer setLocation [$pin xMin] [expr {[$pin yMax] + $buffer_rise}]
  $buffer setPlacementStatus PLACED
  $strip_cells addInst $buffer
  foreach flop $order {
    [$flop findITerm SCD] connect $input
    set input [[$flop findITerm Q] getNet]
  }

  # Replace the RTL's constant on scan_out, directly or behind the port buffer
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$scan_out getNet]
  set driver [$port_net getFirstOutput]
  set tie_net $port_net
  set buffer "NULL"
  if {$driver ne "NULL" && [string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} {
    set buffer [$driver getInst]
    set tie_net [[$buffer findITerm A] getNet]
  }
  set tie [$tie_net getFirstOutput]
  if {$tie ne "NULL"} {
    if {![string match sg13g2_tie* [[[$tie getInst] getMaster] getName]]} {
      utl::error FLW 934 "scan_out\[$chain\] is driven by [[$tie getInst] getName], not by a constant"
    }
    set tie_inst [$tie getInst]
    $tie disconnect
    odb::dbInst_destroy $tie_inst
  }
  # Gate scan_out with scan_en, so that the port is 0 in functional use
  # rather than following a flop that may hold no reset value
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
  set gated [odb::dbNet_create $block "scan_out_gated_$chain"]
  [$gate findITerm A] connect $input
  [$gate findITerm B] connect $scan_en_net
  [$gate findITerm X] connect $gated
  set pin [[lindex [$scan_out getBPins] 0] getBBox]
  $gate setLocation [$pin xMin] [expr {[$pin yMax] + $buffer_rise}]
  $gate setPlacementStatus PLACED
  $strip_cells addInst $gate
  # Drive the port through a buffer, as every other port is, adding one
  # where the RTL's constant left the port unbuffered
  if {$buffer eq "NULL"} {
    set buffer [odb::dbInst_create $block $port_buffer_master "scan_out_buffer_$chain"]
    set port_net [odb::dbNet_create $block "scan_out_port_$chain"]
    $scan_out disconnect
    $scan_out connect $port_net
    [$buffer findITerm X] connect $port_net
    $buffer setLocation [$pin xMin] [expr {[$pin yMax] + 2 * $buffer_rise}]
    $buffer setPlacementStatus PLACED
    $strip_cells addInst $buffer
  }
  [$buffer findITerm A] connect $gated
  if {$tie_net ne $input && [llength [$tie_net getITerms]] == 0 && [llength [$tie_net getBTerms]] == 0} {
    odb::dbNet_destroy $tie_net
  }
  puts "Scan: chain $chain, [llength $order] flops, last [[lindex $order end] getName]"
}

# Join the new buffers to the supply nets
global_connect
