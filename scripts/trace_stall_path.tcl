# Stall path trace

proc fail {message} {
  puts "FAIL  $message"
  puts "Stall path trace: FAIL"
  exit 1
}

proc readable {path what} {
  if {![file readable $path]} {
    fail "cannot read $what $path"
  }
  return $path
}

proc setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

# Find the inputs
set repo_dir [file dirname [file dirname [file normalize [info script]]]]
set_thread_count [setting THREADS 4]
foreach name {ODB FLOW_HOME} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set kit_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set stdcell_lib [setting STDCELL_LIB $kit_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set sram_lib_dir [setting SRAM_LIB_DIR $repo_dir/build/flow/lib]
set sdc_file [readable [setting SDC $repo_dir/constraints/func.sdc] constraints]
set start_pattern [setting FROM u_out_stage/advance_west*]
set end_port [setting TO sexp_tready]

# Read the slow libraries and the database
foreach lib [list $stdcell_lib \
    $sram_lib_dir/RM_IHPSG13_1P_2048x64_c2_bm_bist_slow_1p08V_125C.lib \
    $sram_lib_dir/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib] {
  puts "Trace: reading [readable $lib library]"
  read_liberty $lib
}
puts "Trace: reading [readable $::env(ODB) database]"
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Count the routed nets
set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    incr routed
  }
}
puts "Trace: $routed nets carry detailed routing"

# Read or extract the parasitics
# An extraction here repeats sign-off's. The cut layers get their
# technology LEF resistance back, because the database keeps a tenth of it
# for the flow's estimates, and the slow corner reads the nominal
# capacitance times 1.12.
if {[info exists ::env(SPEF)]} {
  puts "Trace: reading [readable $::env(SPEF) parasitics]"
  read_spef $::env(SPEF)
  set spef_file $::env(SPEF)
  set parasitics "SPEF [file tail $::env(SPEF)]"
} elseif {$routed > 0} {
  set tech_lef [readable [setting TECH_LEF $kit_dir/lef/sg13g2_tech.lef] "technology LEF"]
  set rules [readable [setting RCX_RULES $kit_dir/IHP_rcx_patterns.rules] "extraction rules"]
  set channel [open $tech_lef]
  set layer ""
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
    } elseif {[regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $layer} {
      set layer ""
    } elseif {$layer ne "" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      set cut [[ord::get_db_tech] findLayer $layer]
      if {$cut ne "NULL" && [$cut getType] eq "CUT"} {
        $cut setResistance $ohms
      }
    }
  }
  close $channel
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  if {[info exists ::env(SPEF_OUT)]} {
    set spef_out $::env(SPEF_OUT)
  } else {
    close [file tempfile spef_out extracted.spef]
  }
  write_spef $spef_out
  set channel [open $spef_out]
  set text [read $channel]
  close $channel
  set channel [open $spef_out w]
  puts -nonewline $channel [string map {"*C_UNIT 1 PF" "*C_UNIT 1.12 PF"} $text]
  close $channel
  unset text
  read_spef $spef_out
  set spef_file $spef_out
  set parasitics "extraction with [file tail $rules], capacitance times 1.12"
} else {
  fail "$::env(ODB) carries no detailed routing, so it needs a SPEF"
}
puts "Trace: parasitics from $parasitics"

# Read the constraints with propagated clocks
# The flag is set before the SDC, so that its port budgets count from the
# propagated mean clock arrival as sign-off's do.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Find the worst path to the port
set start_cells [get_cells -quiet $start_pattern]
if {[llength $start_cells] == 0} {
  fail "no launch register matches $start_pattern"
}
set path_end [lindex [find_timing_paths -from $start_cells -to [get_ports $end_port] -path_delay max] 0]
if {$path_end eq ""} {
  fail "no constrained path from $start_pattern to $end_port"
}
set points [get_property $path_end points]
set start_inst [[get_property $path_end startpoint] instance]

# Decode the wires of a net into length per layer
proc wire_layers {db_net} {
  global dbu
  set lengths {}
  set vias 0
  set wire [$db_net getWire]
  if {$wire eq "NULL"} {
    return [list $lengths $vias]
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous ""
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
        $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set previous ""
    } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$previous ne ""} {
        set length [expr {(abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])) / $dbu}]
        set layer [[$decoder getLayer] getName]
        dict set lengths $layer [expr {([dict exists $lengths $layer] ? [dict get $lengths $layer] : 0.0) + $length}]
      }
      set previous $point
    } elseif {$op in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      incr vias
    }
  }
  return [list $lengths $vias]
}

