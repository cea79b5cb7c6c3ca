# Every driver whose net reaches a load must carry extracted parasitics. An
# output left open (macro outputs, the tree's dummy loads) has no wire.
proc check_annotation {report} {
  report_parasitic_annotation -report_unannotated > $report
  set unannotated 0
  set sections 0
  set section ""
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count section]} {
      incr sections
      continue
    }
    if {$section eq "" || [string trim $line] eq ""} {
      continue
    }
    if {![regexp {^ +(\S+)$} $line -> name]} {
      error "annotation report: unparsed line '$line'"
    }
    # pins listed under a partially annotated driver are its loads
    if {[string match "  *" $line]} {
      incr unannotated
      puts "unannotated load: $name"
      continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      error "annotation report names $name, which is not one pin"
    }
    set db_pin [sta::sta_to_db_pin $pin]
    if {$db_pin ne "NULL" && [$db_pin getNet] ne "NULL" && [llength [[$db_pin getNet] getITerms]] > 1} {
      incr unannotated
      puts "unannotated driver: $name"
    }
  }
  close $file
  if {$sections != 2} {
    error "annotation report $report has $sections of its 2 sections"
  }
  if {$unannotated} {
    error "$unannotated pins without parasitics, see $report"
  }
  puts "annotation: every loaded net carries parasitics"
}

# Extraction in a session of its own, since it drops the router's patches
# from the database that it reads.
proc extracted_timing {db spef_stem report} {
  set ::env(FLOW_EXTRACT_DB) $db
  set ::env(FLOW_SPEF_STEM) $spef_stem
  exec openroad -no_init -no_splash -threads [ord::thread_count] -exit $::env(PROJECT_DIR)/flow/extract.tcl \
    > $spef_stem.extract.log 2>@1
  unset ::env(FLOW_EXTRACT_DB)
  read_spef -corner slow ${spef_stem}_slow.spef
  read_spef -corner fast ${spef_stem}_fast.spef
  check_annotation $report.annotation
  report_stage $report
}
