# Macro and pin placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# Give each tie input its own tie cell again after the buffer removal
source $::env(HOOK_DIR)/tie_fanout.tcl
tie_fanout_repair
tie_fanout_check

# Margins in um
set halo $::env(MACRO_HALO)
set west_gap 15.36
set column_gap 20.16
set east_gap 15.36
set strip_height 80.0
set min_channel 50.0

# Find the banks by master and bank number
set delay_banks {}
set history_banks {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {gen_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank]} {
    continue
  }
  if {$master eq "RM_IHPSG13_1P_2048x64_c2_bm_bist"} {
    dict set delay_banks $bank $inst
  } elseif {$master eq "RM_IHPSG13_1P_1024x64_c2_bm_bist"} {
    dict set history_banks $bank $inst
  }
}
if {[dict size $delay_banks] != 6 || [dict size $history_banks] != 2} {
  utl::error FLW 901 "expected 6 delay-line and 2 history banks, found\
    [dict size $delay_banks] and [dict size $history_banks]"
}
puts "Floorplan: found 6 delay-line banks and 2 history banks"

# Place the delay line in columns 1 to 3
# Banks 0 to 2 form the north row (R0, pins down) and banks 3 to 5 the
# south row (MX, pins up), so every bank faces the channel.
set bank_width [expr {[[[dict get $delay_banks 0] getMaster] getWidth] / double($dbu)}]
set bank_height [expr {[[[dict get $delay_banks 0] getMaster] getHeight] / double($dbu)}]
dict for {bank inst} $delay_banks {
  set column [expr {$bank % 3}]
  set x [expr {$core_x0 + $west_gap + $column * ($bank_width + $column_gap)}]
  if {$bank < 3} {
    set y [expr {$core_y1 - $bank_height}]
    set orientation R0
  } else {
    set y $core_y0
    set orientation MX
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}
set column3_east [expr {$core_x0 + $west_gap + 3 * $bank_width + 2 * $column_gap}]
set south_row_top [expr {$core_y0 + $bank_height}]
set north_row_bottom [expr {$core_y1 - $bank_height}]

# Place the short history in column 4
# The south bank sits above the strip that holds the APB pins and
# interface registers.
set history_width [expr {[[[dict get $history_banks 0] getMaster] getWidth] / double($dbu)}]
set history_height [expr {[[[dict get $history_banks 0] getMaster] getHeight] / double($dbu)}]
set column4_west [expr {$core_x1 - $east_gap - $history_width}]
set channel_width [expr {$column4_west - $column3_east}]
if {$channel_width < $min_channel} {
  utl::error FLW 902 "channel beside the south history bank is $channel_width um, below $min_channel um"
}
set north_history [dict get $history_banks 0]
place_macro -macro_name [$north_history getName] \
  -location [list $column4_west [expr {$core_y1 - $history_height}]] -orientation R0
$north_history setPlacementStatus FIRM
set south_history [dict get $history_banks 1]
place_macro -macro_name [$south_history getName] \
  -location [list $column4_west [expr {$core_y0 + $strip_height}]] -orientation MX
$south_history setPlacementStatus FIRM
set middle_bottom [expr {$core_y0 + $strip_height + $history_height}]
set middle_top [expr {$core_y1 - $history_height}]
puts [format "Floorplan: channel beside the south history bank is %.2f um" $channel_width]

# Keep cells out of the channel beside the south history bank
set blockage [odb::dbBlockage_create $block \
  [expr {round($column3_east * $dbu)}] [expr {round($core_y0 * $dbu)}] \
  [expr {round($column4_west * $dbu)}] [expr {round($middle_bottom * $dbu)}]]
puts "Floorplan: routing channel blocked for cells"

# Keep cells out of the slot beside the north history bank
# Between column 3's north bank and the north history bank the halos
# leave rows 19.84 um wide and 356 um deep, a dead end that the placer
# filled with stray registers, tie cells and repair buffers of column 4
# (182 cells in route-16's first build). No spare group fits there, and
# from either end of the slot no spare register could reach its middle
# within the 200 um rule: route-16's first spare plan stopped with five
# cells 200.4 to 203.8 um from the nearest spare register. Blocked, the
# slot holds no logic that needs a spare.
set north_slot [odb::dbBlockage_create $block \
  [expr {round($column3_east * $dbu)}] [expr {round(($middle_top - $halo) * $dbu)}] \
  [expr {round($column4_west * $dbu)}] [expr {round($core_y1 * $dbu)}]]
puts [format "Floorplan: slot beside the north history bank blocked for cells above %.2f um" [expr {$middle_top - $halo}]]

# Pins by interface edge

# Spread one group of pins evenly over a stretch of one edge, on the cells' grid.
proc place_pin_group {names edge from to} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set step [expr {($to - $from) / ([llength $names] + 1)}]
  set position $from
  foreach name $names {
    set position [expr {$position + $step}]
    if {$edge eq "south"} {
      set x [expr {round($position / 0.48) * 0.48}]
      set y [expr {[$die yMin] / double($dbu)}]
      place_pin -pin_name $name -layer Metal2 -location [list $x $y] -force_to_die_boundary
    } else {
      set x [expr {($edge eq "west" ? [$die xMin] : [$die xMax]) / double($dbu)}]
      set y [expr {round($position / 0.42) * 0.42}]
      place_pin -pin_name $name -layer Metal3 -location [list $x $y] -force_to_die_boundary
    }
  }
}

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

