# WIRE PARASITICS BY CORNER
# The platform gives one nominal set of wire values for every corner, and
# its Metal5 capacitance is under half of what extraction finds. On the
# routed top (r12) the nets over 20 fF read 645.5 pF in all from the global
# route estimate and 789.3 pF from the slow corner's extraction, so repair
# sized long nets for a load a fifth too light, and extraction found them
# about 1 ns slower. The values below are least-squares fits of each net's
# extracted slow-corner capacitance to its routed length on each layer, from
# the final databases of r09 (partition, 13,180 nets) and r13 (top, 16,297
# nets), in fF/um. Other corners take the extraction's spread (1.12 slow,
# 0.88 fast, flow/extract.tcl). The placement estimate's single wire value
# is scaled by the ratio of the fitted to the platform's layer values,
# weighted by each level's routed length on each layer. Resistance stays
# nominal, as in extraction.
set wire_fits {
  mar_despreader {
    ratio 1.00
    layers {Metal1 0.119 Metal2 0.167 Metal3 0.179 Metal4 0.183 Metal5 0.136 TopMetal1 0.119}
  }
  mar_bank {
    ratio 1.20
    layers {Metal1 0.136 Metal2 0.193 Metal3 0.218 Metal4 0.202 Metal5 0.229 TopMetal1 0.152 TopMetal2 0.158}
  }
}
set wire_corner_spread {slow 1.12 typ 1.0 fast 0.88}
if {![dict exists $wire_fits $::env(FLOW_DESIGN)]} {
  error "wire_rc.tcl: no wire values for $::env(FLOW_DESIGN)"
}
set wire_fit [dict get $wire_fits $::env(FLOW_DESIGN)]
set wire_corners [sta::scenes]
foreach corner $wire_corners {
  if {![dict exists $wire_corner_spread $corner]} {
    error "wire_rc.tcl: no capacitance spread for corner $corner"
  }
}

# The platform's file is read with each capacitance that it sets replaced
# by the fitted one, for every loaded corner.
proc wire_rc_by_corner {command args} {
  set index [lsearch -exact $args -capacitance]
  if {$index < 0} {
    platform_$command {*}$args
    return
  }
  set layer_index [lsearch -exact $args -layer]
  set layers [dict get $::wire_fit layers]
  foreach corner $::wire_corners {
    set spread [expr {[dict get $::wire_corner_spread $corner] / 1.12}]
    if {$command eq "set_layer_rc" && $layer_index >= 0} {
      set layer [lindex $args $layer_index+1]
      if {![dict exists $layers $layer]} {
        error "wire_rc.tcl: no fitted capacitance for $layer"
      }
      set capacitance [expr {[dict get $layers $layer] * 1e-3 * $spread}]
    } else {
      set capacitance [expr {[lindex $args $index+1] * [dict get $::wire_fit ratio] * $spread}]
    }
    platform_$command -corner $corner {*}[lreplace $args $index+1 $index+1 $capacitance]
  }
}

rename set_layer_rc platform_set_layer_rc
rename set_wire_rc platform_set_wire_rc
proc set_layer_rc {args} { wire_rc_by_corner set_layer_rc {*}$args }
proc set_wire_rc {args} { wire_rc_by_corner set_wire_rc {*}$args }
set failed [catch {source $::env(PLATFORM_DIR)/setRC.tcl} message]
rename set_layer_rc {}
rename set_wire_rc {}
rename platform_set_layer_rc set_layer_rc
rename platform_set_wire_rc set_wire_rc
if {$failed} {
  error "wire_rc.tcl: $message"
}
