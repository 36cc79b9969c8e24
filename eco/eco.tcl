# pimc release 1.1 ECO

source [file join [file dirname [file normalize [info script]]] eco_load.tcl]
set patch_file $::env(PIMC_ECO_PATCH)
set setup_margin $::env(PIMC_ECO_SETUP_MARGIN)
set hold_margin $::env(PIMC_ECO_HOLD_MARGIN)
eco_report before

# Read the patch
set cells {}
set clocks {}
set groups {}
set rewires {}
set removals {}
set input [open $patch_file]
while {[gets $input line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} continue
  set fields [lrange $line 1 end]
  switch -- [lindex $line 0] {
    clock_group { dict set groups [lindex $fields 0] [lindex $fields 1] }
    cell        { lappend cells $fields }
    clock       { lappend clocks $fields }
    rewire      { lappend rewires $fields }
    remove      { lappend removals [lindex $fields 0] }
    default     { error "ECO: unknown patch line: $line" }
  }
}
close $input
puts "ECO: patch $patch_file: [llength $cells] cells, [llength $rewires] pins rewired,\
  [llength $removals] registers removed"

# Find a cell by its netlist name
# The database keeps the brackets of a flattened name escaped.
proc find_cell {name} {
  return [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
}

# Find the net of a patch reference: a new cell's output, a start signal, a port or a constant
# A start signal is found by its driver's name, since repair keeps names, or else on the pin of one of its loads,
# where repair has buffered or replaced the driver.
set tie_index 0
proc resolve {reference} {
  global block db tie_index
  lassign $reference kind first second loads
  switch -- $kind {
    new {
      lassign [split $first /] name pin
      set iterm [[find_cell $name] findITerm $pin]
      if {[$iterm getNet] eq "NULL"} {
        set net [odb::dbNet_create $block eco_net_[regsub -all {[^A-Za-z0-9_]} $name _]_$pin]
        $iterm connect $net
        mark_eco $net
      }
      return [$iterm getNet]
    }
    start {
      set inst [find_cell $first]
      if {$inst ne "NULL" && [set iterm [$inst findITerm $second]] ne "NULL" && [$iterm getNet] ne "NULL"} {
        return [$iterm getNet]
      }
      foreach load $loads {
        lassign [split $load /] name pin
        set inst [find_cell $name]
        if {$inst eq "NULL"} continue
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
          puts "ECO: $first/$second not in the layout, taken from its load $load"
          return [$iterm getNet]
        }
      }
      error "ECO: start signal $first/$second has neither its driver nor a load in the layout"
    }
    port {
      set bterm [$block findBTerm $first]
      if {$bterm eq "NULL"} { error "ECO: no port $first" }
      return [$bterm getNet]
    }
    constant {
      set master [$db findMaster [expr {$first ? "TIEHI" : "TIELO"}]x1_ASAP7_75t_$::env(PRIMARY_VT_TAG)]
      set tie [odb::dbInst_create $block $master eco_tie_$tie_index]
      set net [odb::dbNet_create $block eco_tie_${tie_index}_net]
      incr tie_index
      mark_eco $tie
      mark_eco $net
      foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal]} { $iterm connect $net }
      }
      return $net
    }
  }
  error "ECO: bad reference $reference"
}

# Create the new cells, each flop as its scan twin
# The flow swaps every DFFHQN for the SDFH of the same drive, which also drives QN only.
foreach entry $cells {
  lassign $entry name master_name connections
  set master_name [regsub {^DFFHQN(x[0-9]+)_} $master_name {SDFH\1_}]
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { error "ECO: no master $master_name" }
  if {[find_cell $name] ne "NULL"} { error "ECO: $name is in the layout already" }
  set inst [odb::dbInst_create $block $master [string map {[ \\[ ] \\]} $name]]
  mark_eco $inst
}

