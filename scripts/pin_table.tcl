# Pin table

proc fail {message} {
  puts "FAIL  $message"
  puts "Pin table: FAIL"
  exit 1
}

proc um {value} {
  global dbu
  return [format %.2f [expr {$value / double($dbu)}]]
}

proc usual_step {values} {
  set values [lsort -integer -unique $values]
  set counts {}
  for {set index 1} {$index < [llength $values]} {incr index} {
    dict incr counts [expr {[lindex $values $index] - [lindex $values [expr {$index - 1}]]}]
  }
  if {[dict size $counts] == 0} {
    return ""
  }
  return [um [lindex [lsort -integer -decreasing -stride 2 -index 1 $counts] 0]]
}

if {![info exists ::env(ODB)] || ![file readable $::env(ODB)]} {
  fail "ODB is not set or not readable"
}
if {[catch {read_db $::env(ODB)} message]} {
  fail "read_db $::env(ODB): $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$::env(ODB) holds no block"
}
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Group the signal pins by port
# A bit's place is the middle of its shape along the edge it touches.
set ports [dict create]
set supplies [dict create]
foreach term [$block getBTerms] {
  set name [$term getName]
  set boxes [concat {*}[lmap pin [$term getBPins] {$pin getBoxes}]]
  if {[llength $boxes] == 0} {
    fail "$name has no pin shape"
  }
  if {[$term getSigType] in {POWER GROUND}} {
    dict set supplies $name $boxes
    continue
  }
  if {[llength $boxes] != 1} {
    fail "$name has [llength $boxes] pin shapes, one was expected"
  }
  set box [lindex $boxes 0]
  if {[$box xMin] == [$die xMin]} {
    set edge west
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
  } elseif {[$box yMax] == [$die yMax]} {
    set edge north
  } else {
    fail "$name does not touch the die edge"
  }
  set place [expr {$edge in {west east} ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
  set port [expr {[regexp {^(.*)\[\d+\]$} $name -> bus] ? $bus : $name}]
  dict lappend ports $port [list $edge [[$box getTechLayer] getName] $place [string tolower [$term getIoType]] \
    [um [$box getDX]] [um [$box getDY]]]
}

# Sort the ports into interfaces
set interfaces {
  "clocks and resets" {clk rst_n pclk presetn}
  "long exposure" {lexp_*}
  "short exposure" {sexp_*}
  "merged output" {hdr_*}
  "APB" {apb_*}
  "test and scan" {test_mode scan_en scan_in scan_out}
}
set rows {}
set placed {}
foreach {interface patterns} $interfaces {
  set members {}
  dict for {port bits} $ports {
    foreach pattern $patterns {
      if {[string match $pattern $port]} {
        set places [lsort -integer [lmap bit $bits {lindex $bit 2}]]
        lappend members [list $port $bits [lindex $places 0] [lindex $places end] $places]
        lappend placed $port
        break
      }
    }
  }
  foreach member [lsort -integer -index 2 $members] {
    lassign $member port bits first last places
    set edges [lsort -unique [lmap bit $bits {lindex $bit 0}]]
    set layers [lsort -unique [lmap bit $bits {lindex $bit 1}]]
    set directions [lsort -unique [lmap bit $bits {lindex $bit 3}]]
    if {[llength $edges] != 1 || [llength $layers] != 1 || [llength $directions] != 1} {
      fail "$port spreads over edges $edges, layers $layers, directions $directions"
    }
    set pitch [usual_step $places]
    set span [um $first]
    if {$first != $last} {
      append span " to [um $last]"
    }
    lappend rows [list $interface "``$port``" $directions [llength $bits] $edges $layers $span $pitch]
    set interface ""
  }
}
foreach port [dict keys $ports] {
  if {$port ni $placed} {
    fail "$port belongs to no interface"
  }
}

# Print the signal pins
proc table {header rows} {
  set widths {}
  for {set column 0} {$column < [llength $header]} {incr column} {
    set width [string length [lindex $header $column]]
    foreach row $rows {
      set width [expr {max($width, [string length [lindex $row $column]])}]
    }
    lappend widths $width
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  puts $rule
  foreach row [linsert $rows 0 $header] {
    puts [string trimright [join [lmap width $widths field $row {format "%-*s" $width $field}] "  "]]
    if {$row eq $header} {
      puts $rule
    }
  }
  puts $rule
  puts ""
}

puts "Pin table: [dict size $ports] signal ports, [llength [$block getBTerms]] pins with the supplies, die [um [$die dx]] x [um [$die dy]] um"
puts ""
table {interface port direction bits edge layer "place (um)" "pitch (um)"} $rows
set sizes {}
dict for {port bits} $ports {
  foreach bit $bits {
    lappend sizes "[lindex $bit 1] [lindex $bit 4] x [lindex $bit 5]"
  }
}
puts "Pin shapes (layer, width x height in um): [join [lsort -unique $sizes] {, }]"
puts "Places are along the edge: y for west and east, x for south."
puts ""

# Print the supply stripes
set rows {}
dict for {name boxes} $supplies {
  set layers [lsort -unique [lmap box $boxes {[$box getTechLayer] getName}]]
  set widths_um [lsort -unique -real [lmap box $boxes {um [$box getDX]}]]
  set xs [lsort -integer [lmap box $boxes {$box xMin}]]
  set ys [lsort -integer [concat {*}[lmap box $boxes {list [$box yMin] [$box yMax]}]]]
  lappend rows [list $name [join $layers {, }] [llength $boxes] [join $widths_um {, }] \
    "[um [lindex $xs 0]] to [um [lindex $xs end]]" [usual_step $xs] \
    "[um [lindex $ys 0]] to [um [lindex $ys end]]"]
}
table {supply layer stripes "width (um)" "x (um)" "pitch (um)" "y (um)"} $rows
puts "Pin table: PASS"
