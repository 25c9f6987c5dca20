# Hold repair on the ECO result

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source $::env(PROJECT_SDC)
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
source $::env(HOOK_DIR)/eco_common.tcl
source $::env(RESULTS_DIR)/5_7_hold_plan.tcl
set block [ord::get_db_block]

# Take out the fill cells and load the global routes
remove_fillers
read_database_guides 5_8_hold_start 5_6_eco_start
estimate_parasitics -placement
start_change

# Add the planned cells
# The new nets are named apart from the new cells, because a net that
# shares an instance's name has its internal SPEF nodes read as that
# instance's pins, which leaves its loads unannotated.
set existing {}
foreach inst [$block getInsts] {
  dict set existing [$inst getName] 1
}
foreach entry $hold_buffers {
  lassign $entry base master x y load_names
  set loads {}
  foreach name $load_names {
    set load [get_pins $name]
    if {[llength $load] != 1} {
      error "Hold: load pin $name matches [llength $load] pins"
    }
    lappend loads $load
  }
  insert_buffer -buffer_cell $master -load_pins $loads -location [list $x $y] -buffer_name $base -net_name ${base}net_
}
global_connect

# Size up the gates whose antenna faults diodes cannot clear
source $::env(HOOK_DIR)/antenna_sizing.tcl
set antenna_resized [size_antenna_gates $::env(REPORTS_DIR)/hold_antennas.log]
global_connect

# Legalize the new and resized cells alone
# Every other cell is held where it stands, so that no routed net but
# the changed ones moves.
set added {}
set held {}
foreach inst [$block getInsts] {
  if {![dict exists $existing [$inst getName]]} {
    lappend added [$inst getName]
  } elseif {[$inst getName] in $antenna_resized} {
    continue
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
puts "Hold: [llength $added] cells added, [llength $held] cells held in place"
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set dbu [$block getDbUnitsPerMicron]
foreach name $added {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  puts [format "Added: %-50s %-22s (%.2f, %.2f)" $name [[$inst getMaster] getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Route the changed nets
# The shared routing step writes the router's violations to
# eco_route_drc.rpt. A fault against a held clock wire can stay there, and
# it passes to the mending session that follows, which routes with nothing
# held and stops on any fault left.
route_changes "Hold"
set channel [open $::env(REPORTS_DIR)/eco_route_drc.rpt]
set drc [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
puts "Hold: $drc routing violations, passed on to the mending session"

# Fill the rows again and join the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(HOLD_ODB)

# Report the routed figures
read_extraction hold_routed
report_figures "Hold routed"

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
  error "Hold: unreadable parasitic annotation report"
}
set partial [tcl::mathop::+ {*}[lmap {all count} $counts {set count}]]
puts "Hold routed: $partial drivers with partly annotated loads"

# Stop on any miss left
set setup_misses [llength [find_timing_paths -path_delay max -slack_max 0.0 -group_path_count 100000 -endpoint_path_count 1]]
set hold_misses [llength [find_timing_paths -path_delay min -slack_max 0.0 -group_path_count 100000 -endpoint_path_count 1]]
set cap_misses [sta::max_capacitance_violation_count]
puts "Hold routed: $setup_misses setup misses, $hold_misses hold misses, $cap_misses pins over their capacitance limit"
report_transition_aim "Hold routed"
if {$setup_misses + $hold_misses + $cap_misses + $partial > 0} {
  error "Hold: misses left after the repair"
}
