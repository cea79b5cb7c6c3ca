# TOP ECO ADDITIONS
# Sourced by flow/eco.tcl on a level with hardened partitions, after the
# halfway repeaters and before timing repair, against the extracted wires.

# WEAK DRIVERS OF HEAVY NETS
# A gate of drive 1 or 2 that drives more than 0.15 pF on a path below the
# margin gets a sg13g2_buf_16 beside it. The top's reset synchroniser ends in
# a nand2_2 whose net spans the spine (0.33 pF, 1.2 ns), and the resizer's
# rebuffering gave up on it (RSZ-0075), so the partitions' reset pins missed
# their view's setup by 1.18 ns (run record r12).
proc buffer_weak_drivers {margin} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set done {}
  foreach path_end [find_timing_paths -path_delay max -slack_max $margin -group_path_count 200 -endpoint_path_count 1] {
    foreach pin [[$path_end path] pins] {
      set net [$pin net]
      if {![$pin is_driver] || $net eq "NULL" || [dict exists $done [get_full_name $net]]} {
        continue
      }
      set db_pin [sta::sta_to_db_pin $pin]
      if {$db_pin eq "NULL" || [[$db_pin getNet] getSigType] ne "SIGNAL"} {
        continue
      }
      set master [[$db_pin getInst] getMaster]
      if {[$master isBlock] || [string match sg13g2_buf_* [$master getName]]
          || ![regexp {_[12]$} [$master getName]]} {
        continue
      }
      if {[sta::Net_capacitance $net [sta::cmd_scene] max] < 0.15e-12} {
        continue
      }
      dict set done [get_full_name $net] 1
      lassign [$db_pin getAvgXY] found x y
      set loads [lmap load [get_pins -of_objects $net] {
        if {[get_property $load direction] eq "input"} { get_full_name $load } else { continue }
      }]
      insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $loads \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name eco_driver -net_name eco_driver_net
    }
  }
  puts "ECO: [dict size $done] weak drivers of heavy nets buffered"
}

# CLOCK FANOUT
# The kit's fanout limit of 8 holds for clock nets too, and the tree
# builder left the root of one gated branch with 16 sinks. Every clock net
# with more loads than that has them split by height into groups of at most
# the limit, each behind a sg13g2_buf_8 at its centre.
proc split_clock_fanout {limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set split 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver {}
    set loads {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {[$iterm isOutputSignal]} {
        set driver [list $x $y]
      } elseif {[$iterm isInputSignal]} {
        lappend loads [list [$iterm getName] $x $y]
      }
    }
    if {[llength $loads] <= $limit || ![llength $driver]} {
      continue
    }
    # loads in groups of at most the limit, by height along the spine,
    # each behind a buffer at its centre
    set groups [expr {int(ceil([llength $loads] / double($limit)))}]
    set by_height [lsort -real -index 2 $loads]
    set size [expr {int(ceil([llength $loads] / double($groups)))}]
    for {set first 0} {$first < [llength $by_height]} {incr first $size} {
      set group [lrange $by_height $first [expr {$first + $size - 1}]]
      set cx [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]) / $dbu}]
      set cy [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / double([llength $group]) / $dbu}]
      set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell sg13g2_buf_8 \
        -load_pins [lmap load $group {lindex $load 0}] -location [list $cx $cy] \
        -buffer_name eco_clock_split -net_name eco_clock_split_net]]
      [[$buffer findITerm X] getNet] setSigType CLOCK
    }
    puts "ECO: clock net [$net getName] of [llength $loads] loads split into $groups groups"
    incr split
  }
  puts "ECO: $split clock nets split for fanout"
}

