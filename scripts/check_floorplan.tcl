# Floorplan, scan and grid check

# Run on a placed database: ODB=build/flow/placed.odb openroad -exit scripts/check_floorplan.tcl
# UTIL_TARGET and UTIL_TOLERANCE (percent) override the outline's target.

set script_dir [file dirname [file normalize [info script]]]
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc check {ok message} {
  global failures
  if {$ok} {
    puts "PASS  $message"
  } else {
    puts "FAIL  $message"
    incr failures
  }
}

# Read the project's open items
# A target missed and listed in signoff/pending under its own key stays
# open: it is printed, and fails the check only once it is met and still
# listed.
set pending_file [expr {[info exists ::env(PENDING)] ? $::env(PENDING) : [file join [file dirname $script_dir] signoff pending]}]
if {![file readable $pending_file]} {
  puts "FAIL  cannot read the open items in $pending_file"
  puts "Floorplan check: FAILED"
  exit 1
}
set channel [open $pending_file]
set open_keys {}
foreach line [split [read $channel] "\n"] {
  set key [lindex [split [string trim $line]] 0]
  if {$key ne "" && [string first : $key] < 0} {
    lappend open_keys $key
  }
}
close $channel
set opens 0

proc check_open {key ok message} {
  global failures opens open_keys
  set listed [expr {[lsearch -exact $open_keys $key] >= 0}]
  if {$ok && !$listed} {
    puts "PASS  $message"
  } elseif {$ok} {
    puts "FAIL  $message, but signoff/pending still lists $key"
    incr failures
  } elseif {$listed} {
    puts "OPEN  $message (signoff/pending: $key)"
    incr opens
  } else {
    puts "FAIL  $message"
    incr failures
  }
}

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc box_set {box {grow 0}} {
  return [odb::newSetFromRect [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
    [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
}

# Utilization
source [file join $script_dir measure_utilization.tcl]
set util_target [expr {[info exists ::env(UTIL_TARGET)] ? $::env(UTIL_TARGET) : 52.0}]
set util_tolerance [expr {[info exists ::env(UTIL_TOLERANCE)] ? $::env(UTIL_TOLERANCE) : 3.0}]
check_open floorplan_utilization [expr {abs($utilization - $util_target) <= $util_tolerance}] \
  [format "utilization %.1f%% within %.1f of %.1f%% (tool figure %.1f%%)" \
    $utilization $util_tolerance $util_target $tool_utilization]

# Macros by master and bank
set core [$block getCoreArea]
set delay_banks {}
set history_banks {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  lappend macros $inst
  regexp {gen_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank
  if {[$master getName] eq "RM_IHPSG13_1P_2048x64_c2_bm_bist"} {
    dict set delay_banks $bank $inst
  } elseif {[$master getName] eq "RM_IHPSG13_1P_1024x64_c2_bm_bist"} {
    dict set history_banks $bank $inst
  }
}
check [expr {[dict size $delay_banks] == 6 && [dict size $history_banks] == 2 && [llength $macros] == 8}] \
  "macros: [dict size $delay_banks] delay-line banks, [dict size $history_banks] history banks, [llength $macros] in all"
if {[dict size $delay_banks] != 6 || [dict size $history_banks] != 2} {
  puts "Floorplan check: FAILED, macros missing"
  exit 1
}

# Macro placement and orientation
# North banks (delay 0 to 2, history 0) are R0 with their pins facing south,
# south banks MX with their pins facing north.
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
foreach inst $macros {
  set box [$inst getBBox]
  set north [expr {[$box yMin] > $core_middle}]
  set expected [expr {$north ? "R0" : "MX"}]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] \
    && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  check [expr {$inside && [$inst getOrient] eq $expected && [$inst isFixed]}] \
    "[$inst getName] [$inst getOrient] fixed in the core, [expr {$north ? "north" : "south"}] row wants $expected"
}
set pairs_clear 1
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      set pairs_clear 0
    }
  }
}
check $pairs_clear "no two macros overlap"
set grid [[ord::get_db_tech] getManufacturingGrid]
set off_grid 0
foreach inst $macros {
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    incr off_grid
  }
}
check [expr {$off_grid == 0}] "macros on the [um $grid] um manufacturing grid ($off_grid off it)"
foreach bank {0 1 2} {
  set north [[dict get $delay_banks $bank] getBBox]
  set south [[dict get $delay_banks [expr {$bank + 3}]] getBBox]
  check [expr {[$north yMin] > $core_middle && [$south yMax] < $core_middle && [$north xMin] == [$south xMin]}] \
    "delay-line banks $bank and [expr {$bank + 3}] share column [expr {$bank + 1}]"
}

