# Constraint and placed timing check

# Run on a placed database in one mode:
# ODB=build/flow/placed.odb SDC=constraints/func.sdc openroad -exit scripts/check_constraints.tcl
# PATHS=N also prints the N worst setup paths.

set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach sram {RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist} {
  read_liberty $kit/lib/${sram}_slow_1p08V_125C.lib
}
read_db $::env(ODB)
source $kit/setRC.tcl
set failures 0

# Read the constraints
# Any warning here is a name that matches nothing or a command that was dropped.
puts "Constraints: reading $::env(SDC)"
with_output_to_variable sdc_messages {
  read_sdc $::env(SDC)
}
set sdc_warnings [regexp -all -line {^(Warning|Error)} $sdc_messages]
if {$sdc_warnings} {
  puts $sdc_messages
  puts "FAIL  $sdc_warnings warnings while reading $::env(SDC)"
  incr failures
} else {
  puts "PASS  $::env(SDC) read without warnings"
}

# Check every endpoint and register for a clock and a constraint
with_output_to_variable setup_messages {
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
}
if {[string trim $setup_messages] ne ""} {
  puts [join [lrange [split $setup_messages "\n"] 0 40] "\n"]
  puts "FAIL  check_setup reports problems"
  incr failures
} else {
  puts "PASS  check_setup is clean: no unconstrained endpoint, unclocked register or loop"
}

# Report placed timing at the slow corner
estimate_parasitics -placement
puts [format "Timing: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns (slow corner, placement parasitics, ideal clocks)" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]
if {[info exists ::env(PATHS)]} {
  report_checks -path_delay max -group_path_count $::env(PATHS) -format end
  report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 3
}

if {$failures} {
  puts "Constraint check: FAILED, $failures misses"
  exit 1
}
puts "Constraint check: passed"