# Resolve every reference before any start pin is moved
set inputs {}
foreach entry $cells {
  lassign $entry name master_name connections
  foreach connection $connections {
    lassign $connection pin reference
    lappend inputs [list $name $pin [resolve $reference]]
  }
}
set rewired {}
foreach entry $rewires {
  lassign $entry name pin reference
  lappend rewired [list $name $pin [resolve $reference]]
}
foreach entry $inputs {
  lassign $entry name pin net
  [[find_cell $name] findITerm $pin] connect $net
}

# Move the changed start pins to their new cones
set orphans {}
foreach entry $rewired {
  lassign $entry name pin net
  set inst [find_cell $name]
  if {$inst eq "NULL"} { error "ECO: rewired cell $name is not in the layout" }
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} { lappend orphans [[$iterm getNet] getName] }
  $iterm disconnect
  $iterm connect $net
  mark_eco $net
}
puts "ECO: [llength $rewired] start pins moved to new cones"

# Find the pin that a scan flop's output feeds on its chain, through the chain's buffers and inverters
# The scan_out buffers end the search, so that a flop put in after the last one drives scan_out through its buffer.
proc chain_successor {inst} {
  set pending [list [[$inst findITerm QN] getNet]]
  set found {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI" || [string match scan_out_buffer_* [$load getName]]} {
        lappend found $iterm
      } elseif {[regexp {^(BUF|INV|HB)} [[$load getMaster] getName]]} {
        foreach output [$load getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
        }
      }
    }
  }
  if {[llength $found] != 1} { error "ECO: [$inst getName] feeds [llength $found] scan inputs, one expected" }
  return [lindex $found 0]
}

# Remove the start registers that the patch drops, closing their chains
foreach name $removals {
  set inst [find_cell $name]
  if {$inst eq "NULL"} { error "ECO: removed register $name is not in the layout" }
  set successor [chain_successor $inst]
  set chain_net [[$inst findITerm SI] getNet]
  $successor disconnect
  $successor connect $chain_net
  mark_eco $chain_net
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend orphans [[$iterm getNet] getName] }
  }
  odb::dbInst_destroy $inst
  puts "ECO: register $name removed"
}

# Remove the logic left without loads
set removed_cells {}
set removed_sites {}
while {[llength $orphans]} {
  set net [$block findNet [lindex $orphans 0]]
  set orphans [lrange $orphans 1 end]
  if {$net eq "NULL"} continue
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr loads } else { lappend drivers [$iterm getInst] }
  }
  if {$loads || [llength [$net getBTerms]]} { mark_eco $net; continue }
  foreach inst $drivers {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]} continue
    set used 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} { set used 1 }
    }
    if {$used} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"
          && [[$iterm getNet] getSigType] ni {POWER GROUND}} { lappend orphans [[$iterm getNet] getName] }
    }
    lappend removed_cells [$inst getName]
    lassign [$inst getLocation] site_x site_y
    set input_nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend input_nets [[$iterm getNet] getName] }
    }
    lappend removed_sites [list [regsub {_ASAP7_75t_.*$} [[$inst getMaster] getName] {}] $site_x $site_y \
      [$inst getOrient] $input_nets]
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
}
puts "ECO: [llength $removed_cells] cells left without loads removed"

