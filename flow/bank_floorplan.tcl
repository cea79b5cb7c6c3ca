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
remove_buffers

# INSTANCES BY QUERY
proc instances_of {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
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

set partitions [instances_of mar_despreader]
set loop_macros [instances_of RM_IHPSG13_1P_64x64*]
set symbol_macro [instances_of RM_IHPSG13_1P_256x32*]
foreach name {u_desp_nw u_desp_sw u_desp_ne u_desp_se} {
  set partition($name) [$block findInst $name]
  if {$partition($name) eq "NULL"} {
    error "partition $name not found"
  }
}
if {[llength $partitions] != 4 || [llength $loop_macros] != 2 || [llength $symbol_macro] != 1} {
  error "expected four partitions, two 64x64 and one 256x32 macro"
}

# AREA AFTER SCAN
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    if {[$master getName] ne "mar_despreader"} {
      set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
    continue
  }
  set twin [$db findMaster [regsub {^sg13g2_d} [$master getName] sg13g2_sd]]
  if {[string match sg13g2_df* [$master getName]] && $twin ne "NULL"} {
    set master $twin
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
odb::dbDoubleProperty_create $block floorplan_cell_area $cell_area

# OUTLINE
# The outline at RTL freeze: two partitions on each side of the spine with a
# channel of at most 40 um between the northern and southern ones, rounded
# down to whole rows. The floorplan stops when the top's own cells and
# macros no longer fit in the spine and channels at the planned utilization,
# with half a point for the outline's rounding to whole rows and sites.
set die_width 2372.64
set die_height 2797.20
set site_width 0.48
set row_height 3.78
set master [[lindex $partitions 0] getMaster]
set partition_width [expr {[$master getWidth] / double($dbu)}]
set partition_height [expr {[$master getHeight] / double($dbu)}]
set channel 40.0
set north_y [expr {floor(($partition_height + $channel) / $row_height) * $row_height}]
if {$north_y + $partition_height > $die_height + 1e-6} {
  error "the partitions do not fit in the outline's height"
}
set east_x [expr {$die_width - $partition_width}]
set spine_width [expr {$east_x - $partition_width}]
set utilization [expr {$::env(FLOW_UTILIZATION) / 100.0}]
set channel_area [expr {2.0 * $partition_width * ($north_y - $partition_height)}]
set filled [expr {($cell_area + $macro_area) / ($spine_width * $die_height + $channel_area)}]
puts [format "top cells after scan %.0f um2, macros %.0f um2, spine %.2f um, die %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $macro_area $spine_width $die_width $die_height [expr {100.0 * $filled}]]
if {$filled > $utilization + 0.005} {
  error [format "the top's cells fill %.1f%% of the spine and channels, over the planned %.0f%%" \
    [expr {100.0 * $filled}] [expr {100.0 * $utilization}]]
}
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height] -site CoreSite

# TRACKS
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# PARTITIONS
# West instances as drawn, east instances mirrored about the vertical axis,
# so that every pin zone faces the spine and keeps its order along y.
place_fixed $partition(u_desp_sw) R0 0 0
place_fixed $partition(u_desp_nw) R0 0 $north_y
place_fixed $partition(u_desp_se) MY $east_x 0
place_fixed $partition(u_desp_ne) MY $east_x $north_y

# LOOP AND SYMBOL MACROS
# The two state macros stand against the spine's edges in the band between
# the pin zones, turned so that their pins face the centre line. The symbol
# buffer stands turned at the spine's south end.
set halo 10.0
set spine_x0 $partition_width
set spine_x1 $east_x
set loop_length [expr {[[[lindex $loop_macros 0] getMaster] getWidth] / double($dbu)}]
set loop_width [expr {[[[lindex $loop_macros 0] getMaster] getHeight] / double($dbu)}]
set loop_y [expr {round(($die_height - $loop_length) / 2.0 / $row_height) * $row_height}]
# A loop macro leaves a corridor of 30 um to the partition beside it. Its
# supply via stacks take half of Metal5 over it and TopMetal1 carries its
# grid, so vertical wires along the spine's edge and the channel's buses,
# which cross the macro, need that room (run record r10).
set loop_gap 30.0
set west_x [expr {ceil(($spine_x0 + $halo) / $site_width) * $site_width}]
set west_loop_x [expr {ceil(($spine_x0 + $loop_gap) / $site_width) * $site_width}]
set east_loop_x [expr {floor(($spine_x1 - $loop_gap - $loop_width) / $site_width) * $site_width}]
place_fixed [lindex $loop_macros 0] R90 $west_loop_x $loop_y
place_fixed [lindex $loop_macros 1] R270 $east_loop_x $loop_y
place_fixed [lindex $symbol_macro 0] R90 $west_x 0

cut_rows -halo_width_x $halo -halo_width_y $halo

# LOOP BAND DENSITY
# The loop, the dump queues and the buses of all four partitions meet in the
# band between the loop macros, which the placer filled to its full density
# while both ends of the spine stayed empty, and global routing overflowed
# there. A partial blockage holds the band to 40% so that the logic spreads
# along the spine.
create_blockage -region [list $spine_x0 $loop_y $spine_x1 [expr {$loop_y + $loop_length}]] -max_density 40

# HOLD BUFFER ROOM
# A band at half density beside the pin edge of every SRAM.
set hold_band 24.0
foreach inst [concat $loop_macros $symbol_macro] {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] / double($dbu)}]
  set y0 [expr {[$box yMin] / double($dbu)}]
  set x1 [expr {[$box xMax] / double($dbu)}]
  set y1 [expr {[$box yMax] / double($dbu)}]
  switch [$inst getOrient] {
    R90 { set band [list [expr {$x1 + $halo}] $y0 [expr {$x1 + $halo + $hold_band}] $y1] }
    R270 { set band [list [expr {$x0 - $halo - $hold_band}] $y0 [expr {$x0 - $halo}] $y1] }
  }
  create_blockage -region $band -max_density 50
}

