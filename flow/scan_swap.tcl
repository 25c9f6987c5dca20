# Scan flop swap

# Swap before the grid is built, because scan_replace crashes on this kit
# once the grid exists.
set block [ord::get_db_block]
scan_replace

# Put every scan enable on scan_en
set scan_enable [[$block findBTerm scan_en] getNet]
set scan_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    [$inst findITerm SCE] connect $scan_enable
    incr scan_flops
  } elseif {[regexp {^sg13g2_(df|dl[hl])} $master]} {
    lappend plain_flops "[$inst getName] ($master)"
  }
}

# Stop on any register that has no scan twin
if {[llength $plain_flops]} {
  utl::error FLW 921 "[llength $plain_flops] registers have no scan twin: [lrange $plain_flops 0 9]"
}
puts "Scan: $scan_flops flops swapped, enables on scan_en"
