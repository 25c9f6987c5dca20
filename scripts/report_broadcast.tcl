# Stall and broadcast net report

# Run at any stage from placement on:
# ODB=build/flow/placed.odb openroad -no_splash -exit scripts/report_broadcast.tcl

proc fail {message} {
  puts "FAIL  $message"
  puts "Broadcast report: FAIL"
  exit 1
}

set script_dir [file dirname [file normalize [info script]]]
if {[catch {source [file join $script_dir slow_corner.tcl]} message]} {
  fail $message
}

proc repeater {inst} {
  global repeater_cells
  set cell [get_property $inst ref_name]
  if {![info exists repeater_cells($cell)]} {
    set lib_cell [lindex [get_lib_cells -quiet $cell] 0]
    set repeater_cells($cell) [expr {$lib_cell ne "" && ([$lib_cell is_buffer] || [$lib_cell is_inverter])}]
  }
  return $repeater_cells($cell)
}

proc pin_of {inst direction {name *}} {
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin direction] eq $direction && [string match $name [get_property $pin lib_pin_name]]} {
      return $pin
    }
  }
  return ""
}

# Follow a net back through repeaters to the cell that drives it
proc source_cell {pin} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      return ""
    }
    set driver ""
    foreach candidate [get_pins -quiet -of_objects $net] {
      if {[get_property $candidate direction] eq "output"} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver instance]
    if {![repeater $inst]} {
      return [get_full_name $inst]
    }
    set pin [pin_of $inst input]
  }
  return ""
}

# Gather the nets behind the roots through buffers and inverters
proc broadcast_group {roots} {
  set nets {}
  set queue $roots
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set name [get_full_name $net]
    if {[dict exists $nets $name]} {
      continue
    }
    dict set nets $name $net
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      set inst [$pin instance]
      if {[repeater $inst]} {
        set output [pin_of $inst output]
        set next [expr {$output eq "" ? "" : [get_nets -quiet -of_objects $output]}]
        if {$next ne ""} {
          lappend queue $next
        }
      }
    }
  }
  return $nets
}

# Find the stall enable
# It leaves the output stage as one register for each region of its
# loads (u_out_stage/advance_copy_q), and every copy is one root.
set groups {}
set advance_roots {}
foreach inst [get_cells -quiet u_out_stage/advance*] {
  set output [pin_of $inst output]
  if {$output ne ""} {
    lappend advance_roots [get_nets -of_objects $output]
    puts "Broadcast: stall enable register [get_full_name $inst]"
  }
}
if {[llength $advance_roots] == 0} {
  fail "no stall enable register u_out_stage/advance* found"
}
dict set groups "stall enable" $advance_roots