# Place each new cell at the centre of the pins it connects, moving new cells among themselves a few rounds
# Nets of more than 16 pins (resets, enables) say little about where a cell belongs and are left out.
proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set new_cells [eco_cells]
set targets {}
for {set round 0} {$round < 12} {incr round} {
  foreach inst $new_cells {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      if {[llength [$net getITerms]] > 16} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} continue
        if {[dict exists $targets [$neighbour getName]]} {
          lassign [dict get $targets [$neighbour getName]] x y
        } elseif {[$neighbour getPlacementStatus] ni {NONE UNPLACED}
                  && [odb::dbBoolProperty_find $neighbour pimc_eco] eq "NULL"} {
          lassign [centre_of $neighbour] x y
        } else {
          continue
        }
        incr sum_x $x
        incr sum_y $y
        incr count
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
    }
    if {$count} { dict set targets [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] }
  }
}
foreach inst $new_cells {
  if {![dict exists $targets [$inst getName]]} { error "ECO: no placed neighbour for [$inst getName]" }
  lassign [dict get $targets [$inst getName]] x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# Put a new gate in the site of the removed start gate that it rebuilds
# The patch mostly rebuilds gates that it removes (the rank 4 select and sum of u_rx_path.i4 and q4), and in their
# old sites the new gates keep release 1.0's short wires. Placed only by their pins, the two gates of each sum bit
# sat 9 and 26 um away and put 115 ps on the sum path at SS (run release-1.1, first pass). A removed gate of the
# same function that read the same start nets is the one rebuilt, and the nearest of those is taken.
set site_reach [expr {40 * $dbu}]
set pairs {}
foreach inst $new_cells {
  if {[[$inst getMaster] isSequential]} continue
  set function [regsub {_ASAP7_75t_.*$} [[$inst getMaster] getName] {}]
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { dict set inputs [[$iterm getNet] getName] 1 }
  }
  lassign [dict get $targets [$inst getName]] x y
  set index 0
  foreach site $removed_sites {
    lassign $site site_function site_x site_y orient input_nets
    set shared 0
    foreach name $input_nets {
      if {[dict exists $inputs $name]} { incr shared }
    }
    if {$site_function eq $function && $shared} {
      set distance [expr {abs($site_x + [[$inst getMaster] getWidth] / 2 - $x) + abs($site_y + [[$inst getMaster] getHeight] / 2 - $y)}]
      if {$distance <= $site_reach} { lappend pairs [list [expr {-$shared}] $distance [$inst getName] $index] }
    }
    incr index
  }
}
set taken_sites {}
set taken_cells {}
foreach pair [lsort -integer -index 0 [lsort -integer -index 1 $pairs]] {
  lassign $pair shared distance name index
  if {[dict exists $taken_sites $index] || [dict exists $taken_cells $name]} continue
  dict set taken_sites $index 1
  dict set taken_cells $name 1
  lassign [lindex $removed_sites $index] site_function site_x site_y orient
  set inst [$block findInst $name]
  $inst setOrient $orient
  $inst setLocation $site_x $site_y
  set master [$inst getMaster]
  dict set targets $name [list [expr {$site_x + [$master getWidth] / 2}] [expr {$site_y + [$master getHeight] / 2}]]
}

# Give the gates that read no start net of a removed gate the nearest free site of their function, near their loads
# and their new drivers (the XNOR that ends each sum bit also reads the RX word from a register 56 um away)
set near_reach [expr {10 * $dbu}]
set second 0
foreach inst $new_cells {
  if {[[$inst getMaster] isSequential] || [dict exists $taken_cells [$inst getName]]} continue
  set function [regsub {_ASAP7_75t_.*$} [[$inst getMaster] getName] {}]
  # Count the loads and the new drivers, which carry the late signals, and other drivers only where no new one is
  set points {}
  set start_drivers {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 16} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || [$iterm isInputSignal] == [$other isInputSignal]} continue
      if {[dict exists $targets [$neighbour getName]]} {
        set point [dict get $targets [$neighbour getName]]
      } else {
        set point [centre_of $neighbour]
      }
      if {[$iterm isInputSignal] && [odb::dbBoolProperty_find $neighbour pimc_eco] eq "NULL"} {
        lappend start_drivers $point
      } else {
        lappend points $point
      }
    }
  }
  if {[llength $points] < 2} { set points [concat $points $start_drivers] }
  if {![llength $points]} continue
  set sum_x 0
  set sum_y 0
  set count 0
  foreach point $points {
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
    incr count
  }
  set x [expr {$sum_x / $count}]
  set y [expr {$sum_y / $count}]
  set best ""
  set index 0
  foreach site $removed_sites {
    lassign $site site_function site_x site_y orient
    if {$site_function eq $function && ![dict exists $taken_sites $index]} {
      set distance [expr {abs($site_x + [[$inst getMaster] getWidth] / 2 - $x) + abs($site_y + [[$inst getMaster] getHeight] / 2 - $y)}]
      if {$distance <= $near_reach && ($best eq "" || $distance < [lindex $best 0])} { set best [list $distance $index] }
    }
    incr index
  }
  if {$best eq ""} continue
  set index [lindex $best 1]
  dict set taken_sites $index 1
  dict set taken_cells [$inst getName] 1
  lassign [lindex $removed_sites $index] site_function site_x site_y orient
  $inst setOrient $orient
  $inst setLocation $site_x $site_y
  set master [$inst getMaster]
  dict set targets [$inst getName] [list [expr {$site_x + [$master getWidth] / 2}] [expr {$site_y + [$master getHeight] / 2}]]
  incr second
}
puts "ECO: [dict size $taken_cells] new gates put in the sites of the removed gates that they rebuild, $second of them by place alone"

