source $::env(PROJECT_DIR)/flow/libraries.tcl
read_db $::env(FLOW_IN)
if {[info exists ::env(FLOORPLAN_CASE)]} {
  source $::env(FLOORPLAN_CASE)
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set faults {}

proc fault {text} {
  lappend ::faults $text
  puts "FAIL $text"
}

proc box_um {box} {
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / $::dbu}}]
}

set core [box_um [$block getCoreArea]]
set die [box_um [$block getDieArea]]
lassign $core core_x0 core_y0 core_x1 core_y1
lassign $die die_x0 die_y0 die_x1 die_y1

# OUTLINE AND UTILIZATION
# Cell area after scan is recorded by the floorplan stage, ahead of placement
# buffers and repair.
set cell_area [odb::dbDoubleProperty_find $block floorplan_cell_area]
if {$cell_area eq "NULL"} {
  fault "the database has no floorplan cell area"
} else {
  set macro_area 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set macro_area [expr {$macro_area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / $dbu / $dbu}]
    }
  }
  set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
  set utilization [expr {100.0 * ([$cell_area getValue] + $macro_area) / $core_area}]
  puts [format "utilization at floorplan %.1f%%" $utilization]
  if {abs($utilization - $::env(FLOW_UTILIZATION)) > 2.0} {
    fault [format "utilization %.1f%% is not within 2 points of %s%%" $utilization $::env(FLOW_UTILIZATION)]
  }
}
set aspect [expr {($core_y1 - $core_y0) / ($core_x1 - $core_x0)}]
puts [format "core %.1f x %.1f um, aspect %.3f" [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $aspect]
if {abs($aspect - 1.5) > 0.02} {
  fault [format "core aspect %.3f is not 1.5 with the long side north to south" $aspect]
}

# MACROS
set weights {}
set nco {}
foreach inst [$block getInsts] {
  switch -glob [[$inst getMaster] getName] {
    RM_IHPSG13_1P_256x48* { lappend weights $inst }
    RM_IHPSG13_1P_64x64* { lappend nco $inst }
  }
}
if {[llength $weights] != 2 || [llength $nco] != 1} {
  fault "expected two weight macros and one NCO macro"
} else {
  set weights [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $weights]
  lassign $weights north south
  set expected [list $north R0 north $south MX south [lindex $nco 0] R90 middle]
  foreach {inst orient end} $expected {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    if {[$inst getOrient] ne $orient} {
      fault "[$inst getName] is [$inst getOrient], expected $orient"
    }
    if {abs($x0 - $core_x0) > 0.01} {
      fault "[$inst getName] is not flush with the west edge"
    }
    set centre [expr {($y0 + $y1) / 2.0}]
    set third [expr {($core_y1 - $core_y0) / 3.0}]
    set place [expr {$centre > $core_y1 - $third ? "north" : ($centre < $core_y0 + $third ? "south" : "middle")}]
    if {$place ne $end} {
      fault "[$inst getName] lies in the $place of the core, expected $end"
    }
  }
}

# KEEP-OUTS
# No row comes within the halo of a macro, and a half-density band lies
# along each macro's pin edge.
set halo 10.0
set macros [concat $weights $nco]
foreach row [$block getRows] {
  lassign [box_um [$row getBBox]] rx0 ry0 rx1 ry1
  foreach inst $macros {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    if {$rx0 < $x1 + $halo - 0.01 && $x0 - $halo + 0.01 < $rx1 && $ry0 < $y1 + $halo - 0.01 && $y0 - $halo + 0.01 < $ry1} {
      fault "row [$row getName] enters the halo of [$inst getName]"
      break
    }
  }
}
foreach inst $macros {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  switch [$inst getOrient] {
    R0 { set edge [list $x0 [expr {$y0 - $halo}] $x1 [expr {$y0 - $halo}]] }
    MX { set edge [list $x0 [expr {$y1 + $halo}] $x1 [expr {$y1 + $halo}]] }
    default { set edge [list [expr {$x1 + $halo}] $y0 [expr {$x1 + $halo}] $y1] }
  }
  lassign $edge ex0 ey0 ex1 ey1
  set covered 0
  foreach blockage [$block getBlockages] {
    lassign [box_um [$blockage getBBox]] bx0 by0 bx1 by1
    if {[$blockage getMaxDensity] <= 60 && $bx0 <= $ex0 + 0.01 && $bx1 >= $ex1 - 0.01 && $by0 <= $ey0 + 0.01 && $by1 >= $ey1 - 0.01} {
      set covered 1
    }
  }
  if {!$covered} {
    fault "no hold-buffer band along the pin edge of [$inst getName]"
  }
}

# PIN ZONE
# Every pin on the east edge, on Metal3 or Metal5, inside about 400 um
# centred on the edge: update bus south of the element bus, dump bus north
# of it, the clock among the element pins.
set die_mid [expr {($die_y0 + $die_y1) / 2.0}]
set zone_low 1e9
set zone_high -1e9
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    fault "$name has no pin"
    continue
  }
  foreach box [[lindex $pins 0] getBoxes] {
    lassign [box_um $box] x0 y0 x1 y1
    set layer [[$box getTechLayer] getName]
  }
  set y [expr {($y0 + $y1) / 2.0}]
  set position($name) $y
  set zone_low [expr {min($zone_low, $y)}]
  set zone_high [expr {max($zone_high, $y)}]
  if {abs($x1 - $die_x1) > 0.01 || $x0 < $die_x0 || $y0 < $die_y0 || $y1 > $die_y1} {
    fault "$name is not on the east edge"
  }
  if {$layer ni {Metal3 Metal5}} {
    fault "$name is on $layer"
  }
}
puts [format "pin zone %.1f to %.1f um, centre %.1f um, die centre %.1f um" $zone_low $zone_high \
  [expr {($zone_low + $zone_high) / 2.0}] $die_mid]
