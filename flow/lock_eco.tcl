source $::env(PROJECT_DIR)/flow/libraries.tcl
source $::env(PROJECT_DIR)/flow/checks.tcl
read_db $::env(FLOW_IN)
set ::clock_tree_built 1
read_constraints
source $::env(PROJECT_DIR)/flow/wire_rc.tcl
source $::env(PROJECT_DIR)/flow/routing.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
file mkdir $::env(FLOW_REPORTS)
set stem $::env(FLOW_REPORTS)/mar_bank_eco
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set work [file dirname $::env(FLOW_OUT)]

proc report_stage {file} {
  report_worst_slack -max > $file
  report_tns -max >> $file
  report_worst_slack -min >> $file
  report_tns -min >> $file
  report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -format end >> $file
  report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 -format end >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
}

# The database keeps the netlist's hierarchy, and the timer finds an
# instance of a hierarchical name only inside its module instances, so a
# new cell goes into the module instance that its name gives, made where
# the patch brings a new one.
proc eco_module {path} {
  set block [ord::get_db_block]
  set module [$block getTopModule]
  if {$path eq "."} {
    return $module
  }
  set prefix ""
  foreach part [split $path /] {
    set prefix [expr {$prefix eq "" ? $part : "$prefix/$part"}]
    set child [$module findModInst $prefix]
    if {$child eq "NULL"} {
      set child [$module findModInst $part]
    }
    if {$child eq "NULL"} {
      set master [odb::dbModule_create $block "eco_lock_module_[llength [$block getModules]]"]
      set child [odb::dbModInst_create $module $master $part]
      puts "ECO: module instance $prefix made"
    }
    set module [$child getMaster]
  }
  return $module
}

source $::env(PROJECT_DIR)/flow/lock_eco_annotation.tcl

# NAMES WITH THE HIERARCHY DIVIDER
# The flow's clock gate cloning named three gates and their nets after the
# hierarchical name of the original (clone_1_u_loop/...), but left them in
# the top module. The SPEF reader looks such a name up through the module
# instances and leaves the nets unannotated. The gates keep their names and
# go into module instances of that path, and their nets lose the divider.
set moved_clones {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match clone_* $name] && [string first / $name] >= 0} {
    [eco_module [file dirname $name]] addInst $inst
    lappend moved_clones $name
  }
}
set renamed {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[string match clonenet_* $name] && [string first / $name] >= 0} {
    $net rename [string map {/ _} $name]
    lappend renamed $name
  }
}
puts "ECO: [llength $moved_clones] gates into module instances of their names: $moved_clones"
puts "ECO: [llength $renamed] nets renamed: $renamed"
write_db $work/eco_start.odb
extracted_timing $work/eco_start.odb $work/eco_start $stem.before.rpt

# START STATE
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
remove_fillers
global_route -start_incremental

# PATCH
# scripts/eco_patch.py gives the cells to add with their estimated places,
# their connections and the rewired inputs. New flops are taken as their
# scan twins.
set added {}
set touched {}
set clock_requests {}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "ECO patch names net $name, which does not exist"
  }
  return $net
}

proc eco_cell {name master x y} {
  if {[regexp {^sg13g2_dfrbpq_(\d)$} $master -> strength]} {
    set master sg13g2_sdfrbpq_$strength
  }
  set lib_master [[ord::get_db] findMaster $master]
  if {$lib_master eq "NULL"} {
    error "ECO patch names master $master"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $lib_master $name]
  if {$inst eq "NULL"} {
    error "ECO patch adds $name, which exists"
  }
  [eco_module [file dirname $name]] addInst $inst
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::added $inst
}

proc eco_net {name} {
  if {[odb::dbNet_create [ord::get_db_block] $name] eq "NULL"} {
    error "ECO patch adds net $name, which exists"
  }
}

proc eco_connect {name pin net_name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "ECO patch names instance $name, which does not exist"
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::touched [$old getName] 1
    $iterm disconnect
  }
  set net [find_net $net_name]
  $iterm connect $net
  dict set ::touched $net_name 1
}

proc eco_clock {name pin kind source} {
  lappend ::clock_requests [list $name $pin $kind $source]
}

