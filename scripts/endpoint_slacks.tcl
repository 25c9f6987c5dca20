# Endpoint slacks for one corner and mode

proc fail {message} {
  puts "FAIL  $message"
  puts "Endpoint slacks: FAIL"
  exit 1
}

proc readable {path what} {
  if {![file readable $path]} {
    fail "cannot read $what $path"
  }
  return $path
}

proc progress {message} {
  puts [format "Endpoint slacks: %5.0f s  %s" [expr {([clock milliseconds] - $::started) / 1000.0}] $message]
  flush stdout
}

set started [clock milliseconds]
set repo_dir [file dirname [file dirname [file normalize [info script]]]]
foreach name {ODB SPEF CORNER MODE OUT FLOW_HOME} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set corner $::env(CORNER)
set mode $::env(MODE)
if {$mode ni {func shift}} {
  fail "unknown mode $mode"
}
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 1}]

# Pick the corner's libraries
# The flow's folder holds no typical SRAM view. The kit's typical view is
# read for that corner instead.
set kit_lib_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set flow_lib_dir [expr {[info exists ::env(SRAM_LIB_DIR)] ? $::env(SRAM_LIB_DIR) : "$repo_dir/build/flow/lib"}]
switch $corner {
  slow {
    set stdcell_lib $kit_lib_dir/sg13g2_stdcell_slow_1p08V_125C.lib
    set sram_dir $flow_lib_dir
    set sram_suffix slow_1p08V_125C
  }
  typ {
    set stdcell_lib $kit_lib_dir/sg13g2_stdcell_typ_1p20V_25C.lib
    set sram_dir $kit_lib_dir
    set sram_suffix typ_1p20V_25C
  }
  fast {
    set stdcell_lib $kit_lib_dir/sg13g2_stdcell_fast_1p32V_m40C.lib
    set sram_dir $flow_lib_dir
    set sram_suffix fast_1p32V_m55C
  }
  default {
    fail "unknown corner $corner"
  }
}
set libs [list $stdcell_lib]
foreach sram {RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist} {
  lappend libs $sram_dir/${sram}_$sram_suffix.lib
}

# Read the libraries and the database
suppress_message STA 1212
foreach lib $libs {
  progress "reading [readable $lib library]"
  if {[catch {read_liberty $lib} message]} {
    fail "read_liberty $lib: $message"
  }
}
progress "reading [readable $::env(ODB) database]"
if {[catch {read_db $::env(ODB)} message]} {
  fail "read_db $::env(ODB): $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$::env(ODB) holds no block"
}

# Read the parasitics as sign-off does
# The file is read with the divider its header names, because the flat
# layout keeps slashes in its names. It is read again after the SDC,
# since the timer keeps the reduced net models that the SDC's arrival
# queries built.
set spef [readable $::env(SPEF) parasitics]
set channel [open $spef]
set head [read $channel 4096]
close $channel
if {![regexp -line {^\*DIVIDER (\S)} $head -> divider]} {
  fail "$spef has no *DIVIDER line"
}
proc read_parasitics {} {
  global spef divider
  sta::set_path_divider $divider
  set status [catch {read_spef $spef} message]
  sta::set_path_divider /
  if {$status} {
    fail "read_spef $spef: $message"
  }
}
progress "reading $spef (divider $divider)"
read_parasitics

# Wrap what sign-off wraps
# A latency on a pin is only a request to the tree builder, and a load
# on a supply port crashes the timer, so both are dropped here too.
rename ::sta::set_clock_latency_cmd ::sta::real_clock_latency_cmd
proc ::sta::set_clock_latency_cmd {clock pin args} {
  if {$pin eq "NULL"} {
    real_clock_latency_cmd $clock $pin {*}$args
  }
}
foreach command {port_ext_pin_cap port_ext_wire_cap} {
  rename ::sta::set_$command ::sta::real_$command
  proc ::sta::set_$command {port args} [format {
    if {[port_direction $port] ni {power ground}} {
      real_%s $port {*}$args
    }
  } $command]
}

