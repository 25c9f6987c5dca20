# Hand-off views

proc fail {message} {
  puts "FAIL  $message"
  puts "Views: FAIL"
  exit 1
}

proc readable {path what} {
  if {![file readable $path]} {
    fail "cannot read $what $path"
  }
  return $path
}

set repo_dir [file dirname [file dirname [file normalize [info script]]]]
foreach name {ODB OUT_DIR FLOW_HOME} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set out_dir $::env(OUT_DIR)
file mkdir $out_dir
set kit_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib_dir [expr {[info exists ::env(SRAM_LIB_DIR)] ? $::env(SRAM_LIB_DIR) : "$repo_dir/build/flow/lib"}]
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# Pick the session's work
# A corner session writes that corner's SPEF and Liberty model, and the
# slow one also the LEF and the netlists. A mode session writes that
# mode's SDC, timed at the slow corner with the slow SPEF. With both set,
# the session writes nothing and times the written SDC's reference
# registers at the corner instead.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : ""}]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : ""}]
if {$corner eq "" && $mode eq ""} {
  fail "set CORNER (slow, fast), MODE (func, shift) or both"
}
if {$mode ne "" && $mode ni {func shift}} {
  fail "unknown mode $mode"
}
if {$corner ne "" && $mode ne ""} {
  set session reference
  set timing_corner $corner
} elseif {$mode ne ""} {
  set session mode
  set timing_corner slow
} else {
  set session corner
  set timing_corner $corner
}
switch $timing_corner {
  slow {
    set stdcell_lib $kit_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    set sram_suffix slow_1p08V_125C
    set capacitance_scale 1.12
  }
  fast {
    set stdcell_lib $kit_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
    set sram_suffix fast_1p32V_m55C
    set capacitance_scale 0.88
  }
  default {
    fail "unknown corner $timing_corner"
  }
}

# Read the corner's libraries and the final database
foreach lib [list $stdcell_lib \
    $sram_lib_dir/RM_IHPSG13_1P_2048x64_c2_bm_bist_$sram_suffix.lib \
    $sram_lib_dir/RM_IHPSG13_1P_1024x64_c2_bm_bist_$sram_suffix.lib] {
  puts "Views: reading [readable $lib library]"
  read_liberty $lib
}
puts "Views: reading [readable $::env(ODB) database]"
if {[catch {read_db $::env(ODB)} message]} {
  fail "read_db $::env(ODB): $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$::env(ODB) holds no block"
}

# Drop the escape from the clock tree's names
# The tree builder escapes the slash in names it takes from a module's net
# (clkbuf_0_u_blend\/contrast_clk). The SPEF and Verilog writers drop the
# escape, so the names are made plain here for the SPEF to read back.
set renamed 0
foreach object [concat [$block getInsts] [$block getNets]] {
  if {[regsub -all {\\/} [$object getName] / plain]} {
    $object rename $plain
    incr renamed
  }
}
puts "Views: $renamed instance and net names unescaped"

# Read a view SPEF into the timer
# The layout is flat and its names hold slashes, so the SPEF divides
# hierarchy with a bar, and the timer must split names on the same
# character while it reads the file.
proc read_view_spef {path} {
  global block
  set channel [open $path]
  set head [read $channel 4096]
  close $channel
  if {![regexp -line {^\*DIVIDER (\S)} $head -> divider]} {
    fail "$path has no *DIVIDER line"
  }
  sta::set_path_divider $divider
  set status [catch {read_spef $path} message]
  sta::set_path_divider /
  if {$status} {
    fail "read_spef $path: $message"
  }

  sta::redirect_string_begin
  catch {report_parasitic_annotation -report_unannotated}
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    fail "cannot read the parasitic annotation report"
  }

  # Leave out drivers without loads, which carry no parasitics
  set loaded {}
  foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    set slash [string last / $name]
    set term NULL
    if {$slash < 0} {
      set term [$block findBTerm $name]
    } else {
      set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
      if {$inst ne "NULL"} {
        set term [$inst findITerm [string range $name [expr {$slash + 1}] end]]
      }
    }
    if {$term eq "NULL"} {
      lappend loaded $name
      continue
    }
    set net [$term getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend loaded $name
    }
  }
  puts "Views: [file tail $path] annotated, $unannotated drivers without parasitics, [llength $loaded] of them with loads, $partial partly"
  if {[llength $loaded] || $partial} {
    fail "[file tail $path] misses [llength $loaded] loaded drivers ([lrange $loaded 0 4]) and $partial partly"
  }
}

