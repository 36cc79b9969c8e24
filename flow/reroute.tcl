# Detailed routing of a repaired database

# Read the last violation count that detailed routing printed
proc route_violations {text} {
  set counts [regexp -all -inline {Number of violations = (\d+)} $text]
  if {![llength $counts]} { error "ECO: no violation count in the detailed routing output" }
  return [lindex $counts end]
}

# Route every signal net again from an unrouted block, as the route stage does, and fail unless the result is clean
# The session must hold the libraries and the SDC, so that the global router finds the clock nets and keeps them on
# the clock layers. Routing only the repaired nets stopped on untouched pins (DRT-1231), and routing every net from
# the old guides stalled at 434 violations around the repaired cells (run defect-fix-2); with pin access, a full
# global route and detailed routing on a block without wires, both repair passes of run defect-fix-3 routed clean.
# Which of these steps makes the difference is not known: the preferred access points of all 317,520 signal pins
# came out the same with and without the wires (run pa-compare).
proc route_block {block drc_report} {
  set wired 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr wired
  }
  puts "ECO: wires of $wired signal nets removed; every signal net is routed again"
  source $::env(FASTROUTE_TCL)
  pin_access
  global_route -congestion_iterations 30 -verbose
  # At most 64 iterations, the route stage's limit
  set route_args [list -output_drc $drc_report -droute_end_iter 64 -verbose 1]
  utl::teeStringBegin
  set failed [catch {detailed_route {*}$route_args} message]
  set text [utl::teeStringEnd]
  if {$failed} { error "ECO: detailed routing stopped ($message)" }
  set violations [route_violations $text]
  if {$violations > 0} { error "ECO: detailed routing ended with $violations violations" }
  puts "ECO: detailed routing ended with no violations"
}

# Route what has no wires, and route the whole block again if that stops
# Routing only the repaired nets can stop on an untouched cell's pin without an access point (DRT-1231).
proc route_repaired {block drc_report} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $drc_report -verbose 1} message]
  set text [utl::teeStringEnd]
  if {$failed} {
    puts "ECO: detailed routing stopped ($message)"
    route_block $block $drc_report
    return
  }
  set violations [route_violations $text]
  if {$violations > 0} { error "ECO: detailed routing ended with $violations violations" }
  puts "ECO: detailed routing ended with no violations"
}
