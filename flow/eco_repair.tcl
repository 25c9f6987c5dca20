# Repair on extracted wires

# The plan of flow/eco_plan.tcl is applied to the routed read data lines,
# and only the changed nets are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_lines.odb 5_route.sdc
source $::env(PROJECT_SDC)
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
source $::env(HOOK_DIR)/eco_common.tcl
source $::env(RESULTS_DIR)/5_5_eco_plan.tcl
set block [ord::get_db_block]

# Take out the fill cells and load the global routes
remove_fillers
read_database_guides 5_6_eco_start 5_4_eco_start
estimate_parasitics -placement
start_change

# Add the buffers
set buffer_master sg13g2_buf_8
set added 0
foreach entry $eco_buffers {
  lassign $entry driver_name x y load_names
  set driver [get_pins $driver_name]
  if {[llength $driver] != 1} {
    error "ECO: driver pin $driver_name matches [llength $driver] pins"
  }
  set base "eco_split_$added"
  if {[llength $load_names] == 0} {
    insert_buffer -buffer_cell $buffer_master -net [get_full_name [get_nets -of_objects $driver]] \
      -location [list $x $y] -buffer_name $base -net_name $base
  } else {
    set loads {}
    foreach name $load_names {
      set load [get_pins $name]
      if {[llength $load] != 1} {
        error "ECO: load pin $name matches [llength $load] pins"
      }
      lappend loads $load
    }
    insert_buffer -buffer_cell $buffer_master -load_pins $loads -location [list $x $y] \
      -buffer_name $base -net_name $base
  }
  incr added
}

# Resize
# The database changes of the sizing come after every inserted buffer,
# because the resizer rejects an insertion after them (EST-0104).
foreach name [dict keys $eco_resize] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "ECO: no instance $name"
  }
  $inst swapMaster [[ord::get_db] findMaster [dict get $eco_resize $name]]
}
puts "Repair: [dict size $eco_resize] cells resized, $added buffers added"
global_connect

# Hold the cells on the SRAM pins' nets
# A read data net near its 64 fF went over it when legalizing moved its
# register aside for a sized-up neighbour, so every cell on an SRAM
# pin's net stays in place unless the plan changes or adds it.
hold_clock_cells
set planned [dict keys $eco_resize]
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach other [$net getITerms] {
      set inst [$other getInst]
      set name [$inst getName]
      if {[$inst getPlacementStatus] eq "PLACED" && ![string match *eco_split_* $name]
          && [lsearch -exact $planned $name] < 0} {
        $inst setPlacementStatus FIRM
        lappend ::held_cells $inst
      }
    }
  }
}
puts "Held [llength $::held_cells] cells in place in all"

# Legalize and route the changes
detailed_placement
release_held_cells
check_placement -verbose
route_changes "Repair"

# Fill the rows again and join the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(ECO_ODB)

# Report the routed figures
read_extraction eco_routed
report_figures "ECO routed"
report_transition_aim "ECO routed"

# Report the SRAM read loads
# This extraction reads the same as sign-off's, whose limit is 57.6 fF.
set loads [read_pin_loads]
set over 0
foreach entry $loads {
  if {[lindex $entry 1] > 0.0576} {
    incr over
  }
}
foreach entry [lrange $loads 0 4] {
  puts [format "Read pin: %-60s %.4f pF" {*}$entry]
}
puts "Read pins: [llength $loads] connected, $over over 0.0576 pF"