if {$zone_high - $zone_low > 420.0} {
  fault [format "pin zone is %.0f um long" [expr {$zone_high - $zone_low}]]
}
if {abs(($zone_low + $zone_high) / 2.0 - $die_mid) > 15.0} {
  fault "pin zone is not centred on the east edge"
}
proc span {pattern} {
  set values {}
  foreach name [array names ::position $pattern] {
    lappend values $::position($name)
  }
  if {![llength $values]} {
    fault "no port matches $pattern"
    return {0 0}
  }
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
lassign [span upd_*] upd_low upd_high
lassign [span elem_*] elem_low elem_high
lassign [span dump_*] dump_low dump_high
lassign [span clk] clk_low clk_high
if {$upd_high >= $elem_low} {
  fault "update pins are not south of the element pins"
}
if {$dump_low <= $elem_high} {
  fault "dump pins are not north of the element pins"
}
if {$clk_low <= $elem_low || $clk_high >= $elem_high} {
  fault "clk is not among the element pins"
}

# SCAN CHAINS
# Each chain is traced from its scan input through buffers and scan data
# pins to a scan output.
proc loads_through_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]] || [string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
      set out [[$inst findITerm X] getNet]
      if {$out ne "NULL"} {
        lappend found {*}[loads_through_buffers $out]
      }
    } else {
      lappend found $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found $bterm
    }
  }
  return $found
}
set chained 0
set chains 0
foreach input $::env(FLOW_SCAN_IN) output $::env(FLOW_SCAN_OUT) {
  set net [[$block findBTerm $input] getNet]
  set length 0
  set last ""
  while {1} {
    set next ""
    set ports {}
    foreach load [loads_through_buffers $net] {
      if {[string match *dbBTerm* $load]} {
        lappend ports [$load getName]
      } elseif {[[$load getMTerm] getName] eq "SCD"} {
        set next $load
      }
    }
    if {$next eq ""} {
      if {$output ni $ports} {
        fault "chain from $input ends after $length flops without reaching $output"
      }
      break
    }
    set last [$next getInst]
    incr length
    set net [[$last findITerm Q] getNet]
  }
  if {$last ne "" && [regexp {stage1(\$|$)} [$last getName]]} {
    fault "chain from $input ends on a synchronizer first stage [$last getName]"
  }
  puts "chain $input: $length flops"
  incr chained $length
  incr chains
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
if {$chains != 4} {
  fault "$chains chains, expected 4"
}
if {$chained != $scan_flops} {
  fault "chains hold $chained of $scan_flops scan flops"
}

# ROUTING LAYERS
set limits [read [open $::env(PROJECT_DIR)/signoff/$::env(FLOW_DESIGN).limits.toml]]
if {![regexp {top_layer\s*=\s*"([^"]+)"} $limits -> top_layer]} {
  fault "the limits give no top routing layer"
} else {
  set highest [[[ord::get_db_tech] findRoutingLayer [$block getMaxRoutingLayer]] getName]
  set lowest [[[ord::get_db_tech] findRoutingLayer [$block getMinRoutingLayer]] getName]
  puts "signal layers $lowest to $highest, limit $top_layer"
  if {$highest ne $top_layer || $lowest ne "Metal1"} {
    fault "signal layers $lowest to $highest, the limits allow Metal1 to $top_layer"
  }
}

if {[llength $faults]} {
  puts "check_floorplan: [llength $faults] faults"
  exit 1
}
puts "check_floorplan: pass"
