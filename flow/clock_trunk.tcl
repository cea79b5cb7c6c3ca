# PARTITION CLOCK PINS
# The tree builder must see only the level's own sinks, so the partitions'
# clock pins are taken off the net before it runs.
proc detach_partition_clocks {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && ![string match RM_IHPSG13_* [$master getName]]} {
      set iterm [$inst findITerm clk]
      lappend pins $iterm
      $iterm disconnect
    }
  }
  return $pins
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc place_buffer {name master x y input output} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  return $inst
}

# LONG CLOCK NETS
# The top's tree spans the whole spine. The tree builder left leaf nets whose
# sinks lie up to 1,000 um from their buffer, and the reg_clk port 1,000 um
# from its root, with clock-pin slews up to 0.51 ns at the slow corner (run
# record r11). Every clock net whose worst load slew at the slow corner
# exceeds the limit gets a buffer one reach from its driver, towards the
# loads that lie farther than that, which it then drives. Rounds repeat
# until no such net is left, so a long wire gets a repeater every reach.
# Nets over the limit with all loads near are only reported.
proc net_driver_location {net} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set box [[$iterm getInst] getBBox]
      return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
  return {}
}

proc repair_long_clock_nets {slew_limit reach} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set added 0
  set report {}
  set near {}
  for {set round 1} {$round <= 8} {incr round} {
    # slews are read from the timing graph, which the new buffers leave stale
    estimate_parasitics -placement
    sta::find_delays
    set over {}
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK" || [string match clock_trunk* [$net getName]]
          || [string match clock_entry* [$net getName]]
          || [string match clock_pin_* [$net getName]]} {
        continue
      }
      set loads {}
      set worst 0.0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set pin [get_pins -quiet [$iterm getName]]
        if {$pin eq ""} {
          continue
        }
        set box [$iterm getBBox]
        lappend loads [list [get_full_name $pin] [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
          [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
      if {$worst > $slew_limit && [llength $loads]} {
        lappend over [list $net $loads $worst]
      }
    }
    set long 0
    foreach item $over {
      lassign $item net loads worst
      lassign [net_driver_location $net] dx dy
      set beyond 0
      foreach load $loads {
        if {abs([lindex $load 1] - $dx) + abs([lindex $load 2] - $dy) > $reach} {
          set beyond 1
        }
      }
      if {$beyond} {
        if {![dict exists $near [$net getName]]} {
          incr long
        }
      } else {
        dict set near [$net getName] [format "%.3f ns at %s" $worst [lindex $loads 0 0]]
      }
    }
    lappend report [format "long clock nets, round %d: %d nets over %.2f ns, %d with loads beyond %.0f um" \
      $round [llength $over] $slew_limit $long $reach]
    if {!$long} {
      break
    }
    foreach item $over {
      lassign $item net loads worst
      if {[dict exists $near [$net getName]]} {
        continue
      }
      set driver [net_driver_location $net]
      if {![llength $driver]} {
        continue
      }
      lassign $driver dx dy
      set far {}
      foreach load $loads {
        if {abs([lindex $load 1] - $dx) + abs([lindex $load 2] - $dy) > $reach} {
          lappend far $load
        }
      }
      if {![llength $far]} {
        continue
      }
      # a repeater one reach from the driver, towards the farthest load and
      # the far loads on its side; loads on the other side wait for the next
      # round, since a repeater between both groups leaves the net as long
      set farthest [lindex [lsort -real -decreasing -index 3 [lmap load $far {
        list {*}$load [expr {abs([lindex $load 1] - $dx) + abs([lindex $load 2] - $dy)}]}]] 0]
      set ux [expr {[lindex $farthest 1] - $dx}]
      set uy [expr {[lindex $farthest 2] - $dy}]
      set far [lmap load $far {
        if {([lindex $load 1] - $dx) * $ux + ([lindex $load 2] - $dy) * $uy > 0} { set load } else { continue }
      }]
      set group $far
      set fx [expr {[tcl::mathop::+ {*}[lmap load $far {lindex $load 1}]] / [llength $far]}]
      set fy [expr {[tcl::mathop::+ {*}[lmap load $far {lindex $load 2}]] / [llength $far]}]
      set share [expr {min(1.0, $reach / max(1.0, abs($fx - $dx) + abs($fy - $dy)))}]
      set location [list [expr {$dx + ($fx - $dx) * $share}] [expr {$dy + ($fy - $dy) * $share}]]
      if {abs([lindex $location 0] - $dx) + abs([lindex $location 1] - $dy) < 10.0} {
        # no progress towards the loads: left to the report
        dict set near [$net getName] [format "%.3f ns at %s, no progress" $worst [lindex $far 0 0]]
        continue
      }
      set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell sg13g2_buf_8 \
        -load_pins [lmap load $group {lindex $load 0}] -location $location \
        -buffer_name clock_repeater -net_name clock_repeater_net]]
      [[$buffer findITerm X] getNet] setSigType CLOCK
      puts [format "clock repeater %s on %s: slew %.3f ns, %d of %d loads, driver %.1f %.1f, at %.1f %.1f" \
        [$buffer getName] [$net getName] $worst [llength $group] [llength $loads] $dx $dy {*}$location]
      incr added
    }
  }
  lappend report "long clock nets: $added buffers added"
  dict for {name text} $near {
    lappend report "clock net over the slew limit with all loads near: $name, $text"
  }
  return $report
}