# Find the latest and earliest allowed arrival at each input
# Both are the port's arrival plus or minus its slack, for rise and fall,
# so the reference pins of the input delays drop out of a difference.
proc allowed_arrivals {} {
  set found {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    set pin [sta::find_pin $name]
    if {$pin eq "" || [sta::is_clock_src $pin]} {
      continue
    }
    set vertex [lindex [$pin vertices] 0]
    if {$vertex eq ""} {
      continue
    }
    foreach rf {rise fall} {
      foreach side {max min} {
        set path [sta::vertex_worst_arrival_path_rf $vertex $rf $side]
        set slack [get_property $port slack_${side}_$rf]
        if {$path in {"" NULL} || ![string is double -strict $slack] || abs($slack) > 1e20} {
          continue
        }
        set arrival [sta::time_sta_ui [$path arrival]]
        dict set found $name $side $rf [expr {$side eq "max" ? $arrival + $slack : $arrival - $slack}]
      }
    }
  }
  return $found
}

if {$session eq "corner"} {
  # Restore the kit's via resistances
  # The platform's RC settings for estimates leave a tenth of the kit's
  # via resistance in the database (Via1 2 ohm against 20), and the
  # extraction rules hold none, so every cut layer gets its technology LEF
  # value again.
  set tech_lef [expr {[info exists ::env(TECH_LEF)] ? $::env(TECH_LEF) : "$kit_dir/lef/sg13g2_tech.lef"}]
  set channel [open [readable $tech_lef "technology LEF"]]
  set layer ""
  set type ""
  set cut_ohms {}
  foreach line [split [read $channel] "\n"] {
    regsub {#.*} $line {} line
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
      set type ""
    } elseif {[regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $layer} {
      set layer ""
    } elseif {$layer eq ""} {
      continue
    }
    regexp {^\s*TYPE\s+(\S+)\s*;} $line -> type
    if {$type eq "CUT" && ![dict exists $cut_ohms $layer]
        && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      dict set cut_ohms $layer $ohms
    }
  }
  close $channel
  set tech [ord::get_db_tech]
  foreach cut [$tech getLayers] {
    if {[$cut getType] ne "CUT"} {
      continue
    }
    if {![dict exists $cut_ohms [$cut getName]]} {
      fail "$tech_lef gives no resistance for cut layer [$cut getName]"
    }
    puts "Views: [$cut getName] [dict get $cut_ohms [$cut getName]] ohm per cut (database [$cut getResistance])"
    $cut setResistance [dict get $cut_ohms [$cut getName]]
  }

  # Extract with the kit's rules
  if {[info exists ::env(RCX_RULES)]} {
    set rules $::env(RCX_RULES)
  } elseif {[info exists ::env(PDK_ROOT)]} {
    set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
    if {![file exists $rules]} {
      set rules $::env(PDK_ROOT)/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
    }
  } else {
    fail "neither RCX_RULES nor PDK_ROOT is set"
  }
  puts "Views: extracting with [readable $rules "extraction rules"]"
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  set raw_spef $out_dir/gila_hdr_$corner.raw.spef
  write_spef $raw_spef

  # Scale the capacitance to the corner
  # The kit's rules are nominal only. Sign-off takes the maximum and
  # minimum RC as their capacitance times 1.12 and 0.88, the spread of
  # the kit's other rule sets, and the views follow it.
  set channel [open $raw_spef]
  set text [read $channel]
  close $channel
  file delete $raw_spef
  set map_end [string first "*D_NET" $text]
  set unit [string first "*C_UNIT 1 PF" $text]
  if {$map_end < 0 || $unit < 0 || $unit > $map_end} {
    fail "the extraction wrote no routed net or no *C_UNIT 1 PF line"
  }
  set text [string replace $text $unit [expr {$unit + 11}] "*C_UNIT $capacitance_scale PF"]
  if {[regexp -line {^\*\d+ \S*[^\\\s]/} [string range $text 0 $map_end]]} {
    regsub -line {^\*DIVIDER /$} $text {*DIVIDER |} text
  }
  set spef $out_dir/gila_hdr_$corner.spef
  set channel [open $spef w]
  puts -nonewline $channel $text
  close $channel
  unset text
  puts "Views: wrote $spef (capacitance times $capacitance_scale)"
  read_view_spef $spef

  # Build the model's constraints
  # The model leaves drivers and loads to the chip. A driving cell on the
  # clock port would be counted into every arc, one on a data input into
  # that input's checks, and this release of write_timing_model keeps the
  # SDC's port loads in its pin capacitances and clock-to-output arcs and
  # then adds its own load table on top. Every set_driving_cell and
  # set_load line of the functional mode is therefore left out.
  set sdc_file [readable $repo_dir/constraints/func.sdc constraints]
  set channel [open $sdc_file]
  set sdc_text [read $channel]
  close $channel
  set drivers [regsub -all -line {^\s*set_driving_cell\s.*$} $sdc_text {} sdc_text]
  set loads [regsub -all -line {^\s*set_load\s.*$} $sdc_text {} sdc_text]
  if {$drivers == 0 || $loads == 0} {
    fail "expected set_driving_cell and set_load lines in $sdc_file, found $drivers and $loads"
  }
  puts "Views: model constraints without $drivers set_driving_cell and $loads set_load lines"
  set channel [file tempfile model_sdc model.sdc]
  puts -nonewline $channel $sdc_text
  close $channel

  # Time the functional mode with the tree built
  set ::clock_tree_built 1
  if {[catch {read_sdc $model_sdc} message]} {
    fail "read_sdc $model_sdc: $message"
  }
  file delete $model_sdc
  set_propagated_clock [all_clocks]
  puts "Views: worst setup slack [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ns, worst hold slack [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ns, with the model's constraints"
  set derated [allowed_arrivals]

  # Write the timing model
  # The tool's output is kept under a name of its own until the check arcs
  # are derated, so a failed session leaves no underated model under the
  # view's name.
  set lib_file $out_dir/gila_hdr_$corner.lib
  set raw_lib $out_dir/gila_hdr_$corner.raw.lib
  file delete $lib_file
  if {[catch {write_timing_model -library_name gila_hdr_$corner -cell_name gila_hdr $raw_lib} message]} {
    fail "write_timing_model: $message"
  }
  set channel [open [readable $raw_lib "timing model"]]
  set lib_text [read $channel]
  close $channel
  file delete $raw_lib

  # Time the inputs again without the derate
  # write_timing_model sets the constraints' derate aside while it times
  # the arcs, so its setup and hold arcs hold none. Each is raised below
  # by the change that the derate makes to its input's allowed arrival.
  # The clock-to-output arcs are left as written, because the chip's own
  # cell delay derate applies to them.
  unset_timing_derate
  puts "Views: worst setup slack [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ns, worst hold slack [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ns, without the derate"
  set underated [allowed_arrivals]

  # Raise the check arcs by the derate
  set arc_pin ""
  set arc_type ""
  set arc_rf ""
  set raised {setup {} hold {}}
  set patched {}
  foreach line [split $lib_text \n] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> arc_pin]} {
      set arc_type ""
    } elseif {[regexp {^\s*timing_type : (\w+);} $line -> arc_type]} {
      set arc_rf ""
    }
    regexp {^\s*(rise|fall)_constraint\(} $line -> arc_rf
    if {$arc_rf ne "" && [regexp {^(setup|hold|recovery|removal)_} $arc_type -> check]
        && [regexp {^(\s*values\(")([-0-9.eE+]+)("\);\s*)$} $line -> head value tail]} {
      set side [expr {$check in {setup recovery} ? "max" : "min"}]
      if {![dict exists $derated $arc_pin $side $arc_rf] || ![dict exists $underated $arc_pin $side $arc_rf]} {
        fail "$arc_pin has a $arc_type arc ($arc_rf) but no $side slack to derate it by"
      }
      set before [dict get $underated $arc_pin $side $arc_rf]
      set after [dict get $derated $arc_pin $side $arc_rf]
      set delta [expr {$side eq "max" ? $before - $after : $after - $before}]
      if {$delta < -0.0005} {
        fail "the derate loosens the $arc_type arc of $arc_pin ($arc_rf) by [format %.4f [expr {-$delta}]] ns"
      }
      dict lappend raised [expr {$side eq "max" ? "setup" : "hold"}] $delta
      set line "$head[format %.5f [expr {$value + $delta}]]$tail"
      set arc_rf ""
    }
    lappend patched $line
  }
  set lib_text [join $patched \n]
  if {[llength [dict get $raised setup]] == 0 || [llength [dict get $raised hold]] == 0} {
    fail "$lib_file has no setup or no hold arc to derate"
  }
  set largest [tcl::mathfunc::max {*}[dict get $raised setup] {*}[dict get $raised hold]]
  if {$largest < 0.001} {
    fail "the derate moves no check arc by 1 ps or more (largest [format %.4f $largest] ns), so the constraints set none"
  }
  foreach check {setup hold} {
    set values [dict get $raised $check]
    puts "Views: $check arcs raised by [format %.3f [tcl::mathfunc::min {*}$values]] to [format %.3f [tcl::mathfunc::max {*}$values]] ns ([llength $values] values)"
  }

  # Declare the supply pins as supplies
  # write_timing_model gives VDD and VSS as plain inputs. They become
  # pg_pin groups at the corner's voltage, as in the kit's SRAM models.
  if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $lib_text -> volts]} {
    fail "$lib_file states no nom_voltage"
  }
  set maps {}
  foreach term [$block getBTerms] {
    switch [$term getSigType] {
      POWER {
        set type primary_power
      }
      GROUND {
        set type primary_ground
      }
      default {
        continue
      }
    }
    set name [$term getName]
    set pattern "pin\\(\"$name\"\\) \\{\\s*direction : \\w+;\\s*capacitance : \[0-9.\]+;\\s*\\}"
    set pg_pin "pg_pin(\"$name\") {\n      pg_type : $type;\n      voltage_name : $name;\n    }"
    if {[regsub $pattern $lib_text $pg_pin lib_text] != 1} {
      fail "$lib_file has no plain pin $name to turn into a pg_pin"
    }
    lappend maps "  voltage_map ($name, [expr {$type eq "primary_power" ? $volts : 0.0}]);"
  }
  if {[regsub {(\n\s*voltage_unit\s*:[^\n]*\n)} $lib_text "\\1[join $maps \n]\n" lib_text] != 1} {
    fail "$lib_file has no voltage_unit line"
  }
  set channel [open $lib_file w]
  puts -nonewline $channel $lib_text
  close $channel

  set checks [regexp -all {timing_type : (setup|hold|recovery|removal)_rising} $lib_text]
  set edges [regexp -all {timing_type : rising_edge} $lib_text]
  if {![regexp {cell \("?gila_hdr"?\)} $lib_text] || $checks == 0 || $edges == 0} {
    fail "$lib_file holds no gila_hdr cell with checks and clock-to-output arcs"
  }
  puts "Views: wrote $lib_file ($checks check arcs, $edges clock-to-output arcs)"
}