set long_pins [concat [bus lexp_tdata 24] lexp_tuser lexp_tlast lexp_tvalid lexp_tready]
set short_pins [concat [bus sexp_tdata 24] sexp_tuser sexp_tlast sexp_tvalid sexp_tready]
set channel_bottom [expr {$south_row_top + $halo}]
set channel_top [expr {$north_row_bottom - $halo}]
set channel_middle [expr {($channel_bottom + $channel_top) / 2}]
place_pin_group $short_pins west $channel_bottom $channel_middle
place_pin_group $long_pins west $channel_middle $channel_top

set output_pins [concat [bus hdr_tdata 40] hdr_tuser hdr_tlast hdr_tvalid hdr_tready]
place_pin_group $output_pins east [expr {$middle_bottom + $halo}] [expr {$middle_top - $halo}]

set south_pins [concat rst_n test_mode scan_en [bus scan_in 8] [bus scan_out 8] \
  [bus apb_paddr 12] apb_psel apb_penable apb_pwrite pclk presetn \
  [bus apb_pwdata 32] [bus apb_prdata 32] apb_pready apb_pslverr]
place_pin_group $south_pins south $column4_west [expr {$core_x1 - $east_gap}]

# Bring the core clock in at the southwest corner, beside the clock generator
place_pin_group clk west $core_y0 [expr {$core_y0 + 2 * $west_gap}]
puts "Floorplan: [llength [$block getBTerms]] pins placed"

# Buffer the ports here rather than at placement, so that the strip's
# buffers can be given their region before the placer runs.
buffer_ports

# Keep the strip for the south pins and their buffers
# A fence region holds the buffers in the strip and every other cell out of
# it, so no parameter register is walled off under the south history bank.
set strip [odb::dbRegion_create $block strip]
odb::dbBox_create $strip [expr {round($column4_west * $dbu)}] [expr {round($core_y0 * $dbu)}] \
  [expr {round($core_x1 * $dbu)}] [expr {round(($core_y0 + $strip_height - $halo) * $dbu)}]
$strip setRegionType INCLUSIVE
set strip_cells [odb::dbGroup_create $strip strip_cells]
foreach name $south_pins {
  set net [[$block findBTerm $name] getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[string match sg13g2_buf* [[[$iterm getInst] getMaster] getName]]} {
      $strip_cells addInst [$iterm getInst]
    }
  }
}
puts "Floorplan: [llength [$strip_cells getInsts]] port buffers kept in the strip"

# Keep the parameter sets in the middle of column 4
# The committed and frame sets are loaded by three clock gates, and
# left free they spread along the whole channel beside their consumers,
# which makes each gated branch of the clock tree as deep as the die is
# wide. A fence across column 4, sized for the sets after the scan swap,
# keeps each branch short and leaves the broadcast wires to repeaters.
set parameter_density 0.45
set parameter_area 0.0
set parameter_insts {}
foreach inst [$block getInsts] {
  if {[string match u_frame_params/* [$inst getName]]} {
    set master [$inst getMaster]
    set parameter_area [expr {$parameter_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    lappend parameter_insts $inst
  }
}
set fence_x0 [expr {$column4_west - $halo}]
set fence_x1 [expr {$core_x1 - $east_gap}]
set fence_height [expr {$parameter_area / $parameter_density / ($fence_x1 - $fence_x0)}]
set fence_y0 [expr {($middle_bottom + $middle_top - $fence_height) / 2}]
set fence_y0 [expr {round($fence_y0 / 0.42) * 0.42}]
set fence_y1 [expr {round(($fence_y0 + $fence_height) / 0.42) * 0.42}]
set parameter_region [odb::dbRegion_create $block parameter_sets]
odb::dbBox_create $parameter_region [expr {round($fence_x0 * $dbu)}] [expr {round($fence_y0 * $dbu)}] \
  [expr {round($fence_x1 * $dbu)}] [expr {round($fence_y1 * $dbu)}]
$parameter_region setRegionType INCLUSIVE
set parameter_group [odb::dbGroup_create $parameter_region parameter_cells]
foreach inst $parameter_insts {
  $parameter_group addInst $inst
}
puts [format "Floorplan: %d parameter-set cells (%.0f um2) fenced in %.1f x %.1f um of column 4" \
  [llength $parameter_insts] $parameter_area [expr {$fence_x1 - $fence_x0}] [expr {$fence_y1 - $fence_y0}]]