# Measure the half perimeter of a net's pins
proc pin_span {db_net} {
  set xs {}
  set ys {}
  foreach iterm [$db_net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$db_net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] < 2} {
    return 0.0
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  global dbu
  return [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $dbu}]
}

# Sum each net's coupling by neighbour from the SPEF
# The timer keeps no coupling per neighbour, so the file's *CAP sections
# are read again. Names are compared without escapes and with a slash
# for the divider.
proc plain_name {name divider} {
  return [string map [list \\ {} $divider /] $name]
}
proc neighbours {path wanted} {
  set found {}
  set channel [open $path]
  set names {}
  set divider /
  set scale 1.0
  set net ""
  set in_caps 0
  while {[gets $channel line] >= 0} {
    if {[string index $line 0] ne "*"} {
      if {$in_caps && [llength $line] == 4} {
        set other $net
        foreach node [lrange $line 1 2] {
          set index [lindex [split $node :] 0]
          set name [expr {[dict exists $names $index] ? [dict get $names $index] : [plain_name $index $divider]}]
          if {$name ne $net} {
            set other $name
          }
        }
        if {$other ne $net} {
          set sum [expr {[dict exists $found $net $other] ? [dict get $found $net $other] : 0.0}]
          dict set found $net $other [expr {$sum + [lindex $line 3] * $scale}]
        }
      }
      continue
    }
    set in_caps 0
    if {[regexp {^\*DIVIDER (\S)} $line -> value]} {
      set divider $value
    } elseif {[regexp {^\*C_UNIT ([0-9.eE+-]+) PF} $line -> value]} {
      set scale $value
    } elseif {[regexp {^(\*\d+) (\S+)$} $line -> index name]} {
      dict set names $index [plain_name $name $divider]
    } elseif {[regexp {^\*D_NET (\S+)} $line -> index]} {
      set name [expr {[dict exists $names $index] ? [dict get $names $index] : [plain_name $index $divider]}]
      set net [expr {[dict exists $wanted $name] ? $name : ""}]
    } elseif {$net ne "" && [string match {\*CAP*} $line]} {
      set in_caps 1
    }
  }
  close $channel
  return $found
}

# Find the launch clock arrival
# The path's points begin at the register's output, so the clock pin's
# latest rising arrival is read from its own vertex.
set clock_pin [get_pins [get_full_name $start_inst]/CLK]
set launch ""
set paths [[lindex [$clock_pin vertices] 0] path_iterator rise max]
while {[$paths has_next]} {
  set clock_path [$paths next]
  set time [sta::time_sta_ui [$clock_path arrival]]
  if {$launch eq "" || $time > $launch} {
    set launch $time
  }
}
$paths finish
if {$launch eq ""} {
  fail "no clock arrival at [get_full_name $clock_pin]"
}

# Walk the data path
set scene [lindex [sta::scenes] 0]
set rows {}
for {set index 0} {$index < [llength $points]} {incr index} {
  set point [lindex $points $index]
  set pin [$point pin]
  if {[$pin is_top_level_port] || ![$pin is_driver]} {
    continue
  }
  set inst [$pin instance]
  set arrival [get_property $point arrival]
  set cell_delay [expr {$arrival - ($index == 0 ? $launch : [get_property [lindex $points [expr {$index - 1}]] arrival])}]
  set next [lindex $points [expr {$index + 1}]]
  set wire_delay [expr {$next eq "" ? 0.0 : [get_property $next arrival] - $arrival}]
  set edge [expr {[$point edge] eq "^" ? "rise" : "fall"}]
  set slew [sta::time_sta_ui [[lindex [$pin vertices] end] slew $edge max]]
  set net [$pin net]
  set load [sta::capacitance_sta_ui [$net capacitance $scene max]]
  set fanout [expr {[llength [get_pins -quiet -of_objects $net -filter "direction==input"]] \
    + [llength [get_ports -quiet -of_objects $net -filter "direction==output"]]}]
  set db_net [[sta::sta_to_db_pin $pin] getNet]
  lassign [wire_layers $db_net] lengths vias
  set length 0.0
  set layers {}
  foreach layer [lsort [dict keys $lengths]] {
    set length [expr {$length + [dict get $lengths $layer]}]
    lappend layers "[string map {Metal M TopMetal TM} $layer]:[format %.0f [dict get $lengths $layer]]"
  }
  set db_inst [sta::sta_to_db_inst $inst]
  set box [$db_inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]
  lappend rows [list [get_full_name $inst] [get_property $inst ref_name] $x $y $fanout $load $length \
    [pin_span $db_net] $vias [join $layers " "] $cell_delay $wire_delay $slew $arrival [get_full_name $net]]
}