# Read the mode's constraints with the tree built
set helper [expr {[info exists ::env(SDC_HELPER)] ? $::env(SDC_HELPER) : "/opt/signoff/sdc.tcl"}]
if {[catch {source [readable $helper "sign-off SDC helper"]} message]} {
  fail "source $helper: $message"
}
set ::clock_tree_built 1
set sdc_file [expr {[info exists ::env(SDC)] ? $::env(SDC) : "$repo_dir/constraints/$mode.sdc"}]
progress "reading [readable $sdc_file constraints]"

# Source the SDC from the project's root
# Sign-off sources the file rather than reading it with read_sdc, so the
# helper's wrappers and the port budgets are set up the same way here.
set here [pwd]
cd $repo_dir
if {[catch {uplevel #0 [list source $sdc_file]} message]} {
  fail "source $sdc_file: $message"
}
cd $here
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_parasitics

# Check the annotation
# Drivers without loads (unused SRAM outputs, tie cells of unused spares)
# carry no parasitics in any extraction and are left out.
sta::redirect_string_begin
catch {report_parasitic_annotation -report_unannotated}
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  fail "cannot read the parasitic annotation report"
}
set loaded {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [sta::find_pin $name]
  if {$pin eq ""} {
    lappend loaded $name
    continue
  }
  if {[sta::pin_direction $pin] in {power ground}} {
    continue
  }
  set net [$pin net]
  if {$net in {"" NULL}} {
    continue
  }
  if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    lappend loaded $name
  }
}
progress "$unannotated drivers without parasitics, [llength $loaded] of them with loads, $partial partly"
if {[llength $loaded] || $partial} {
  fail "[file tail $spef] misses [llength $loaded] loaded drivers ([lrange $loaded 0 4]) and $partial partly"
}

# Time the design
progress "timing $mode at $corner"
set worst_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set worst_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
progress [format "worst setup slack %.4f ns, worst hold slack %.4f ns" $worst_setup $worst_hold]

# Collect the worst path end of every endpoint
# One path end per endpoint and path group. An endpoint that sits in
# more than one group keeps its worst slack, with that end's check,
# capture clock and startpoint.
set worst {max {} min {}}
foreach side {max min} {
  set ends [sta::find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1]
  foreach end $ends {
    set name [sta::get_full_name [$end pin]]
    set slack [sta::time_sta_ui [$end slack]]
    if {[dict exists $worst $side $name] && [lindex [dict get $worst $side $name] 0] <= $slack} {
      continue
    }
    set clock [$end target_clk]
    set clock_name [expr {$clock in {"" NULL} ? "" : [sta::get_name $clock]}]
    if {[$end is_output_delay]} {
      set check output_[expr {$side eq "max" ? "setup" : "hold"}]
    } elseif {[$end is_path_delay]} {
      set check [expr {$side eq "max" ? "max_delay" : "min_delay"}]
    } else {
      set check [$end check_role]
    }
    set start [get_property $end startpoint]
    set start_name [expr {$start in {"" NULL} ? "" : [sta::get_full_name $start]}]
    dict set worst $side $name [list $slack $check $clock_name $start_name]
  }
  progress "[dict size [dict get $worst $side]] endpoints with a $side path end"
}

# Gather the endpoints and the check pins held constant
# The timer drops a check pin that a case value or a tie cell holds
# (every SCE, the tied resets and SRAM test pins). Such pins are written
# as constant so that a pin which starts or stops switching shows up.
set endpoints {}
foreach pin [sta::endpoints] {
  dict set endpoints [sta::get_full_name $pin] $pin
}
foreach side {max min} {
  foreach name [dict keys [dict get $worst $side]] {
    if {![dict exists $endpoints $name]} {
      dict set endpoints $name [sta::find_pin $name]
    }
  }
}
set held {}
foreach pin [concat [all_registers -data_pins] [all_registers -async_pins]] {
  set name [get_full_name $pin]
  if {![dict exists $endpoints $name]} {
    dict set endpoints $name $pin
    dict incr held [get_property $pin lib_pin_name]
  }
}
set macro_masters [::clock_arrival::macros]
proc kind {pin} {
  global macro_masters
  if {[$pin is_top_level_port]} {
    return port
  }
  set cell [[[$pin instance] cell] name]
  if {$cell in $macro_masters} {
    return sram
  }
  return $cell
}

