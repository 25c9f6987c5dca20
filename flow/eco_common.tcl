# ECO procedures

# Extract the routed wires
# The platform's RC settings leave a tenth of the kit's via resistance in
# the database and the extraction rules hold none, so each cut layer gets
# its technology LEF value for the extraction and its own value back
# afterwards. The rules are nominal, so the slow corner reads the
# capacitance times 1.12 and the fast corner times 0.88, the spread of
# the kit's other rule sets, as the hand-off views do.
proc read_extraction {name} {
  set channel [open $::env(TECH_LEF)]
  set text [read $channel]
  close $channel
  set lef_ohms {}
  set layer ""
  set type ""
  foreach line [split $text "\n"] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line all word]} {
      set layer $word
      set type ""
    } elseif {[regexp {^\s*END\s+(\S+)\s*$} $line all word] && $word eq $layer} {
      set layer ""
    } elseif {$layer ne ""} {
      regexp {^\s*TYPE\s+(\S+)\s*;} $line all type
      if {$type eq "CUT" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line all ohms]} {
        dict set lef_ohms $layer $ohms
      }
    }
  }
  set kept {}
  foreach cut [[ord::get_db_tech] getLayers] {
    if {[$cut getType] ne "CUT"} {
      continue
    }
    if {![dict exists $lef_ohms [$cut getName]]} {
      error "ECO: no resistance for cut layer [$cut getName] in $::env(TECH_LEF)"
    }
    dict set kept [$cut getName] [$cut getResistance]
    $cut setResistance [dict get $lef_ohms [$cut getName]]
  }

  set raw $::env(RESULTS_DIR)/$name.spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $raw
  foreach cut [[ord::get_db_tech] getLayers] {
    if {[dict exists $kept [$cut getName]]} {
      $cut setResistance [dict get $kept [$cut getName]]
    }
  }

  set channel [open $raw]
  set text [read $channel]
  close $channel
  if {[string first "*C_UNIT 1 PF" $text] < 0} {
    error "ECO: $raw has no *C_UNIT 1 PF line"
  }
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set spef $::env(RESULTS_DIR)/${name}_$corner.spef
    set channel [open $spef w]
    puts -nonewline $channel [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $text]
    close $channel
    read_spef -corner $corner $spef
    file delete $spef
  }
  puts "Extracted $name with the kit's via resistance, capacitance times 1.12 slow and 0.88 fast"
}
# List the pins that a routing stage leaves over the transition aim
# The aim is the flow SDC's 0.6 ns. Every stage that routes again reads
# its own extraction and reports what it leaves, so that no stage hands
# a fault to the next one unreported.
proc report_transition_aim {title} {
  set count [sta::max_slew_violation_count]
  puts "$title: $count pins over the 0.6 ns transition aim on this stage's extraction"
  if {$count > 0} {
    report_check_types -max_slew -violators -digits 3
  }
}

proc report_figures {title} {
  puts "$title"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  report_check_types -max_slew -max_capacitance -violators
}

# Find the next drive strength of a cell
# Buffers and inverters go straight to size 8, other cells one step up.
proc stronger_master {master} {
  if {![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $master all family size]} {
    return ""
  }
  if {[regexp {^sg13g2_(buf|inv)$} $family] && $size < 8} {
    return ${family}_8
  }
  foreach step {2 4 8 16} {
    if {$step > $size && [[ord::get_db] findMaster ${family}_$step] ne "NULL"} {
      return ${family}_$step
    }
  }
  return ""
}

# Measure the load of every connected SRAM read pin
# The list runs from the largest load down, in pF at the worst scene.
proc read_pin_loads {} {
  set loads {}
  foreach pin [get_pins -hierarchical */A_DOUT*] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction==input"]] == 0} {
      continue
    }
    set load 0.0
    foreach scene [sta::scenes] {
      set load [expr {max($load, [sta::capacitance_sta_ui [$net capacitance $scene max]])}]
    }
    lappend loads [list [get_full_name $pin] $load]
  }
  return [lsort -real -decreasing -index 1 $loads]
}