# Halos
# Rows are cut around every macro and its halo, so legalization can put no
# cell there. Global placement still leaves some cells over the halos and
# macro edges, which are counted but are no miss before legalization.
set halo_dbu [expr {round($macro_halo * $dbu)}]
set halo_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach macro $macros {
    set keep_out [$macro getBBox]
    if {[$box xMin] < [$keep_out xMax] + $halo_dbu && [$box xMax] > [$keep_out xMin] - $halo_dbu \
        && [$box yMin] < [$keep_out yMax] + $halo_dbu && [$box yMax] > [$keep_out yMin] - $halo_dbu} {
      incr halo_rows
    }
  }
}
check [expr {$halo_rows == 0}] "no placement row inside a macro's [format %.1f $macro_halo] um halo ($halo_rows found)"
set covered_cells 0
set halo_cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach macro $macros {
    set keep_out [$macro getBBox]
    if {$x > [$keep_out xMin] - $halo_dbu && $x < [$keep_out xMax] + $halo_dbu \
        && $y > [$keep_out yMin] - $halo_dbu && $y < [$keep_out yMax] + $halo_dbu} {
      incr halo_cells
      if {$x > [$keep_out xMin] && $x < [$keep_out xMax] && $y > [$keep_out yMin] && $y < [$keep_out yMax]} {
        incr covered_cells
      }
      break
    }
  }
}
puts "NOTE  $covered_cells cell centres inside macros and $halo_cells in halos before legalization"

# Routing channel beside the south history bank
set south_history [[dict get $history_banks 1] getBBox]
set north_history [[dict get $history_banks 0] getBBox]
set column3_south [[dict get $delay_banks 5] getBBox]
set channel_width [um [expr {[$south_history xMin] - [$column3_south xMax]}]]
check [expr {$channel_width >= 50.0}] [format "channel beside the south history bank %.2f um, at least 50 um" $channel_width]
set channel_cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$south_history xMin] && [$box xMax] > [$column3_south xMax] \
      && [$box yMin] < [$south_history yMax]} {
    incr channel_cells
  }
}
check [expr {$channel_cells == 0}] "routing channel free of cells ($channel_cells found)"

# Slot beside the north history bank
set column3_north [[dict get $delay_banks 2] getBBox]
set slot_cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$north_history xMin] && [$box xMax] > [$column3_north xMax] \
      && [$box yMax] > [$north_history yMin] - $halo_dbu} {
    incr slot_cells
  }
}
check [expr {$slot_cells == 0}] "slot beside the north history bank free of cells ($slot_cells found)"

# Region densities
# channel: between the delay-line rows, up to column 4
# column 4: between the history banks
# strip: under the south history bank
set column4_west [$south_history xMin]
set south_row_top [[[dict get $delay_banks 3] getBBox] yMax]
set north_row_bottom [[[dict get $delay_banks 0] getBBox] yMin]
set regions [dict create \
  channel [list [$core xMin] $south_row_top $column4_west $north_row_bottom] \
  column4 [list $column4_west [$south_history yMax] [$core xMax] [$north_history yMin]] \
  strip [list $column4_west [$core yMin] [$core xMax] [$south_history yMin]]]
set keep_out_sets {}
foreach macro $macros {
  lappend keep_out_sets [box_set [$macro getBBox] $halo_dbu]
}
foreach blockage [$block getBlockages] {
  lappend keep_out_sets [box_set [$blockage getBBox]]
}
set keep_out_set [odb::orSets $keep_out_sets]
set region_cells [dict create channel 0.0 column4 0.0 strip 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced] || [$master getType] eq "CORE_SPACER"} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict for {region rect} $regions {
    lassign $rect x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      dict set region_cells $region [expr {[dict get $region_cells $region] \
        + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    }
  }
}
dict for {region rect} $regions {
  set free [set_area_um2 [odb::subtractSet [odb::newSetFromRect {*}$rect] $keep_out_set] $dbu]
  set density [expr {$free > 0 ? 100.0 * [dict get $region_cells $region] / $free : 100.0}]
  check_open floorplan_${region}_density [expr {$density < 65.0}] \
    [format "%s density %.1f%% (%.0f um2 of cells in %.0f um2 free), under 65%%" \
    $region $density [dict get $region_cells $region] $free]
}

