# Hold repair plan

# Load the ECO result
# The plan is made in a session of its own, because the extraction
# rewrites the routed wires into a form that the detailed router rejects
# (DRT-1010).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source $::env(PROJECT_SDC)
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
source $::env(HOOK_DIR)/eco_common.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set setup_margin $::env(SETUP_SLACK_MARGIN)
set buffers {}

# Read the ECO's wires
read_extraction hold_start
report_figures "ECO result"
set existing {}
foreach inst [$block getInsts] {
  dict set existing [$inst getName] 1
}

# Size up the buffers on every path that misses setup
# These are the ECO plan's sizes, for the paths that a reroute after it
# left short.
set resize {}
set paths [find_timing_paths -path_delay max -slack_max 0.0 -group_path_count 1000 -endpoint_path_count 1]
foreach path_end $paths {
  foreach pin [[$path_end path] pins] {
    set inst [$pin instance]
    if {$inst eq "NULL" || $inst eq ""} {
      continue
    }
    set db_inst [sta::sta_to_db_inst $inst]
    if {$db_inst eq "NULL" || [$db_inst isDoNotTouch]} {
      continue
    }
    if {[regexp {^sg13g2_buf_(1|2|4)$} [[$db_inst getMaster] getName]]} {
      dict set resize [$db_inst getName] sg13g2_buf_8
    }
  }
}
puts "Setup: [llength $paths] endpoints under 0 ns, [dict size $resize] buffers to size up"

# Find the pins over the capacitance margin
# The margin is the ECO plan's, which leaves room for the reroute.
set_max_capacitance 0.285 [current_design]
sta::redirect_string_begin
report_check_types -max_capacitance -violators
set report [sta::redirect_string_end]
set cap_pins {}
foreach line [split $report "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string match "max *" $line] || [string match "Pin *" $line] || [string match "---*" $line]} {
    continue
  }
  if {![regexp {^(\S+)\s+([-0-9.e]+)\s+([-0-9.e]+)\s+([-0-9.e]+)\s+\(VIOLATED\)$} $line all pin limit value slack]} {
    error "Hold: unparsed line in the capacitance report: $line"
  }
  lappend cap_pins [list $pin $value]
}

