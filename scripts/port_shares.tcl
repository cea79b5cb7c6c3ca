set corner $::env(FLAT_CORNER)
set mode $::env(SIGNOFF_MODE)
set level $::env(SHARES_LEVEL)
set output $::env(SHARES_CSV)
set instances $::env(FLAT_INSTANCES)
file delete $output

proc stamp {step} {
  puts "port_shares: [clock format [clock seconds] -format %H:%M:%S] $step"
}

# LOADING
# The flat level is loaded exactly as for flat timing. The partition alone
# is read at its own SDC, so that its slack at each port is the one that the
# budgets give it today.
if {$level eq "flat"} {
  source [file join [file dirname [info script]] flat_load.tcl]
  set contexts $instances
} elseif {$level eq "partition"} {
  set cell_suffix [dict create slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C]
  set sram_suffix [dict create slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C]
  read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_[dict get $cell_suffix $corner].lib
  foreach macro $::env(FLAT_MACROS) {
    read_liberty $::env(FLAT_SRAM)/lib/${macro}_[dict get $sram_suffix $corner].lib
  }
  read_verilog $::env(FLAT_PARTITION_NETLIST)
  link_design mar_despreader
  read_spef $::env(FLAT_PARTITION_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(SHARES_PARTITION_SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(FLAT_PARTITION_SPEF)
  set contexts [list partition]
} else {
  error "port_shares: unknown level $level"
}
stamp loaded

# CHECKS
# Setup is read at the slow corner only, hold at both.
set sides [expr {$corner eq "slow" ? {max min} : {min}}]

# MEAN CLOCK ARRIVAL
# The budgets count from the mean over the partition's own registers, so
# each copy gets its own mean here. The SRAMs are skipped by name, because
# the macro query of sdc.tcl needs openroad's database and finds none in sta.
# flat_timing.tcl prints the mean over every register of the chip instead.
set latencies [dict get [::clock_arrival::latencies $::env(FLAT_MACROS)] clk]
set mean {}
foreach context $contexts {
  set prefix [expr {$context eq "partition" ? "" : "$context/"}]
  set times {}
  dict for {pin corners} $latencies {
    set name [get_full_name $pin]
    if {$prefix ne "" && ![string match $prefix* $name]} continue
    lappend times [lindex [dict values $corners] 0]
  }
  if {![llength $times]} {
    error "port_shares: no registers found in $context"
  }
  dict set mean $context [expr {[tcl::mathop::+ {*}$times] / [llength $times] * 1e9}]
}
set chip_mean [mean_clock_arrival clk]
stamp "means measured"

# PORT BITS
proc leaf_pins {net} {
  set found {}
  set iterator [$net connected_pin_iterator]
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {[$other is_leaf]} {
      lappend found $other
    }
  }
  $iterator finish
  return $found
}

proc port_bits {context} {
  if {$context eq "partition"} {
    set objects [get_ports *]
  } else {
    set objects [get_pins $context/*]
  }
  set bits {}
  foreach object $objects {
    set name [get_full_name $object]
    set bit [regsub "^$context/" $name ""]
    if {$bit in {clk scan_en test_mode}} continue
    set direction [get_property $object direction]
    set net [expr {$context eq "partition" ? [sta::find_net $bit] : [$object net]}]
    lappend bits [list $bit $direction $net]
  }
  return $bits
}

# The end of the port's wire inside the partition: the loads of an input,
# the driver of an output. Flat and alone then time the same leaf pins.
proc inner_pins {context bit direction net} {
  set prefix [expr {$context eq "partition" ? "" : "$context/"}]
  set found {}
  foreach pin [leaf_pins $net] {
    set name [get_full_name $pin]
    if {$prefix ne "" && ![string match $prefix* $name]} continue
    if {$direction eq "input" && [$pin is_load]} {
      lappend found $pin
    } elseif {$direction eq "output" && [$pin is_driver]} {
      lappend found $pin
    }
  }
  if {![llength $found]} {
    error "port_shares: $context $bit has no $direction pin inside the partition"
  }
  return $found
}

proc extreme_arrival {vertex side} {
  set times {}
  foreach edge {rise fall} {
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
      lappend times [[$paths next] arrival]
    }
    $paths finish
  }
  return [expr {[tcl::mathfunc::$side {*}$times] * 1e9}]
}

# SHARES
# An input gives its latest (max) or earliest (min) arrival, an output the
# required time of its worst path, each from the context's mean. Antenna
# diodes on a port wire have no arcs and are passed over. rst_n has no hold
# check by its false path, so its min is left out.
# SHARES_RESET_HOLD=1 measures rst_n's min all the same, because in func the
# top drives rst_n from its own reset synchronizer, a clocked path with a
# removal check. Where no path is timed, as in shift, the bit is written as
# untimed instead of stopping the run.
set reset_hold [expr {[info exists ::env(SHARES_RESET_HOLD)] && $::env(SHARES_RESET_HOLD)}]
sta::find_requireds
set rows {}
set missing {}
foreach context $contexts {
  set reference [dict get $mean $context]
  foreach entry [port_bits $context] {
    lassign $entry bit direction net
    foreach side $sides {
      set reset_min [expr {$side eq "min" && [string match rst_n* $bit]}]
      if {$reset_min && !$reset_hold} continue
      set timed 0
      foreach pin [inner_pins $context $bit $direction $net] {
        set vertex [lindex [$pin vertices] 0]
        set worst [sta::vertex_worst_slack_path $vertex $side]
        if {$worst eq "NULL" || abs([$worst slack]) > 1e-3} continue
        set slack [expr {[$worst slack] * 1e9}]
        if {$direction eq "input"} {
          set time [extreme_arrival $vertex $side]
        } else {
          set time [expr {[$worst required] * 1e9}]
        }
        set inner [regsub "^$context/" [get_full_name $pin] ""]
        lappend rows [list $context $bit $direction $side $inner \
          [format %.4f [expr {$time - $reference}]] [format %.4f $slack]]
        incr timed
      }
      if {!$timed && $reset_min} {
        lappend rows [list $context $bit $direction $side none untimed untimed]
      } elseif {!$timed} {
        lappend missing "$context $bit $side"
      }
    }
  }
  stamp "$context measured"
}

# A port bit that the SDC times but that no path reaches would drop out of
# the worst case unseen, so it stops the run.
if {[llength $missing]} {
  foreach line [lrange $missing 0 19] {
    puts "Error: no timed path: $line"
  }
  error "port_shares: [llength $missing] port pins without a timed path"
}

# OUTPUT
set handle [open $output.part w]
puts $handle "level,mode,corner,context,port,direction,side,pin,time_ns,slack_ns"
foreach context $contexts {
  puts $handle "$level,$mode,$corner,$context,MEAN,,,,[format %.4f [dict get $mean $context]],"
}
puts $handle "$level,$mode,$corner,chip,MEAN,,,,[format %.4f $chip_mean],"
foreach row $rows {
  lassign $row context bit direction side inner time slack
  puts $handle "$level,$mode,$corner,$context,$bit,$direction,$side,$inner,$time,$slack"
}
close $handle
file rename -force $output.part $output
stamp written
