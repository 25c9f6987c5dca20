# Repair plan from the extracted lines

# The read data lines and the reroute around them leave a few paths and
# nets that only the extracted wires show: long repeater chains of
# sg13g2_buf_2 on the history banks' enables, data inputs whose nets were
# lengthened, and repair buffers whose nets carry more than the 0.3 pF
# design limit. The extraction rewrites the routed wires into its own
# segment order, which the detailed router then rejects as non-orthogonal
# (DRT-1010), so the repairs are chosen here in a session of their own
# and written to a file that flow/eco_repair.tcl applies.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_lines.odb 5_route.sdc
source $::env(PROJECT_SDC)
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
source $::env(HOOK_DIR)/eco_common.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {int(($::env(MACRO_HALO) + 2) * $dbu)}]

# Read the extracted lines
read_extraction eco_lines
report_figures "Read data lines"

# Tighten the limits a little
# The search leaves room for the wires that the repair itself reroutes.
# The setup margin is the flow's repair margin: with 0.1 ns, route-13
# left the short-history enable at +0.022 ns after the ECO, and the hold
# stage's reroute of 48 nets nearby took 0.038 ns of that in a trial.
set setup_margin $::env(SETUP_SLACK_MARGIN)
set_max_capacitance 0.285 [current_design]
set_max_transition 0.57 [current_design]

# Size up the buffers on every path short of the margin
set resize {}
set paths [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 1000 -endpoint_path_count 1]
foreach path_end $paths {
  foreach pin [[$path_end path] pins] {
    set inst [$pin instance]
    if {$inst eq "NULL" || $inst eq ""} {
      continue
    }
    set db_inst [sta::sta_to_db_inst $inst]
    if {$db_inst eq "NULL"} {
      continue
    }
    set name [$db_inst getName]
    set master [get_property $inst ref_name]
    if {[regexp {^sg13g2_buf_(1|2|4)$} $master]} {
      dict set resize $name sg13g2_buf_8
    }
  }
}
puts "Setup: [llength $paths] endpoints under $setup_margin ns, [dict size $resize] buffers to size up"

# Parse the violators of one limit
# Every line of the report is either a pin with its figures, a header or
# blank; anything else stops the stage, since a missed line would hide a
# violation.
proc limit_violators {check} {
  sta::redirect_string_begin
  set failed [catch {report_check_types -$check -violators} message]
  set report [sta::redirect_string_end]
  if {$failed} {
    error "ECO: report_check_types -$check: $message"
  }
  set pins {}
  foreach line [split $report "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "max *" $line] || [string match "Pin *" $line] || [string match "---*" $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+([-0-9.e]+)\s+([-0-9.e]+)\s+([-0-9.e]+)\s+\(VIOLATED\)$} $line all pin limit value slack]} {
      error "ECO: unparsed line in the $check report: $line"
    }
    lappend pins [list $pin $limit $value]
  }
  return $pins
}

# Find the driver of a pin's net
proc net_driver {pin_name} {
  set pin [get_pins $pin_name]
  set net [get_nets -of_objects $pin]
  foreach candidate [get_pins -of_objects $net] {
    if {[$candidate is_driver]} {
      return $candidate
    }
  }
  return ""
}

