# Read data ECO

# The placer pulls the read registers of banks 1, 2, 4 and 5 toward the
# row muxes in the channel's west half, up to 1.8 mm from their SRAM
# pins. Repair then drives each read data net through five or six
# sg13g2_buf_4 repeaters, which take about 1.4 ns of the 1.4 ns left after
# the SRAM's clock-to-output, and its A_DOUT pin sees more than the 64 fF
# that its tables cover. Moving the registers to their pins at placement
# kept global routing from converging, and on the routed database it drags
# the capture clock and reset nets along. The registers therefore stay,
# and each long read data net gets a placed line of strong repeaters that
# starts at its pin.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source $::env(PROJECT_SDC)
set ::clock_tree_built 1
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {int(($::env(MACRO_HALO) + 2) * $dbu)}]

source $::env(HOOK_DIR)/eco_common.tcl

# Take out the fill cells and load the global routes
# Incremental global routing needs the routes of the unchanged nets, and
# without them it crashes at its end.
remove_fillers
read_database_guides 5_4_eco_start

start_change

# Find each read register and the repeaters between it and its pin
# A pin's net is followed through buffers that drive exactly one load.
# Pins that reach more than one register, or any other cell, stay as
# they are.
proc read_register {iterm} {
  set buffers {}
  set net [$iterm getNet]
  while {1} {
    set loads {}
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        lappend loads $load
      }
    }
    if {[llength $loads] != 1 || [llength [$net getBTerms]] > 0} {
      return {}
    }
    set inst [[lindex $loads 0] getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      lappend buffers $inst
      set net [[$inst findITerm X] getNet]
      continue
    }
    if {![[$inst getMaster] isSequential]} {
      return {}
    }
    return [list $inst $buffers]
  }
}

set far_limit 300.0
set lines {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set box [$macro getBBox]
  set facing_south [expr {[$macro getOrient] eq "R0"}]
  foreach iterm [$macro getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set found [read_register $iterm]
    if {$found eq {}} {
      continue
    }
    lassign $found register buffers
    lassign [$iterm getAvgXY] ok x0 y0
    lassign [[$register findITerm D] getAvgXY] ok x1 y1
    set length [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
    if {$length < $far_limit} {
      continue
    }

    # Start the line outside the halo in front of the pin
    if {$facing_south} {
      set y0 [expr {[$box yMin] - $halo}]
    } else {
      set y0 [expr {[$box yMax] + $halo}]
    }
    lappend lines [list $iterm $register $buffers $x0 $y0 $x1 $y1]
  }
}

# Space the repeaters evenly from the pin toward the register
# Repair's repeaters are kept, sized up and moved, since deleting cells
# under incremental global routing crashes it at its end. A net without
# a repeater gets one at its pin.
estimate_parasitics -placement
set line_master [[ord::get_db] findMaster sg13g2_buf_8]
set moved 0
set added 0
foreach line $lines {
  lassign $line iterm register buffers x0 y0 x1 y1
  if {[llength $buffers] == 0} {
    set base "[string map {/ _ [ _ ] _ $ _ \\ {}} [$register getName]]_read"
    insert_buffer -buffer_cell [$line_master getName] -net [[$iterm getNet] getName] \
      -location [list [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}]] -buffer_name $base -net_name $base
    incr added
    continue
  }
  set count [llength $buffers]
  for {set index 0} {$index < $count} {incr index} {
    set buffer [lindex $buffers $index]
    set fraction [expr {double($index) / $count}]
    $buffer swapMaster $line_master
    $buffer setLocation [expr {int($x0 + $fraction * ($x1 - $x0))}] [expr {int($y0 + $fraction * ($y1 - $y0))}]
    incr moved
  }
}
puts "Read data: [llength $lines] lines, $moved repeaters moved and sized up, $added added"
global_connect

# Legalize and route the repeater lines
hold_clock_cells
detailed_placement
release_held_cells
check_placement -verbose
route_changes "Read data"

# Hand the routed lines to the repair step
write_db $::env(RESULTS_DIR)/5_4_eco_lines.odb
