# Liberty model against the block's timing

proc fail {message} {
  puts "FAIL  $message"
  puts "Model check: FAIL"
  exit 1
}

proc readable {path what} {
  if {![file readable $path]} {
    fail "cannot read $what $path"
  }
  return $path
}

proc ns {seconds} {
  format %.3f [sta::time_sta_ui $seconds]
}

# Measure every signal port
# An input gets its latest and earliest allowed arrival (its input delay
# plus or minus its slack, rise and fall), an output its latest and
# earliest arrival. Each is in ns from the launching clock edge at its
# source, so the block and the model are read alike. Clock ports, ports
# held constant and ports wired to nothing are left out. The timer gives
# an unconnected input a slack of minus its arrival once hold is timed.
proc measure {} {
  set found {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set pin [sta::find_pin $name]
    if {$pin eq "" || [sta::is_clock_src $pin] || [sta::pin_sim_logic_value $pin] in {0 1}} {
      continue
    }
    set vertex [lindex [$pin vertices] 0]
    if {$vertex eq ""} {
      continue
    }
    set direction [get_property $port direction]
    set edges [$vertex [expr {$direction eq "input" ? "out_edge_iterator" : "in_edge_iterator"}]]
    set wired [$edges has_next]
    $edges finish
    if {!$wired} {
      continue
    }
    set latest ""
    set earliest ""
    foreach rf {rise fall} {
      foreach side {max min} {
        set path [sta::vertex_worst_arrival_path_rf $vertex $rf $side]
        if {$path eq "NULL" || $path eq ""} {
          continue
        }
        set arrival [sta::time_sta_ui [$path arrival]]
        if {$direction eq "input"} {
          set slack [get_property $port slack_${side}_$rf]
          if {![string is double -strict $slack] || abs($slack) > 1e20} {
            continue
          }
          set value [expr {$side eq "max" ? $arrival + $slack : $arrival - $slack}]
        } else {
          set value $arrival
        }
        if {$side eq "max" && ($latest eq "" || ($direction eq "input" ? $value < $latest : $value > $latest))} {
          set latest $value
        }
        if {$side eq "min" && ($earliest eq "" || ($direction eq "input" ? $value > $earliest : $value < $earliest))} {
          set earliest $value
        }
      }
    }
    lappend found [list $name $direction $latest $earliest]
  }
  return $found
}

foreach name {CORNER VIEWS_DIR FLOW_HOME} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set corner $::env(CORNER)
set views_dir $::env(VIEWS_DIR)
set kit_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
switch $corner {
  slow {
    set stdcell_lib $kit_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    set sram_suffix slow_1p08V_125C
  }
  fast {
    set stdcell_lib $kit_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
    set sram_suffix fast_1p32V_m55C
  }
  default {
    fail "unknown corner $corner"
  }
}
set model_lib [readable $views_dir/gila_hdr_$corner.lib "timing model"]

# Time the model in a chip of its own
# This branch runs in a second session, started below, and prints one
# line for each port.
if {[info exists ::env(MODEL_WORK)]} {
  set work $::env(MODEL_WORK)
  if {[catch {
    read_lef [readable $kit_dir/lef/sg13g2_tech.lef "technology LEF"]
    read_lef [readable $views_dir/gila_hdr.lef "abstract LEF"]
    read_liberty [readable $stdcell_lib library]
    read_liberty $model_lib
    read_verilog [readable $work/chip.v "chip netlist"]
    link_design gila_hdr_chip
    read_sdc [readable $work/chip.sdc "chip constraints"]
  } message]} {
    fail "cannot load the model: $message"
  }
  if {[get_lib_cells -quiet gila_hdr] eq ""} {
    fail "$model_lib holds no gila_hdr cell"
  }
  sta::worst_slack_cmd max
  foreach item [measure] {
    puts "PORT [join $item \t]"
  }
  exit 0
}