# Parameter registers
set misplaced {}
set parameter_flops 0
foreach inst [$block getInsts] {
  set q [$inst findITerm Q]
  if {$q eq "NULL" || [$q getNet] eq "NULL"} {
    continue
  }
  if {![regexp {u_frame_params|u_apb_regs} "[$inst getName] [[$q getNet] getName]"]} {
    continue
  }
  incr parameter_flops
  if {[[$inst getBBox] yMax] <= [$south_history yMin]} {
    lappend misplaced [$inst getName]
  }
}
check [expr {$parameter_flops > 0 && [llength $misplaced] == 0}] \
  "no parameter register south of the south history bank ([llength $misplaced] of $parameter_flops: [lrange $misplaced 0 4])"

# Pin sides
set die [$block getDieArea]
set south_ports {apb_* pclk presetn rst_n test_mode scan_en scan_in* scan_out*}
set wrong_side {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength $pins] == 0} {
    lappend wrong_side "$name (unplaced)"
    continue
  }
  set box [[lindex $pins 0] getBBox]
  set side ""
  if {[$box xMin] <= [$die xMin]} {
    set side west
  } elseif {[$box xMax] >= [$die xMax]} {
    set side east
  } elseif {[$box yMin] <= [$die yMin]} {
    set side south
  } elseif {[$box yMax] >= [$die yMax]} {
    set side north
  }
  set expected ""
  if {[string match {lexp_*} $name] || [string match {sexp_*} $name]} {
    set expected west
  } elseif {[string match {hdr_*} $name]} {
    set expected east
  } elseif {$name eq "clk"} {
    set expected west
    if {$side eq "west" && [um [expr {[$box yMin] - [$die yMin]}]] > 100.0} {
      set side "west, [format %.0f [um [expr {[$box yMin] - [$die yMin]}]]] um from the southwest corner"
    }
  } else {
    foreach pattern $south_ports {
      if {[string match $pattern $name]} {
        set expected south
      }
    }
  }
  if {$side ne $expected} {
    lappend wrong_side "$name ($side, expected $expected)"
  }
}
check [expr {[llength $wrong_side] == 0}] "pin sides by interface ([llength $wrong_side] wrong: [lrange $wrong_side 0 4])"

# Routing layers
set config [file join $script_dir .. flow config.mk]
set layers {}
set stream [open $config]
foreach line [split [read $stream] "\n"] {
  if {[regexp {^export (MIN|MAX)_ROUTING_LAYER\s*\??=\s*(\S+)} $line -> end layer]} {
    dict set layers $end $layer
  }
}
close $stream
check [expr {[dict exists $layers MIN] && [dict get $layers MIN] eq "Metal2" \
  && [dict exists $layers MAX] && [dict get $layers MAX] eq "Metal5"}] \
  "flow routes signals on Metal2 to Metal5 ($layers)"
set high_pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {$layer ne "TopMetal1"} {
          lappend high_pins "[$bterm getName] on $layer"
        }
      } elseif {$layer ni {Metal2 Metal3 Metal4 Metal5}} {
        lappend high_pins "[$bterm getName] on $layer"
      }
    }
  }
}
check [expr {[llength $high_pins] == 0}] "signal pins on Metal2 to Metal5, supply pins on TopMetal1 ([lrange $high_pins 0 4])"
set top_metal2 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "TopMetal2"} {
        incr top_metal2
      }
    }
  }
}
check [expr {$top_metal2 == 0}] "TopMetal2 left free ($top_metal2 shapes)"

# Scan chains
# Follow each chain from scan_in through SCD and Q to scan_out, and find
# the clock of every flop by tracing its CLK net back to a port.
proc clock_port {iterm} {
  global clock_of_net
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  if {[info exists clock_of_net($net)]} {
    return $clock_of_net($net)
  }
  set port ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set port [$bterm getName]
    }
  }
  if {$port eq ""} {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      foreach input {CLK A} {
        set next [$inst findITerm $input]
        if {$next ne "NULL"} {
          set port [clock_port $next]
          break
        }
      }
    }
  }
  set clock_of_net($net) $port
  return $port
}

set scan_flops {}
set enables_off 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
    set enable [[$inst findITerm SCE] getNet]
    if {$enable eq "NULL" || [clock_port [$inst findITerm SCE]] ne "scan_en" && [$enable getName] ne "scan_en"} {
      incr enables_off
    }
  } elseif {[regexp {^sg13g2_(df|dl[hl])} [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
    incr enables_off
  }
}
check [expr {$enables_off == 0}] "every register is a scan flop enabled by scan_en ($enables_off not)"

# Tell whether a net carries scan_en, directly or behind buffers
proc carries_scan_en {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq "scan_en"} {
      return 1
    }
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} {
    return 0
  }
  return [carries_scan_en [[[$driver getInst] findITerm A] getNet]]
}

