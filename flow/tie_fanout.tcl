# One tie cell for each tie input
#
# The stock floorplan step gives every tie input its own tie cell and then
# removes synthesis's buffers. A tie cell that drove such a buffer is left
# driving all of the buffer's loads, which the placer cannot put beside any
# one of them: in route-15, 46 tie nets had two or more loads, up to 2.4 mm
# apart, and one of them was routed outside the core. tie_fanout_repair
# gives each load its own tie cell again, and tie_fanout_check stops the
# flow while any tie cell drives other than exactly one input pin.

proc tie_fanout_repair {} {
  foreach {cell port} [concat $::env(TIELO_CELL_AND_PORT) $::env(TIEHI_CELL_AND_PORT)] {
    set library [get_name [get_property [lindex [get_lib_cell $cell] 0] library]]
    repair_tie_fanout -separation $::env(TIE_SEPARATION) $library/$cell/$port
  }
}

proc tie_fanout_check {} {
  set block [ord::get_db_block]
  set ties 0
  set bad {}
  foreach inst [$block getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
      continue
    }
    incr ties
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        lappend bad "[$inst getName] drives nothing"
        continue
      }
      set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      if {$loads != 1} {
        lappend bad "[$inst getName] drives $loads pins on [$net getName]"
      }
    }
  }
  if {$ties == 0} {
    utl::error FLW 941 "Tie fanout: no tie cells found"
  }
  foreach line [lrange $bad 0 19] {
    puts "Tie fanout: $line"
  }
  if {[llength $bad] > 0} {
    utl::error FLW 942 "Tie fanout: [llength $bad] of $ties tie cells do not drive exactly one pin"
  }
  puts "Tie fanout: each of $ties tie cells drives one pin"
}
