# SRAM read data loads

# The SRAM Liberty's load tables end at 0.064 pF, its max_capacitance.
# Every A_DOUT pin must drive 0.0576 pF or less, a tenth under that end.
# ODB=... SPEF=... openroad -no_splash -exit scripts/report_sram_loads.tcl

proc fail {message} {
  puts "FAIL  $message"
  puts "SRAM load check: FAIL"
  exit 1
}

set script_dir [file dirname [file normalize [info script]]]
if {[catch {source [file join $script_dir slow_corner.tcl]} message]} {
  fail $message
}
set limit_pf 0.0576

# Measure the load of every connected read data pin
set rows {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "lib_pin_name == [[$iterm getMTerm] getName]"]
    if {[llength $pin] != 1} {
      fail "[$inst getName]/[[$iterm getMTerm] getName] not found by the timer"
    }
    if {[llength [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]] == 0} {
      continue
    }
    set net_name [get_full_name [get_nets -of_objects $pin]]
    sta::redirect_string_begin
    report_net -digits 5 $net_name
    set report [sta::redirect_string_end]
    if {![regexp {Total capacitance: ([0-9.]+(?:e-?[0-9]+)?)(?:-([0-9.]+(?:e-?[0-9]+)?))?} $report -> low high]} {
      fail "cannot read the capacitance of $net_name: [string range $report 0 120]"
    }
    set load [expr {$high eq "" ? $low : $high}]
    lappend rows [list [get_full_name $pin] $load $limit_pf]
  }
}
if {[llength $rows] == 0} {
  fail "no connected A_DOUT pin found"
}

# Report the worst pins against the limit
set rows [lsort -real -decreasing -index 1 $rows]
puts [format "%-64s %10s %10s %10s" pin "load pF" "limit pF" "margin pF"]
foreach row [lrange $rows 0 4] {
  lassign $row name load limit
  puts [format "%-64s %10.4f %10.4f %+10.4f" $name $load $limit [expr {$limit - $load}]]
}
set misses 0
foreach row $rows {
  lassign $row name load limit
  if {$load > $limit_pf} {
    incr misses
  }
}
lassign [lindex $rows 0] worst_pin worst_load
set margin [format %+.4f [expr {$limit_pf - $worst_load}]]
if {$misses} {
  puts "SRAM load check: FAIL, $misses of [llength $rows] pins over $limit_pf pF, worst [format %.4f $worst_load] pF at $worst_pin, margin $margin pF (parasitics from $parasitics)"
  exit 1
}
puts "SRAM load check: PASS, [llength $rows] pins, worst [format %.4f $worst_load] pF at $worst_pin against $limit_pf pF, margin $margin pF (parasitics from $parasitics)"
