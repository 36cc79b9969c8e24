# pimc ECO routing

# Read the libraries and the SDC, so that the global router finds the clock nets if the block is routed again
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PIMC_ECO_DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(FASTROUTE_TCL)
source $::env(FLOW_DIR)/reroute.tcl
set ::clock_tree_built 1
read_sdc $::env(PIMC_FUNC_SDC)
set_propagated_clock [all_clocks]

# With PIMC_ECO_ROUTE_ALL = 1 the whole block is routed again (flow/reroute.tcl). Routing only the changed nets of
# the shift-mode stage stopped on DRT-1231 at u_tap_delay.tap_x[31]/D (run defect-fix-3), the pin where every
# partial routing of this block stopped, and the stage then routed the whole block all the same.
set route_all [expr {[info exists ::env(PIMC_ECO_ROUTE_ALL)] && $::env(PIMC_ECO_ROUTE_ALL) eq "1"}]

# Find the cells and nets to route again, which carry a property
# The first pass routes everything of the ECO (pimc_eco). The pass on the routed ECO routes only what its repair
# changed (pimc_fix).
set mark $::env(PIMC_ECO_ROUTE_MARK)
set changed {}
set nets {}
foreach inst [$block getInsts] {
  if {[odb::dbBoolProperty_find $inst $mark] eq "NULL"} continue
  lappend changed $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set nets [$net getName] $net }
  }
}
foreach net [$block getNets] {
  if {[odb::dbBoolProperty_find $net $mark] ne "NULL"} { dict set nets [$net getName] $net }
}
puts "ECO: [llength $changed] cells and [dict size $nets] nets marked $mark"

remove_fillers
if {$route_all} {
  route_block $block $::env(REPORTS_DIR)/eco_route_drc.rpt
} elseif {[dict size $nets]} {
  # Route again the nets of the ECO's neighbours too: 1 um to either side, and the rows above and below
  # Routing only the changed nets stopped on an untouched neighbour's pin without an access point (DRT-1231).
  set reach_x [expr {1 * $dbu}]
  set reach_y [expr {int(0.3 * $dbu)}]
  set tile [expr {20 * $dbu}]
  set bins {}
  foreach inst $changed {
    set box [$inst getBBox]
    for {set tx [expr {([$box xMin] - $reach_x) / $tile}]} {$tx <= ([$box xMax] + $reach_x) / $tile} {incr tx} {
      for {set ty [expr {([$box yMin] - $reach_y) / $tile}]} {$ty <= ([$box yMax] + $reach_y) / $tile} {incr ty} {
        dict lappend bins "$tx $ty" [list [expr {[$box xMin] - $reach_x}] [expr {[$box yMin] - $reach_y}] \
          [expr {[$box xMax] + $reach_x}] [expr {[$box yMax] + $reach_y}]]
      }
    }
  }
  set touched 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || $inst in $changed} continue
    set box [$inst getBBox]
    set key "[expr {([$box xMin] + [$box xMax]) / 2 / $tile}] [expr {([$box yMin] + [$box yMax]) / 2 / $tile}]"
    if {![dict exists $bins $key]} continue
    set near 0
    foreach window [dict get $bins $key] {
      lassign $window x0 y0 x1 y1
      if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} { set near 1; break }
    }
    if {!$near} continue
    incr touched
    # A neighbour keeps its clock wires, so that the trees stay as routed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      dict set nets [$net getName] $net
    }
  }
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  puts "ECO: [dict size $nets] nets of the ECO and of $touched neighbours routed again"

  # Route globally every net without wires, and leave the routed nets as they are
  # An incremental global route on a database read from disk gave the ECO's nets no guides, so detailed routing
  # left all of them open (run release-1.1-first). A plain global route takes up exactly the unwired nets.
  global_route
  set open 0
  dict for {name net} $nets {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0} { incr open }
  }
  puts "ECO: global route done, $open of the nets routed again have no guide in the database"

  route_repaired $block $::env(REPORTS_DIR)/eco_route_drc.rpt
} else {
  puts "ECO: nothing to route again"
}

# Stop if a net of the ECO is still without wires
set unrouted {}
dict for {name net} $nets {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} { lappend unrouted $name }
}
if {[llength $unrouted]} {
  error "ECO: [llength $unrouted] nets left without wires, for example [lrange $unrouted 0 4]"
}
puts "ECO: every net routed again has wires"

# Fill and supplies as the flow leaves them
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# List the cells that the ECO added and removed, and its new clock sinks
set added {}
foreach inst [$block getInsts] {
  if {[odb::dbBoolProperty_find $inst pimc_eco] ne "NULL"} { lappend added $inst }
}
set list_file [open $::env(RESULTS_DIR)/eco_cells.txt w]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $added] {
  puts $list_file "added [$inst getName] [[$inst getMaster] getName]"
}
set removed_file [open $::env(RESULTS_DIR)/eco_removed.txt]
foreach name [split [string trim [read $removed_file]] \n] {
  if {$name ne ""} { puts $list_file "removed $name" }
}
close $removed_file
foreach inst $added {
  if {![[$inst getMaster] isSequential]} continue
  set clock [[$inst findITerm CLK] getNet]
  puts $list_file "clock_sink [$inst getName]/CLK [$clock getName]"
}
close $list_file

write_db $::env(PIMC_ECO_OUTPUT)

# Extract the routed first pass for the pass on it
if {[info exists ::env(PIMC_ECO_SPEF_OUTPUT)] && $::env(PIMC_ECO_SPEF_OUTPUT) ne ""} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(PIMC_ECO_SPEF_OUTPUT)
}