# Write every endpoint
# A side without a path end is written with an empty slack and counted.
if {[catch {open $::env(OUT) w} stream]} {
  fail "cannot write $::env(OUT): $stream"
}
puts $stream [join {endpoint kind state setup_ns setup_check setup_clock setup_start hold_ns hold_check hold_clock hold_start} \t]
set states {}
foreach name [lsort [dict keys $endpoints]] {
  set pin [dict get $endpoints $name]
  set row {}
  set timed {}
  foreach side {max min} {
    if {[dict exists $worst $side $name]} {
      lassign [dict get $worst $side $name] slack check clock start
      lappend row [format %.6f $slack] $check $clock $start
      lappend timed $side
    } else {
      lappend row "" "" "" ""
    }
  }
  set value [sta::pin_sim_logic_value $pin]
  if {[llength $timed] == 2} {
    set state timed
  } elseif {$timed eq "max"} {
    set state setup_only
  } elseif {$timed eq "min"} {
    set state hold_only
  } elseif {$value in {0 1}} {
    set state constant_$value
  } else {
    set state unconstrained
  }
  dict incr states $state
  puts $stream [join [list $name [kind $pin] $state {*}$row] \t]
}
close $stream
progress "wrote [dict size $endpoints] endpoints to $::env(OUT)"
progress "states: [join [lmap {state count} $states {format "%s %d" $state $count}] {, }]"
set held [lsort -stride 2 -index 1 -integer -decreasing $held]
set shown [join [lmap {pin count} [lrange $held 0 7] {format "%s %d" $pin $count}] {, }]
set rest [tcl::mathop::+ 0 {*}[lmap {pin count} [lrange $held 8 end] {set count}]]
progress "check pins held constant: $shown and $rest more"

if {![info exists ::env(CONE)]} {
  puts "Endpoint slacks: PASS"
  exit 0
}

# Read the metal ECO's changes
# The log gives names in their escaped form, which get_nets and get_pins
# take as exact patterns.
set eco_log [expr {[info exists ::env(ECO_LOG)] ? $::env(ECO_LOG) : "$repo_dir/build/flow/logs/ihp-sg13g2/gila_hdr/metal_eco/6_0_metal_eco.log"}]
set channel [open [readable $eco_log "metal ECO log"]]
set log_text [read $channel]
close $channel
if {![regexp -line {^Metal ECO: (\d+) nets to route again: (.*)$} $log_text -> net_count net_list]} {
  fail "$eco_log has no line of nets to route again"
}
if {[llength $net_list] != $net_count} {
  fail "$eco_log announces $net_count nets to route again and lists [llength $net_list]"
}
set rewired {}
foreach {line pin} [regexp -all -inline -line {^Metal ECO: joined (\S+) to \S+$} $log_text] {
  if {![string match spare_* $pin]} {
    lappend rewired $pin
  }
}
if {[info exists ::env(CHANGED_CELLS)]} {
  set changed_cells $::env(CHANGED_CELLS)
} else {
  source [readable $repo_dir/flow/metal_eco_plan.tcl "metal ECO plan"]
  set changed_cells $metal_eco_spares
}
set new_register [expr {[info exists ::env(NEW_REGISTER)] ? $::env(NEW_REGISTER) : "spare_g02_dff1"}]
set clock_leaf [expr {[info exists ::env(CLOCK_LEAF)] ? $::env(CLOCK_LEAF) : "pclk_region_0_leaf_3_net"}]
progress "$net_count rerouted nets, [llength $changed_cells] changed cells, [llength $rewired] rewired pins ([join $rewired {, }])"