if {![info exists ::env(ODB)]} {
  fail "ODB is not set"
}
set repo_dir [file dirname [file dirname [file normalize [info script]]]]
set sram_lib_dir [expr {[info exists ::env(SRAM_LIB_DIR)] ? $::env(SRAM_LIB_DIR) : "$repo_dir/build/flow/lib"}]
set csv_file [expr {[info exists ::env(CSV)] ? $::env(CSV) : "$views_dir/compare_$corner.csv"}]
set started [clock seconds]

# Read the corner's libraries and the final database
foreach lib [list $stdcell_lib \
    $sram_lib_dir/RM_IHPSG13_1P_2048x64_c2_bm_bist_$sram_suffix.lib \
    $sram_lib_dir/RM_IHPSG13_1P_1024x64_c2_bm_bist_$sram_suffix.lib] {
  puts "Model check: reading [readable $lib library]"
  read_liberty $lib
}
puts "Model check: reading [readable $::env(ODB) database]"
if {[catch {read_db $::env(ODB)} message]} {
  fail "read_db $::env(ODB): $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$::env(ODB) holds no block"
}

# Drop the escape from the clock tree's names, as the views do
foreach object [concat [$block getInsts] [$block getNets]] {
  if {[regsub -all {\\/} [$object getName] / plain]} {
    $object rename $plain
  }
}

# Read the corner's view SPEF
set spef [readable $views_dir/gila_hdr_$corner.spef "view SPEF"]
set channel [open $spef]
set head [read $channel 4096]
close $channel
if {![regexp -line {^\*DIVIDER (\S)} $head -> divider] || ![regexp -line {^\*C_UNIT (\S+) PF} $head -> scale]} {
  fail "$spef has no *DIVIDER or *C_UNIT line"
}
puts "Model check: reading $spef (capacitance times $scale)"
sta::set_path_divider $divider
set status [catch {read_spef $spef} message]
sta::set_path_divider /
if {$status} {
  fail "read_spef $spef: $message"
}
sta::redirect_string_begin
catch {report_parasitic_annotation}
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] || $partial} {
  fail "$spef leaves drivers partly annotated: [string trim $annotation]"
}

# Time the block with its own constraints
set ::clock_tree_built 1
set sdc_file [readable $repo_dir/constraints/func.sdc constraints]
if {[catch {read_sdc $sdc_file} message]} {
  fail "read_sdc $sdc_file: $message"
}
set_propagated_clock [all_clocks]
puts "Model check: block worst setup slack [ns [sta::worst_slack_cmd max]] ns, worst hold slack [ns [sta::worst_slack_cmd min]] ns"
set block_ports [measure]

# Measure the clock insertion delay
# Late arrivals with the constraints' derate, at every register and SRAM
# clock pin. Clock gates belong to the tree.
set arrivals {}
set sinks {}
foreach pin [all_registers -clock_pins] {
  if {![string match sg13g2_*lgcp* [get_property [$pin instance] ref_name]]} {
    lappend sinks $pin
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend sinks [get_pins -of_objects [get_cells [$inst getName]] -filter "lib_pin_name == A_CLK"]
  }
}
foreach pin $sinks {
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} {
      dict lappend arrivals $clock [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]]
    }
  }
  $paths finish
}
if {[dict size $arrivals] == 0} {
  fail "no propagated clock reaches a register"
}

# Write the chip around the model
# The chip's ports are the block's, so the block's own written SDC
# applies to them once its reference pins, which lie inside the block,
# are taken out. The clock edge then reaches the model at the chip port.
set work [expr {[info exists ::env(WORK_DIR)] ? $::env(WORK_DIR) : "[file rootname $csv_file]_work"}]
file mkdir $work
set buses {}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$term getName]
  set direction [string tolower [$term getIoType]]
  if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
    dict lappend buses $bus [list $direction $bit]
  } else {
    dict lappend buses $name [list $direction ""]
  }
}
set declarations {}
set connections {}
dict for {bus bits} $buses {
  set direction [lindex $bits 0 0]
  set indices [lmap bit $bits {lindex $bit 1}]
  if {[lindex $indices 0] eq ""} {
    lappend declarations "  $direction $bus;"
  } else {
    lappend declarations "  $direction \[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] $bus;"
  }
  lappend connections "    .$bus\($bus\)"
}
set channel [open $work/chip.v w]
puts $channel "module gila_hdr_chip ([join [dict keys $buses] {, }]);"
puts $channel [join $declarations \n]
puts $channel "  gila_hdr u_block (\n[join $connections ,\n]\n  );"
puts $channel "endmodule"
close $channel

