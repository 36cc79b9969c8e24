# Detailed routing of a repaired database

# Read the last violation count that detailed routing printed
proc route_violations {text} {
  set counts [regexp -all -inline {Number of violations = (\d+)} $text]
  if {![llength $counts]} { error "ECO: no violation count in the detailed routing output" }
  return [lindex $counts end]
}

# Route what has no wires, then every signal net if that stops, and fail unless the result is clean
# Routing only the repaired nets can stop on an untouched cell's pin without an access point (DRT-1231). Freeing
# the nets around that cell and routing again stopped on other pins and then ended with 878 violations (run
# defect-fix), so a stop goes straight to routing every signal net from its guide.
proc route_repaired {block route_args} {
  utl::teeStringBegin
  set failed [catch {detailed_route {*}$route_args} message]
  set text [utl::teeStringEnd]
  if {$failed} {
    puts "ECO: detailed routing stopped ($message); every signal net is routed again from its guide"
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
      odb::dbWire_destroy [$net getWire]
    }
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$route_args} message]
    set text [utl::teeStringEnd]
    if {$failed} { error "ECO: detailed routing of every net stopped ($message)" }
  }
  set violations [route_violations $text]
  if {$violations > 0} { error "ECO: detailed routing ended with $violations violations" }
  puts "ECO: detailed routing ended with no violations"
}
