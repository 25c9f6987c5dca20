# Clock tree insertion delay and skew

# Run at any stage from placement on:
# ODB=build/flow/placed.odb openroad -no_splash -exit scripts/measure_clock_tree.tcl

proc fail {message} {
  puts "FAIL  $message"
  puts "Clock tree check: FAIL"
  exit 1
}

set script_dir [file dirname [file normalize [info script]]]
if {[catch {source [file join $script_dir slow_corner.tcl]} message]} {
  fail $message
}

set limit_insertion [expr {[info exists ::env(LIMIT_INSERTION_NS)] ? $::env(LIMIT_INSERTION_NS) : 2.7}]
set limit_skew [expr {[info exists ::env(LIMIT_SKEW_NS)] ? $::env(LIMIT_SKEW_NS) : 0.6}]
set clock_names [expr {[info exists ::env(CLOCKS)] ? $::env(CLOCKS) : "clk pclk"}]

# Collect the sinks
# Register clock pins come from the timer, and the SRAM clock pins are
# added by name in case their views declare no register. Clock gates are
# part of the tree, not its sinks.
set macro_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      lappend macro_masters [$master getName]
    }
  }
}
set sinks {}
foreach pin [all_registers -clock_pins] {
  set cell [[[$pin instance] cell] name]
  if {[string match sg13g2_*lgcp* $cell]} {
    continue
  }
  dict set sinks [get_full_name $pin] $pin
}
foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13_1P_* [[$inst getMaster] getName]]} {
    set pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "lib_pin_name == A_CLK"]
    if {[llength $pin] != 1} {
      fail "[$inst getName] shows no A_CLK pin to the timer"
    }
    dict set sinks [get_full_name $pin] $pin
  }
}
if {[dict size $sinks] == 0} {
  fail "no register or macro clock pin found"
}
puts "Clock tree: [dict size $sinks] sink pins"

# Find the rising-edge arrival of each clock at each sink
# Late arrivals are used for every sink, so that the skew compares like
# with like and the derate of the constraints is included once.
set unclocked {}
set held {}
set arrivals {}
dict for {name pin} $sinks {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach transition {rise fall} {
    set paths [$vertex path_iterator $transition max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> clock mark kind]} {
        continue
      }
      if {$mark ne "^"} {
        continue
      }
      if {$kind ne "prop"} {
        $paths finish
        fail "clock $clock reaches $name as an ideal clock"
      }
      set delay [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]]
      if {![dict exists $found $clock] || $delay > [dict get $found $clock]} {
        dict set found $clock $delay
      }
    }
    $paths finish
  }
  if {[dict size $found] == 0} {
    if {[sta::pin_sim_logic_value $pin] in {0 1}} {
      lappend held $name
    } else {
      lappend unclocked $name
    }
  }
  set cell [[[$pin instance] cell] name]
  set kind [expr {$cell in $macro_masters ? "macro" : "register"}]
  dict for {clock delay} $found {
    dict lappend arrivals $clock [list $name $kind $delay]
  }
}

# Write every sink
if {[info exists ::env(OUT)]} {
  if {[catch {open $::env(OUT) w} stream]} {
    fail "cannot write $::env(OUT): $stream"
  }
  puts $stream "clock\tsink\tkind\tinsertion_ns"
  dict for {clock rows} $arrivals {
    foreach row [lsort -real -index 2 $rows] {
      lassign $row name kind delay
      puts $stream [format "%s\t%s\t%s\t%.4f" $clock $name $kind $delay]
    }
  }
  close $stream
  puts "Clock tree: sinks written to $::env(OUT)"
}

# Summarize each clock against the limits
set failures 0
puts ""
puts [format "%-10s %6s %6s %8s %8s %8s %8s  %-6s  %s" clock regs macros "min ns" "mean ns" "max ns" "skew ns" result "earliest / latest sink"]
foreach clock $clock_names {
  if {![dict exists $arrivals $clock]} {
    puts [format "%-10s %6d %6d %8s %8s %8s %8s  %-6s  %s" $clock 0 0 - - - - FAIL "no sink reached"]
    incr failures
    continue
  }
  set rows [lsort -real -index 2 [dict get $arrivals $clock]]
  set registers 0
  set macros 0
  set total 0.0
  foreach row $rows {
    if {[lindex $row 1] eq "macro"} {
      incr macros
    } else {
      incr registers
    }
    set total [expr {$total + [lindex $row 2]}]
  }
  lassign [lindex $rows 0] earliest_name -> earliest
  lassign [lindex $rows end] latest_name -> latest
  set mean [expr {$total / [llength $rows]}]
  set skew [expr {$latest - $earliest}]
  set ok [expr {$latest <= $limit_insertion && $skew <= $limit_skew}]
  if {!$ok} {
    incr failures
  }
  puts [format "%-10s %6d %6d %8.3f %8.3f %8.3f %8.3f  %-6s  %s / %s" $clock $registers $macros \
    $earliest $mean $latest $skew [expr {$ok ? "PASS" : "FAIL"}] $earliest_name $latest_name]
}
puts ""
puts "Clock tree: limits insertion delay $limit_insertion ns, skew $limit_skew ns"

foreach clock [dict keys $arrivals] {
  if {$clock ni $clock_names} {
    puts "Clock tree: clock $clock also reaches [llength [dict get $arrivals $clock]] sinks and is not checked"
  }
}
if {[llength $held]} {
  puts "Clock tree: [llength $held] sinks held at a constant (spare registers) are left out: [lrange $held 0 4]"
}
if {[llength $unclocked]} {
  puts "FAIL  [llength $unclocked] sinks see no rising clock edge: [lrange $unclocked 0 4]"
  incr failures
}

if {$failures} {
  puts "Clock tree check: FAIL, $failures misses (parasitics from $parasitics)"
  exit 1
}
puts "Clock tree check: PASS, [join $clock_names { and }] within the limits (parasitics from $parasitics)"
