# A VSS shape laid over the first signal pin on that pin's layer.
set case_block [ord::get_db_block]
set case_swire [lindex [[$case_block findNet VSS] getSWires] 0]
foreach case_bterm [$case_block getBTerms] {
  if {[$case_bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set case_box [lindex [[lindex [$case_bterm getBPins] 0] getBoxes] 0]
  odb::dbSBox_create $case_swire [$case_box getTechLayer] [$case_box xMin] [$case_box yMin] \
    [$case_box xMax] [$case_box yMax] STRIPE
  break
}