# USEFUL SKEW AT FAILING CAPTURES
# The top's worst paths end in the loop's code filter and write registers,
# whose long adder chains the resizer cannot shorten (RSZ-0075). A register
# that captures below the margin while the paths that it launches keep
# enough slack gets a delay cell of its own on its clock pin, the smallest
# that covers the gap. Hold at its inputs is repaired afterwards.
proc delay_failing_captures {margin} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set steps {{sg13g2_buf_2 0.15} {sg13g2_dlygate4sd1_1 0.25} {sg13g2_dlygate4sd2_1 0.37}}

  # endpoints first: the path ends do not outlive another timing query
  set ends {}
  foreach path_end [find_timing_paths -path_delay max -slack_max $margin -group_path_count 100 -endpoint_path_count 1] {
    set inst [sta::sta_to_db_inst [[[$path_end path] pin] instance]]
    if {![dict exists $ends [$inst getName]]} {
      dict set ends [$inst getName] [sta::time_sta_ui [$path_end slack]]
    }
  }
  set chosen {}
  dict for {name slack} $ends {
    set inst [[ord::get_db_block] findInst $name]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    set output [$inst findITerm Q]
    if {$clock_pin eq "NULL" || $output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set clock_driver [[$clock_pin getNet] getFirstOutput]
    if {$clock_driver ne "NULL" && [string match eco_skew* [[$clock_driver getInst] getName]]} {
      continue
    }
    set gap [expr {$margin - $slack}]
    set master ""
    foreach step $steps {
      lassign $step candidate delay
      if {$delay >= $gap} {
        set master $candidate
        break
      }
    }
    if {$master eq ""} {
      continue
    }
    set launched [get_property [get_pins [$output getName]] slack_max]
    if {$launched < $delay + $margin} {
      puts [format "ECO: %s not delayed, its own paths have %.3f ns" [$inst getName] $launched]
      continue
    }
    dict set chosen [$inst getName] [list $master $gap $launched]
  }

  dict for {name choice} $chosen {
    lassign $choice master gap launched
    set clock_pin [[[ord::get_db_block] findInst $name] findITerm CLK]
    lassign [$clock_pin getAvgXY] found x y
    set cell [sta::sta_to_db_inst [insert_buffer -buffer_cell $master \
      -load_pins [list [get_full_name [get_pins [$clock_pin getName]]]] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu) + 4.0}]] \
      -buffer_name eco_skew -net_name eco_skew_net]]
    [[$cell findITerm X] getNet] setSigType CLOCK
    puts [format "ECO: %s clocked later by a %s, gap %.3f ns, its own paths %.3f ns" $name $master $gap $launched]
  }
  puts "ECO: [dict size $chosen] capture registers clocked later"
}

# LOCKUP LATCH OUTPUTS
# A lockup latch (sg13g2_dllrq_1, the kit's only size) drove the wire to
# the next partition's scan_in itself: 0.16 pF at 1.0 ns of slew, and the
# pin missed its view's setup by 0.09 ns in the functional mode (r15). Each
# latch gets a sg13g2_buf_8 beside its output.
proc buffer_lockup_latches {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  foreach inst [$block getInsts] {
    if {![string match scan_lockup_* [$inst getName]]} {
      continue
    }
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output $iterm
      }
    }
    if {$output eq "" || [$output getNet] eq "NULL"} {
      continue
    }
    set net [get_nets -of_objects [get_pins [$output getName]]]
    set loads [lmap load [get_pins -of_objects $net] {
      if {[get_property $load direction] eq "input"} { get_full_name $load } else { continue }
    }]
    lassign [$output getAvgXY] found x y
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name eco_lockup -net_name eco_lockup_net
    incr count
  }
  puts "ECO: $count lockup latch outputs buffered"
}

# SRAM OUTPUTS
# The router detoured one output net of the loop state macro to 0.076 pF
# against the macro's limit of 0.064 pF at the slow corner (r23), and the
# repair does not buffer a macro's output. An SRAM output net above
# 0.055 pF gets a sg13g2_buf_4 beside the pin, which then drives only a
# short stub.
proc buffer_heavy_macro_outputs {limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [get_nets -of_objects [get_pins [$iterm getName]]]
      set capacitance [$net capacitance [sta::cmd_scene] max]
      if {$capacitance <= $limit * 1e-12} {
        continue
      }
      set loads [lmap load [get_pins -of_objects $net] {
        if {[get_property $load direction] eq "input"} { get_full_name $load } else { continue }
      }]
      lassign [$iterm getAvgXY] found x y
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name eco_macro_output -net_name eco_macro_output_net
      puts [format "ECO: %s drives %.1f fF, buffered" [$iterm getName] [expr {$capacitance * 1e15}]]
      incr count
    }
  }
  puts "ECO: $count SRAM outputs buffered"
}

buffer_weak_drivers 0.05
split_clock_fanout 8
buffer_lockup_latches
buffer_heavy_macro_outputs 0.055
delay_failing_captures 0.05