source $::env(ECO_PATCH)
foreach inst $added {
  if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
    [[$inst findITerm GCLK] getNet] setSigType CLOCK
  }
}
puts "ECO: [llength $added] cells added by the patch, [llength $clock_requests] clock pins to connect"

# SWEEP
# Gates whose outputs no longer reach anything are removed, and their
# drivers looked at in turn.
set removed {}
set candidates [dict keys $touched]
while {[llength $candidates]} {
  set next {}
  foreach net_name $candidates {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads || [llength [$net getBTerms]]} {
      continue
    }
    set kept 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [string match sg13g2_*df* [$master getName]] || [string match sg13g2_*lgcp* [$master getName]]} {
        set kept 1
        continue
      }
      set outputs_used 0
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL" && [$other getNet] ne $net} {
          set outputs_used 1
        }
      }
      if {$outputs_used} {
        set kept 1
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend next [[$input getNet] getName]
          dict set touched [[$input getNet] getName] 1
        }
      }
      lappend removed [$inst getName]
      odb::dbInst_destroy $inst
    }
    if {!$kept && [llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
      dict unset touched $net_name
    }
  }
  set candidates $next
}
puts "ECO: [llength $removed] cells swept: $removed"

# PLACEMENT
# New cells go to free sites near their estimated places, every start cell
# locked. A new clock gate first joins the flops that it drives, so that its
# gated net stays short.
foreach inst $added {
  if {![string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
    continue
  }
  set points {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend points [[$iterm getInst] getLocation]
    }
  }
  if {[llength $points]} {
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    $inst setLocation $x $y
  }
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# The legalizer spreads the new cells, so each new gate is then moved to its
# flops' legal places and legalized again with everything else held.
set gates {}
foreach inst $added {
  if {![string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
    continue
  }
  set points {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend points [[$iterm getInst] getLocation]
    }
  }
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  $inst setLocation $x $y
  lappend gates $inst
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $gates $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# CLOCKS
# A new clock pin joins the nearest leaf net of its clock, the core tree for
# clk or the tree below the named gate, that has room under the fanout
# limit. Leaf nets are the clock nets that drive registers or gates.
proc clock_root_net {net} {
  for {set depth 0} {$depth < 30} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [list port [[lindex [$net getBTerms] 0] getName]]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {}
    }
    set cell [$driver getInst]
    if {[string match sg13g2_*lgcp* [[$cell getMaster] getName]]} {
      return [list gate [$cell getName]]
    }
    set input [$cell findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return {}
    }
    set net [$input getNet]
  }
  return {}
}

set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set sinks 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
      set master [[$iterm getInst] getMaster]
      if {![$master isBlock] && [[$iterm getMTerm] getName] eq "CLK"} {
        incr sinks
      }
    }
  }
  set driver [$net getFirstOutput]
  if {!$sinks || $driver eq "NULL"} {
    continue
  }
  set root [clock_root_net $net]
  if {![llength $root]} {
    continue
  }
  lassign [$driver getAvgXY] found x y
  dict lappend leaves $root [list $net $x $y $loads]
}

# Leaves of one root differ in insertion by up to a nanosecond (the port
# registers are balanced to the partitions), so a new clock pin takes the
# leaf nearest in place whose arrival is nearest that of the registers that
# feed the new cell's data, at 0.1 ns for every 20 um.
proc leaf_arrival {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
      return [get_property [get_pins "[[$iterm getInst] getName]/CLK"] arrival_max_rise]
    }
  }
  return ""
}

