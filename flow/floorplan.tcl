# pimc floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)

proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

# Size the outline while the block has no rows yet
if {[llength [$block getRows]] == 0} {
  set db [ord::get_db]
  foreach lib [$db getLibs] {
    if {[set found [$lib findSite $::env(PLACE_SITE)]] ne "NULL"} { set site $found }
  }
  set site_width [expr {double([$site getWidth]) / $dbu}]
  set row_height [expr {double([$site getHeight]) / $dbu}]

  # Sum cells and macros, and the area after scan replacement
  set cell_area 0.0
  set scan_area 0.0
  set macro_area 0.0
  set macro_count 0
  set flop_count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [master_area $master]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      incr macro_count
      continue
    }
    set cell_area [expr {$cell_area + $area}]
    set twin [regsub {^DFFHQN(x[0-9]+)_} [$master getName] {SDFH\1_}]
    if {$twin ne [$master getName] && [set twin_master [$db findMaster $twin]] ne "NULL"} {
      set area [master_area $twin_master]
      incr flop_count
    }
    set scan_area [expr {$scan_area + $area}]
  }
  set estimate [expr {$cell_area * (1.0 + $::env(PIMC_SCAN_AREA))}]
  puts [format "Floorplan: %d cells of %.0f um2, %d macros of %.0f um2" \
    [expr {[llength [$block getInsts]] - $macro_count}] $cell_area $macro_count $macro_area]
  puts [format "Floorplan: scan estimate %.0f um2 (+%.0f%%), scan replaced %.0f um2 for %d flops" \
    $estimate [expr {100 * $::env(PIMC_SCAN_AREA)}] $scan_area $flop_count]

  # Keep the core of releases 1.0 and 1.1, so that the block stays a drop-in for its integration
  # The core was solved at RTL freeze for 54% starting utilization at 2.2:1 (doc/spec.rst) and is fixed since, so a
  # smaller netlist starts a little below 54%.
  set width 262.548
  set height 119.340
  set tap_area [master_area [$db findMaster $::env(TAP_CELL_NAME)]]
  set macro_height 42.0
  set rows [expr {$height / $row_height}]
  set macro_rows [expr {2 * ($macro_height + $halo_y) / $row_height}]
  set taps [expr {$rows * ($width / 50.0 + 2) + 1.5 * $macro_rows * $macro_count / 2}]
  set margin [expr {$row_height * round($::env(PIMC_CORE_MARGIN) / $row_height)}]
  set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
  set ::env(DIE_AREA) [format "0 0 %.3f %.3f" [expr {2 * $margin + $width}] [expr {2 * $margin + $height}]]
  puts [format "Floorplan: core %.3f x %.3f um for %.1f%% with %.0f taps, die %s" \
    $width $height [expr {100 * ($scan_area + $macro_area + $taps * $tap_area) / ($width * $height)}] $taps $::env(DIE_AREA)]
  return
}

