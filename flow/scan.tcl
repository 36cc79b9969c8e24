# pimc scan

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set scan_en [[$block findBTerm scan_en] getNet]

set plain_flops 0
foreach inst [$block getInsts] {
  if {[string match DFFHQN* [[$inst getMaster] getName]]} { incr plain_flops }
}

# Swap every flop for its scan twin after the floorplan
# ASAP7 has no scan twin of DFFHQx4, so the flow keeps it out of synthesis, and SDFH drives QN only.
if {$plain_flops > 0} {
  set swapped 0
  set area_before 0
  set area_after 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin_name [regsub {^DFFHQN(x[0-9]+)_} [$master getName] {SDFH\1_}]
    if {$twin_name eq [$master getName]} continue
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} { error "Scan: no master $twin_name for [$inst getName]" }
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set name [$inst getName]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $twin $name]
    foreach pin {D CLK QN} {
      if {[dict get $nets $pin] ne "NULL"} { [$scan_inst findITerm $pin] connect [dict get $nets $pin] }
    }
    [$scan_inst findITerm SE] connect $scan_en
    set area_before [expr {$area_before + [$master getWidth] * [$master getHeight]}]
    set area_after [expr {$area_after + [$twin getWidth] * [$twin getHeight]}]
    incr swapped
  }
  puts [format "Scan: %d flops swapped, flop area %.0f to %.0f um2" $swapped \
    [expr {double($area_before) / $dbu / $dbu}] [expr {double($area_after) / $dbu / $dbu}]]
  set cell_area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} { set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}] }
  }
  puts [format "Scan: scan-replaced cell area %.0f um2" [expr {double($cell_area) / $dbu / $dbu}]]

  # Read the constraints again for the new flops
  # An exception whose endpoints were all on old flops keeps only its -from, which covers every path of that clock.
  unset_path_exceptions -from [all_clocks]
  unset_path_exceptions -from [all_inputs]
  read_sdc $::env(PIMC_FUNC_SDC)
  return
}

# Stitch the chains after global placement

# Name the clock tree that drives a clock pin, tracing back through buffers and inverters
proc clock_tree {iterm} {
  set net [$iterm getNet]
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
  error "Scan: no clock tree found for [[$iterm getInst] getName]"
}

# Sort the scan flops by clock tree
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set tree [clock_tree [$inst findITerm CLK]]
  dict lappend flops $tree $inst
}
set total 0
dict for {tree members} $flops {
  incr total [llength $members]
  puts "Scan: [llength $members] flops on the $tree tree"
}

# Share the chains between the trees by their flop counts, one chain at least for each
set chain_count 8
set shares {}
dict for {tree members} $flops {
  dict set shares $tree [expr {max(1, int(round(double($chain_count) * [llength $members] / $total)))}]
}
while {[tcl::mathop::+ {*}[dict values $shares]] != $chain_count} {
  set over [expr {[tcl::mathop::+ {*}[dict values $shares]] > $chain_count}]
  set best ""
  dict for {tree share} $shares {
    set length [expr {double([llength [dict get $flops $tree]]) / $share}]
    if {$over && $share > 1 && ($best eq "" || $length < $best_length)} { set best $tree; set best_length $length }
    if {!$over && ($best eq "" || $length > $best_length)} { set best $tree; set best_length $length }
  }
  dict incr shares $best [expr {$over ? -1 : 1}]
}