proc feeding_arrival {inst added} {
  set seen {}
  set arrivals {}
  set frontier [list $inst]
  for {set depth 0} {$depth < 8 && [llength $frontier]} {incr depth} {
    set next {}
    foreach cell $frontier {
      foreach iterm [$cell getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SCD SCE RESET_B}} {
          continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
          continue
        }
        set driver [[$net getFirstOutput] getInst]
        if {[dict exists $seen [$driver getName]]} {
          continue
        }
        dict set seen [$driver getName] 1
        if {[lsearch -exact $added $driver] >= 0} {
          lappend next $driver
        } elseif {[string match sg13g2_sdf* [[$driver getMaster] getName]]} {
          lappend arrivals [get_property [get_pins "[$driver getName]/CLK"] arrival_max_rise]
        } elseif {![[$driver getMaster] isBlock]} {
          lappend next $driver
        }
      }
    }
    set frontier $next
  }
  if {![llength $arrivals]} {
    return ""
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

set clock_loads {}
foreach request $clock_requests {
  lassign $request name pin kind source
  set inst [$block findInst $name]
  set target [feeding_arrival $inst $added]
  lassign [$inst getLocation] x y
  set key [list $kind $source]
  if {$kind eq "gate" && ![dict exists $leaves $key]} {
    set key [list gate [string map {/ _} clone_1_$source]]
  }
  set options {}
  foreach root [list [list $kind $source] [list gate [string map {/ _} clone_1_$source]]] {
    if {[dict exists $leaves $root]} {
      lappend options {*}[dict get $leaves $root]
    }
  }
  if {![llength $options]} {
    error "no clock net of $kind $source for $name/$pin"
  }
  set best {}
  set best_cost {}
  foreach option $options {
    lassign $option net nx ny loads
    set extra [expr {[dict exists $clock_loads [$net getName]] ? [dict get $clock_loads [$net getName]] : 0}]
    set cost [expr {hypot($nx - $x, $ny - $y) / $dbu + (($loads + $extra) >= 8 ? 1e6 : 0)}]
    if {$target ne ""} {
      set cost [expr {$cost + 200.0 * abs([leaf_arrival $net] - $target)}]
    }
    if {$best_cost eq "" || $cost < $best_cost} {
      set best $net
      set best_cost $cost
    }
  }
  [$inst findITerm $pin] connect $best
  dict incr clock_loads [$best getName]
  dict set touched [$best getName] 1
  puts [format "ECO: %s/%s on %s (arrival %s, feeding registers %s), cost %.1f" $name $pin [$best getName] \
    [leaf_arrival $best] $target [expr {fmod($best_cost, 1e6)}]]
}

# SCAN
# The new flops join the core chain that passes nearest: they go in ahead of
# the nearest plain core flop, in order of distance from the flop that fed
# it, and take the scan enable of their nearest neighbours.
set new_flops {}
foreach inst $added {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lappend new_flops $inst
  }
}
if {[llength $new_flops]} {
  set cx 0
  set cy 0
  foreach inst $new_flops {
    lassign [$inst getLocation] x y
    set cx [expr {$cx + $x / double([llength $new_flops])}]
    set cy [expr {$cy + $y / double([llength $new_flops])}]
  }
  set target {}
  set target_distance {}
  set enable_nets {}
  foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]] || [lsearch -exact $new_flops $inst] >= 0} {
      continue
    }
    if {![regexp {^(u_loop|u_registers)/} [$inst getName]] || [regexp {sync|reset} [$inst getName]]} {
      continue
    }
    set root [clock_root_net [[$inst findITerm CLK] getNet]]
    set scan_in [[$inst findITerm SCD] getNet]
    if {$scan_in eq "NULL" || [$scan_in getFirstOutput] eq "NULL"} {
      continue
    }
    set feeder [[$scan_in getFirstOutput] getInst]
    if {![string match sg13g2_sdf* [[$feeder getMaster] getName]] || [regexp {sync|reset} [$feeder getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    lappend enable_nets [list [[$inst findITerm SCE] getNet] $x $y]
    if {[llength $root]} {
      set distance [expr {hypot($x - $cx, $y - $cy)}]
      if {$target_distance eq "" || $distance < $target_distance} {
        set target $inst
        set target_distance $distance
      }
    }
  }
  set scan_in [[$target findITerm SCD] getNet]
  lassign [[[$scan_in getFirstOutput] getInst] getLocation] px py
  set order {}
  set left $new_flops
  while {[llength $left]} {
    set best {}
    set best_distance {}
    foreach inst $left {
      lassign [$inst getLocation] x y
      set distance [expr {hypot($x - $px, $y - $py)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
    lappend order $best
    set left [lsearch -all -inline -not -exact $left $best]
    lassign [$best getLocation] px py
  }
  set previous $scan_in
  dict set touched [$scan_in getName] 1
  foreach inst $order {
    [$inst findITerm SCD] connect $previous
    lassign [$inst getLocation] x y
    set nearest {}
    set nearest_distance {}
    foreach entry $enable_nets {
      lassign $entry net ex ey
      set distance [expr {hypot($ex - $x, $ey - $y)}]
      if {$nearest_distance eq "" || $distance < $nearest_distance} {
        set nearest $net
        set nearest_distance $distance
      }
    }
    [$inst findITerm SCE] connect $nearest
    dict set touched [$nearest getName] 1
    set previous [[$inst findITerm Q] getNet]
  }
  [$target findITerm SCD] disconnect
  [$target findITerm SCD] connect $previous
  puts "ECO: [llength $order] flops into the chain ahead of [$target getName]: [lmap inst $order {$inst getName}]"
}

# REPAIR
# Only the new cells, the nets that the patch touched and the cells on them
# may change: every other instance and net is held.
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
}
set held_insts {}
foreach inst [$block getInsts] {
  set free 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [dict exists $touched [[$iterm getNet] getName]]} {
      set free 1
      break
    }
  }
  if {!$free} {
    lappend held_insts [$inst getName]
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $touched [$net getName]]} {
    lappend held_nets [$net getName]
  }
}
foreach name $held_insts {
  [$block findInst $name] setDoNotTouch 1
}
foreach name $held_nets {
  [$block findNet $name] setDoNotTouch 1
}
repair_design -verbose
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffer_removal -verbose
repair_timing -hold -hold_margin 0.05 -repair_tns 100 -verbose
foreach name $held_insts {
  [$block findInst $name] setDoNotTouch 0
}
foreach name $held_nets {
  [$block findNet $name] setDoNotTouch 0
}

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ROUTING
# Wires of every net of a new, resized or moved cell and of every net that
# the patch touched are taken out and routed again.
foreach inst [$block getInsts] {
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "ECO: $rerouted nets to route again"
global_route -end_incremental -allow_congestion -congestion_report_file $stem.congestion.rpt

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect
detailed_route -output_drc $stem.drc.rpt -output_maze $stem.maze.log -drc_report_iter_step 5 -verbose 1

# ANTENNAS
for {set round 1} {$round <= 3} {incr round} {
  if {[check_antennas -report_file $stem.antenna_round$round.rpt] == 0} {
    break
  }
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  check_placement -verbose
  global_connect
  detailed_route -output_drc $stem.drc.rpt -output_maze $stem.maze.log -drc_report_iter_step 5 -verbose 1
}
if {[check_antennas -report_file $stem.antenna.rpt] != 0} {
  error "antenna violations remain after the ECO, see $stem.antenna.rpt"
}

# REPAIR CELL NAMES
# Buffers and diodes of the ECO's repairs take the patch's prefix, so that
# the frozen-layout check can name every cell that the ECO added.
set patch_names [lmap inst $added {$inst getName}]
set count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] && [lsearch -exact $patch_names $name] < 0
      && ![string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    $inst rename eco_lock_repair_$count
    incr count
  }
}

