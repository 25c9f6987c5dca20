# Cell dump for the unit picture

# Run: ODB=build/flow/results/ihp-sg13g2/gila_hdr/base/6_final.odb CELLS=build/flow/unit_cells.txt \
#      openroad -no_splash -exit scripts/unit_cells.tcl
read_db $::env(ODB)
set block [ord::get_db_block]
puts "Cells: read $::env(ODB)"

# Write the die, then one line per instance
set out [open $::env(CELLS) w]
set die [$block getDieArea]
puts $out "dbu [$block getDbUnitsPerMicron]"
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

set count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  set box [$inst getBBox]
  set shape "[$master getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  if {[$master isBlock]} {
    puts $out "macro $name $shape"
    continue
  }

  # Note clock drivers, and the loads of cells the flow added at top level
  set top [expr {[string first / [string map [list "\\/" ""] $name]] < 0}]
  set clock 0
  set loads {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isOutputSignal]} continue
    if {[$net getSigType] eq "CLOCK"} { set clock 1 }
    if {!$top} continue
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} { lappend loads [[$load getInst] getName] }
    }
  }
  puts $out "cell $name $shape $clock [join $loads { }]"
  incr count
}
close $out
puts "Cells: wrote $count cells to $::env(CELLS)"