# Place the clock gates and the clock mux side by side at the die centre, once the taps are in
# They go in the free stretch of the centre row nearest the centre, since tapcell takes no notice of fixed cells.
set taps_placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(TAP_CELL_NAME)} {
    set taps_placed 1
    break
  }
}
if {$taps_placed} {
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match u_clock_gen.u_gate_*.u_icg [$inst getName]]} { lappend gates $inst }
  }
  set gates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates]
  set clock_cells [concat $gates [list [$block findInst u_clock_gen.u_mux_cfg.u_inv] [$block findInst u_clock_gen.u_mux_cfg.u_ao]]]
  puts "Floorplan: [llength $gates] clock gates and the clock mux at the centre"

  # Upsize the clock gates, since the resizer leaves ICG cells alone
  # Each gate drives the root of a tree that spans half the die.
  set gate_master [[ord::get_db] findMaster $::env(PIMC_CLOCK_GATE_CELL)]
  foreach inst $gates {
    $inst swapMaster $gate_master
  }

  set width 0
  foreach inst $clock_cells {
    set width [expr {$width + [[$inst getMaster] getWidth]}]
  }
  set rows [$block getRows]
  set core [$block getCoreArea]
  set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
  set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
  set best ""
  foreach row $rows {
    set box [$row getBBox]
    if {[$box yMin] > $centre_y || [$box yMax] <= $centre_y} continue
    set site_width [[$row getSite] getWidth]
    set taken {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} continue
      set other [$inst getBBox]
      if {[$other yMin] < [$box yMax] && [$other yMax] > [$box yMin]} { lappend taken [list [$other xMin] [$other xMax]] }
    }
    set start [$box xMin]
    foreach span [concat [lsort -integer -index 0 $taken] [list [list [$box xMax] [$box xMax]]]] {
      lassign $span lower upper
      if {$lower - $start >= $width} {
        set x [expr {max($start, min($lower - $width, $centre_x - $width / 2))}]
        set x [expr {[$box xMin] + $site_width * (($x - [$box xMin] + $site_width - 1) / $site_width)}]
        if {$x + $width <= $lower && ($best eq "" || abs($x + $width / 2 - $centre_x) < $best_distance)} {
          set best [list $x [$box yMin] [$row getOrient]]
          set best_distance [expr {abs($x + $width / 2 - $centre_x)}]
        }
      }
      set start [expr {max($start, $upper)}]
    }
  }
  lassign $best x y orient
  foreach inst $clock_cells {
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr x [[$inst getMaster] getWidth]
  }
  puts [format "Floorplan: %d clock cells placed at %.3f %.3f um" [llength $clock_cells] \
    [expr {double([lindex $best 0]) / $dbu}] [expr {double($y) / $dbu}]]
  return
}

# Core geometry
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]
set core_height [expr {$core_uy - $core_ly}]
set centre_x [expr {($core_lx + $core_ux) / 2}]

# Find the macros by master and role
set live {}
set master_tables {}
set dither {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  if {![regexp {g_term\\?\[([0-9]+)\\?\]} $name -> term]} {
    error "Floorplan: macro $name has no term index"
  }
  if {[string match *u_live* $name] && [regexp {g_tap\\?\[([0-9]+)\\?\]} $name -> tap]} {
    dict set live $term $tap $inst
  } elseif {[string match *u_master* $name] && [regexp {g_tap\\?\[([0-9]+)\\?\]} $name -> tap]} {
    dict set master_tables $term $tap $inst
  } elseif {[string match *u_dither* $name] && [regexp {g_half\\?\[([0-9]+)\\?\]} $name -> half]} {
    dict set dither $term $half $inst
  } else {
    error "Floorplan: macro $name is neither a live table, a master table nor a dither store"
  }
}
set taps [dict size [dict get $live 0]]
set tables_master [[dict get $live 0 0] getMaster]
set table_width [expr {double([$tables_master getWidth]) / $dbu}]
set table_height [expr {double([$tables_master getHeight]) / $dbu}]
set band_height [expr {$core_height - 2 * ($table_height + $halo_y)}]

# Sum the area of a unit, its flops and the logic in their fan-in cones
# Synthesis renames the logic between flops, so a unit is found from its flops' names and the timing graph.
proc unit_area {pattern} {
  set flops [get_cells $pattern]
  set area 0.0
  foreach cell [get_fanin -to [get_pins -of_objects $flops -filter "direction == input"] -flat -only_cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL" || [regexp {^(DFF|SDF|ICG|fakeram)} [get_property $cell ref_name]]} continue
    set area [expr {$area + [master_area [$inst getMaster]]}]
  }
  foreach cell $flops {
    set area [expr {$area + [master_area [[sta::sta_to_db_inst $cell] getMaster]]}]
  }
  return $area
}
set density $::env(PIMC_MAC_DENSITY)
set channel $::env(PIMC_MACRO_CHANNEL)
set pair_width [expr {2 * $table_width + $channel}]

