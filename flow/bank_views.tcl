source $::env(PROJECT_DIR)/flow/libraries.tcl
source $::env(PROJECT_DIR)/flow/checks.tcl
set views $::env(BANK_VIEWS_OUT)
file mkdir $views

# ABSTRACT
# Pins, obstructions by layer and the antenna figures of the top's own wires
# at its pins, from the final database in a session of its own. The timing
# views below are taken from the flat netlist instead, because read_db gives
# the hierarchical netlist, in which the flow's SPEF leaves the nets of the
# ECO's cloned clock gates unannotated (their names hold an unescaped
# divider, r17).
if {[info exists ::env(BANK_VIEWS_LEF)]} {
  read_db $::env(FLOW_IN)
  set ::env(FLOW_ABSTRACT_LEF) $views/mar_bank.lef
  write_abstract_lef -bloat_occupied_layers $::env(FLOW_ABSTRACT_LEF)
  source $::env(PROJECT_DIR)/scripts/lef_antenna.tcl

  # The bloated obstructions reach 0.63 um past the north and south edges
  # (r17), where a parent would read them as blockages outside the block,
  # so they are cut back to the outline.
  set file [open $::env(FLOW_ABSTRACT_LEF)]
  set text [split [read $file] \n]
  close $file
  set output {}
  set obstruction 0
  foreach line $text {
    if {[regexp {^\s*SIZE ([0-9.]+) BY ([0-9.]+) ;} $line -> width height]} {
    } elseif {[regexp {^\s*OBS\s*$} $line]} {
      set obstruction 1
    } elseif {$obstruction && [regexp {^\s*END\s*$} $line]} {
      set obstruction 0
    } elseif {$obstruction && [regexp {^(\s*)RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> indent x1 y1 x2 y2]} {
      set line [format "%sRECT  %s %s %s %s ;" $indent [expr {max($x1, 0)}] [expr {max($y1, 0)}] \
        [expr {min($x2, $width)}] [expr {min($y2, $height)}]]
    }
    lappend output $line
  }
  set file [open $::env(FLOW_ABSTRACT_LEF) w]
  puts -nonewline $file [join $output \n]
  close $file
  exit
}

# NETLIST AND PARASITICS
set corner $::env(FLOW_CORNERS)
set mode $::env(SIGNOFF_MODE)
set stem [expr {$mode eq "func" ? "mar_bank" : "mar_bank_$mode"}]
read_verilog $::env(BANK_VIEWS_NETLIST)
link_design mar_bank

# CONSTRAINTS
# The SDC picks its reference registers from the clock arrivals, so the SPEF
# is read ahead of it, as sign-off reads it. It is read once more after the
# SDC, because the arrivals that the SDC asks for leave each net with a
# reduced model that a later set_load does not reach.
read_spef $::env(BANK_VIEWS_SPEF)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef $::env(BANK_VIEWS_SPEF)
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# PORT DRIVERS
# The SDC is read with its sg13g2_buf_4 drivers, so that every pin and the
# first cell behind it see the slew that the bank's sign-off gives them.
# Without them the clock tree started from an ideal edge, and the reference
# arrival and every clock-to-output arc came out about 30 ps early against
# sign-off (slow corner, r17). The clock figures below count from the first
# cell behind each clock pin: a parent times its own driver into the pin as
# a lumped load, which gives about the arrival at that cell. They are read
# once here, since a pin's arrival read between the path queries below
# discards the paths found.
proc clock_drives {} {
  set drives [dict create]
  foreach clock {clk reg_clk} {
    foreach side {min max} {
      foreach edge {rise fall} {
        set arrivals {}
        foreach pin [get_pins -of_objects [get_nets $clock]] {
          set arrival [get_property $pin arrival_${side}_$edge]
          if {[get_property $pin direction] eq "input" && $arrival ne "" && abs($arrival) < 1e6} {
            lappend arrivals $arrival
          }
        }
        if {![llength $arrivals]} {
          error "no $side $edge arrival behind the $clock pin"
        }
        dict set drives $clock $side $edge [tcl::mathfunc::min {*}$arrivals]
      }
    }
  }
  puts "clock arrivals at the first cells: $drives"
  return $drives
}
set drives [clock_drives]

# REFERENCE ARRIVALS
# Every budget of the SDC counts from one register of each clock, and the
# model counts from the clock pin. A maximum delay, in or out, moves with
# the late arrival at that register and a minimum delay with the early one,
# as the timer applies a reference pin.
set clocks [open $views/${stem}_clocks_$corner.txt w]
puts $clocks "clock,reference_pin,early_ns,late_ns"
set references {}
sta::worst_slack_cmd max
foreach key [lsort [array names ::clock_arrival::chosen]] {
  set clock [lindex [split $key ,] 0]
  if {$clock in $references} {
    error "at_mean_arrival chose more than one register for $clock"
  }
  lappend references $clock
  set pin $::clock_arrival::chosen($key)
  set vertex [lindex [$pin vertices] 0]
  set row [list $clock [get_full_name $pin]]
  foreach side {min max} {
    set times [::clock_arrival::edges $vertex rise $side]
    set found [dict filter $times key [list $clock * rise]]
    if {[dict size $found] != 1} {
      error "no single $side arrival of $clock at [get_full_name $pin]: $times"
    }
    set arrival [expr {[sta::time_sta_ui [lindex [dict values $found] 0]] - [dict get $drives $clock $side rise]}]
    lappend row [format %.4f $arrival]
  }
  puts $clocks [join $row ,]
}
close $clocks
if {[lsort $references] ne {clk reg_clk}} {
  error "reference registers found for '$references', not for clk and reg_clk"
}

# INPUT CHECKS
# write_timing_model leaves the derates out, and a parent's derate never
# reaches a check, so its setup and hold values would read better than
# sign-off at every input. Each check is measured here instead, path by
# path as the model takes it, with the SDC's derates: the data delay from
# the first cell behind the pin, the capture clock's latency and the cell's
# own check, the worst over every endpoint. The clock uncertainty is the parent's to add. The
# resets are bounded from the pin with the clock latency ignored, so their
# checks leave the latency out, and a parent must keep that bound.
set measured [dict create]
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[get_property $port direction] ne "input" || $name in {clk reg_clk VDD VSS}} {
    continue
  }
  foreach {role side} {setup max hold min} {
    foreach edge {rise fall} {
      foreach end [find_timing_paths -path_delay $side -${edge}_from $port -group_path_count 1000000 -endpoint_path_count 1] {
        if {[$end is_unconstrained] || [$end is_output_delay] || [$end target_clk] eq "NULL"} {
          continue
        }
        foreach point [get_property $end points] {
          set start [get_property $point arrival]
          if {![[get_property $point pin] is_top_level_port]} {
            break
          }
        }
        set data [expr {[sta::time_sta_ui [$end data_arrival_time]] - $start}]
        set clock [get_full_name [$end target_clk]]
        set source_edge [expr {[[$end target_clk_edge] transition] eq "^" ? "rise" : "fall"}]
        set clock_edge [expr {$source_edge eq "rise" ? "rising" : "falling"}]
        set latency 0.0
        if {![$end is_path_delay]} {
          set latency [expr {[sta::time_sta_ui [$end target_clk_delay]] - [dict get $drives $clock [expr {$role eq "setup" ? "min" : "max"}] $source_edge]}]
        }
        set check [sta::time_sta_ui [$end margin]]
        set value [expr {$role eq "setup" ? $data - $latency + $check : $latency - $data + $check}]
        set key [list $name $clock $role $clock_edge $edge]
        if {![dict exists $measured $key] || [dict get $measured $key] < $value} {
          dict set measured $key $value
        }
      }
    }
  }
}
if {![dict size $measured]} {
  error "no input of the bank is timed in the $corner $mode session"
}