# Size up the driver of every net over the slew limit
# A driver with no stronger size, or one whose net is more than half as
# slow again as the limit, gets a buffer in front of its far loads,
# unless its path has too little slack for one more stage. Tie cells are
# left as they are, since their nets never switch.
#
# A sized-up cell loads its own input net more: on route-13 the inverter
# u_normalize/_09123_ went from sg13g2_inv_1 to sg13g2_inv_8 for its
# output, and the net in front of it came out at 0.67 ns. So every size
# chosen is tried in place on the extracted wires, and the violators are
# read again, for up to four rounds, until a round names no new driver.
# A driver that is still over the limit at its new size gets a buffer
# in front of its far loads as well. A split's buffer is not tried,
# since its wires do not exist yet.
set split {}
set tried {}
set decided {}
for {set round 1} {$round <= 4} {incr round} {
  foreach name [dict keys $resize] {
    if {[dict exists $tried $name]} {
      continue
    }
    dict set tried $name 1
    set inst [$block findInst $name]
    if {$inst ne "NULL" && ![$inst isDoNotTouch]} {
      $inst swapMaster [[ord::get_db] findMaster [dict get $resize $name]]
    }
  }
  set named 0
  set slew_pins [limit_violators max_slew]
  foreach entry $slew_pins {
    lassign $entry pin_name limit value
    set driver [net_driver $pin_name]
    if {$driver eq ""} {
      continue
    }
    set inst [$driver instance]
    set db_inst [sta::sta_to_db_inst $inst]
    if {$db_inst eq "NULL"} {
      if {$round == 1} {
        puts "Slew: $pin_name $value ns (limit $limit), driven by a port, left as it is"
      }
      continue
    }
    set name [$db_inst getName]
    set master [get_property $inst ref_name]
    if {[dict exists $split [get_full_name $driver]]} {
      continue
    }
    if {[dict exists $decided $name] && ![dict exists $resize $name]} {
      continue
    }
    dict set decided $name 1
    if {[dict exists $resize $name]} {
      if {[dict exists $tried $name] && ![$db_inst isDoNotTouch] && ![string match sg13g2_tie* $master]
          && [get_property $driver slack_max] >= 0.3} {
        puts "Slew: round $round, $pin_name $value ns (limit $limit) at the new size $master, the far loads of $name to be buffered"
        dict set split [get_full_name $driver] slew
        incr named
      }
      continue
    }
    incr named
    set bigger [stronger_master $master]
    if {[string match sg13g2_tie* $master]} {
      puts "Slew: $pin_name $value ns (limit $limit), a tie cell $name, left as it is"
    } elseif {$bigger ne "" && $value < 1.5 * $limit} {
      puts "Slew: $pin_name $value ns (limit $limit), $name sized from $master to $bigger"
      dict set resize $name $bigger
    } elseif {$bigger ne "" && [get_property $driver slack_max] >= 0.3} {
      puts "Slew: $pin_name $value ns (limit $limit), $name sized from $master to $bigger and its far loads to be buffered"
      dict set resize $name $bigger
      dict set split [get_full_name $driver] slew
    } elseif {$bigger ne ""} {
      puts "Slew: $pin_name $value ns (limit $limit), $name sized from $master to $bigger, slack [get_property $driver slack_max] ns"
      dict set resize $name $bigger
    } elseif {[get_property $driver slack_max] < 0.3} {
      puts "Slew: $pin_name $value ns (limit $limit), $name ($master) left as it is, slack [get_property $driver slack_max] ns"
    } else {
      puts "Slew: $pin_name $value ns (limit $limit), the far loads of $name ($master) to be buffered"
      dict set split [get_full_name $driver] slew
    }
  }
  puts "Slew: round $round, [llength $slew_pins] pins over the limit, $named drivers named"
  if {$named == 0} {
    break
  }
}

# Report setup with every size in place
set worst [lindex [find_timing_paths -path_delay max -sort_by_slack] 0]
puts [format "Setup: worst slack %.3f ns with the sizes in place, at %s" [$worst slack] [get_full_name [$worst pin]]]

# List what the trial leaves over the limit
# A net to be split still reads over it, because its buffer is not tried.
foreach entry $slew_pins {
  lassign $entry pin_name limit value
  set driver [net_driver $pin_name]
  if {$driver eq ""} {
    set state "a port"
  } elseif {[dict exists $split [get_full_name $driver]]} {
    set state "to be split"
  } else {
    set state [format "driver %s %s, slack %.3f ns" [get_full_name [$driver instance]] \
      [get_property [$driver instance] ref_name] [get_property $driver slack_max]]
  }
  puts "Slew left: $pin_name $value ns, $state"
}