# SUMMARY
set cells [open $stem.cells.txt w]
set now_names {}
set resized 0
set moved 0
set new_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    continue
  }
  dict set now_names $name 1
  if {![dict exists $before $name]} {
    incr new_cells
    puts $cells "added\t$name\t[[$inst getMaster] getName]"
    continue
  }
  lassign [dict get $before $name] master location orient
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
  } elseif {$location ne [$inst getLocation]} {
    incr moved
  }
}
set gone 0
dict for {name state} $before {
  if {![string match sg13g2_fill_* [lindex $state 0]] && ![dict exists $now_names $name]} {
    incr gone
    puts $cells "removed\t$name\t[lindex $state 0]"
  }
}
close $cells
set summary [open $stem.summary.txt w]
puts $summary "cells added $new_cells (patch [llength $added])"
puts $summary "cells removed $gone (swept [llength $removed])"
puts $summary "cells resized $resized"
puts $summary "cells moved $moved"
puts $summary "nets rerouted $rerouted"
puts $summary "nets renamed [llength $renamed]"
close $summary
puts "ECO: [read [open $stem.summary.txt]]"

check_constraints
check_macros
check_grid
write_db $::env(FLOW_OUT)

# TIMING AFTER THE ECO
extracted_timing $::env(FLOW_OUT) $work/eco_routed $stem.after.rpt