# Order one strip of flops up its west half and back down its east half
# Rows of 10 um are walked alternately west and east, so that each chain starts and ends near the south edge.
proc strip_order {members} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set entries {}
  foreach inst $members {
    lassign [$inst getLocation] x y
    lappend entries [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  set entries [lsort -real -index 1 $entries]
  set half [expr {[llength $entries] / 2}]
  set order {}
  foreach part [list [lrange $entries 0 [expr {$half - 1}]] [lrange $entries $half end]] direction {1 -1} {
    set rows {}
    foreach entry $part {
      dict lappend rows [expr {int(floor([lindex $entry 2] / 10.0))}] $entry
    }
    set row_keys [lsort -integer [dict keys $rows]]
    if {$direction < 0} { set row_keys [lreverse $row_keys] }
    set flip 0
    foreach key $row_keys {
      set row [lsort -real -index 1 [dict get $rows $key]]
      if {$flip} { set row [lreverse $row] }
      foreach entry $row { lappend order [lindex $entry 0] }
      set flip [expr {!$flip}]
    }
  }
  return $order
}

# Cut each tree into vertical strips, one chain a strip
set chains {}
dict for {tree members} $flops {
  set share [dict get $shares $tree]
  set entries {}
  foreach inst $members {
    lappend entries [list $inst [lindex [$inst getLocation] 0]]
  }
  set sorted {}
  foreach entry [lsort -integer -index 1 $entries] { lappend sorted [lindex $entry 0] }
  set size [expr {int(ceil(double([llength $sorted]) / $share))}]
  for {set part 0} {$part < $share} {incr part} {
    set strip [lrange $sorted [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
    lappend chains [list $tree [strip_order $strip]]
  }
}

# Keep synchronizer first stages off the chain ends
# A first stage that drove a scan output would show as an unsynchronized crossing.
set stitched {}
foreach chain $chains {
  lassign $chain tree order
  set last [expr {[llength $order] - 1}]
  set index $last
  while {$index > 0 && [string match *.stage1* [[lindex $order $index] getName]]} { incr index -1 }
  if {$index != $last} {
    set order [linsert [lreplace $order $index $index] end [lindex $order $index]]
  }
  lappend stitched [list $tree $order]
}

# Stitch the chains, scan_in to SI and QN to the next SI, the last QN to scan_out
set buffer_master [$db findMaster BUFx2_ASAP7_75t_$::env(PRIMARY_VT_TAG)]
set index 0
foreach chain $stitched {
  lassign $chain tree order
  # Drive the chain from a buffer at its scan_in pin, so that the port meets no flop directly
  set in_term [$block findBTerm "scan_in\[$index\]"]
  set in_buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$index"]
  set previous [odb::dbNet_create $block "scan_in_buffer_${index}_net"]
  [$in_buffer findITerm A] connect [$in_term getNet]
  [$in_buffer findITerm Y] connect $previous
  set pin_box [[lindex [$in_term getBPins] 0] getBBox]
  set core [$block getCoreArea]
  $in_buffer setLocation [expr {max([$core xMin], min([$core xMax] - [[$in_buffer getMaster] getWidth], [$pin_box xMin]))}] \
    [expr {max([$core yMin], min([$core yMax] - [[$in_buffer getMaster] getHeight], [$pin_box yMin]))}]
  $in_buffer setPlacementStatus PLACED
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  set last [lindex $order end]

  # Drive scan_out through a buffer at the last flop, in place of its tie
  set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set drivers {}
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} { lappend drivers $iterm }
  }
  foreach iterm $drivers {
    set inst [$iterm getInst]
    $iterm disconnect
    set inputs {}
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend inputs [$input getNet] }
    }
    odb::dbInst_destroy $inst
    foreach net $inputs {
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  lassign [$last getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "Scan: chain %d on the %s tree, %d flops, from %s to %s" \
    $index $tree [llength $order] [[lindex $order 0] getName] [$last getName]]
  incr index
}

# Buffer scan_en in four levels, by tile, region and branch, and one at the root
# Each buffer drives at most a fixed number of loads in its tile, since one 20 um tile held 307 SE pins.
proc drive_loads {net loads master prefix tile limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tiles {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    dict lappend tiles "[expr {int($x / ($tile * $dbu))}] [expr {int($y / ($tile * $dbu))}]" [list $x $y $iterm]
  }
  set inputs {}
  set index 0
  dict for {key entries} $tiles {
    set entries [lsort -integer -index 0 $entries]
    for {set first 0} {$first < [llength $entries]} {incr first $limit} {
      set members [lrange $entries $first [expr {$first + $limit - 1}]]
      set sum_x 0
      set sum_y 0
      foreach entry $members {
        lassign $entry x y
        incr sum_x $x
        incr sum_y $y
      }
      set buffer [odb::dbInst_create $block $master "${prefix}_$index"]
      set output [odb::dbNet_create $block "${prefix}_${index}_net"]
      [$buffer findITerm Y] connect $output
      foreach entry $members {
        set iterm [lindex $entry 2]
        $iterm disconnect
        $iterm connect $output
      }
      [$buffer findITerm A] connect $net
      $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
      $buffer setPlacementStatus PLACED
      lappend inputs [$buffer findITerm A]
      incr index
    }
  }
  return $inputs
}
set scan_enable_loads {}
foreach iterm [$scan_en getITerms] {
  if {[$iterm isInputSignal]} { lappend scan_enable_loads $iterm }
}
set vt $::env(PRIMARY_VT_TAG)
set tile_inputs [drive_loads $scan_en $scan_enable_loads [$db findMaster BUFx4_ASAP7_75t_$vt] scan_enable_tile 15 24]
set region_inputs [drive_loads $scan_en $tile_inputs [$db findMaster BUFx8_ASAP7_75t_$vt] scan_enable_region 60 16]
set branch_inputs [drive_loads $scan_en $region_inputs [$db findMaster BUFx16f_ASAP7_75t_$vt] scan_enable_branch 130 8]
set root_inputs [drive_loads $scan_en $branch_inputs [$db findMaster BUFx16f_ASAP7_75t_$vt] scan_enable_root 1000 64]
puts "Scan: scan_en drives [llength $root_inputs] root, [llength $branch_inputs] branch, [llength $region_inputs] region\
  and [llength $tile_inputs] tile buffers, and [llength $scan_enable_loads] pins"

# Repair the scan_en tree with its case analysis lifted
# The tree alone left SE slews of 1.3 ns at SS, and repair_design passes over a net held by case analysis.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement

# Remove tie cells left without loads
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set used 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} { set used 1 }
  }
  if {!$used} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm isOutputSignal]} {
        set net [$iterm getNet]
        $iterm disconnect
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
      }
    }
    odb::dbInst_destroy $inst
  }
}