# Find each stage net's largest neighbour
set wanted {}
foreach row $rows {
  dict set wanted [lindex $row 14] 1
}
set coupling [neighbours $spef_file $wanted]
if {![info exists ::env(SPEF)] && ![info exists ::env(SPEF_OUT)]} {
  file delete $spef_file
}
set index 0
foreach row $rows {
  set total 0.0
  set largest ""
  set largest_value 0.0
  set net [lindex $row 14]
  if {[dict exists $coupling $net]} {
    dict for {other value} [dict get $coupling $net] {
      set total [expr {$total + $value}]
      if {$value > $largest_value} {
        set largest $other
        set largest_value $value
      }
    }
  }
  lset rows $index [concat $row [list $total $largest $largest_value]]
  incr index
}

# Print the stage table
puts ""
puts "Trace: [get_full_name $start_inst] to $end_port, [llength $rows] stages, launch clock at [format %.3f $launch] ns"
puts [format "%-3s %-58s %-16s %11s %3s %7s %7s %7s %4s %6s %6s %6s  %s" \
  "#" instance cell "x,y um" fo "load pF" "wire um" "span um" vias "cell" "wire" "slew" layers]
set number 0
foreach row $rows {
  lassign $row name cell x y fanout load length span vias layers cell_delay wire_delay slew arrival
  incr number
  puts [format "%-3d %-58s %-16s %5.0f,%5.0f %3d %7.4f %7.0f %7.0f %4d %6.3f %6.3f %6.3f  %s" \
    $number $name $cell $x $y $fanout $load $length $span $vias $cell_delay $wire_delay $slew $layers]
}

# Print the coupling of each stage net
puts ""
puts [format "%-3s %-62s %9s %11s  %s" "#" net "wire pF" "coupling pF" "largest neighbour"]
set number 0
foreach row $rows {
  incr number
  lassign [lrange $row 14 end] net total largest largest_value
  set wire_cap [sta::capacitance_sta_ui [[get_nets $net] wire_capacitance $scene max]]
  puts [format "%-3d %-62s %9.4f %11.4f  %s %.4f" $number $net $wire_cap $total $largest $largest_value]
}

# Write the table for comparison
if {[info exists ::env(TABLE)]} {
  set channel [open $::env(TABLE) w]
  puts $channel [join {instance cell x_um y_um fanout load_pf wire_um span_um vias layers cell_ns wire_ns slew_ns arrival_ns net \
    coupling_pf neighbour neighbour_pf} "\t"]
  foreach row $rows {
    puts $channel [join $row "\t"]
  }
  close $channel
  puts "Trace: table written to $::env(TABLE)"
}

# Split the path at the register and the last repeater
# The repeaters' part runs from the register's output to the last
# repeater's output, wires into each repeater included, as report_checks
# adds them up.
set arrival [sta::time_sta_ui [$path_end data_arrival_time]]
set register_out [lindex $rows 0 13]
set last_repeater [lsearch -all -glob -index 0 $rows *repeater*]
set repeater_out [expr {[llength $last_repeater] ? [lindex $rows [lindex $last_repeater end] 13] : $register_out}]
set path_time [expr {$arrival - $launch}]
puts ""
puts [format "Trace: launch clock %.3f ns, register %.3f ns, repeaters %.3f ns, after them %.3f ns, clock pin to port %.3f ns" \
  $launch [expr {$register_out - $launch}] [expr {$repeater_out - $register_out}] [expr {$arrival - $repeater_out}] $path_time]
puts [format "Trace: capture clock %.3f ns, required %.3f ns, arrival %.3f ns, slack %.3f ns" \
  [sta::time_sta_ui [$path_end target_clk_delay]] [sta::time_sta_ui [$path_end data_required_time]] $arrival \
  [get_property $path_end slack]]
puts ""
report_checks -from $start_cells -to [get_ports $end_port] -path_delay max -fields {cap slew fanout input_pins} -digits 3
puts "Stall path trace: done ([llength $rows] stages, [format %.3f $path_time] ns from clock pin to port, parasitics from $parasitics)"
