# Writes the [power] feed points of the top for signoff/mar_bank_setup.toml: both
# ends of every TopMetal2 strap of VDD and VSS on the die edge, where the
# terminal ASIC's grid meets the bank (Architecture, Floorplan). Reads
# POWER_DB and prints TOML. A net without a strap on the die edge is an
# error.
read_db $::env(POWER_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set lines {}
foreach net {VDD VSS} {
  set points {}
  set inner($net) 0
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2"} {
        continue
      }
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      set ends {}
      if {[$box xMin] == [$die xMin]} {
        lappend ends [expr {[$box xMin] / double($dbu) + 1.0}]
      }
      if {[$box xMax] == [$die xMax]} {
        lappend ends [expr {[$box xMax] / double($dbu) - 1.0}]
      }
      if {![llength $ends]} {
        incr inner($net)
      }
      foreach x $ends {
        lappend points [format {["TopMetal2", %.2f, %.2f]} $x $y]
      }
    }
  }
  if {![llength $points]} {
    error "$net has no TopMetal2 straps"
  }
  lappend lines "# $net: [llength $points] feed points, $inner($net) TopMetal2 pieces inside the die"
  lappend lines "sources.$net = \[[join [lsort -dictionary $points] {, }]\]"
}
puts "# feed points of VDD and VSS, written by scripts/power_sources.tcl"
foreach line $lines {
  puts $line
}
