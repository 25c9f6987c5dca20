# Legalization after global routing

# Clear the banks before each legalization of this stage. Repair after global
# routing places its buffers on the straight line between driver and loads,
# like fanout repair before the first legalization.
set ::flow_dir [file dirname [file normalize [info script]]]
rename detailed_placement stock_detailed_placement
proc detailed_placement {args} {
  source [file join $::flow_dir bank_clear.tcl]
  stock_detailed_placement {*}$args
}

# Repair design on placement parasitics in this stage
# On global-route parasitics each buffer that repair_design inserts is
# rerouted at once, and that reroute legalizes it where it was put. A wire
# repeater on a route over a bank is then out of the legalizer's reach
# (DPL-0036 in route-20j), before the bank clear above can move it. The new
# buffers are legalized here instead, and the design is routed again, so
# that the incremental routing that follows knows every net.
rename repair_design stock_repair_design
proc repair_design {args} {
  estimate_parasitics -placement
  stock_repair_design {*}$args
  detailed_placement
  global_route
  estimate_parasitics -global_routing
}