if {$session eq "corner" && $corner eq "slow"} {
  # Write the abstract and the netlists
  # Cells without a signal pin (fill) are left out of both netlists.
  write_abstract_lef -bloat_occupied_layers $out_dir/gila_hdr.lef
  puts "Views: wrote $out_dir/gila_hdr.lef"
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signals 0
      foreach term [$master getMTerms] {
        incr signals [expr {[$term getSigType] ni {POWER GROUND}}]
      }
      if {$signals == 0} {
        lappend physical [$master getName]
      }
    }
  }
  set used {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $physical} {
      dict incr used [[$inst getMaster] getName]
    }
  }
  set physical [dict keys $used]
  puts "Views: leaving out [join [lmap name $physical {format "%s (%d)" $name [dict get $used $name]}] {, }]"
  write_verilog -remove_cells $physical $out_dir/gila_hdr.v
  write_verilog -include_pwr_gnd -remove_cells $physical $out_dir/gila_hdr_pg.v
  puts "Views: wrote $out_dir/gila_hdr.v and $out_dir/gila_hdr_pg.v"
}

if {$session eq "mode"} {
  # Write the mode's constraints with the tree built
  read_view_spef [readable $out_dir/gila_hdr_slow.spef "slow corner SPEF"]
  set ::clock_tree_built 1
  set sdc_file [readable $repo_dir/constraints/$mode.sdc constraints]
  if {[catch {read_sdc $sdc_file} message]} {
    fail "read_sdc $sdc_file: $message"
  }
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $out_dir/gila_hdr_$mode.sdc
  puts "Views: wrote $out_dir/gila_hdr_$mode.sdc"
}