# Choose the loads of a split and its buffer's place
# A split for capacitance moves the far half of the loads, and one for
# slew the loads beyond half the farthest one's distance, so that the
# loads left sit on a short wire. The buffer stands at their centre, or
# halfway when it takes one load or all of them (a repeater). Antenna
# diodes are left out of the choice and follow their nearest load,
# because route-17's hold plan moved only the diode of a 700 um stall
# enable net and left its one real load at 0.647 ns.
# Returns the kind (split or repeater), x and y in um, and the pins to move.
proc split_loads {driver reason} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [[sta::sta_to_db_pin $driver] getAvgXY] ok x0 y0

  # Sort the loads by distance, diodes apart
  set loads {}
  set diodes {}
  foreach load [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction==input"] {
    set iterm [sta::sta_to_db_pin $load]
    lassign [$iterm getAvgXY] ok x y
    set entry [list [expr {abs($x - $x0) + abs($y - $y0)}] [get_full_name $load] $x $y]
    if {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
      lappend diodes $entry
    } else {
      lappend loads $entry
    }
  }
  if {[llength $loads] == 0} {
    return {}
  }
  set loads [lsort -real -index 0 $loads]

  # Pick the far loads
  if {$reason eq "slew"} {
    set reach [expr {0.5 * [lindex $loads end 0]}]
    set far {}
    foreach load $loads {
      if {[lindex $load 0] >= $reach} {
        lappend far $load
      }
    }
  } else {
    set far [lrange $loads [expr {[llength $loads] / 2}] end]
  }
  set kind [expr {[llength $far] == [llength $loads] ? "repeater" : "split"}]
  set x [expr {[tcl::mathop::+ {*}[lmap load $far {lindex $load 2}]] / [llength $far] / double($dbu)}]
  set y [expr {[tcl::mathop::+ {*}[lmap load $far {lindex $load 3}]] / [llength $far] / double($dbu)}]
  if {[llength $far] == 1 || $kind eq "repeater"} {
    set x [expr {($x + $x0 / double($dbu)) / 2}]
    set y [expr {($y + $y0 / double($dbu)) / 2}]
  }

  # Keep the buffer off the macros, on the driver's side
  # Halfway between a register above the south history bank and its port
  # buffer in the strip lies over the bank, where legalization has to carry
  # the buffer far aside (16 prdata nets in route-20's ECO plan).
  set halo $::env(MACRO_HALO)
  set driver_x [expr {$x0 / double($dbu)}]
  set driver_y [expr {$y0 / double($dbu)}]
  foreach macro [[ord::get_db_block] getInsts] {
    if {![[$macro getMaster] isBlock]} {
      continue
    }
    set box [$macro getBBox]
    set left [expr {[$box xMin] / double($dbu) - $halo}]
    set right [expr {[$box xMax] / double($dbu) + $halo}]
    set bottom [expr {[$box yMin] / double($dbu) - $halo}]
    set top [expr {[$box yMax] / double($dbu) + $halo}]
    if {$x <= $left || $x >= $right || $y <= $bottom || $y >= $top} {
      continue
    }
    if {$driver_y >= $top} {
      set y [expr {$top + 2.0}]
    } elseif {$driver_y <= $bottom} {
      set y [expr {$bottom - 2.0}]
    } elseif {$driver_x <= $left} {
      set x [expr {$left - 2.0}]
    } else {
      set x [expr {$right + 2.0}]
    }
  }

  # Send each diode with its nearest load
  set names [lmap load $far {lindex $load 1}]
  foreach diode $diodes {
    lassign $diode distance name dx dy
    set nearest [lindex [lsort -real -index 0 [lmap load $loads {
      list [expr {abs([lindex $load 2] - $dx) + abs([lindex $load 3] - $dy)}] [lindex $load 1]
    }]] 0 1]
    if {$nearest in $names} {
      lappend names $name
    }
  }
  return [list $kind $x $y $names]
}