# Find the next scan flop or scan_out behind a net, through buffers, the
# delay cells that hold repair puts on scan links, and the AND gate with
# scan_en in front of each scan output.
proc scan_successor {net chain} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq "scan_out\[$chain\]"} {
      return [list port $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      return [list flop [$iterm getInst]]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    set follow [expr {[regexp {^sg13g2_(buf|dlygate)} $master] && $pin eq "A"}]
    if {[string match sg13g2_and2* $master] && $pin eq "A"} {
      set follow [carries_scan_en [[$inst findITerm B] getNet]]
    }
    if {$follow} {
      set found [scan_successor [[$inst findITerm X] getNet] $chain]
      if {[llength $found]} {
        return $found
      }
    }
  }
  return {}
}

set chained 0
for {set chain 0} {$chain < 8} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set domains {}
  set length 0
  set last ""
  set ended 0
  while {$net ne "NULL" && $length <= [llength $scan_flops]} {
    lassign [scan_successor $net $chain] kind object
    if {$kind eq "port"} {
      set ended 1
      break
    } elseif {$kind ne "flop"} {
      break
    }
    lappend domains [clock_port [$object findITerm CLK]]
    set last $object
    set net [[$object findITerm Q] getNet]
    incr length
  }
  set domains [lsort -unique $domains]
  set expected [expr {$chain == 0 ? "pclk" : "clk"}]
  set last_name [expr {$last eq "" ? "" : "[$last getName] [[[$last findITerm Q] getNet] getName]"}]
  set synchronizer_end [regexp {u_(reset_)?sync} $last_name]
  check [expr {$ended && $length > 0 && $domains eq $expected && !$synchronizer_end}] \
    "scan chain $chain: $length flops on '$domains' (expected $expected), reaches scan_out\[$chain\]: $ended, ends on a synchronizer: $synchronizer_end"
  incr chained $length
}
check [expr {$chained == [llength $scan_flops]}] "scan chains hold $chained of [llength $scan_flops] flops"

# Supply grid
# Every supply pin must be on its net, and every SRAM's VDD! stubs must
# meet a Metal5 VDD strap through Via4.
set loose_supplies {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend loose_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
check [expr {[llength $loose_supplies] == 0}] \
  "every supply pin on a supply net of its kind ([llength $loose_supplies] not: [lrange $loose_supplies 0 4])"
foreach net {VDD VSS} {
  set grid_ok [expr {![catch {check_power_grid -net $net} message]}]
  check $grid_ok "check_power_grid on $net"
}
set via4_boxes {}
foreach swire [[$block findNet VDD] getSWires] {
  foreach wire [$swire getWires] {
    if {[$wire isVia] && [[[$wire getBlockVia] getBottomLayer] getName] eq "Metal4"} {
      lappend via4_boxes [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
    }
  }
}
foreach macro $macros {
  set master [$macro getMaster]
  set origin [$macro getBBox]
  set master_height [$master getHeight]
  set stubs 0
  set fed 0
  foreach mpin [[$master findMTerm VDD!] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box yMax] >= $master_height / 2} {
        continue
      }
      incr stubs

      # Place the stub as the instance is placed (R0 or MX)
      set x0 [expr {[$origin xMin] + [$box xMin]}]
      set x1 [expr {[$origin xMin] + [$box xMax]}]
      if {[$macro getOrient] eq "MX"} {
        set y0 [expr {[$origin yMax] - [$box yMax]}]
        set y1 [expr {[$origin yMax] - [$box yMin]}]
      } else {
        set y0 [expr {[$origin yMin] + [$box yMin]}]
        set y1 [expr {[$origin yMin] + [$box yMax]}]
      }
      foreach via $via4_boxes {
        lassign $via via_x0 via_y0 via_x1 via_y1
        if {$via_x0 < $x1 && $via_x1 > $x0 && $via_y0 < $y1 && $via_y1 > $y0} {
          incr fed
          break
        }
      }
    }
  }
  check [expr {$stubs > 0 && $fed == $stubs}] "[$macro getName]: $fed of $stubs VDD! stubs reach a Metal5 strap"
}

if {$failures} {
  puts "Floorplan check: FAILED, $failures misses"
  exit 1
}
if {$opens} {
  puts "Floorplan check: passed, with $opens open items listed in signoff/pending"
} else {
  puts "Floorplan check: passed"
}
