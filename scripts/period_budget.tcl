# Period budget of the failing paths

# Run on a routed database with sign-off's slow parasitics and an SDC at
# the period to budget:
# ODB=... SPEF=... SDC=... openroad -no_splash -exit scripts/period_budget.tcl

proc fail {message} {
  puts "FAIL  $message"
  puts "Period budget: FAIL"
  exit 1
}

set script_dir [file dirname [file normalize [info script]]]
if {[catch {source [file join $script_dir slow_corner.tcl]} message]} {
  fail $message
}
set clock [get_clocks clk]
if {$clock eq ""} {
  fail "the constraints define no clock clk"
}
set period [get_property $clock period]
puts [format "Period budget: clk at %.3f ns" $period]

# Name the unit of a pin
# Cells of the flat layout keep their unit's instance as the first part of
# their name. Repair and clock cells without one are named by their kind.
proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[regexp {^(u_[A-Za-z0-9_]+)/} $name -> unit]} {
    return $unit
  }
  if {[string first / $name] < 0} {
    return port
  }
  return other
}

# Split one path into its budget
# Delays ending on an input pin are wire delays and the rest cell delays.
# Every delay carries the 5% late derate, and the capture clock the 5%
# early one: their share is given apart.
proc budget {path_end} {
  global period
  set points [get_property $path_end points]
  if {[llength $points] < 2} {
    fail "a path of fewer than two points"
  }
  set launch_clock 0.0
  set start [get_property $path_end startpoint]
  if {![get_property $start is_port]} {
    set clock_pin [get_pins -quiet -of_objects [$start instance] -filter "lib_pin_name == CLK || lib_pin_name == A_CLK"]
    if {[llength $clock_pin] != 1} {
      fail "no single clock pin at the start [get_full_name $start]"
    }
    set clock_path [sta::vertex_worst_arrival_path_rf [lindex [[lindex $clock_pin 0] vertices] 0] rise max]
    set launch_clock [sta::time_sta_ui [$clock_path arrival]]
  }
  set previous [get_property [lindex $points 0] arrival]
  set start_cell [expr {$previous - $launch_clock}]
  set cells 0.0
  set wires 0.0
  foreach point [lrange $points 1 end] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set step [expr {$arrival - $previous}]
    if {[get_property $pin direction] eq "input"} {
      set wires [expr {$wires + $step}]
    } else {
      set cells [expr {$cells + $step}]
    }
    set previous $arrival
  }
  set required [sta::time_sta_ui [$path_end data_required_time]]
  set capture_clock [sta::time_sta_ui [$path_end target_clk_delay]]
  set setup [sta::time_sta_ui [$path_end margin]]
  set cycles [expr {round(($required - $capture_clock + $setup + 0.35) / $period)}]
  set rest [expr {$required - ($cycles * $period + $capture_clock - 0.35 - $setup)}]
  set derate [expr {($launch_clock + $start_cell + $cells + $wires) * 0.05 / 1.05 + $capture_clock * 0.05 / 0.95}]
  return [list $cycles $launch_clock $start_cell $cells $wires $capture_clock $setup $rest $derate [get_property $path_end slack]]
}

proc report_budget {label path_end} {
  lassign [budget $path_end] cycles launch start cells wires capture setup rest derate slack
  puts [format "Period budget: %-44s %d %6.3f %6.3f %6.3f %6.3f %6.3f %6.3f 0.350 %6.3f %6.3f %7.3f" \
    $label $cycles $launch $start $cells $wires $capture $setup $rest $derate $slack]
  puts [format "Period budget:   from %s" [get_full_name [get_property $path_end startpoint]]]
  puts [format "Period budget:   to   %s" [get_full_name [get_property $path_end endpoint]]]
}

puts "Period budget: columns are cycles, launch clock, start cell, cells, wires, capture clock, setup, CRPR, uncertainty, derate share, slack (ns)"

# Group the failing endpoints by start and end unit
# SLACK_MAX takes in endpoints up to that slack (ns), to compare a layout
# that meets the period with the groups of one that did not.
set slack_max [expr {[info exists ::env(SLACK_MAX)] ? $::env(SLACK_MAX) : 0.0}]
set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $slack_max]
set groups {}
foreach path_end $ends {
  set key "[unit_of [get_property $path_end startpoint]] -> [unit_of [get_property $path_end endpoint]]"
  dict lappend groups $key $path_end
}
puts "Period budget: [llength $ends] endpoints below $slack_max ns in [dict size $groups] groups"
foreach key [dict keys $groups] {
  set worst ""
  set total 0.0
  foreach path_end [dict get $groups $key] {
    set slack [get_property $path_end slack]
    set total [expr {$total + $slack}]
    if {$worst eq "" || $slack < [get_property $worst slack]} {
      set worst $path_end
    }
  }
  puts [format "Period budget: group %s, %d endpoints, total %.3f ns" $key [llength [dict get $groups $key]] $total]
  report_budget $key $worst
}

# Budget the named paths, failing or not
# The stall enable starts at the advance registers of the output stage,
# the broadcast at the frame parameter set, and the read at the delay
# line's macros.
set named [list \
  "stall enable" [get_pins -quiet -filter "direction == output" -of_objects [get_cells -quiet u_out_stage/advance*]] \
  "frame parameters" [get_pins -quiet -filter "direction == output" -of_objects [get_cells -quiet -regexp {u_frame_params/frame_(black|ratio|sat|motion|noise).*}]] \
  "delay-line read" [get_cells -quiet -filter "ref_name == RM_IHPSG13_1P_2048x64_c2_bm_bist" *]]
foreach {label from} $named {
  if {[llength $from] == 0} {
    fail "no start found for the $label"
  }
  set path_end [lindex [find_timing_paths -path_delay max -from $from -group_path_count 1] 0]
  if {$path_end eq ""} {
    fail "no timed path from the $label"
  }
  report_budget $label $path_end
}
puts "Period budget: PASS"
