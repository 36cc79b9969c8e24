# pimc floorplan and scan check

set target_utilization 54.0
set utilization_tolerance 1.5
set target_aspect 2.2
set aspect_tolerance 0.02
set chain_count 8

set failures 0
proc report_item {name passed detail} {
  global failures
  puts [format "%-4s %-34s %s" [expr {$passed ? "ok" : "FAIL"}] $name $detail]
  if {!$passed} { incr failures }
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Check the flow's settings
puts "Settings"
set setting [expr {100.0 * $::env(PIMC_UTILIZATION)}]
report_item "utilization setting" [expr {abs($setting - $target_utilization) <= $utilization_tolerance}] \
  [format "%.1f%%, target %.1f%%" $setting $target_utilization]
set setting $::env(PIMC_ASPECT_RATIO)
report_item "aspect setting" [expr {abs($setting / $target_aspect - 1) <= $aspect_tolerance}] "$setting, target $target_aspect"
report_item "signal layers" [expr {$::env(MAX_ROUTING_LAYER) eq "M7" && $::env(MIN_ROUTING_LAYER) in {M1 M2}}] \
  "$::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
report_item "macro keep-out setting" [expr {$::env(MACRO_ROWS_HALO_X) > 0 && $::env(MACRO_ROWS_HALO_Y) > 0}] \
  "$::env(MACRO_ROWS_HALO_X) x $::env(MACRO_ROWS_HALO_Y) um"

# Measure the starting utilization on the floorplan, where global placement begins
puts "Floorplan"
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $::env(PIMC_FLOORPLAN_DATABASE)
set floorplan_block [[$floorplan getChip] getBlock]
set used 0.0
foreach inst [$floorplan_block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} continue
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set core [$floorplan_block getCoreArea]
set utilization [expr {100.0 * $used / (double([$core dx]) * [$core dy])}]
report_item "starting utilization" [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
  [format "%.2f%% of the core, target %.1f%% within %.1f points" $utilization $target_utilization $utilization_tolerance]

# Load the placed database
read_db $::env(PIMC_DATABASE)
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set aspect [expr {double([$core dx]) / [$core dy]}]
report_item "core aspect, long side west-east" [expr {abs($aspect / $target_aspect - 1) <= $aspect_tolerance}] \
  [format "%.3f (%.1f x %.1f um)" $aspect [microns [$core dx]] [microns [$core dy]]]

# Sort the macros into rows by term
set um [$block getDbUnitsPerMicron]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set flush [expr {round(0.1 * $um)}]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  regexp {g_term\\?\[([0-9]+)\\?\]} $name -> term
  set index 0
  regexp {g_(?:tap|half)\\?\[([0-9]+)\\?\]} $name -> index
  set role [expr {[string match *u_live* $name] ? "live" : [string match *u_master* $name] ? "master" : "dither"}]
  lappend macros [list $inst $role $term $index]
}
report_item "macro count" [expr {[llength $macros] > 0}] "[llength $macros] macros"

# Check rows, edges, orientation and the pins' side of each macro
set live_east 0
set master_west [$core xMax]
set masters_east [$core xMin]
foreach entry $macros {
  lassign $entry inst role term index
  set box [$inst getBBox]
  set orient [$inst getOrient]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
  if {$term == 0} {
    set edge_ok [expr {[$core yMax] - [$box yMax] <= $flush}]
    set pins_east [expr {$orient eq "MY"}]
    set orient_ok [expr {$orient in {R0 MY}}]
  } else {
    set edge_ok [expr {[$box yMin] - [$core yMin] <= $flush}]
    set pins_east [expr {$orient eq "R180"}]
    set orient_ok [expr {$orient in {MX R180}}]
  }
  set want_east [expr {$role eq "dither" || $index % 2 == 0}]
  set passed [expr {$inside && $edge_ok && $orient_ok && $pins_east == $want_east}]
  if {!$passed} {
    report_item "macro placement" 0 "[$inst getName] inside $inside, flush $edge_ok, $orient, pins [expr {$pins_east ? "east" : "west"}]"
  }
  if {[$box xMin] < $centre_x + 5 * $um && [$box xMax] > $centre_x - 5 * $um} {
    report_item "centre channel free" 0 "[$inst getName] lies in the clock trunk channel"
  }
  switch $role {
    live { set live_east [expr {max($live_east, [$box xMax])}] }
    master { set master_west [expr {min($master_west, [$box xMin])}]; set masters_east [expr {max($masters_east, [$box xMax])}] }
  }
}
report_item "macro rows and orientation" 1 "term 0 north, term 1 south, flush, pins facing the pair channels"
report_item "master tables east of live tables" [expr {$master_west > $live_east}] \
  [format "live tables end %.1f um, master tables start %.1f um" [microns $live_east] [microns $master_west]]

# Check the pair channels between facing macros
set channels {}
foreach entry $macros {
  lassign $entry inst role term index
  if {$role eq "dither" || $index % 2} continue
  foreach other $macros {
    lassign $other other_inst other_role other_term other_index
    if {$other_role eq $role && $other_term == $term && $other_index == $index + 1} {
      lappend channels [microns [expr {[[$other_inst getBBox] xMin] - [[$inst getBBox] xMax]}]]
    }
  }
}
report_item "pair channels" [expr {[llength $channels] > 0 && [tcl::mathfunc::min {*}$channels] >= 4.0}] \
  "[llength $channels] channels, [format %.1f [tcl::mathfunc::min {*}$channels]] um at least"

# Check the keep-outs: no row within the halo of a macro
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * [$block getDbUnitsPerMicron])}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * [$block getDbUnitsPerMicron])}]
set intruding 0
foreach entry $macros {
  set box [[lindex $entry 0] getBBox]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < [$box xMax] + $halo_x && [$row_box xMax] > [$box xMin] - $halo_x &&
        [$row_box yMin] < [$box yMax] + $halo_y && [$row_box yMax] > [$box yMin] - $halo_y} {
      incr intruding
    }
  }
}
report_item "macro keep-outs" [expr {$intruding == 0}] "$intruding rows inside a halo"

