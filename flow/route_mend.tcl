# Mend the routing after the held ECO and hold routings
# The clock tree's inner wires are held in the ECO and hold stages'
# detailed routings as copies of their segments and vias, and the copies
# miss the small patches that the router adds to a wire to meet the
# minimum area rule. New wires were therefore routed over some of those
# patches (eco-4: 11 shorts and 24 spacing or short faults, all at clock
# wires). This session loads the result afresh, with no net held, lets
# the router mend every fault, and stops on any fault left. It reports
# the held nets whose wires the mending changed.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source $::env(HOOK_DIR)/eco_common.tcl
set block [ord::get_db_block]

proc wire_summary {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set summary {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT \
        $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      lappend summary "$op [$decoder getPoint]"
    } else {
      lappend summary $op
    }
  }
  return $summary
}
set before {}
foreach net [$block getNets] {
  if {[held_net $net] && [$net getWire] ne "NULL"} {
    dict set before [$net getName] [wire_summary [$net getWire]]
  }
}

remove_fillers
clear_pin_access
set report $::env(REPORTS_DIR)/route_mend_drc.rpt
file delete $report
detailed_route -output_drc $report -verbose 1
set faults [count_route_faults $report]
if {$faults > 0} {
  error "Mend: $faults router faults left (see $report)"
}

set changed {}
dict for {name summary} $before {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL" || [wire_summary $wire] ne $summary} {
    lappend changed $name
  }
}
puts "Mend: no router fault left; [llength $changed] of [dict size $before] held nets changed: $changed"

# Stop on any net left without wires
foreach net [$block getNets] {
  set terms [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {![$net isSpecial] && $terms >= 2 && [$net getWire] eq "NULL"} {
    error "Mend: [$net getName] has no wires"
  }
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(MEND_ODB)

# Report the mended wires' transitions
source $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
read_extraction mend_routed
report_transition_aim "Mend routed"

# Report each corner's worst slack
foreach scene [sta::scenes] {
  foreach delay {max min} {
    set slack [lmap path_end [find_timing_paths -path_delay $delay -scenes $scene -sort_by_slack] {
      sta::time_sta_ui [$path_end slack]
    }]
    puts [format "Worst %s slack at %s: %.3f ns" $delay $scene [lindex $slack 0]]
  }
}

# Find the largest load on a switching cell output
# Tie cell nets never switch and carry no limit.
set largest 0.0
set largest_pin ""
foreach net [get_nets -hierarchical *] {
  foreach pin [get_pins -quiet -of_objects $net] {
    if {![$pin is_driver] || [$pin is_top_level_port] || [sta::pin_sim_logic_value $pin] in {0 1}} {
      continue
    }
    foreach scene [sta::scenes] {
      set load [sta::capacitance_sta_ui [$net capacitance $scene max]]
      if {$load > $largest} {
        set largest $load
        set largest_pin [get_full_name $pin]
      }
    }
  }
}
puts [format "Largest load: %s %.4f pF" $largest_pin $largest]

# Count the drivers whose loads the extraction misses
sta::redirect_string_begin
report_parasitic_annotation
set report [sta::redirect_string_end]
set counts [regexp -all -inline {Found (\d+) partially unannotated drivers} $report]
if {[llength $counts] == 0} {
  error "Mend: unreadable parasitic annotation report"
}
set partial [tcl::mathop::+ {*}[lmap {all count} $counts {set count}]]

# List the misses and the pins over the transition aim
# A setup or hold miss, a pin over its capacitance limit or a driver with
# unannotated loads is a miss of the stage, and the pins over 0.6 ns miss
# the flow's transition aim. Each line names the pin and its figure.
proc limit_lines {check kind unit} {
  sta::redirect_string_begin
  report_check_types -$check -violators -digits 4
  set report [sta::redirect_string_end]
  set lines {}
  foreach line [split $report "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "max *" $line] || [string match "Pin *" $line] || [string match "---*" $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+([-0-9.e]+)\s+([-0-9.e]+)\s+([-0-9.e]+)\s+\(VIOLATED\)$} $line all pin limit value slack]} {
      error "Mend: unparsed line in the $check report: $line"
    }
    lappend lines "$kind $pin $value $unit, limit $limit $unit"
  }
  return $lines
}
set misses {}
foreach delay {max min} kind {setup hold} {
  foreach path_end [find_timing_paths -path_delay $delay -slack_max 0.0 -group_path_count 100000 -endpoint_path_count 1] {
    lappend misses [format "%s %s %.3f ns" $kind [get_full_name [$path_end pin]] [sta::time_sta_ui [$path_end slack]]]
  }
}
lappend misses {*}[limit_lines max_capacitance capacitance pF]
if {$partial > 0} {
  lappend misses "annotation $partial drivers with partly annotated loads"
}
set aims [limit_lines max_slew transition ns]
set file $::env(REPORTS_DIR)/hold_misses.rpt
set channel [open $file w]
puts $channel "# Generated by flow/route_mend.tcl from the extraction of the mended hold result"
foreach line [concat $misses $aims] {
  puts $channel $line
}
close $channel
puts "Mend routed: [llength $misses] misses and [llength $aims] pins over the transition aim, listed in $file"
