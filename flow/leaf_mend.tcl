# Routing check after the leaf split

# The split leaves are routed against copies of the clock tree's inner wires,
# which miss the router's minimum-area patches. This session loads the
# result afresh with no net held, lets the router mend any fault, and
# reports every net whose wires changed.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source $::env(HOOK_DIR)/eco_common.tcl
source $::env(HOOK_DIR)/keep_fillers.tcl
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

# Note every net's wires
set before {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    dict set before [$net getName] [wire_summary [$net getWire]]
  }
}

# Route with nothing held
set_aside_fillers
clear_pin_access
set report $::env(REPORTS_DIR)/leaf_mend_drc.rpt
file delete $report
detailed_route -output_drc $report -verbose 1
set faults [count_route_faults $report]
if {$faults > 0} {
  error "Leaf mend: $faults router faults left (see $report)"
}

# List the nets whose wires changed
set changed {}
set clock_changed {}
dict for {name summary} $before {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire eq "NULL" || [wire_summary $wire] ne $summary} {
    lappend changed $name
    if {[held_net $net]} {
      lappend clock_changed $name
    }
  }
}
puts "Leaf mend: no router fault left; [llength $changed] of [dict size $before] routed nets changed,\
  [llength $clock_changed] of them inner clock nets: [lrange $changed 0 49]"

# Stop on any net left without wires
foreach net [$block getNets] {
  set terms [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {![$net isSpecial] && $terms >= 2 && [$net getWire] eq "NULL"} {
    error "Leaf mend: [$net getName] has no wires"
  }
}

put_back_fillers
check_placement
write_db $::env(MEND_ODB)

# Report the mended wires' transitions
read_extraction leaf_routed
report_transition_aim "Leaf mend routed"
