# Clock net queries

# Collect the clock gates and sinks of one clock net
# The sinks behind each gate count for the tree's extent, the gate itself
# does not.
proc clock_sinks {net} {
  set gates {}
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] && [$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
      set gated [[$inst findITerm GCLK] getNet]
      lappend gates $gated
      lassign [clock_sinks $gated] more_gates more_sinks
      lappend gates {*}$more_gates
      lappend sinks {*}$more_sinks
    } else {
      lappend sinks $iterm
    }
  }
  return [list $gates $sinks]
}

# Cut a list of sink pins in halves along the longer side until each part
# is no wider than span and holds at most 64 sinks, the most that a branch
# of two levels of eight can clock. A part of fewer than min_count sinks
# is cut only when it is twice as wide, so that small gated groups keep
# one gate.
proc split_group {sinks span dbu {min_count 16}} {
  set xs [lmap sink $sinks {lindex [$sink getAvgXY] 1}]
  set ys [lmap sink $sinks {lindex [$sink getAvgXY] 2}]
  set width [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($dbu)}]
  set height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  set extent [expr {max($width, $height)}]
  set small [expr {[llength $sinks] < 2 || $extent <= $span || ([llength $sinks] < $min_count && $extent <= 2 * $span)}]
  if {$small && [llength $sinks] <= 64} {
    return [list $sinks]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -command [list apply {{index a b} {
    expr {[lindex [$a getAvgXY] $index] - [lindex [$b getAvgXY] $index]}
  }} $index] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_group [lrange $sorted 0 [expr {$half - 1}]] $span $dbu $min_count] \
    [split_group [lrange $sorted $half end] $span $dbu $min_count]]
}
