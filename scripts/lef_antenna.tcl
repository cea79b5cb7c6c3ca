# ANTENNA FIGURES
# write_abstract_lef leaves the partition's pins without antenna figures, so
# the top's checker finds no gate behind a partition input. Gate and
# diffusion areas are stated on the highest layer of the pin and of its wire
# inside the partition, because the top's wire reaches them only once that
# layer is made.

set abstract $::env(FLOW_VIEWS)/$::env(FLOW_DESIGN).lef
if {[info exists ::env(FLOW_ABSTRACT_LEF)]} {
  set abstract $::env(FLOW_ABSTRACT_LEF)
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# CELL FIGURES
# Read from the kit's LEFs and the hardened blocks' abstracts, the largest
# value a pin states on any layer.
set kit_lefs [list $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef]
foreach macro $::env(FLOW_MACROS) {
  lappend kit_lefs $::env(FLOW_SRAM)/lef/$macro.lef
}
foreach view $::env(FLOW_BLOCKS) {
  lappend kit_lefs $::env(FLOW_VIEWS)/$view.lef
}
set gate_area [dict create]
set diff_area [dict create]
foreach path $kit_lefs {
  set file [open $path]
  set cell ""
  set pin ""
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> cell]} {
      set pin ""
    } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
    } elseif {[regexp {^\s*ANTENNA(GATE|DIFF)AREA\s+([0-9.eE+-]+)} $line -> kind value]} {
      set key $cell/$pin
      set table [expr {$kind eq "GATE" ? "gate_area" : "diff_area"}]
      if {![dict exists [set $table] $key] || [dict get [set $table] $key] < $value} {
        dict set $table $key $value
      }
    }
  }
  close $file
}
if {![dict size $gate_area] || ![dict size $diff_area]} {
  error "no antenna figures found in $kit_lefs"
}

# PIN FIGURES
set figures [dict create]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  if {$net eq "NULL"} {
    error "pin [$bterm getName] has no net"
  }
  set top_layer ""
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {$top_layer eq "" || [$layer getRoutingLevel] > [$top_layer getRoutingLevel]} {
        set top_layer $layer
      }
    }
  }

  set pin_layer $top_layer

  set gate 0.0
  set diff 0.0
  foreach iterm [$net getITerms] {
    set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
    set known 0
    if {[$iterm isInputSignal] && [dict exists $gate_area $key]} {
      set gate [expr {$gate + [dict get $gate_area $key]}]
      set known 1
    }
    if {[dict exists $diff_area $key]} {
      set diff [expr {$diff + [dict get $diff_area $key]}]
      set known 1
    }
    if {!$known} {
      error "pin [$bterm getName] reaches $key, which has no antenna figure in the kit's LEF"
    }
  }
  if {[$bterm getIoType] eq "INPUT" && $gate == 0.0} {
    error "input [$bterm getName] reaches no gate"
  }
  if {[$bterm getIoType] eq "OUTPUT" && $diff == 0.0} {
    error "output [$bterm getName] has no driver"
  }

  # Wire and via metal by layer, cuts by cut layer. Overlaps at the joints
  # are counted twice, which errs on the large side.
  array unset metal
  array unset cut
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "pin [$bterm getName] has no routed wire"
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![$shape isVia]} {
        set boxes [list [list [$shape getTechLayer] [$shape getDX] [$shape getDY]]]
      } else {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set boxes {}
        foreach box [$via getBoxes] {
          lappend boxes [list [$box getTechLayer] [$box getDX] [$box getDY]]
        }
      }
      foreach entry $boxes {
        lassign $entry layer width height
        set area [expr {$width * $height / $dbu / $dbu}]
        set name [$layer getName]
        if {[$layer getType] eq "CUT"} {
          set cut($name) [expr {[info exists cut($name)] ? $cut($name) + $area : $area}]
        } else {
          set metal($name) [expr {[info exists metal($name)] ? $metal($name) + $area : $area}]
          if {[$layer getRoutingLevel] > [$top_layer getRoutingLevel]} {
            set top_layer $layer
          }
        }
      }
    }
  }

  set lines {}
  foreach layer [lsort [array names metal]] {
    lappend lines [format "    ANTENNAPARTIALMETALAREA %.4f LAYER %s ;" $metal($layer) $layer]
  }
  foreach layer [lsort [array names cut]] {
    lappend lines [format "    ANTENNAPARTIALCUTAREA %.4f LAYER %s ;" $cut($layer) $layer]
  }
  # The top's checker credits a pin's diffusion at the pin's own layer,
  # whatever layer is named. Where the driver is reached only above the pin,
  # the top's lower wires are unprotected until that layer is made, so the
  # diffusion is left out and the top places its own diode.
  if {$diff > 0.0 && $top_layer eq $pin_layer} {
    lappend lines [format "    ANTENNADIFFAREA %.4f LAYER %s ;" $diff [$top_layer getName]]
  }
  if {$gate > 0.0} {
    lappend lines "    ANTENNAMODEL OXIDE1 ;"
    lappend lines [format "      ANTENNAGATEAREA %.4f LAYER %s ;" $gate [$top_layer getName]]
  }
  dict set figures [$bterm getName] $lines
}

# ABSTRACT REWRITTEN
# The figures go ahead of each pin's first PORT. Every signal pin of the
# partition must be met exactly once.
set file [open $abstract]
set text [split [read $file] \n]
close $file
set output {}
set pin ""
set done [dict create]
foreach line $text {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
  } elseif {[regexp {^\s*ANTENNA} $line]} {
    error "$abstract already has antenna figures (pin $pin)"
  } elseif {[regexp {^\s*PORT} $line] && [dict exists $figures $pin] && ![dict exists $done $pin]} {
    lappend output {*}[dict get $figures $pin]
    dict set done $pin 1
  }
  lappend output $line
}
if {[dict size $done] != [dict size $figures]} {
  set missing {}
  foreach name [dict keys $figures] {
    if {![dict exists $done $name]} {
      lappend missing $name
    }
  }
  error "$abstract lacks [llength $missing] signal pins of the partition, first [lrange $missing 0 4]"
}
set file [open $abstract.tmp w]
puts -nonewline $file [join $output \n]
close $file
file rename -force $abstract.tmp $abstract

set inputs 0
set outputs 0
set unprotected 0
dict for {name lines} $figures {
  if {[string match *ANTENNAGATEAREA* [join $lines]]} {
    incr inputs
  } else {
    incr outputs
  }
  if {![string match *ANTENNADIFFAREA* [join $lines]]} {
    incr unprotected
  }
}
puts "abstract antenna figures: [dict size $figures] pins, $inputs with gate area, $outputs outputs, $unprotected without diffusion"

