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
read_extraction mend_routed
report_transition_aim "Mend routed"
