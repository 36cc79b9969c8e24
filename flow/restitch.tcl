# pimc scan restitch

set block [ord::get_db_block]

# Map each clock gate output to the clock that the constraints generate there
# Gates are known by their generated clock rather than by name, because release 1.1's layout names some by unit
# (u_gate_meter_fe on clk_d2).
set ::restitch_gate_clocks {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set ::restitch_gate_clocks [get_full_name $source] [get_name $clock]
  }
}

# Name the tree above a clock net: the clk_dp pin, the clock of a gate, or clk_cfg at its mux
proc restitch_tree {net} {
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} continue
    set inst [$driver getInst]
    set name [$inst getName]
    if {[string match u_clock_gen.u_mux_cfg* $name]} { return clk_cfg }
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set pin $name/[[$driver getMTerm] getName]
      if {![dict exists $::restitch_gate_clocks $pin]} { error "Restitch: the constraints generate no clock at $pin" }
      return [dict get $::restitch_gate_clocks $pin]
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} { return [restitch_tree [$input getNet]] }
    }
  }
  error "Restitch: no clock tree above [$net getName]"
}

# Follow a net through buffers to the scan inputs and scan_out buffers that it reaches
proc restitch_loads {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master]} {
        if {[[$iterm getMTerm] getName] eq "SI"} { lappend found $iterm }
      } elseif {[string match scan_out_buffer_* [$inst getName]]} {
        lappend found $iterm
      } elseif {[regexp {^(BUF|HB)} $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} { lappend pending $output }
      }
    }
  }
  return $found
}

# Trace one chain from scan_in through its flops to scan_out, and return the flops in order
proc restitch_trace {index} {
  set block [ord::get_db_block]
  set in_buffer [$block findInst scan_in_buffer_$index]
  set out_buffer [$block findInst scan_out_buffer_$index]
  if {$in_buffer eq "NULL" || $out_buffer eq "NULL"} { error "Restitch: chain $index has no scan_in or scan_out buffer" }

  # Walk back from the scan_in buffer to its port, through hold buffers if any
  set net [[$in_buffer findITerm A] getNet]
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} { set net NULL; break }
    set net [[$driver findITerm A] getNet]
  }
  if {$net eq "NULL" || [[lindex [$net getBTerms] 0] getName] ne "scan_in\[$index\]"} {
    error "Restitch: scan_in_buffer_$index is not driven from scan_in\[$index\]"
  }

  # Walk on from the scan_out buffer to its port
  set net [[$out_buffer findITerm Y] getNet]
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
    }
    if {[llength $loads] != 1 || ![regexp {^(BUF|HB)} [[lindex $loads 0] getMaster] getName]]} { set net NULL; break }
    set net [[[lindex $loads 0] findITerm Y] getNet]
  }
  if {$net eq "NULL" || [[lindex [$net getBTerms] 0] getName] ne "scan_out\[$index\]"} {
    error "Restitch: scan_out_buffer_$index does not drive scan_out\[$index\]"
  }

  # Follow the links from flop to flop
  set net [[$in_buffer findITerm Y] getNet]
  set last "scan_in_buffer_$index"
  if {$net eq "NULL"} { error "Restitch: chain $index breaks at $last, output unconnected" }
  set order {}
  set seen {}
  while 1 {
    set loads [restitch_loads $net]
    if {[llength $loads] != 1} {
      error "Restitch: chain $index breaks after $last, [llength $loads] scan loads on [$net getName]"
    }
    set inst [[lindex $loads 0] getInst]
    if {$inst eq $out_buffer} break
    if {[string match scan_out_buffer_* [$inst getName]]} { error "Restitch: chain $index ends on [$inst getName]" }
    if {[dict exists $seen [$inst getName]]} { error "Restitch: chain $index loops at [$inst getName]" }
    dict set seen [$inst getName] 1
    lappend order $inst
    set last [$inst getName]
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} { error "Restitch: chain $index breaks at $last, QN unconnected" }
  }
  if {![llength $order]} { error "Restitch: chain $index holds no flop" }
  return $order
}

# Count the leaf changes along a chain and measure its scan wire, QN pin to next SI pin, in um
proc restitch_figures {order} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set changes 0
  set length 0
  foreach from [lrange $order 0 end-1] to [lrange $order 1 end] {
    if {[[[$from findITerm CLK] getNet] getName] ne [[[$to findITerm CLK] getNet] getName]} { incr changes }
    lassign [[$from findITerm QN] getAvgXY] found from_x from_y
    lassign [[$to findITerm SI] getAvgXY] found to_x to_y
    incr length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
  }
  return [list $changes [expr {double($length) / $dbu}]]
}

# Order {item x y} entries by walking to the nearest one each time, from x y
proc restitch_walk {entries x y} {
  set order {}
  while {[llength $entries]} {
    set best 0
    set best_distance ""
    set index 0
    foreach entry $entries {
      set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $entries $best] item x y
    lappend order $item
    set entries [lreplace $entries $best $best]
  }
  return $order
}

# Trace the chains as stitched
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} { incr chain_count }
set chains {}
set chained {}
for {set index 0} {$index < $chain_count} {incr index} {
  set order [restitch_trace $index]
  foreach inst $order {
    dict set chained [$inst getName] $index
  }
  lappend chains $order
}
puts "Restitch: [dict size $chained] flops on $chain_count chains"

