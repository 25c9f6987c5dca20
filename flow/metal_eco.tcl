# Metal-only change

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_base.odb 6_0_base.sdc
source $::env(HOOK_DIR)/eco_common.tcl
source $::env(HOOK_DIR)/keep_fillers.tcl
source $::env(HOOK_DIR)/metal_eco_plan.tcl
set block [ord::get_db_block]
set fanout_limit 8

proc find_term {name} {
  set block [ord::get_db_block]
  set slash [string last / $name]
  set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    error "Metal ECO: no instance for $name"
  }
  set term [$inst findITerm [string range $name [expr {$slash + 1}] end]]
  if {$term eq "NULL"} {
    error "Metal ECO: no pin $name"
  }
  return $term
}

# Follow an input port through its input buffers
# The port's own net reaches only the input buffer, so the change takes
# the first net down the chain that feeds logic.
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "Metal ECO: no port $name"
  }
  set net [$bterm getNet]
  while 1 {
    set buffers {}
    set logic 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[regexp {^sg13g2_buf_} [[[$iterm getInst] getMaster] getName]]} {
        lappend buffers [$iterm getInst]
      } else {
        incr logic
      }
    }
    if {$logic > 0} {
      return $net
    }
    if {[llength $buffers] != 1} {
      error "Metal ECO: port $name reaches [llength $buffers] buffers and no logic on [$net getName]"
    }
    set net [[lindex $buffers 0] findITerm X]
    set net [$net getNet]
  }
}

proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# Note every cell and its place
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
    [$inst getPlacementStatus]]
}

# Check the spares before they are used
foreach name $metal_eco_spares {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "Metal ECO: no spare cell $name"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      error "Metal ECO: spare $name already drives [[$iterm getNet] getName]"
    }
    if {[$iterm isInputSignal] && ([$iterm getNet] eq "NULL" || ![string match spare_g*_tie*_net [[$iterm getNet] getName]])} {
      error "Metal ECO: spare input [$inst getName]/[[$iterm getMTerm] getName] is not on a tie net"
    }
  }
}

# Resolve every join on the release 1.3 database
set resolved {}
foreach join $metal_eco_joins {
  lassign $join pin target
  set term [find_term $pin]
  if {![$term isInputSignal]} {
    error "Metal ECO: $pin is no input"
  }
  regexp {^(\w+):(.*)$} $target all kind name
  switch $kind {
    pin {
      set net [[find_term $name] getNet]
      if {$net eq "NULL"} {
        error "Metal ECO: $name is on no net"
      }
    }
    port {
      set net [port_net $name]
    }
    net {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "Metal ECO: no net $name"
      }
    }
    new {
      set net $name
    }
    default {
      error "Metal ECO: unknown target $target"
    }
  }
  lappend resolved [list $term $pin $kind $net]
}
foreach entry $resolved {
  lassign $entry term pin kind net
  if {$kind ne "new"} {
    puts "Metal ECO: $pin will join [$net getName]"
  }
}

# Load the global routes
read_database_guides 6_0_metal_eco_start
start_change

# Free the spares and their tie nets from do-not-touch
set tie_nets {}
foreach name $metal_eco_spares {
  set inst [$block findInst $name]
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [string match spare_g*_tie*_net [$net getName]]} {
      $net setDoNotTouch 0
      dict set tie_nets [$net getName] $net
    }
  }
}

# Make the new nets
foreach entry $metal_eco_new_nets {
  lassign $entry name driver
  if {[$block findNet $name] ne "NULL"} {
    error "Metal ECO: net $name exists already"
  }
  set net [odb::dbNet_create $block $name]
  set term [find_term $driver]
  if {![$term isOutputSignal] || [$term getNet] ne "NULL"} {
    error "Metal ECO: $driver is no free output"
  }
  $term connect $net
  puts "Metal ECO: made $name, driven by $driver"
}

# Cut and join
set touched {}
foreach entry $resolved {
  lassign $entry term pin kind net
  if {$kind eq "new"} {
    set net [$block findNet $net]
    if {$net eq "NULL"} {
      error "Metal ECO: no new net for $pin"
    }
  }
  set old [$term getNet]
  if {$old ne "NULL"} {
    $term disconnect
    puts "Metal ECO: cut $pin from [$old getName]"
    dict set touched [$old getName] $old
  }
  $term connect $net
  puts "Metal ECO: joined $pin to [$net getName]"
  dict set touched [$net getName] $net
}

# Check what the change left
set faults 0
dict for {name net} $touched {
  set drivers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    }
  }
  set loads [load_count $net]
  puts "Metal ECO: $name has $drivers driver and $loads loads"
  if {$drivers != 1 || $loads > $fanout_limit} {
    puts "Metal ECO: $name breaks the fanout limit or has no single driver"
    incr faults
  }
}
foreach name $metal_eco_spares {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      puts "Metal ECO: $name/[[$iterm getMTerm] getName] is left open"
      incr faults
    }
  }
}
if {$faults > 0} {
  error "Metal ECO: $faults faults in the connections"
}

# Hold the spares and tie nets again
foreach name $metal_eco_spares {
  [$block findInst $name] setDoNotTouch 1
}
dict for {name net} $tie_nets {
  $net setDoNotTouch 1
}

# Route the changed nets
# Only wires and vias may change, so an antenna fault stops the stage
# instead of getting a diode. The flow's repair by jumpers alone works on
# global routes: after detailed routing it left a fault on a 630 um input
# wire unchanged, and before it, it gave held clock nets new wires.
set rerouted {}
foreach net [$block getNets] {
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
  lappend rerouted $name
}
puts "Metal ECO: [llength $rerouted] nets to route again: $rerouted"
set_aside_fillers
set_aside_clock_wires
global_route -end_incremental
put_back_clock_wires
global_connect
set report $::env(REPORTS_DIR)/metal_eco_drc.rpt
hold_clock_wires
route_held $report
release_clock_wires
if {[check_antennas -verbose]} {
  write_db $::env(ECO_ODB).antenna
  error "Metal ECO: antenna faults after routing; a diode would add a cell"
}
put_back_fillers

# Stop on any net left without wires
foreach net [$block getNets] {
  set terms [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {![$net isSpecial] && $terms >= 2 && [$net getWire] eq "NULL"} {
    error "Metal ECO: [$net getName] has no wires"
  }
}

# Stop if any cell moved, changed, came or went
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    puts "Metal ECO: $name is new"
    incr changed
  } elseif {[list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]] \
      ne [dict get $before $name]} {
    puts "Metal ECO: $name moved or changed"
    incr changed
  }
}
if {[llength [$block getInsts]] != [dict size $before]} {
  puts "Metal ECO: [expr {[dict size $before] - [llength [$block getInsts]]}] cells went"
  incr changed
}
if {$changed > 0} {
  error "Metal ECO: $changed cells differ from release 1.3"
}
check_placement
write_db $::env(ECO_ODB)
