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

# TIMING VIEW
# One corner in this session, so that the view gets that corner's own
# clock-to-output and insertion delay. The SDC was read without driving
# cells, which the model would otherwise count into every arc.
if {$routed} {
  read_spef [file rootname $::env(FLOW_IN)]_$corner.spef
} else {
  source $::env(PROJECT_DIR)/flow/wire_rc.tcl
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner -library_name $::env(FLOW_DESIGN)_$corner \
  -cell_name $::env(FLOW_DESIGN) $::env(FLOW_VIEWS)/$::env(FLOW_DESIGN)_$corner.lib

# The model lists the supply ports as signal inputs, which the top's
# netlist never connects, so they are taken out of the view.
set path $::env(FLOW_VIEWS)/$::env(FLOW_DESIGN)_$corner.lib
set file [open $path]
set text [read $file]
close $file
regsub -all {\n\s*pin\("(VDD|VSS)"\) \{[^\}]*\}} $text {} text

# INPUT SLEW
# The model's checks at the inputs are scalars, timed with the buf_4 drive
# that the constraints assume. Flat timing found an input driven straight
# by a cluster register at 1.89 ns of slew, which cost 0.67 ns inside the
# partition that the view cannot show (r13). Every input therefore carries
# the slew that such a drive gives, so that the top buffers to it.
set input_slew 0.40
set inputs [regsub -all {(pin\("[^"]+"\) \{\s*direction : input;)} $text \
  "\\1\n      max_transition : $input_slew;" text]
if {!$inputs} {
  error "no input pin in the $corner view"
}
set file [open $path w]
puts -nonewline $file $text
close $file

# ABSTRACT
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(FLOW_VIEWS)/$::env(FLOW_DESIGN).lef
  # antenna figures come from the partition's own wires, so only a routed
  # partition's abstract carries them
  if {$routed} {
    source $::env(PROJECT_DIR)/scripts/lef_antenna.tcl
  }
}