# Check the pin sides
puts "Pins"
proc port_side {bterm} {
  upvar die die
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  return inside
}
set sides {
  west {tx_* rx_in_*}
  east {rx_out_* framer_idle}
  north {ring_* clk_cfg rst_cfg_n}
  south {clk_dp rst_dp_n test_mode scan_en scan_in* scan_out*}
}
set misplaced {}
set signal_layers_ok 1
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M9"} { set signal_layers_ok 0 }
      }
    }
    continue
  }
  if {[llength [$bterm getBPins]] == 0} {
    lappend misplaced "$name unplaced"
    continue
  }
  foreach box [[lindex [$bterm getBPins] 0] getBoxes] {
    if {[[$box getTechLayer] getRoutingLevel] > 7} { set signal_layers_ok 0 }
  }
  set side [port_side $bterm]
  set expected ""
  dict for {edge patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern [regsub -all {\\} $name {}]]} { set expected $edge }
    }
  }
  if {$side ne $expected} { lappend misplaced "$name on $side, not $expected" }
  if {$expected eq "north" && [[[lindex [$bterm getBPins] 0] getBBox] xMin] < $master_west} {
    lappend misplaced "$name west of the master tables"
  }
}
report_item "pin sides" [expr {[llength $misplaced] == 0}] \
  [expr {[llength $misplaced] ? [join [lrange $misplaced 0 4] ", "] : "west TX and RX in, east RX out and framer, north ring, south clock and test"}]
set centred 1
foreach name {clk_dp rst_dp_n} {
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  if {abs(([$box xMin] + [$box xMax]) / 2 - ([$die xMin] + [$die xMax]) / 2) > 5 * $um} { set centred 0 }
}
report_item "clock and reset at south centre" $centred "within 5 um of the centre"

# Check the layers: signals on M7 at most, supply pins and top straps on M8 and M9
puts "Layers"
set strap_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} { dict set strap_layers [[$wire getTechLayer] getName] 1 }
    }
  }
}
report_item "supply pins on M9, signal pins to M7" $signal_layers_ok "block pins"
report_item "straps on M8 and M9" [expr {[dict exists $strap_layers M8] && [dict exists $strap_layers M9]}] \
  "supply layers [lsort [dict keys $strap_layers]]"

# Check that every flop is a scan flop
puts "Scan"
set plain 0
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master]} { incr plain }
  if {[string match SDFH* $master]} { lappend flops $inst }
}
report_item "scan flops" [expr {$plain == 0 && [llength $flops] > 0}] "[llength $flops] scan flops, $plain plain"

# Name the clock tree that drives a clock pin, tracing back through buffers and inverters
proc clock_tree {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return none }
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} continue
    set inst [$driver getInst]
    set name [$inst getName]
    foreach {pattern tree} {*u_gate_d2* clk_d2 *u_gate_d4* clk_d4 *u_mux_cfg* clk_cfg} {
      if {[string match $pattern $name]} { return $tree }
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} { return [clock_tree $input] }
    }
  }
  return none
}

# Find the scan input reached from a net, through buffers and inverters only
proc next_scan_input {net} {
  set found {}
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
        }
      }
    }
  }
  return $found
}

# Walk each chain from its scan input port
set chained 0
set bad_chains {}
set trees_used {}
for {set index 0} {$index < $chain_count} {incr index} {
  set port [$block findBTerm "scan_in\[$index\]"]
  if {$port eq "NULL"} {
    lappend bad_chains "scan_in\[$index\] missing"
    continue
  }
  set net [$port getNet]
  set order {}
  while {1} {
    set next [next_scan_input $net]
    if {[llength $next] != 1} break
    set flop [lindex $next 0]
    if {$flop in $order} break
    lappend order $flop
    set net [[$flop findITerm QN] getNet]
  }
  set trees {}
  foreach flop $order {
    dict set trees [clock_tree [$flop findITerm CLK]] 1
  }
  set tree [lindex [dict keys $trees] 0]
  set last [lindex $order end]
  set problems {}
  if {[llength $order] == 0} { lappend problems "empty" }
  if {[dict size $trees] != 1} { lappend problems "spans [dict keys $trees]" }
  if {$last ne "" && [string match *.stage1* [$last getName]]} { lappend problems "ends on [$last getName]" }
  if {[llength $problems]} {
    lappend bad_chains "chain $index [join $problems {, }]"
  } else {
    puts [format "     chain %d: %d flops on the %s tree" $index [llength $order] $tree]
    dict incr trees_used $tree
  }
  incr chained [llength $order]
}
report_item "eight chains, one tree each" [expr {[llength $bad_chains] == 0}] \
  [expr {[llength $bad_chains] ? [join $bad_chains "; "] : "trees [dict keys $trees_used]"}]
report_item "every scan flop chained" [expr {$chained == [llength $flops]}] "$chained of [llength $flops]"

if {$failures} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
