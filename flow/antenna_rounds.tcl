# Diode rounds on a routed result

# A repair session whose incremental global routing stopped leaves its
# diode rounds to this one, which loads its result afresh and runs them
# as the repair would have, with the clock tree's inner wires held.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source $::env(HOOK_DIR)/eco_common.tcl

# Take out the fill cells and load the global routes
remove_fillers
read_database_guides 5_antenna_start

# Add diodes and route their nets
set report $::env(REPORTS_DIR)/antenna_route_drc.rpt
hold_clock_wires
antenna_rounds "Antennas" $report
release_clock_wires
check_wires "Antennas"
if {[file readable $report]} {
  puts "Antennas: [count_route_faults $report] routing violations, passed on to the mending session"
}

# Fill the rows again and join the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(ANTENNA_ODB)
