# Detailed routing of a repaired database

# Route what has no wires, and free the area around each pin without an access point before routing again
# Detailed routing can stop on an untouched cell's pin without an access point (DRT-1231) when the wires around it
# stay. Routing the nets near that cell again usually clears it, which is much cheaper than routing every net again.
proc route_repaired {block route_args} {
  set dbu [$block getDbUnitsPerMicron]
  set reach_x [expr {2 * $dbu}]
  set reach_y [expr {1 * $dbu}]
  for {set attempt 1} {$attempt <= 3} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$route_args} message]
    set text [utl::teeStringEnd]
    if {!$failed} { return }

    # Find the cells named by the stop
    set stuck {}
    foreach {line name} [regexp -all -inline {DRT-1231\] Pin (\S+)/[^/\s]+ } $text] {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $name]] }
      if {$inst ne "NULL" && $inst ni $stuck} { lappend stuck $inst }
    }
    if {![llength $stuck]} {
      puts "ECO: detailed routing stopped ($message) with no cell to free"
      break
    }

    # Remove the signal wires of every cell near them, clock wires excepted
    set nets {}
    foreach inst $stuck {
      set box [$inst getBBox]
      set x0 [expr {[$box xMin] - $reach_x}]
      set y0 [expr {[$box yMin] - $reach_y}]
      set x1 [expr {[$box xMax] + $reach_x}]
      set y1 [expr {[$box yMax] + $reach_y}]
      foreach near [$block getInsts] {
        set near_box [$near getBBox]
        if {[$near_box xMax] < $x0 || [$near_box xMin] > $x1 || [$near_box yMax] < $y0 || [$near_box yMin] > $y1} continue
        foreach iterm [$near getITerms] {
          set net [$iterm getNet]
          if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
          dict set nets [$net getName] $net
        }
      }
    }
    dict for {name net} $nets {
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    puts "ECO: detailed routing stopped ($message) at [llength $stuck] cells, for example\
      [[lindex $stuck 0] getName]; [dict size $nets] nets near them routed again (attempt $attempt)"
  }

  # Route every signal net again from its guide
  puts "ECO: every signal net is routed again from its guide"
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
  }
  detailed_route {*}$route_args
}
