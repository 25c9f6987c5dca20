# Slow-corner timing setup

# Sourced by the clock tree and broadcast scripts. Every problem raises an
# error, which the caller turns into its FAIL line.

set repo_dir [file dirname [file dirname [file normalize [info script]]]]

proc readable {path what} {
  if {![file readable $path]} {
    error "cannot read $what $path"
  }
  return $path
}

set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# Find the inputs
if {![info exists ::env(ODB)]} {
  error "ODB is not set"
}
readable $::env(ODB) database
if {[info exists ::env(STDCELL_LIB)]} {
  set stdcell_lib $::env(STDCELL_LIB)
} elseif {[info exists ::env(FLOW_HOME)]} {
  set stdcell_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
} else {
  error "neither STDCELL_LIB nor FLOW_HOME is set"
}
if {[info exists ::env(SRAM_LIBS)]} {
  set sram_libs $::env(SRAM_LIBS)
} else {
  set sram_libs {}
  foreach sram {RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist} {
    lappend sram_libs $repo_dir/build/flow/lib/${sram}_slow_1p08V_125C.lib
  }
}
set sdc_file [expr {[info exists ::env(SDC)] ? $::env(SDC) : "$repo_dir/constraints/func.sdc"}]
readable $sdc_file constraints

# Read the slow libraries and the database
foreach lib [list $stdcell_lib {*}$sram_libs] {
  puts "Timing setup: reading [readable $lib library]"
  read_liberty $lib
}
puts "Timing setup: reading $::env(ODB)"
read_db $::env(ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "$::env(ODB) holds no block"
}

# A what-if: swap the masters of named cells before timing (SWAP, a file
# of "instance master" lines), on the same wires
if {[info exists ::env(SWAP)] && $::env(SWAP) ne ""} {
  set swaps 0
  set handle [open [readable $::env(SWAP) "swap list"]]
  while {[gets $handle line] >= 0} {
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
    lassign $line inst master
    set found [$block findInst [string map {[ \\[ ] \\]} $inst]]
    set new [[ord::get_db] findMaster $master]
    if {$found ne "NULL"} { $found setDoNotTouch 0 }
    if {$found eq "NULL" || $new eq "NULL" || ![$found swapMaster $new]} {
      error "cannot swap $inst to $master"
    }
    incr swaps
  }
  close $handle
  puts "Timing setup: WHAT-IF with $swaps cells swapped from $::env(SWAP)"
}

# Count the detail-routed signal nets
set signal_nets 0
set routed_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  incr signal_nets
  if {[$net getWire] ne "NULL"} {
    incr routed_nets
  }
}
puts "Timing setup: $routed_nets of $signal_nets signal nets carry detailed routing"

# Read a SPEF file with the divider that its header names
# Sign-off's files divide with a bar, because the flat layout keeps
# slashes in its names.
proc read_spef_file {path} {
  set channel [open $path]
  set head [read $channel 4096]
  close $channel
  set divider /
  regexp -line {^\*DIVIDER (\S)} $head -> divider
  sta::set_path_divider $divider
  set status [catch {read_spef $path} message]
  sta::set_path_divider /
  if {$status} {
    error "read_spef $path: $message"
  }
}

# Load or extract parasitics
# Extraction goes through a SPEF file because extract_parasitics does not
# annotate the timer itself.
set parasitics ""
if {[info exists ::env(SPEF)]} {
  puts "Timing setup: reading [readable $::env(SPEF) parasitics]"
  read_spef_file $::env(SPEF)
  set parasitics "SPEF [file tail $::env(SPEF)]"
} elseif {$routed_nets > 0} {
  if {[info exists ::env(RCX_RULES)]} {
    set rules $::env(RCX_RULES)
  } elseif {[info exists ::env(FLOW_HOME)]} {
    set rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
  } else {
    error "neither RCX_RULES nor FLOW_HOME is set"
  }
  readable $rules "extraction rules"
  set keep_spef [info exists ::env(SPEF_OUT)]
  if {$keep_spef} {
    set spef_out $::env(SPEF_OUT)
  } else {
    close [file tempfile spef_out extracted.spef]
  }
  puts "Timing setup: extracting with $rules into $spef_out"
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  write_spef $spef_out
  read_spef $spef_out
  if {!$keep_spef} {
    file delete $spef_out
  }
  set parasitics "extraction with [file tail $rules]"
}

# Read the constraints with propagated clocks
# The flag is set before the SDC so that the port budgets it sources refer
# to the propagated clock arrival, which is what every figure here uses.
set ::clock_tree_built 1
puts "Timing setup: reading $sdc_file"
if {[catch {read_sdc $sdc_file} message]} {
  error "read_sdc $sdc_file: $message"
}
if {[llength [all_clocks]] == 0} {
  error "$sdc_file defines no clock"
}
set_propagated_clock [all_clocks]

# Read a SPEF file again after the constraints
# The timer keeps the reduced net models that the SDC's arrival queries
# built on the first reading, as sign-off's own order avoids.
if {[info exists ::env(SPEF)]} {
  read_spef_file $::env(SPEF)
}

# Estimate placement parasitics
# The clock wire RC applies only once the clocks exist. Clock nets are
# estimated on Metal4 and Metal5, where global routing puts them.
if {$parasitics eq ""} {
  if {![info exists ::env(FLOW_HOME)]} {
    error "FLOW_HOME is not set, so setRC.tcl cannot be found"
  }
  source [readable $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl "RC settings"]
  set_wire_rc -clock -layers {Metal4 Metal5}
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# Check that the parasitics fit the netlist
# Drivers without loads (unused SRAM outputs and input ports, the dummy
# loads of the clock tree) carry no parasitics from any source and are
# left out. Every other driver must be annotated.
sta::redirect_string_begin
catch {report_parasitic_annotation -report_unannotated}
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "cannot read the parasitic annotation report: [string range [string trim $annotation] 0 200]"
}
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
puts "Timing setup: $unannotated drivers without parasitics, [llength $loaded] of them with loads, $partial partly annotated"
if {[llength $loaded] || $partial} {
  error "parasitics from $parasitics miss [llength $loaded] loaded drivers ([lrange $loaded 0 4]) and $partial partly"
}

puts "Timing setup: slow corner, propagated clocks, parasitics from $parasitics"
sta::worst_slack_cmd max
