# STARTING AREA
# Half as much again as the floorplan's, at both levels.
set start_area [odb::dbDoubleProperty_find $block floorplan_cell_area]
$start_area setValue [expr {[$start_area getValue] * 1.5}]
set east_partition [$block findInst u_desp_ne]
if {$east_partition eq "NULL"} {
  return
}

# TOP FLOORPLAN
# East partition 50 um off the die edge, lock state macro 60 um off the west
# partitions.
$east_partition setPlacementStatus PLACED
lassign [$east_partition getLocation] x y
$east_partition setLocation [expr {$x - round(50 * $dbu)}] $y
set lock_macro [$block findInst u_lock_state/u_macro]
$lock_macro setPlacementStatus PLACED
lassign [$lock_macro getLocation] x y
$lock_macro setLocation [expr {$x + round(60 * $dbu)}] $y

# TOP CLOCK
# The wire to the north-west partition's clk pin is given 1.2 ns, which moves
# that branch away from the other three.
if {$timed} {
  set clock_pin [get_pins u_desp_nw/clk]
  set driver [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]
  if {![llength $driver]} {
    set driver [get_ports -of_objects [get_nets -of_objects $clock_pin]]
  }
  foreach corner $flow_corners {
    sta::set_assigned_delay -net -scene $corner -from $driver -to $clock_pin 1.2
  }
}
