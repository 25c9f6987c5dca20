# Clock arrival query

# Return the latest rising-edge arrival of one clock at a pin, in ns, or
# an empty string when the clock does not reach it.
proc late_clock_arrival {pin clock_name} {
  sta::worst_slack_cmd max
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock] || $clock ne $clock_name} {
      continue
    }
    set arrival [sta::time_sta_ui [$path arrival]]
    if {$latest eq "" || $arrival > $latest} {
      set latest $arrival
    }
  }
  $paths finish
  return $latest
}