# Find the frame parameter registers and their outputs
# The registers are the ones named u_frame_params/frame_* whose clock comes
# from the frame gate. Synthesis names their output nets after the module
# ports (frame_ratio[3]) or gives them internal names, so they are found
# through the register, not by net name.
set frame_roots {}
set frame_registers 0
set left_out {}
foreach inst [get_cells -quiet u_frame_params/frame_*] {
  set clock_pin [pin_of $inst input CLK]
  if {$clock_pin eq ""} {
    continue
  }
  if {![string match u_frame_params/u_gate_frame/* [source_cell $clock_pin]]} {
    lappend left_out [get_full_name $inst]
    continue
  }
  incr frame_registers
  set output [pin_of $inst output]
  set net [expr {$output eq "" ? "" : [get_nets -quiet -of_objects $output]}]
  if {$net eq ""} {
    fail "frame parameter register [get_full_name $inst] drives no net"
  }
  lappend frame_roots $net
}
if {$frame_registers == 0} {
  fail "no frame parameter register (u_frame_params/frame_* behind u_frame_params/u_gate_frame) found"
}
puts "Broadcast: $frame_registers frame parameter registers, [llength $left_out] other u_frame_params/frame_* registers left out ([join [lrange $left_out 0 2] {, }])"
dict set groups "frame parameters" $frame_roots

# Measure each group
set rows {}
dict for {group roots} $groups {
  set nets [broadcast_group $roots]
  set repeaters 0
  set loads 0
  set end_loads 0
  set worst_slew -1.0
  set worst_slew_pin ""
  dict for {name net} $nets {
    foreach pin [get_pins -quiet -of_objects $net] {
      set slew [get_property $pin slew_max]
      if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_slew_pin [get_full_name $pin]
      }
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      incr loads
      if {[repeater [$pin instance]]} {
        incr repeaters
      } else {
        incr end_loads
      }
    }
    foreach port [get_ports -quiet -of_objects $net] {
      if {[get_property $port direction] eq "output"} {
        incr loads
        incr end_loads
      }
    }
  }

  # Find the worst setup path through the roots
  # Every path through a repeater's net also passes its root net.
  set worst_slack ""
  set worst_path "no constrained path"
  set worst_end ""
  foreach path_end [find_timing_paths -through $roots -path_delay max -group_path_count 1] {
    set slack [get_property $path_end slack]
    if {$worst_slack eq "" || $slack < $worst_slack} {
      set worst_slack $slack
      set worst_end $path_end
      set worst_path "[get_full_name [get_property $path_end startpoint]] to [get_full_name [get_property $path_end endpoint]]"
    }
  }
  if {$worst_end eq ""} {
    fail "$group has no constrained path"
  }
  # Place the endpoint, a cell pin or a port
  set endpoint [get_property $worst_end endpoint]
  set endpoint_inst [sta::sta_to_db_inst [$endpoint instance]]
  if {$endpoint_inst ne "NULL"} {
    lassign [$endpoint_inst getLocation] end_x end_y
  } else {
    set bterm [$block findBTerm [get_full_name $endpoint]]
    if {$bterm eq "NULL"} {
      fail "$group ends at [get_full_name $endpoint], which is neither a cell pin nor a port"
    }
    set box [$bterm getBBox]
    set end_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set end_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  puts [format "Broadcast: %s has %d nets from %d roots, worst path %s, endpoint at (%.0f, %.0f) um" \
    $group [dict size $nets] [llength $roots] $worst_path [expr {$end_x / double([$block getDbUnitsPerMicron])}] \
    [expr {$end_y / double([$block getDbUnitsPerMicron])}]]
  puts "Broadcast: worst path of the $group"
  report_checks -through $roots -path_delay max -fields {cap slew fanout} -digits 3
  lappend rows [list $group [llength $roots] [dict size $nets] $repeaters $loads $end_loads $worst_slack $worst_slew $worst_slew_pin]
}

# Print the table
puts ""
puts [format "%-17s %6s %6s %9s %6s %9s %10s %8s  %s" group roots nets repeaters loads "end loads" "slack ns" "slew ns" "worst slew at"]
set summary {}
foreach row $rows {
  lassign $row group roots nets repeaters loads end_loads slack slew pin
  set slack_text [expr {$slack eq "" ? "-" : [format %.3f $slack]}]
  puts [format "%-17s %6d %6d %9d %6d %9d %10s %8.3f  %s" $group $roots $nets $repeaters $loads $end_loads $slack_text $slew $pin]
  lappend summary "$group $nets nets, $loads loads, slack $slack_text ns, slew [format %.3f $slew] ns"
}
puts ""

# Check that no timing exception names these paths
# The constraints hold no exception on a stall or parameter net, so every
# figure above is a plain single-cycle check.
set exceptions 0
set stream [open $sdc_file]
foreach line [split [read $stream] "\n"] {
  if {[regexp {^\s*(set_false_path|set_multicycle_path|set_max_delay|set_min_delay|set_disable_timing|set_case_analysis)\M} $line]
      && [regexp {advance|frame_|u_frame_params} $line]} {
    puts "FAIL  exception on a broadcast path: [string trim $line]"
    incr exceptions
  }
}
close $stream
puts "Broadcast: [file tail $sdc_file] holds $exceptions exceptions on these paths"

# Judge against zero slack and the flow's 0.6 ns transition limit
set misses $exceptions
foreach row $rows {
  lassign $row group roots nets repeaters loads end_loads slack slew pin
  if {$slack eq "" || $slack < 0.0} {
    puts "FAIL  $group misses setup: slack $slack ns"
    incr misses
  }
  if {$slew > 0.6} {
    puts "FAIL  $group transition [format %.3f $slew] ns at $pin is over 0.6 ns"
    incr misses
  }
}
if {$misses} {
  puts "Broadcast report: FAIL, $misses misses ([join $summary {; }]; parasitics from $parasitics)"
  exit 1
}
puts "Broadcast report: PASS ([join $summary {; }]; parasitics from $parasitics)"