set view_sdc [readable $views_dir/gila_hdr_func.sdc "view constraints"]
set channel [open $view_sdc]
set sdc_text [read $channel]
close $channel
set references [regsub -all {\s-reference_pin \[get_pins \{[^\}]*\}\]} $sdc_text {} sdc_text]
regsub -line {^current_design .*$} $sdc_text {} sdc_text

# Take out the delay line's two-cycle read
# Its multicycle constraints start at the delay-line banks inside the
# block, and the model holds no path of theirs, so they go only with
# every object named being one of the six banks.
regsub -all {\\\n\s*} $sdc_text { } sdc_text
set bank {\[get_cells \{u_delay_line/gen_bank\[[0-5]\]\.u_sram/u_macro\}\]}
set multicycles [regsub -all -line "^set_multicycle_path -(setup|hold) -from \\\[list (${bank}\\s*)+\\\] \[12\]\$" $sdc_text {} sdc_text]
if {$multicycles != 2} {
  fail "$view_sdc holds $multicycles multicycle constraints from the delay-line banks, not the two of the two-cycle read"
}
if {[regexp {get_(pins|cells|nets)} $sdc_text inner]} {
  fail "$view_sdc names objects inside the block beyond the reference pins ($inner)"
}
set channel [open $work/chip.sdc w]
puts -nonewline $channel $sdc_text
close $channel
puts "Model check: chip netlist and constraints in $work ($references reference pins and the read's $multicycles multicycle constraints taken out)"