# Load the global routes from the database
# The routing stage's guide file misses the nets that repair made after
# it was written (151 on route-5), and incremental global routing leaves
# a changed net without a guide unrouted and drops its guides from the
# database. The file is therefore written from the database's guides,
# and a net that has none takes them from an earlier file when given.
proc read_database_guides {name {earlier ""}} {
  set known {}
  if {$earlier ne ""} {
    set channel [open $::env(RESULTS_DIR)/$earlier.guide]
    set text [read $channel]
    close $channel
    foreach {all net body} [regexp -all -inline -line {^(\S+)\n\(\n((?:[^()]*\n)*?)\)$} $text] {
      dict set known $net $body
    }
    unset text
  }
  set file $::env(RESULTS_DIR)/$name.guide
  set channel [open $file w]
  set count 0
  set taken 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set guides [$net getGuides]
    if {[llength $guides] == 0} {
      if {![dict exists $known [$net getName]]} {
        continue
      }
      puts -nonewline $channel "[$net getName]\n(\n[dict get $known [$net getName]])\n"
      incr taken
      incr count
      continue
    }
    puts $channel [$net getName]
    puts $channel "("
    foreach guide $guides {
      set box [$guide getBox]
      puts $channel "[$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$guide getLayer] getName]"
    }
    puts $channel ")"
    incr count
  }
  close $channel
  puts "Guides of $count nets written to $file, $taken of them from $earlier"
  read_guides $file
  set ::start_guides $file
}

# Give each net its guides from the session's start again
# Routing every net globally again moves nets aside to clear its overflow,
# so a net whose cells were only resized can be led around a history bank
# (0.67 pF where 0.1 pF would serve). A net whose pins all lie inside its
# guides from the start of the session keeps those guides, and only the
# others take the new ones.
proc pins_inside {net boxes} {
  set points {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok x y
    lappend points $x $y
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend points [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  foreach {x y} $points {
    set inside 0
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      return 0
    }
  }
  return 1
}
proc keep_start_guides {} {
  set channel [open $::start_guides]
  set text [read $channel]
  close $channel
  set start {}
  foreach {all net body} [regexp -all -inline -line {^(\S+)\n\(\n((?:[^()]*\n)*?)\)$} $text] {
    dict set start $net $body
  }
  unset text

  set file $::env(RESULTS_DIR)/[file rootname [file tail $::start_guides]]_kept.guide
  set channel [open $file w]
  set kept 0
  set moved 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {[dict exists $start $name]} {
      set body [dict get $start $name]
      set boxes [lmap line [split [string trim $body] \n] {lrange $line 0 3}]
      if {[pins_inside $net $boxes]} {
        puts -nonewline $channel "$name\n(\n$body)\n"
        incr kept
        continue
      }
    }
    set guides [$net getGuides]
    if {[llength $guides] == 0} {
      continue
    }
    puts $channel "$name\n("
    foreach guide $guides {
      set box [$guide getBox]
      puts $channel "[$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$guide getLayer] getName]"
    }
    puts $channel ")"
    incr moved
  }
  close $channel
  read_guides $file
  puts "Guides: $kept nets keep their guides from [file tail $::start_guides], $moved take new ones ($file)"
}

# Note where every cell stands and what every net connects
# The detailed router keeps the wires of a net that still has them, so
# every net whose pins change or move has its wires taken out before
# routing.
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[[$inst getMaster] getName]"
  }
  return [lsort $pins]
}
proc start_change {} {
  global_route -start_incremental
  set ::eco_nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      dict set ::eco_nets [$net getName] [net_signature $net]
    }
  }
}

