# TECHNOLOGY AND CELLS
set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach macro $::env(FLOW_MACROS) {
  read_lef $::env(FLOW_SRAM)/lef/$macro.lef
}
foreach block $::env(FLOW_BLOCKS) {
  read_lef $::env(FLOW_VIEWS)/$block.lef
}

# CORNERS
# Setup is repaired at the slow corner and hold at the fast one. Views of a
# hardened block are written in a session with one corner only.
set flow_corners {slow fast}
if {[info exists ::env(FLOW_CORNERS)]} {
  set flow_corners $::env(FLOW_CORNERS)
}
set cell_suffix [dict create slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C]
set sram_suffix [dict create slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C]
define_corners {*}$flow_corners
foreach corner $flow_corners {
  read_liberty -corner $corner $platform_dir/lib/sg13g2_stdcell_[dict get $cell_suffix $corner].lib
  foreach macro $::env(FLOW_MACROS) {
    read_liberty -corner $corner $::env(FLOW_SRAM)/lib/${macro}_[dict get $sram_suffix $corner].lib
  }
  foreach block $::env(FLOW_BLOCKS) {
    read_liberty -corner $corner $::env(FLOW_VIEWS)/${block}_$corner.lib
  }
}