# Time the model in its own session
set ::env(MODEL_WORK) $work
set model_log $work/model.log
if {[catch {exec openroad -no_splash -threads [sta::thread_count] -exit [info script] > $model_log 2>@1}]} {
  set channel [open $model_log]
  set reasons [lsearch -all -inline -regexp [split [read $channel] \n] {^(FAIL|\[ERROR)}]
  close $channel
  fail "the model session failed ([join $reasons {; }]), see $model_log"
}
unset ::env(MODEL_WORK)
set channel [open $model_log]
set model_ports {}
foreach line [split [read $channel] \n] {
  if {[regexp {^PORT (.*)$} $line -> fields]} {
    lassign [split $fields \t] name direction latest earliest
    dict set model_ports $name [list $latest $earliest]
  }
}
close $channel
if {[dict size $model_ports] == 0} {
  fail "the model session timed no port, see $model_log"
}

# Group the ports
proc group_of {name} {
  foreach {pattern group} {
    {[ls]exp_t*} "west streams"
    hdr_t* "east stream"
    apb_* APB
    scan_in\\[0\\] "scan chain 0"
    scan_* "scan chains 1-7"
    rst_n resets
    presetn resets
  } {
    if {[string match $pattern $name]} {
      return $group
    }
  }
  return other
}

# Compare port by port
set rows {}
set missing {}
foreach item $block_ports {
  lassign $item name direction block_latest block_earliest
  if {![dict exists $model_ports $name]} {
    if {$block_latest ne "" || $block_earliest ne ""} {
      lappend missing "$name (timed in the block, not a port of the model)"
    }
    continue
  }
  lassign [dict get $model_ports $name] model_latest model_earliest
  foreach {check block_value model_value} [list \
      [expr {$direction eq "input" ? "setup" : "clock-to-output max"}] $block_latest $model_latest \
      [expr {$direction eq "input" ? "hold" : "clock-to-output min"}] $block_earliest $model_earliest] {
    if {$block_value eq "" && $model_value eq ""} {
      continue
    }
    if {$block_value eq "" || $model_value eq ""} {
      lappend missing "$name $check (block [expr {$block_value eq "" ? "untimed" : "timed"}], model [expr {$model_value eq "" ? "untimed" : "timed"}])"
      continue
    }
    lappend rows [list [group_of $name] $name $direction $check $block_value $model_value [expr {$model_value - $block_value}]]
  }
}

# Write the table
set channel [open $csv_file w]
puts $channel "corner,group,port,direction,check,block_ns,model_ns,model_minus_block_ns"
foreach row $rows {
  lassign $row group name direction check block_value model_value difference
  puts $channel [format "%s,%s,%s,%s,%s,%.4f,%.4f,%.4f" $corner $group $name $direction $check $block_value $model_value $difference]
}
close $channel

puts ""
puts "Model check: $corner corner, [file tail $model_lib] against the block's own timing with [file tail $spef]"
puts "Inputs give the latest (setup) and earliest (hold) allowed arrival, by group at the group's"
puts "tightest port; outputs give the latest and earliest arrival. All in ns from the clock edge."
puts ""
puts [format "%-20s %-22s %6s %9s %9s %9s  %s" group/port check ports block model difference "largest port difference"]
set groups {}
foreach row $rows {
  lassign $row group name direction check
  if {$direction eq "input"} {
    dict lappend groups [list $group $check] $row
  }
}
dict for {key members} $groups {
  lassign $key group check
  set tight [expr {$check eq "setup" ? "min" : "max"}]
  set block_value [tcl::mathfunc::$tight {*}[lmap row $members {lindex $row 4}]]
  set model_value [tcl::mathfunc::$tight {*}[lmap row $members {lindex $row 5}]]
  set widest [lindex [lsort -real -decreasing -index 0 [lmap row $members {list [expr {abs([lindex $row 6])}] [lindex $row 1] [lindex $row 6]}]] 0]
  puts [format "%-20s %-22s %6d %9.3f %9.3f %+9.3f  %+.3f at %s" $group $check [llength $members] \
    $block_value $model_value [expr {$model_value - $block_value}] [lindex $widest 2] [lindex $widest 1]]
}
foreach row $rows {
  lassign $row group name direction check block_value model_value difference
  if {$direction eq "output"} {
    puts [format "%-20s %-22s %6s %9.3f %9.3f %+9.3f" $name $check "" $block_value $model_value $difference]
  }
}
puts ""

# Print the clock insertion delay
puts [format "%-6s %6s %9s %9s %9s %9s   %s" clock sinks min mean max skew "model clock tree path (min, max)"]
set channel [open $model_lib]
set lib_text [read $channel]
close $channel
dict for {clock values} $arrivals {
  set tree_path "-"
  if {[regexp "pin\\(\"$clock\"\\) \\{(.*?)\\n    \\}" $lib_text -> pin_text]
      && [regexp {min_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $pin_text -> tree_min]
      && [regexp {max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $pin_text -> tree_max]} {
    set tree_path [format "%.3f, %.3f" $tree_min $tree_max]
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  puts [format "%-6s %6d %9.3f %9.3f %9.3f %9.3f   %s" $clock [llength $values] $low $mean $high [expr {$high - $low}] $tree_path]
}
puts ""

# Name the largest differences
puts "Largest differences:"
foreach row [lrange [lsort -real -decreasing -index 7 [lmap row $rows {linsert $row end [expr {abs([lindex $row 6])}]}]] 0 7] {
  lassign $row group name direction check block_value model_value difference
  puts [format "  %-16s %-22s model %+.3f ns against the block" $name $check $difference]
}
puts ""
puts "Model check: wrote $csv_file ([llength $rows] rows) in [expr {[clock seconds] - $started}] s"
if {[llength $missing]} {
  foreach item $missing {
    puts "FAIL  $item"
  }
  puts "Model check: FAIL ([llength $missing] ports timed on one side only)"
  exit 1
}
puts "Model check: PASS"
