# Writes the partitions, macros, cells with their module group and the upper supply straps of a database as boxes, for scripts/layout_picture.py.
read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set top [$block getTopModule]
set out [open $::env(PICTURE_BOXES) w]
set unit [expr {double([$block getDbUnitsPerMicron])}]

proc box_line {kind box {name ""}} {
  global out unit
  set line "$kind [expr {[$box xMin] / $unit}] [expr {[$box yMin] / $unit}] [expr {[$box xMax] / $unit}] [expr {[$box yMax] / $unit}]"
  if {$name ne ""} {
    append line " $name"
  }
  puts $out $line
}

# The group of an instance is the module instance below the top that holds it,
# without its generate prefix: g_partition[2].u_queue gives u_queue. Cells that
# repair and clock tree synthesis added stay in the top module, group top.
proc group_of {inst} {
  global top
  set module [$inst getModule]
  if {$module eq "NULL" || $module eq ""} {
    return top
  }
  set group top
  while {$module ne $top} {
    set module_inst [$module getModInst]
    if {$module_inst eq "NULL" || $module_inst eq ""} {
      break
    }
    set group [$module_inst getName]
    set module [$module_inst getParent]
  }
  set group [string map {\\ ""} $group]
  return [lindex [split $group .] end]
}

# DIE
box_line die [$block getDieArea]

# MARKED CELLS
# PICTURE_MARK names a file whose 'added' lines list cells to draw as marks
# (the ECO stage's cell list).
set marked {}
if {[info exists ::env(PICTURE_MARK)]} {
  set file [open $::env(PICTURE_MARK)]
  while {[gets $file line] >= 0} {
    lassign [split $line \t] change name
    if {$change eq "added"} {
      dict set marked $name 1
    }
  }
  close $file
  if {![dict size $marked]} {
    error "$::env(PICTURE_MARK) lists no added cell"
  }
}

# INSTANCES
foreach inst [$block getInsts] {
  if {[dict exists $marked [$inst getName]]} {
    box_line mark [$inst getBBox]
  }
  set master [$inst getMaster]
  if {[$master isFiller] || [string match *TAP* [$master getType]] || [$master getType] eq "CORE_ANTENNACELL"} {
    continue
  }
  if {![$master isBlock]} {
    box_line cell [$inst getBBox] [group_of $inst]
  } elseif {[string match RM_IHPSG13_* [$master getName]]} {
    box_line macro [$inst getBBox] [group_of $inst]
  } else {
    box_line partition [$inst getBBox] [string map {\\ ""} [$inst getName]]
  }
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
      box_line $layer $wire
    }
  }
}
close $out
