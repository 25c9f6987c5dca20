# Hand-off view check

proc fail {message} {
  puts "FAIL  $message"
  puts "View check: FAIL"
  exit 1
}

proc readable {path what} {
  if {![file readable $path]} {
    fail "cannot read $what $path"
  }
  return $path
}

proc um {value} {
  global dbu
  return [format %.3f [expr {$value / double($dbu)}]]
}

proc shapes {boxes} {
  lsort [lmap box $boxes {
    list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }]
}

set rows {}
set failures 0
proc row {item database view ok} {
  global rows failures
  lappend rows [list $item $database $view [expr {$ok ? "PASS" : "FAIL"}]]
  if {!$ok} {
    incr failures
  }
}

foreach name {ODB LEF GDS PYTHON_EXE} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}

# Read the final database
puts "View check: reading [readable $::env(ODB) database]"
if {[catch {read_db $::env(ODB)} message]} {
  fail "read_db $::env(ODB): $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$::env(ODB) holds no block"
}
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Read the abstract back as a library
puts "View check: reading [readable $::env(LEF) LEF]"
set lib_count [llength [[ord::get_db] getLibs]]
if {[catch {read_lef -library $::env(LEF)} message]} {
  fail "read_lef $::env(LEF): $message"
}
set libs [[ord::get_db] getLibs]
if {[llength $libs] != $lib_count + 1} {
  fail "$::env(LEF) gave no library"
}
set master [[lindex $libs end] findMaster [$block getName]]
if {$master eq "NULL"} {
  fail "$::env(LEF) holds no macro [$block getName]"
}

# Compare the outline
lassign [$master getOrigin] origin_x origin_y
row "size (um)" "[um [$die dx]] x [um [$die dy]]" "[um [$master getWidth]] x [um [$master getHeight]]" \
  [expr {[$master getWidth] == [$die dx] && [$master getHeight] == [$die dy]}]
row "origin (um)" "[um [$die xMin]] [um [$die yMin]]" "[um $origin_x] [um $origin_y]" \
  [expr {$origin_x == [$die xMin] && $origin_y == [$die yMin]}]
row "class" "block" "[string tolower [$master getType]]" [expr {[$master getType] eq "BLOCK"}]

# Compare the pins
set terms [dict create]
foreach term [$block getBTerms] {
  dict set terms [$term getName] $term
}
set pins [dict create]
foreach mterm [$master getMTerms] {
  dict set pins [$mterm getName] $mterm
}
row "pins" [dict size $terms] [dict size $pins] [expr {[dict size $terms] == [dict size $pins]}]

set missing {}
set unknown {}
set kind_faults {}
set shape_faults {}
set db_shapes 0
set lef_shapes 0
set db_layers {}
set lef_layers {}
dict for {name term} $terms {
  set db_boxes [shapes [concat {*}[lmap pin [$term getBPins] {$pin getBoxes}]]]
  incr db_shapes [llength $db_boxes]
  foreach box $db_boxes {
    dict incr db_layers [lindex $box 0]
  }
  if {![dict exists $pins $name]} {
    lappend missing $name
    continue
  }
  set mterm [dict get $pins $name]
  if {[$mterm getSigType] ne [$term getSigType] || [$mterm getIoType] ne [$term getIoType]} {
    lappend kind_faults "$name [$term getSigType]/[$term getIoType] in the database, [$mterm getSigType]/[$mterm getIoType] in the LEF"
  }
  set lef_boxes [shapes [concat {*}[lmap pin [$mterm getMPins] {$pin getGeometry}]]]
  incr lef_shapes [llength $lef_boxes]
  foreach box $lef_boxes {
    dict incr lef_layers [lindex $box 0]
  }
  if {$lef_boxes ne $db_boxes} {
    lappend shape_faults $name
  }
}
dict for {name mterm} $pins {
  if {![dict exists $terms $name]} {
    lappend unknown $name
  }
}
row "pins missing from the LEF" "" [llength $missing] [expr {[llength $missing] == 0}]
row "LEF pins not in the database" "" [llength $unknown] [expr {[llength $unknown] == 0}]
row "pins of another use or direction" "" [llength $kind_faults] [expr {[llength $kind_faults] == 0}]
row "pin shapes" $db_shapes $lef_shapes [expr {$db_shapes == $lef_shapes}]
foreach layer [lsort [dict keys [dict merge $db_layers $lef_layers]]] {
  set in_db [expr {[dict exists $db_layers $layer] ? [dict get $db_layers $layer] : 0}]
  set in_lef [expr {[dict exists $lef_layers $layer] ? [dict get $lef_layers $layer] : 0}]
  row "  on $layer" $in_db $in_lef [expr {$in_db == $in_lef}]
}
row "pins whose layer or boxes differ" "" [llength $shape_faults] [expr {[llength $shape_faults] == 0}]

