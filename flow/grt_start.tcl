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