# GATED BRANCHES
# The tree builder balances the branches behind the clock gates neither
# against each other nor against the free registers: at the top the
# registers' arrivals spread over 0.97 ns at the slow corner, and a dump
# path from a late cluster branch into an early loop register lost 0.5 ns to
# it (r13). Registers are grouped by the cell that drives their clock pin, a
# leaf buffer or a clock gate. A group earlier than the level's mean by more
# than the tolerance gets a delay cell at that cell's clock input, sized
# from the gap. A group later than the mean loses the tree builder's own
# delay buffer when that feeds only its driver. Rounds repeat on fresh
# delays, and a delay cell that overshoots is swapped for a smaller one.
proc clock_control_point {iterm} {
  foreach candidate [[$iterm getNet] getITerms] {
    if {[$candidate isOutputSignal]} {
      return [$candidate getInst]
    }
  }
  return ""
}

proc clock_input_of {inst} {
  foreach name {CLK A} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  error "no clock input on [$inst getName]"
}

proc balance_clock_groups {tolerance} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set delay_steps {{sg13g2_dlygate4sd3_1 0.60} {sg13g2_dlygate4sd2_1 0.37} {sg13g2_dlygate4sd1_1 0.25} {sg13g2_buf_2 0.15}}
  set added {}
  set removed 0
  set report {}
  set target ""
  for {set round 1} {$round <= 6} {incr round} {
    estimate_parasitics -placement
    sta::find_delays
    set groups {}
    set all {}
    foreach pin [sta::all_registers -clock_pins] {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {[[$inst getMaster] isBlock] || [string match *lgcp* [[$inst getMaster] getName]]
          || [get_full_name [lindex [get_property $pin clocks] 0]] ne "clk"} {
        continue
      }
      set point [clock_control_point [$inst findITerm [get_property $pin lib_pin_name]]]
      if {$point eq ""} {
        continue
      }
      set arrival [get_property $pin arrival_max_rise]
      dict lappend groups [$point getName] $arrival
      lappend all $arrival
    }
    set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
    if {$target eq ""} {
      set target $mean
    }
    set means {}
    dict for {name times} $groups {
      dict set means $name [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    }
    set lo [tcl::mathfunc::min {*}[dict values $means]]
    set hi [tcl::mathfunc::max {*}[dict values $means]]
    set all [lsort -real $all]
    lappend report [format "clock groups, round %d: %d groups, means %.3f to %.3f ns, registers %.3f to %.3f ns, target %.3f ns" \
      $round [dict size $means] $lo $hi [lindex $all 0] [lindex $all end] $target]

    # Delay cells go in first. Swaps and removals edit the database behind
    # the resizer, so they wait for the end of the round.
    set edits {}
    set changed 0
    dict for {name group_mean} $means {
      set gap [expr {$target - $group_mean}]
      if {abs($gap) <= $tolerance} {
        continue
      }
      set point [$block findInst $name]
      set input [clock_input_of $point]
      if {$gap > 0} {
        if {[dict exists $added $name]} {
          continue
        }
        set master ""
        foreach step $delay_steps {
          lassign $step candidate delay
          if {$delay <= $gap + $tolerance} {
            set master $candidate
            break
          }
        }
        if {$master eq ""} {
          continue
        }
        set box [$point getBBox]
        set cell [sta::sta_to_db_inst [insert_buffer -buffer_cell $master \
          -load_pins [list [get_full_name [get_pins [$input getName]]]] \
          -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMax] / double($dbu) + 4.0}]] \
          -buffer_name clock_balance -net_name clock_balance_net]]
        dict set added $name [list [$cell getName] $master]
        lappend edits [list clock [$cell getName]]
        incr changed
      } elseif {[dict exists $added $name]} {
        lassign [dict get $added $name] cell_name master
        set index [lsearch -index 0 $delay_steps $master]
        if {$index < [llength $delay_steps] - 1} {
          set smaller [lindex $delay_steps $index+1 0]
          lappend edits [list swap $cell_name $smaller]
          dict set added $name [list $cell_name $smaller]
          incr changed
        }
      } else {
        set driver ""
        foreach candidate [[$input getNet] getITerms] {
          if {[$candidate isOutputSignal]} {
            set driver [$candidate getInst]
          }
        }
        if {$driver ne "" && [string match delaybuf_* [$driver getName]]
            && [llength [[$input getNet] getITerms]] == 2} {
          lappend edits [list remove [$driver getName] [$point getName]]
          incr changed
        }
      }
    }
    foreach edit $edits {
      switch [lindex $edit 0] {
        clock {
          [[[$block findInst [lindex $edit 1]] findITerm X] getNet] setSigType CLOCK
        }
        swap {
          [$block findInst [lindex $edit 1]] swapMaster [[ord::get_db] findMaster [lindex $edit 2]]
        }
        remove {
          # the tree builder's delay buffer that feeds only this point
          set driver [$block findInst [lindex $edit 1]]
          set input [clock_input_of [$block findInst [lindex $edit 2]]]
          set upstream [[$driver findITerm A] getNet]
          set downstream [$input getNet]
          $input disconnect
          odb::dbInst_destroy $driver
          odb::dbNet_destroy $downstream
          $input connect $upstream
          incr removed
        }
      }
    }
    if {!$changed} {
      break
    }
  }
  lappend report "clock groups: [dict size $added] delay cells added, $removed delay buffers removed"
  return $report
}