# Split every net over the capacitance limit
# Clock nets are left as they are. The tree's cells are held against any
# change once the tree is built, and its upper nets were sized with the
# read data lines' coupling in mind, so a clock net over its limit is a
# fault of the tree that sign-off reports.
set cap_pins [limit_violators max_capacitance]
foreach entry $cap_pins {
  lassign $entry pin_name limit value
  set driver [get_pins $pin_name]
  if {[llength [get_property $driver clocks]] > 0} {
    puts "Capacitance: $pin_name $value (limit $limit), a clock net, left as it is"
    continue
  }
  puts "Capacitance: $pin_name $value (limit $limit)"
  dict set split $pin_name capacitance
}

# Split every SRAM read net over its margin
# The timer checks an instance pin against its Liberty limit alone and
# ignores set_pin_capacitance_limit, so the read pins are measured here.
# Sign-off must see 57.6 fF or less, a tenth under the 64 fF table end.
# The repair's reroute of neighbouring nets added up to 4.5 fF to a read
# net on route-7, so the split starts at 52 fF.
set read_limit 0.052
foreach entry [read_pin_loads] {
  lassign $entry pin_name load
  if {$load <= $read_limit} {
    break
  }
  puts "Read pin: $pin_name [format %.4f $load] pF (limit $read_limit)"
  dict set split $pin_name capacitance
}

# Place the buffer of each split net
# An SRAM read pin gets its buffer just outside the halo in front of the
# pin, driving every load. Any other driver keeps its nearer loads, and
# the half of the loads farthest from it moves to a new sg13g2_buf_8 at
# their centre, or halfway to a single load. A net split for its slew
# moves the loads beyond half the farthest one's distance instead, and
# when that is every load, the buffer stands halfway (see split_loads).
set buffers {}
foreach driver_name [dict keys $split] {
  set driver [get_pins $driver_name]
  set iterm [sta::sta_to_db_pin $driver]
  lassign [$iterm getAvgXY] ok x0 y0
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
      set y0 [expr {[$box yMin] - $halo}]
    } else {
      set y0 [expr {[$box yMax] + $halo}]
    }
    lappend buffers [list $driver_name [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] {}]
    continue
  }
  set choice [split_loads $driver [dict get $split $driver_name]]
  if {[llength $choice] == 0} {
    continue
  }
  lassign $choice kind x y far_pins
  lappend buffers [list $driver_name $x $y $far_pins]
}

# Leave the held clock tree cells out
# A path's pins run back through its launch clock's buffers, and a clock
# net can show up among the slew violators. Those buffers are marked do
# not touch once the tree is built, and swapMaster stops on them.
foreach name [dict keys $resize] {
  if {[[$block findInst $name] isDoNotTouch]} {
    puts "Resize: $name is a held clock tree cell, left as it is"
    dict unset resize $name
  }
}
set kept {}
foreach entry $buffers {
  set pin [get_pins -quiet [lindex $entry 0]]
  set driver [expr {[llength $pin] == 1 ? [sta::sta_to_db_pin $pin] : "NULL"}]
  if {$driver ne "NULL" && [[$driver getInst] isDoNotTouch]} {
    puts "Split: [lindex $entry 0] drives a clock net of the held tree, left as it is"
    continue
  }
  lappend kept $entry
}
set buffers $kept

# Write the plan
set plan $::env(RESULTS_DIR)/5_5_eco_plan.tcl
set channel [open $plan w]
puts $channel "# Generated by flow/eco_plan.tcl from the extraction of the read data lines"
puts $channel [list set eco_resize $resize]
puts $channel [list set eco_buffers $buffers]
close $channel
puts "Plan: [dict size $resize] cells to resize, [llength $buffers] buffers to add, written to $plan"