# Route every changed net again
# Antenna faults of the routed block
# Each gate pin over a limit, with its ratio and the limit, in a sorted
# list. A diode round that leaves this list as it was cannot clear the
# rest: the kit's cumulative ratio has no diode term, and the hold stage
# sizes such gates up (antenna_sizing.tcl).
proc antenna_faults {} {
  set file $::env(REPORTS_DIR)/eco_antennas.log
  file delete $file
  check_antennas -report_file $file
  if {![file readable $file]} {
    error "ECO: the antenna check wrote no report $file"
  }
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  set faults {}
  set pin ""
  set ratio ""
  foreach line $lines {
    if {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} {
      continue
    }
    if {[regexp {area ratio:\s+([0-9.]+)} $line -> ratio]} {
      continue
    }
    if {[regexp {Required ratio:\s+([0-9.]+)\s+\(([^)]*)\)\s+\(VIOLATED\)} $line -> limit kind]} {
      lappend faults [list $pin $kind $ratio $limit]
    }
  }
  return [lsort -unique $faults]
}

# Add diodes and route again while antenna faults change
proc antenna_rounds {title report} {
  set faults [antenna_faults]
  set rounds 0
  while {[llength $faults] > 0 && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    route_held $report
    incr rounds
    set left [antenna_faults]
    if {$left eq $faults} {
      puts "$title: diode round $rounds left [llength $left] antenna faults as they were, so no further round"
      break
    }
    set faults $left
  }
  puts "$title: [llength $faults] antenna faults after $rounds diode rounds"
}

proc route_changes {title} {
  set rerouted 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {[dict exists $::eco_nets $name] && [dict get $::eco_nets $name] eq [net_signature $net]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
  puts "$title: $rerouted nets to route again"
  set_aside_clock_wires

  # Route the whole design globally where the incremental search stops
  # The incremental search stops on a net whose pins lie on both sides of
  # a history bank (GRT-0183, heap underflow during 3D maze routing), as
  # on port buffer and split nets in route-20. Wires already in place
  # stay, and only the guides are worked out again.
  file delete $::env(RESULTS_DIR)/antenna_rounds.pending
  set incremental [expr {![catch {global_route -end_incremental} message]}]
  if {!$incremental} {
    puts "$title: incremental global routing stopped ($message), so every net is routed globally again"
    global_route -congestion_report_file $::env(REPORTS_DIR)/eco_global_congestion.rpt
    keep_start_guides
  }
  put_back_clock_wires
  global_connect
  if {[env_var_equals ECO_STOP grt]} {
    write_db $::env(ECO_ODB)
    exit
  }
  set report $::env(REPORTS_DIR)/eco_route_drc.rpt
  hold_clock_wires
  route_held $report

  # Leave the diode rounds to a new session after a stopped search
  # The stopped incremental routing leaves its database callback in
  # place, which marks every net that the detailed router writes as
  # changed. A diode round in the same session then routed the whole
  # design again in route-20 (62,876 faults in its first iteration).
  if {$incremental} {
    antenna_rounds $title $report
  } else {
    close [open $::env(RESULTS_DIR)/antenna_rounds.pending w]
    puts "$title: diode rounds left to flow/antenna_rounds.tcl"
  }
  release_clock_wires
  check_wires $title
}

# Stop on any net left without wires
proc check_wires {title} {
  set open {}
  foreach net [[ord::get_db_block] getNets] {
    set terms [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {![$net isSpecial] && $terms >= 2 && [$net getWire] eq "NULL"} {
      lappend open [$net getName]
    }
  }
  if {[llength $open] > 0} {
    error "ECO: [llength $open] nets left without wires: [lrange $open 0 9]"
  }
  puts "$title: every net has wires"
}


# Hold the clock tree in place
# The tree's buffers and clock gates, every cell that drives a clock net,
# stay where clock tree synthesis put them, so that legalizing new or
# moved cells never moves a clock pin and reroutes a clock net. Data
# buffers are not held: a repair that sized one up to sg13g2_buf_16 left
# it held where it overlapped its neighbours.
proc hold_clock_cells {} {
  set ::held_cells {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      lappend ::held_cells $inst
    }
  }
  puts "Held [llength $::held_cells] clock tree cells in place"
}
proc release_held_cells {} {
  foreach inst $::held_cells {
    $inst setPlacementStatus PLACED
  }
}

# Keep the clock tree's inner wires through incremental global routing
# Incremental global routing reroutes nets beyond the changed ones where
# the changes crowd its grid, and takes the detailed wires of each net
# that it reroutes. On route-9's routed database it so took the wires of
# the trunk's last net, the west tap's net and the west half's net,
# whose pins had not changed, and the detailed router then routed them
# again in many pieces. The wires of the tree's inner nets (see
# hold_clock_wires below) are therefore set aside while it runs and put
# back afterwards; their new guides serve only the next global routing.
proc inner_clock_net {net} {
  if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [$iterm getIoType] eq "INPUT"} {
      if {![regexp {^sg13g2_(buf|inv|slgcp)_} [[[$iterm getInst] getMaster] getName]]} {
        return 0
      }
    }
  }
  return 1
}