if {$session eq "reference"} {
  # Time the written SDC at the corner
  read_view_spef [readable $out_dir/gila_hdr_$corner.spef "$corner corner SPEF"]
  set sdc_file [readable $out_dir/gila_hdr_$mode.sdc "written SDC"]
  if {[catch {read_sdc $sdc_file} message]} {
    fail "read_sdc $sdc_file: $message"
  }
  set_propagated_clock [all_clocks]

  # Load sign-off's choice rule
  # The helper wraps set_input_delay, so it is sourced after the written
  # SDC to leave that file's delays to the timer as they are written.
  set ::clock_tree_built 1
  set helper [expr {[info exists ::env(SDC_HELPER)] ? $::env(SDC_HELPER) : "/opt/signoff/sdc.tcl"}]
  if {[catch {source [readable $helper "sign-off SDC helper"]} message]} {
    fail "source $helper: $message"
  }

  # Collect the written reference registers
  set channel [open $sdc_file]
  set sdc_text [read $channel]
  close $channel
  set written {}
  foreach {line clock pin} [regexp -all -inline -line -- \
      {-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $sdc_text] {
    dict set written $clock $pin 1
  }
  if {[dict size $written] == 0} {
    fail "$sdc_file names no reference register"
  }
  set extra [expr {[info exists ::env(REFERENCE_PINS)] ? $::env(REFERENCE_PINS) : {}}]
  dict for {clock pin} $extra {
    if {![dict exists $written $clock]} {
      fail "REFERENCE_PINS names $pin for $clock, which $sdc_file does not reference"
    }
  }

  # Report each clock's registers against the mean
  # Every arrival is taken as sign-off takes it, midway between the early
  # and late latency of the rising edge, with the clock upright at the pin.
  proc arrival {clock name} {
    set pins [get_pins -quiet $name]
    if {[llength $pins] != 1} {
      fail "$name matches [llength $pins] pins"
    }
    set times [::clock_arrival::at_vertex [lindex [[lindex $pins 0] vertices] 0] rise 1]
    if {![dict exists $times $clock]} {
      fail "$clock reaches $name inverted or not at all"
    }
    return [sta::time_sta_ui [lindex [dict get $times $clock] 1]]
  }
  foreach clock [lsort [dict keys $written]] {
    set pins [dict keys [dict get $written $clock]]
    if {[llength $pins] != 1} {
      fail "$sdc_file names [llength $pins] reference registers for $clock: [join $pins {, }]"
    }
    lassign [::clock_arrival::measure $clock] name registers means
    if {[dict size $means] != 1} {
      fail "$clock has no propagated arrival at its registers"
    }
    set nearest [sta::get_full_name [lindex [at_mean_arrival $clock] 3]]
    puts [format "Views: %s %s %s mean %.5f ns over %d registers" \
      $mode $corner $clock [sta::time_sta_ui [lindex $means 1]] [dict size $registers]]
    set roles [list written [lindex $pins 0] nearest $nearest]
    if {[dict exists $extra $clock]} {
      lappend roles given [dict get $extra $clock]
    }
    foreach {role pin} $roles {
      puts [format "Views: %s %s %s %s %.5f ns %s" $mode $corner $clock $role [arrival $clock $pin] $pin]
    }
  }
}

puts "Views: PASS"