# Check that every scan flop is on a chain
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $chained [$inst getName]]} {
    error "Restitch: [$inst getName] is on no chain"
  }
}

# Find the leaf and tree of every flop, and keep each chain within one tree
set leaf_trees {}
set trees {}
set index 0
foreach order $chains {
  set chain_trees {}
  foreach inst $order {
    set leaf [[$inst findITerm CLK] getNet]
    if {$leaf eq "NULL"} { error "Restitch: [$inst getName] has no clock" }
    if {![dict exists $leaf_trees [$leaf getName]]} { dict set leaf_trees [$leaf getName] [restitch_tree $leaf] }
    dict set chain_trees [dict get $leaf_trees [$leaf getName]] [$inst getName]
  }
  if {[dict size $chain_trees] != 1} {
    set examples {}
    dict for {tree name} $chain_trees { lappend examples "$name on $tree" }
    error "Restitch: chain $index mixes clock trees: [join $examples {, }]"
  }
  lappend trees [lindex [dict keys $chain_trees] 0]
  incr index
}

# Order each chain by leaf, the leaves by a nearest walk from scan_in and the flops of each leaf likewise
set orders {}
set index 0
foreach order $chains {
  set groups {}
  foreach inst $order {
    set box [$inst getBBox]
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] \
      [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set centroids {}
  dict for {leaf members} $groups {
    set sum_x 0
    set sum_y 0
    foreach member $members {
      incr sum_x [lindex $member 1]
      incr sum_y [lindex $member 2]
    }
    lappend centroids [list $leaf [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
  }
  set pin_box [[lindex [[$block findBTerm "scan_in\[$index\]"] getBPins] 0] getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set new_order {}
  foreach leaf [restitch_walk $centroids $x $y] {
    foreach inst [restitch_walk [dict get $groups $leaf] $x $y] {
      lappend new_order $inst
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }

  # Swap a synchronizer first stage off the chain end with the nearest earlier flop
  # A first stage that drove a scan output would show as an unsynchronized crossing.
  set last [expr {[llength $new_order] - 1}]
  if {[string match *.stage1* [[lindex $new_order $last] getName]]} {
    set swap $last
    while {$swap > 0 && [string match *.stage1* [[lindex $new_order $swap] getName]]} { incr swap -1 }
    if {[string match *.stage1* [[lindex $new_order $swap] getName]]} {
      error "Restitch: chain $index holds synchronizer first stages only"
    }
    set stage [lindex $new_order $last]
    lset new_order $last [lindex $new_order $swap]
    lset new_order $swap $stage
  }
  lappend orders $new_order
  incr index
}

# Connect each SI to the QN net of its new predecessor, and the scan_out buffer to the new last one
set vacated {}
set moved 0
set index 0
foreach order $orders {
  set links {}
  set previous [[[$block findInst scan_in_buffer_$index] findITerm Y] getNet]
  foreach inst $order {
    lappend links [$inst findITerm SI] $previous
    set previous [[$inst findITerm QN] getNet]
  }
  lappend links [[$block findInst scan_out_buffer_$index] findITerm A] $previous
  foreach {sink net} $links {
    if {[$sink getNet] eq $net} continue
    if {[$sink getNet] ne "NULL"} { dict set vacated [[$sink getNet] getName] 1 }
    $sink disconnect
    $sink connect $net
    incr moved
  }
  incr index
}

# Remove the buffers left without loads on the old scan links
set removed 0
set pending [dict keys $vacated]
while {[llength $pending]} {
  set pending [lassign $pending name]
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]]} continue
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm } else { incr loads }
  }
  if {$loads || $driver eq ""} continue
  set inst [$driver getInst]
  if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]] || [string match scan_*_buffer_* [$inst getName]]} continue
  set input [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr removed
  if {$input ne "NULL"} { lappend pending [$input getName] }
}
puts "Restitch: $moved scan inputs moved, $removed buffers left without loads removed"

# Move each scan_out buffer to its new last flop, as the chains were first stitched
# Left at the old end, the buffer would hang up to 146 um of wire on the QN of the new last flop (baseline layout).
set index 0
foreach order $orders {
  set buffer [$block findInst scan_out_buffer_$index]
  set location [[lindex $order end] getLocation]
  if {[$buffer getLocation] ne $location} {
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
  }
  incr index
}
detailed_placement

# Trace the chains again and report each
set totals {0 0 0 0 0}
set index 0
foreach order $chains new_order $orders tree $trees {
  set traced [restitch_trace $index]
  if {$traced ne $new_order} { error "Restitch: chain $index does not trace back as ordered" }
  set leaves [llength [lsort -unique [lmap inst $new_order {[[$inst findITerm CLK] getNet] getName}]]]
  lassign [restitch_figures $order] changes_before length_before
  lassign [restitch_figures $new_order] changes_after length_after
  puts [format "Restitch: chain %d on %s, %d flops on %d leaves, leaf changes %d to %d, scan wire %.0f to %.0f um" \
    $index $tree [llength $new_order] $leaves $changes_before $changes_after $length_before $length_after]
  set totals [lmap total $totals value [list [llength $new_order] $changes_before $changes_after $length_before $length_after] {
    expr {$total + $value}
  }]
  incr index
}
puts [format "Restitch: %d flops, leaf changes %d to %d, scan wire %.0f to %.0f um" {*}$totals]
estimate_parasitics -placement
