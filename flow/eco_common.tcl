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
proc report_figures {title} {
  puts "$title"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  report_check_types -max_slew -max_capacitance -violators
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
  global_route -end_incremental
  global_connect
  if {[env_var_equals ECO_STOP grt]} {
    write_db $::env(ECO_ODB)
    exit
  }
  set report $::env(REPORTS_DIR)/eco_route_drc.rpt
  detailed_route -output_drc $report -verbose 1
  set rounds 0
  while {[check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    detailed_route -output_drc $report -verbose 1
    incr rounds
  }

  # Stop on any net left without wires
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
# The tree's buffers and clock gates stay where clock tree synthesis put
# them, so that legalizing new or moved cells never moves a clock pin and
# reroutes a clock net. Data buffers of the same size are held too, which
# costs nothing.
proc hold_clock_cells {} {
  set ::held_cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ne "sg13g2_buf_16" && ![string match sg13g2_slgcp* $master]} {
      continue
    }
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
