# Fill cells kept through routing

# The detailed router left over 800 Metal2 shorts on a routed database
# with its fill cells in place, against 26 with them taken out. The fill
# cells are therefore taken out for routing and put back afterwards under
# the same names, masters and places.
proc set_aside_fillers {} {
  set ::aside_fillers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      lappend ::aside_fillers [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] \
        [$inst getOrient] [$inst getPlacementStatus]]
    }
  }
  remove_fillers
  puts "Set aside [llength $::aside_fillers] fill cells"
}
proc put_back_fillers {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  foreach entry $::aside_fillers {
    lassign $entry name master location orient status
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation {*}$location
    $inst setPlacementStatus $status
  }
  global_connect
  puts "Put back [llength $::aside_fillers] fill cells"
}
