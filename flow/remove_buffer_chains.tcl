# Buffer chain removal

# Setup repair at placement strung up to 45 sg13g2_buf_1 in series on a
# side branch in the short input, which later carried the stall enable
# and cost it 4.6 ns. Every run of four or more buffers that repair added
# in series, each driving only the next, is taken out again after each
# repair. Hold buffers are named differently and stay.
proc remove_buffer_chains {{min_length 4}} {
  set block [ord::get_db_block]

  # Collect the single-fanout repair buffers and their successors
  set next {}
  set has_previous {}
  foreach inst [$block getInsts] {
    if {![string match *rebuffer* [$inst getName]] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm X] getNet]
    if {$output eq "NULL" || [llength [$output getBTerms]] > 0} {
      continue
    }
    set loads {}
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    dict set next $inst ""
    if {[llength $loads] == 1} {
      set load [[lindex $loads 0] getInst]
      if {[string match *rebuffer* [$load getName]] && [string match sg13g2_buf_* [[$load getMaster] getName]]} {
        dict set next $inst $load
        dict set has_previous $load 1
      }
    }
  }

  # Walk each chain from its head
  set buffers {}
  set chains 0
  dict for {inst successor} $next {
    if {[dict exists $has_previous $inst]} {
      continue
    }
    set chain [list $inst]
    while {[dict exists $next [lindex $chain end]] && [dict get $next [lindex $chain end]] ne ""} {
      lappend chain [dict get $next [lindex $chain end]]
    }
    if {[llength $chain] >= $min_length} {
      incr chains
      lappend buffers {*}$chain
    }
  }

  # Take each buffer out
  foreach buffer $buffers {
    bypass_buffer $buffer
  }
  puts "Buffer chains: removed [llength $buffers] buffers in $chains chains"
}

# Take one buffer out of its net
# The loads move to the buffer's input net, and the buffer and its output
# net are deleted. This edits the database directly, because
# remove_buffers takes names, and a name that matches nothing makes it
# strip every buffer in the design, the clock tree included.
proc bypass_buffer {buffer} {
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm X] getNet]
  if {[llength [$output getBTerms]] > 0} {
    utl::error FLW 933 "[$buffer getName] drives a port and stays"
  }
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $buffer} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}
