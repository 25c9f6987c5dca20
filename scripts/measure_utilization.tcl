# Standard-cell utilization

# Utilization here is standard-cell area of the synthesized scan netlist
# over the core area left after the macros and their halos. Buffers that
# fanout repair adds during placement are left out of it, and so are those
# of timing-driven global placement, which are named placeN. The tool-style
# figure (all cells and macros over the core) is printed beside it and is
# not a target.

if {[ord::get_db_block] eq "NULL"} {
  read_db $::env(ODB)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macro_halo [expr {[info exists ::env(MACRO_HALO)] ? $::env(MACRO_HALO) : 20.0}]

proc set_area_um2 {polygons dbu} {
  set area 0.0
  foreach rect [odb::getRectangles $polygons] {
    set area [expr {$area + double([$rect dx]) * [$rect dy] / ($dbu * $dbu)}]
  }
  return $area
}

# Sum the cell and macro areas
set core [$block getCoreArea]
set core_set [odb::newSetFromRect [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set halo_dbu [expr {round($macro_halo * $dbu)}]
set macro_sets {}
set macro_area 0.0
set cell_area 0.0
set cell_count 0
set repair_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    lappend macro_sets [odb::newSetFromRect \
      [expr {[$box xMin] - $halo_dbu}] [expr {[$box yMin] - $halo_dbu}] \
      [expr {[$box xMax] + $halo_dbu}] [expr {[$box yMax] + $halo_dbu}]]
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ni {CORE_SPACER CORE_WELLTAP ENDCAP}} {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
    if {[regexp {(^|/)(fanout|place|wire|split|max_cap|max_length|rebuffer|load_slew)[0-9]+$} [$inst getName]]} {
      set repair_area [expr {$repair_area + $area}]
    }
  }
}

# Take the macros and their halos from the core
set free_set [odb::subtractSet $core_set [odb::orSets $macro_sets]]
set core_area [set_area_um2 $core_set $dbu]
set free_area [set_area_um2 $free_set $dbu]
set netlist_area [expr {$cell_area - $repair_area}]
set utilization [expr {100.0 * $netlist_area / $free_area}]
set tool_utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

puts "Utilization: cells $cell_count, cell area [format %.0f $cell_area] um2, of which [format %.0f $repair_area] um2 fanout repair"
puts "Utilization: core [format %.0f $core_area] um2, left after macros and [format %.1f $macro_halo] um halos [format %.0f $free_area] um2"
puts [format "Utilization: %.1f%% of the free core (own figure), %.1f%% with macros over the core (tool figure)" \
  $utilization $tool_utilization]

# Suggest the core height that gives the target
# The band between the macro rows spans the whole core width, so extra
# height adds free area at the core width.
set target [expr {[info exists ::env(UTIL_TARGET)] ? $::env(UTIL_TARGET) : 52.0}]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set wanted_height [expr {$core_height + ($netlist_area * 100.0 / $target - $free_area) / $core_width}]
set rows [expr {round($wanted_height / $row_height)}]
puts [format "Utilization: %.0f%% needs a core of %.2f x %.2f um (%d rows), now %.2f x %.2f um" \
  $target $core_width [expr {$rows * $row_height}] $rows $core_width $core_height]