# Gather the cone's starting pins
# openroad leaves out the all_fanout command, so its search is called
# directly, flat, without level limits and stopping at case values.
proc fanout_endpoints {pins} {
  if {[llength $pins] == 0} {
    return {}
  }
  return [sta::find_fanout_pins $pins 1 1 0 0 0 0]
}
set cone {}
proc add_to_cone {pins reason} {
  global cone endpoints
  set added 0
  foreach pin $pins {
    set name [get_full_name $pin]
    if {![dict exists $endpoints $name]} {
      continue
    }
    if {![dict exists $cone $name] || $reason ni [dict get $cone $name]} {
      dict lappend cone $name $reason
      incr added
    }
  }
  return $added
}
set sources {}
foreach net_name $net_list {
  set net [get_nets -quiet $net_name]
  if {[llength $net] != 1} {
    fail "rerouted net $net_name matches [llength $net] nets"
  }
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] eq "output"} {
      lappend sources $pin
    }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq "input"} {
      lappend sources [sta::get_port_pin $port]
    }
  }

  # Take the net's own loads even where a case value stops the search
  add_to_cone [get_pins -quiet -of_objects $net] net
  add_to_cone [get_ports -quiet -of_objects $net] net
}
foreach cell_name $changed_cells {
  set cell [get_cells -quiet $cell_name]
  if {[llength $cell] != 1} {
    fail "changed cell $cell_name is not in the database"
  }
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin direction] eq "output"} {
      lappend sources $pin
    }
  }
}

# Follow the fan-out to the endpoints
set reached [fanout_endpoints $sources]
progress "[llength $reached] endpoints in the fan-out of [llength $sources] drivers"
add_to_cone $reached fanout

# Add the new register and the rewired pins
set new_pins [get_pins -of_objects [get_cells $new_register]]
set count [add_to_cone $new_pins new]
progress "$count endpoints of $new_register"
foreach pin_name $rewired {
  set pin [get_pins -quiet $pin_name]
  if {[llength $pin] != 1} {
    fail "rewired pin $pin_name matches [llength $pin] pins"
  }
  set name [get_full_name $pin]
  if {[dict exists $endpoints $name]} {
    add_to_cone $pin rewired
  } else {
    set behind [fanout_endpoints $pin]
    add_to_cone $behind rewired
    progress "rewired $name feeds [llength $behind] endpoints: [join [lmap item $behind {get_full_name $item}] {, }]"
  }
}

# Add the registers on the rerouted clock leaf
# Their capture pins see the leaf's new latency, and their outputs launch
# with it, so both sides join the cone.
set leaf [get_nets -quiet $clock_leaf]
if {[llength $leaf] != 1} {
  fail "clock leaf $clock_leaf is not in the database"
}
set sinks {}
set leaf_outputs {}
foreach pin [get_pins -of_objects $leaf] {
  if {[get_property $pin direction] ne "input"} {
    continue
  }
  set instance [$pin instance]
  lappend sinks [get_full_name $pin]
  foreach other [get_pins -of_objects $instance] {
    if {[get_property $other direction] eq "output"} {
      lappend leaf_outputs $other
    } else {
      add_to_cone $other clock_capture
    }
  }
}
add_to_cone [fanout_endpoints $leaf_outputs] clock_launch
progress "[llength $sinks] sinks on $clock_leaf: [join $sinks {, }]"

# Write the cone
if {[catch {open $::env(CONE) w} stream]} {
  fail "cannot write $::env(CONE): $stream"
}
puts $stream "endpoint\treasons"
foreach name [lsort [dict keys $cone]] {
  puts $stream "$name\t[join [dict get $cone $name] ,]"
}
close $stream
progress "wrote [dict size $cone] cone endpoints to $::env(CONE)"
puts "Endpoint slacks: PASS"
