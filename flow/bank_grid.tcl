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

# NORTH-EDGE PINS CLEAR OF THE GRID
# The rails' via stacks under the TopMetal1 straps reach the north edge on
# Metal2 to Metal4, where two pins shorted with them in r13. Every pin on
# the north edge that comes within a micron of a supply shape on its layer
# moves along the edge to the nearest free site.
set clearance [expr {round(1.0 * $dbu)}]
set supply_shapes {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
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
        dict lappend supply_shapes $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

proc pin_is_clear {layer x0 y0 x1 y1 others} {
  set margin $::clearance
  if {[dict exists $::supply_shapes $layer]} {
    foreach shape [dict get $::supply_shapes $layer] {
      lassign $shape sx0 sy0 sx1 sy1
      if {$sx0 < $x1 + $margin && $x0 - $margin < $sx1 && $sy0 < $y1 + $margin && $y0 - $margin < $sy1} {
        return 0
      }
    }
  }
  foreach other $others {
    lassign $other olayer ox0 oy0 ox1 oy1
    if {$olayer eq $layer && $ox0 < $x1 + $margin && $x0 - $margin < $ox1 && $oy0 < $y1 + $margin && $y0 - $margin < $oy1} {
      return 0
    }
  }
  return 1
}

set die_top [[$block getDieArea] yMax]
set north_pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMax] == $die_top} {
        lappend north_pins [list [$bterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
set moved 0
set step [expr {round(0.48 * $dbu)}]
for {set index 0} {$index < [llength $north_pins]} {incr index} {
  lassign [lindex $north_pins $index] name layer x0 y0 x1 y1
  set others [lmap pin [lreplace $north_pins $index $index] {lrange $pin 1 end}]
  if {[pin_is_clear $layer $x0 $y0 $x1 $y1 $others]} {
    continue
  }
  set found 0
  for {set hop 1} {$hop <= 100 && !$found} {incr hop} {
    foreach sign {1 -1} {
      set shift [expr {$sign * $hop * $step}]
      if {[pin_is_clear $layer [expr {$x0 + $shift}] $y0 [expr {$x1 + $shift}] $y1 $others]} {
        set found 1
        break
      }
    }
  }
  if {!$found} {
    error "no free site on the north edge near pin $name"
  }
  set x0 [expr {$x0 + $shift}]
  set x1 [expr {$x1 + $shift}]
  place_pin -pin_name $name -layer $layer -placed_status \
    -location [list [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]] \
    -pin_size [list [expr {($x1 - $x0) / double($dbu)}] [expr {($y1 - $y0) / double($dbu)}]]
  lset north_pins $index [list $name $layer $x0 $y0 $x1 $y1]
  puts [format "pin %s moved %.2f um along the north edge, clear of the grid" $name [expr {$shift / double($dbu)}]]
  incr moved
}
puts "north-edge pins moved clear of the grid: $moved of [llength $north_pins]"

# Cells are not placed yet, so only the grid, the partitions and the
# macros are checked.
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
write_db $::env(FLOW_OUT)
