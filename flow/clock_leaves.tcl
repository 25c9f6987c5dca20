# Long clock leaves

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source $::env(HOOK_DIR)/eco_common.tcl
source $::env(HOOK_DIR)/keep_fillers.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum a net's wire segments
proc wire_length {wire} {
  set itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set length 0
  $itr begin $wire
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![$shape isVia]} {
        incr length [expr {max([$shape getDX], [$shape getDY])}]
      }
    }
  }
  return $length
}

# Find the leaf nets with long wires
# A leaf's slew at its far registers is set mostly by its wire: in
# route-18 the leaf of 1,406 um reached 172 ps at the typical corner,
# against sign-off's 150 ps, and the two next longest, 1,181 and 1,063 um,
# reached 108 and 132 ps. Every leaf of 870 um or less stayed under
# 128 ps.
set longest_wire [expr {$::env(LEAF_WIRE_LIMIT) * $dbu}]
set long_leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net isSpecial] || [inner_clock_net $net]} {
    continue
  }
  set driver [$net getFirstOutput]
  set wire [$net getWire]
  if {$driver eq "NULL" || $wire eq "NULL" || [wire_length $wire] <= $longest_wire} {
    continue
  }
  if {![regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} {
    error "Leaves: [$net getName] is long but not driven by a buffer"
  }
  lappend long_leaves $net
  puts [format "Leaves: %s has %.1f um of wire to %d pins" [$net getName] [expr {[wire_length $wire] / double($dbu)}] \
    [expr {[llength [$net getITerms]] - 1}]]
}

# Note every cell and its place
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Load the global routes
read_database_guides 5_13_leaves_start 5_10_spares_start
start_change
set_aside_fillers

# Split each long leaf in two
# The registers are parted into two groups by position (two-means from
# the two registers farthest apart). The group farther from the leaf
# buffer gets a buffer of its own at its centre, driven by the leaf
# buffer's input, so that it stands at the same level of the tree.
set added {}
foreach net $long_leaves {
  set driver [[$net getFirstOutput] getInst]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $driver} {
      lappend sinks $iterm
    }
  }
  set points {}
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    lappend points [list $x $y]
  }

  # Seed with the two pins farthest apart
  set widest -1
  foreach a $points {
    foreach b $points {
      set distance [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
      if {$distance > $widest} {
        set widest $distance
        set centres [list $a $b]
      }
    }
  }

  # Move the centres until the groups settle
  for {set round 0} {$round < 20} {incr round} {
    set groups [list {} {}]
    foreach point $points iterm $sinks {
      set near {}
      foreach centre $centres {
        lappend near [expr {abs([lindex $point 0] - [lindex $centre 0]) + abs([lindex $point 1] - [lindex $centre 1])}]
      }
      set side [expr {[lindex $near 1] < [lindex $near 0]}]
      lset groups $side [concat [lindex $groups $side] [list [list $point $iterm]]]
    }
    set moved_centres {}
    foreach group $groups {
      set sx 0
      set sy 0
      foreach member $group {
        incr sx [lindex $member 0 0]
        incr sy [lindex $member 0 1]
      }
      lappend moved_centres [list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]]
    }
    if {$moved_centres eq $centres} {
      break
    }
    set centres $moved_centres
  }

  # Give the group farther from the leaf buffer its own buffer
  lassign [$driver getLocation] dx dy
  set far [expr {abs([lindex $centres 1 0] - $dx) + abs([lindex $centres 1 1] - $dy) >
                 abs([lindex $centres 0 0] - $dx) + abs([lindex $centres 0 1] - $dy)}]
  lassign [lindex $centres $far] cx cy
  set name "[$driver getName]_split"
  set master [$db findMaster $::env(LEAF_SPLIT_CELL)]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation [expr {$cx - [$master getWidth] / 2}] $cy
  $buffer setPlacementStatus PLACED
  set new_net [odb::dbNet_create $block "${name}_net"]
  $new_net setSigType CLOCK
  [$buffer findITerm A] connect [[$driver findITerm A] getNet]
  [$buffer findITerm X] connect $new_net
  foreach member [lindex $groups $far] {
    set iterm [lindex $member 1]
    $iterm disconnect
    $iterm connect $new_net
  }
  lappend added $name
  puts [format "Leaves: %s takes %d of %d registers at (%.1f, %.1f), the leaf buffer stands at (%.1f, %.1f)" \
    $name [llength [lindex $groups $far]] [llength $sinks] [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}] \
    [expr {$dx / double($dbu)}] [expr {$dy / double($dbu)}]]
}
global_connect

# Legalize the new buffers alone
set held {}
foreach inst [$block getInsts] {
  if {[$inst getName] ni $added && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
foreach name $added {
  lassign [[$block findInst $name] getLocation] x y
  puts [format "Leaves: %s placed at (%.2f, %.2f)" $name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Route the changed nets
route_changes "Leaves"
put_back_fillers

# Stop if a cell of the layout moved, changed or went
set lost 0
dict for {name entry} $before {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    if {[lsearch -exact $::displaced_fillers $name] < 0} {
      puts "Leaves: $name is gone"
      incr lost
    }
  } elseif {[list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] ne $entry} {
    puts "Leaves: $name moved or changed"
    incr lost
  }
}
if {$lost > 0} {
  error "Leaves: $lost cells moved, changed or went"
}
check_placement
write_db $::env(LEAVES_ODB)
