source $::env(PROJECT_DIR)/flow/libraries.tcl
source $::env(PROJECT_DIR)/flow/checks.tcl
read_db $::env(FLOW_IN)
set routed [expr {$::env(FLOW_VIEW_SOURCE) eq "final"}]
set ::clock_tree_built $routed
read_constraints
set corner $::env(FLOW_CORNERS)

# FUNCTIONAL RESET
# With test_mode free, rst_n reaches every clear pin through the test-mode
# reset bypass, and the model turns that whole tree's recovery into a
# 2.80 ns setup at the pin (r13), where the functional reset only meets the
# synchroniser. test_mode is held at 0 here, so the pin keeps its functional
# arc. It is a constant in every mode of the top, so its own arcs are not
# needed, and scan_en stays free for the shift arcs.
set_case_analysis 0 [get_ports test_mode]
file mkdir $::env(FLOW_VIEWS)

# PARASITICS
if {$routed} {
  read_spef [file rootname $::env(FLOW_IN)]_$corner.spef
} else {
  source $::env(PROJECT_DIR)/flow/wire_rc.tcl
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

# SLEW GRID
# The view's tables run over the slew at the clk pin and at each input, up
# to the max_transition that the view declares. The top drives the clk pins
# at about 0.12 ns (r17, slow corner), so the scalar insertion delay that the
# top's clock trunk balances against is taken at that slew.
set clock_slews {0.02 0.12 0.25 0.40}
set data_slews {0.02 0.10 0.20 0.40}
set insertion_slew 0.12
set inputs {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[get_property $port direction] eq "input" && $name ni {clk VDD VSS}} {
    lappend inputs $port
  }
}
set scratch $::env(FLOW_VIEWS)/$::env(FLOW_DESIGN)_$corner
file mkdir $scratch

# CLOCK PIN WIRE
# The top times its clock buffer into the view's pin as a lumped load of the
# whole internal net, which gives about the arrival that flat timing has at
# the first buffer inside, and this session counts the wire to that buffer
# again (7 to 14 ps at the slow corner, r18). The output arcs take the
# earliest late arrival at those buffers back, which is 5% above the
# nominal wire, and each setup check the latest early one.
set clock_loads {}
foreach pin [get_pins -of_objects [get_nets clk]] {
  if {[get_property $pin direction] eq "input"
      && ![string match *antenna* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend clock_loads $pin
  }
}
if {![llength $clock_loads]} {
  error "the clk port drives no pin in the $corner session"
}

proc clock_wire {loads side} {
  set arrivals {}
  foreach pin $loads {
    set arrival [get_property $pin arrival_[expr {$side eq "late" ? "max" : "min"}]_rise]
    if {$arrival ne "" && abs($arrival) < 1e6} {
      lappend arrivals $arrival
    }
  }
  if {![llength $arrivals]} {
    error "no clock arrival at the loads of the clk port"
  }
  return [expr {$side eq "late" ? [tcl::mathfunc::min {*}$arrivals] : [tcl::mathfunc::max {*}$arrivals]}]
}

# OUTPUT ARCS
# One model for each clock slew, in this session's corner only, so that it
# gets that corner's own clock-to-output and insertion delay. The SDC was
# read without driving cells, which the model would otherwise count into
# every arc. The model's delay arcs are nominal, and the top derates them as
# it derates its own cells.
# The models are written before any timing query in the session: after
# one, write_timing_model gave clock-to-output arcs 34 ps longer (r18).
set models {}
foreach clock_slew $clock_slews {
  set_input_transition $clock_slew [get_ports clk]
  set model $scratch/model_$clock_slew.lib
  write_timing_model -scene $corner -library_name $::env(FLOW_DESIGN)_$corner \
    -cell_name $::env(FLOW_DESIGN) $model
  lappend models $model
}

# INPUT CHECKS
# write_timing_model leaves set_timing_derate out, and the top does not
# derate a check, so the model's checks read about 0.10 ns better than flat
# timing at every input (r18). Each check is taken instead from this
# session's slack, with the constraints' derates, as the constraint that
# gives the same slack from an arrival at the pin. The clock uncertainty is
# the top's to add.
#
# Each check is measured at both values of test_mode, and the top's case
# analysis selects one. With test_mode at 1 the top drives rst_n from its
# port through the reset bypass, under a bound that ignores clock latency
# as the partition's own does, so that check keeps the constraints'
# exceptions and is the reset tree's delay and recovery from the pin. With
# test_mode at 0 the top drives rst_n from its reset synchroniser, a clocked
# path, so the exceptions are taken off for its recovery and removal checks.
set_clock_uncertainty 0 [all_clocks]
set_input_delay 0 -clock clk [get_ports rst_n]
set period [get_property [get_clocks clk] period]
set checks [open $scratch/checks.csv w]
puts $checks "test_mode,port,clock_slew,data_slew,setup_rise,setup_fall,hold_rise,hold_fall"
foreach test_mode {1 0} {
  set_case_analysis $test_mode [get_ports test_mode]
  if {!$test_mode} {
    unset_path_exceptions -from [get_ports rst_n]
  }
  set wires {}
  foreach clock_slew $clock_slews {
    set_input_transition $clock_slew [get_ports clk]
    lappend wires [format %.5f [clock_wire $clock_loads late]]
    foreach data_slew $data_slews {
      set_input_transition $data_slew $inputs
      set wire [clock_wire $clock_loads early]
      foreach port $inputs {
        set name [get_full_name $port]
        if {$name eq "test_mode"} continue
        set pin [sta::find_pin $name]
        set row [list $test_mode $name $clock_slew $data_slew]
        foreach {side edge} {max rise max fall min rise min fall} {
          set slack [get_property $pin slack_${side}_$edge]
          set arrival [get_property $pin arrival_${side}_$edge]
          if {$slack eq "" || $arrival eq "" || abs($slack) > 1e6 || abs($arrival) > 1e6} {
            lappend row {}
          } elseif {$side eq "max"} {
            lappend row [format %.5f [expr {$period - $arrival - $slack + $wire}]]
          } else {
            lappend row [format %.5f [expr {$arrival - $slack}]]
          }
        }
        puts $checks [join $row ,]
      }
    }
  }
}
close $checks

# VIEW
set path $::env(FLOW_VIEWS)/$::env(FLOW_DESIGN)_$corner.lib
exec python3 $::env(PROJECT_DIR)/scripts/view_tables.py --models {*}$models --clock-slews {*}$clock_slews \
  --data-slews {*}$data_slews --insertion-slew $insertion_slew --clock-wires {*}$wires --checks $scratch/checks.csv --output $path

# ABSTRACT
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(FLOW_VIEWS)/$::env(FLOW_DESIGN).lef
  # antenna figures come from the partition's own wires, so only a routed
  # partition's abstract carries them
  if {$routed} {
    source $::env(PROJECT_DIR)/scripts/lef_antenna.tcl
  }
}
