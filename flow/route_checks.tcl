# GLOBAL ROUTE OVERFLOW
# The router accepts a route whose gcell edges exceed the adjusted capacity where free tracks
# remain, and then writes the congestion report. Such a route stops the stage, so detailed
# routing starts only from zero overflow.
proc check_overflow {report} {
  if {![file exists $report]} {
    puts "global route: no gcell edge over its adjusted capacity"
    return
  }
  set stream [open $report r]
  set edges [regexp -all {violation type} [read $stream]]
  close $stream
  error "global route ends over the adjusted capacity: $edges gcell edges listed in $report"
}
