source $::env(PROJECT_DIR)/flow/libraries.tcl
read_db $::env(FLOW_IN)
if {[info exists ::env(PINS_CASE)]} {
  source $::env(PINS_CASE)
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# SUPPLY SHAPES BY LAYER
# Via shapes count on both of their layers, with their whole outline.
set shapes {}
foreach net {VDD VSS} {
  set supply [$block findNet $net]
  if {$supply eq "NULL"} {
    puts "FAIL no supply net $net"
    exit 1
  }
  foreach swire [$supply getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [list [[$box getTechLayer] getName]]
      }
      foreach layer $layers {
        dict lappend shapes $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $net]
      }
    }
  }
}
if {![dict size $shapes]} {
  puts "FAIL the database has no supply shapes"
  exit 1
}

# PINS CLEAR OF THE GRID
# Every signal pin keeps its layer's minimum spacing from every supply
# shape on that layer.
set faults 0
set pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set spacing [$layer getSpacing]
      set x0 [expr {[$box xMin] - $spacing}]
      set y0 [expr {[$box yMin] - $spacing}]
      set x1 [expr {[$box xMax] + $spacing}]
      set y1 [expr {[$box yMax] + $spacing}]
      incr pins
      if {![dict exists $shapes [$layer getName]]} {
        continue
      }
      foreach shape [dict get $shapes [$layer getName]] {
        lassign $shape sx0 sy0 sx1 sy1 net
        if {$sx0 < $x1 && $x0 < $sx1 && $sy0 < $y1 && $y0 < $sy1} {
          puts [format "FAIL %s on %s at (%.2f, %.2f) is within %.2f um of %s" [$bterm getName] [$layer getName] \
            [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {$spacing / $dbu}] $net]
          incr faults
          break
        }
      }
    }
  }
}
if {!$pins} {
  puts "FAIL the database has no signal pins"
  exit 1
}
puts "pins clear of the grid: $pins pin shapes, $faults too close"
if {$faults} {
  exit 1
}
