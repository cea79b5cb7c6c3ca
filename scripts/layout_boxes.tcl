# Writes the placed instances and supply straps of a database as boxes, for scripts/layout_picture.py.
read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set out [open $::env(PICTURE_BOXES) w]
set unit [expr {double([$block getDbUnitsPerMicron])}]

# DIE
set die [$block getDieArea]
puts $out "die [expr {[$die xMin] / $unit}] [expr {[$die yMin] / $unit}] [expr {[$die xMax] / $unit}] [expr {[$die yMax] / $unit}]"

# INSTANCES
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set kind cell
  if {[$master isBlock]} {
    set kind macro
  } elseif {[$master isFiller] || [string match *TAP* [$master getType]]} {
    continue
  }
  set box [$inst getBBox]
  puts $out "$kind [expr {[$box xMin] / $unit}] [expr {[$box yMin] / $unit}] [expr {[$box xMax] / $unit}] [expr {[$box yMax] / $unit}]"
}

# SUPPLY STRAPS
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      set layer [[$wire getTechLayer] getName]
      if {$layer ni {Metal5 TopMetal1 TopMetal2}} {
        continue
      }
      puts $out "$layer [expr {[$wire xMin] / $unit}] [expr {[$wire yMin] / $unit}] [expr {[$wire xMax] / $unit}] [expr {[$wire yMax] / $unit}]"
    }
  }
}
close $out
