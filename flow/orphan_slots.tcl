# Orphan slot placement

# Place the orphan geometry slots in rows in the middle of the channel, east
# of the stream inputs, and fix them for global placement. The slots are
# written from held registers and read through their own multiplexer, so
# they can sit anywhere within a cycle's reach. Left free, the placer put
# them at the west end and pushed the stream inputs 700 um east of their
# pins. A fence there failed legalization, so the slots are placed here and
# the placer flows the other cells round them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo $::env(MACRO_HALO)

# Find the channel between the delay line's bank rows
set banks {}
foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13_1P_2048x64* [[$inst getMaster] getName]]} {
    lappend banks [list [[$inst getBBox] xMin] [[$inst getBBox] yMin] $inst]
  }
}
if {[llength $banks] != 6} {
  utl::error FLW 931 "found [llength $banks] delay-line banks, not 6"
}
set banks [lsort -integer -index 1 $banks]
set south [lindex [lsort -integer -index 0 [lrange $banks 0 2]] 0 2]
set north [lindex [lsort -integer -index 0 [lrange $banks 3 5]] 0 2]
set channel_bottom [expr {[[$south getBBox] yMax] / double($dbu) + $halo}]
set channel_top [expr {[[$north getBBox] yMin] / double($dbu) - $halo}]
set channel_height [expr {$channel_top - $channel_bottom}]
set band_bottom [expr {$channel_bottom + 0.2 * $channel_height}]
set band_top [expr {$channel_top - 0.2 * $channel_height}]
set bank_x0 [expr {[[$north getBBox] xMin] / double($dbu)}]
set bank_width [expr {[[$north getBBox] getDX] / double($dbu)}]
set slot_x0 [expr {$bank_x0 + 0.9 * $bank_width}]
set east_bank [lindex [lsort -integer -index 0 [lrange $banks 3 5]] end 2]
set slot_x1 [expr {[[$east_bank getBBox] xMax] / double($dbu) - 0.1 * $bank_width}]

# Collect the slots' cells in slot order
# Names hold the slot index in brackets, escaped in the database.
set by_slot [dict create]
set slot_length 0.0
foreach inst [$block getInsts] {
  if {[regexp {^u_issue_control/u_orphan_geometry/gen_slot\\?\[([0-9]+)\\?\]} [$inst getName] -> slot]} {
    dict lappend by_slot $slot $inst
    set slot_length [expr {$slot_length + [[$inst getMaster] getWidth] / double($dbu)}]
  }
}
set slot_insts {}
foreach slot [lsort -integer [dict keys $by_slot]] {
  lappend slot_insts {*}[dict get $by_slot $slot]
}
if {[llength $slot_insts] == 0} {
  utl::error FLW 932 "no orphan slot cells found"
}

# Take the rows inside the band
set rows {}
foreach row [$block getRows] {
  set y [expr {[lindex [$row getOrigin] 1] / double($dbu)}]
  set height [expr {[[$row getSite] getHeight] / double($dbu)}]
  if {$y >= $band_bottom && $y + $height <= $band_top} {
    lappend rows [list $y $row]
  }
}
set rows [lsort -real -index 0 $rows]
set band_width [expr {$slot_x1 - $slot_x0}]
set slot_density [expr {1.1 * $slot_length / $band_width / [llength $rows]}]

# Fill the rows from the bottom, west to east, leaving room between cells
set site_width [expr {[[[lindex $rows 0 1] getSite] getWidth] / double($dbu)}]
set row_index 0
set x $slot_x0
foreach inst $slot_insts {
  set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  if {$x + $width > $slot_x1} {
    incr row_index
    set x $slot_x0
  }
  if {$row_index >= [llength $rows]} {
    utl::error FLW 933 "orphan slots do not fit in [llength $rows] rows of $band_width um"
  }
  lassign [lindex $rows $row_index] y row
  set orient [$row getOrient]
  set site_x [expr {round($x / $site_width) * $site_width}]
  $inst setOrient $orient
  $inst setLocation [expr {round($site_x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  set x [expr {$site_x + $width / $slot_density}]
}
puts [format "Orphan slots: %d cells placed in %d rows from x %.1f to %.1f um, y %.1f to %.1f um" \
  [llength $slot_insts] [expr {$row_index + 1}] $slot_x0 $slot_x1 [lindex $rows 0 0] [lindex $rows $row_index 0]]