# PARTITION TRUNK
# A buffer at the clock port feeds the level's tree and the trunk. The trunk
# runs from it to the middle of the spine, with a buf_8 repeater at least
# every 300 um, and splits there towards the pin pairs of the north and south
# partitions. Each repeater drives one or two buffers, so a buf_8 serves:
# on the placed top of r21 the clock took 0.14 mW less than with the buf_16
# repeaters of release 1.2. Both branches are alike and end in one buf_8
# beside each pin, so all four pins see the same wire. Each partition's
# registers are clocked a view's insertion delay (max_clock_tree_path) after
# its pin. Long clock nets of the level's own tree are repaired next, its
# gated branches are balanced against each other, and then delay cells go in
# at the root of whichever branch is early until the partitions' registers
# and the level's own have the same mean arrival at the slow corner.
proc build_partition_trunk {partition_pins} {
  set block [ord::get_db_block]
  set trunk_report {}
  set dbu [$block getDbUnitsPerMicron]
  set port [$block findBTerm clk]
  set port_box [$port getBBox]
  set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
  set port_y [expr {[$port_box yMin] / double($dbu) - 10.0}]
  set root_loads [$port getNet]
  set entry [sta::sta_to_db_inst [insert_buffer -buffer_cell sg13g2_buf_16 -net [$root_loads getName] \
    -location [list $port_x $port_y] -buffer_name clock_entry -net_name clock_entry_net]]
  set entry_net [[$entry findITerm X] getNet]
  set tree_roots {}
  foreach iterm [$entry_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend tree_roots "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }

  set ys {}
  foreach iterm $partition_pins {
    set box [$iterm getBBox]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
  set south_y [tcl::mathfunc::min {*}$ys]
  set north_y [tcl::mathfunc::max {*}$ys]
  set middle_y [expr {($south_y + $north_y) / 2.0}]
  set xs {}
  foreach iterm $partition_pins {
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  }
  set spine_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
  set trunk_net [odb::dbNet_create $block clock_trunk_net]
  $trunk_net setSigType CLOCK
  # The feed from the port buffer to the middle of the spine has a repeater
  # at least every 300 um too.
  set feed_length [expr {abs($port_y - $middle_y) + abs($port_x - $spine_x)}]
  set feeds [expr {int(ceil($feed_length / 300.0)) - 1}]
  set net $entry_net
  set trunk_input [list clock_trunk/A]
  for {set feed 1} {$feed <= $feeds} {incr feed} {
    set next [odb::dbNet_create $block clock_trunk_feed_${feed}_net]
    $next setSigType CLOCK
    set share [expr {$feed / double($feeds + 1)}]
    place_buffer clock_trunk_feed_$feed sg13g2_buf_8 [expr {$port_x + ($spine_x - $port_x) * $share}] \
      [expr {$port_y + ($middle_y - $port_y) * $share}] $net $next
    if {$feed == 1} {
      set trunk_input [list clock_trunk_feed_1/A]
    }
    set net $next
  }
  place_buffer clock_trunk sg13g2_buf_8 $spine_x $middle_y $net $trunk_net

  # Each branch runs from the middle of the spine to its pin pair with a
  # repeater at least every 300 um, both branches alike, and ends in a
  # repeater that drives one buf_8 beside each partition pin.
  set hops [expr {int(ceil(($north_y - $middle_y) / 300.0))}]
  foreach side {south north} end_y [list $south_y $north_y] {
    set net $trunk_net
    for {set hop 1} {$hop <= $hops} {incr hop} {
      set next [odb::dbNet_create $block clock_trunk_${side}_${hop}_net]
      $next setSigType CLOCK
      set y [expr {$middle_y + ($end_y - $middle_y) * $hop / double($hops)}]
      place_buffer clock_trunk_${side}_$hop sg13g2_buf_8 $spine_x $y $net $next
      set net $next
    }
    foreach iterm $partition_pins x $xs y $ys {
      if {($y < $middle_y) != ($side eq "south")} {
        continue
      }
      set name [[$iterm getInst] getName]
      set pin_net [odb::dbNet_create $block clock_pin_${name}_net]
      $pin_net setSigType CLOCK
      set inward [expr {$x < $spine_x ? 15.0 : -15.0}]
      place_buffer clock_pin_$name sg13g2_buf_8 [expr {$x + $inward}] $y $net $pin_net
      $iterm connect $pin_net
    }
  }
  lappend trunk_report "partition trunk: $hops repeaters a branch, spine centre x = [format %.1f $spine_x] um"

  # A net named like an instance makes its nodes in SPEF (NET:N) read as
  # that instance's pins, which drops their parasitics.
  foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
      error "net [$net getName] has the name of an instance"
    }
  }

  detailed_placement
  lappend trunk_report {*}[repair_long_clock_nets 0.18 250.0]
  detailed_placement
  lappend trunk_report {*}[balance_clock_groups 0.08]
  detailed_placement

  set view [open $::env(FLOW_VIEWS)/[lindex $::env(FLOW_BLOCKS) 0]_slow.lib]
  set text [read $view]
  close $view
  if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> insertion]} {
    error "no max_clock_tree_path in the partition's slow view"
  }
  set registers {}
  foreach pin [sta::all_registers -clock_pins] {
    if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]
        && [get_full_name [lindex [get_property $pin clocks] 0]] eq "clk"} {
      lappend registers $pin
    }
  }
  set partition_sta_pins {}
  foreach iterm $partition_pins {
    lappend partition_sta_pins [get_pins "[[$iterm getInst] getName]/clk"]
  }

  # delay cells, largest first, smaller ones where one overshoots: at the
  # root of the level's own tree when its registers are early, ahead of the
  # trunk when they are late
  set delay_masters {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2}
  set delays 0
  while {$delays < 16} {
    estimate_parasitics -placement
    set gap [expr {[mean_arrival $partition_sta_pins] + $insertion - [mean_arrival $registers]}]
    lappend trunk_report [format "clock delay cells %d, partition registers minus level registers %.3f ns" $delays $gap]
    if {abs($gap) < 0.05} {
      break
    }
    set sign [expr {$gap > 0 ? 1 : -1}]
    # the delay cell stands beside the cell that it drives, so that the
    # long wire from the port stays on the port buffer
    set targets [expr {$sign > 0 ? $tree_roots : $trunk_input}]
    set target [[sta::sta_to_db_inst [[get_pins [lindex $targets 0]] instance]] getBBox]
    set cell [sta::sta_to_db_inst [insert_buffer -buffer_cell [lindex $delay_masters 0] \
      -load_pins $targets \
      -location [list [expr {[$target xMin] / double($dbu)}] [expr {[$target yMax] / double($dbu) + 5.0}]] \
      -buffer_name clock_delay -net_name clock_delay_net]]
    if {$sign > 0} {
      set tree_roots [list [$cell getName]/A]
    } else {
      set trunk_input [list [$cell getName]/A]
    }
    foreach master [lrange $delay_masters 1 end] {
      estimate_parasitics -placement
      set left [expr {[mean_arrival $partition_sta_pins] + $insertion - [mean_arrival $registers]}]
      if {$sign * $left > -0.05} {
        break
      }
      $cell swapMaster [[ord::get_db] findMaster $master]
    }
    incr delays
  }
  lappend trunk_report [format "partition pins %.3f ns, view insertion %.3f ns, level registers %.3f ns" \
    [mean_arrival $partition_sta_pins] $insertion [mean_arrival $registers]]
  return $trunk_report
}
