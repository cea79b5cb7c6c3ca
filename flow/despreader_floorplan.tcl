source $::env(PROJECT_DIR)/flow/libraries.tcl
source $::env(PROJECT_DIR)/flow/checks.tcl
read_verilog $::env(FLOW_NETLIST)
link_design $::env(FLOW_DESIGN)
read_constraints
source $::env(PROJECT_DIR)/flow/wire_rc.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# SYNTHESIS BUFFERS
# No tree exists yet, so every buffer that ABC left can go; placement
# buffers what the layout needs.
remove_buffers

# AREA AFTER SCAN
# Every flop is counted at the size of its scan twin.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [$db findMaster [regsub {^sg13g2_d} [$master getName] sg13g2_sd]]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    continue
  }
  if {[string match sg13g2_df* [$master getName]] && $twin ne "NULL"} {
    set master $twin
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# OUTLINE
# The outline at RTL freeze, 1.5 high for 1 wide, so that the long side lies
# on the spine (east in this frame). The floorplan stops when the cells no
# longer fit in its core at the planned utilization, with half a point for
# the outline's rounding to whole rows and sites.
set die_width 923.04
set die_height 1379.70
set utilization [expr {$::env(FLOW_UTILIZATION) / 100.0}]
set site_width 0.48
set row_height 3.78
set margin_x [expr {16 * $site_width}]
set margin_y [expr {2 * $row_height}]
set core_width [expr {$die_width - 2 * $margin_x}]
set core_height [expr {$die_height - 2 * $margin_y}]
set filled [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "cells after scan %.0f um2, macros %.0f um2, core %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height [expr {100.0 * $filled}]]
if {$filled > $utilization + 0.005} {
  error [format "cells fill %.1f%% of the fixed core, over the planned %.0f%%" [expr {100.0 * $filled}] \
    [expr {100.0 * $utilization}]]
}
odb::dbDoubleProperty_create $block floorplan_cell_area $cell_area
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]] \
  -site CoreSite

# TRACKS
# Metal1 to Metal5 on the cell grid (0.48 across, 0.42 along the rows).
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# MACROS
# Weight macro 0 sits at the north end and weight macro 1, mirrored, at the
# south end, both flush with the west edge and with their pin edges facing
# the middle. The NCO macro stands between them against the west edge,
# turned so that its pins face east toward the logic.
proc macros_of {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc place_fixed {inst orient x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set weights [macros_of RM_IHPSG13_1P_256x48*]
set nco [macros_of RM_IHPSG13_1P_64x64*]
if {[llength $weights] != 2 || [llength $nco] != 1} {
  error "expected two 256x48 weight macros and one 64x64 NCO macro, found [llength $weights] and [llength $nco]"
}
set weight_height [expr {[[[lindex $weights 0] getMaster] getHeight] / double($dbu)}]
set nco_length [expr {[[[lindex $nco 0] getMaster] getWidth] / double($dbu)}]
place_fixed [lindex $weights 0] R0 $core_x0 [expr {$core_y1 - $weight_height}]
place_fixed [lindex $weights 1] MX $core_x0 $core_y0
set nco_y [expr {round(($core_y0 + $core_y1 - $nco_length) / 2.0 / $row_height) * $row_height}]
place_fixed [lindex $nco 0] R90 $core_x0 $nco_y

# HALOS
# Rows stop 10 um short of every macro. Beside each pin edge a 24 um band is
# held at half density, so that hold buffers on the SRAM inputs find room.
set halo 10.0
set hold_band 24.0
cut_rows -halo_width_x $halo -halo_width_y $halo
foreach inst [concat $weights $nco] {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] / double($dbu)}]
  set y0 [expr {[$box yMin] / double($dbu)}]
  set x1 [expr {[$box xMax] / double($dbu)}]
  set y1 [expr {[$box yMax] / double($dbu)}]
  switch [$inst getOrient] {
    R0 { set band [list $x0 [expr {$y0 - $halo - $hold_band}] $x1 [expr {$y0 - $halo}]] }
    MX { set band [list $x0 [expr {$y1 + $halo}] $x1 [expr {$y1 + $halo + $hold_band}]] }
    R90 { set band [list [expr {$x1 + $halo}] $y0 [expr {$x1 + $halo + $hold_band}] $y1] }
  }
  create_blockage -region $band -max_density 50
}

# PIN ZONE
# All ports sit in a zone about 400 um long centred on the east edge, south
# to north: scan inputs and reset, the update bus, the element bus with the
# clock in its middle, the dump bus, scan outputs. Neighbours alternate
# between Metal3 and Metal5.
proc ports_like {patterns} {
  set found {}
  foreach pattern $patterns {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
      }
    }
    lappend found {*}[lsort -dictionary $names]
  }
  return $found
}

set elem_low {}
set elem_high {}
foreach name [ports_like elem_beat*] {
  regexp {\[([0-9]+)\]} $name -> bit
  if {$bit < 32} {
    lappend elem_low $name
  } else {
    lappend elem_high $name
  }
}
set pin_order [concat \
  [ports_like {scan_in* scan_en test_mode rst_n}] \
  [ports_like {upd_valid upd_data*}] \
  [ports_like {elem_first elem_valid}] $elem_low [ports_like clk] $elem_high \
  [ports_like {dump_valid dump_data*}] \
  [ports_like scan_out*]]
set all_ports [ports_like *]
if {[llength $pin_order] != [llength $all_ports] || [llength [lsort -unique $pin_order]] != [llength $all_ports]} {
  error "pin order covers [llength [lsort -unique $pin_order]] of [llength $all_ports] ports"
}
set zone_length 400.0
set die_x1 [expr {[[$block getDieArea] xMax] / double($dbu)}]
set die_mid [expr {[[$block getDieArea] yMax] / 2.0 / $dbu}]
set pitch [expr {floor($zone_length / ([llength $pin_order] - 1) / 0.42) * 0.42}]
set y [expr {round(($die_mid - $pitch * ([llength $pin_order] - 1) / 2.0) / 0.42) * 0.42}]
set index 0
foreach name $pin_order {
  set layer [lindex {Metal3 Metal5} [expr {$index % 2}]]
  place_pin -pin_name $name -layer $layer -location [list [expr {$die_x1 - 0.3}] $y] \
    -pin_size {0.6 0.3} -placed_status
  set y [expr {$y + $pitch}]
  incr index
}

# TIES
set cells [get_name [get_property [lindex [get_lib_cells */sg13g2_tielo] 0] library]]
repair_tie_fanout -separation 5 $cells/sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 $cells/sg13g2_tiehi/L_HI

check_macros
write_db $::env(FLOW_OUT)
