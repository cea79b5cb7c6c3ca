source $::env(PROJECT_DIR)/flow/libraries.tcl
source $::env(PROJECT_DIR)/flow/checks.tcl
read_db $::env(FLOW_IN)
set block [ord::get_db_block]

# GLOBAL CONNECTIONS
# The partitions' supply pins and the SRAMs' array and periphery supplies.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails in the spine and channels, TopMetal1 straps over the spine,
# and TopMetal2 straps across the whole die that are the bank's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6 -spacing 35.6
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -pitch 75.6 -offset 13.6 -spacing 33.8 \
  -extend_to_boundary

# The channels between the northern and southern partitions hold rows for
# the buffers along fe_ and sym_, so one TopMetal2 pair runs along the
# middle of the channel, where the TopMetal1 straps left between the
# partitions can reach it.
set dbu [$block getDbUnitsPerMicron]
set south_top [expr {[[[$block findInst u_desp_sw] getBBox] yMax] / double($dbu)}]
set north_bottom [expr {[[[$block findInst u_desp_nw] getBBox] yMin] / double($dbu)}]
set channel_mid [expr {($south_top + $north_bottom) / 2.0}]
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -nets VDD -offset [expr {$channel_mid - 10.0}] \
  -number_of_straps 1 -pitch 75.6 -extend_to_boundary
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -nets VSS -offset [expr {$channel_mid + 6.0}] \
  -number_of_straps 1 -pitch 75.6 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# PARTITIONS
# Their TopMetal1 straps are their supply pins, joined where the TopMetal2
# straps cross them.
define_pdn_grid -name partitions -macro -cells mar_despreader -grid_over_boundary
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# SRAMS
# Turned, their Metal4 supply pins run east to west, so TopMetal1 stripes
# cross the whole macro, reach the pins through a Metal5 via stack and rise
# to the TopMetal2 straps.
set srams {}
foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    lappend srams [[$inst getMaster] getName]
  }
}
define_pdn_grid -name srams -macro -cells [lsort -unique $srams] -grid_over_boundary -halo {2 2 2 2}
add_pdn_stripe -grid srams -layer TopMetal1 -width 2.2 -pitch 9.0 -offset 2.0
add_pdn_connect -grid srams -layers {Metal4 TopMetal1}
add_pdn_connect -grid srams -layers {TopMetal1 TopMetal2}

pdngen

# pdngen leaves one TopMetal1 strap along the east die edge, over the
# eastern partitions' obstructions, so straps that reach into a partition
# are taken out with the via stacks beneath them.
set partition_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mar_despreader"} {
    lappend partition_boxes [$inst getBBox]
  }
}
set removed {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} {
        continue
      }
      foreach partition $partition_boxes {
        if {[$box xMin] < [$partition xMax] && [$box xMax] > [$partition xMin] && [$box yMin] < [$partition yMax] && [$box yMax] > [$partition yMin]} {
          lappend removed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          odb::dbSBox_destroy $box
          break
        }
      }
    }
  }
}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      foreach strap $removed {
        lassign $strap x0 y0 x1 y1
        if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
          odb::dbSBox_destroy $box
          break
        }
      }
    }
  }
}
set removed [llength $removed]
puts "TopMetal1 straps over partitions removed: $removed"

# Cells are not placed yet, so only the grid, the partitions and the
# macros are checked.
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
write_db $::env(FLOW_OUT)
