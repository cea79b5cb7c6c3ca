# SDC READ
# OpenSTA only warns when a name in the SDC matches nothing, so the read is
# captured and any such warning stops the stage.
proc read_constraints {} {
  utl::teeStringBegin
  set failed [catch {read_sdc $::env(FLOW_SDC)} message]
  set text [utl::teeStringEnd]
  if {$failed} {
    error "reading $::env(FLOW_SDC) failed: $message"
  }
  set misses [regexp -all -inline -line {^.*(not found|matches nothing|no matches).*$} $text]
  if {[llength $misses]} {
    error "$::env(FLOW_SDC) names objects that do not exist:\n[join $misses \n]"
  }
}

# UNCONSTRAINED PATHS
proc check_constraints {} {
  utl::redirectStringBegin
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
  set text [string trim [utl::redirectStringEnd]]
  if {$text ne ""} {
    puts $text
    error "check_setup is not clean"
  }
  puts "check_setup: clean"
}

# SUPPLY CONNECTIONS
proc check_supplies {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        continue
      }
      if {[$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    error "[llength $open] supply pins are unconnected, first [lrange $open 0 9]"
  }
  puts "supply pins: all connected"
}

# MACRO LEGALITY
# Inside the core, on the manufacturing grid, in an orientation that the LEF
# allows and clear of every other macro.
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set faults {}
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    set symmetry [[$inst getMaster] getSymmetryR90]
    if {[$inst getOrient] in {R90 R270 MXR90 MYR90} && !$symmetry} {
      lappend faults "$name is turned, which its LEF does not allow"
    }
    foreach other $macros {
      if {$other eq $inst || [$other getName] < $name} {
        continue
      }
      set second [$other getBBox]
      if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
        lappend faults "$name overlaps [$other getName]"
      }
    }
  }
  if {[llength $faults]} {
    error "illegal macro placement:\n[join $faults \n]"
  }
  puts "macros: [llength $macros] placed legally"
}

# POWER GRID
proc check_grid {} {
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
  check_supplies
}