# PINS
# Front-end beats enter through the west channel and symbols leave through
# the east one. The register port, clocks, resets and scan sit on the north
# edge over the spine.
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

proc place_row {names edge from to} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set die [[ord::get_db_block] getDieArea]
  set count [llength $names]
  set step [expr {($to - $from) / double($count)}]
  set index 0
  foreach name $names {
    set along [expr {$from + $step * ($index + 0.5)}]
    if {$edge eq "north"} {
      set along [expr {round($along / 0.48) * 0.48}]
      set layer [lindex {Metal2 Metal4} [expr {$index % 2}]]
      set location [list $along [expr {[$die yMax] / double($dbu) - 0.3}]]
      set size {0.3 0.6}
    } else {
      set along [expr {round($along / 0.42) * 0.42}]
      set layer [lindex {Metal3 Metal5} [expr {$index % 2}]]
      set x [expr {$edge eq "west" ? 0.3 : [$die xMax] / double($dbu) - 0.3}]
      set location [list $x $along]
      set size {0.6 0.3}
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -placed_status
    incr index
  }
}

set channel_y0 [expr {$partition_height + 2.0}]
set channel_y1 [expr {$north_y - 2.0}]
set west_pins [ports_like {fe_first fe_valid fe_beat*}]
set east_pins [ports_like {sym_ready sym_valid sym_data*}]
set north_pins [ports_like {scan_in* scan_en test_mode rst_n clk reg_clk reg_rst_n reg_req reg_we reg_addr* reg_wdata* reg_ack reg_rdata* scan_out*}]
set all_ports [ports_like *]
if {[llength $west_pins] + [llength $east_pins] + [llength $north_pins] != [llength $all_ports]} {
  error "pin sides cover [expr {[llength $west_pins] + [llength $east_pins] + [llength $north_pins]}] of [llength $all_ports] ports"
}
place_row $west_pins west $channel_y0 $channel_y1
place_row $east_pins east $channel_y0 $channel_y1
place_row $north_pins north [expr {$spine_x0 + 20.0}] [expr {$spine_x1 - 20.0}]

# TIES
set cells [get_name [get_property [lindex [get_lib_cells */sg13g2_tielo] 0] library]]
repair_tie_fanout -separation 5 $cells/sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 $cells/sg13g2_tiehi/L_HI

check_macros
write_db $::env(FLOW_OUT)