# Report the obstructions
set obstructed {}
foreach box [$master getObstructions] {
  dict lappend obstructed [[$box getTechLayer] getName] "[um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
}
puts "View check: obstructions on [join [lmap {layer boxes} $obstructed {format "%s (%s)" $layer [join $boxes {, }]}] {; }]"

# Find the SRAM layouts in the GDS
# Count each SRAM master's instances in the database and look for a cell of
# that name in the GDS that holds shapes of its own, so that a reference
# to an empty or missing cell is caught.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict incr macros [[$inst getMaster] getName]
  }
}
set program {
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cells()
print("TOP", len(top), top[0].name if top else "-")
for name in sys.argv[2:]:
    cell = layout.cell(name)
    if cell is None:
        print("CELL", name, "missing")
        continue
    shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
    nested = sum(layout.cell(index).shapes(layer).size()
                 for index in cell.called_cells() for layer in layout.layer_indexes())
    placed = sum(1 for parent in top for inst in parent.each_inst() if inst.cell_index == cell.cell_index())
    box = cell.dbbox()
    print("CELL", name, placed, shapes, nested, "%.3f" % box.width(), "%.3f" % box.height())
}
puts "View check: reading [readable $::env(GDS) GDS] with KLayout"
if {[catch {exec $::env(PYTHON_EXE) -c $program $::env(GDS) {*}[dict keys $macros] 2>@1} gds_report]} {
  fail "KLayout could not read $::env(GDS): [string range $gds_report 0 300]"
}
if {![regexp {TOP (\d+) (\S+)} $gds_report -> top_count top_name]} {
  fail "cannot read the KLayout report: [string range $gds_report 0 300]"
}
row "GDS top cell" [$block getName] "$top_name ($top_count top cells)" \
  [expr {$top_count == 1 && $top_name eq [$block getName]}]
dict for {name count} $macros {
  set found [regexp "CELL $name (\\d+) (\\d+) (\\d+) (\\S+) (\\S+)" $gds_report -> placed own nested width height]
  if {!$found} {
    row "GDS $name" "$count placed" missing 0
    continue
  }
  set sram [[ord::get_db] findMaster $name]
  set size "[um [$sram getWidth]] x [um [$sram getHeight]]"
  row "GDS $name" "$count placed, $size um" "$placed placed, [expr {$own + $nested}] shapes, $width x $height um" \
    [expr {$placed == $count && $own + $nested > 0}]
}

# Print the table
puts ""
puts [format "%-36s %-32s %-44s %s" item database view result]
foreach item $rows {
  puts [format "%-36s %-32s %-44s %s" {*}$item]
}
puts ""
foreach {label names} [list "missing from the LEF" $missing "not in the database" $unknown \
    "of another use or direction" $kind_faults "with other layer or boxes" $shape_faults] {
  if {[llength $names]} {
    puts "FAIL  [llength $names] pins $label: [join [lrange $names 0 7] {, }][expr {[llength $names] > 8 ? ", ..." : ""}]"
  }
}
if {$failures} {
  puts "View check: FAIL ($failures of [llength $rows] items)"
  exit 1
}
puts "View check: PASS ([llength $rows] items)"