# Hold the stall enable's repeater lines as well
# Its long repeater nets carry the non-default rule stall_line from
# placement on. Their pins never change, and a reroute of one by the ECO's
# incremental global routing added 0.12 ns to the stall enable (route-10).
proc held_net {net} {
  if {[inner_clock_net $net]} {
    return 1
  }
  set rule [$net getNonDefaultRule]
  return [expr {$rule ne "NULL" && [$rule getName] eq "stall_line" && ![$net isSpecial]}]
}
proc set_aside_clock_wires {} {
  set ::aside_wires {}
  foreach net [[ord::get_db_block] getNets] {
    if {![held_net $net]} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    $wire detach
    lappend ::aside_wires [list $net $wire]
  }
  puts "Set aside the wires of [llength $::aside_wires] inner clock and stall enable nets for global routing"
}
proc put_back_clock_wires {} {
  foreach entry $::aside_wires {
    lassign $entry net wire
    if {[$net getWire] ne "NULL"} {
      error "ECO: global routing gave the held net [$net getName] wires"
    }
    $wire attach $net
  }
  puts "Put back the wires of [llength $::aside_wires] inner clock and stall enable nets"
  set ::aside_wires {}
}

# Hold the clock nets' wires through detailed routing
# The detailed router rips up and reroutes any net near a change, clock
# nets too, whatever their wire type or do-not-touch mark: route-9's ECO
# rerouted the trunk's last net and the west tap's net in many pieces and
# nearly doubled their capacitance. A special net is never routed, and
# its special wires are fixed shapes to the router. Every clock net that
# still has its wires therefore lends them to itself as special wires
# and is marked special for the routing; its own wires are set aside and
# come back unchanged afterwards. Where a net has a non-default spacing,
# the fixed shapes are widened by the extra spacing on each side, so
# that new wires keep that spacing from it. The router reads the global
# routing guides of special nets too and stops on them (DRT-0218), so a
# held net's guides are set aside with its wires. Only the tree's inner
# nets, whose loads are all buffers, inverters or clock gates, are held:
# with the nets to the registers held as well, 29 Metal2 spacing faults
# between them and signal wires at register pins stayed unresolved. A
# short net to registers costs little when it is rerouted.
proc hold_clock_wires {} {
  set ::held_wires {}
  set shapes 0
  set block [ord::get_db_block]

  set leaves 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }

    # Leave a net that clocks a register or an SRAM to the router
    if {![held_net $net]} {
      if {[$net getSigType] eq "CLOCK"} {
        incr leaves
      }
      continue
    }

    set rule [$net getNonDefaultRule]
    set swire [odb::dbSWire_create $net ROUTED]
    set itr [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $itr begin $wire
    while {[$itr getNextPath $path]} {
      while {[$itr getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          lassign [$shape getViaXY] x y
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          odb::dbSBox_create $swire $via $x $y NONE
        } else {
          set layer [$shape getTechLayer]
          set extra 0
          if {$rule ne "NULL"} {
            set layer_rule [$rule getLayerRule $layer]
            if {$layer_rule ne "NULL"} {
              set extra [expr {max(0, [$layer_rule getSpacing] - [$layer getSpacing])}]
            }
          }
          odb::dbSBox_create $swire $layer [expr {[$shape xMin] - $extra}] [expr {[$shape yMin] - $extra}] \
            [expr {[$shape xMax] + $extra}] [expr {[$shape yMax] + $extra}] NONE
        }
        incr shapes
      }
    }
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    $net clearGuides
    $wire detach
    $net setSpecial
    lappend ::held_wires [list $net $wire $swire $guides]
  }
  puts "Held the wires of [llength $::held_wires] clock and stall enable nets ($shapes shapes) for detailed routing;\
    $leaves nets that clock registers or SRAMs are left to the router"
  clear_pin_access
}

