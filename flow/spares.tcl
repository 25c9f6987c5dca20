# Spare cells

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source $::env(HOOK_DIR)/eco_common.tcl
source $::env(HOOK_DIR)/keep_fillers.tcl
source $::env(RESULTS_DIR)/5_10_spare_plan.tcl
set db [ord::get_db]
set block [ord::get_db_block]

# Note every cell and its place
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Load the global routes
read_database_guides 5_10_spares_start 5_8_hold_start
start_change

# Take out the fill cells where spares go
foreach name $spare_removed_fillers {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getType] ne "CORE_SPACER"} {
    error "Spares: $name is no fill cell of the database"
  }
  odb::dbInst_destroy $inst
}

# Shift the cells that the plan moves along their rows to open room for
# a spare register
set moved_cells {}
foreach entry $spare_moved_cells {
  lassign $entry name x y orient
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] isSequential] || [$inst getPlacementStatus] ne "PLACED"} {
    error "Spares: $name is no placed logic cell that may move"
  }
  if {[lindex [$inst getLocation] 1] != $y || [$inst getOrient] ne $orient} {
    error "Spares: $name would leave its row"
  }
  $inst setLocation $x $y
  dict set moved_cells $name [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Place the spare and tie cells
foreach entry $spare_cells {
  lassign $entry name master x y orient
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Put fill cells back around them
foreach entry $spare_fillers {
  lassign $entry name master x y orient
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Join the spare inputs to their tie cells
foreach entry $spare_ties {
  lassign $entry driver pin net_name loads
  set net [odb::dbNet_create $block $net_name]
  [[$block findInst $driver] findITerm $pin] connect $net
  foreach load $loads {
    lassign [split $load /] inst_name load_pin
    [[$block findInst $inst_name] findITerm $load_pin] connect $net
  }
}
global_connect

# Mark them do-not-touch
# No later repair may then remove a cell whose output drives nothing.
foreach entry $spare_cells {
  [$block findInst [lindex $entry 0]] setDoNotTouch 1
}
foreach entry $spare_ties {
  [$block findNet [lindex $entry 2]] setDoNotTouch 1
}
puts "Spares: [llength $spare_groups] groups, [llength $spare_cells] spare and tie cells,\
  [llength $spare_ties] tie nets, [llength $spare_moved_cells] logic cells moved in their rows,\
  [llength $spare_removed_fillers] fill cells taken out, [llength $spare_fillers] put back"

# Route the tie nets
set_aside_fillers
route_changes "Spares"
put_back_fillers

# Stop if a cell of the hold stage moved, changed or went, other than
# the planned moves
set lost 0
dict for {name entry} $before {
  if {[dict exists $moved_cells $name]} {
    set entry [dict get $moved_cells $name]
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    if {[lsearch -exact $spare_removed_fillers $name] < 0 && [lsearch -exact $::displaced_fillers $name] < 0} {
      puts "Spares: $name is gone"
      incr lost
    }
  } elseif {[list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] ne $entry} {
    puts "Spares: $name moved or changed"
    incr lost
  }
}
if {$lost > 0} {
  error "Spares: $lost cells of the hold stage moved, changed or went"
}
check_placement
write_db $::env(SPARES_ODB)
