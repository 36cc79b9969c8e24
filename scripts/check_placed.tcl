# pimc placed design checks

set failures 0
proc report_item {name passed detail} {
  global failures
  puts [format "%-4s %-28s %s" [expr {$passed ? "ok" : "FAIL"}] $name $detail]
  if {!$passed} { incr failures }
}

# Load the placed database and the mode's constraints
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PIMC_DATABASE)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
set mode [expr {[info exists ::env(PIMC_MODE)] ? $::env(PIMC_MODE) : "func"}]
puts "Checking $::env(PIMC_DATABASE) in $mode mode"
read_sdc $::env(PROJECT_DIR)/constraints/$mode.sdc

# Every endpoint constrained, no missing delays, clocks or loops
set constrained [check_setup -verbose -unconstrained_endpoints]
report_item "endpoints constrained" $constrained [expr {$constrained ? "none unconstrained" : "see above"}]
set clean [check_setup -verbose]
report_item "check_setup" $clean [expr {$clean ? "clean" : "see above"}]

# Macros placed, fixed, inside the core, on the grid and apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach inst $macros {
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  lassign [$inst getOrigin] x y
  set on_grid [expr {$x % $grid == 0 && $y % $grid == 0}]
  set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED FIXED}}]
  set apart 1
  foreach other $macros {
    if {$other eq $inst} continue
    set ob [$other getBBox]
    if {[$ob xMin] < [$box xMax] && [$ob xMax] > [$box xMin] && [$ob yMin] < [$box yMax] && [$ob yMax] > [$box yMin]} { set apart 0 }
  }
  if {!($inside && $on_grid && $fixed && $apart)} {
    report_item "macro legal" 0 "[$inst getName] inside $inside, on grid $on_grid, fixed $fixed, apart $apart"
  }
}
report_item "macros legal" 1 "[llength $macros] macros checked"

# Every supply pin on its supply net
# Buffers that the placer inserts join the supplies only at the next global_connect, so it is run here first.
global_connect
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr floating
      if {$floating <= 10} { puts "  [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net" }
    }
  }
}
report_item "supply pins connected" [expr {$floating == 0}] "$floating unconnected"
# Cells are not yet on their rows after global placement, so the grid is checked with the fixed instances only.
foreach net {VDD VSS} {
  set passed [expr {![catch {check_power_grid -net $net -floorplanning} message]}]
  report_item "power grid $net" $passed [expr {$passed ? "connected" : $message}]
}

if {$failures} {
  puts "check_placed: $failures failed"
  exit 1
}
puts "check_placed: all passed"
