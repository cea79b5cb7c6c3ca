# Deliberately broken floorplan: the NCO macro unturned, one dump pin moved
# to the north edge, a row pushed into a macro halo, and one chain cut in
# the middle.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13_1P_64x64* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
  }
}

set pin [lindex [[$block findBTerm {dump_data[5]}] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
set top [[$block getDieArea] yMax]
odb::dbBox_create $pin $layer [expr {100 * $dbu}] [expr {$top - 300}] [expr {100 * $dbu + 300}] $top

set row [lindex [$block getRows] 0]
foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13_1P_256x48* [[$inst getMaster] getName]]} {
    set macro_box [$inst getBBox]
  }
}
odb::dbRow_create $block halo_intruder [$row getSite] [$macro_box xMin] [expr {[$macro_box yMin] - 3780}] R0 HORIZONTAL 100 480

set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
[[lindex $flops [expr {[llength $flops] / 2}]] findITerm SCD] disconnect
