# Antenna faults that a diode cannot clear

# The kit's cumulative metal area ratio of 200 has no diode term, so the
# router's diodes leave such a fault as it is. Each gate pin over the limit
# takes the smallest larger cell of its kind whose gate area brings the
# ratio under 90% of the limit.
proc lef_gate_area {master pin} {
  foreach lef $::env(SC_LEF) {
    set channel [open $lef]
    set text [read $channel]
    close $channel
    set start [string first "MACRO $master\n" $text]
    if {$start < 0} {
      continue
    }
    set end [string first "END $master\n" $text $start]
    set body [string range $text $start $end]
    if {[regexp "PIN $pin\n.*?ANTENNAGATEAREA (\[0-9.\]+) LAYER" $body -> area]} {
      return $area
    }
  }
  return 0.0
}

proc size_antenna_gates {report} {
  check_antennas -report_file $report
  set channel [open $report]
  set lines [split [read $channel] \n]
  close $channel

  # Keep the worst cumulative ratio of each faulty pin against its limit
  set worst {}
  set pin ""
  set ratio 0.0
  foreach line $lines {
    if {[regexp {^\s*Pin:\s+(\S+)\s+\((\S+)\)} $line -> pin master]} {
      continue
    }
    if {[regexp {Cumulative area ratio:\s+([0-9.]+)} $line -> ratio]} {
      continue
    }
    if {$pin ne "" && [regexp {Required ratio:\s+([0-9.]+)\s+\(Cumulative area\)\s+\(VIOLATED\)} $line -> limit]} {
      set excess [expr {$ratio / $limit}]
      if {![dict exists $worst $pin] || [lindex [dict get $worst $pin] 1] < $excess} {
        dict set worst $pin [list $master $excess]
      }
    }
  }

  # Swap each gate's cell for a larger one of its kind
  set block [ord::get_db_block]
  set resized {}
  dict for {pin entry} $worst {
    lassign $entry master excess
    set inst_name [file dirname $pin]
    set pin_name [file tail $pin]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || ![regexp {^(.*)_(\d+)$} $master -> kind size]} {
      puts "Antenna sizing: no larger cell for $pin ($master)"
      continue
    }
    set area [lef_gate_area $master $pin_name]
    set choice ""
    foreach lib [[ord::get_db] getLibs] {
      foreach cell [$lib getMasters] {
        if {[regexp "^[string map {. \\.} $kind]_(\\d+)\$" [$cell getName] -> other] && $other > $size} {
          lappend choice [list $other [$cell getName]]
        }
      }
    }
    set new ""
    foreach candidate [lsort -integer -index 0 $choice] {
      set name [lindex $candidate 1]
      if {$area > 0.0 && [lef_gate_area $name $pin_name] >= $area * $excess / 0.9} {
        set new $name
        break
      }
    }
    if {$new eq ""} {
      puts "Antenna sizing: no larger cell for $pin ($master, [format %.2f $excess] times the limit)"
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster $new]
    lappend resized $inst_name
    puts [format "Antenna sizing: %s from %s to %s (%.2f times the limit)" $inst_name $master $new $excess]
  }
  return $resized
}