# Size the gap after each live pair from its two MACs
# The MACs fill the band under their pair first and spill into the gap beside it, which spans the core height.
set pairs [expr {($taps + 1) / 2}]
set gaps {}
for {set pair 0} {$pair < $pairs} {incr pair} {
  set mac_area 0.0
  foreach tap [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
    if {$tap < $taps} { set mac_area [expr {$mac_area + [unit_area "u_fir.g_mac?$tap?.*"]}] }
  }
  set spill [expr {$mac_area / $density - $pair_width * $band_height}]
  set gap [expr {max($::env(PIMC_MIN_GAP), $spill / $core_height)}]
  lappend gaps $gap
  puts [format "Floorplan: MACs of live pair %d have %.0f um2, gap %.1f um" $pair $mac_area $gap]
}

# Size the west and east columns from their units
set west_area [expr {[unit_area u_tx_capture.*] + [unit_area u_basis.*] + [unit_area u_mixer.*] + [unit_area u_tap_delay.*]}]
set west_width [expr {$west_area / $density / $core_height}]
set east_area [expr {[unit_area u_meter_fe.*] + [unit_area u_meter_be.*] + [unit_area u_ring.*]}]
set east_width [expr {$east_area / $density / $core_height}]

# Place one macro on a row, mirrored for the north row
# North macros keep R0, so rd_out lies on the band side, and south macros are flipped in X for the same reason. A macro whose pins face east is also mirrored in Y.
# place_macro rounds the origin to the pin tracks, so a north macro is asked for one track lower to stay inside the core.
proc place_table {inst x term pins_east} {
  upvar core_ly core_ly core_uy core_uy
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
  if {$term == 0} {
    set y [expr {$core_uy - $height - 0.048}]
    set orient [expr {$pins_east ? "MY" : "R0"}]
  } else {
    set y $core_ly
    set orient [expr {$pins_east ? "R180" : "MX"}]
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

# Place one pair, the even tap facing east across the channel and the odd tap facing west
proc place_pair {tables pair x} {
  upvar table_width table_width channel channel core_ly core_ly core_uy core_uy
  foreach term {0 1} {
    place_table [dict get $tables $term [expr {2 * $pair}]] $x $term 1
    if {[dict exists $tables $term [expr {2 * $pair + 1}]]} {
      place_table [dict get $tables $term [expr {2 * $pair + 1}]] [expr {$x + $table_width + $channel}] $term 0
    }
  }
}

# Place the live pairs west of the centre channel
# The gap after the last live pair is centred on the die, so the clock trunk runs up it between the live and the master tables.
set x [expr {$centre_x - [lindex $gaps end] / 2}]
for {set pair [expr {$pairs - 1}]} {$pair >= 0} {incr pair -1} {
  set x [expr {$x - $pair_width}]
  place_pair $live $pair $x
  if {$pair > 0} { set x [expr {$x - [lindex $gaps [expr {$pair - 1}]]}] }
}
set west_space [expr {$x - $core_lx}]

# Place the master pairs and the dither stores east of the centre channel
# Each dither store faces east into the east column, back to back with the last master table.
set x [expr {$centre_x + [lindex $gaps end] / 2}]
for {set pair 0} {$pair < $pairs} {incr pair} {
  place_pair $master_tables $pair $x
  set x [expr {$x + $pair_width}]
}
set dither_width [expr {double([[[dict get $dither 0 0] getMaster] getWidth]) / $dbu}]
for {set half 0} {$half < [dict size [dict get $dither 0]]} {incr half} {
  foreach term {0 1} {
    place_table [dict get $dither $term $half] $x $term 1
  }
  set x [expr {$x + $dither_width}]
}
set east_space [expr {$core_ux - $x}]
puts [format "Floorplan: west column %.1f um for %.0f um2 (%.1f um at %.2f), east column %.1f um for %.0f um2 (%.1f um)" \
  $west_space $west_area $west_width $density $east_space $east_area $east_width]
if {$west_space < $::env(PIMC_MIN_GAP) || $east_space < $::env(PIMC_MIN_GAP)} {
  error "Floorplan: the macro rows leave no room for the west or east column"
}

# Place the pins against the placed macros
source $::env(FLOW_DIR)/pins.tcl