# Clear the router's pin access records
# The database keeps the pin access points of the last detailed routing.
# The router loads them, skips the pins of special nets, and stopped with
# a segmentation fault in dbITerm::setAccessPoint while writing its result
# with held nets in place. With the records cleared, it finds every pin's
# access afresh, as on a placed database. Nothing in the layout changes.
proc clear_pin_access {} {
  set block [ord::get_db_block]
  set last -1
  set masters {}
  foreach inst [$block getInsts] {
    set last [expr {max($last, [$inst getPinAccessIdx])}]
    dict set masters [[$inst getMaster] getName] [$inst getMaster]
    $inst setPinAccessIdx -1
  }
  dict for {name master} $masters {
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        for {set index 0} {$index <= $last} {incr index} {
          $mpin clearPinAccess $index
        }
      }
    }
  }
  set destroyed 0
  foreach point [$block getAccessPoints] {
    odb::dbAccessPoint_destroy $point
    incr destroyed
  }
  puts "Pin access records cleared: [dict size $masters] masters, [expr {$last + 1}] patterns, $destroyed block access points"
}
proc release_clock_wires {} {
  foreach entry $::held_wires {
    lassign $entry net wire swire guides
    if {[$net getWire] ne "NULL"} {
      error "ECO: the detailed router gave the held clock net [$net getName] wires"
    }
    odb::dbSWire_destroy $swire
    $net clearSpecial
    $wire attach $net
    foreach guide $guides {
      lassign $guide layer via_layer x0 y0 x1 y1 congested jumper connected
      set made [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
      $made setIsJumper $jumper
      $made setIsConnectedToTerm $connected
    }
  }
  puts "Released the wires of [llength $::held_wires] clock nets"
  set ::held_wires {}
}

# Route with the clock tree's inner wires held
# The router keeps its own copy of the design from its first run in a
# session and follows later changes only in part: a net that was special
# in one run and regular in the next stopped it (DRT-0053, DRT-0218). The
# wires are therefore held once, before the session's first detailed
# routing, through every antenna round, and released after the last.
# Held wires cannot give way, so a fault against one of them can stay
# (trial p6 of runs/power_1.rst left two Metal2 spacing faults at held
# wires in the ECO). Each run is cut at ten iterations, and a fault left
# is reported and passed on to the mending sessions after the hold and
# spare stages, which route with nothing held and stop on any fault.
proc count_route_faults {report} {
  if {![file readable $report]} {
    error "ECO: the detailed router wrote no report $report"
  }
  set channel [open $report]
  set text [read $channel]
  close $channel
  return [regexp -all -line {^violation type:} $text]
}
proc route_held {report} {
  file delete $report
  detailed_route -output_drc $report -verbose 1 -droute_end_iter 10
  set faults [count_route_faults $report]
  if {$faults > 0} {
    puts "Detailed routing with the held wires: $faults router faults left for the mending session (see $report)"
  } else {
    puts "Detailed routing with the held wires: no fault"
  }
}