# TIMING MODEL
# The model adds the parent's load to each output's own net, so the SDC's
# 20 fF is taken off and the SPEF read again, or the reduced nets would keep
# it and the arcs count it twice (27 ps at sym_valid, slow corner, r17).
# The clock-to-output arcs stay nominal, because a parent derates them as it
# derates its own cells, so the driver delay that the model counts into them
# is measured without derates.
set_clock_latency -source 0 [all_clocks]
set_load 0 [all_outputs]
read_spef $::env(BANK_VIEWS_SPEF)
set_timing_derate -early -cell_delay 1.0
set_timing_derate -late -cell_delay 1.0
set_timing_derate -early -net_delay 1.0
set_timing_derate -late -net_delay 1.0
set nominal [clock_drives]
set path $views/${stem}_$corner.lib
write_timing_model -scene $corner -library_name ${stem}_$corner -cell_name mar_bank $path

set file [open $path]
set text [read $file]
close $file

# The model lists the supply ports as signal inputs, which a parent's
# netlist never connects, so they are taken out.
regsub -all {\n\s*pin\("(VDD|VSS)"\) \{[^\}]*\}} $text {} text

# CHECKS REPLACED
# Every check of the model must have a measured value and every measured
# value a check, or the view and sign-off time different paths.
set replaced [dict create]
set shifted 0
set output {}
set pin ""
set related ""
set role ""
foreach line [split $text \n] {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
  } elseif {[regexp {^\s*timing\(\) \{} $line]} {
    unset -nocomplain delayed shift
    set related ""
    set role ""
  } elseif {[regexp {related_pin : "([^"]+)";} $line -> related]} {
  } elseif {[regexp {timing_type : (setup|hold)_(rising|falling);} $line -> role clock_edge]} {
  } elseif {[regexp {timing_type : (rising_edge|falling_edge|min_clock_tree_path|max_clock_tree_path);} $line -> kind]} {
    set role ""
    set delayed [expr {[string match *clock_tree_path $kind] ? $pin : $related}]
    set source_edge [expr {$kind eq "falling_edge" ? "fall" : "rise"}]
  } elseif {[regexp {timing_type : } $line]} {
    set role ""
  } elseif {[info exists delayed] && [regexp {^\s*cell_(rise|fall)\(} $line -> edge]} {
    set shift [dict get $nominal $delayed max [expr {[string match *clock_tree_path $kind] ? $edge : $source_edge}]]
  } elseif {[info exists shift] && [regexp {^(\s*)values\("([^"]*)"\);} $line -> indent numbers]} {
    set numbers [lmap number [split [string map {" " ""} $numbers] ,] {format %.5f [expr {$number - $shift}]}]
    set line "$indent[format {values("%s");} [join $numbers ,]]"
    unset shift
    incr shifted
  } elseif {[regexp {^\s*(rise|fall)_transition\(} $line]} {
    unset -nocomplain shift
  } elseif {$role ne "" && [regexp {^\s*(rise|fall)_constraint\(scalar\) \{} $line -> edge]} {
    set key [list $pin $related $role $clock_edge $edge]
  } elseif {$role ne "" && [info exists key] && [regexp {^(\s*)values\("[^"]*"\);} $line -> indent]} {
    if {![dict exists $measured $key]} {
      error "the model has a check that this session does not time: $key"
    }
    dict set replaced $key 1
    set line [format {%svalues("%.5f");} $indent [dict get $measured $key]]
    unset key
  }
  lappend output $line
}
set missing {}
foreach key [dict keys $measured] {
  if {![dict exists $replaced $key]} {
    lappend missing $key
  }
}
if {[llength $missing]} {
  error "[llength $missing] timed input checks have no arc in the model, first [lrange $missing 0 2]"
}
set file [open $path w]
puts -nonewline $file [join $output \n]
close $file
set inputs [lsort -unique [lmap key [dict keys $replaced] {lindex $key 0}]]
puts "bank view $corner $mode: [dict size $replaced] input checks from the derated session at [llength $inputs] inputs, $shifted clock delay tables less the driver"
