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

# Size up the planned drivers
# The sizes follow every inserted cell, because the resizer rejects an
# insertion after them (EST-0104).
foreach name [dict keys $hold_resize] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "Hold: no instance $name"
  }
  $inst swapMaster [[ord::get_db] findMaster [dict get $hold_resize $name]]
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
  } elseif {[$inst getName] in $antenna_resized || [dict exists $hold_resize [$inst getName]]} {
    continue
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
puts "Hold: [llength $added] cells added, [dict size $hold_resize] resized, [llength $held] cells held in place"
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
