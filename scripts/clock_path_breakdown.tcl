# Clock path breakdown

# Lists every stage of the clock path to one sink with its wire and cell
# delay, its position and its load. The sink is the latest register or
# macro clock pin of clk unless SINK names one. With REGIONS=1 the latest
# sink of each region of the floorplan and every SRAM clock pin follow.
# ODB=... SPEF=... openroad -no_splash -exit scripts/clock_path_breakdown.tcl

proc fail {message} {
  puts "FAIL  $message"
  puts "Clock path breakdown: FAIL"
  exit 1
}

set script_dir [file dirname [file normalize [info script]]]
if {[catch {source [file join $script_dir slow_corner.tcl]} message]} {
  fail $message
}
set dbu [$block getDbUnitsPerMicron]
set clock_name [expr {[info exists ::env(CLOCK)] ? $::env(CLOCK) : "clk"}]

# Find the latest rising clock path at a pin
proc rise_arrival {pin clock_name} {
  set vertex [lindex [$pin vertices] 0]
  set latest ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock] || $clock ne $clock_name} {
      continue
    }
    if {$latest eq "" || [$path arrival] > [$latest arrival]} {
      set latest $path
    }
  }
  $paths finish
  return $latest
}

# Collect every register and SRAM clock pin with its latest arrival
proc clock_sink_arrivals {clock_name} {
  set block [ord::get_db_block]
  set candidates [all_registers -clock_pins]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend candidates {*}[get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "lib_pin_name == A_CLK"]
    }
  }
  set sinks {}
  foreach pin $candidates {
    if {[string match sg13g2_*lgcp* [[[$pin instance] cell] name]]} {
      continue
    }
    set path [rise_arrival $pin $clock_name]
    if {$path ne ""} {
      lappend sinks [list $pin [$path arrival]]
    }
  }
  return $sinks
}

# Measure the farthest load of a net from its driver
proc net_reach {net} {
  set db_net [sta::sta_to_db_net $net]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set driver [$db_net getFirstOutput]
  if {$driver eq "NULL"} {
    return 0
  }
  lassign [$driver getAvgXY] found x0 y0
  set reach 0
  foreach iterm [$db_net getITerms] {
    lassign [$iterm getAvgXY] found x y
    set reach [expr {max($reach, abs($x - $x0) + abs($y - $y0))}]
  }
  return [expr {$reach / double($dbu)}]
}

# Print one line for each driver, with the wire before its input
# Each pin's arrival comes from the path itself, so the figures are the
# late, derated ones that the clock tree check uses.
proc print_breakdown {sink clock_name title} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set sink_path [rise_arrival $sink $clock_name]
  if {$sink_path eq ""} {
    fail "[get_full_name $sink] sees no rising edge of $clock_name"
  }
  set rows {}
  foreach pin [$sink_path pins] {
    lappend rows [list $pin [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise]]
  }
  if {![[lindex $rows 0 0] is_top_level_port]} {
    set rows [lreverse $rows]
  }
  puts [format "%s: clock path to %s, clock %s, parasitics from %s" $title [get_full_name $sink] $clock_name $::parasitics]
  puts ""
  puts [format "%-44s %-22s %8s %8s %8s %8s %8s %5s  %s" stage cell "wire ns" "cell ns" "at ns" "slew ns" "reach um" fanout "position um"]
  set previous 0.0
  set input_arrival ""
  set wire_total 0.0
  set cell_total 0.0
  foreach row $rows {
    lassign $row pin arrival slew
    set name [get_full_name $pin]
    if {[$pin is_top_level_port]} {
      puts [format "%-44s %-22s %8s %8s %8.3f %8.3f %8s %5s" $name port - - $arrival $slew - -]
      set previous $arrival
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      set input_arrival $arrival
      set wire [expr {$arrival - $previous}]
      set wire_total [expr {$wire_total + $wire}]
      if {$pin eq $sink} {
        set inst [$pin instance]
        set db_inst [sta::sta_to_db_inst $inst]
        lassign [$db_inst getLocation] x y
        puts [format "%-44s %-22s %8.3f %8s %8.3f %8.3f %8s %5s  (%.0f, %.0f)" $name [[$inst cell] name] \
          $wire - $arrival $slew - - [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      }
      continue
    }
    set inst [$pin instance]
    set db_inst [sta::sta_to_db_inst $inst]
    lassign [$db_inst getLocation] x y
    set cell_delay [expr {$arrival - $input_arrival}]
    set cell_total [expr {$cell_total + $cell_delay}]
    set wire [expr {$input_arrival - $previous}]
    set net [$pin net]
    puts [format "%-44s %-22s %8.3f %8.3f %8.3f %8.3f %8.0f %5d  (%.0f, %.0f)" [get_full_name $inst] [[$inst cell] name] \
      $wire $cell_delay $arrival $slew [net_reach $net] [llength [get_pins -of_objects $net -filter "direction == input"]] \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    set previous $arrival
  }
  puts ""
  puts [format "Clock path breakdown: %.3f ns at the sink, %.3f ns in wires, %.3f ns in cells, %d stages" \
    [lindex $rows end 1] $wire_total $cell_total [expr {([llength $rows] - 1) / 2}]]
  puts ""
}

# Find the latest sink
if {[info exists ::env(SINK)]} {
  set sink [get_pins -quiet $::env(SINK)]
  if {[llength $sink] != 1} {
    fail "no pin $::env(SINK)"
  }
  print_breakdown $sink $clock_name "named sink"
  exit 0
}
set sinks [lsort -real -decreasing -index 1 [clock_sink_arrivals $clock_name]]
if {[llength $sinks] == 0} {
  fail "no sink of $clock_name found"
}
print_breakdown [lindex $sinks 0 0] $clock_name "latest sink"
if {![info exists ::env(REGIONS)]} {
  exit 0
}

# Find the regions from the macros
# The channel lies between the delay-line rows, column 4 east of the
# delay-line banks.
set channel_south 0
set channel_north 1e12
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_2048x64_c2_bm_bist"} {
    continue
  }
  set box [$inst getBBox]
  lappend columns [list [$box xMin] [$box xMax]]
  if {[$inst getOrient] eq "MX"} {
    set channel_south [expr {max($channel_south, [$box yMax])}]
  } else {
    set channel_north [expr {min($channel_north, [$box yMin])}]
  }
}
set columns [lsort -integer -index 0 $columns]
set west_end [lindex $columns 0 1]
set east_start [lindex $columns end 0]
set column4 [lindex $columns end 1]
set regions [dict create "west end of the channel" {} "east end of the channel" {} "column 4" {}]
foreach entry $sinks {
  set pin [lindex $entry 0]
  set db_inst [sta::sta_to_db_inst [$pin instance]]
  if {[[$db_inst getMaster] isBlock]} {
    dict set regions "SRAM [$db_inst getName]" [list $entry]
    continue
  }
  lassign [$db_inst getLocation] x y
  if {$x > $column4} {
    dict lappend regions "column 4" $entry
  } elseif {$y > $channel_south && $y < $channel_north && $x < $west_end} {
    dict lappend regions "west end of the channel" $entry
  } elseif {$y > $channel_south && $y < $channel_north && $x > $east_start} {
    dict lappend regions "east end of the channel" $entry
  }
}

# Break down the latest sink of each region
dict for {region entries} $regions {
  if {[llength $entries] == 0} {
    fail "no $clock_name sink found in the $region"
  }
  print_breakdown [lindex [lsort -real -decreasing -index 1 $entries] 0 0] $clock_name $region
}