remove_fillers
place_eco
set moved 0
foreach inst $new_cells {
  lassign [dict get $targets [$inst getName]] x y
  lassign [centre_of $inst] placed_x placed_y
  set moved [expr {max($moved, abs($placed_x - $x) + abs($placed_y - $y))}]
}
puts [format "ECO: %d cells placed, at most %.1f um from their targets" [llength $new_cells] [expr {double($moved) / $dbu}]]

# Hang each new flop on the clock leaf and the scan chain of the nearest start flop of its clock
# A start flop of the same clock net in synthesis shares the new flop's clock gate and tree. The new flop goes in
# after it on its chain, so that the chain stays within its tree.
foreach entry $clocks {
  lassign $entry name clock_net group
  set inst [find_cell $name]
  lassign [centre_of $inst] x y
  set candidates {}
  foreach candidate [dict get $groups $group] {
    set neighbour [find_cell $candidate]
    if {$neighbour eq "NULL" || [odb::dbBoolProperty_find $neighbour pimc_eco] ne "NULL"} continue
    lassign [centre_of $neighbour] nx ny
    lappend candidates [list $neighbour [expr {abs($nx - $x) + abs($ny - $y)}]]
  }
  # Keep the chain's last flop last, so that no chain ends on a new flop
  set best ""
  foreach candidate [lsort -integer -index 1 $candidates] {
    lassign $candidate neighbour best_distance
    if {![string match scan_out_buffer_* [[[chain_successor $neighbour] getInst] getName]]} { set best $neighbour; break }
  }
  if {$best eq ""} { error "ECO: no start flop on $clock_net for $name" }
  set leaf [[$best findITerm CLK] getNet]
  [$inst findITerm CLK] connect $leaf
  [$inst findITerm SE] connect [[$best findITerm SE] getNet]
  set successor [chain_successor $best]
  set hop [$successor getNet]
  [$inst findITerm SI] connect $hop
  $successor disconnect
  set output [resolve [list new $name/QN]]
  $successor connect $output
  mark_eco $leaf
  mark_eco $hop
  puts [format "ECO: %s on %s and after %s on its chain, %.1f um away" $name [$leaf getName] [$best getName] \
    [expr {double($best_distance) / $dbu}]]
}

# Check every new cell's pins
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      error "ECO: [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
global_connect

# Write the constraints of the patched block, as the flow's final stage reads them
read_sdc $eco_sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
eco_report "after the patch, with the new nets unwired"

# Repair the new cells and the changed nets only
set before_repair {}
foreach inst [$block getInsts] { dict set before_repair [$inst getName] 1 }
hold_start 1 1
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
hold_start 0
hold_start 1
repair_timing -setup -setup_margin $setup_margin
hold_start 0
hold_start 1 1
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
hold_start 0
foreach inst [$block getInsts] {
  if {![dict exists $before_repair [$inst getName]]} { mark_eco $inst }
}
place_eco
eco_report "after repair"

# List the start cells that the ECO removed
set list_file [open $::env(RESULTS_DIR)/eco_removed.txt w]
foreach name [lsort [concat $removed_cells $removals]] { puts $list_file $name }
close $list_file
puts "ECO: [llength [eco_cells]] cells added, [expr {[llength $removed_cells] + [llength $removals]}] removed"

write_db $::env(PIMC_ECO_OUTPUT)