# Move the far half of each net's loads to a new buffer
# The buffer stands at the centre of the far loads, or halfway to a single
# one. Clock nets and nets marked do not touch are left to sign-off. The
# last repeater of a stall enable line is marked but its output net is
# not, so that net is split and the repeater itself stays as it is.
set split_master sg13g2_buf_8
foreach entry $cap_pins {
  lassign $entry driver_name value
  set driver [get_pins -quiet $driver_name]
  if {[llength $driver] != 1} {
    puts "Capacitance: $driver_name $value pF, a port, left as it is"
    continue
  }
  set iterm [sta::sta_to_db_pin $driver]
  if {[llength [get_property $driver clocks]] > 0 || [[$iterm getNet] isDoNotTouch]} {
    puts "Capacitance: $driver_name $value pF, a clock net or held net, left as it is"
    continue
  }
  set loads [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction==input"]
  set choice [split_loads $driver capacitance]
  if {[llength $choice] == 0} {
    puts "Capacitance: $driver_name $value pF, no load to move"
    continue
  }
  lassign $choice kind x y far_names
  insert_buffer -buffer_cell $split_master -load_pins [get_pins $far_names] -location [list $x $y] \
    -buffer_name hold_split_ -net_name hold_split_
  puts [format "Capacitance: %s %s pF, %d of %d loads to a new %s at (%.1f, %.1f), setup %.3f ns" \
    $driver_name $value [llength $far_names] [llength $loads] $split_master $x $y [get_property $driver slack_max]]
  lappend buffers [list hold_split_ $split_master $x $y $far_names]
}

# Find the endpoints short of the hold margin
# The extraction reads as sign-off's, so the margin only covers the
# reroute of the changed nets.
set hold_margin 0.05
set endpoints [lmap path_end [find_timing_paths -path_delay min -slack_max $hold_margin \
  -group_path_count 100000 -endpoint_path_count 1] {get_full_name [$path_end pin]}]
set endpoints [lsort -unique $endpoints]
puts "Hold: [llength $endpoints] endpoints under $hold_margin ns"

# Put a delay cell in front of each endpoint
# Each candidate is tried in place, shortest first, and the first that
# meets the hold margin at both corners is kept, unless it takes the
# endpoint's setup slack under the repair margin. A cell marked do not
# touch is never given a new input net, because the resizer stops on
# that (RSZ-3006).
set delay_masters {sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set short 0
foreach name $endpoints {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    puts "Hold: $name is a port, left as it is"
    incr short
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {[[$iterm getInst] isDoNotTouch]} {
    puts "Hold: $name is on a held cell, left as it is"
    incr short
    continue
  }
  set before [get_property $pin slack_min]
  lassign [$iterm getAvgXY] ok x y
  set x [expr {$x / double($dbu)}]
  set y [expr {$y / double($dbu)}]
  set delay [insert_buffer -buffer_cell [lindex $delay_masters 0] -load_pins $pin -location [list $x $y] \
    -buffer_name hold_trial_ -net_name hold_trial_]
  set chosen ""
  foreach master $delay_masters {
    if {$master ne [lindex $delay_masters 0]} {
      replace_cell $delay $master
    }
    if {[get_property $pin slack_max] < $setup_margin} {
      break
    }
    set chosen $master
    if {[get_property $pin slack_min] >= $hold_margin} {
      break
    }
  }
  if {$chosen eq ""} {
    puts "Hold: $name [format %.3f $before] ns, no delay cell keeps $setup_margin ns of setup slack"
    incr short
    continue
  }
  replace_cell $delay $chosen
  set after [get_property $pin slack_min]
  if {$after < $hold_margin} {
    incr short
  }
  puts [format "Hold: %s %.3f ns, %s, hold %.3f ns, setup %.3f ns" \
    $name $before $chosen $after [get_property $pin slack_max]]
  lappend buffers [list hold_delay_ $chosen $x $y [list $name]]
}
# Split every net still over the transition margin
# The ECO's own reroute and the cells it sized up can leave a net a few
# hundredths of a nanosecond over the limit that the ECO plan met on the
# extraction before it (route-13: 23 pins up to 0.67 ns against 0.6 ns,
# two of them on the stall enable and the frame parameters). A sized
# cell's input net is routed again to its new pins, which on route-17
# took the input of u_short_history/wire13582 from 0.535 ns in the ECO
# plan's trial to 0.623 ns. Each such net gets a buffer in front of the
# loads beyond half the farthest one's distance, or a repeater halfway
# when that is every load (see split_loads), when its path keeps 0.3 ns
# of setup slack for one more stage. Otherwise its driver takes the next
# stronger size, which adds no stage.
# Clock nets, held nets, tie cells and ports are left to sign-off. The
# splits are planned after the delay cells, so that the hold search runs
# on the extracted wires alone, and a net that now feeds a delay cell on
# trial is left as it is, since that cell is named only when it is added.
set_max_transition 0.57 [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators
set report [sta::redirect_string_end]
set slew_drivers {}
foreach line [split $report "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string match "max *" $line] || [string match "Pin *" $line] || [string match "---*" $line]} {
    continue
  }
  if {![regexp {^(\S+)\s+([-0-9.e]+)\s+([-0-9.e]+)\s+([-0-9.e]+)\s+\(VIOLATED\)$} $line all pin limit value slack]} {
    error "Hold: unparsed line in the transition report: $line"
  }
  set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
  set driver ""
  if {$net ne ""} {
    foreach candidate [get_pins -quiet -of_objects $net] {
      if {[$candidate is_driver]} {
        set driver $candidate
      }
    }
  }
  if {$driver eq ""} {
    puts "Slew: $pin $value ns, driven by a port, left as it is"
    continue
  }
  set driver_name [get_full_name $driver]
  if {![dict exists $slew_drivers $driver_name] || [dict get $slew_drivers $driver_name] < $value} {
    dict set slew_drivers $driver_name $value
  }
}
foreach driver_name [dict keys $slew_drivers] {
  set value [dict get $slew_drivers $driver_name]
  set driver [get_pins $driver_name]
  set iterm [sta::sta_to_db_pin $driver]
  set master [[[$iterm getInst] getMaster] getName]
  if {[llength [get_property $driver clocks]] > 0 || [[$iterm getNet] isDoNotTouch] || [string match sg13g2_tie* $master]} {
    puts "Slew: $driver_name $value ns, a clock net, held net or tie cell, left as it is"
    continue
  }
  set setup [get_property $driver slack_max]
  if {$setup < 0.3} {
    set bigger [stronger_master $master]
    if {[[$iterm getInst] isDoNotTouch] || ![dict exists $existing [[$iterm getInst] getName]]} {
      set bigger ""
    }
    if {$bigger eq ""} {
      puts [format "Slew: %s %s ns, setup %.3f ns, too little for one more stage and no size to take, left as it is" \
        $driver_name $value $setup]
      continue
    }
    dict set resize [[$iterm getInst] getName] $bigger
    puts [format "Slew: %s %s ns, setup %.3f ns, too little for one more stage, sized from %s to %s" \
      $driver_name $value $setup $master $bigger]
    continue
  }
  set loads [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction==input"]
  set choice [split_loads $driver slew]
  if {[llength $choice] == 0} {
    puts "Slew: $driver_name $value ns, no load to move"
    continue
  }
  lassign $choice kind x y far_names
  if {[lsearch -glob $far_names *hold_trial_*] >= 0} {
    puts "Slew: $driver_name $value ns, feeds a delay cell on trial, left as it is"
    continue
  }
  insert_buffer -buffer_cell $split_master -load_pins [get_pins $far_names] -location [list $x $y] \
    -buffer_name hold_slew_ -net_name hold_slew_
  puts [format "Slew: %s %s ns, %d of %d loads to a new %s %s at (%.1f, %.1f), setup %.3f ns" \
    $driver_name $value [llength $far_names] [llength $loads] $split_master $kind $x $y $setup]
  lappend buffers [list hold_slew_ $split_master $x $y $far_names]
}
puts "Slew: [dict size $slew_drivers] nets over 0.57 ns after the ECO"

# Carry the required times back through every level
# Each slack query above carries them back only as far as its own pin's
# level. An endpoint without a timing check at a lower level keeps a
# required time of zero once its arrivals change. On route-14 the antenna
# diode pin ANTENNA_184/A on the split net of u_apb_regs/wire13852/X read
# -12.650 ns in the worst setup slack and TNS below.
sta::find_requireds
report_figures "Planned cells before routing"

# Write the plan
set plan $::env(RESULTS_DIR)/5_7_hold_plan.tcl
set channel [open $plan w]
puts $channel "# Generated by flow/hold_plan.tcl from the extraction of the ECO result"
puts $channel [list set hold_buffers $buffers]
puts $channel [list set hold_resize $resize]
puts $channel [list set hold_changes [expr {[llength $buffers] + [dict size $resize]}]]
close $channel
puts "Plan: [llength $buffers] cells to add, [dict size $resize] to resize, $short endpoints left short of $hold_margin ns,\
  written to $plan"
