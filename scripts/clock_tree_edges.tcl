# Clock tree dump for the tree picture

# Run: ODB=... EDGES=... openroad -no_splash -exit scripts/clock_tree_edges.tcl
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "Edges: read $::env(ODB)"

# Write the die and the macros
set out [open $::env(EDGES) w]
set die [$block getDieArea]
puts $out "die [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $out "macro [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
  }
}

# Walk each clock from its port, one stage at a time
# Every driver-to-load connection is written with the driver's stage
# number, counted from the port, and the kind of its load.
set edges 0
foreach port_name {clk pclk} {
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL"} {
    puts "Edges: FAIL, no port $port_name"
    exit 1
  }
  lassign [$bterm getFirstPinLocation] found x y
  set front [list [list [$bterm getNet] 0 $x $y]]
  while {[llength $front] > 0} {
    set next {}
    foreach entry $front {
      lassign $entry net stage x0 y0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        lassign [$iterm getAvgXY] found x1 y1
        set master [[$inst getMaster] getName]
        set output NULL
        foreach term [$inst getITerms] {
          if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
            set output [$term getNet]
          }
        }
        set kind register
        if {[$inst isBlock]} {
          set kind sram
        } elseif {$output ne "NULL" && [$output getSigType] eq "CLOCK"} {
          set kind [expr {[string match sg13g2_slgcp* $master] ? "gate" : "buffer"}]
        }
        puts $out [format "edge %s %d %s %.1f %.1f %.1f %.1f" $port_name $stage $kind \
          [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
        incr edges
        if {$kind in {gate buffer}} {
          lappend next [list $output [expr {$stage + 1}] $x1 $y1]
        }
      }
    }
    set front $next
  }
}
close $out
puts "Edges: wrote $edges clock connections to $::env(EDGES)"
